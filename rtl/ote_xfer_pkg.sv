package ote_xfer_pkg;

  // state of one tracker entry, pull entry or grant context
  typedef enum logic [4:0] {
    TRACK_FREE            = 5'd0,
    TRACK_BEGIN_SEND      = 5'd1,
    TRACK_BEGIN_WAIT      = 5'd2,
    TRACK_REQ_SEND        = 5'd3,
    TRACK_GNT_WAIT        = 5'd4,
    TRACK_COMMIT_SEND     = 5'd5,
    TRACK_COMMIT_WAIT     = 5'd6,
    TRACK_INV_SEND        = 5'd7,
    TRACK_ACK_WAIT        = 5'd8,
    TRACK_ACK_APPLY_SEND  = 5'd9,
    TRACK_ACK_APPLY_WAIT  = 5'd10,
    TRACK_GRANT_SEND      = 5'd11,
    TRACK_GRANT_WAIT      = 5'd12,
    TRACK_DRAIN_WAIT      = 5'd13,
    TRACK_GNT_SEND        = 5'd14,
    TRACK_INV_WAIT        = 5'd15,
    TRACK_INV_APPLY_SEND  = 5'd16,
    TRACK_INV_APPLY_WAIT  = 5'd17,
    TRACK_READ_DRAIN      = 5'd18,
    TRACK_INVALIDATE_SEND = 5'd19,
    TRACK_INVALIDATE_WAIT = 5'd20,
    TRACK_ACK_SEND        = 5'd21,
    TRACK_RELEASING       = 5'd22,
    TRACK_CLOSE_WAIT      = 5'd23,
    TRACK_FAIL_SEND       = 5'd24,
    TRACK_FAIL_WAIT       = 5'd25,
    TRACK_FAILED          = 5'd26
  } track_state_t;

  // where the action of an entry goes, one-hot
  localparam int DESTS           = 5;
  localparam int DEST_OP         = 0;
  localparam int DEST_REQUEST    = 1;
  localparam int DEST_RESPONSE   = 2;
  localparam int DEST_INVALIDATE = 3;
  localparam int DEST_POLL       = 4;

  // what the action pipeline did to an entry
  typedef enum logic [1:0] {
    ACTION_STEP    = 2'd0,
    ACTION_POP     = 2'd1,
    ACTION_HANDOFF = 2'd2,
    ACTION_CLOSE   = 2'd3
  } action_t;

  // message kinds that the entries take from the receive lanes
  typedef enum logic [1:0] {
    EVENT_GNT     = 2'd0,
    EVENT_ACK     = 2'd1,
    EVENT_INV     = 2'd2,
    EVENT_RESOLVE = 2'd3
  } event_t;

  // fenced operation, without the extent that its list already gives
  typedef enum logic [1:0] {
    FENCED_HOST_READ  = 2'd0,
    FENCED_HOST_WRITE = 2'd1,
    FENCED_PART_WRITE = 2'd2,
    FENCED_PART_READ  = 2'd3
  } fenced_kind_t;

  // only the wait lists store the extent, since a fence list belongs to one extent
  typedef struct packed {
    logic [12:0]  extent;
    fenced_kind_t kind;
    logic [14:0]  offset;
    logic [3:0]   beats;
    logic [7:0]   tag;
    logic [7:0]   granule;
    logic [1:0]   start_bank;
  } fenced_op_t;

  function automatic logic [DESTS-1:0] action_dest(input track_state_t state);
    logic [DESTS-1:0] dest;
    dest = '0;
    case (state)
      TRACK_BEGIN_SEND,
      TRACK_COMMIT_SEND,
      TRACK_ACK_APPLY_SEND,
      TRACK_GRANT_SEND,
      TRACK_INV_APPLY_SEND,
      TRACK_RELEASING,
      TRACK_FAIL_SEND:       dest[DEST_OP] = 1'b1;
      TRACK_REQ_SEND,
      TRACK_INV_SEND:        dest[DEST_REQUEST] = 1'b1;
      TRACK_GNT_SEND,
      TRACK_ACK_SEND:        dest[DEST_RESPONSE] = 1'b1;
      TRACK_INVALIDATE_SEND: dest[DEST_INVALIDATE] = 1'b1;
      TRACK_DRAIN_WAIT,
      TRACK_READ_DRAIN:      dest[DEST_POLL] = 1'b1;
      default:               dest = '0;
    endcase
    return dest;
  endfunction

endpackage
