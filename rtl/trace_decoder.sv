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

  // RESETS
  logic core_rst_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // S0 INPUT REGISTERS
  // These registers have no reset, so the beats are still sampled while the
  // core is in reset. prev_ended tells the aligner whether the last valid beat
  // before the registered ones was idle or ended a message, which bit 1 of
  // the latest mark shows. A cycle in reset without a valid beat clears it,
  // so that a reset in which no beat was sampled leaves it known and the
  // aligner hunts.
  logic [63:0] beat_data;
  logic [7:0]  beat_mark;
  logic        beat_valid;
  logic        prev_ended;

  always_ff @(posedge clk) begin
    beat_data <= msg_data;
    beat_mark <= msg_mark;
    beat_valid <= msg_valid;
    if (beat_valid) begin
      prev_ended <= beat_mark[7];
    end else if (!core_rst_n) begin
      prev_ended <= 1'b0;
    end
  end

  // S1, S2 BEAT ALIGNER
  logic         slot0_valid;
  logic [191:0] slot0_data;
  logic [23:0]  slot0_mark;
  logic [3:0]   slot0_beats;
  logic         slot0_discard;
  logic         slot1_valid;
  logic [191:0] slot1_data;
  logic [23:0]  slot1_mark;
  logic [3:0]   slot1_beats;
  logic         slot1_discard;
  logic [2:0]   error_events;

  beat_aligner u_beat_aligner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_data     (beat_data),
    .beat_mark     (beat_mark),
    .beat_valid    (beat_valid),
    .prev_ended    (prev_ended),
    .slot0_valid   (slot0_valid),
    .slot0_data    (slot0_data),
    .slot0_mark    (slot0_mark),
    .slot0_beats   (slot0_beats),
    .slot0_discard (slot0_discard),
    .slot1_valid   (slot1_valid),
    .slot1_data    (slot1_data),
    .slot1_mark    (slot1_mark),
    .slot1_beats   (slot1_beats),
    .slot1_discard (slot1_discard),
    .error_events  (error_events)
  );

  // S3, S4 FIELD DECODERS
  decoded_t decoded0;
  decoded_t decoded1;

  field_decoder u_field_decoder0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_valid   (slot0_valid),
    .slot_data    (slot0_data),
    .slot_mark    (slot0_mark),
    .slot_beats   (slot0_beats),
    .slot_discard (slot0_discard),
    .peer_valid   (1'b0),
    .peer_header  (16'd0),
    .decoded      (decoded0)
  );

  // a second message that ends in the same cycle has at most three beats
  field_decoder #(
    .SLOT_BEATS (3)
  ) u_field_decoder1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_valid   (slot1_valid),
    .slot_data    (slot1_data),
    .slot_mark    (slot1_mark),
    .slot_beats   (slot1_beats),
    .slot_discard (slot1_discard),
    .peer_valid   (slot0_valid),
    .peer_header  (slot0_data[15:0]),
    .decoded      (decoded1)
  );

  // S5 RECONSTRUCTION
  rebuilt_t            rebuilt0;
  rebuilt_t            rebuilt1;
  logic [CORES*32-1:0] state_program_base;
  logic [CORES*32-1:0] state_data_base;
  logic [CORES*32-1:0] state_timestamp;
  logic [CORES*32-1:0] state_ownership;
  logic [CORES-1:0]    state_synchronized;

  reconstruction u_reconstruction (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane0              (decoded0),
    .lane1              (decoded1),
    .out0               (rebuilt0),
    .out1               (rebuilt1),
    .state_program_base (state_program_base),
    .state_data_base    (state_data_base),
    .state_timestamp    (state_timestamp),
    .state_ownership    (state_ownership),
    .state_synchronized (state_synchronized)
  );

  // S6 RECORD BUILDER
  logic [4:0]             filter;
  logic                   trigger_armed;
  logic [31:0]            trigger_mask;
  logic [1:0]             record_valid;
  logic [127:0]           record_data;
  logic [1:0]             record_store;
  logic [2*CORE_BITS-1:0] record_core;
  logic                   watch_trigger;

  record_builder u_record_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane0         (rebuilt0),
    .lane1         (rebuilt1),
    .filter        (filter),
    .trigger_mask  (trigger_mask),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_store  (record_store),
    .record_core   (record_core),
    .watch_trigger (watch_trigger)
  );

  // S7 OUTPUT PORT AND RECORD BUS
  logic                   frozen;
  logic                   drained;
  logic                   draining;
  logic                   drain_done;
  logic [1:0]             bus_store;
  logic [2*CORE_BITS-1:0] bus_core;
  logic [127:0]           bus_data;
  logic                   drain_valid;
  logic                   drain_pair;
  logic [127:0]           drain_data;
  logic [1:0]             port_full;
  logic [1:0]             drop_events;

  output_port u_output_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_store (record_store),
    .record_core  (record_core),
    .frozen       (frozen),
    .bus_store    (bus_store),
    .bus_core     (bus_core),
    .bus_data     (bus_data),
    .draining     (draining),
    .drain_valid  (drain_valid),
    .drain_pair   (drain_pair),
    .drain_data   (drain_data),
    .port_full    (port_full),
    .drop_events  (drop_events),
    .rec_data     (rec_data),
    .rec_keep     (rec_keep),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready)
  );

  // W1, W2 AND D0, D1 RECORD RINGS
  logic                ring_clear;
  logic [CORES-1:0]    ring_issue;
  logic [CORES-1:0]    ring_nonempty;
  logic [CORES-1:0]    ring_single;
  logic [CORES-1:0]    ring_odd;
  logic [CORES*64-1:0] bank0_read;
  logic [CORES*64-1:0] bank1_read;
  logic [CORES-1:0]    pointer_clock_enable;
  logic [CORES-1:0]    pointer_clk;
  logic [CORES-1:0]    sram_clock_enable;
  logic [CORES-1:0]    sram_clk;

  for (genvar core = 0; core < CORES; core++) begin : g_ring
    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_clock_enable[core]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk[core])
    );

    clock_gate u_sram_gate (
      .clk         (clk),
      .enable      (sram_clock_enable[core]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[core])
    );

    record_ring #(
      .CORE (core)
    ) u_ring (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .pointer_clk          (pointer_clk[core]),
      .sram_clk             (sram_clk[core]),
      .pointer_clock_enable (pointer_clock_enable[core]),
      .sram_clock_enable    (sram_clock_enable[core]),
      .bus_store            (bus_store),
      .bus_core             (bus_core),
      .bus_data             (bus_data),
      .clear                (ring_clear),
      .drain_issue          (ring_issue[core]),
      .drain_nonempty       (ring_nonempty[core]),
      .drain_single         (ring_single[core]),
      .drain_odd            (ring_odd[core]),
      .bank0_read           (bank0_read[64*core +: 64]),
      .bank1_read           (bank1_read[64*core +: 64])
    );
  end

  // D2 DRAIN
  ring_drain u_ring_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frozen        (frozen),
    .drained       (drained),
    .draining      (draining),
    .drain_done    (drain_done),
    .ring_nonempty (ring_nonempty),
    .ring_single   (ring_single),
    .ring_odd      (ring_odd),
    .bank0_read    (bank0_read),
    .bank1_read    (bank1_read),
    .ring_issue    (ring_issue),
    .port_full     (port_full),
    .drain_valid   (drain_valid),
    .drain_pair    (drain_pair),
    .drain_data    (drain_data)
  );

  // REGISTERS
  logic        request;
  logic        core_ready;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        filter_clock_enable;
  logic        filter_clk;
  logic        mask_clock_enable;
  logic        mask_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  register_file u_register_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .filter_clk          (filter_clk),
    .mask_clk            (mask_clk),
    .filter_clock_enable (filter_clock_enable),
    .mask_clock_enable   (mask_clock_enable),
    .request             (request),
    .core_ready          (core_ready),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .error_events        (error_events),
    .drop_events         (drop_events),
    .watch_trigger       (watch_trigger),
    .draining            (draining),
    .drain_done          (drain_done),
    .state_program_base  (state_program_base),
    .state_data_base     (state_data_base),
    .state_timestamp     (state_timestamp),
    .state_ownership     (state_ownership),
    .state_synchronized  (state_synchronized),
    .filter              (filter),
    .trigger_mask        (trigger_mask),
    .trigger_armed       (trigger_armed),
    .frozen              (frozen),
    .drained             (drained),
    .ring_clear          (ring_clear)
  );

  register_ring u_register_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .ring_frame      (ring_frame),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request         (request),
    .core_ready      (core_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
