// Beat aligner: finds message boundaries and packs up to two messages a cycle into slots.
module beat_aligner
  import trace_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_mark,
  input  logic         beat_valid,
  input  logic         prev_ended,      // last valid beat before these was idle or end of message
  output logic         slot0_valid,
  output logic [191:0] slot0_data,
  output logic [23:0]  slot0_mark,      // zero past the last beat
  output logic [3:0]   slot0_beats,
  output logic         slot0_discard,
  output logic         slot1_valid,
  output logic [191:0] slot1_data,
  output logic [23:0]  slot1_mark,
  output logic [3:0]   slot1_beats,
  output logic         slot1_discard,
  output logic [2:0]   error_events
);

  // A partial message holds at most 11 beats: a 12th beat without an end mark makes it overlong.
  localparam int HELD_BEATS = MAX_BEATS - 1;
  localparam int TAIL_BEATS = 3;

  // S1: MARK CLASSIFICATION
  logic [BEATS-1:0] boundary;
  logic [BEATS-1:0] idle;
  logic [BEATS-1:0] message_end;
  logic [BEATS-1:0] boundary_before;    // a boundary in an earlier beat of the cycle
  logic [BEATS-1:0] first;
  logic [BEATS-1:0] partial;            // one-hot length of the message left open, 0 to 3
  logic [BEATS-1:1] head_field_end;     // field ends up to the first boundary
  logic [BEATS-1:0] head_message_end;

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      boundary[b] = beat_valid & beat_mark[2*b+1];
      idle[b] = boundary[b] & ~beat_mark[2*b];
      message_end[b] = boundary[b] & beat_mark[2*b];
    end

    for (int b = 0; b < BEATS; b++) begin
      boundary_before[b] = |(boundary & ((BEATS)'(1) << b) - 1'b1);
    end

    for (int b = 0; b < BEATS; b++) begin
      first[b] = boundary[b] & ~boundary_before[b];
      head_message_end[b] = message_end[b] & ~boundary_before[b];
    end

    for (int b = 1; b < BEATS; b++) begin
      head_field_end[b] = beat_mark[2*b] & ~boundary_before[b];
    end

    partial[0] = boundary[3];
    partial[1] = boundary[2] & ~boundary[3];
    partial[2] = boundary[1] & ~boundary[2] & ~boundary[3];
    partial[3] = boundary[0] & ~boundary[1] & ~boundary[2] & ~boundary[3];
  end

  // Messages that start and end after the first boundary
  logic [TAIL_BEATS:1] tail_end;
  logic [TAIL_BEATS:1] tail_error;
  logic                tail_valid;
  logic                tail_start2;
  logic                tail_long;
  logic [3:0]          tail_mark;      // the last beat's mark is always an end of message
  logic                tail_error_before;
  logic                tail_error_after;
  logic [1:0]          tail_error_count;

  always_comb begin
    for (int g = 1; g <= TAIL_BEATS; g++) begin
      tail_end[g] = boundary_before[g] & message_end[g] & ~boundary[g-1];
      tail_error[g] = boundary_before[g] & ((message_end[g] & boundary[g-1]) | (idle[g] & ~boundary[g-1]));
    end
    tail_valid = |tail_end;
    tail_start2 = tail_end[3] & boundary[1];
    tail_long = tail_end[3] & ~boundary[1];

    tail_mark[1:0] = tail_start2 ? beat_mark[5:4] : beat_mark[3:2];
    tail_mark[3:2] = tail_start2 ? beat_mark[7:6] : beat_mark[5:4];

    tail_error_before = (tail_end[2] & tail_error[1]) | (tail_end[3] & (tail_error[1] | tail_error[2]));
    tail_error_after = tail_valid ? (tail_end[2] & tail_error[3]) : |tail_error;
    tail_error_count = {1'b0, tail_error[1]} + {1'b0, tail_error[2]} + {1'b0, tail_error[3]};
  end

  // S1 REGISTERS
  logic [63:0]      s1_data;
  logic [BEATS-1:0] s1_field_end;
  logic             s1_valid;
  logic             s1_prev_ended;
  logic [BEATS-1:0] s1_first;
  logic [BEATS-1:0] s1_partial;
  logic [BEATS-1:1] s1_head_field_end;
  logic [BEATS-1:0] s1_head_message_end;
  logic             s1_tail_valid;
  logic             s1_tail_start2;
  logic             s1_tail_long;
  logic [3:0]       s1_tail_mark;
  logic             s1_tail_error_before;
  logic             s1_tail_error_after;
  logic [1:0]       s1_tail_error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_data <= '0;
      s1_field_end <= '0;
      s1_valid <= 1'b0;
      s1_prev_ended <= 1'b0;
      s1_first <= '0;
      s1_partial <= '0;
      s1_head_field_end <= '0;
      s1_head_message_end <= '0;
      s1_tail_valid <= 1'b0;
      s1_tail_start2 <= 1'b0;
      s1_tail_long <= 1'b0;
      s1_tail_mark <= '0;
      s1_tail_error_before <= 1'b0;
      s1_tail_error_after <= 1'b0;
      s1_tail_error_count <= '0;
    end else begin
      s1_data <= beat_data;
      for (int b = 0; b < BEATS; b++) begin
        s1_field_end[b] <= beat_mark[2*b];
      end
      s1_valid <= beat_valid;
      s1_prev_ended <= prev_ended;
      s1_first <= first;
      s1_partial <= partial;
      s1_head_field_end <= head_field_end;
      s1_head_message_end <= head_message_end;
      s1_tail_valid <= tail_valid;
      s1_tail_start2 <= tail_start2;
      s1_tail_long <= tail_long;
      s1_tail_mark <= tail_mark;
      s1_tail_error_before <= tail_error_before;
      s1_tail_error_after <= tail_error_after;
      s1_tail_error_count <= tail_error_count;
    end
  end

  // S2: STATE
  // Beats 3 and up of a held message stay in the slot 0 register, which takes the merged
  // beats every cycle, so only the first three have a register of their own.
  logic [MAX_BEATS-1:0]  count;          // one-hot beats held, 0 to 11
  logic [15:0]           held_data [TAIL_BEATS];
  logic [HELD_BEATS-1:0] held_field_end;
  logic [15:0]           slot0_beat [MAX_BEATS];
  logic [MAX_BEATS-1:0]  slot0_field_end;
  logic [MAX_BEATS-1:0]  slot0_message_end;
  logic [15:0]           slot1_beat [TAIL_BEATS];
  logic [3:0]            slot1_mark_head;
  logic                  slot1_long;
  logic                  hunting;
  logic                  hunt_dirty;     // the hunt has discarded a beat that was not idle
  logic                  pending;        // a discard waits for the next message

  // Beats of this cycle
  logic [15:0]      beat [BEATS];
  logic [BEATS-1:0] beat_field_end;
  logic [5:0]       tail_mark_s2;

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      beat[b] = s1_data[16*b +: 16];
    end
    beat_field_end = {s1_head_field_end, s1_field_end[0]};
    tail_mark_s2 = {{2{s1_tail_long}}, s1_tail_mark};
  end

  // Mode at the first beat
  logic             hunt_now;
  logic             between;
  logic             in_message;
  logic             any_boundary;
  logic             first_end;
  logic [BEATS-1:0] clear_through;       // valid and no boundary up to this beat
  logic             overlong;

  assign hunt_now = hunting & ~s1_prev_ended;
  assign between = ~hunt_now & count[0];
  assign in_message = ~count[0];
  assign any_boundary = |s1_first;
  assign first_end = |s1_head_message_end;

  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      clear_through[b] = s1_valid & ~|(s1_first << (BEATS - 1 - b));
    end
  end

  assign overlong = in_message & ((count[11] & clear_through[0])
                                | (count[10] & clear_through[1])
                                | (count[9] & clear_through[2])
                                | (count[8] & clear_through[3]));

  // Message through the first boundary
  logic fresh_boundary;    // the first beat is a boundary and no message is open
  logic head_valid;
  logic head_error;

  assign fresh_boundary = between & s1_first[0];
  assign head_valid = ~hunt_now & ~overlong & first_end & ~fresh_boundary;
  always_comb begin
    if (!any_boundary) begin
      head_error = 1'b0;
    end else if (hunt_now) begin
      head_error = hunt_dirty | ~s1_first[0] | first_end;
    end else if (overlong) begin
      head_error = 1'b1;
    end else begin
      head_error = fresh_boundary ? first_end : ~first_end;
    end
  end

  // Held beats followed by this cycle's beats
  logic [15:0]          merged_data [MAX_BEATS];
  logic [MAX_BEATS-1:0] merged_field_end;
  logic [MAX_BEATS-1:0] merged_message_end;
  logic [MAX_BEATS-1:0] held;

  always_comb begin
    for (int j = 0; j < MAX_BEATS; j++) begin
      held[j] = |(count >> (j + 1));
    end

    for (int j = 0; j < MAX_BEATS; j++) begin
      merged_data[j] = '0;
      merged_field_end[j] = 1'b0;
      merged_message_end[j] = 1'b0;
    end
    for (int j = 0; j < TAIL_BEATS; j++) begin
      merged_data[j] = held[j] ? held_data[j] : '0;
    end
    for (int j = TAIL_BEATS; j < HELD_BEATS; j++) begin
      merged_data[j] = held[j] ? slot0_beat[j] : '0;
    end
    for (int j = 0; j < HELD_BEATS; j++) begin
      merged_field_end[j] = held[j] & held_field_end[j];
    end
    for (int j = 0; j < MAX_BEATS; j++) begin
      for (int k = 0; k <= j && k < BEATS; k++) begin
        merged_data[j] = merged_data[j] | (count[j-k] ? beat[k] : '0);
        merged_field_end[j] = merged_field_end[j] | (count[j-k] & beat_field_end[k]);
        merged_message_end[j] = merged_message_end[j] | (count[j-k] & s1_head_message_end[k]);
      end
    end
  end

  // Beats of the tail message and of the message left open
  logic [15:0] tail_beat [TAIL_BEATS];
  logic [15:0] open_beat [TAIL_BEATS];
  logic        open_field_end [TAIL_BEATS];

  always_comb begin
    tail_beat[0] = s1_tail_start2 ? beat[2] : beat[1];
    tail_beat[1] = s1_tail_start2 ? beat[3] : beat[2];
    tail_beat[2] = beat[3];

    for (int j = 0; j < TAIL_BEATS; j++) begin
      open_beat[j] = '0;
      open_field_end[j] = 1'b0;
      for (int m = j + 1; m < BEATS; m++) begin
        open_beat[j] = open_beat[j] | (s1_partial[m] ? beat[BEATS-m+j] : '0);
        open_field_end[j] = open_field_end[j] | (s1_partial[m] & s1_field_end[BEATS-m+j]);
      end
    end
  end

  // Next state
  logic                 discarding;
  logic [MAX_BEATS-1:0] count_next;
  logic                 pending_next;
  logic                 tail_discard;
  logic [3:0]           held_beats;
  logic [3:0]           head_beats;

  assign discarding = hunt_now | overlong;
  assign tail_discard = s1_tail_error_before | (~head_valid & (pending | head_error));
  assign pending_next = s1_tail_error_after | (~s1_tail_valid & (head_error | (~head_valid & pending)));

  always_comb begin
    if (any_boundary) begin
      count_next = {{(MAX_BEATS-BEATS){1'b0}}, s1_partial};
    end else if (!s1_valid) begin
      count_next = count;
    end else if (discarding) begin
      count_next = {{(MAX_BEATS-1){1'b0}}, 1'b1};
    end else begin
      count_next = {count[MAX_BEATS-BEATS-1:0], {BEATS{1'b0}}};
    end
  end

  always_comb begin
    held_beats = '0;
    for (int j = 1; j < MAX_BEATS; j++) begin
      held_beats = held_beats | (count[j] ? 4'(j) : 4'd0);
    end
    head_beats = held_beats + {2'b00, s1_first[3] | s1_first[2], s1_first[3] | s1_first[1]} + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= {{(MAX_BEATS-1){1'b0}}, 1'b1};
      hunting <= 1'b1;
      hunt_dirty <= 1'b0;
      pending <= 1'b0;
      for (int j = 0; j < TAIL_BEATS; j++) begin
        held_data[j] <= '0;
      end
      held_field_end <= '0;
    end else begin
      count <= count_next;
      pending <= pending_next;
      if (any_boundary) begin
        hunting <= 1'b0;
        hunt_dirty <= 1'b0;
      end else if (s1_valid) begin
        hunting <= discarding;
        hunt_dirty <= discarding;
      end
      for (int j = 0; j < TAIL_BEATS; j++) begin
        held_data[j] <= any_boundary ? open_beat[j] : merged_data[j];
        held_field_end[j] <= any_boundary ? open_field_end[j] : merged_field_end[j];
      end
      for (int j = TAIL_BEATS; j < HELD_BEATS; j++) begin
        held_field_end[j] <= merged_field_end[j];
      end
    end
  end

  // S2 REGISTERS: SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      for (int j = 0; j < MAX_BEATS; j++) begin
        slot0_beat[j] <= '0;
      end
      slot0_field_end <= '0;
      slot0_message_end <= '0;
      slot0_beats <= '0;
      slot0_discard <= 1'b0;
      slot1_valid <= 1'b0;
      for (int j = 0; j < TAIL_BEATS; j++) begin
        slot1_beat[j] <= '0;
      end
      slot1_mark_head <= '0;
      slot1_long <= 1'b0;
      slot1_discard <= 1'b0;
      error_events <= '0;
    end else begin
      slot0_valid <= head_valid | s1_tail_valid;
      for (int j = 0; j < TAIL_BEATS; j++) begin
        slot0_beat[j] <= head_valid ? merged_data[j] : tail_beat[j];
        slot0_field_end[j] <= head_valid ? merged_field_end[j] : tail_mark_s2[2*j];
        slot0_message_end[j] <= head_valid ? merged_message_end[j] : tail_mark_s2[2*j+1];
      end
      for (int j = TAIL_BEATS; j < MAX_BEATS; j++) begin
        slot0_beat[j] <= merged_data[j];
        slot0_field_end[j] <= head_valid & merged_field_end[j];
        slot0_message_end[j] <= head_valid & merged_message_end[j];
      end
      slot0_beats <= head_valid ? head_beats : (s1_tail_long ? 4'd3 : 4'd2);
      slot0_discard <= head_valid ? pending : tail_discard;

      slot1_valid <= head_valid & s1_tail_valid;
      for (int j = 0; j < TAIL_BEATS; j++) begin
        slot1_beat[j] <= tail_beat[j];
      end
      slot1_mark_head <= s1_tail_mark;
      slot1_long <= s1_tail_long;
      slot1_discard <= tail_discard;

      error_events <= {2'b00, head_error} + {1'b0, s1_tail_error_count};
    end
  end

  // CHECKS
  held_count_one_hot: assert property (@(posedge clk) disable iff (!rst_n) count != '0 && (count & (count - 1'b1)) == '0);
  nothing_held_while_hunting: assert property (@(posedge clk) disable iff (!rst_n) hunting |-> count[0]);

  // Slot buses
  always_comb begin
    for (int j = 0; j < MAX_BEATS; j++) begin
      slot0_data[16*j +: 16] = slot0_beat[j];
      slot0_mark[2*j] = slot0_field_end[j];
      slot0_mark[2*j+1] = slot0_message_end[j];
    end
    slot1_data = '0;
    for (int j = 0; j < TAIL_BEATS; j++) begin
      slot1_data[16*j +: 16] = slot1_beat[j];
    end
    slot1_mark = {18'd0, {2{slot1_long}}, slot1_mark_head};
    slot1_beats = {3'b001, slot1_long};
  end

endmodule
