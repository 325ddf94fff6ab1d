module ote_xfer_engine
  import ote_pkg::*;
  import ote_xfer_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           scan_en,

  // registers
  input  logic [15:0]                    pull_timeout,
  input  logic [15:0]                    grant_timeout,
  input  logic [15:0]                    request_timeout,
  input  logic                           xfer_resolve_valid,
  input  logic [EXTENT_BITS-1:0]         xfer_resolve_extent,
  input  logic                           partner_reset,

  // bank decisions from the dispatcher
  input  logic                           decision_valid,
  output logic                           decision_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_decision_t                 decision,
  /* verilator lint_on UNUSEDSIGNAL */

  // dram write completions of partner writes and invalidate commands
  input  logic                           completion_valid,
  output logic                           completion_ready,
  input  write_kind_t                    completion_kind,
  input  logic [7:0]                     completion_tag,
  input  logic                           completion_err,

  // invalidate commands
  output logic                           invalidate_valid,
  input  logic                           invalidate_ready,
  output logic [EXTENT_BITS-1:0]         invalidate_extent,
  output logic [7:0]                     invalidate_tag,

  // host responses, and the dispatcher's host write responses that the host did not take at once
  output logic                           wresp_valid,
  input  logic                           wresp_ready,
  output logic [7:0]                     wresp_tag,
  output logic                           wresp_err,
  input  logic                           wresp_park_valid,
  output logic                           wresp_park_ready,
  input  logic [7:0]                     wresp_park_tag,
  input  logic                           wresp_park_err,
  output logic                           rerror_valid,
  input  logic                           rerror_ready,
  output logic [7:0]                     rerror_tag,

  // bank operations to the router
  output logic                           op_valid,
  input  logic                           op_ready,
  output bank_op_t                       op,

  // write credits
  input  logic                           write_credit,
  output logic                           write_credit_take,
  output logic                           write_credit_return,

  // forwarded writes: the dispatcher asks the staging buffer early only while forward_open is high
  output logic                           forward_open,
  input  logic                           forward_request_room,
  output logic                           forward_request_valid,
  output logic [7:0]                     forward_request_granule,
  output logic [1:0]                     forward_request_bank,
  output logic [3:0]                     forward_request_beats,

  // fence status to the banks
  output logic [2*TRACKER_ENTRIES-1:0]   fence_nonempty,
  output logic [BANKS-1:0]               fence_taken,

  // operations entering the banks and the banks' decisions, for the hold of failed transfers
  input  logic [BANKS-1:0]               bank_issue,
  input  bank_op_t [BANKS-1:0]           bank_issue_op,
  input  logic [BANKS-1:0]               bank_decided,
  input  bank_decision_t [BANKS-1:0]     bank_decision,
  output logic [BANKS-1:0]               fence_hold,

  // read-busy and write-busy queries of the dispatcher and the dram master
  output logic [EXTENT_BITS-1:0]         busy_extent,
  input  logic                           read_busy,
  input  logic                           write_busy,

  // dram reads that found the dispatcher's read queue taken, and host reads answered with err that found
  // its error queue full, handed back to it in decision order
  output logic                           held_read_valid,
  input  logic                           held_read_ready,
  output logic                           held_read_partner,
  output logic                           held_read_error,
  output logic [27:0]                    held_read_addr,
  output logic [3:0]                     held_read_beats,
  output logic [7:0]                     held_read_tag,
  output logic                           held_read_bounced,
  input  logic [17:0]                    host_read_room,
  output logic                           held_read_dropped,
  output logic                           held_read_dropped_large,

  // host reads whose beats the dispatcher dropped, listed with the host's dram reads
  input  logic                           bounce_valid,
  output logic                           bounce_ready,
  input  logic [27:0]                    bounce_addr,
  input  logic [3:0]                     bounce_beats,
  input  logic [7:0]                     bounce_tag,

  // transfer buffer
  input  logic                           read_alloc_valid,
  input  logic [4:0]                     read_alloc_slot,
  output logic                           read_alloc_take,
  output logic                           slot_free_valid,
  output logic [4:0]                     slot_free_slot,
  output logic                           readout_valid,
  input  logic                           readout_ready,
  output logic [4:0]                     readout_slot,
  output logic [3:0]                     readout_beats,
  output logic [7:0]                     readout_tag,

  // link receive headers
  input  logic                           rx_request_valid,
  output logic                           rx_request_ready,
  input  link_header_t                   rx_request_header,
  input  logic [4:0]                     rx_request_slot,
  input  logic                           rx_request_slot_valid,
  input  logic                           rx_response_valid,
  output logic                           rx_response_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_header_t                   rx_response_header,
  /* verilator lint_on UNUSEDSIGNAL */

  // link transmit messages
  output logic                           tx_request_valid,
  input  logic                           tx_request_ready,
  input  logic                           tx_requests_held,
  output link_header_t                   tx_request_header,
  output logic                           tx_request_from_staging,
  output logic [7:0]                     tx_request_granule,
  output logic [1:0]                     tx_request_bank,
  input  logic                           tx_request_sent,
  input  logic                           tx_request_sent_read,
  input  logic [4:0]                     tx_request_sent_tag,
  output logic                           tx_response_valid,
  input  logic                           tx_response_ready,
  output link_header_t                   tx_response_header,

  // events
  output logic [1:0]                     count_pulls,
  output logic [1:0]                     count_grants,
  output logic [1:0]                     count_timeouts,
  output logic [1:0]                     count_protocol_errors,
  output logic                           pull_failed,
  output logic                           grant_failed,
  output logic                           failed_valid,
  output logic [EXTENT_BITS-1:0]         failed_extent,
  output logic                           failed_next_valid,
  output logic [EXTENT_BITS-1:0]         failed_next_extent,
  output logic                           request_timed_out,
  output logic                           count_reads_remote
);

  // queues filled under credits leave their ready unconnected, and so do table outputs that only reads use
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int ENTRIES         = 2 * TRACKER_ENTRIES;
  localparam int FENCED_BITS     = $bits(fenced_op_t);
  localparam int REQUEST_DEPTH   = 4;
  localparam int PASS_DEPTH      = 2;
  localparam int ACTION_OP_DEPTH = 4;
  localparam int RESPONSE_DEPTH  = 2;
  localparam int ANSWER_DEPTH    = 2;
  localparam int WR_ACK_DEPTH    = FWD_LIMIT;

  typedef struct packed {
    op_kind_t               kind;
    logic [EXTENT_BITS-1:0] extent;
    logic [OFFSET_BITS-1:0] offset;
    logic [3:0]             beats;
    logic [7:0]             tag;
    logic [7:0]             granule;
    logic [1:0]             start_bank;
    logic [4:0]             slot;
    logic [6:0]             entry;
    outcome_t               outcome;
    logic [7:0]             epoch;
    logic                   pull_candidate;
    logic                   forward_wait;
  } lane_decision_t;

  typedef struct packed {
    link_header_t header;
    logic [4:0]   slot;
    logic         slot_valid;
  } lane_request_t;

  // the fields of a response that the engine reads
  typedef struct packed {
    logic [7:0]             credits;
    logic                   err;
    logic [7:0]             tag;
    logic [7:0]             epoch;
    logic [EXTENT_BITS-1:0] extent;
    msg_type_t              kind;
  } lane_response_t;

  // messages carry the entry whose timer starts when they leave
  typedef struct packed {
    link_header_t header;
    logic         from_staging;
    logic [7:0]   granule;
    logic [1:0]   bank;
    logic         arm;
    logic [6:0]   arm_entry;
  } tx_request_t;

  typedef struct packed {
    link_header_t header;
    logic         arm;
    logic [6:0]   arm_entry;
  } tx_response_t;

  // answers to partner requests that were dropped or failed
  typedef struct packed {
    logic       read;
    logic [7:0] tag;
  } answer_t;

  typedef struct packed {
    logic [7:0] tag;
    logic       err;
  } wr_ack_t;

  // timer
  logic [5:0]                   prescale;
  logic                         tick;
  logic [15:0]                  now;
  logic [15:0]                  tick_next;
  logic [15:0]                  now_following;
  logic [15:0]                  pull_deadline;
  logic [15:0]                  grant_deadline;
  logic [15:0]                  request_deadline;
  logic                         pull_timer_on;
  logic                         grant_timer_on;
  logic                         request_timer_on;

  // entries
  track_state_t                 entry_state [ENTRIES];
  logic [ENTRIES-1:0]           entry_grant_side;
  logic [ENTRIES-1:0]           entry_refused;
  logic [ENTRIES-1:0]           entry_ungranted;
  logic [ENTRIES-1:0]           entry_live;
  logic [EXTENT_BITS-1:0]       entry_extent [ENTRIES];
  logic [7:0]                   entry_epoch [ENTRIES];
  logic [7:0]                   entry_head [ENTRIES];
  logic [7:0]                   entry_tail [ENTRIES];
  logic [ENTRIES-1:0]           entry_listed;
  logic [ENTRIES-1:0]           entry_parked_front;
  logic [7:0]                   entry_parked_epoch [ENTRIES];
  logic [ENTRIES-1:0]           entry_free;
  logic [ENTRIES-1:0]           entry_doomed;
  logic [ENTRIES-1:0]           entry_request;
  logic [DESTS-1:0]             entry_dest [ENTRIES];
  logic [ENTRIES-1:0]           entry_closing;
  logic [ENTRIES-1:0]           entry_park_taken;
  logic [ENTRIES-1:0]           entry_inv_taken;
  logic [ENTRIES-1:0]           entry_response_taken;
  logic [ENTRIES-1:0]           decision_hit;
  logic [ENTRIES-1:0]           request_hit;
  logic [ENTRIES-1:0]           response_hit;

  // free entries for the two allocating lanes
  logic [ENTRIES-1:0]           free_low;
  logic [ENTRIES-1:0]           free_high;
  logic                         free_any;
  logic                         free_low_valid;
  logic                         free_high_valid;
  logic                         free_single;
  logic                         free_block;

  // entries opened or allocated last cycle, which the registered lookups missed
  logic [ENTRIES-1:0]           opened_last;
  logic [ENTRIES-1:0]           granted_last;
  logic                         d2_same_opened;
  logic                         d2_same_granted;
  logic                         q2_same_opened;
  logic                         q2_same_granted;

  // decision lane
  lane_decision_t               decision_in;
  lane_decision_t               d1;
  lane_decision_t               d2;
  logic                         d1_valid;
  logic                         d1_ready;
  logic                         d2_valid;
  logic                         d2_stall;
  logic                         d2_fire;
  logic                         d2_list_fire;
  logic [ENTRIES-1:0]           d2_match;
  logic [ENTRIES-1:0]           d2_hit;
  logic                         d2_any;
  logic [ENTRIES-1:0]           d2_fence_hit;
  logic                         d2_fence_any;
  logic                         d2_node_want;
  logic [ENTRIES-1:0]           d2_target;
  logic                         d2_transfer;
  logic                         d2_host;
  logic                         d2_partner;
  logic                         d2_fence;
  logic                         d2_forward;
  logic                         d2_forward_direct;
  logic                         d2_forward_wait;
  logic                         d2_write;
  logic                         d2_remote_read;
  logic                         d2_read_wait;
  logic                         d2_read_direct;
  logic                         d2_pool_want;

  // host reads that wait for a read slot, a list in the fence pool
  logic                         wait_listed;
  logic [7:0]                   wait_head;
  logic [7:0]                   wait_tail;
  logic [15:0]                  wait_head_high;
  logic [15:0]                  wait_head_low;
  logic                         wait_append;
  logic                         wait_pop;
  logic                         wait_fresh;
  logic [7:0]                   wait_head_next;
  logic                         wait_head_load;
  logic                         wait_listed_next;
  fenced_op_t                   wait_payload;

  // WR_FWDs that wait for a forward entry, a second list in the pool
  logic                         forward_in;
  logic                         forward_direct_in;
  logic                         forward_wait_in;
  logic [1:0]                   forward_ahead;
  logic [7:0]                   forward_waiting;
  logic [7:0]                   forward_waiting_next;
  logic [3:0]                   forward_free_count;
  logic                         forward_spare;
  logic                         forward_spare_next;
  logic                         forward_listed;
  logic                         forward_listed_next;
  logic                         forward_fresh;
  logic [7:0]                   forward_head;
  logic [7:0]                   forward_tail;
  logic [15:0]                  forward_head_high;
  logic [15:0]                  forward_head_low;
  logic                         forward_append;
  logic                         forward_pop;
  logic [7:0]                   forward_head_next;
  logic                         forward_head_load;
  logic                         forward_select;
  logic                         forward_selected;
  logic                         forward_turn;

  // dram reads that wait for the dispatcher's read queue, in two lists in the pool: the partner's reads
  // and the host's
  logic                         d2_dram_read;
  logic                         d2_dram_partner;
  logic                         dram_wait_append;
  logic                         dram_wait_pop;
  logic                         dram_wait_listed_next;
  logic                         dram_wait_select;
  logic                         dram_wait_selected;
  logic                         held_turn;
  logic                         dram_wait_partner_select;
  logic                         dram_wait_partner_selected;
  fenced_op_t                   dram_wait_payload;
  logic                         dram_wait_found;
  logic                         held_read_match;
  logic                         host_read_fits;
  logic                         host_wait_append;
  logic                         host_wait_pop;
  logic                         host_wait_listed;
  logic                         host_wait_listed_next;
  logic                         host_wait_fresh;
  logic [7:0]                   host_wait_head;
  logic [7:0]                   host_wait_head_next;
  logic                         host_wait_head_load;
  logic [15:0]                  host_wait_head_high;
  logic [15:0]                  host_wait_head_low;
  logic [7:0]                   host_wait_tail;
  logic                         partner_wait_append;
  logic                         partner_wait_pop;
  logic                         partner_wait_listed;
  logic                         partner_wait_listed_next;
  logic                         partner_wait_fresh;
  logic [7:0]                   partner_wait_head;
  logic [7:0]                   partner_wait_head_next;
  logic                         partner_wait_head_load;
  logic [15:0]                  partner_wait_head_high;
  logic [15:0]                  partner_wait_head_low;
  logic [7:0]                   partner_wait_tail;

  // host write responses that wait for the host, a list in the pool
  logic                         park_valid;
  logic [7:0]                   park_tag;
  logic                         park_err;
  logic                         park_take;
  logic                         park_turn;
  logic                         bounce_turn;
  logic                         bounce_hold;
  logic                         bounce_take;
  fenced_op_t                   bounce_payload;
  logic                         host_list_append;
  logic                         response_pop;
  logic                         response_listed;
  logic                         response_listed_next;
  logic                         response_fresh;
  logic [7:0]                   response_head;
  logic [7:0]                   response_head_next;
  logic                         response_head_load;
  logic [15:0]                  response_head_high;
  logic [15:0]                  response_head_low;
  logic [7:0]                   response_tail;
  logic                         response_select;
  logic                         response_selected;
  logic                         response_turn;
  logic                         held_select;
  fenced_op_t                   response_payload;

  // fences handed back to the bank while the reissue register is taken, a third list in the pool
  logic                         d2_reissue_wait;
  logic                         reissue_append;
  logic                         reissue_pop;
  logic                         reissue_listed;
  logic                         reissue_listed_next;
  logic                         reissue_fresh;
  logic [7:0]                   reissue_head;
  logic [7:0]                   reissue_head_next;
  logic                         reissue_head_load;
  logic [15:0]                  reissue_head_high;
  logic [15:0]                  reissue_head_low;
  logic [7:0]                   reissue_tail;
  logic                         reissue_leaving;
  logic                         reissue_select;
  logic                         reissue_selected;

  // reads that a search flagged leave their list for the reissue register, to be decided again
  logic                         query_started;
  logic                         query_compare;
  logic                         poll_flag;
  logic                         flag_search;
  logic                         read_flag;
  logic                         flag_any;
  logic                         reread_open;
  logic                         reread_load;
  logic                         wait_port;
  logic                         wait_checked;
  logic                         wait_flag_seen;
  logic                         wait_plain;
  logic                         wait_reread;
  logic                         host_port;
  logic                         host_checked;
  logic                         host_flag_seen;
  logic                         host_plain;
  logic                         host_reread;
  logic                         host_wait_leave;
  fenced_op_t                   forward_payload;
  logic                         list_popped;
  logic [15:0]                  pool_read_high;
  logic [15:0]                  pool_read_low;
  logic                         pool_release;
  logic [7:0]                   pool_release_node;
  logic                         d2_partner_error;
  logic                         d2_success;
  logic                         d2_duplicate;
  logic                         d2_begin;
  logic                         d2_fence_stall;
  logic                         d2_fence_go;
  logic                         d2_transfer_go;
  logic                         d2_pull_taken;
  logic [7:0]                   pulls_base;
  logic                         d2_begin_checked;
  logic                         d2_begin_duplicate;
  logic                         d2_begin_refused;
  logic                         d2_pull_ok;
  logic                         d2_pull_wait;
  logic                         d2_pull;
  logic                         d2_append;
  logic                         d2_append_go;
  logic                         d2_reissue;
  logic                         d2_fence_error;
  logic                         d2_host_room;
  logic                         d2_request_room;
  logic                         d2_answer;
  answer_t                      d2_answer_data;
  logic                         d2_answer_room;
  logic [2:0]                   forward_index;
  logic                         d2_closing_grant;
  logic                         d2_closing_pull;
  logic                         d2_fail;
  track_state_t                 d2_outcome_state;
  logic                         d2_open;
  logic                         d2_close;

  // request lane
  lane_request_t                q1;
  lane_request_t                q2;
  logic                         q1_valid;
  logic                         q1_ready;
  logic                         q1_pass;
  logic                         q2_valid;
  logic                         q2_stall;
  logic                         q2_fire;
  logic [ENTRIES-1:0]           q2_match;
  logic [ENTRIES-1:0]           q2_hit;
  logic                         q2_any;
  logic [ENTRIES-1:0]           q2_fence_hit;
  logic                         q2_fence_any;
  logic                         q2_req;
  logic                         q2_inv;
  logic                         q2_write;
  logic                         q2_read;
  logic                         q2_pool_want;
  logic                         q2_req_stall;
  logic                         q2_pool_stall;
  logic                         q2_req_go;
  logic                         q2_inv_go;
  logic                         q2_pool_go;
  logic                         q2_allocate;
  logic                         q2_append;
  logic                         q2_append_go;
  logic                         q2_error_answer;
  logic                         q2_pass;
  logic                         q2_dropped_req;
  logic                         q2_error;
  logic                         q2_slot_drop;
  logic                         q2_answer_room;
  answer_t                      q2_answer_data;
  logic [2:0]                   pass_credit;
  logic                         pass_take;
  logic                         pass_sent;
  logic                         pass_unused;

  // response lane
  lane_response_t               s1;
  logic                         s1_valid;
  logic                         s1_resolve;
  logic                         s2_valid;
  logic                         s2_resolve;
  msg_type_t                    s2_message;
  logic [7:0]                   s2_epoch;
  logic [7:0]                   s2_tag;
  logic                         s2_err;
  logic [7:0]                   s2_credits;
  logic [ENTRIES-1:0]           s2_match;
  logic                         s2_event;
  event_t                       s2_kind;
  logic                         s2_error;
  logic                         resolve_pending;
  logic [EXTENT_BITS-1:0]       resolve_extent;
  logic [EXTENT_BITS-1:0]       response_key;

  // fence pool
  logic                         pool_alloc_valid;
  logic [7:0]                   pool_alloc_node;
  logic [8:0]                   pool_free_count;
  logic                         pool_turn_request;
  logic                         d2_pool_turn;
  logic                         q2_pool_turn;
  logic                         pool_write;
  logic                         pool_link;
  logic [7:0]                   pool_link_node;
  fenced_op_t                   pool_payload;
  fenced_op_t                   d2_payload;
  fenced_op_t                   q2_payload;
  logic [7:0]                   d2_tail;
  logic                         d2_listed;
  logic [7:0]                   q2_tail;
  logic                         q2_listed;
  logic                         pending_link_valid;
  logic [7:0]                   pending_link_node;
  logic [7:0]                   pending_link_next;
  fenced_op_t                   read_payload;
  logic [7:0]                   read_next;

  // a REQ waits for the WR_FWDs of its extent in the forward wait list, found by a search of the pool
  logic                         lists_used;
  logic [ENTRIES-1:0]           req_waiting;
  logic [ENTRIES-1:0]           req_clear;
  logic [ENTRIES-1:0]           req_tried;
  logic [ENTRIES-1:0]           req_candidate;
  logic [ENTRIES-1:0]           req_pick;
  logic [EXTENT_BITS-1:0]       req_pick_extent;
  logic                         query_busy;
  logic [EXTENT_BITS-1:0]       query_key;
  logic [ENTRIES-1:0]           query_entry [3];
  logic                         query_hit;

  // action pipeline
  logic [DESTS-1:0]             dest_room;
  logic [ENTRIES-1:0]           a0_request;
  logic [ENTRIES-1:0]           a1_request;
  logic [ENTRIES-1:0]           a1_grant;
  logic                         a1_take;
  logic                         a2_valid;
  logic [ENTRIES-1:0]           a2_select;
  logic [DESTS-1:0]             a2_dest;
  logic [4:0]                   a2_state_bits;
  track_state_t                 a2_state;
  logic                         a2_grant_side;
  logic                         a2_refused;
  logic                         a2_ungranted;
  logic [EXTENT_BITS-1:0]       a2_extent;
  logic [7:0]                   a2_epoch;
  logic [7:0]                   a2_head;
  logic                         a2_listed;
  logic                         a2_parked_front;
  logic [7:0]                   a2_parked_epoch;
  logic [6:0]                   a2_index;
  logic                         a2_go;
  action_t                      a2_action;
  track_state_t                 a2_state_next;
  logic                         a2_arm;
  track_state_t                 a3_state_next;
  logic                         a3_arm;
  logic [ENTRIES-1:0]           request_arm;
  logic [ENTRIES-1:0]           response_arm;
  logic                         request_sent;
  logic                         response_sent;
  tx_response_t                 action_response_in;
  tx_response_t                 action_response_out;
  tx_response_t                 response_out;
  bank_op_t                     a2_op;
  link_header_t                 a2_header;
  logic                         a3_valid;
  logic [ENTRIES-1:0]           a3_select;
  action_t                      a3_action;
  logic                         a3_grant_side;
  logic                         a3_refused;
  bank_op_t                     a3_op;
  link_header_t                 a3_header;
  logic [7:0]                   a3_head;
  logic [15:0]                  a3_head_high;
  logic [15:0]                  a3_head_low;
  logic [ENTRIES-1:0]           a4_select;
  logic [DESTS-1:0]             a3_take;
  logic                         a3_pop;
  logic                         a2_pop;
  logic [ENTRIES-1:0]           entry_pop_ready;
  logic                         a3_handoff;
  logic [7:0]                   a3_next;
  bank_op_t                     a3_released_op;
  bank_op_t                     action_op;
  logic [ENTRIES-1:0]           entry_busy;
  logic [2:0]                   action_op_credit;
  logic [2:0]                   request_used;
  logic [2:0]                   request_used_next;
  logic [2:0]                   stale_requests;
  logic                         partner_reset_late;
  logic [1:0]                   response_credit;
  logic [1:0]                   invalidate_credit;
  logic                         poll_credit;
  logic                         a3_request_push;

  // poll of the dram master
  logic                         poll_issue;
  logic                         poll_sent;
  logic                         poll_check;
  logic [6:0]                   poll_index;
  logic [6:0]                   poll_sent_index;
  logic [ENTRIES-1:0]           poll_clear;
  logic [ENTRIES-1:0]           write_clear;
  logic                         a3_poll_write;
  logic                         poll_sent_write;
  logic                         poll_write;

  // dram completions
  logic                         completion_partner;
  logic                         completion_invalidate;
  logic [ENTRIES-1:0]           invalidated;
  logic                         wr_ack_push_ready;

  // request tables
  logic [FWD_LIMIT-1:0]         forward_free_entries;
  logic                         forward_unexpected;
  logic                         read_unexpected;
  logic                         forward_done_valid;
  logic                         forward_done_ready;
  logic [7:0]                   forward_done_tag;
  logic                         forward_done_err;
  logic                         forward_done_timed;
  logic                         read_done_valid;
  logic                         read_done_ready;
  logic                         read_done_read_out;
  logic [7:0]                   read_done_tag;
  logic [4:0]                   read_done_index;
  logic [3:0]                   read_done_beats;
  logic                         read_done_timed;
  logic [XFER_READ_SLOTS-1:0]   read_release;
  logic [XFER_READ_SLOTS-1:0]   read_released;
  logic                         wresp_in_ready;
  logic                         rerror_in_ready;
  logic                         readout_in_ready;

  // transfer buffer frees
  logic [XFER_FWD_SLOTS-1:0]    forward_slot_free;
  logic [XFER_SLOTS-1:0]        free_request;
  logic [XFER_SLOTS-1:0]        free_pick;
  logic                         d2_slot_free;
  logic [2:0]                   d2_slot_index;

  // output queues
  logic                         request_push;
  logic                         request_queue_push;
  logic                         request_skid_valid;
  tx_request_t                  request_skid_data;
  logic                         d2_request_push;
  tx_request_t                  request_in;
  logic                         request_fifo_valid;
  logic                         request_fifo_ready;
  tx_request_t                  request_fifo_data;
  logic                         request_skid_ready;
  tx_request_t                  request_out;
  logic                         request_out_valid;
  logic                         request_out_transfer;
  logic                         request_dropped;
  logic                         request_pop;
  logic                         action_op_valid;
  logic                         action_op_ready;
  bank_op_t                     action_op_out;
  logic                         action_op_push;
  bank_op_t                     pass_op;
  logic                         pass_valid;
  logic                         pass_ready;
  bank_op_t                     pass_out;
  logic                         reissue_valid;
  bank_op_t                     reissue_op;
  logic                         action_write;
  logic                         pass_write;
  logic [2:0]                   op_request;
  logic [2:0]                   op_grant;
  logic                         op_in_valid;
  logic                         op_in_ready;
  bank_op_t                     op_in;
  logic                         action_response_push;
  logic                         action_response_valid;
  logic                         action_response_ready;
  logic                         d2_answer_valid;
  logic                         d2_answer_ready;
  answer_t                      d2_answer_out;
  logic                         q2_answer_valid;
  logic                         q2_answer_ready;
  answer_t                      q2_answer_out;
  logic                         wr_ack_valid;
  logic                         wr_ack_ready;
  wr_ack_t                      wr_ack_out;
  logic [4:0]                   response_request;
  logic [4:0]                   response_grant;
  logic                         response_in_valid;
  logic                         response_in_ready;
  tx_response_t                 response_in;
  logic                         invalidate_push;

  // credits and counts
  logic [8:0]                   credit_sum;
  logic [8:0]                   credit_spent_sum;
  logic [7:0]                   credit_returned;
  logic                         credit_message_in;
  logic                         d2_begin_returns;
  logic [7:0]                   context_credits;
  logic [7:0]                   credits_owed;
  logic                         refused_closed;
  logic                         refused_handed;
  logic [1:0]                   refused_late;
  logic [7:0]                   pulls_open;
  logic                         credit_message;
  logic [1:0]                   owed_add;
  logic                         pull_closed;
  logic                         pull_closed_late;
  logic                         pull_handed_late;
  logic                         grant_closed_late;
  logic                         grant_handed_late;
  logic                         begin_refused_late;
  logic                         d2_error_late;
  logic                         q2_error_late;
  logic                         s2_error_late;
  logic                         pull_handed;
  logic                         grant_handed;
  logic                         d2_error;
  logic                         forward_timed_out;
  logic                         read_timed_out;
  logic [1:0]                   pulls_add;
  logic [1:0]                   grants_add;
  logic [1:0]                   errors_add;

  // failed transfers whose extent stays fenced until the bank closes them
  logic [ENTRIES-1:0]           entry_held;
  logic [ENTRIES-1:0]           held_now;
  logic [ENTRIES-1:0]           bank_closed;
  logic [ENTRIES-1:0]           held_match;
  logic [EXTENT_BITS-4:0]       bank_key [BANKS];
  logic [BANKS-1:0]             hold_next;

  // failed transfers named in XFER_FAILED
  logic [ENTRIES-1:0]           failed_open;
  logic [ENTRIES-1:0]           failed_candidate;
  logic [ENTRIES-1:0]           failed_pick;
  logic [ENTRIES-1:0]           failed_other;
  logic [ENTRIES-1:0]           failed_next;
  logic [ENTRIES-1:0]           failed_named;
  logic [ENTRIES-1:0]           failed_hidden;
  logic                         failed_keep;
  logic [EXTENT_BITS-1:0]       failed_pick_extent;
  logic [EXTENT_BITS-1:0]       failed_next_pick;

  // fenced kind of a bank operation and back
  function automatic fenced_kind_t fenced_kind(input op_kind_t kind);
    case (kind)
      OP_HOST_WRITE: return FENCED_HOST_WRITE;
      OP_PART_WRITE: return FENCED_PART_WRITE;
      OP_PART_READ:  return FENCED_PART_READ;
      default:       return FENCED_HOST_READ;
    endcase
  endfunction

  function automatic op_kind_t released_kind(input fenced_kind_t kind);
    case (kind)
      FENCED_HOST_WRITE: return OP_HOST_WRITE;
      FENCED_PART_WRITE: return OP_PART_WRITE;
      FENCED_PART_READ:  return OP_PART_READ;
      default:           return OP_HOST_READ;
    endcase
  endfunction

  function automatic bank_op_t released_op(input fenced_op_t payload);
    bank_op_t result;
    result            = '0;
    result.kind       = released_kind(payload.kind);
    result.released   = 1'b1;
    result.extent     = payload.extent;
    result.offset     = payload.offset;
    result.beats      = payload.beats;
    result.tag        = payload.tag;
    result.granule    = payload.granule;
    result.start_bank = payload.start_bank;
    result.slot       = payload.granule[4:0];
    return result;
  endfunction

  // bit i is set when any bit below i is set, or above i, searched in groups of 8 and then across them
  function automatic logic [ENTRIES-1:0] below(input logic [ENTRIES-1:0] value);
    logic [ENTRIES/8-1:0] group_below;
    logic [ENTRIES-1:0]   result;
    group_below[0] = 1'b0;
    for (int g = 1; g < ENTRIES / 8; g++) begin
      group_below[g] = group_below[g-1] | (|value[8*(g-1) +: 8]);
    end
    for (int g = 0; g < ENTRIES / 8; g++) begin
      result[8*g] = group_below[g];
      for (int i = 1; i < 8; i++) begin
        result[8*g + i] = result[8*g + i - 1] | value[8*g + i - 1];
      end
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] above(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] reversed;
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      reversed[i] = value[ENTRIES - 1 - i];
    end
    reversed = below(reversed);
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = reversed[ENTRIES - 1 - i];
    end
    return result;
  endfunction

  function automatic logic [6:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
  endfunction

  // timer: a deadline set in cycle t holds now(t) + T + 1, so it is reached between 64T and 64(T + 1) cycles later
  always_ff @(posedge clock) begin
    if (reset) begin
      prescale  <= '0;
      tick      <= 1'b0;
      now       <= '0;
      tick_next <= 16'd1;
    end else begin
      prescale <= prescale + 6'd1;
      tick     <= prescale == 6'd62;
      if (tick) begin
        now       <= tick_next;
        tick_next <= tick_next + 16'd1;
      end
    end
  end

  assign now_following = tick ? tick_next : now;

  always_ff @(posedge clock) begin
    pull_deadline    <= now_following + pull_timeout + 16'd1;
    grant_deadline   <= now_following + grant_timeout + 16'd1;
    request_deadline <= now_following + request_timeout + 16'd1;
    pull_timer_on    <= pull_timeout != 16'd0;
    grant_timer_on   <= grant_timeout != 16'd0;
    request_timer_on <= request_timeout != 16'd0;
  end

  // decision lane input
  always_comb begin
    decision_in.kind           = decision.op.kind;
    decision_in.extent         = decision.op.extent;
    decision_in.offset         = decision.op.offset;
    decision_in.beats          = decision.op.beats;
    decision_in.tag            = decision.op.tag;
    decision_in.granule        = decision.op.granule;
    decision_in.start_bank     = decision.op.start_bank;
    decision_in.slot           = decision.op.slot;
    decision_in.entry          = decision.op.entry;
    decision_in.outcome        = decision.outcome;
    decision_in.epoch          = decision.entry.epoch;
    decision_in.pull_candidate = decision.pull_candidate;
    decision_in.forward_wait   = ~forward_open;
  end

  ote_skid_buffer #(
    .WIDTH ($bits(lane_decision_t))
  ) u_decision_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (decision_valid),
    .in_ready  (decision_ready),
    .in_data   (decision_in),
    .out_valid (d1_valid),
    .out_ready (d1_ready),
    .out_data  (d1)
  );

  // request and response lane inputs
  ote_skid_buffer #(
    .WIDTH ($bits(lane_request_t))
  ) u_rx_request_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (rx_request_valid),
    .in_ready  (rx_request_ready),
    .in_data   ({rx_request_header, rx_request_slot, rx_request_slot_valid}),
    .out_valid (q1_valid),
    .out_ready (q1_ready),
    .out_data  (q1)
  );

  ote_skid_buffer #(
    .WIDTH ($bits(lane_response_t))
  ) u_rx_response_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (rx_response_valid),
    .in_ready  (rx_response_ready),
    .in_data   ({rx_response_header.credits, rx_response_header.err, rx_response_header.tag,
                 rx_response_header.epoch, rx_response_header.extent, rx_response_header.kind}),
    .out_valid (s1_valid),
    .out_ready (1'b1),
    .out_data  (s1)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      resolve_pending <= 1'b0;
    end else if (xfer_resolve_valid) begin
      resolve_pending <= 1'b1;
    end else if (!s1_valid) begin
      resolve_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (xfer_resolve_valid) begin
      resolve_extent <= xfer_resolve_extent;
    end
  end

  assign s1_resolve   = ~s1_valid & resolve_pending;
  assign response_key = s1_valid ? s1.extent : resolve_extent;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    ote_xfer_entry u_entry (
      .clock             (clock),
      .reset             (reset),
      .scan_en           (scan_en),
      .decision_key      (d1.extent),
      .request_key       (q1.header.extent),
      .response_key      (response_key),
      .decision_hit      (decision_hit[i]),
      .request_hit       (request_hit[i]),
      .response_hit      (response_hit[i]),
      .pull_allocate     (d2_pull & free_low[i]),
      .pull_extent       (d2.extent),
      .grant_allocate    (q2_allocate & free_high[i]),
      .grant_extent      (q2.header.extent),
      .outcome           (d2_target[i]),
      .outcome_state     (d2_outcome_state),
      .outcome_open      (d2_open),
      .outcome_close     (d2_close),
      .outcome_free      ((d2.kind == OP_PULL_BEGIN) & ~d2_open),
      .outcome_fail      (d2.kind == OP_FAIL),
      .outcome_refused   ((d2.kind == OP_PART_REQ) & ~d2_success),
      .outcome_epoch     (d2.epoch),
      .drained           (write_clear[i]),
      .closing           (entry_closing[i]),
      .park              (q2_req_go & q2_hit[i]),
      .inv               (q2_inv_go & q2_hit[i]),
      .request_epoch     (q2.header.epoch),
      .park_taken        (entry_park_taken[i]),
      .inv_taken         (entry_inv_taken[i]),
      .response_event    (s2_event & s2_match[i]),
      .response_kind     (s2_kind),
      .response_epoch    (s2_epoch),
      .response_taken    (entry_response_taken[i]),
      .append            ((d2_append_go & d2_fence_hit[i]) | (q2_append_go & q2_fence_hit[i])),
      .append_node       (pool_alloc_node),
      .busy              (entry_busy[i]),
      .action_done       (a3_valid & a3_select[i]),
      .action_state      (a3_state_next),
      .action            (a3_action),
      .action_next       (a3_next),
      .poll_clear        (poll_clear[i]),
      .invalidated       (invalidated[i]),
      .partner_reset     (partner_reset),
      .timer_arm         (request_arm[i] | response_arm[i]),
      .pull_deadline     (pull_deadline),
      .grant_deadline    (grant_deadline),
      .pull_timer_on     (pull_timer_on),
      .grant_timer_on    (grant_timer_on),
      .tick              (tick),
      .tick_next         (tick_next),
      .state             (entry_state[i]),
      .grant_side        (entry_grant_side[i]),
      .refused           (entry_refused[i]),
      .ungranted         (entry_ungranted[i]),
      .live              (entry_live[i]),
      .extent            (entry_extent[i]),
      .epoch             (entry_epoch[i]),
      .head              (entry_head[i]),
      .tail              (entry_tail[i]),
      .listed            (entry_listed[i]),
      .parked_front      (entry_parked_front[i]),
      .parked_epoch      (entry_parked_epoch[i]),
      .fence_nonempty    (fence_nonempty[i]),
      .free              (entry_free[i]),
      .doomed            (entry_doomed[i]),
      .request           (entry_request[i]),
      .request_dest      (entry_dest[i])
    );
  end

  // free entries: the decision lane allocates from the bottom, the request lane from the top. The
  // candidates are a cycle old, so no lane allocates in the cycle after an allocation
  always_ff @(posedge clock) begin
    if (reset) begin
      free_low    <= '0;
      free_high   <= '0;
      free_any    <= 1'b0;
      free_block  <= 1'b0;
    end else begin
      free_low    <= entry_free & ~below(entry_free);
      free_high   <= entry_free & ~above(entry_free);
      free_any    <= |entry_free;
      free_block  <= d2_pull | q2_allocate;
    end
  end

  // at most one free entry; it has no reset, because it counts only beside q2_valid, which the reset
  // clears, and the reset tree arrives too late for its search
  always_ff @(posedge clock) begin
    free_single <= ~|(entry_free & below(entry_free));
  end

  assign free_low_valid  = free_any & ~free_block;
  assign free_high_valid = free_any & ~free_block;

  always_ff @(posedge clock) begin
    if (reset) begin
      opened_last  <= '0;
      granted_last <= '0;
    end else begin
      opened_last  <= d2_target & {ENTRIES{d2_open}};
      granted_last <= {ENTRIES{q2_allocate}} & free_high;
    end
  end

  // entries opened or allocated in this cycle are compared with the extents the lanes will hold next cycle,
  // a cycle early, to keep the compare off the lanes' decision paths
  always_ff @(posedge clock) begin
    d2_same_opened  <= d1_ready ? d1.extent == d2.extent : 1'b1;
    d2_same_granted <= d1_ready ? d1.extent == q2.header.extent : d2.extent == q2.header.extent;
    q2_same_opened  <= q1_ready ? q1.header.extent == d2.extent : q2.header.extent == d2.extent;
    q2_same_granted <= q1_ready ? q1.header.extent == q2.header.extent : 1'b1;
  end

  // decision lane; a stalled decision keeps its lookup up to date
  assign d1_ready = ~d2_valid | ~d2_stall;

  always_ff @(posedge clock) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else if (d1_ready) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (d1_ready) begin
      d2       <= d1;
      d2_match <= decision_hit;
    end else begin
      d2_match <= d2_hit;
    end
  end

  assign d2_hit = (d2_match & entry_live)
                | (opened_last & {ENTRIES{d2_same_opened}})
                | (granted_last & {ENTRIES{d2_same_granted}});
  assign d2_any = |d2_hit;

  // a grant context whose REQ is not granted takes no fence, which goes back to the bank instead
  assign d2_fence_hit = d2_hit & ~entry_ungranted;

  // the same search with the same-extent flags applied after the reductions, since they arrive last
  assign d2_fence_any = |(d2_match & entry_live & ~entry_ungranted)
                      | (d2_same_opened & |(opened_last & ~entry_ungranted))
                      | (d2_same_granted & |(granted_last & ~entry_ungranted));

  assign d2_transfer = (d2.kind == OP_PULL_BEGIN) | (d2.kind == OP_PART_REQ) | (d2.kind == OP_GRANT_COMMIT)
                     | (d2.kind == OP_INV_APPLY) | (d2.kind == OP_ACK_APPLY) | (d2.kind == OP_CLOSE)
                     | (d2.kind == OP_FAIL);
  assign d2_host     = (d2.kind == OP_HOST_READ) | (d2.kind == OP_HOST_WRITE);
  assign d2_partner  = (d2.kind == OP_PART_WRITE) | (d2.kind == OP_PART_READ);

  assign d2_fence         = d2_valid & ~d2_transfer & (d2_host | d2_partner) & (d2.outcome == DO_FENCE);
  assign d2_forward       = d2_valid & ~d2_transfer & (d2.outcome == DO_WR_FWD);
  assign d2_forward_direct = d2_forward & ~d2.forward_wait;
  assign d2_forward_wait   = d2_forward & d2.forward_wait;
  assign d2_write          = (d2.kind == OP_HOST_WRITE) | (d2.kind == OP_PART_WRITE);
  assign d2_remote_read   = d2_valid & ~d2_transfer & (d2.outcome == DO_RD_REQ);

  // a remote read without a read slot joins the wait list, and so does every later one while the list
  // holds any, because slots free only as the host drains read data and the lane must keep moving
  // while the link port holds requests towards a partner in reset, remote reads and WR_FWDs wait in
  // their lists, so that the lane never stops behind a request queue that cannot drain
  assign d2_read_wait     = d2_remote_read & (~read_alloc_valid | wait_listed | tx_requests_held);
  assign d2_read_direct   = d2_remote_read & ~d2_read_wait;
  assign d2_dram_read     = d2_valid & ~d2_transfer & ((d2.outcome == DO_DRAM_READ)
                                                      | ((d2.kind == OP_HOST_READ) & (d2.outcome == DO_ERROR)));
  assign d2_partner_error = d2_valid & d2_partner & ((d2.outcome == DO_ERROR) | (d2.outcome == DO_REFUSED));

  assign d2_success = (d2.kind == OP_PART_REQ) ? d2.outcome == DO_GRANT : d2.outcome == DO_NOTHING;

  // a pull may not open beside another open entry of its extent. A PULL_BEGIN decision stays a second
  // cycle to take that check from a register, and the request lane allocates no context meanwhile
  assign d2_begin     = d2_valid & (d2.kind == OP_PULL_BEGIN);
  assign d2_duplicate = d2_begin_duplicate;

  always_ff @(posedge clock) begin
    if (reset) begin
      d2_begin_checked <= 1'b0;
    end else begin
      d2_begin_checked <= d2_begin & ~d2_begin_checked;
    end
  end

  always_ff @(posedge clock) begin
    if (d2_begin && !d2_begin_checked) begin
      d2_begin_duplicate <= d2_any;
    end
  end

  // resources of the decision lane
  assign d2_host_room    = pool_alloc_valid;
  assign d2_request_room = (32'(request_used) + 32'(a3_take[DEST_REQUEST]) < REQUEST_DEPTH) & ~a3_request_push;

  always_comb begin
    forward_index = '0;
    for (int i = FWD_LIMIT - 1; i >= 0; i--) begin
      if (forward_free_entries[i]) begin
        forward_index = 3'(i);
      end
    end
  end

  // entries see lane-specific go signals, each free of the other stall causes, to keep the wide fanout
  // of the general fire off their paths
  // a fence that goes straight to the reissue register takes no node, so it never waits for one
  assign d2_node_want   = d2_fence & (d2_fence_any | d2_reissue_wait);
  assign d2_fence_stall = ~d2_pool_turn | ~d2_answer_room | (d2_node_want & d2_host & ~d2_host_room);
  assign d2_fence_go    = d2_fence & ~d2_fence_stall;
  assign d2_transfer_go = d2_valid & d2_transfer & (~d2_begin | d2_begin_checked);

  assign d2_stall = (d2_begin & ~d2_begin_checked)
                  | (d2_fence & d2_fence_stall)
                  | ((d2_forward_direct | d2_read_direct) & ~d2_request_room)
                  | ((d2_read_wait | d2_forward_wait | d2_dram_read) & (~d2_pool_turn | ~d2_host_room))
                  | d2_pull_wait
                  | (d2_partner_error & ~d2_answer_room);
  assign d2_fire  = d2_valid & ~d2_stall;

  // the wait lists' appends and pops see the stall without its fence term, which is zero for their
  // outcomes, to keep the fence search off the pool's read address
  assign d2_list_fire = d2_valid & ~((d2_begin & ~d2_begin_checked)
                                     | ((d2_forward_direct | d2_read_direct) & ~d2_request_room)
                                     | ((d2_read_wait | d2_forward_wait | d2_dram_read) & (~d2_pool_turn | ~d2_host_room))
                                     | d2_pull_wait
                                     | (d2_partner_error & ~d2_answer_room));

  // a fence that finds no open entry goes back to the bank as released, through the reissue list while
  // the register or the list is taken, so that the lane never waits for a bank queue
  assign d2_reissue_wait = d2_fence & ~d2_fence_any & (reissue_valid | reissue_listed | reread_load);
  assign d2_append_go    = d2_fence_go & (d2_host | pool_alloc_valid);
  assign d2_append       = d2_append_go & d2_fence_any;
  assign reissue_append  = d2_fence & ~d2_fence_any & (reissue_valid | reissue_listed | reread_load) & d2_pool_turn
                         & d2_answer_room & pool_alloc_valid;
  assign d2_reissue      = d2_fire & d2_fence & ~d2_fence_any & ~reissue_valid & ~reissue_listed & ~reread_load;
  assign d2_fence_error  = d2_fire & d2_node_want & d2_partner & ~pool_alloc_valid;
  assign d2_target      = {ENTRIES{d2_transfer_go}} & (ENTRIES'(1) << d2.entry);

  // state that a decision leads its entry to; a close frees the entry only when nothing is left
  assign d2_open  = (d2.kind == OP_PULL_BEGIN) & d2_success & ~d2_duplicate;
  assign d2_close = (d2.kind == OP_CLOSE) & d2_success;

  always_comb begin
    case (d2.kind)
      OP_PULL_BEGIN:   d2_outcome_state = d2_open ? TRACK_REQ_SEND : TRACK_FREE;
      OP_GRANT_COMMIT: d2_outcome_state = d2_success ? TRACK_INV_SEND : TRACK_GNT_WAIT;
      OP_ACK_APPLY:    d2_outcome_state = d2_success ? TRACK_RELEASING : TRACK_ACK_WAIT;
      OP_INV_APPLY:    d2_outcome_state = d2_success ? TRACK_READ_DRAIN : TRACK_INV_WAIT;
      OP_FAIL:         d2_outcome_state = TRACK_FAILED;
      OP_PART_REQ:     d2_outcome_state = d2_success ? TRACK_DRAIN_WAIT : TRACK_RELEASING;
      default:         d2_outcome_state = TRACK_RELEASING;
    endcase
  end

  assign d2_begin_refused = d2_transfer_go & (d2.kind == OP_PULL_BEGIN) & ~(d2_success & ~d2_duplicate);
  assign d2_closing_pull  = |(entry_closing & d2_target & ~entry_grant_side);
  assign d2_closing_grant = |(entry_closing & d2_target & entry_grant_side & ~entry_refused);
  assign d2_fail          = d2_transfer_go & (d2.kind == OP_FAIL);

  // a pull starts only with a free entry, a context credit and room under TRACKER_ENTRIES pulls, in the
  // first cycle its decision is here
  assign d2_pull_ok = d2.pull_candidate & (pulls_open < 8'(TRACKER_ENTRIES)) & (context_credits != 8'd0)
                    & free_low_valid & ~(q2_valid & q2_req & free_single);
  assign d2_pull    = d2_valid & ~d2_pull_taken & d2_pull_ok;

  // a candidate that finds the free entry just taken, or held for a REQ, waits for it rather than
  // going out as a plain WR_FWD, because a later write past the threshold may never come
  assign d2_pull_wait = d2_valid & d2.pull_candidate & ~d2_pull_taken & (pulls_open < 8'(TRACKER_ENTRIES))
                      & (context_credits != 8'd0) & free_any & ~d2_pull_ok;

  always_ff @(posedge clock) begin
    if (reset) begin
      d2_pull_taken <= 1'b0;
    end else begin
      d2_pull_taken <= d2_stall & (d2_pull_taken | d2_pull);
    end
  end

  // partner requests that failed at the bank are answered with err
  assign d2_answer           = (d2_fire & d2_partner_error) | d2_fence_error;
  assign d2_answer_data.read = d2.kind == OP_PART_READ;
  assign d2_answer_data.tag  = d2.tag;
  assign d2_slot_free        = d2_answer & (d2.kind == OP_PART_WRITE);
  assign d2_slot_index       = d2.slot[2:0];

  always_comb begin
    d2_payload            = '0;
    d2_payload.kind       = fenced_kind(d2.kind);
    d2_payload.offset     = d2.offset;
    d2_payload.beats      = d2.beats;
    d2_payload.tag        = d2.tag;
    d2_payload.granule    = (d2.kind == OP_PART_WRITE) ? 8'(d2.slot) : d2.granule;
    d2_payload.start_bank = d2.start_bank;
    d2_payload.extent     = d2.extent;
  end

  // wait list of remote reads; a read leaves it as an RD_REQ once a slot is offered, in a cycle that
  // leaves the pool's read port and the request queue free
  always_comb begin
    wait_payload        = '0;
    wait_payload.kind   = FENCED_HOST_READ;
    wait_payload.extent = d2.extent;
    wait_payload.offset = d2.offset;
    wait_payload.beats  = d2.beats;
    wait_payload.tag    = d2.tag;
  end

  assign wait_append = d2_list_fire & d2_read_wait;
  assign wait_pop    = wait_listed & ~wait_fresh & ~forward_selected & ~reissue_selected & ~dram_wait_selected
                     & ~response_selected & read_alloc_valid & ~a3_pop
                     & d2_request_room & ~(d2_list_fire & (d2_forward_direct | d2_read_direct)) & wait_plain
                     & ~tx_requests_held;

  ote_xfer_wait_list u_wait_list (
    .clock              (clock),
    .reset              (reset),
    .append             (wait_append),
    .append_node        (pool_alloc_node),
    .pop                (wait_pop | wait_reread),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (wait_listed),
    .listed_next        (wait_listed_next),
    .fresh              (wait_fresh),
    .head               (wait_head),
    .head_next          (wait_head_next),
    .head_load          (wait_head_load),
    .head_high          (wait_head_high),
    .head_low           (wait_head_low),
    .tail               (wait_tail)
  );

  // forward entries
  // A WR_FWD that enters while forward_open is high owns a forward entry from then on, and the
  // dispatcher asks the staging buffer for its beats at once. Any other WR_FWD joins the forward wait
  // list behind the ones before it, so the lane never waits for a WR_ACK, and its beats are asked
  // for as it leaves the list. Entries freed in this cycle are counted a cycle late.
  assign forward_in        = decision_valid & decision_ready & (decision.outcome == DO_WR_FWD);
  assign forward_direct_in = forward_in & forward_open;
  assign forward_wait_in   = forward_in & ~forward_open;

  always_comb begin
    forward_free_count = '0;
    for (int i = 0; i < FWD_LIMIT; i++) begin
      forward_free_count = forward_free_count + 4'(forward_free_entries[i]);
    end
  end

  assign forward_waiting_next = forward_waiting + 8'(forward_wait_in) - 8'(forward_pop);
  assign forward_spare_next   = forward_free_count > 4'(forward_ahead) + 4'(forward_direct_in) + 4'(forward_pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      forward_ahead   <= '0;
      forward_waiting <= '0;
      forward_spare   <= 1'b1;
      forward_open    <= 1'b1;
    end else begin
      forward_ahead   <= forward_ahead + 2'(forward_direct_in) - 2'(d2_fire & d2_forward_direct);
      forward_waiting <= forward_waiting_next;
      forward_spare   <= forward_spare_next;
      forward_open    <= forward_spare_next & (forward_waiting_next == 8'd0) & ~forward_pop & ~tx_requests_held;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(d2_fire && d2_forward_direct) || (|forward_free_entries))
        else $error("WR_FWD entered with forward_open found no forward entry");
    end
  end

  // forward wait list; a WR_FWD leaves it with a forward entry, at most every other cycle because its
  // staging request is registered
  always_comb begin
    forward_payload            = '0;
    forward_payload.kind       = FENCED_HOST_WRITE;
    forward_payload.extent     = d2.extent;
    forward_payload.offset     = d2.offset;
    forward_payload.beats      = d2.beats;
    forward_payload.tag        = d2.tag;
    forward_payload.granule    = d2.granule;
    forward_payload.start_bank = d2.start_bank;
  end

  assign forward_append = d2_list_fire & d2_forward_wait;
  assign forward_pop    = forward_listed & ~forward_fresh & forward_selected & forward_spare & forward_request_room
                        & ~forward_request_valid & ~a3_pop & d2_request_room & ~tx_requests_held
                        & ~(d2_list_fire & (d2_forward_direct | d2_read_direct));

  ote_xfer_wait_list u_forward_list (
    .clock              (clock),
    .reset              (reset),
    .append             (forward_append),
    .append_node        (pool_alloc_node),
    .pop                (forward_pop),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (forward_listed),
    .listed_next        (forward_listed_next),
    .fresh              (forward_fresh),
    .head               (forward_head),
    .head_next          (forward_head_next),
    .head_load          (forward_head_load),
    .head_high          (forward_head_high),
    .head_low           (forward_head_low),
    .tail               (forward_tail)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      forward_request_valid <= 1'b0;
    end else begin
      forward_request_valid <= forward_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (forward_pop) begin
      forward_request_granule <= read_payload.granule;
      forward_request_bank    <= read_payload.start_bank;
      forward_request_beats   <= read_payload.beats;
    end
  end

  // dram read wait lists; a read leaves for the dispatcher through held_read in the cycles that the lists
  // get the pool's read port, the partner's reads ahead of the host's, so that an RD_REQ never waits
  // behind host reads. A read to be answered with err is flagged in the granule field, which reads
  // leave unused, and is not marked for the read-busy search
  always_comb begin
    dram_wait_payload            = '0;
    dram_wait_payload.kind       = fenced_kind(d2.kind);
    dram_wait_payload.extent     = d2.extent;
    dram_wait_payload.offset     = d2.offset;
    dram_wait_payload.beats      = d2.beats;
    dram_wait_payload.tag        = d2.tag;
    dram_wait_payload.granule[0] = d2.outcome == DO_ERROR;
  end

  assign d2_dram_partner     = d2.kind == OP_PART_READ;
  assign dram_wait_append    = d2_list_fire & d2_dram_read;
  assign host_wait_append    = dram_wait_append & ~d2_dram_partner;
  assign partner_wait_append = dram_wait_append & d2_dram_partner;

  // a host read leaves its list only with room for it in the dispatcher, indexed by what held_read
  // hands over in this cycle, so that held_read never holds a host read in front of the partner's reads
  assign host_read_fits = (~held_read_valid | held_read_partner | (~held_read_error & ~held_read_bounced))
                        ? host_read_room[0]
                        : held_read_error ? host_read_room[17] : host_read_room[5'(held_read_beats) + 5'd1];

  assign host_wait_pop    = host_wait_listed & ~host_wait_fresh & dram_wait_selected & ~dram_wait_partner_selected
                          & (~held_read_valid | held_read_ready) & host_read_fits & host_plain;
  assign partner_wait_pop = partner_wait_listed & ~partner_wait_fresh & dram_wait_selected & dram_wait_partner_selected
                          & (~held_read_valid | held_read_ready);
  assign dram_wait_pop    = host_wait_pop | partner_wait_pop;

  assign dram_wait_listed_next    = host_wait_listed_next | partner_wait_listed_next;
  assign dram_wait_partner_select = partner_wait_listed_next;

  // a bounced host read joins the host's list like a read decided now, flagged in the granule field so
  // that it leaves only with its room in the read data queue
  always_comb begin
    bounce_payload            = '0;
    bounce_payload.kind       = FENCED_HOST_READ;
    bounce_payload.extent     = bounce_addr[27:15];
    bounce_payload.offset     = bounce_addr[14:0];
    bounce_payload.beats      = bounce_beats;
    bounce_payload.tag        = bounce_tag;
    bounce_payload.granule[1] = 1'b1;
  end

  assign host_list_append = host_wait_append | bounce_take;

  ote_xfer_wait_list u_host_wait_list (
    .clock              (clock),
    .reset              (reset),
    .append             (host_list_append),
    .append_node        (pool_alloc_node),
    .pop                (host_wait_leave),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (host_wait_listed),
    .listed_next        (host_wait_listed_next),
    .fresh              (host_wait_fresh),
    .head               (host_wait_head),
    .head_next          (host_wait_head_next),
    .head_load          (host_wait_head_load),
    .head_high          (host_wait_head_high),
    .head_low           (host_wait_head_low),
    .tail               (host_wait_tail)
  );

  ote_xfer_wait_list u_partner_wait_list (
    .clock              (clock),
    .reset              (reset),
    .append             (partner_wait_append),
    .append_node        (pool_alloc_node),
    .pop                (partner_wait_pop),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (partner_wait_listed),
    .listed_next        (partner_wait_listed_next),
    .fresh              (partner_wait_fresh),
    .head               (partner_wait_head),
    .head_next          (partner_wait_head_next),
    .head_load          (partner_wait_head_load),
    .head_high          (partner_wait_head_high),
    .head_low           (partner_wait_head_low),
    .tail               (partner_wait_tail)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      held_read_valid <= 1'b0;
    end else if (dram_wait_pop) begin
      held_read_valid <= 1'b1;
    end else if (held_read_ready) begin
      held_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (dram_wait_pop) begin
      held_read_partner <= read_payload.kind == FENCED_PART_READ;
      held_read_error   <= read_payload.granule[0];
      held_read_bounced <= read_payload.granule[1];
      held_read_addr    <= {read_payload.extent, read_payload.offset};
      held_read_beats   <= read_payload.beats;
      held_read_tag     <= read_payload.tag;
    end
  end

  always_comb begin
    d2_tail   = '0;
    d2_listed = 1'b0;
    q2_tail   = '0;
    q2_listed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (d2_fence_hit[i]) begin
        d2_tail   = d2_tail | entry_tail[i];
        d2_listed = d2_listed | entry_listed[i];
      end
      if (q2_fence_hit[i]) begin
        q2_tail   = q2_tail | entry_tail[i];
        q2_listed = q2_listed | entry_listed[i];
      end
    end
  end

  // reissue register, loaded by the lane while the list is empty and otherwise from the list's head
  assign reissue_pop     = reissue_listed & ~reissue_fresh & reissue_selected & ~a3_pop;
  assign reissue_leaving = op_grant[2] & op_in_ready;

  ote_xfer_wait_list u_reissue_list (
    .clock              (clock),
    .reset              (reset),
    .append             (reissue_append),
    .append_node        (pool_alloc_node),
    .pop                (reissue_pop),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (reissue_listed),
    .listed_next        (reissue_listed_next),
    .fresh              (reissue_fresh),
    .head               (reissue_head),
    .head_next          (reissue_head_next),
    .head_load          (reissue_head_load),
    .head_high          (reissue_head_high),
    .head_low           (reissue_head_low),
    .tail               (reissue_tail)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      reissue_valid <= 1'b0;
    end else if (d2_reissue | reissue_pop | reread_load) begin
      reissue_valid <= 1'b1;
    end else if (reissue_leaving) begin
      reissue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (d2_reissue) begin
      reissue_op            <= '0;
      reissue_op.kind       <= d2.kind;
      reissue_op.released   <= 1'b1;
      reissue_op.extent     <= d2.extent;
      reissue_op.offset     <= d2.offset;
      reissue_op.beats      <= d2.beats;
      reissue_op.tag        <= d2.tag;
      reissue_op.granule    <= d2.granule;
      reissue_op.start_bank <= d2.start_bank;
      reissue_op.slot       <= d2.slot;
    end else if (reissue_pop) begin
      reissue_op <= released_op(read_payload);
    end else if (reread_load) begin
      reissue_op          <= released_op(read_payload);
      reissue_op.released <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(reissue_pop && reissue_valid))
        else $error("reissue list popped into a taken reissue register");
      assert (!(reread_load && (reissue_valid || reissue_pop || d2_reissue)))
        else $error("flagged read loaded a taken reissue register");
    end
  end

  // reads to be decided again
  // A read that a pull's REQ search or a grant's read-busy poll flagged leaves its list for the reissue
  // register unreleased, so that its bank decides it again. A head's flag is registered from the pool's
  // read port, off the read address select, and the reading holds until the head moves or a search
  // could flag it. No host head leaves plainly in a poll's compare cycle, which leaves it out.
  always_ff @(posedge clock) begin
    if (reset) begin
      query_started <= 1'b0;
      query_compare <= 1'b0;
      poll_flag     <= 1'b0;
    end else begin
      query_started <= |req_pick;
      query_compare <= query_started;
      poll_flag     <= poll_issue & ~a3_poll_write;
    end
  end

  assign flag_search = query_compare | poll_flag;
  assign reread_open = ~reissue_valid & ~reissue_listed;

  assign wait_port   = ~forward_selected & ~reissue_selected & ~dram_wait_selected & ~response_selected & ~a3_pop;
  assign wait_plain  = ~poll_flag & (~flag_any | (wait_checked & ~wait_flag_seen));
  assign wait_reread = wait_listed & ~wait_fresh & wait_port & wait_checked & wait_flag_seen & reread_open;

  assign host_port       = dram_wait_selected & ~dram_wait_partner_selected;
  assign host_plain      = ~poll_flag & (~flag_any | (host_checked & ~host_flag_seen));
  assign host_reread     = host_wait_listed & ~host_wait_fresh & host_port & host_checked & host_flag_seen & reread_open;
  assign host_wait_leave = host_wait_pop | host_reread;

  assign reread_load = wait_reread | host_reread;

  // the dispatcher counts a host read that leaves this way as handed back
  always_ff @(posedge clock) begin
    if (reset) begin
      held_read_dropped       <= 1'b0;
      held_read_dropped_large <= 1'b0;
    end else begin
      held_read_dropped       <= host_reread;
      held_read_dropped_large <= host_reread & read_payload.granule[1] & (read_payload.beats != 4'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      wait_checked <= 1'b0;
      host_checked <= 1'b0;
    end else begin
      wait_checked <= wait_listed & ~wait_head_load & ~flag_search & ((wait_port & ~wait_fresh) | wait_checked);
      host_checked <= host_wait_listed & ~host_wait_head_load & ~flag_search
                    & ((host_port & ~host_wait_fresh) | host_checked);
    end
  end

  always_ff @(posedge clock) begin
    if (wait_port) begin
      wait_flag_seen <= read_flag;
    end
    if (host_port) begin
      host_flag_seen <= read_flag;
    end
  end

  // the bank counts a fence as pending until its list shows it
  always_ff @(posedge clock) begin
    if (reset) begin
      fence_taken <= '0;
    end else begin
      fence_taken <= (BANKS'(d2_fire & (d2.outcome == DO_FENCE))) << d2.extent[2:0];
    end
  end

  // request lane; a WR_FWD or RD_REQ enters only with room for its bank operation
  assign q1_pass  = (q1.header.kind == MSG_WR_FWD) | (q1.header.kind == MSG_RD_REQ);
  assign q1_ready = (~q2_valid | ~q2_stall) & (~q1_pass | (pass_credit != 3'd0));

  always_ff @(posedge clock) begin
    if (reset) begin
      q2_valid <= 1'b0;
    end else if (~q2_valid | ~q2_stall) begin
      q2_valid <= q1_valid & q1_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (q1_ready) begin
      q2       <= q1;
      q2_match <= request_hit;
    end else begin
      q2_match <= q2_hit;
    end
  end

  assign q2_hit = (q2_match & entry_live)
                | (opened_last & {ENTRIES{q2_same_opened}})
                | (granted_last & {ENTRIES{q2_same_granted}});
  assign q2_any = |q2_hit;

  // a WR_FWD or RD_REQ is passed to the bank like one with no open entry when the only open entry is a
  // grant context whose REQ is not granted, so that it meets the bank's fences in decision order
  assign q2_fence_hit = q2_hit & ~entry_ungranted;
  assign q2_fence_any = |q2_fence_hit;

  assign q2_req       = q2.header.kind == MSG_REQ;
  assign q2_inv       = q2.header.kind == MSG_INV;
  assign q2_write     = q2.header.kind == MSG_WR_FWD;
  assign q2_read      = q2.header.kind == MSG_RD_REQ;
  assign q2_pool_want = q2_valid & (q2_write | q2_read);

  // a REQ that finds the free entry of last cycle taken waits a cycle
  // it also waits while the decision lane holds a PULL_BEGIN or an OP_CLOSE, so that neither meets an
  // allocation, append or park of the same entry in one cycle, and until the WR_FWD and RD_REQ ahead of
  // it have left the pass queue, because its OP_PART_REQ takes the other path to the router and could
  // reach the bank first, grant at once and then fence them
  assign q2_req_stall  = (free_any & ~free_high_valid) | (d2_valid & (d2.kind == OP_PULL_BEGIN))
                       | (d2_valid & (d2.kind == OP_CLOSE)) | pass_valid;
  assign q2_pool_stall = ~q2_pool_turn | ~q2_answer_room | (d2_valid & (d2.kind == OP_CLOSE));
  assign q2_stall      = (q2_valid & q2_req & q2_req_stall) | (q2_pool_want & q2_pool_stall);
  assign q2_fire       = q2_valid & ~q2_stall;

  // entries see go signals of their own message kind, free of the other kinds' stall causes
  assign q2_req_go  = q2_valid & q2_req & ~q2_req_stall;
  assign q2_inv_go  = q2_valid & q2_inv;
  assign q2_pool_go = q2_pool_want & ~q2_pool_stall;

  assign q2_allocate     = q2_req_go & ~q2_any & free_high_valid;
  assign q2_slot_drop    = q2_fire & q2_write & ~q2.slot_valid;
  assign q2_append_go    = q2_pool_go & ~q2_slot_drop & pool_alloc_valid;
  assign q2_append       = q2_append_go & q2_fence_any;
  assign q2_error_answer = q2_fire & (q2_write | q2_read) & (q2_slot_drop | (q2_fence_any & ~pool_alloc_valid));
  assign q2_pass         = q2_fire & (q2_write | q2_read) & ~q2_slot_drop & ~q2_fence_any;
  assign q2_dropped_req  = q2_fire & q2_req & ((q2_any & ~|(entry_park_taken & q2_hit)) | (~q2_any & ~free_high_valid));
  assign q2_error        = q2_dropped_req | q2_slot_drop
                         | (q2_fire & q2_inv & ~|(entry_inv_taken & q2_hit))
                         | (q2_fire & ~q2_req & ~q2_inv & ~q2_write & ~q2_read);

  assign q2_answer_data.read = q2_read;
  assign q2_answer_data.tag  = q2.header.tag;

  always_comb begin
    q2_payload            = '0;
    q2_payload.kind       = q2_write ? FENCED_PART_WRITE : FENCED_PART_READ;
    q2_payload.offset     = q2.header.offset;
    q2_payload.beats      = q2.header.beats;
    q2_payload.tag        = q2.header.tag;
    q2_payload.granule    = 8'(q2.slot);
  end

  always_comb begin
    pass_op        = '0;
    pass_op.kind   = q2_write ? OP_PART_WRITE : OP_PART_READ;
    pass_op.extent = q2.header.extent;
    pass_op.offset = q2.header.offset;
    pass_op.beats  = q2.header.beats;
    pass_op.tag    = q2.header.tag;
    pass_op.slot   = q2.slot;
  end

  assign pass_take   = q1_valid & q1_ready & q1_pass;
  assign pass_sent   = pass_valid & pass_ready;
  assign pass_unused = q2_fire & (q2_write | q2_read) & ~q2_pass;

  always_ff @(posedge clock) begin
    if (reset) begin
      pass_credit <= 3'(PASS_DEPTH);
    end else begin
      pass_credit <= pass_credit - 3'(pass_take) + 3'(pass_sent) + 3'(pass_unused);
    end
  end

  ote_fifo #(
    .WIDTH ($bits(bank_op_t)),
    .DEPTH (PASS_DEPTH)
  ) u_pass_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (q2_pass),
    .in_ready  (),
    .in_data   (pass_op),
    .out_valid (pass_valid),
    .out_ready (pass_ready),
    .out_data  (pass_out)
  );

  // the two appending lanes share the pool's write port and take turns when both want it. A parked host
  // write response takes the port when neither lane wants it, or in turn with them when they do. A
  // bounced host read takes it every other cycle while one waits, on a turn kept in a register, so that
  // the dram master's handover sees no lane logic
  assign d2_pool_want = d2_fence | d2_read_wait | d2_forward_wait | d2_dram_read;
  assign bounce_hold  = bounce_valid & bounce_turn;
  assign bounce_take  = bounce_hold & pool_alloc_valid;
  assign bounce_ready = bounce_take;
  assign park_take    = park_valid & pool_alloc_valid & ~bounce_hold & (park_turn | ~(d2_pool_want | q2_pool_want));
  assign d2_pool_turn = ~park_take & ~bounce_hold & (~(d2_pool_want & q2_pool_want) | ~pool_turn_request);
  assign q2_pool_turn = ~park_take & ~bounce_hold & (~(d2_pool_want & q2_pool_want) | pool_turn_request);

  always_ff @(posedge clock) begin
    if (reset) begin
      bounce_turn <= 1'b0;
    end else begin
      bounce_turn <= bounce_valid & ~bounce_turn;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      park_turn <= 1'b0;
    end else begin
      park_turn <= park_valid & ~park_take;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pool_turn_request <= 1'b0;
    end else if (d2_pool_want & q2_pool_want) begin
      pool_turn_request <= ~pool_turn_request;
    end
  end

  assign pool_write     = d2_append | q2_append | wait_append | forward_append | reissue_append | dram_wait_append
                        | park_take | bounce_take;
  assign pool_payload   = park_take ? response_payload : bounce_take ? bounce_payload
                        : wait_append ? wait_payload : forward_append ? forward_payload
                        : dram_wait_append ? dram_wait_payload
                        : (d2_append | reissue_append) ? d2_payload : q2_payload;
  assign pool_link      = park_take ? response_listed : wait_append ? wait_listed : forward_append ? forward_listed
                        : host_list_append ? host_wait_listed : partner_wait_append ? partner_wait_listed
                        : reissue_append ? reissue_listed : d2_append ? d2_listed : q2_listed;
  assign pool_link_node = park_take ? response_tail : wait_append ? wait_tail : forward_append ? forward_tail
                        : host_list_append ? host_wait_tail : partner_wait_append ? partner_wait_tail
                        : reissue_append ? reissue_tail : d2_append ? d2_tail : q2_tail;

  // the lists take the read port in cycles without an action pop. The reissue list takes at most every
  // other cycle, and only when its register will be free. The dram read wait lists and the response
  // list take every other cycle of the rest while the remote read or forward wait list holds a node,
  // in turn when both want it, and those two take turns
  assign pool_release      = a3_pop | wait_pop | forward_pop | reissue_pop | dram_wait_pop | response_pop | reread_load;
  assign pool_release_node = a3_pop ? a3_head : forward_pop ? forward_head : reissue_pop ? reissue_head
                           : host_wait_leave ? host_wait_head : partner_wait_pop ? partner_wait_head
                           : response_pop ? response_head : wait_head;

  ote_xfer_fence_pool #(
    .WIDTH    (FENCED_BITS),
    .KEY_LSB  (FENCED_BITS - EXTENT_BITS),
    .KEY_BITS (EXTENT_BITS)
  ) u_pool (
    .clock              (clock),
    .reset              (reset),
    .scan_en            (scan_en),
    .alloc_valid        (pool_alloc_valid),
    .alloc_node         (pool_alloc_node),
    .alloc_take         (pool_write),
    .free_count         (pool_free_count),
    .write_valid        (pool_write),
    .write_node         (pool_alloc_node),
    .write_payload      (pool_payload),
    .write_waiting      (forward_append),
    .link_valid         (pool_link),
    .link_node          (pool_link_node),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .write_mark         (partner_wait_append),
    .match_extent       (busy_extent),
    .match_found        (dram_wait_found),
    .write_flaggable    (wait_append | (host_wait_append & (d2.outcome == DO_DRAM_READ)) | bounce_take),
    .query_flag         (query_started),
    .match_flag         (poll_flag),
    .read_flag          (read_flag),
    .flag_any           (flag_any),
    .read_high          (pool_read_high),
    .read_low           (pool_read_low),
    .read_payload       (read_payload),
    .read_next          (read_next),
    .release_valid      (pool_release),
    .release_node       (pool_release_node),
    .query_key          (query_key),
    .query_hit          (query_hit)
  );

  // response lane, which never waits
  always_ff @(posedge clock) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid | s1_resolve;
    end
  end

  always_ff @(posedge clock) begin
    s2_resolve <= s1_resolve;
    s2_message <= s1_resolve ? MSG_NONE : s1.kind;
    s2_epoch   <= s1_resolve ? 8'd0 : s1.epoch;
    s2_tag     <= s1.tag;
    s2_err     <= s1.err;
    s2_credits <= s1.credits;
    s2_match   <= response_hit;
  end

  always_comb begin
    s2_event = 1'b0;
    s2_kind  = EVENT_GNT;
    if (s2_valid) begin
      if (s2_resolve) begin
        s2_event = 1'b1;
        s2_kind  = EVENT_RESOLVE;
      end else if (s2_message == MSG_GNT) begin
        s2_event = 1'b1;
      end else if (s2_message == MSG_ACK) begin
        s2_event = 1'b1;
        s2_kind  = EVENT_ACK;
      end
    end
  end

  assign s2_error = s2_valid & ~s2_resolve
                  & (((s2_message == MSG_GNT) | (s2_message == MSG_ACK)) ? ~|(entry_response_taken & s2_match)
                   : (s2_message == MSG_WR_ACK) ? forward_unexpected
                   : (s2_message == MSG_RD_DATA) ? read_unexpected
                   : (s2_message != MSG_CTX_CREDIT));

  // action pipeline: pick an entry with room at its destination
  // room is exact in A2, where one action at a time is checked against the credits and the action in A3;
  // the pick uses the same test and can pick an entry whose action then waits. The last request queue
  // place is kept for the decision lane, which pushes without a pick

  assign dest_room[DEST_OP]         = action_op_credit > 3'(a3_take[DEST_OP]);
  assign dest_room[DEST_REQUEST]    = 32'(request_used) + 32'(a3_take[DEST_REQUEST]) < REQUEST_DEPTH - 1;
  assign dest_room[DEST_RESPONSE]   = response_credit > 2'(a3_take[DEST_RESPONSE]);
  assign dest_room[DEST_INVALIDATE] = invalidate_credit > 2'(a3_take[DEST_INVALIDATE]);
  assign dest_room[DEST_POLL]       = poll_credit & ~a3_take[DEST_POLL];

  // A REQ waits while a WR_FWD of its extent waits in the forward wait list, so that none reaches the
  // owner behind it, and the same search flags the remote reads of its extent to be decided again.
  // Its extent is PULLING by then, so no such node can join later, and a search that finds no WR_FWD
  // clears the REQ for good. Entries are searched one at a time and in turn.
  assign lists_used = wait_listed | forward_listed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      req_waiting[i] = (entry_state[i] == TRACK_REQ_SEND) & ~req_clear[i];
    end
  end

  assign req_candidate = req_waiting & ~req_tried;
  assign req_pick      = (query_busy | ~lists_used) ? '0 : req_candidate & ~below(req_candidate);

  always_comb begin
    req_pick_extent = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (req_pick[i]) begin
        req_pick_extent = req_pick_extent | entry_extent[i];
      end
    end
  end

  assign query_busy = |{query_entry[0], query_entry[1], query_entry[2]};

  always_ff @(posedge clock) begin
    if (reset) begin
      req_clear      <= '0;
      req_tried      <= '0;
      query_entry[0] <= '0;
      query_entry[1] <= '0;
      query_entry[2] <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        req_clear[i] <= (entry_state[i] == TRACK_REQ_SEND)
                      & (req_clear[i] | ~lists_used | (query_entry[2][i] & ~query_hit));
        req_tried[i] <= req_waiting[i] & (|req_candidate | query_busy) & (req_tried[i] | (query_entry[2][i] & query_hit));
      end
      query_entry[0] <= req_pick;
      query_entry[1] <= query_entry[0];
      query_entry[2] <= query_entry[1];
    end
  end

  always_ff @(posedge clock) begin
    if (|req_pick) begin
      query_key <= req_pick_extent;
    end
  end

  // an entry's request register trails its state by a cycle and the pick uses a registered copy of the
  // requests, so an entry stays out of the pick until its action has been seen there; pops of one list
  // may follow each other every other cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      a0_request <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        a0_request[i] <= entry_request[i] & |(entry_dest[i] & dest_room) & ~(req_waiting[i] & lists_used);
      end
    end
  end

  assign a1_request = a0_request & ~a2_select & ~(a3_select & {ENTRIES{a3_action != ACTION_POP}}) & ~a4_select;

  ote_xfer_arbiter #(
    .WIDTH (ENTRIES)
  ) u_action_pick (
    .clock   (clock),
    .reset   (reset),
    .request (a1_request),
    .advance (1'b1),
    .grant   (a1_grant)
  );

  assign a1_take = |a1_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      a2_valid  <= 1'b0;
      a2_select <= '0;
    end else begin
      a2_valid  <= a1_take;
      a2_select <= a1_grant;
    end
  end

  assign entry_busy = a2_select | a3_select;

  // read the chosen entry and decide its action
  always_comb begin
    a2_state_bits   = '0;
    a2_grant_side   = 1'b0;
    a2_refused      = 1'b0;
    a2_ungranted    = 1'b0;
    a2_extent       = '0;
    a2_epoch        = '0;
    a2_head         = '0;
    a2_listed       = 1'b0;
    a2_parked_front = 1'b0;
    a2_parked_epoch = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (a2_select[i]) begin
        a2_state_bits   = a2_state_bits | entry_state[i];
        a2_grant_side   = a2_grant_side | entry_grant_side[i];
        a2_refused      = a2_refused | entry_refused[i];
        a2_ungranted    = a2_ungranted | entry_ungranted[i];
        a2_extent       = a2_extent | entry_extent[i];
        a2_epoch        = a2_epoch | entry_epoch[i];
        a2_head         = a2_head | entry_head[i];
        a2_listed       = a2_listed | entry_listed[i];
        a2_parked_front = a2_parked_front | entry_parked_front[i];
        a2_parked_epoch = a2_parked_epoch | entry_parked_epoch[i];
      end
    end
  end

  assign a2_state  = track_state_t'(a2_state_bits);
  assign a2_index  = index_of(a2_select);
  assign a2_dest   = action_dest(a2_state);
  assign a2_go     = a2_valid & |(a2_dest & dest_room);

  always_comb begin
    a2_action = ACTION_STEP;
    if (a2_state == TRACK_RELEASING) begin
      if (a2_parked_front) begin
        a2_action = ACTION_HANDOFF;
      end else if (a2_listed) begin
        a2_action = ACTION_POP;
      end else begin
        a2_action = ACTION_CLOSE;
      end
    end
  end

  always_comb begin
    a2_arm = 1'b0;
    case (a2_state)
      TRACK_BEGIN_SEND:      a2_state_next = TRACK_BEGIN_WAIT;
      TRACK_REQ_SEND: begin
        a2_state_next = TRACK_GNT_WAIT;
        a2_arm        = 1'b1;
      end
      TRACK_COMMIT_SEND:     a2_state_next = TRACK_COMMIT_WAIT;
      TRACK_INV_SEND: begin
        a2_state_next = TRACK_ACK_WAIT;
        a2_arm        = 1'b1;
      end
      TRACK_ACK_APPLY_SEND:  a2_state_next = TRACK_ACK_APPLY_WAIT;
      TRACK_GRANT_SEND:      a2_state_next = TRACK_GRANT_WAIT;
      TRACK_GNT_SEND: begin
        a2_state_next = TRACK_INV_WAIT;
        a2_arm        = 1'b1;
      end
      TRACK_INV_APPLY_SEND:  a2_state_next = TRACK_INV_APPLY_WAIT;
      TRACK_INVALIDATE_SEND: a2_state_next = TRACK_INVALIDATE_WAIT;
      TRACK_ACK_SEND:        a2_state_next = TRACK_RELEASING;
      TRACK_FAIL_SEND:       a2_state_next = TRACK_FAIL_WAIT;
      default:               a2_state_next = a2_state;
    endcase
    if (a2_action == ACTION_HANDOFF) begin
      a2_state_next = TRACK_GRANT_WAIT;
    end
    if (a2_action == ACTION_CLOSE) begin
      a2_state_next = TRACK_CLOSE_WAIT;
    end
  end

  always_comb begin
    a2_op        = '0;
    a2_op.extent = a2_extent;
    a2_op.epoch  = a2_epoch;
    a2_op.entry  = a2_index;
    case (a2_state)
      TRACK_BEGIN_SEND:     a2_op.kind = OP_PULL_BEGIN;
      TRACK_COMMIT_SEND:    a2_op.kind = OP_GRANT_COMMIT;
      TRACK_ACK_APPLY_SEND: a2_op.kind = OP_ACK_APPLY;
      TRACK_GRANT_SEND:     a2_op.kind = OP_PART_REQ;
      TRACK_INV_APPLY_SEND: a2_op.kind = OP_INV_APPLY;
      TRACK_FAIL_SEND:      a2_op.kind = OP_FAIL;
      default:              a2_op.kind = OP_CLOSE;
    endcase
    if (a2_action == ACTION_HANDOFF) begin
      a2_op.kind     = OP_PART_REQ;
      a2_op.released = 1'b1;
      a2_op.epoch    = a2_parked_epoch;
    end
    // the close of a refused context leaves the directory entry as written
    if (a2_action == ACTION_CLOSE) begin
      a2_op.released = a2_ungranted;
    end
  end

  always_comb begin
    a2_header        = '0;
    a2_header.extent = a2_extent;
    a2_header.epoch  = a2_epoch;
    case (a2_state)
      TRACK_REQ_SEND: a2_header.kind = MSG_REQ;
      TRACK_INV_SEND: begin
        a2_header.kind  = MSG_INV;
        a2_header.epoch = a2_epoch + 8'd1;
      end
      TRACK_GNT_SEND: a2_header.kind = MSG_GNT;
      default:        a2_header.kind = MSG_ACK;
    endcase
  end

  // a3_take and a3_pop are registered apart from a3_valid, and the pool's read address a cycle
  // ahead, because a3_valid reaches every entry and the pool read then missed the request queue.
  // A REQ or INV in A2 at a partner reset, or a cycle after it, belongs to a pull entry that the reset
  // fails, so it is not queued; its entry still takes the step and then fails
  always_ff @(posedge clock) begin
    if (reset) begin
      a3_valid  <= 1'b0;
      a3_take   <= '0;
      a3_pop    <= 1'b0;
      a3_select <= '0;
      a4_select <= '0;
    end else begin
      a3_valid  <= a2_go;
      a3_take   <= a2_go ? (a2_dest & ~(DESTS'(partner_reset | partner_reset_late) << DEST_REQUEST)) : '0;
      a3_pop    <= a2_pop;
      a3_select <= a2_go ? a2_select : '0;
      a4_select <= (a3_action != ACTION_POP) ? a3_select : '0;
    end
  end

  // the pop is decoded in each entry ahead of the entry mux, to keep the mux and the late reset off the
  // pool's read address. A releasing entry's only destination is the operation queue. The reset is left
  // out because the pool's read address is used only through registers that the reset clears
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_pop_ready[i] = (entry_state[i] == TRACK_RELEASING) & ~entry_parked_front[i] & entry_listed[i];
    end
  end

  assign a2_pop = a2_valid & dest_room[DEST_OP] & |(a2_select & entry_pop_ready);

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (a2_pop == (a2_go & (a2_action == ACTION_POP)))
        else $error("pop decoded in the entries differs from the selected entry's action");
    end
  end

  assign reissue_select = reissue_listed_next & ~reissue_selected & (~reissue_valid | reissue_leaving);
  assign held_select      = ~reissue_select & (dram_wait_listed_next | response_listed_next)
                          & (held_turn | ~(forward_listed_next | wait_listed_next));
  assign dram_wait_select = held_select & dram_wait_listed_next & (~response_listed_next | ~response_turn);
  assign response_select  = held_select & ~dram_wait_select;
  assign forward_select   = ~reissue_select & ~held_select & forward_listed_next
                          & (~wait_listed_next | ~forward_turn);

  always_ff @(posedge clock) begin
    if (a2_pop) begin
      pool_read_high <= 16'(1) << a2_head[7:4];
      pool_read_low  <= 16'(1) << a2_head[3:0];
    end else if (reissue_select & reissue_head_load) begin
      pool_read_high <= 16'(1) << reissue_head_next[7:4];
      pool_read_low  <= 16'(1) << reissue_head_next[3:0];
    end else if (reissue_select) begin
      pool_read_high <= reissue_head_high;
      pool_read_low  <= reissue_head_low;
    end else if (dram_wait_select & dram_wait_partner_select & partner_wait_head_load) begin
      pool_read_high <= 16'(1) << partner_wait_head_next[7:4];
      pool_read_low  <= 16'(1) << partner_wait_head_next[3:0];
    end else if (dram_wait_select & dram_wait_partner_select) begin
      pool_read_high <= partner_wait_head_high;
      pool_read_low  <= partner_wait_head_low;
    end else if (dram_wait_select & host_wait_head_load) begin
      pool_read_high <= 16'(1) << host_wait_head_next[7:4];
      pool_read_low  <= 16'(1) << host_wait_head_next[3:0];
    end else if (dram_wait_select) begin
      pool_read_high <= host_wait_head_high;
      pool_read_low  <= host_wait_head_low;
    end else if (response_select & response_head_load) begin
      pool_read_high <= 16'(1) << response_head_next[7:4];
      pool_read_low  <= 16'(1) << response_head_next[3:0];
    end else if (response_select) begin
      pool_read_high <= response_head_high;
      pool_read_low  <= response_head_low;
    end else if (forward_select & forward_head_load) begin
      pool_read_high <= 16'(1) << forward_head_next[7:4];
      pool_read_low  <= 16'(1) << forward_head_next[3:0];
    end else if (forward_select) begin
      pool_read_high <= forward_head_high;
      pool_read_low  <= forward_head_low;
    end else if (wait_head_load) begin
      pool_read_high <= 16'(1) << wait_head_next[7:4];
      pool_read_low  <= 16'(1) << wait_head_next[3:0];
    end else begin
      pool_read_high <= wait_head_high;
      pool_read_low  <= wait_head_low;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      forward_selected           <= 1'b0;
      forward_turn               <= 1'b0;
      reissue_selected           <= 1'b0;
      dram_wait_selected         <= 1'b0;
      dram_wait_partner_selected <= 1'b0;
      held_turn                  <= 1'b1;
      response_selected          <= 1'b0;
      response_turn              <= 1'b0;
    end else begin
      response_selected          <= ~a2_pop & response_select;
      forward_selected           <= ~a2_pop & forward_select;
      reissue_selected           <= ~a2_pop & reissue_select;
      dram_wait_selected         <= ~a2_pop & dram_wait_select;
      dram_wait_partner_selected <= dram_wait_partner_select;
      held_turn                  <= ~(~a2_pop & held_select);
      if (dram_wait_listed_next & response_listed_next & held_select & ~a2_pop) begin
        response_turn <= dram_wait_select;
      end
      if (!reissue_select && !held_select) begin
        forward_turn <= ~a2_pop & forward_select;
      end
    end
  end

  always_ff @(posedge clock) begin
    a3_action     <= a2_action;
    a3_poll_write <= a2_state == TRACK_DRAIN_WAIT;
    a3_state_next <= a2_state_next;
    a3_arm        <= a2_arm;
    a3_grant_side <= a2_grant_side;
    a3_refused    <= a2_refused;
    a3_op         <= a2_op;
    a3_header     <= a2_header;
    a3_head       <= a2_head;
    a3_head_high  <= 16'(1) << a2_head[7:4];
    a3_head_low   <= 16'(1) << a2_head[3:0];
  end

  // perform: a pop reads the head node, taking a link still on its way into the pool
  assign a3_handoff = a3_valid & (a3_action == ACTION_HANDOFF);
  assign a3_next    = (pending_link_valid & (pending_link_node == a3_head)) ? pending_link_next : read_next;

  always_comb begin
    a3_released_op        = released_op(read_payload);
    a3_released_op.extent = a3_op.extent;
    a3_released_op.entry  = a3_op.entry;
  end

  assign action_op            = a3_pop ? a3_released_op : a3_op;
  assign action_op_push       = a3_take[DEST_OP];
  assign a3_request_push      = a3_take[DEST_REQUEST];
  assign action_response_push = a3_take[DEST_RESPONSE];
  assign invalidate_push      = a3_take[DEST_INVALIDATE];
  assign poll_issue           = a3_take[DEST_POLL];

  ote_fifo #(
    .WIDTH ($bits(bank_op_t)),
    .DEPTH (ACTION_OP_DEPTH)
  ) u_action_op_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (action_op_push),
    .in_ready  (),
    .in_data   (action_op),
    .out_valid (action_op_valid),
    .out_ready (action_op_ready),
    .out_data  (action_op_out)
  );

  assign action_response_in.header    = a3_header;
  assign action_response_in.arm       = a3_arm;
  assign action_response_in.arm_entry = a3_op.entry;

  ote_fifo #(
    .WIDTH ($bits(tx_response_t)),
    .DEPTH (RESPONSE_DEPTH)
  ) u_action_response_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (action_response_push),
    .in_ready  (),
    .in_data   (action_response_in),
    .out_valid (action_response_valid),
    .out_ready (action_response_ready),
    .out_data  (action_response_out)
  );

  ote_skid_buffer #(
    .WIDTH (EXTENT_BITS + 8)
  ) u_invalidate_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (invalidate_push),
    .in_ready  (),
    .in_data   ({a3_op.extent, 1'b0, a3_op.entry}),
    .out_valid (invalidate_valid),
    .out_ready (invalidate_ready),
    .out_data  ({invalidate_extent, invalidate_tag})
  );

  // credits of the action destinations, taken when the action is performed and returned when the queue drains;
  // the pick allows for the actions still in the pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      action_op_credit  <= 3'(ACTION_OP_DEPTH);
      response_credit   <= 2'(RESPONSE_DEPTH);
      invalidate_credit <= 2'd2;
      poll_credit       <= 1'b1;
    end else begin
      action_op_credit  <= action_op_credit - 3'(a3_take[DEST_OP]) + 3'(action_op_valid & action_op_ready);
      response_credit   <= response_credit - 2'(a3_take[DEST_RESPONSE])
                         + 2'(action_response_valid & action_response_ready);
      invalidate_credit <= invalidate_credit - 2'(a3_take[DEST_INVALIDATE]) + 2'(invalidate_valid & invalidate_ready);
      poll_credit       <= (poll_credit & ~a3_take[DEST_POLL]) | poll_check;
    end
  end

  // busy poll: read_busy and write_busy answer for the extent presented a cycle before. A context in
  // TRACK_DRAIN_WAIT polls the write path and one in TRACK_READ_DRAIN the reads
  always_ff @(posedge clock) begin
    if (reset) begin
      poll_sent  <= 1'b0;
      poll_check <= 1'b0;
    end else begin
      poll_sent  <= poll_issue;
      poll_check <= poll_sent;
    end
  end

  always_ff @(posedge clock) begin
    if (poll_issue) begin
      busy_extent     <= a3_op.extent;
      poll_sent_index <= a3_op.entry;
      poll_sent_write <= a3_poll_write;
    end
    poll_index <= poll_sent_index;
    poll_write <= poll_sent_write;
  end

  // reads in the dram read wait list and in held_read are searched here, answering for the same cycle
  always_ff @(posedge clock) begin
    held_read_match <= held_read_valid & ~held_read_error & (held_read_addr[27:15] == busy_extent);
  end

  assign poll_clear  = {ENTRIES{poll_check & ~poll_write & ~read_busy & ~dram_wait_found & ~held_read_match}}
                     & (ENTRIES'(1) << poll_index);
  assign write_clear = {ENTRIES{poll_check & poll_write & ~write_busy}} & (ENTRIES'(1) << poll_index);

  // dram completions; an invalidate is taken at once, a partner write waits for room for its WR_ACK
  assign completion_partner    = completion_kind == WRITE_PARTNER;
  assign completion_invalidate = completion_kind == WRITE_INVALIDATE;
  assign completion_ready      = ~completion_partner | wr_ack_push_ready;
  assign invalidated           = {ENTRIES{completion_valid & completion_invalidate}}
                               & (ENTRIES'(1) << completion_tag[6:0]);

  ote_fifo #(
    .WIDTH ($bits(wr_ack_t)),
    .DEPTH (WR_ACK_DEPTH)
  ) u_wr_ack_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (completion_valid & completion_partner),
    .in_ready  (wr_ack_push_ready),
    .in_data   ({completion_tag, completion_err}),
    .out_valid (wr_ack_valid),
    .out_ready (wr_ack_ready),
    .out_data  (wr_ack_out)
  );

  // answers with err
  ote_fifo #(
    .WIDTH ($bits(answer_t)),
    .DEPTH (ANSWER_DEPTH)
  ) u_decision_answer_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (d2_answer),
    .in_ready  (d2_answer_room),
    .in_data   (d2_answer_data),
    .out_valid (d2_answer_valid),
    .out_ready (d2_answer_ready),
    .out_data  (d2_answer_out)
  );

  ote_fifo #(
    .WIDTH ($bits(answer_t)),
    .DEPTH (ANSWER_DEPTH)
  ) u_request_answer_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (q2_error_answer),
    .in_ready  (q2_answer_room),
    .in_data   (q2_answer_data),
    .out_valid (q2_answer_valid),
    .out_ready (q2_answer_ready),
    .out_data  (q2_answer_out)
  );

  // WR_FWD and RD_REQ tables
  ote_xfer_request_table #(
    .ENTRIES (FWD_LIMIT),
    .READS   (1'b0)
  ) u_forward_table (
    .clock               (clock),
    .reset               (reset),
    .scan_en             (scan_en),
    .tick                (tick),
    .tick_next           (tick_next),
    .deadline            (request_deadline),
    .timer_on            (request_timer_on),
    .arm                 (request_sent & (request_out.header.kind == MSG_WR_FWD)),
    .arm_index           (request_out.header.tag[4:0]),
    .allocate            ((d2_fire & d2_forward_direct) | forward_pop),
    .allocate_index      (5'(forward_index)),
    .allocate_tag        (forward_pop ? read_payload.tag : d2.tag),
    .allocate_beats      (forward_pop ? read_payload.beats : d2.beats),
    .free_entries        (forward_free_entries),
    .sent                (tx_request_sent & ~tx_request_sent_read),
    .sent_index          (tx_request_sent_tag),
    .response_valid      (s2_valid & ~s2_resolve & (s2_message == MSG_WR_ACK)),
    .response_tag        (s2_tag),
    .response_err        (s2_err),
    .response_unexpected (forward_unexpected),
    .partner_reset       (partner_reset),
    .done_valid          (forward_done_valid),
    .done_ready          (forward_done_ready),
    .done_read_out       (),
    .done_tag            (forward_done_tag),
    .done_err            (forward_done_err),
    .done_index          (),
    .done_beats          (),
    .done_timed_out      (forward_done_timed),
    .release_pending     (),
    .released            ('0)
  );

  assign read_alloc_take = (d2_fire & d2_read_direct) | wait_pop;

  ote_xfer_request_table #(
    .ENTRIES (XFER_READ_SLOTS),
    .READS   (1'b1)
  ) u_read_table (
    .clock               (clock),
    .reset               (reset),
    .scan_en             (scan_en),
    .tick                (tick),
    .tick_next           (tick_next),
    .deadline            (request_deadline),
    .timer_on            (request_timer_on),
    .arm                 (request_sent & (request_out.header.kind == MSG_RD_REQ)),
    .arm_index           (request_out.header.tag[4:0]),
    .allocate            (read_alloc_take),
    .allocate_index      (read_alloc_slot),
    .allocate_tag        (wait_pop ? read_payload.tag : d2.tag),
    .allocate_beats      (wait_pop ? read_payload.beats : d2.beats),
    .free_entries        (),
    .sent                (tx_request_sent & tx_request_sent_read),
    .sent_index          (tx_request_sent_tag),
    .response_valid      (s2_valid & ~s2_resolve & (s2_message == MSG_RD_DATA)),
    .response_tag        (s2_tag),
    .response_err        (s2_err),
    .response_unexpected (read_unexpected),
    .partner_reset       (partner_reset),
    .done_valid          (read_done_valid),
    .done_ready          (read_done_ready),
    .done_read_out       (read_done_read_out),
    .done_tag            (read_done_tag),
    .done_err            (),
    .done_index          (read_done_index),
    .done_beats          (read_done_beats),
    .done_timed_out      (read_done_timed),
    .release_pending     (read_release),
    .released            (read_released)
  );

  // parked host write responses; each belongs to a host write counted against HOST_COMMAND_LIMIT, so
  // a node is always free for it. The list's pop takes the response skid ahead of the WR_FWD table
  ote_skid_buffer #(
    .WIDTH (9)
  ) u_park_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (wresp_park_valid),
    .in_ready  (wresp_park_ready),
    .in_data   ({wresp_park_tag, wresp_park_err}),
    .out_valid (park_valid),
    .out_ready (park_take),
    .out_data  ({park_tag, park_err})
  );

  always_comb begin
    response_payload            = '0;
    response_payload.kind       = FENCED_HOST_WRITE;
    response_payload.tag        = park_tag;
    response_payload.granule[0] = park_err;
  end

  assign response_pop = response_listed & ~response_fresh & response_selected & wresp_in_ready;

  ote_xfer_wait_list u_response_list (
    .clock              (clock),
    .reset              (reset),
    .append             (park_take),
    .append_node        (pool_alloc_node),
    .pop                (response_pop),
    .read_next          (read_next),
    .pending_link_valid (pending_link_valid),
    .pending_link_node  (pending_link_node),
    .pending_link_next  (pending_link_next),
    .listed             (response_listed),
    .listed_next        (response_listed_next),
    .fresh              (response_fresh),
    .head               (response_head),
    .head_next          (response_head_next),
    .head_load          (response_head_load),
    .head_high          (response_head_high),
    .head_low           (response_head_low),
    .tail               (response_tail)
  );

  // host responses
  assign forward_done_ready = wresp_in_ready & ~response_pop;
  assign read_done_ready    = read_done_read_out ? readout_in_ready : rerror_in_ready;

  ote_skid_buffer #(
    .WIDTH (9)
  ) u_wresp_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (forward_done_valid | response_pop),
    .in_ready  (wresp_in_ready),
    .in_data   (response_pop ? {read_payload.tag, read_payload.granule[0]} : {forward_done_tag, forward_done_err}),
    .out_valid (wresp_valid),
    .out_ready (wresp_ready),
    .out_data  ({wresp_tag, wresp_err})
  );

  ote_skid_buffer #(
    .WIDTH (8)
  ) u_rerror_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (read_done_valid & ~read_done_read_out),
    .in_ready  (rerror_in_ready),
    .in_data   (read_done_tag),
    .out_valid (rerror_valid),
    .out_ready (rerror_ready),
    .out_data  (rerror_tag)
  );

  ote_skid_buffer #(
    .WIDTH (17)
  ) u_readout_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (read_done_valid & read_done_read_out),
    .in_ready  (readout_in_ready),
    .in_data   ({read_done_index, read_done_beats, read_done_tag}),
    .out_valid (readout_valid),
    .out_ready (readout_ready),
    .out_data  ({readout_slot, readout_beats, readout_tag})
  );

  // transfer-buffer slots given back: read slots of the table and WR_FWD slots of dropped writes
  always_ff @(posedge clock) begin
    if (reset) begin
      forward_slot_free <= '0;
    end else begin
      for (int k = 0; k < XFER_FWD_SLOTS; k++) begin
        if ((d2_slot_free && d2_slot_index == 3'(k)) || (q2_fire && q2_write && q2.slot_valid
            && q2_error_answer && q2.slot[2:0] == 3'(k))) begin
          forward_slot_free[k] <= 1'b1;
        end else if (free_pick[XFER_READ_SLOTS + k]) begin
          forward_slot_free[k] <= 1'b0;
        end
      end
    end
  end

  assign free_request  = {forward_slot_free, read_release};
  assign free_pick     = free_request & ~(free_request - 1'b1);
  assign read_released = free_pick[XFER_READ_SLOTS-1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= |free_request;
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < XFER_SLOTS; k++) begin
      if (free_pick[k]) begin
        slot_free_slot <= 5'(k);
      end
    end
  end

  // request channel messages keep their order
  assign list_popped = wait_pop | forward_pop;

  always_comb begin
    request_in = '0;
    if (a3_request_push) begin
      request_in.header    = a3_header;
      request_in.arm       = a3_arm;
      request_in.arm_entry = a3_op.entry;
    end else begin
      request_in.header.extent = list_popped ? read_payload.extent : d2.extent;
      request_in.header.offset = list_popped ? read_payload.offset : d2.offset;
      request_in.header.beats  = list_popped ? read_payload.beats : d2.beats;
      if (forward_pop | (d2_forward & ~wait_pop)) begin
        request_in.header.kind  = MSG_WR_FWD;
        request_in.header.tag   = 8'(forward_index);
        request_in.from_staging = 1'b1;
        request_in.granule      = list_popped ? read_payload.granule : d2.granule;
        request_in.bank         = list_popped ? read_payload.start_bank : d2.start_bank;
      end else begin
        request_in.header.kind = MSG_RD_REQ;
        request_in.header.tag  = 8'(read_alloc_slot);
      end
    end
  end

  assign d2_request_push = (d2_fire & (d2_forward_direct | d2_read_direct)) | list_popped;
  assign request_push    = a3_request_push | d2_request_push;

  assign request_used_next = request_used + 3'(a3_take[DEST_REQUEST]) + 3'(d2_request_push) - 3'(request_pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      request_used <= '0;
    end else begin
      request_used <= request_used_next;
    end
  end

  // The messages queued at a partner reset are counted, and each REQ or INV among them is dropped at
  // the head instead of sent, because the reset fails its pull entry and the partner has lost the
  // transfer. Kept WR_FWDs and RD_REQs go on as queued
  always_ff @(posedge clock) begin
    if (reset) begin
      partner_reset_late <= 1'b0;
      stale_requests     <= '0;
    end else begin
      partner_reset_late <= partner_reset;
      if (partner_reset) begin
        stale_requests <= request_used_next;
      end else if (request_pop && stale_requests != 3'd0) begin
        stale_requests <= stale_requests - 3'd1;
      end
    end
  end

  // a message goes straight to the skid while the queue is empty, which saves a cycle of latency
  assign request_queue_push = request_push & (request_fifo_valid | ~request_skid_ready);
  assign request_skid_valid = request_fifo_valid | request_push;
  assign request_skid_data  = request_fifo_valid ? request_fifo_data : request_in;

  ote_fifo #(
    .WIDTH ($bits(tx_request_t)),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (request_queue_push),
    .in_ready  (),
    .in_data   (request_in),
    .out_valid (request_fifo_valid),
    .out_ready (request_fifo_ready),
    .out_data  (request_fifo_data)
  );

  assign request_fifo_ready = request_skid_ready;

  ote_skid_buffer #(
    .WIDTH ($bits(tx_request_t))
  ) u_tx_request_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (request_skid_valid),
    .in_ready  (request_skid_ready),
    .in_data   (request_skid_data),
    .out_valid (request_out_valid),
    .out_ready (tx_request_ready | request_dropped),
    .out_data  (request_out)
  );

  assign request_out_transfer = (request_out.header.kind == MSG_REQ) | (request_out.header.kind == MSG_INV);
  assign request_dropped      = request_out_valid & (stale_requests != 3'd0) & request_out_transfer;
  assign request_pop          = request_out_valid & (tx_request_ready | request_dropped);
  assign tx_request_valid     = request_out_valid & ~request_dropped;

  assign tx_request_header       = request_out.header;
  assign tx_request_from_staging = request_out.from_staging;
  assign tx_request_granule      = request_out.granule;
  assign tx_request_bank         = request_out.bank;

  // response channel messages in turn
  assign response_request = {credits_owed != 8'd0, wr_ack_valid, q2_answer_valid, d2_answer_valid,
                             action_response_valid};

  ote_xfer_arbiter #(
    .WIDTH (5)
  ) u_response_pick (
    .clock   (clock),
    .reset   (reset),
    .request (response_request),
    .advance (response_in_ready),
    .grant   (response_grant)
  );

  assign response_in_valid     = |response_request;
  assign action_response_ready = response_grant[0] & response_in_ready;
  assign d2_answer_ready       = response_grant[1] & response_in_ready;
  assign q2_answer_ready       = response_grant[2] & response_in_ready;
  assign wr_ack_ready          = response_grant[3] & response_in_ready;
  assign credit_message        = response_grant[4] & response_in_ready;

  always_comb begin
    response_in = action_response_out;
    if (response_grant[1] || response_grant[2]) begin
      response_in             = '0;
      response_in.header.kind = (response_grant[1] ? d2_answer_out.read : q2_answer_out.read) ? MSG_RD_DATA
                                                                                              : MSG_WR_ACK;
      response_in.header.tag  = response_grant[1] ? d2_answer_out.tag : q2_answer_out.tag;
      response_in.header.err  = 1'b1;
    end else if (response_grant[3]) begin
      response_in             = '0;
      response_in.header.kind = MSG_WR_ACK;
      response_in.header.tag  = wr_ack_out.tag;
      response_in.header.err  = wr_ack_out.err;
    end else if (response_grant[4]) begin
      response_in                = '0;
      response_in.header.kind    = MSG_CTX_CREDIT;
      response_in.header.credits = credits_owed;
    end
  end

  ote_skid_buffer #(
    .WIDTH ($bits(tx_response_t))
  ) u_tx_response_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (response_in_valid),
    .in_ready  (response_in_ready),
    .in_data   (response_in),
    .out_valid (tx_response_valid),
    .out_ready (tx_response_ready),
    .out_data  (response_out)
  );

  assign tx_response_header = response_out.header;

  // timers start as their message leaves
  assign request_sent  = tx_request_valid & tx_request_ready;
  assign response_sent = tx_response_valid & tx_response_ready;
  assign request_arm   = {ENTRIES{request_sent & request_out.arm}} & (ENTRIES'(1) << request_out.arm_entry);
  assign response_arm  = {ENTRIES{response_sent & response_out.arm}} & (ENTRIES'(1) << response_out.arm_entry);

  // bank operations in turn: actions, passed partner requests, reissued fences
  // An action or passed write takes its write credit here, so that the shared port never holds a
  // write that waits for one. A reissued fence still holds the credit that it came with.
  assign action_write = (action_op_out.kind == OP_HOST_WRITE) | (action_op_out.kind == OP_PART_WRITE);
  assign pass_write   = pass_out.kind == OP_PART_WRITE;
  assign op_request   = {reissue_valid, pass_valid & (~pass_write | write_credit),
                         action_op_valid & (~action_write | write_credit)};

  ote_xfer_arbiter #(
    .WIDTH (3)
  ) u_op_pick (
    .clock   (clock),
    .reset   (reset),
    .request (op_request),
    .advance (op_in_ready),
    .grant   (op_grant)
  );

  assign op_in_valid     = |op_request;
  assign op_in           = op_grant[0] ? action_op_out : op_grant[1] ? pass_out : reissue_op;
  assign action_op_ready = op_grant[0] & op_in_ready;
  assign pass_ready      = op_grant[1] & op_in_ready;

  assign write_credit_take = op_in_ready & ((op_request[0] & op_grant[0] & action_write)
                                          | (op_request[1] & op_grant[1] & pass_write));

  // a fenced write gives its credit back once it is listed or answered; a reissued one keeps it, in the
  // reissue list too
  always_ff @(posedge clock) begin
    if (reset) begin
      write_credit_return <= 1'b0;
    end else begin
      write_credit_return <= (d2_fire & d2_fence & d2_fence_any & d2_write) | (d2_fence_error & d2_write);
    end
  end

  ote_skid_buffer #(
    .WIDTH ($bits(bank_op_t))
  ) u_op_skid (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (op_in_valid),
    .in_ready  (op_in_ready),
    .in_data   (op_in),
    .out_valid (op_valid),
    .out_ready (op_ready),
    .out_data  (op)
  );

  // context credits for our REQs, and the partner's credits owed back by CTX_CREDIT
  assign pulls_base = pulls_open - 8'(begin_refused_late) - 8'(pull_closed_late) - 8'(pull_handed_late);

  assign credit_message_in = s2_valid & ~s2_resolve & (s2_message == MSG_CTX_CREDIT);
  assign credit_sum        = 9'(context_credits) + 9'(credit_returned);
  assign credit_spent_sum  = credit_sum - 9'd1;

  // A partner reset gives back the credit of every pull open at the reset, so a pull that the reset
  // failed returns nothing when its begin is refused later, and returns from the reset's own cycle are
  // dropped. Only the pull that begins in that cycle keeps its credit, since it is not failed
  assign d2_begin_returns = d2_begin_refused & ~|(d2_target & entry_doomed);

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_returned <= '0;
    end else if (partner_reset) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= (credit_message_in ? s2_credits : 8'd0) + 8'(d2_begin_returns);
    end
  end
  assign pull_closed  = d2_closing_pull;
  assign pull_handed  = a3_handoff & ~a3_grant_side;
  assign grant_handed = a3_handoff & a3_grant_side & ~a3_refused;

  // a partner REQ that ends without a grant context returns the credit that it spent all the same
  assign refused_closed = |(entry_closing & d2_target & entry_grant_side & entry_refused);
  assign refused_handed = a3_handoff & a3_grant_side & a3_refused;

  assign d2_error     = d2_fire & (d2_partner_error | ((d2.kind == OP_PART_REQ) & ~d2_success));
  always_ff @(posedge clock) begin
    if (reset) begin
      pull_closed_late  <= 1'b0;
      pull_handed_late  <= 1'b0;
      grant_closed_late <= 1'b0;
      grant_handed_late <= 1'b0;
      begin_refused_late <= 1'b0;
      refused_late      <= '0;
      d2_error_late     <= 1'b0;
      q2_error_late     <= 1'b0;
      s2_error_late     <= 1'b0;
    end else begin
      begin_refused_late <= d2_begin_refused;
      refused_late      <= 2'(q2_dropped_req) + 2'(refused_closed) + 2'(refused_handed);
      d2_error_late     <= d2_error;
      q2_error_late     <= q2_error;
      s2_error_late     <= s2_error;
      pull_closed_late  <= pull_closed;
      pull_handed_late  <= pull_handed;
      grant_closed_late <= d2_closing_grant;
      grant_handed_late <= grant_handed;
    end
  end

  assign owed_add = 2'(grant_closed_late) + 2'(grant_handed_late) + refused_late;

  always_ff @(posedge clock) begin
    if (reset) begin
      context_credits <= 8'(TRACKER_ENTRIES);
      credits_owed    <= '0;
      pulls_open      <= '0;
    end else begin
      if (partner_reset) begin
        context_credits <= 8'(TRACKER_ENTRIES) - 8'(d2_pull);
      end else if (d2_pull) begin
        context_credits <= (credit_spent_sum > 9'(TRACKER_ENTRIES)) ? 8'(TRACKER_ENTRIES) : credit_spent_sum[7:0];
      end else begin
        context_credits <= (credit_sum > 9'(TRACKER_ENTRIES)) ? 8'(TRACKER_ENTRIES) : credit_sum[7:0];
      end
      credits_owed <= (credit_message ? 8'd0 : credits_owed) + 8'(owed_add);
      pulls_open   <= d2_pull ? pulls_base + 8'd1 : pulls_base;
    end
  end

  // events
  assign pulls_add  = 2'(pull_closed_late) + 2'(pull_handed_late);
  assign grants_add = 2'(grant_closed_late) + 2'(grant_handed_late);
  assign errors_add = 2'(d2_error_late) + 2'(q2_error_late) + 2'(s2_error_late);

  assign forward_timed_out = forward_done_valid & forward_done_ready & forward_done_timed;
  assign read_timed_out    = read_done_valid & read_done_ready & read_done_timed;

  always_ff @(posedge clock) begin
    if (reset) begin
      count_pulls           <= '0;
      count_grants          <= '0;
      count_timeouts        <= '0;
      count_protocol_errors <= '0;
      pull_failed           <= 1'b0;
      grant_failed          <= 1'b0;
      request_timed_out     <= 1'b0;
      count_reads_remote    <= 1'b0;
    end else begin
      count_pulls           <= pulls_add;
      count_grants          <= grants_add;
      count_protocol_errors <= errors_add;
      pull_failed           <= d2_fail & ~|(d2_target & entry_grant_side);
      grant_failed          <= d2_fail & |(d2_target & entry_grant_side);
      request_timed_out     <= forward_timed_out | read_timed_out;
      count_reads_remote    <= read_alloc_take;
      count_timeouts        <= 2'(d2_fail) + 2'(forward_timed_out) + 2'(read_timed_out);
    end
  end

  // A failed entry holds its extent from the failure until the bank decides its close, so that the
  // operations that the bank decides on the entry that firmware rewrote join the tail of its list. The
  // banks' op ports are followed here, and a close is taken from the bank's own decision, so the hold
  // ends exactly at the close in the bank's order. Loaded at issue, fence_hold is ready at the decision.
  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_issue[b]) begin
        bank_key[b] <= bank_issue_op[b].extent[EXTENT_BITS-1:3];
      end
    end
  end

  always_comb begin
    bank_closed = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_decided[b] && bank_decision[b].op.kind == OP_CLOSE && bank_decision[b].outcome == DO_NOTHING) begin
        bank_closed = bank_closed | (ENTRIES'(1) << bank_decision[b].op.entry);
      end
    end
  end

  assign held_now = entry_held & ~bank_closed;

  always_comb begin
    hold_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      held_match[i] = held_now[i] & (entry_extent[i][EXTENT_BITS-1:3] == bank_key[entry_extent[i][2:0]]);
      hold_next     = hold_next | (BANKS'(held_match[i]) << entry_extent[i][2:0]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_held <= '0;
      fence_hold <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_held[i] <= ~entry_free[i] & (held_now[i] | (entry_state[i] == TRACK_FAIL_SEND)
                       | (entry_state[i] == TRACK_FAIL_WAIT) | (entry_state[i] == TRACK_FAILED));
      end
      fence_hold <= hold_next;
    end
  end

  // XFER_FAILED names the entry that failed last until a resolve of its extent is written, and then
  // another failed one. The named entry is left out of the pick until the response lane has taken that
  // resolve, and the next one is offered beside it, so that the register shows it as soon as the
  // resolve is written.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      failed_open[i] = entry_state[i] == TRACK_FAILED;
    end
  end

  assign failed_keep      = |(failed_named & failed_open & ~failed_hidden);
  assign failed_candidate = failed_open & ~failed_hidden;
  assign failed_pick      = failed_candidate & ~below(failed_candidate);
  assign failed_other     = failed_candidate & ~failed_named;
  assign failed_next      = failed_other & ~below(failed_other);

  always_comb begin
    failed_pick_extent = '0;
    failed_next_pick   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (failed_pick[i]) begin
        failed_pick_extent = failed_pick_extent | entry_extent[i];
      end
      if (failed_next[i]) begin
        failed_next_pick = failed_next_pick | entry_extent[i];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      failed_valid      <= 1'b0;
      failed_next_valid <= 1'b0;
      failed_named      <= '0;
      failed_hidden     <= '0;
    end else begin
      failed_next_valid <= |failed_other;
      if (d2_fail) begin
        failed_valid <= 1'b1;
        failed_named <= d2_target;
      end else if (!failed_keep) begin
        failed_valid <= |failed_candidate;
        failed_named <= failed_pick;
      end
      if (xfer_resolve_valid && failed_valid && xfer_resolve_extent == failed_extent) begin
        failed_hidden <= failed_named;
      end else if (!resolve_pending && !(s2_valid && s2_resolve)) begin
        failed_hidden <= '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (d2_fail) begin
      failed_extent <= d2.extent;
    end else if (!failed_keep) begin
      failed_extent <= failed_pick_extent;
    end
    failed_next_extent <= failed_next_pick;
  end

endmodule
