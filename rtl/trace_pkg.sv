// Sizes, message codes and record layout of the trace decoder.
package trace_pkg;

  // SIZING
  localparam int CORES = 4;                  // cores tracked, 3 to 5
  localparam int CORE_BITS = 3;              // core index width, enough for 5
  localparam int BEATS = 4;                  // beats per cycle
  localparam int MAX_BEATS = 12;             // longest legal message
  localparam int RING_DEPTH = 512;           // records kept per core
  localparam int BANK_WORDS = 256;

  // MARKS
  localparam logic [1:0] MARK_NORMAL = 2'b00;
  localparam logic [1:0] MARK_FIELD_END = 2'b01;
  localparam logic [1:0] MARK_IDLE = 2'b10;
  localparam logic [1:0] MARK_MSG_END = 2'b11;

  // DECODED TCODES
  localparam logic [5:0] TC_OWNERSHIP = 6'd2;
  localparam logic [5:0] TC_DIRECT = 6'd3;
  localparam logic [5:0] TC_INDIRECT = 6'd4;
  localparam logic [5:0] TC_DATA_WRITE = 6'd5;
  localparam logic [5:0] TC_ERROR = 6'd8;
  localparam logic [5:0] TC_DIRECT_SYNC = 6'd9;
  localparam logic [5:0] TC_INDIRECT_SYNC = 6'd10;
  localparam logic [5:0] TC_DATA_WRITE_SYNC = 6'd11;
  localparam logic [5:0] TC_WATCHPOINT = 6'd13;
  localparam logic [5:0] TC_INDIRECT_HIST = 6'd28;
  localparam logic [5:0] TC_INDIRECT_HIST_SYNC = 6'd29;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_FILTER = 8'h02;
  localparam logic [7:0] REG_TRIGGER = 8'h03;
  localparam logic [7:0] REG_TRIG_MASK = 8'h04;
  localparam logic [7:0] REG_DROP_COUNT = 8'h05;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h06;
  localparam logic [7:0] REG_CORE_BASE = 8'h10;   // 4 words per core

  localparam logic [31:0] ID_VALUE = 32'h5452_4401;

endpackage
