// Reconstruction: per-core state, full addresses and absolute timestamps for both lanes.
module reconstruction
  import trace_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  decoded_t            lane0,
  input  decoded_t            lane1,
  output rebuilt_t            out0,
  output rebuilt_t            out1,
  output logic [CORES*32-1:0] state_program_base,
  output logic [CORES*32-1:0] state_data_base,
  output logic [CORES*32-1:0] state_timestamp,
  output logic [CORES*32-1:0] state_ownership,
  output logic [CORES-1:0]    state_synchronized
);

  // PER-CORE STATE
  logic [31:0]      program_base [CORES];
  logic [31:0]      data_base [CORES];
  logic [31:0]      timestamp [CORES];
  logic [31:0]      ownership [CORES];
  logic [CORES-1:0] synchronized;

  // STATE READ
  logic [31:0] program_read0;
  logic [31:0] data_read0;
  logic [31:0] timestamp_read0;
  logic [31:0] ownership_read0;
  logic        synchronized_read0;
  logic [31:0] program_read1;
  logic [31:0] data_read1;
  logic [31:0] timestamp_read1;
  logic [31:0] ownership_read1;
  logic        synchronized_read1;

  always_comb begin
    program_read0 = '0;
    data_read0 = '0;
    timestamp_read0 = '0;
    ownership_read0 = '0;
    synchronized_read0 = 1'b0;
    program_read1 = '0;
    data_read1 = '0;
    timestamp_read1 = '0;
    ownership_read1 = '0;
    synchronized_read1 = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      program_read0 = program_read0 | (lane0.core[c] ? program_base[c] : '0);
      data_read0 = data_read0 | (lane0.core[c] ? data_base[c] : '0);
      timestamp_read0 = timestamp_read0 | (lane0.core[c] ? timestamp[c] : '0);
      ownership_read0 = ownership_read0 | (lane0.core[c] ? ownership[c] : '0);
      synchronized_read0 = synchronized_read0 | (lane0.core[c] & synchronized[c]);
      program_read1 = program_read1 | (lane1.core[c] ? program_base[c] : '0);
      data_read1 = data_read1 | (lane1.core[c] ? data_base[c] : '0);
      timestamp_read1 = timestamp_read1 | (lane1.core[c] ? timestamp[c] : '0);
      ownership_read1 = ownership_read1 | (lane1.core[c] ? ownership[c] : '0);
      synchronized_read1 = synchronized_read1 | (lane1.core[c] & synchronized[c]);
    end
  end

  // LANE 0
  logic [31:0] program_field0;
  logic [31:0] data_field0;
  logic        program_keep0;
  logic        data_keep0;
  logic [31:0] program_after0;
  logic [31:0] data_after0;
  logic [31:0] timestamp_after0;
  logic [31:0] ownership_after0;
  logic        synchronized_after0;

  assign program_field0 = lane0.program_address ? lane0.address : '0;
  assign data_field0 = lane0.program_address ? '0 : lane0.address;
  assign program_keep0 = ~(lane0.sync & lane0.program_address);
  assign data_keep0 = ~(lane0.sync & ~lane0.program_address);

  assign program_after0 = (program_keep0 ? program_read0 : '0) ^ program_field0;
  assign data_after0 = (data_keep0 ? data_read0 : '0) ^ data_field0;
  assign timestamp_after0 = lane0.replace_timestamp ? lane0.timestamp : timestamp_read0 + lane0.timestamp;
  assign ownership_after0 = lane0.ownership ? lane0.payload[PAYLOAD_MAIN +: 32] : ownership_read0;
  assign synchronized_after0 = lane0.sync | (synchronized_read0 & ~lane0.discard);

  // LANE 1
  // With both lanes on one core, lane 1 starts from lane 0's result. The forwarding is
  // folded into masks and a three-input add so that the two lanes do not chain.
  logic [31:0] program_field1;
  logic [31:0] data_field1;
  logic        program_keep1;
  logic        data_keep1;
  logic [31:0] program_base1;
  logic [31:0] data_base1;
  logic [31:0] timestamp_base1;
  logic [31:0] timestamp_forward1;
  logic        synchronized_base1;
  logic [31:0] program_after1;
  logic [31:0] data_after1;
  logic [31:0] timestamp_after1;
  logic [31:0] ownership_after1;
  logic        synchronized_after1;

  assign program_field1 = lane1.program_address ? lane1.address : '0;
  assign data_field1 = lane1.program_address ? '0 : lane1.address;
  assign program_keep1 = ~(lane1.sync & lane1.program_address);
  assign data_keep1 = ~(lane1.sync & ~lane1.program_address);

  assign program_base1 = ((program_keep0 | ~lane1.same_core) ? program_read1 : '0)
                       ^ (lane1.same_core ? program_field0 : '0);
  assign data_base1 = ((data_keep0 | ~lane1.same_core) ? data_read1 : '0)
                    ^ (lane1.same_core ? data_field0 : '0);
  assign timestamp_base1 = (lane1.same_core & lane0.replace_timestamp) ? '0 : timestamp_read1;
  assign timestamp_forward1 = lane1.same_core ? lane0.timestamp : '0;
  assign synchronized_base1 = lane1.same_core ? synchronized_after0 : (synchronized_read1 & ~lane0.discard);

  assign program_after1 = (program_keep1 ? program_base1 : '0) ^ program_field1;
  assign data_after1 = (data_keep1 ? data_base1 : '0) ^ data_field1;
  assign timestamp_after1 = lane1.replace_timestamp ? lane1.timestamp
                                                    : timestamp_base1 + timestamp_forward1 + lane1.timestamp;
  assign ownership_after1 = lane1.ownership ? lane1.payload[PAYLOAD_MAIN +: 32]
                                            : (lane1.same_core ? ownership_after0 : ownership_read1);
  assign synchronized_after1 = lane1.sync | (synchronized_base1 & ~lane1.discard);

  // STATE WRITE
  // A discard clears every core's flag, in stream order with the two lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CORES; c++) begin
        program_base[c] <= '0;
        data_base[c] <= '0;
        timestamp[c] <= '0;
        ownership[c] <= '0;
      end
      synchronized <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (lane1.core[c]) begin
          program_base[c] <= program_after1;
          data_base[c] <= data_after1;
          timestamp[c] <= timestamp_after1;
          ownership[c] <= ownership_after1;
          synchronized[c] <= synchronized_after1;
        end else if (lane1.discard) begin
          synchronized[c] <= 1'b0;
        end else if (lane0.core[c]) begin
          synchronized[c] <= synchronized_after0;
        end else if (lane0.discard) begin
          synchronized[c] <= 1'b0;
        end
        if (!lane1.core[c] && lane0.core[c]) begin
          program_base[c] <= program_after0;
          data_base[c] <= data_after0;
          timestamp[c] <= timestamp_after0;
          ownership[c] <= ownership_after0;
        end
      end
    end
  end

  // S5 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out0 <= '0;
      out1 <= '0;
    end else begin
      out0.valid <= lane0.valid;
      out0.tcode <= lane0.tcode;
      out0.src <= lane0.src;
      out0.ownership <= lane0.ownership;
      out0.program_trace <= lane0.program_trace;
      out0.history <= lane0.history;
      out0.data_write <= lane0.data_write;
      out0.watchpoint <= lane0.watchpoint;
      out0.sync <= |lane0.core & synchronized_after0;
      out0.overflow <= lane0.overflow;
      out0.address <= lane0.program_address ? program_after0 : data_after0;
      out0.timestamp <= timestamp_after0[18:0];
      out0.payload <= lane0.payload;

      out1.valid <= lane1.valid;
      out1.tcode <= lane1.tcode;
      out1.src <= lane1.src;
      out1.ownership <= lane1.ownership;
      out1.program_trace <= lane1.program_trace;
      out1.history <= lane1.history;
      out1.data_write <= lane1.data_write;
      out1.watchpoint <= lane1.watchpoint;
      out1.sync <= |lane1.core & synchronized_after1;
      out1.overflow <= lane1.overflow;
      out1.address <= lane1.program_address ? program_after1 : data_after1;
      out1.timestamp <= timestamp_after1[18:0];
      out1.payload <= lane1.payload;
    end
  end

  // CHECKS
  same_core_matches: assert property (@(posedge clk) disable iff (!rst_n) |(lane0.core & lane1.core) |-> lane1.same_core);

  // READ-BACK
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      state_program_base[32*c +: 32] = program_base[c];
      state_data_base[32*c +: 32] = data_base[c];
      state_timestamp[32*c +: 32] = timestamp[c];
      state_ownership[32*c +: 32] = ownership[c];
    end
    state_synchronized = synchronized;
  end

endmodule
