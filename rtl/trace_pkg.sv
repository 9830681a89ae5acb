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

  // DECODE PATH TYPES
  localparam int PAYLOAD_BITS = 51;           // record bits [63:13]

  // Payload slots, as offsets into the payload
  localparam int PAYLOAD_MAIN = 0;            // address, PROCESS, WPHIT or DATA, 32 bits
  localparam int PAYLOAD_COUNT = 32;          // I-CNT, 8 bits
  localparam int PAYLOAD_BRANCH = 40;         // B-TYPE, 2 bits
  localparam int PAYLOAD_TIME_SHORT = 42;     // program trace timestamp, 9 bits
  localparam int PAYLOAD_HISTORY_LENGTH = 42; // 4 bits
  localparam int PAYLOAD_HISTORY_BITS = 46;   // 5 bits
  localparam int PAYLOAD_DATA_ADDRESS = 32;   // 16 bits
  localparam int PAYLOAD_SIZE = 48;           // DSZ, 3 bits
  localparam int PAYLOAD_TIME_LONG = 32;      // ownership and watchpoint timestamp, 19 bits

  function automatic logic decoded_tcode(input logic [5:0] tcode);
    return tcode inside {TC_OWNERSHIP, TC_DIRECT, TC_INDIRECT, TC_DATA_WRITE, TC_DIRECT_SYNC,
                         TC_INDIRECT_SYNC, TC_DATA_WRITE_SYNC, TC_WATCHPOINT, TC_INDIRECT_HIST,
                         TC_INDIRECT_HIST_SYNC};
  endfunction

  // Message after field extraction (S4)
  typedef struct packed {
    logic                    valid;
    logic                    discard;            // a stream discard came just before
    logic [5:0]              tcode;
    logic [3:0]              src;
    logic [CORES-1:0]        core;               // one-hot, zero for a raw record
    logic                    same_core;          // lane 1 only: lane 0 updates the same core
    logic                    ownership;
    logic                    program_trace;      // TCODE 3, 4, 9, 10
    logic                    history;            // TCODE 28, 29
    logic                    data_write;
    logic                    watchpoint;
    logic                    sync;
    logic                    overflow;
    logic                    program_address;    // address goes to the program base, else the data base
    logic [31:0]             address;            // zero-extended U-ADDR or F-ADDR
    logic                    replace_timestamp;
    logic [31:0]             timestamp;          // TSTAMP, zero when missing
    logic [PAYLOAD_BITS-1:0] payload;            // state-independent record bits
  } decoded_t;

  // Message after reconstruction (S5)
  typedef struct packed {
    logic                    valid;
    logic [5:0]              tcode;
    logic [3:0]              src;
    logic                    ownership;
    logic                    program_trace;
    logic                    history;
    logic                    data_write;
    logic                    watchpoint;
    logic                    sync;               // synchronized flag after this message
    logic                    overflow;
    logic [31:0]             address;            // rebuilt program or data address
    logic [18:0]             timestamp;          // absolute timestamp, low bits
    logic [PAYLOAD_BITS-1:0] payload;
  } rebuilt_t;

endpackage
