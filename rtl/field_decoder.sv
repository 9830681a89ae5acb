// Field decoder: splits one message into its TCODE, SRC and variable fields.
module field_decoder
  import trace_pkg::*;
#(
  parameter int SLOT_BEATS = MAX_BEATS  // longest message the slot carries (3 for lane 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_valid,
  input  logic [191:0] slot_data,
  input  logic [23:0]  slot_mark,     // zero past the last beat
  input  logic [3:0]   slot_beats,
  input  logic         slot_discard,
  input  logic         peer_valid,
  input  logic [15:0]  peer_header,
  output decoded_t     decoded
);

  localparam int FIELDS = 4;          // most variable fields of a decoded type

  localparam int OVER_BITS = (SLOT_BEATS - 2 < FIELDS) ? SLOT_BEATS - 2 : FIELDS;
  localparam int COUNT_BITS = (SLOT_BEATS > 7) ? 4 : ((SLOT_BEATS > 3) ? 3 : 2);

  // S3: FIELD BOUNDARIES
  logic [15:0]           beat [SLOT_BEATS];
  logic [SLOT_BEATS-1:0] field_end;
  logic [SLOT_BEATS-1:0] in_message;

  always_comb begin
    for (int j = 0; j < SLOT_BEATS; j++) begin
      beat[j] = slot_data[16*j +: 16];
      field_end[j] = slot_mark[2*j];
      in_message[j] = slot_beats > 4'(j);
    end
  end

  // Field k starts on the beat after the (k-1)th field end, counted from beat 1.
  logic [SLOT_BEATS-1:0] field_start [1:FIELDS];
  logic [FIELDS:0]       ends_seen;   // thermometer: at least m+1 field ends so far
  logic [OVER_BITS:1]    fields_over; // more than k fields

  always_comb begin
    ends_seen = '0;
    for (int k = 1; k <= FIELDS; k++) begin
      field_start[k] = '0;
    end
    field_start[1][1] = 1'b1;
    for (int j = 2; j < SLOT_BEATS; j++) begin
      ends_seen = ends_seen | ({ends_seen[FIELDS-1:0], 1'b1} & {(FIELDS+1){field_end[j-1]}});
      for (int k = 2; k <= FIELDS; k++) begin
        field_start[k][j] = field_end[j-1] & in_message[j] & ends_seen[k-2] & ~ends_seen[k-1];
      end
    end
    for (int k = 1; k <= OVER_BITS; k++) begin
      fields_over[k] = ends_seen[k] | (ends_seen[k-1] & field_end[SLOT_BEATS-1]);
    end
  end

  // The first two beats of each field
  logic [31:0] field [1:FIELDS];
  logic        cut;

  always_comb begin
    for (int k = 1; k <= FIELDS; k++) begin
      field[k] = '0;
      for (int j = k; j < SLOT_BEATS; j++) begin
        field[k][15:0] = field[k][15:0] | (field_start[k][j] ? beat[j] : '0);
      end
      for (int j = k; j < SLOT_BEATS - 1; j++) begin
        field[k][31:16] = field[k][31:16] | (field_start[k][j] & ~field_end[j] ? beat[j+1] : '0);
      end
    end

    cut = 1'b0;
    for (int j = 1; j < SLOT_BEATS - 2; j++) begin
      cut = cut | (in_message[j] & ~field_end[j] & ~field_end[j+1]);
    end
  end

  // Lane 0 against lane 1
  logic same_core;

  assign same_core = peer_valid
                   & decoded_tcode(peer_header[5:0])
                   & (peer_header[9:6] < 4'(CORES))
                   & (peer_header[9:6] == beat[0][9:6]);

  // S3 REGISTERS
  logic                  s3_valid;
  logic                  s3_discard;
  logic [15:0]           s3_header;
  logic [COUNT_BITS-1:0] s3_count;
  logic [OVER_BITS:1]    s3_over;
  logic                  s3_cut;
  logic [15:0]           s3_raw_beat2;
  logic                  s3_same_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_discard <= 1'b0;
      s3_header <= '0;
      s3_count <= '0;
      s3_over <= '0;
      s3_cut <= 1'b0;
      s3_raw_beat2 <= '0;
      s3_same_core <= 1'b0;
    end else begin
      s3_valid <= slot_valid;
      s3_discard <= slot_valid & slot_discard;
      s3_header <= beat[0];
      s3_count <= slot_beats[COUNT_BITS-1:0];
      s3_over <= fields_over;
      s3_cut <= cut;
      s3_raw_beat2 <= in_message[2] ? beat[2] : '0;
      s3_same_core <= slot_valid & same_core;
    end
  end

  // Fields that fit the slot
  logic [3:0]      s3_beats;
  logic [FIELDS:1] s3_fields_over;
  logic [31:0]     s3_field [1:FIELDS];
  logic [8:0]      s3_raw_beat3;

  assign s3_beats = 4'(s3_count);
  assign s3_fields_over = FIELDS'(s3_over);

  for (genvar k = 1; k <= FIELDS; k++) begin : g_field
    localparam int WIDTH = (k + 1 < SLOT_BEATS) ? 32 : ((k < SLOT_BEATS) ? 16 : 0);
    if (WIDTH > 0) begin : g_held
      logic [WIDTH-1:0] held;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held <= '0;
        end else begin
          held <= field[k][WIDTH-1:0];
        end
      end
      assign s3_field[k] = 32'(held);
    end else begin : g_empty
      assign s3_field[k] = '0;
    end
  end

  if (SLOT_BEATS > 3) begin : g_raw_beat3
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s3_raw_beat3 <= '0;
      end else begin
        s3_raw_beat3 <= in_message[3] ? beat[3][8:0] : '0;
      end
    end
  end else begin : g_no_raw_beat3
    assign s3_raw_beat3 = '0;
  end

  // S4: MESSAGE TYPE
  logic [5:0] tcode;
  logic [3:0] src;
  logic       tracked;
  logic       two_fields;     // fields listed for the type, TSTAMP last
  logic       three_fields;
  logic       four_fields;
  logic       branch_low;     // B-TYPE in header bits [11:10]
  logic       branch_high;    // B-TYPE in header bits [15:14]
  logic       ownership;
  logic       program_trace;
  logic       history;
  logic       data_write;
  logic       watchpoint;
  logic       sync;
  logic       address_second; // U-ADDR or F-ADDR after I-CNT

  assign tcode = s3_header[5:0];
  assign src = s3_header[9:6];
  assign tracked = decoded_tcode(tcode) & (src < 4'(CORES));
  assign two_fields = tcode inside {TC_OWNERSHIP, TC_DIRECT, TC_WATCHPOINT};
  assign three_fields = tcode inside {TC_INDIRECT, TC_DATA_WRITE, TC_DIRECT_SYNC, TC_INDIRECT_SYNC,
                                     TC_DATA_WRITE_SYNC};
  assign four_fields = tcode inside {TC_INDIRECT_HIST, TC_INDIRECT_HIST_SYNC};
  assign branch_low = tcode inside {TC_INDIRECT, TC_INDIRECT_HIST};
  assign branch_high = tcode inside {TC_INDIRECT_SYNC, TC_INDIRECT_HIST_SYNC};
  assign ownership = tracked & (tcode == TC_OWNERSHIP);
  assign program_trace = tracked & (tcode inside {TC_DIRECT, TC_INDIRECT, TC_DIRECT_SYNC, TC_INDIRECT_SYNC});
  assign history = tracked & four_fields;
  assign data_write = tracked & (tcode inside {TC_DATA_WRITE, TC_DATA_WRITE_SYNC});
  assign watchpoint = tracked & (tcode == TC_WATCHPOINT);
  assign address_second = tracked & (tcode inside {TC_INDIRECT, TC_DIRECT_SYNC, TC_INDIRECT_SYNC, TC_INDIRECT_HIST,
                                                   TC_INDIRECT_HIST_SYNC});
  assign sync = tracked & (tcode inside {TC_DIRECT_SYNC, TC_INDIRECT_SYNC, TC_DATA_WRITE_SYNC, TC_INDIRECT_HIST_SYNC});

  // Optional TSTAMP and extra fields
  logic        has_timestamp;
  logic        extra_field;
  logic [31:0] timestamp;

  always_comb begin
    if (two_fields) begin
      has_timestamp = s3_fields_over[1];
      extra_field = s3_fields_over[2];
      timestamp = s3_field[2];
    end else if (three_fields) begin
      has_timestamp = s3_fields_over[2];
      extra_field = s3_fields_over[3];
      timestamp = s3_field[3];
    end else begin
      has_timestamp = s3_fields_over[3];
      extra_field = s3_fields_over[4];
      timestamp = s3_field[4];
    end
  end

  // History normalization
  // The stop bit is the most significant 1. Five bits or fewer stay right-aligned.
  logic [31:0] hist;
  logic [31:0] stop_bit;
  logic [4:0]  history_length;
  logic [4:0]  history_bits;

  assign hist = s3_field[3];

  always_comb begin
    history_length = '0;
    history_bits = '0;
    for (int m = 0; m < 32; m++) begin
      stop_bit[m] = hist[m] & ~|(hist >> (m + 1));
      history_length = history_length | (stop_bit[m] ? 5'(m) : 5'd0);
      for (int i = 0; i < 5; i++) begin
        if (m >= 5) begin
          history_bits[i] = history_bits[i] | (stop_bit[m] & hist[m-5+i]);
        end else if (i < m) begin
          history_bits[i] = history_bits[i] | (stop_bit[m] & hist[i]);
        end
      end
    end
  end

  // Record fields that need no state
  logic [1:0]              branch_type;
  logic                    count_over;
  logic                    overflow;
  logic [PAYLOAD_BITS-1:0] payload;

  assign branch_type = branch_low ? s3_header[11:10] : (branch_high ? s3_header[15:14] : 2'b00);
  assign count_over = |s3_field[1][31:8];

  always_comb begin
    overflow = s3_cut | extra_field | ((program_trace | history) & count_over) | (history & (history_length > 5'd5));
    payload = '0;
    if (program_trace | history) begin
      payload[PAYLOAD_COUNT +: 8] = s3_field[1][7:0];
      payload[PAYLOAD_BRANCH +: 2] = branch_type;
    end
    if (history) begin
      payload[PAYLOAD_HISTORY_LENGTH +: 4] = (history_length > 5'd15) ? 4'd15 : history_length[3:0];
      payload[PAYLOAD_HISTORY_BITS +: 5] = history_bits;
    end
    if (ownership | watchpoint) begin
      payload[PAYLOAD_MAIN +: 32] = s3_field[1];
    end
    if (data_write) begin
      payload[PAYLOAD_MAIN +: 32] = s3_field[2];
      payload[PAYLOAD_SIZE +: 3] = s3_header[12:10];
    end
    if (!tracked) begin
      overflow = s3_beats > 4'd3;
      payload = {s3_raw_beat3, s3_raw_beat2, s3_field[1][15:0], s3_header[15:10], s3_beats};
    end
  end

  // S4 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= '0;
    end else begin
      decoded.valid <= s3_valid;
      decoded.discard <= s3_discard;
      decoded.tcode <= tcode;
      decoded.src <= src;
      for (int c = 0; c < CORES; c++) begin
        decoded.core[c] <= s3_valid & tracked & (src == 4'(c));
      end
      decoded.same_core <= s3_same_core;
      decoded.ownership <= ownership;
      decoded.program_trace <= program_trace;
      decoded.history <= history;
      decoded.data_write <= data_write;
      decoded.watchpoint <= watchpoint;
      decoded.sync <= sync;
      decoded.overflow <= overflow;
      decoded.program_address <= ~data_write;
      decoded.address <= data_write ? s3_field[1] : (address_second ? s3_field[2] : '0);
      decoded.replace_timestamp <= sync & has_timestamp;
      decoded.timestamp <= timestamp;
      decoded.payload <= payload;
    end
  end

endmodule
