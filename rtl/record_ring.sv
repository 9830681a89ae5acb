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
  localparam logic [9:0] FULL = 10'(RING_DEPTH);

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
  // The oldest index and the empty and single flags are kept in registers
  // rather than derived from the pointer and count, so the drain's grant and
  // address select wait for no adder.
  logic [8:0]  write_pointer;   // index of the next record, mod 512
  logic [9:0]  record_count;    // records held, at most 512
  logic [8:0]  oldest;          // index of the oldest record held
  logic [1:0]  store_count;
  logic [8:0]  pointer_next;
  logic        full_next;
  logic        pair;

  assign store_count = {both_store, any_store && !both_store};
  assign pointer_next = write_pointer + {7'd0, store_count};
  assign full_next = record_count[9] || (record_count[8:1] == '1 && (record_count[0] ? any_store : both_store));
  assign pair = drain_nonempty && !drain_single;

  // The gate also opens during reset, like those of the configuration.
  assign pointer_clock_enable = !rst_n || clear || drain_issue || any_store;

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      record_count <= '0;
      oldest <= '0;
      drain_nonempty <= 1'b0;
      drain_single <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      record_count <= '0;
      oldest <= '0;
      drain_nonempty <= 1'b0;
      drain_single <= 1'b0;
    end else if (drain_issue) begin
      record_count <= pair ? record_count - 10'd2 : '0;
      oldest <= oldest + (pair ? 9'd2 : 9'd1);
      drain_nonempty <= pair && record_count != 10'd2;
      drain_single <= record_count == 10'd3;
    end else begin
      write_pointer <= pointer_next;
      record_count <= full_next ? FULL : record_count + {8'd0, store_count};
      drain_nonempty <= drain_nonempty || any_store;
      drain_single <= drain_single ? !any_store : (!drain_nonempty && any_store && !both_store);
      if (full_next) begin
        oldest <= pointer_next;
      end
    end
  end

  assign drain_odd = oldest[0];

  // W1 REGISTERS
  // Record k sits in bank k mod 2 at address k / 2, so a request that starts
  // at index i reads or writes bank 1 at i / 2 and bank 0 at (i + 1) / 2.
  // Writes and drain reads never meet, so the address and write flag follow
  // the store request and the late drain issue reaches only the enables. The
  // records are steered to the banks after the register, so the wide
  // steering select starts from a flop.
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic         bank0_enable;
  logic         bank1_enable;
  logic         bank_write;
  logic [7:0]   bank0_address;
  logic [7:0]   bank1_address;
  logic [127:0] write_records;   // the bus word of the request
  logic         bank0_high;      // bank 0 takes the high record
  logic         bank1_high;

  assign write_address = write_pointer[8:1] + 8'(write_pointer[0]);
  assign read_address = oldest[8:1] + 8'(oldest[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank1_enable <= 1'b0;
      bank_write <= 1'b0;
      bank0_address <= '0;
      bank1_address <= '0;
      write_records <= '0;
      bank0_high <= 1'b0;
      bank1_high <= 1'b0;
    end else begin
      bank0_enable <= drain_issue ? (pair || !oldest[0]) : (write_pointer[0] ? both_store : any_store);
      bank1_enable <= drain_issue ? (pair || oldest[0]) : (write_pointer[0] ? any_store : both_store);
      bank_write <= any_store;
      bank0_address <= any_store ? write_address : read_address;
      bank1_address <= any_store ? write_pointer[8:1] : oldest[8:1];
      write_records <= bus_data;
      bank0_high <= write_pointer[0] || !low_store;
      bank1_high <= !(write_pointer[0] && low_store);
    end
  end

  assign sram_clock_enable = bank0_enable || bank1_enable;

  // W2 BANK DATA
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  assign bank0_data = bank0_high ? write_records[127:64] : write_records[63:0];
  assign bank1_data = bank1_high ? write_records[127:64] : write_records[63:0];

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
