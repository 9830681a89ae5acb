// Race monitors bound into the decoder, printing one line per event of the bench's ring-write races.
`timescale 1ns / 1ps

// REGISTER FILE
// Every execute with its command, the trigger state it meets and the ring phase of its request, and every trigger
// with its cause. The phase is the time from the rise of the ring's request to the clk edge that first samples it
// high, which is the next rising edge after the rise (a whole period where the two edges coincide).
module race_register_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        request,
  input logic        execute,
  input logic        command_write,
  input logic [7:0]  command_address,
  input logic [31:0] command_data,
  input logic [31:0] read_value,
  input logic        arm,
  input logic        force_fire,
  input logic        watch_trigger,
  input logic        trigger_armed,
  input logic        frozen,
  input logic        drained
);
  longint  cycle = 0;
  realtime request_rise = 0;
  realtime phase = -1;
  logic    request_seen = 0;

  always @(posedge request) request_rise = $realtime;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (request === 1'b1 && !request_seen) phase = $realtime - request_rise;
    request_seen <= request === 1'b1;
    if (rst_n && execute) begin
      if (command_write)
        $display("RACE %0d execute write address=%02h data=%08h arm=%b armed=%b frozen=%b drained=%b phase=%0.3f",
                 cycle, command_address, command_data, arm, trigger_armed, frozen, drained, phase);
      else
        $display("RACE %0d execute read address=%02h value=%08h phase=%0.3f",
                 cycle, command_address, read_value, phase);
    end
    if (rst_n && (force_fire || (trigger_armed && watch_trigger)))
      $display("RACE %0d fire force=%b watch=%b", cycle, force_fire, trigger_armed && watch_trigger);
  end
endmodule

bind register_file race_register_monitor u_race_register_monitor (
  .clk, .rst_n, .request, .execute, .command_write, .command_address, .command_data, .read_value, .arm,
  .force_fire, .watch_trigger, .trigger_armed, .frozen, .drained
);

// RECORD BUILDER
// The first cycle of each run of matching watchpoints, in the cycle in which the register file sees their trigger,
// whether the trigger is armed or not (watch_trigger is the armed copy of the same hit, one edge later).
module race_watch_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] hit
);
  longint cycle = 0;
  logic   hit_seen = 0;
  logic   hit_before = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hit_seen <= rst_n && |hit;
    hit_before <= hit_seen;
    if (hit_seen && !hit_before) $display("RACE %0d watch", cycle);
  end
endmodule

bind record_builder race_watch_monitor u_race_watch_monitor (.clk, .rst_n, .hit);

// PINS
// The first cycle of beats after an idle cycle whose first beat is a watchpoint header, and the last cycle of each
// run of cycles whose first beat is a core-0 Direct Branch header, so that the depths from the pins to the trigger
// and to a ring overwrite can be measured. A beat's mark is 2 when idle.
module race_pin_monitor (
  input logic        clk,
  input logic [63:0] msg_data,
  input logic [7:0]  msg_mark
);
  longint cycle = 0;
  logic   idle_before = 1;
  logic   store_before = 0;
  logic   store;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    store = msg_mark[1:0] != 2'd2 && msg_data[5:0] == 6'd3 && msg_data[9:6] == 4'd0;
    if (idle_before && msg_mark[1:0] != 2'd2 && msg_data[5:0] == 6'd13)
      $display("RACE %0d watch_pins", cycle);
    if (store_before && !store) $display("RACE %0d store_pins_last core=0", cycle - 1);
    idle_before <= msg_mark == 8'hAA;
    store_before <= store;
  end
endmodule

bind trace_decoder race_pin_monitor u_race_pin_monitor (.clk, .msg_data, .msg_mark);
