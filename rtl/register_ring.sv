// Register ring interface on ring_clk: command frames in, requests to the core domain, responses out.
module register_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // SERIAL PORT
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,

  // CORE CROSSING
  output logic        request,
  output logic        core_ready,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [31:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [5:0] FRAME_BITS = 6'd41;
  localparam logic [5:0] RESPONSE_LAST = 6'd33;

  // PORT SAMPLES
  // The samples have no reset, so a frame that starts in the first cycle
  // after the ring reset is seen whole.
  logic frame_sample;
  logic in_sample;

  always_ff @(posedge ring_clk) begin
    frame_sample <= ring_frame;
    in_sample <= ring_in;
  end

  // CORE READY
  // The flag falls with the core reset and rises two ring_clk edges after it
  // ends. It passes through a second synchronizer so that its asynchronous
  // fall reaches no state flop directly.
  logic core_ready_flag;
  logic acknowledge_sync;
  logic [1:0] ready_settle;
  logic       bit_ready;

  // After a ring reset alone the second synchronizer shows 0 for two edges,
  // which says nothing of the core, so a frame reads the flag only once it
  // has settled.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready_settle <= '0;
    end else begin
      ready_settle <= {ready_settle[0], 1'b1};
    end
  end

  assign bit_ready = core_ready || !ready_settle[1];

  reset_sync u_core_ready (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_flag)
  );

  sync_2ff u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready_flag),
    .q     (core_ready)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // FRAME SHIFT-IN
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CONFIRM,
    RESPOND
  } ring_state_t;

  ring_state_t state;
  logic [5:0]  frame_length;
  logic        frame_ignored;     // the frame started before the last response ended
  logic        frame_ready;       // the core was ready at every bit of the frame
  logic [40:0] command_shift;
  logic        frame_start;
  logic        command_taken;

  assign frame_start = frame_sample && frame_length == '0;
  assign command_taken = !frame_sample && frame_length == FRAME_BITS && !frame_ignored && state == IDLE;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_length <= '0;
      frame_ignored <= 1'b0;
      frame_ready <= 1'b0;
      command_shift <= '0;
    end else begin
      if (!frame_sample) begin
        frame_length <= '0;
      end else if (frame_length != '1) begin
        frame_length <= frame_length + 6'd1;
      end
      if (frame_start) begin
        frame_ignored <= state != IDLE;
        frame_ready <= bit_ready;
      end else if (frame_sample) begin
        frame_ready <= frame_ready && bit_ready;
      end
      if (frame_sample) begin
        command_shift <= {command_shift[39:0], in_sample};
      end
    end
  end

  // COMMAND HOLDING
  // No reset, so a ring reset cannot change the command while the core
  // domain samples it.
  always_ff @(posedge ring_clk) begin
    if (command_taken) begin
      {command_write, command_address, command_data} <= command_shift;
    end
  end

  // REQUEST AND RESPONSE
  // A new request rises only after the acknowledge of the last one has
  // fallen. Without a ready core the request drops and the frame is refused.
  // A frame is also refused when the core was not ready at one of its bits,
  // because a core reset that begins and ends within the frame leaves the
  // ready flag high again by the frame's end.
  // After the acknowledge the status waits two cycles, as long as the ready
  // flag takes to cross, so a core reset that came before the acknowledge was
  // seen is answered as refused.
  logic [33:0] response_shift;
  logic [5:0]  response_count;

  assign ring_out = response_shift[33];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      response_shift <= '0;
      response_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          response_count <= '0;
          if (command_taken && core_ready && frame_ready) begin
            state <= REQUEST;
          end else if (command_taken) begin
            response_shift <= {2'b10, 32'd0};
            state <= RESPOND;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            request <= 1'b0;
            response_shift <= {2'b10, 32'd0};
            state <= RESPOND;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            state <= CONFIRM;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        CONFIRM: begin
          response_count <= response_count + 6'd1;
          if (response_count[0]) begin
            response_shift <= {1'b1, core_ready, core_ready ? response_data : 32'd0};
            response_count <= '0;
            state <= RESPOND;
          end
        end
        default: begin
          response_shift <= {response_shift[32:0], 1'b0};
          response_count <= response_count + 6'd1;
          if (response_count == RESPONSE_LAST) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
