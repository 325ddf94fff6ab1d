package ote_pkg;

  // sizes
  localparam int EXTENT_BITS      = 13;
  localparam int OFFSET_BITS      = 15;
  localparam int BANKS            = 8;
  localparam int XFER_SLOTS       = 32;
  localparam int XFER_READ_SLOTS  = 24;
  localparam int XFER_FWD_SLOTS   = 8;
  localparam int FWD_LIMIT        = 8;
  localparam int LINK_CREDITS     = 32;
  localparam int FENCE_ENTRIES    = 256;
  localparam int HOST_COMMAND_LIMIT = 224;
  localparam int WRITE_QUEUE_DEPTH  = 12;
  localparam int READ_DATA_BEATS    = 32;

  // core reset copies, one for each unit; the directory banks take RESET_BANK to RESET_BANK + 7
  localparam int RESET_CSR        = 0;
  localparam int RESET_HOST       = 1;
  localparam int RESET_ROUTER     = 2;
  localparam int RESET_DISPATCHER = 3;
  localparam int RESET_XFER       = 4;
  localparam int RESET_STAGING    = 5;
  localparam int RESET_TRANSFER   = 6;
  localparam int RESET_DRAM       = 7;
  localparam int RESET_LINK       = 8;
  localparam int RESET_BANK       = 9;
  localparam int RESET_COPIES     = RESET_BANK + BANKS;

  // host operations
  localparam logic [1:0] HOST_WRITE = 2'd1;

  // directory entry states
  typedef enum logic [2:0] {
    ST_INVALID      = 3'd0,
    ST_STABLE       = 3'd1,
    ST_PULLING      = 3'd2,
    ST_GRANTING     = 3'd3,
    ST_INVALIDATING = 3'd4,
    ST_RELEASING    = 3'd5,
    ST_FAILED       = 3'd6
  } dir_state_t;

  // 26 data bits of one directory entry
  typedef struct packed {
    logic [5:0] fwd_count;
    logic [7:0] inflight;
    logic [7:0] epoch;
    dir_state_t state;
    logic       owner;
  } dir_entry_t;

  // link message types
  typedef enum logic [3:0] {
    MSG_NONE           = 4'd0,
    MSG_REQ            = 4'd1,
    MSG_GNT            = 4'd2,
    MSG_INV            = 4'd3,
    MSG_ACK            = 4'd4,
    MSG_WR_FWD         = 4'd5,
    MSG_WR_ACK         = 4'd6,
    MSG_RD_REQ         = 4'd7,
    MSG_RD_DATA        = 4'd8,
    MSG_CTX_CREDIT     = 4'd9,
    MSG_LINK_RESET     = 4'd10,
    MSG_LINK_RESET_ACK = 4'd11
  } msg_type_t;

  localparam logic VC_REQUEST  = 1'b0;
  localparam logic VC_RESPONSE = 1'b1;

  // header flit, bits [60:0]; bits [255:61] are zero
  typedef struct packed {
    logic [7:0]             credits;
    logic                   err;
    logic [3:0]             beats;
    logic [OFFSET_BITS-1:0] offset;
    logic [7:0]             tag;
    logic [7:0]             epoch;
    logic [EXTENT_BITS-1:0] extent;
    msg_type_t              kind;
  } link_header_t;

  // bank operations
  typedef enum logic [4:0] {
    OP_HOST_READ    = 5'd0,
    OP_HOST_WRITE   = 5'd1,
    OP_PART_WRITE   = 5'd2,
    OP_PART_READ    = 5'd3,
    OP_PART_REQ     = 5'd4,
    OP_PULL_BEGIN   = 5'd5,
    OP_GRANT_COMMIT = 5'd6,
    OP_INV_APPLY    = 5'd7,
    OP_ACK_APPLY    = 5'd8,
    OP_CLOSE        = 5'd9,
    OP_FAIL         = 5'd10,
    OP_WRITE_DONE   = 5'd11,
    OP_DIR_READ     = 5'd12,
    OP_DIR_WRITE    = 5'd13,
    OP_DIR_RAW      = 5'd14,
    OP_DIR_INJECT   = 5'd15,
    OP_INIT         = 5'd16
  } op_kind_t;

  // one operation as it travels through a bank queue and pipeline
  typedef struct packed {
    op_kind_t               kind;
    logic                   released;
    logic                   error;
    logic [EXTENT_BITS-1:0] extent;
    logic [OFFSET_BITS-1:0] offset;
    logic [3:0]             beats;
    logic [7:0]             tag;
    logic [7:0]             granule;
    logic [1:0]             start_bank;
    logic [4:0]             slot;
    logic [7:0]             epoch;
    logic [6:0]             entry;
  } bank_op_t;

  // outcome of an operation, decided at the bank
  typedef enum logic [3:0] {
    DO_NOTHING     = 4'd0,
    DO_DRAM_WRITE  = 4'd1,
    DO_DRAM_READ   = 4'd2,
    DO_WR_FWD      = 4'd3,
    DO_RD_REQ      = 4'd4,
    DO_FENCE       = 4'd5,
    DO_ERROR       = 4'd6,
    DO_GRANT       = 4'd7,
    DO_DIR_REPLY   = 4'd9,
    DO_REFUSED     = 4'd11
  } outcome_t;

  typedef struct packed {
    bank_op_t    op;
    outcome_t    outcome;
    dir_entry_t  entry;
    logic        pull_candidate;
    logic        uncorrectable;
    logic [31:0] raw;
  } bank_decision_t;

  // dram write request kinds, also reported with their completions
  typedef enum logic [1:0] {
    WRITE_HOST       = 2'd0,
    WRITE_PARTNER    = 2'd1,
    WRITE_INVALIDATE = 2'd2,
    WRITE_DISCARD    = 2'd3
  } write_kind_t;

endpackage
