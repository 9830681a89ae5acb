// Record output port: live words from S6 or drained words, an output register and a skid register.
module output_port
  import trace_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RECORDS FROM S6
  input  logic [1:0]             record_valid,
  input  logic [127:0]           record_data,
  input  logic [1:0]             record_store,
  input  logic [2*CORE_BITS-1:0] record_core,
  input  logic                   frozen,

  // RECORD BUS (S7)
  output logic [1:0]             bus_store,
  output logic [2*CORE_BITS-1:0] bus_core,
  output logic [127:0]           bus_data,

  // DRAIN
  input  logic                   draining,
  input  logic                   drain_valid,
  input  logic                   drain_pair,
  input  logic [127:0]           drain_data,
  output logic [1:0]             port_full,

  // COUNTER EVENTS
  output logic [1:0]             drop_events,   // live records not streamed

  // RECORD OUTPUT
  output logic [127:0]           rec_data,
  output logic [1:0]             rec_keep,
  output logic                   rec_valid,
  input  logic                   rec_ready
);

  // LIVE WORD PACKING
  // A lone record moves to the low half whichever lane carried it. Stores stop
  // from the cycle after the trigger fires.
  logic       both;
  logic       any;
  logic [1:0] store;

  assign both = record_valid[0] && record_valid[1];
  assign any = record_valid[0] || record_valid[1];
  assign store = record_valid & record_store & {2{!frozen}};

  logic [1:0] live_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_keep <= '0;
      bus_store <= '0;
      bus_core <= '0;
      bus_data <= '0;
    end else begin
      live_keep <= {both, any};
      bus_store[0] <= record_valid[0] ? store[0] : store[1];
      bus_store[1] <= both && store[1];
      bus_core[CORE_BITS-1:0] <= record_valid[0] ? record_core[CORE_BITS-1:0] : record_core[2*CORE_BITS-1:CORE_BITS];
      bus_core[2*CORE_BITS-1:CORE_BITS] <= record_core[2*CORE_BITS-1:CORE_BITS];
      bus_data[63:0] <= record_valid[0] ? record_data[63:0] : record_data[127:64];
      bus_data[127:64] <= both ? record_data[127:64] : '0;
    end
  end

  // WORD SOURCE
  // While the drain runs only drained words enter, and live words are counted
  // as dropped.
  logic         word_valid;
  logic [1:0]   word_keep;
  logic [127:0] word_data;

  assign word_valid = draining ? drain_valid : live_keep[0];
  assign word_keep = draining ? {drain_pair, 1'b1} : live_keep;
  assign word_data = draining ? drain_data : bus_data;

  // OUTPUT AND SKID REGISTERS
  logic         skid_valid;
  logic [1:0]   skid_keep;
  logic [127:0] skid_data;
  logic         output_free;
  logic         dropped;

  assign output_free = !rec_valid || rec_ready;
  assign dropped = live_keep[0] && (draining || (rec_valid && skid_valid && !rec_ready));
  assign port_full = {skid_valid, rec_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_keep <= '0;
      rec_data <= '0;
    end else if (output_free) begin
      rec_valid <= skid_valid || word_valid;
      rec_keep <= skid_valid ? skid_keep : word_keep;
      rec_data <= skid_valid ? skid_data : word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_keep <= '0;
      skid_data <= '0;
    end else if (output_free || !skid_valid) begin
      skid_valid <= (output_free ? skid_valid : rec_valid) && word_valid;
      skid_keep <= word_keep;
      skid_data <= word_data;
    end
  end

  // DROPPED RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_events <= '0;
    end else begin
      drop_events <= dropped ? {live_keep[1], !live_keep[1]} : 2'd0;
    end
  end

endmodule
