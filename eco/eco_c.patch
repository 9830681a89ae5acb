--- a/rtl/reconstruction.sv
+++ b/rtl/reconstruction.sv
@@ -29,7 +29,8 @@
   output logic [CORES*32-1:0] state_data_base,
   output logic [CORES*32-1:0] state_timestamp,
   output logic [CORES*32-1:0] state_ownership,
-  output logic [CORES-1:0]    state_synchronized
+  output logic [CORES-1:0]    state_synchronized,
+  output logic [CORES-1:0]    state_error       // an Error of the core updates its state
 );
 
   // PER-CORE STATE
@@ -106,6 +107,7 @@
   end
 
   assign error_ahead1 = error0 & (lane0.src[1:0] == lane1.src[1:0]);
+  assign state_error = error_core0 | error_core1;
 
   // LANE 0
   logic [31:0] program_field0;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -38,6 +38,7 @@
   input  logic [CORES*32-1:0] state_timestamp,
   input  logic [CORES*32-1:0] state_ownership,
   input  logic [CORES-1:0]    state_synchronized,
+  input  logic [CORES-1:0]    state_error,
 
   // CONTROL
   output logic [4:0]          filter,
@@ -197,6 +198,22 @@
     end
   end
 
+  // OVERRUN FLAGS
+  // An Error in the arm's own cycle keeps its flag, because all of it that the
+  // rings can store belongs to the new capture. An Error also outweighs a clear.
+  logic [CORES-1:0] overrun;
+  logic [CORES-1:0] overrun_clear;
+
+  assign overrun_clear = {CORES{status_write}} & command_data[24 +: CORES];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= '0;
+    end else begin
+      overrun <= state_error | (overrun & ~overrun_clear & {CORES{!arm}});
+    end
+  end
+
   // COLLISION CHECKS
   clear_wins_drop: assert property (@(posedge clk) disable iff (!rst_n) drop_clear |=> drop_count == '0);
   clear_wins_error: assert property (@(posedge clk) disable iff (!rst_n) error_clear |=> error_count == '0);
@@ -212,6 +229,16 @@
     overflow_holds: assert property (@(posedge clk) disable iff (!rst_n) overflow[core] && !arm && !overflow_clear[core] |=> overflow[core]);
   end
 
+  reset_clears_overrun: assert property (@(posedge clk) $rose(rst_n) |-> overrun == '0);
+
+  for (genvar core = 0; core < CORES; core++) begin : g_overrun_checks
+    error_wins_clear: assert property (@(posedge clk) disable iff (!rst_n) state_error[core] && overrun_clear[core] |=> overrun[core]);
+    error_wins_arm: assert property (@(posedge clk) disable iff (!rst_n) state_error[core] && arm |=> overrun[core]);
+    arm_clears_overrun: assert property (@(posedge clk) disable iff (!rst_n) arm && !state_error[core] |=> !overrun[core]);
+    clear_empties_overrun: assert property (@(posedge clk) disable iff (!rst_n) overrun_clear[core] && !state_error[core] |=> !overrun[core]);
+    overrun_holds: assert property (@(posedge clk) disable iff (!rst_n) overrun[core] && !arm && !overrun_clear[core] |=> overrun[core]);
+  end
+
   // READ-BACK
   logic [31:0] id_value;
   logic [31:0] status;
@@ -231,6 +258,7 @@
     status[3] = drained;
     status[8 +: CORES] = state_synchronized;
     status[16 +: CORES] = overflow;
+    status[24 +: CORES] = overrun;
   end
 
   always_comb begin
--- a/rtl/trace_decoder.sv
+++ b/rtl/trace_decoder.sv
@@ -297,6 +297,7 @@
   logic [CORES*32-1:0] state_timestamp;
   logic [CORES*32-1:0] state_ownership;
   logic [CORES-1:0]    state_synchronized;
+  logic [CORES-1:0]    state_error;
   logic [CORES-1:0]    program_clock_enable;
   logic [CORES-1:0]    program_clk;
   logic [CORES-1:0]    data_clock_enable;
@@ -379,7 +380,8 @@
     .state_data_base        (state_data_base),
     .state_timestamp        (state_timestamp),
     .state_ownership        (state_ownership),
-    .state_synchronized     (state_synchronized)
+    .state_synchronized     (state_synchronized),
+    .state_error            (state_error)
   );
 
   // S6 RECORD BUILDER
@@ -723,6 +725,7 @@
     .state_timestamp       (state_timestamp),
     .state_ownership       (state_ownership),
     .state_synchronized    (state_synchronized),
+    .state_error           (state_error),
     .filter                (filter),
     .trigger_mask          (trigger_mask),
     .trigger_armed         (trigger_armed),
--- a/rtl/trace_pkg.sv
+++ b/rtl/trace_pkg.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] REG_ERROR_COUNT = 8'h06;
   localparam logic [7:0] REG_CORE_BASE = 8'h10;   // 4 words per core
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4402;
 
   // DECODE PATH TYPES
   localparam int PAYLOAD_BITS = 51;           // record bits [63:13]
