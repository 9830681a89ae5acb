// Overflow monitor of revision B's register file, printing each run of overwrites of a core's ring.
`timescale 1ns / 1ps

module race_overflow_monitor #(
  parameter int CORES = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic [CORES-1:0] ring_overwrite,
  input logic [CORES-1:0] overflow
);
  longint cycle = 0;
  longint run_from [CORES];
  logic   [CORES-1:0] overwrite_before = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int core = 0; core < CORES; core++) begin
      if (rst_n && ring_overwrite[core] && !overwrite_before[core]) run_from[core] = cycle;
      if (overwrite_before[core] && !(rst_n && ring_overwrite[core]))
        $display("RACE %0d overwrite_last core=%0d from=%0d flag=%b", cycle - 1, core, run_from[core],
                 overflow[core]);
    end
    overwrite_before <= rst_n ? ring_overwrite : '0;
  end
endmodule

bind register_file race_overflow_monitor #(.CORES(trace_pkg::CORES)) u_race_overflow_monitor (
  .clk, .rst_n, .ring_overwrite, .overflow
);
