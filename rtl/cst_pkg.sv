// Call-stack unit package

package cst_pkg;

  // sizing
  parameter int RECONV_ENTRIES = 4;
  parameter int PORTS = 4;
  parameter int GROUPS = 4;
  parameter int SLOTS = 16;
  parameter int LOCAL_SLOTS = 4;
  parameter int LANES = 32;
  parameter int QUADS = 8;
  parameter int LEVELS = 8;

  // flow control
  parameter int RSP_CREDITS = 4;
  parameter int QUEUE_DEPTH = 16;

  // opcodes
  parameter logic [1:0] OP_CLAIM = 2'd0;
  parameter logic [1:0] OP_RELEASE = 2'd1;
  parameter logic [1:0] OP_CALL = 2'd2;
  parameter logic [1:0] OP_RETURN = 2'd3;

  // header fields
  parameter int HDR_BITS = 39;
  parameter int HDR_OPCODE = 0;
  parameter int HDR_HOLD = 2;
  parameter int HDR_SLOT = 3;
  parameter int HDR_MASK = 7;

  // frame fields, 54 bits of each 64-bit lane
  parameter int FRAME_BITS = 54;
  parameter int FRAME_PC = 0;
  parameter int FRAME_RECORD = 32;
  parameter int FRAME_DEPTH = 46;
  parameter int BEAT_BITS = 4 * FRAME_BITS;

  // descriptor fields
  parameter int DESC_BITS = 96;
  parameter int DESC_MASK = 0;
  parameter int DESC_PC = 32;
  parameter int DESC_RECORD = 64;
  parameter int DESC_DEPTH = 78;
  parameter int DESC_SLOT = 86;
  parameter int DESC_KIND = 90;
  parameter int DESC_CAUSE = 93;

  // descriptor kinds
  parameter logic [2:0] KIND_CLAIMED = 3'd0;
  parameter logic [2:0] KIND_RELEASED = 3'd1;
  parameter logic [2:0] KIND_RESUME = 3'd2;
  parameter logic [2:0] KIND_PARKED = 3'd3;
  parameter logic [2:0] KIND_ERROR = 3'd4;

  // error causes
  parameter logic [2:0] CAUSE_NONE = 3'd0;
  parameter logic [2:0] CAUSE_NOT_OWNER = 3'd1;
  parameter logic [2:0] CAUSE_OWNED = 3'd2;
  parameter logic [2:0] CAUSE_RELEASING = 3'd3;
  parameter logic [2:0] CAUSE_CALL = 3'd4;
  parameter logic [2:0] CAUSE_RETURN = 3'd5;

  // ECC injection types
  parameter logic [1:0] INJECT_NONE = 2'd0;
  parameter logic [1:0] INJECT_SINGLE = 2'd1;
  parameter logic [1:0] INJECT_DOUBLE = 2'd2;

  // register byte addresses
  parameter logic [11:0] REG_DEPTH_LIMIT = 12'h000;
  parameter logic [11:0] REG_BANK_ECC = 12'h010;
  parameter logic [11:0] REG_QUEUE_ECC = 12'h020;
  parameter logic [11:0] REG_ECC_INJECT = 12'h028;
  parameter logic [11:0] REG_RECONV_CTRL = 12'h034;
  parameter logic [7:0] DEPTH_LIMIT_RESET = 8'hff;

endpackage
