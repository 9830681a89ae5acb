// Core-domain registers: configuration, trigger, counters, status and state read-back.
module register_file
  import trace_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                filter_clk,
  input  logic                mask_clk,
  output logic                filter_clock_enable,
  output logic                mask_clock_enable,

  // RING CROSSING
  input  logic                request,
  input  logic                core_ready,       // the ring's view of the core reset
  input  logic                command_write,
  input  logic [7:0]          command_address,
  input  logic [31:0]         command_data,
  output logic                acknowledge,
  output logic [31:0]         response_data,

  // EVENTS
  input  logic [2:0]          error_events,
  input  logic [1:0]          drop_events,
  input  logic                watch_trigger,
  input  logic                draining,
  input  logic                drain_done,

  // PER-CORE STATE
  input  logic [CORES*32-1:0] state_program_base,
  input  logic [CORES*32-1:0] state_data_base,
  input  logic [CORES*32-1:0] state_timestamp,
  input  logic [CORES*32-1:0] state_ownership,
  input  logic [CORES-1:0]    state_synchronized,

  // CONTROL
  output logic [4:0]          filter,
  output logic [31:0]         trigger_mask,
  output logic                trigger_armed,
  output logic                frozen,
  output logic                drained,
  output logic                ring_clear
);

  // REQUEST SYNCHRONIZER
  // Both stages and the last-request flag reset to 1, so a request held high
  // across a core reset is never taken as a new one.
  logic request_sync;
  logic last_request;
  logic core_ready_sync;
  logic ready_seen_low;
  logic execute;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // After a core reset, requests are taken only once the ring's ready flag
  // has been seen low and then high again. The ring can raise a request
  // before its own synchronizer shows the reset, and after a short reset
  // that request would otherwise rise in a core that has left reset.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  assign execute = request_sync && !last_request && ready_seen_low && core_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_request <= 1'b1;
      ready_seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      last_request <= request_sync;
      ready_seen_low <= ready_seen_low || !core_ready_sync;
      acknowledge <= request_sync && (acknowledge || execute);
    end
  end

  // DECODE
  logic write_strobe;
  logic trigger_write;
  logic drop_clear;
  logic error_clear;

  assign write_strobe = execute && command_write;
  assign trigger_write = write_strobe && command_address == REG_TRIGGER;
  assign drop_clear = write_strobe && command_address == REG_DROP_COUNT;
  assign error_clear = write_strobe && command_address == REG_ERROR_COUNT;

  // The gates also open during reset, so the registers behind them see a
  // clock edge in reset even where a simulation starts with reset low.
  assign filter_clock_enable = !rst_n || (write_strobe && command_address == REG_FILTER);
  assign mask_clock_enable = !rst_n || (write_strobe && command_address == REG_TRIG_MASK);

  // CONFIGURATION
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter <= 5'h1F;
    end else begin
      filter <= command_data[4:0];
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_mask <= '0;
    end else begin
      trigger_mask <= command_data;
    end
  end

  // TRIGGER
  // An arm is ignored from the freeze until the drain has ended. A force
  // fires only when armed, or when it comes with an arm in the same write.
  logic arm;
  logic force_fire;
  logic fire;

  assign arm = trigger_write && command_data[0] && !(frozen && !drained);
  assign force_fire = trigger_write && command_data[1] && (trigger_armed || arm);
  assign fire = force_fire || (trigger_armed && watch_trigger);
  assign ring_clear = arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_armed <= 1'b0;
      frozen <= 1'b0;
      drained <= 1'b0;
    end else begin
      trigger_armed <= !fire && (arm || trigger_armed);
      frozen <= fire || (!arm && frozen);
      drained <= !arm && (drain_done || drained);
    end
  end

  // COUNTERS
  logic [15:0] drop_count;
  logic [15:0] error_count;
  logic [16:0] drop_sum;
  logic [16:0] error_sum;

  assign drop_sum = {1'b0, drop_count} + {15'd0, drop_events};
  assign error_sum = {1'b0, error_count} + {14'd0, error_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      error_count <= '0;
    end else begin
      drop_count <= drop_clear ? '0 : (drop_sum[16] ? 16'hFFFF : drop_sum[15:0]);
      error_count <= error_clear ? '0 : (error_sum[16] ? 16'hFFFF : error_sum[15:0]);
    end
  end

  // COLLISION CHECKS
  clear_wins_drop: assert property (@(posedge clk) disable iff (!rst_n) drop_clear |=> drop_count == '0);
  clear_wins_error: assert property (@(posedge clk) disable iff (!rst_n) error_clear |=> error_count == '0);
  drop_saturates: assert property (@(posedge clk) disable iff (!rst_n) drop_count == 16'hFFFF && !drop_clear |=> drop_count == 16'hFFFF);
  error_saturates: assert property (@(posedge clk) disable iff (!rst_n) error_count == 16'hFFFF && !error_clear |=> error_count == 16'hFFFF);
  fire_once: assert property (@(posedge clk) disable iff (!rst_n) fire |=> frozen && !trigger_armed);
  arm_ignored_until_drained: assert property (@(posedge clk) disable iff (!rst_n) frozen && !drained |-> !ring_clear);

  // READ-BACK
  logic [31:0] status;
  logic [31:0] read_value;

  always_comb begin
    status = '0;
    status[0] = trigger_armed;
    status[1] = frozen;
    status[2] = draining;
    status[3] = drained;
    status[8 +: CORES] = state_synchronized;
  end

  always_comb begin
    read_value = '0;
    case (command_address)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value = status;
      REG_FILTER:      read_value[4:0] = filter;
      REG_TRIGGER:     read_value[0] = trigger_armed;
      REG_TRIG_MASK:   read_value = trigger_mask;
      REG_DROP_COUNT:  read_value[15:0] = drop_count;
      REG_ERROR_COUNT: read_value[15:0] = error_count;
      default: begin
        for (int core = 0; core < CORES; core++) begin
          if (command_address[7:2] == 6'(REG_CORE_BASE[7:2] + core)) begin
            case (command_address[1:0])
              2'd0:    read_value = state_program_base[32*core +: 32];
              2'd1:    read_value = state_data_base[32*core +: 32];
              2'd2:    read_value = state_timestamp[32*core +: 32];
              default: read_value = state_ownership[32*core +: 32];
            endcase
          end
        end
      end
    endcase
  end

  // The read data is held without reset while the acknowledge is high, so a
  // core reset cannot change it under the ring's sample.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= command_write ? '0 : read_value;
    end
  end

endmodule
