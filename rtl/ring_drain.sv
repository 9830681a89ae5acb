// Drain of the frozen rings: round-robin over the cores, one word of up to two records per turn.
module ring_drain
  import trace_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // TRIGGER STATE
  input  logic                frozen,
  input  logic                drained,
  output logic                draining,
  output logic                drain_done,

  // RINGS
  input  logic [CORES-1:0]    ring_nonempty,
  input  logic [CORES-1:0]    ring_single,
  input  logic [CORES-1:0]    ring_odd,
  input  logic [CORES*64-1:0] bank0_read,
  input  logic [CORES*64-1:0] bank1_read,
  output logic [CORES-1:0]    ring_issue,

  // OUTPUT PORT
  input  logic [1:0]          port_full,        // output and skid registers hold a word
  output logic                drain_valid,
  output logic                drain_pair,       // the word holds two records
  output logic [127:0]        drain_data
);

  localparam logic [63:0] DRAINED_FLAG = 64'h1000;   // DRN, record bit 12

  // READ PIPELINE
  // Tags of the words at the bank address, SRAM read and capture stages.
  logic [2:0]            read_valid;
  logic [2:0][CORES-1:0] read_select;
  logic [2:0]            read_odd;
  logic [2:0]            read_single;

  // CREDIT
  // A word is issued only when the port's two registers can take every word
  // in flight, because the SRAM read and capture stages cannot stall.
  logic [2:0] words_held;
  logic       credit;

  assign words_held = 3'(port_full[0]) + 3'(port_full[1]) + 3'(read_valid[0]) + 3'(read_valid[1]) + 3'(read_valid[2]) + 3'(drain_valid);
  assign credit = words_held < 3'd2;

  // ROUND-ROBIN GRANT
  // The lowest nonempty ring after the last one served wins, else the lowest.
  logic [CORES-1:0] after_last;    // rings after the last one served
  logic [CORES-1:0] later;
  logic [CORES-1:0] candidates;
  logic [CORES-1:0] grant;
  logic [CORES-1:0] after_grant;
  logic             issue;

  assign later = ring_nonempty & after_last;
  assign candidates = later != '0 ? later : ring_nonempty;

  always_comb begin
    grant = '0;
    for (int core = CORES - 1; core >= 0; core--) begin
      if (candidates[core]) begin
        grant = '0;
        grant[core] = 1'b1;
      end
    end
  end

  always_comb begin
    after_grant = '0;
    for (int core = 1; core < CORES; core++) begin
      after_grant[core] = after_grant[core-1] || grant[core-1];
    end
  end

  assign issue = draining && ring_nonempty != '0 && credit;
  assign ring_issue = {CORES{issue}} & grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (!draining) begin
      after_last <= '1;
    end else if (issue) begin
      after_last <= after_grant;
    end
  end

  // DRAIN STATE
  // The drain starts one cycle after the freeze, once the last ring write has
  // left the record bus and the pointers are final.
  assign drain_done = draining && ring_nonempty == '0 && read_valid == '0 && !drain_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (draining) begin
      draining <= !drain_done;
    end else begin
      draining <= frozen && !drained;
    end
  end

  // PIPELINE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_select <= '0;
      read_odd <= '0;
      read_single <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_select <= {read_select[1:0], ring_issue};
      read_odd <= {read_odd[1:0], (grant & ring_odd) != '0};
      read_single <= {read_single[1:0], (grant & ring_single) != '0};
    end
  end

  // WORD ASSEMBLY
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;
  logic [63:0] older;
  logic [63:0] newer;

  always_comb begin
    bank0_word = '0;
    bank1_word = '0;
    for (int core = 0; core < CORES; core++) begin
      if (read_select[2][core]) begin
        bank0_word = bank0_word | bank0_read[64*core +: 64];
        bank1_word = bank1_word | bank1_read[64*core +: 64];
      end
    end
  end

  assign older = read_odd[2] ? bank1_word : bank0_word;
  assign newer = read_odd[2] ? bank0_word : bank1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_pair <= 1'b0;
      drain_data <= '0;
    end else begin
      drain_valid <= read_valid[2];
      drain_pair <= !read_single[2];
      drain_data[63:0] <= older | DRAINED_FLAG;
      drain_data[127:64] <= read_single[2] ? '0 : newer | DRAINED_FLAG;
    end
  end

endmodule
