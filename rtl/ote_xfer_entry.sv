module ote_xfer_entry
  import ote_pkg::*;
  import ote_xfer_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,

  // extent lookups of the three lanes
  input  logic [EXTENT_BITS-1:0] decision_key,
  input  logic [EXTENT_BITS-1:0] request_key,
  input  logic [EXTENT_BITS-1:0] response_key,
  output logic                   decision_hit,
  output logic                   request_hit,
  output logic                   response_hit,

  // allocation
  input  logic                   pull_allocate,
  input  logic [EXTENT_BITS-1:0] pull_extent,
  input  logic                   grant_allocate,
  input  logic [EXTENT_BITS-1:0] grant_extent,

  // decision of this entry's own bank operation, with the state it leads to
  input  logic                   outcome,
  input  track_state_t           outcome_state,
  input  logic                   outcome_open,
  input  logic                   outcome_close,
  input  logic                   outcome_free,
  input  logic                   outcome_fail,
  input  logic                   outcome_refused,
  input  logic [7:0]             outcome_epoch,
  input  logic                   drained,
  output logic                   closing,

  // request lane
  input  logic                   park,
  input  logic                   inv,
  input  logic [7:0]             request_epoch,
  output logic                   park_taken,
  output logic                   inv_taken,

  // response lane
  input  logic                   response_event,
  input  event_t                 response_kind,
  input  logic [7:0]             response_epoch,
  output logic                   response_taken,

  // fence list
  input  logic                   append,
  input  logic [7:0]             append_node,

  // action pipeline, with the state that the action leads to
  input  logic                   busy,
  input  logic                   action_done,
  input  track_state_t           action_state,
  input  action_t                action,
  input  logic [7:0]             action_next,

  // other events
  input  logic                   poll_clear,
  input  logic                   invalidated,
  input  logic                   partner_reset,

  // timer, armed when the message waited on leaves for the link
  input  logic                   timer_arm,
  input  logic [15:0]            pull_deadline,
  input  logic [15:0]            grant_deadline,
  input  logic                   pull_timer_on,
  input  logic                   grant_timer_on,
  input  logic                   tick,
  input  logic [15:0]            tick_next,

  // entry
  output track_state_t           state,
  output logic                   grant_side,
  output logic                   refused,
  output logic                   ungranted,
  output logic                   live,
  output logic [EXTENT_BITS-1:0] extent,
  output logic [7:0]             epoch,
  output logic [7:0]             head,
  output logic [7:0]             tail,
  output logic                   listed,
  output logic                   parked_front,
  output logic [7:0]             parked_epoch,
  output logic                   fence_nonempty,
  output logic                   free,
  output logic                   doomed,
  output logic                   request,
  output logic [DESTS-1:0]       request_dest
);

  logic         parked;
  logic [7:0]   parked_after;
  logic [15:0]  deadline;
  logic         armed;
  logic         expired;
  logic         expiring;
  logic         sending;
  track_state_t state_next;
  logic         opened;
  logic         written;
  logic         going_free;
  logic         failing;
  track_state_t response_state;
  track_state_t decided_state;
  logic         settled;
  logic         waiting;
  logic         drained_taken;
  logic         poll_taken;
  logic         invalidated_taken;
  logic         last;
  logic         pop;
  logic         handoff;
  logic         listed_next;
  logic         parked_next;
  logic         gnt_taken;
  logic         identity_write;
  logic         deadline_write;
  logic         epoch_write;
  logic         head_write;
  logic         identity_clock;
  logic         deadline_clock;
  logic         epoch_clock;
  logic         head_clock;
  logic         tail_clock;
  logic         parked_clock;

  // lookups
  assign decision_hit = live & (extent == decision_key);
  assign request_hit  = live & (extent == request_key);
  assign response_hit = live & (extent == response_key);

  assign free = state == TRACK_FREE;

  assign last    = head == tail;
  assign pop     = action_done & (action == ACTION_POP);
  assign handoff = action_done & (action == ACTION_HANDOFF);

  // events this entry takes in its present state
  assign park_taken        = park & ~parked;
  assign inv_taken         = inv & grant_side & (state == TRACK_INV_WAIT);
  assign drained_taken     = drained & grant_side & (state == TRACK_DRAIN_WAIT);
  assign poll_taken        = poll_clear & (state == TRACK_READ_DRAIN);
  assign invalidated_taken = invalidated & (state == TRACK_INVALIDATE_WAIT);

  always_comb begin
    case (response_kind)
      EVENT_GNT: response_taken = response_event & ~grant_side & (state == TRACK_GNT_WAIT);
      EVENT_ACK: response_taken = response_event & ~grant_side & (state == TRACK_ACK_WAIT);
      EVENT_RESOLVE: response_taken = response_event & (state == TRACK_FAILED);
      default: response_taken = 1'b0;
    endcase
  end

  assign opened     = outcome & outcome_open;
  assign closing    = outcome & outcome_close & ~listed & ~parked;
  assign going_free = closing | (outcome & outcome_free);

  // a timer that expires is remembered, so that a refused commit or apply fails on its return. An action
  // that sends the next timed message ends the old timer, because the new one starts only as that
  // message leaves, cycles later
  assign waiting  = (state == TRACK_GNT_WAIT) | (state == TRACK_ACK_WAIT) | (state == TRACK_INV_WAIT);
  assign expiring = armed & tick & (deadline == tick_next);
  assign sending  = action_done & ((action_state == TRACK_GNT_WAIT) | (action_state == TRACK_ACK_WAIT)
                                 | (action_state == TRACK_INV_WAIT));

  // after a partner reset every open entry fails once it waits for no bank decision or action
  assign settled = (state != TRACK_FREE) & (state != TRACK_BEGIN_WAIT) & (state != TRACK_COMMIT_WAIT)
                 & (state != TRACK_ACK_APPLY_WAIT) & (state != TRACK_GRANT_WAIT)
                 & (state != TRACK_INV_APPLY_WAIT) & (state != TRACK_CLOSE_WAIT)
                 & (state != TRACK_FAIL_SEND) & (state != TRACK_FAIL_WAIT) & (state != TRACK_FAILED);

  assign written = pull_allocate | grant_allocate | outcome | drained_taken | inv_taken | response_taken
                 | action_done | poll_taken | invalidated_taken;

  // the events are exclusive by construction, so the next state is an and-or rather than a priority chain
  assign failing = (waiting & (expired | expiring) & ~response_taken & ~inv_taken)
                 | (doomed & settled & ~busy & ~drained_taken & ~inv_taken & ~response_taken & ~action_done
                    & ~poll_taken & ~invalidated_taken);

  always_comb begin
    case (response_kind)
      EVENT_GNT: response_state = TRACK_COMMIT_SEND;
      EVENT_ACK: response_state = TRACK_ACK_APPLY_SEND;
      default:   response_state = TRACK_RELEASING;
    endcase
    if (closing) begin
      decided_state = TRACK_FREE;
    end else if (outcome_close) begin
      decided_state = TRACK_RELEASING;
    end else begin
      decided_state = outcome_state;
    end
  end

  assign state_next = track_state_t'(({5{pull_allocate}} & TRACK_BEGIN_SEND)
                    | ({5{grant_allocate}} & TRACK_GRANT_SEND)
                    | ({5{outcome}} & decided_state)
                    | ({5{drained_taken}} & TRACK_GNT_SEND)
                    | ({5{inv_taken}} & TRACK_INV_APPLY_SEND)
                    | ({5{response_taken}} & response_state)
                    | ({5{action_done}} & action_state)
                    | ({5{poll_taken}} & TRACK_INVALIDATE_SEND)
                    | ({5{invalidated_taken}} & TRACK_ACK_SEND)
                    | ({5{failing}} & TRACK_FAIL_SEND)
                    | ({5{~written & ~failing}} & state));

  assign listed_next = append | (listed & ~(pop & last));
  assign parked_next = park_taken | (parked & ~handoff);

  assign fence_nonempty = listed | parked;

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      state          <= TRACK_FREE;
      live           <= 1'b0;
      armed          <= 1'b0;
      expired        <= 1'b0;
      doomed         <= 1'b0;
      listed         <= 1'b0;
      parked         <= 1'b0;
      request        <= 1'b0;
      request_dest   <= '0;
    end else begin
      request        <= |action_dest(state);
      request_dest   <= action_dest(state);
      state          <= state_next;
      live           <= (live | opened | grant_allocate) & ~going_free;
      doomed         <= (doomed | (partner_reset & ~free)) & ~going_free & ~(outcome & outcome_fail);
      listed         <= listed_next;
      parked         <= parked_next;
      if (going_free | sending) begin
        armed   <= 1'b0;
        expired <= 1'b0;
      end else if (timer_arm) begin
        armed   <= grant_side ? grant_timer_on : pull_timer_on;
        expired <= 1'b0;
      end else begin
        expired <= expired | expiring;
      end
    end
  end

  // multi-bit fields sit behind clock gates, one for each group that is written together
  assign gnt_taken      = response_taken & (response_kind == EVENT_GNT);
  assign identity_write = pull_allocate | grant_allocate;
  assign deadline_write = timer_arm;
  assign epoch_write    = opened | grant_allocate | inv_taken | gnt_taken | handoff;
  assign head_write     = pop | (append & ~listed);

  ote_clock_gate u_identity_gate (
    .clock       (clock),
    .enable      (identity_write),
    .scan_en     (scan_en),
    .gated_clock (identity_clock)
  );

  ote_clock_gate u_deadline_gate (
    .clock       (clock),
    .enable      (deadline_write),
    .scan_en     (scan_en),
    .gated_clock (deadline_clock)
  );

  ote_clock_gate u_epoch_gate (
    .clock       (clock),
    .enable      (epoch_write),
    .scan_en     (scan_en),
    .gated_clock (epoch_clock)
  );

  ote_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_write),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  ote_clock_gate u_tail_gate (
    .clock       (clock),
    .enable      (append),
    .scan_en     (scan_en),
    .gated_clock (tail_clock)
  );

  ote_clock_gate u_parked_gate (
    .clock       (clock),
    .enable      (park_taken),
    .scan_en     (scan_en),
    .gated_clock (parked_clock)
  );

  // identity, epoch and deadline
  always_ff @(posedge identity_clock) begin
    extent <= grant_allocate ? grant_extent : pull_extent;
  end

  always_ff @(posedge clock) begin
    if (identity_write | handoff) begin
      grant_side <= grant_allocate | handoff;
    end
  end

  // a REQ that the bank refuses took no context, so its close is not counted as a grant
  always_ff @(posedge clock) begin
    if (identity_write | handoff) begin
      refused <= 1'b0;
    end else if (outcome & outcome_refused) begin
      refused <= 1'b1;
    end
  end

  // A context opened by a REQ writes nothing to the directory until its OP_PART_REQ is granted, so the
  // fences of its extent go back to the bank meanwhile, and for good once it is refused. A context
  // taken over by handoff keeps its list, which may already hold operations, and so does one that fails.
  always_ff @(posedge clock) begin
    if (reset) begin
      ungranted <= 1'b0;
    end else if (grant_allocate) begin
      ungranted <= 1'b1;
    end else if (pull_allocate | handoff | failing | (outcome & (state == TRACK_GRANT_WAIT) & ~outcome_refused)) begin
      ungranted <= 1'b0;
    end
  end

  always_ff @(posedge deadline_clock) begin
    deadline <= grant_side ? grant_deadline : pull_deadline;
  end

  always_ff @(posedge epoch_clock) begin
    if (opened) begin
      epoch <= outcome_epoch;
    end else if (grant_allocate | inv_taken) begin
      epoch <= request_epoch;
    end else if (gnt_taken) begin
      epoch <= response_epoch;
    end else begin
      epoch <= parked_epoch;
    end
  end

  // fence list; an append and a pop can meet in one cycle
  always_ff @(posedge head_clock) begin
    head <= (pop & ~(append & last)) ? action_next : append_node;
  end

  always_ff @(posedge tail_clock) begin
    tail <= append_node;
  end

  // parked REQ, served once the list ahead of it has been released
  always_ff @(posedge parked_clock) begin
    parked_epoch <= request_epoch;
    parked_after <= tail;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      parked_front <= 1'b0;
    end else if (park_taken) begin
      parked_front <= ~listed | (pop & last);
    end else if (handoff) begin
      parked_front <= 1'b0;
    end else if (pop && parked && head == parked_after) begin
      parked_front <= 1'b1;
    end
  end

endmodule
