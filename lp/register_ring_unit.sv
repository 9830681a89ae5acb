// The register ring with its three ring_clk gates, wired as the stepping's top wires them, for proofs of the ring alone.
module register_ring_unit (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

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

  logic shift_clock_enable;
  logic shift_clk;
  logic command_clock_enable;
  logic command_clk;
  logic response_clock_enable;
  logic response_clk;

  // CLOCK GATES
  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (command_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  clock_gate u_ring_response_gate (
    .clk         (ring_clk),
    .enable      (response_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // RING
  register_ring u_register_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .core_rst_n            (core_rst_n),
    .test_mode             (test_mode),
    .shift_clk             (shift_clk),
    .command_clk           (command_clk),
    .response_clk          (response_clk),
    .shift_clock_enable    (shift_clock_enable),
    .command_clock_enable  (command_clock_enable),
    .response_clock_enable (response_clock_enable),
    .ring_frame            (ring_frame),
    .ring_in               (ring_in),
    .ring_out              (ring_out),
    .request               (request),
    .core_ready            (core_ready),
    .command_write         (command_write),
    .command_address       (command_address),
    .command_data          (command_data),
    .acknowledge           (acknowledge),
    .response_data         (response_data)
  );

endmodule
