// Record ring of one core: the last 512 records in two banks, written live and read by the drain.
module record_ring
  import trace_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pointer_clk,
  input  logic                   sram_clk,
  output logic                   pointer_clock_enable,
  output logic                   sram_clock_enable,

  // RECORD BUS
  input  logic [1:0]             bus_store,
  input  logic [2*CORE_BITS-1:0] bus_core,
  input  logic [127:0]           bus_data,

  // ARM AND DRAIN
  input  logic                   clear,
  input  logic                   drain_issue,
  output logic                   drain_nonempty,
  output logic                   drain_single,
  output logic                   drain_odd,        // oldest record sits in bank 1
  output logic [63:0]            bank0_read,
  output logic [63:0]            bank1_read
);

  localparam logic [CORE_BITS-1:0] INDEX = CORE_BITS'(CORE);
  localparam logic [9:0] FULL = 10'd512;

  // REQUESTS FOR THIS CORE
  logic low_store;
  logic high_store;
  logic any_store;
  logic both_store;

  assign low_store = bus_store[0] && bus_core[CORE_BITS-1:0] == INDEX;
  assign high_store = bus_store[1] && bus_core[2*CORE_BITS-1:CORE_BITS] == INDEX;
  assign any_store = low_store || high_store;
  assign both_store = low_store && high_store;

  // WRITE POINTER AND RECORD COUNT
  logic [8:0]  write_pointer;   // index of the next record, mod 512
  logic [9:0]  record_count;    // records held, at most 512
  logic [10:0] count_sum;
  logic        pair;

  assign count_sum = {1'b0, record_count} + {9'd0, both_store, any_store && !both_store};
  assign pair = record_count[9:1] != '0;

  // The gate also opens during reset, like those of the configuration.
  assign pointer_clock_enable = !rst_n || clear || drain_issue || any_store;

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      record_count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      record_count <= '0;
    end else if (drain_issue) begin
      record_count <= record_count - (pair ? 10'd2 : 10'd1);
    end else begin
      write_pointer <= write_pointer + {7'd0, both_store, any_store && !both_store};
      record_count <= count_sum > {1'b0, FULL} ? FULL : count_sum[9:0];
    end
  end

  // DRAIN VIEW
  logic [8:0] oldest;

  assign oldest = write_pointer - record_count[8:0];
  assign drain_nonempty = record_count != '0;
  assign drain_single = record_count == 10'd1;
  assign drain_odd = oldest[0];

  // BANK REQUEST
  // Record k sits in bank k mod 2 at address k / 2, so both requests start
  // from one record index: bank 1 takes index / 2 and bank 0 (index + 1) / 2.
  logic [8:0] first_index;
  logic [7:0] second_address;
  logic       first_taken;
  logic       second_taken;

  assign first_index = drain_issue ? oldest : write_pointer;
  assign second_address = first_index[8:1] + 8'(first_index[0]);
  assign first_taken = drain_issue || any_store;
  assign second_taken = drain_issue ? pair : both_store;

  // BANK PIN REGISTERS
  logic        bank0_enable;
  logic        bank1_enable;
  logic        bank_write;
  logic [7:0]  bank0_address;
  logic [7:0]  bank1_address;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank1_enable <= 1'b0;
      bank_write <= 1'b0;
      bank0_address <= '0;
      bank1_address <= '0;
      bank0_data <= '0;
      bank1_data <= '0;
    end else begin
      bank0_enable <= first_index[0] ? second_taken : first_taken;
      bank1_enable <= first_index[0] ? first_taken : second_taken;
      bank_write <= !drain_issue;
      bank0_address <= second_address;
      bank1_address <= first_index[8:1];
      bank0_data <= (first_index[0] || !low_store) ? bus_data[127:64] : bus_data[63:0];
      bank1_data <= (first_index[0] && low_store) ? bus_data[63:0] : bus_data[127:64];
    end
  end

  assign sram_clock_enable = bank0_enable || bank1_enable;

  // BANKS
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;

  sram_256x64 u_bank0 (
    .clk        (sram_clk),
    .enable     (bank0_enable),
    .write      (bank_write),
    .address    (bank0_address),
    .write_data (bank0_data),
    .read_data  (bank0_dout)
  );

  sram_256x64 u_bank1 (
    .clk        (sram_clk),
    .enable     (bank1_enable),
    .write      (bank_write),
    .address    (bank1_address),
    .write_data (bank1_data),
    .read_data  (bank1_dout)
  );

  // CAPTURE AT THE PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_read <= '0;
      bank1_read <= '0;
    end else begin
      bank0_read <= bank0_dout;
      bank1_read <= bank1_dout;
    end
  end

  // The rings are frozen before the drain reads them.
  write_during_drain: assert property (@(posedge clk) disable iff (!rst_n) !(drain_issue && any_store));

endmodule
