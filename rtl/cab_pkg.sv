// Call-auction book package
package cab_pkg;

  // Sizing
  localparam int INSTR_PER_PART = 4;
  localparam int NUM_PART = 4;
  localparam int NUM_INSTR = NUM_PART * INSTR_PER_PART;
  localparam int LEVEL1_ROWS = 4 * INSTR_PER_PART;
  localparam int LEVEL2_ROWS = 16 * INSTR_PER_PART;
  localparam int LEVEL3_ROWS = 64 * INSTR_PER_PART;

  // Field widths
  localparam int ID_BITS = 12;
  localparam int INSTR_BITS = 4;
  localparam int LOCAL_BITS = 2;
  localparam int TICK_BITS = 14;
  localparam int QTY_BITS = 20;
  localparam int CHANGE_BITS = 21;
  localparam int OFFSET_BITS = 8;
  localparam int VOLUME_BITS = 32;
  localparam int SEQ_BITS = 12;
  localparam int ENTRY_BITS = INSTR_BITS + 1 + TICK_BITS + QTY_BITS;
  localparam int RESTING_BITS = 13;

  // Operations
  localparam logic [1:0] OP_RESERVED = 2'b00;
  localparam logic [1:0] OP_ADD = 2'b01;
  localparam logic [1:0] OP_CANCEL = 2'b10;
  localparam logic [1:0] OP_MODIFY = 2'b11;

  // Collar base ceiling, so that base + 255 fits the tick field
  localparam int BASE_MAX = (1 << TICK_BITS) - 256;

  // Result queue and credits
  localparam int RESULT_QUEUE_DEPTH = 16;
  localparam int PART_QUEUE_DEPTH = 4;

  // Register map (word addresses)
  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_BASE = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h020;
  localparam logic [11:0] ADDR_REJ_RESERVED = 12'h021;
  localparam logic [11:0] ADDR_REJ_ADD_ZERO = 12'h022;
  localparam logic [11:0] ADDR_REJ_ADD_USED = 12'h023;
  localparam logic [11:0] ADDR_REJ_CANCEL_FREE = 12'h024;
  localparam logic [11:0] ADDR_REJ_MODIFY_FREE = 12'h025;
  localparam logic [11:0] ADDR_REJ_MODIFY_ZERO = 12'h026;
  localparam logic [11:0] ADDR_REJ_DISABLED = 12'h027;
  localparam logic [11:0] ADDR_MESSAGES = 12'h028;
  localparam logic [11:0] ADDR_REFUSED = 12'h029;
  localparam logic [11:0] ADDR_RESTING = 12'h030;

  // Reject reasons, in order of precedence
  localparam int NUM_REJECT = 7;
  localparam int REJ_RESERVED = 0;
  localparam int REJ_ADD_ZERO = 1;
  localparam int REJ_ADD_USED = 2;
  localparam int REJ_CANCEL_FREE = 3;
  localparam int REJ_MODIFY_FREE = 4;
  localparam int REJ_MODIFY_ZERO = 5;
  localparam int REJ_DISABLED = 6;

endpackage
