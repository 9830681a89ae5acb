// Nexus trace message decoder: beats in, one 64-bit record per message out.
module trace_decoder
  import trace_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // MESSAGE INPUT
  input  logic [63:0]  msg_data,
  input  logic [7:0]   msg_mark,
  input  logic         msg_valid,

  // RECORD OUTPUT
  output logic [127:0] rec_data,
  output logic [1:0]   rec_keep,
  output logic         rec_valid,
  input  logic         rec_ready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_frame,
  input  logic         ring_in,
  output logic         ring_out,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
