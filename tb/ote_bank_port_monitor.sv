`timescale 1ns/1ps
module ote_bank_port_monitor
  import ote_pkg::*;
(
  input logic                       clock,
  input logic                       reset,

  // the engine's bank port, its handed-back operation and the decision lane
  input logic                       port_valid,
  input logic                       port_second,
  input bank_op_t                   port_head,
  input bank_op_t                   port_next,
  input logic                       reissue_valid,
  input bank_op_t                   reissue_op,
  input logic                       lane_valid,
  input logic                       lane_fence,
  input logic                       lane_any,
  input logic                       lane_stall,
  input op_kind_t                   lane_kind,
  input logic [EXTENT_BITS-1:0]     lane_extent,
  input logic                       lane_skid_full,

  // bank queues and bank decisions
  input logic [BANKS-1:0]           queue_ready,
  input logic [BANKS-1:0]           queue_valid,
  input logic [BANKS-1:0]           decision_valid,
  input logic [BANKS-1:0]           decision_ready,
  input logic [BANKS-1:0]           engine_want,
  input bank_decision_t [BANKS-1:0] decision,
  input logic [4:0]                 write_credits,

  // host answers at the pins
  input logic                       wresp_done,
  input logic                       rdata_done
);
  import ote_tb_pkg::*;

  localparam int HELD_LIMIT = 1000;

  int      bank;
  bit      reached;
  bit      closed;
  bit      reached_last = 1'b0;
  longint  reached_times = 0;
  longint  reached_cycles = 0;
  longint  stopped_cycles = 0;
  longint  closed_cycles = 0;
  longint  first_reached = -1;
  longint  first_closed = -1;
  longint  held = 0;
  longint  held_from = -1;
  bit      held_reported = 1'b0;
  longint  last_answer = 0;

  // strings are picked by if, because a conditional of two literals pads the shorter one
  function automatic string show_op(bank_op_t op);
    string text;
    text = $sformatf("%s extent %0d (bank %0d)", op.kind.name(), op.extent, op.extent[2:0]);
    if (op.released) text = {text, " handed back"};
    return text;
  endfunction

  function automatic string bank_state(int b);
    string text;
    text = $sformatf("bank %0d queue ", b);
    if (!queue_ready[b]) text = {text, "full"};
    else if (queue_valid[b]) text = {text, "part"};
    else text = {text, "empty"};
    if (decision_valid[b]) begin
      text = {text, $sformatf(", decision %s %s of extent %0d", decision[b].op.kind.name(), decision[b].outcome.name(),
                               decision[b].op.extent)};
      if (!decision_ready[b] && engine_want[b]) text = {text, " waits for the engine"};
      else if (!decision_ready[b]) text = {text, " waits"};
    end
    return text;
  endfunction

  function automatic void snapshot(string what);
    string lane;
    $display("T16 %s at cycle %0d:", what, cycle);
    if (port_second) $display("T16   bank port: %s, then %s", show_op(port_head), show_op(port_next));
    else if (port_valid) $display("T16   bank port: %s", show_op(port_head));
    if (reissue_valid) $display("T16   reissue register: %s", show_op(reissue_op));
    lane = $sformatf("T16   decision lane: %s of extent %0d (bank %0d)", lane_kind.name(), lane_extent, lane_extent[2:0]);
    if (lane_fence) lane = {lane, " fenced"};
    if (lane_fence && !lane_any) lane = {lane, " with no open entry"};
    if (lane_stall) lane = {lane, ", stopped"};
    else lane = {lane, ", moving"};
    if (lane_skid_full) lane = {lane, ", lane input full"};
    $display("%s", lane);
    for (int b = 0; b < BANKS; b++)
      if (!queue_ready[b] || queue_valid[b] || decision_valid[b]) $display("T16   %s", bank_state(b));
    $display("T16   write credits %0d, last host answer at cycle %0d", write_credits, last_answer);
  endfunction

  // The case is the stimulus of the loop, whatever the engine then does with the fence: the port is
  // full and its head, a handed-back operation, waits for its bank's queue, the reissue register is
  // taken, and the lane holds a fence of another bank that finds no open entry. The loop is closed when
  // the lane is stopped on a fence with its input full and the bank of the port's head has a decision
  // waiting for the lane, whatever banks the others hold.
  always_comb begin
    bank    = int'(port_head.extent[2:0]);
    closed  = !reset && port_valid && port_second && port_head.released && port_next.released && !queue_ready[bank]
            && reissue_valid && lane_valid && lane_fence && lane_stall && lane_skid_full
            && decision_valid[bank] && !decision_ready[bank] && engine_want[bank];
    reached = !reset && port_valid && port_second && port_head.released && !queue_ready[bank]
            && reissue_valid && lane_valid && lane_fence && !lane_any && lane_extent[2:0] != port_head.extent[2:0];
  end

  always @(posedge clock) begin
    if (reset) begin
      held = 0;
      reached_last = 1'b0;
    end else begin
      if (wresp_done || rdata_done) last_answer = cycle;
      if (reached && !reached_last) reached_times++;
      reached_last = reached;
      if (reached) begin
        reached_cycles++;
        if (lane_stall) stopped_cycles++;
        if (first_reached < 0) begin
          first_reached = cycle;
          snapshot("case reached");
        end
      end
      if (closed) begin
        closed_cycles++;
        if (first_closed < 0) begin
          first_closed = cycle;
          snapshot("loop closed");
        end
        if (held == 0) held_from = cycle;
        held++;
        if (held == HELD_LIMIT && !held_reported) begin
          held_reported = 1'b1;
          snapshot($sformatf("loop held for %0d cycles from cycle %0d", HELD_LIMIT, held_from));
        end
      end else begin
        held = 0;
      end
    end
  end

  final begin
    string held_text;
    held_text = "";
    if (held_reported) held_text = $sformatf(", held from cycle %0d", held_from);
    $display("T16 monitor: case reached in %0d cycles, %0d times (first %0d), lane stopped in %0d of them, loop closed in %0d cycles (first %0d)%s",
             reached_cycles, reached_times, first_reached, stopped_cycles, closed_cycles, first_closed, held_text);
  end

endmodule

bind muskie_ote ote_bank_port_monitor u_bank_port_monitor (
  .clock          (core_clk),
  .reset          (unit_reset[RESET_XFER]),
  .port_valid     (u_xfer.u_op_skid.out_valid),
  .port_second    (u_xfer.u_op_skid.skid_valid),
  .port_head      (u_xfer.u_op_skid.out_data),
  .port_next      (u_xfer.u_op_skid.skid_data),
  .reissue_valid  (u_xfer.reissue_valid),
  .reissue_op     (u_xfer.reissue_op),
  .lane_valid     (u_xfer.d2_valid),
  .lane_fence     (u_xfer.d2_fence),
  .lane_any       (u_xfer.d2_any),
  .lane_stall     (u_xfer.d2_stall),
  .lane_kind      (u_xfer.d2.kind),
  .lane_extent    (u_xfer.d2.extent),
  .lane_skid_full (u_xfer.u_decision_skid.skid_valid),
  .queue_ready    (u_router.queue_ready),
  .queue_valid    (u_router.bank_op_valid),
  .decision_valid (decision_valid),
  .decision_ready (decision_ready),
  .engine_want    (u_dispatcher.want[2]),
  .decision       (decision),
  .write_credits  (u_router.write_credits),
  .wresp_done     (host_wresp_valid & host_wresp_ready),
  .rdata_done     (host_rdata_valid & host_rdata_ready & host_rdata_last)
);
