// Record builder: 64-bit records, class filter and watchpoint trigger for both lanes.
module record_builder
  import trace_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  rebuilt_t               lane0,
  input  rebuilt_t               lane1,
  input  logic [4:0]             filter,
  input  logic [31:0]            trigger_mask,
  output logic [1:0]             record_valid,
  output logic [127:0]           record_data,
  output logic [1:0]             record_store,
  output logic [2*CORE_BITS-1:0] record_core,
  output logic                   watch_trigger
);

  // FILTER CLASSES
  localparam int CLASS_OWNERSHIP = 0;
  localparam int CLASS_PROGRAM = 1;
  localparam int CLASS_DATA = 2;
  localparam int CLASS_WATCHPOINT = 3;
  localparam int CLASS_RAW = 4;

  rebuilt_t lane [2];

  assign lane[0] = lane0;
  assign lane[1] = lane1;

  // RECORDS
  logic [11:0]  header [2];
  logic [63:13] body [2];
  logic [1:0]   enabled;
  logic [1:0]   hit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      header[i][5:0] = lane[i].tcode;
      header[i][9:6] = lane[i].src;
      header[i][10] = lane[i].sync;
      header[i][11] = lane[i].overflow | (lane[i].data_write & |lane[i].address[31:16]);
      body[i] = lane[i].payload;
      if (lane[i].program_trace | lane[i].history) begin
        body[i][13 + PAYLOAD_MAIN +: 32] = lane[i].address;
      end
      if (lane[i].program_trace) begin
        body[i][13 + PAYLOAD_TIME_SHORT +: 9] = lane[i].timestamp[8:0];
      end
      if (lane[i].data_write) begin
        body[i][13 + PAYLOAD_DATA_ADDRESS +: 16] = lane[i].address[15:0];
      end
      if (lane[i].ownership | lane[i].watchpoint) begin
        body[i][13 + PAYLOAD_TIME_LONG +: 19] = lane[i].timestamp;
      end

      enabled[i] = (lane[i].ownership & filter[CLASS_OWNERSHIP])
                 | ((lane[i].program_trace | lane[i].history) & filter[CLASS_PROGRAM])
                 | (lane[i].data_write & filter[CLASS_DATA])
                 | (lane[i].watchpoint & filter[CLASS_WATCHPOINT])
                 | (~lane[i].ownership & ~lane[i].program_trace & ~lane[i].history & ~lane[i].data_write
                    & ~lane[i].watchpoint & filter[CLASS_RAW]);
      hit[i] = lane[i].valid & lane[i].watchpoint & filter[CLASS_WATCHPOINT]
             & |(lane[i].payload[PAYLOAD_MAIN +: 32] & trigger_mask);
    end
  end

  // S6 REGISTERS
  // DRN is 0 for live records, and the core index is taken from the SRC bits.
  logic [63:13] record_payload [2];
  logic [11:0]  record_header [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_store <= '0;
      for (int i = 0; i < 2; i++) begin
        record_payload[i] <= '0;
        record_header[i] <= '0;
      end
      watch_trigger <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        record_valid[i] <= lane[i].valid & enabled[i];
        record_store[i] <= lane[i].valid & enabled[i] & (lane[i].src < 4'(CORES));
        record_payload[i] <= body[i];
        record_header[i] <= header[i];
      end
      watch_trigger <= |hit;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      record_data[64*i +: 64] = {record_payload[i], 1'b0, record_header[i]};
      record_core[CORE_BITS*i +: CORE_BITS] = record_header[i][6 +: CORE_BITS];
    end
  end

endmodule
