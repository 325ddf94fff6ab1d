`timescale 1ns/1ps
module ote_tb_partner (
  input logic core_clk,
  input logic rst_n
);
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  controller brain = new(1);
  cache store = new();
  message outbox[2][$];
  dram_request busy[$];
  longint busy_due[$];
  int dram_latency = 5;
  int dram_jitter = 0;

  message held[$];
  message swallowed[$];
  bit swallow_req[int];
  bit hold_ack[int];
  message acks_held[$];
  int expected_faults = 0;
  longint engine_reset_cycle = -1;
  int outstanding = 0;
  int reads_done = 0;
  int writes_done = 0;
  int lost_requests = 0;
  int lost_timeouts = 0;
  bit lost_by_reset[int];
  bit lost_write_tags[int];
  bit lost_read_tags[int];

  // link reset exchange
  bit ack_pending = 1'b0;
  bit ack_queued = 1'b0;
  bit awaiting_ack = 1'b0;
  int link_resets_answered = 0;
  int responses_dropped = 0;
  bit peer_reset_due = 1'b0;
  message deferred[$];

  // context credits kept back from the engine
  bit hold_credits = 1'b0;
  message credits_held[$];

  function automatic void configure(int identity, int pattern);
    brain = new(identity);
    brain.dir.sweep(pattern);
  endfunction

  function automatic bit idle();
    return brain.idle() && busy.size() == 0 && outbox[0].size() == 0 && outbox[1].size() == 0 && outstanding == 0;
  endfunction

  function automatic void host_write(logic [27:0] addr, int beats);
    operation op;
    op = new(OP_HOST_WRITE, addr, 4'(beats - 1));
    op.serial = muskie_ote_tb.u_scoreboard.new_write(1'b1, addr, beats);
    for (int b = 0; b < beats; b++) op.data.push_back(write_beat(op.serial, addr + 28'(b)));
    issue(op);
  endfunction

  function automatic void host_read(logic [27:0] addr, int beats);
    operation op;
    op = new(OP_HOST_READ, addr, 4'(beats - 1));
    op.serial = muskie_ote_tb.u_scoreboard.new_id();
    issue(op);
  endfunction

  // an RD_REQ with a tag beyond the partner's read slots, which only a partner that breaks its limits sends
  function automatic void read_beyond_slots(logic [27:0] addr, int beats);
    operation op;
    message m;
    int tag;
    op = new(OP_HOST_READ, addr, 4'(beats - 1));
    op.serial = muskie_ote_tb.u_scoreboard.new_id();
    brain.now = cycle;
    op.accept_cycle = cycle;
    muskie_ote_tb.u_scoreboard.partner_op_issued(op, 1'b0, cycle);
    outstanding++;
    tag = READ_REQUEST_LIMIT;
    while (brain.reads_out.exists(tag) || brain.read_late.exists(tag)) tag++;
    m = new(MSG_RD_REQ, op.extent());
    m.tag = 8'(tag);
    m.offset = addr[14:0];
    m.beats = op.beats;
    brain.reads_out[tag] = op;
    brain.read_deadline[tag] = brain.deadline_of(brain.request_timeout);
    brain.send(m);
  endfunction

  // a request the engine must refuse, sent whatever the partner's own directory says
  function automatic void host_forced(bit write, logic [27:0] addr, int beats);
    operation op;
    op = new(write ? OP_HOST_WRITE : OP_HOST_READ, addr, 4'(beats - 1));
    op.forced = 1'b1;
    if (write) begin
      op.serial = muskie_ote_tb.u_scoreboard.new_write(1'b1, addr, beats);
      for (int b = 0; b < beats; b++) op.data.push_back(write_beat(op.serial, addr + 28'(b)));
    end else op.serial = muskie_ote_tb.u_scoreboard.new_id();
    brain.now = cycle;
    op.accept_cycle = cycle;
    muskie_ote_tb.u_scoreboard.partner_op_issued(op, brain.owned(op.extent()), cycle);
    outstanding++;
    brain.forward(op);
  endfunction

  function automatic void issue(operation op);
    brain.now = cycle;
    op.accept_cycle = cycle;
    muskie_ote_tb.u_scoreboard.partner_op_issued(op, brain.owned(op.extent()) || brain.pulls.exists(op.extent()), cycle);
    outstanding++;
    brain.host_request(op);
  endfunction

  function automatic bit pull(int extent);
    brain.now = cycle;
    return brain.start_pull(extent);
  endfunction

  // a message that the engine must drop and count
  function automatic void inject(message m);
    outbox[m.vc()].push_back(m);
  endfunction

  function automatic bit touches_blackhole(message m);
    for (int b = 0; b <= int'(m.beats); b++)
      if (muskie_ote_tb.u_scoreboard.blackhole.exists(m.address() + 28'(b))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit touches_error(logic [27:0] addr, logic [3:0] beats);
    for (int b = 0; b <= int'(beats); b++)
      if (muskie_ote_tb.u_scoreboard.partner_error.exists(addr + 28'(b))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void deliver(message m);
    brain.now = cycle;
    if (m.kind == MSG_LINK_RESET) begin
      expect_true(!ack_pending, "link_reset_once", "a second LINK_RESET before the first was answered");
      expect_true(m.header()[255:4] == '0, "link_reset_fields", $sformatf("%s has fields set", m.describe()));
      brain.link_generation++;
      ack_pending = 1'b1;
      ack_queued = 1'b0;
      return;
    end
    if (m.kind == MSG_LINK_RESET_ACK) begin
      expect_true(awaiting_ack, "link_reset_ack_awaited", "LINK_RESET_ACK from the engine with none awaited");
      awaiting_ack = 1'b0;
      return;
    end

    // responses are dropped until the engine has answered this side's LINK_RESET, and requests after
    // the engine's LINK_RESET wait until its answer has left
    if (awaiting_ack && m.vc() == VC_RESPONSE) begin
      responses_dropped++;
      return;
    end
    if (ack_pending && m.vc() == VC_REQUEST) begin
      deferred.push_back(m);
      return;
    end
    if ((m.kind == MSG_WR_FWD || m.kind == MSG_RD_REQ) && touches_blackhole(m)) begin
      held.push_back(m);
      return;
    end
    // an answer that arrives was not lost by the engine's reset
    if (m.kind == MSG_WR_ACK) lost_write_tags.delete(int'(m.tag));
    if (m.kind == MSG_RD_DATA) lost_read_tags.delete(int'(m.tag));
    if (m.kind == MSG_REQ && swallow_req.exists(int'(m.extent))) begin
      swallowed.push_back(m);
      return;
    end
    brain.receive(m);
  endfunction

  // answers for requests that were held back, after the engine has given up on them
  function automatic void answer_held();
    while (held.size() > 0) begin
      message q;
      message a;
      q = held.pop_front();
      a = new(q.kind == MSG_WR_FWD ? MSG_WR_ACK : MSG_RD_DATA, int'(q.extent));
      a.tag = q.tag;
      a.offset = q.offset;
      a.beats = q.beats;
      if (q.kind == MSG_RD_REQ)
        for (int b = 0; b <= int'(q.beats); b++) a.data.push_back(store.read(q.address() + 28'(b)));
      outbox[VC_RESPONSE].push_back(a);
    end
  endfunction

  function automatic void release_acks();
    hold_ack.delete();
    while (acks_held.size() > 0) outbox[VC_RESPONSE].push_back(acks_held.pop_front());
  endfunction

  function automatic void release_ack(int extent);
    message kept[$];
    hold_ack.delete(extent);
    foreach (acks_held[i]) begin
      if (int'(acks_held[i].extent) == extent) outbox[VC_RESPONSE].push_back(acks_held[i]);
      else kept.push_back(acks_held[i]);
    end
    acks_held = kept;
  endfunction

  function automatic bit queued(logic [3:0] kind, int tag);
    foreach (outbox[VC_REQUEST][i])
      if (outbox[VC_REQUEST][i].kind == kind && int'(outbox[VC_REQUEST][i].tag) == tag) return 1'b1;
    return 1'b0;
  endfunction

  // the LINK_RESET_ACK has left, so the requests held behind the LINK_RESET are taken
  function automatic void link_reset_ack_sent();
    message later[$];
    ack_pending = 1'b0;
    link_resets_answered++;
    later = deferred;
    deferred.delete();
    foreach (later[i]) deliver(later[i]);
  endfunction

  // after this side's own reset, its first request message
  function automatic void send_link_reset();
    message m;
    m = new(MSG_LINK_RESET, 0);
    outbox[VC_REQUEST].push_front(m);
    awaiting_ack = 1'b1;
  endfunction

  // The engine was reset and this side serves on. Only what was on the wire towards the engine is lost,
  // and its answers to the engine's earlier requests still leave, ahead of the LINK_RESET_ACK.
  function automatic void engine_reset();
    engine_reset_cycle = cycle;
    peer_reset_due = 1'b1;
    foreach (brain.writes_out[tag]) begin
      muskie_ote_tb.u_scoreboard.partner_op_either(brain.writes_out[tag]);
      if (!queued(MSG_WR_FWD, tag)) begin
        lost_by_reset[brain.writes_out[tag].serial] = 1'b1;
        lost_write_tags[tag] = 1'b1;
        lost_requests++;
      end
    end
    foreach (brain.reads_out[tag]) begin
      muskie_ote_tb.u_scoreboard.partner_op_either(brain.reads_out[tag]);
      if (!queued(MSG_RD_REQ, tag)) begin
        lost_by_reset[brain.reads_out[tag].serial] = 1'b1;
        lost_read_tags[tag] = 1'b1;
        lost_requests++;
      end
    end
    foreach (brain.waiting[i]) muskie_ote_tb.u_scoreboard.partner_op_either(brain.waiting[i]);
    $display("engine reset at cycle %0d: partner has %0d WR_FWD and %0d RD_REQ outstanding, %0d answers queued",
             cycle, brain.writes_out.size(), brain.reads_out.size(), outbox[VC_RESPONSE].size());
  endfunction

  // firmware writes PARTNER_RESET here and resolves each failed transfer against its entry as it stands
  function automatic void partner_reset_written(output int failed[$]);
    failed.delete();
    brain.now = cycle;
    brain.partner_reset_written(failed);
    foreach (failed[i]) begin
      entry_t e;
      e = brain.dir.get(failed[i]);
      e.state = STATE_STABLE;
      e.inflight = '0;
      brain.dir.set(failed[i], e);
      brain.resolve(failed[i]);
    end
    lost_write_tags.delete();
    lost_read_tags.delete();
    awaiting_ack = 1'b0;
    peer_reset_due = 1'b0;
  endfunction

  // firmware here agrees on an extent with the engine's firmware and frees its open pull entry or grant
  // context, stuck or failed, against the rewritten entry
  function automatic void settle(int extent, int owner, int epoch);
    entry_t e;
    e = '0;
    e.state = STATE_STABLE;
    e.owner = 1'(owner);
    e.epoch = 8'(epoch);
    brain.now = cycle;
    brain.hold_grant.delete(extent);
    brain.hold_inv.delete(extent);
    brain.drop_ack.delete(extent);
    brain.dir.set(extent, e);
    brain.resolve(extent);
  endfunction

  // an INV that hold_inv kept back when its GNT arrived leaves now
  function automatic void send_held_inv(int extent);
    message m;
    brain.hold_inv.delete(extent);
    if (!brain.pulls.exists(extent) || brain.pulls[extent].phase != PULL_INV_SENT) return;
    m = new(MSG_INV, extent);
    m.epoch = brain.pulls[extent].epoch + 8'd1;
    brain.send(m);
  endfunction

  function automatic void release_credits();
    hold_credits = 1'b0;
    while (credits_held.size() > 0) outbox[VC_RESPONSE].push_back(credits_held.pop_front());
  endfunction

  // the partner controller is reset alone and its firmware copies the engine's entries back
  function automatic void reset_controller(directory entries);
    controller old;
    old = brain;
    brain = new(old.identity);
    brain.migrate_enable = old.migrate_enable;
    brain.migrate_threshold = old.migrate_threshold;
    brain.pull_timeout = old.pull_timeout;
    brain.grant_timeout = old.grant_timeout;
    brain.request_timeout = old.request_timeout;
    for (int x = 0; x < EXTENTS; x++) begin
      entry_t e;
      e = entries.get(x);
      e.inflight = '0;
      e.fwd_count = '0;
      brain.dir.set(x, e);
    end
    busy.delete();
    busy_due.delete();
    outbox[0].delete();
    outbox[1].delete();
    held.delete();
    swallowed.delete();
    acks_held.delete();
    credits_held.delete();
    deferred.delete();
    ack_pending = 1'b0;
    ack_queued = 1'b0;
    awaiting_ack = 1'b0;
    lost_by_reset.delete();
    lost_write_tags.delete();
    lost_read_tags.delete();
    outstanding = 0;
    muskie_ote_tb.u_scoreboard.partner_ops_lost();
  endfunction

  always @(posedge core_clk) begin
    brain.tick(cycle);

    // local DRAM, in order
    while (brain.dram_out.size() > 0) begin
      longint due;
      due = cycle + dram_latency + (dram_jitter > 0 ? $urandom_range(0, dram_jitter) : 0);
      if (busy_due.size() > 0 && busy_due[busy_due.size() - 1] > due) due = busy_due[busy_due.size() - 1];
      busy.push_back(brain.dram_out.pop_front());
      busy_due.push_back(due);
    end
    while (busy.size() > 0 && busy_due[0] <= cycle) begin
      dram_request r;
      logic [255:0] data[$];
      bit err;
      r = busy.pop_front();
      void'(busy_due.pop_front());
      data.delete();
      err = 1'b0;
      if (r.invalidate) store.invalidate(r.extent);
      else if (r.write) begin
        for (int b = 0; b <= int'(r.beats); b++) store.write(r.addr + 28'(b), r.data[b]);
        err = touches_error(r.addr, r.beats);
      end else begin
        for (int b = 0; b <= int'(r.beats); b++) data.push_back(store.read(r.addr + 28'(b)));
        err = touches_error(r.addr, r.beats);
      end
      brain.dram_complete(r, err, data);
    end

    // host completions
    while (brain.done.size() > 0) begin
      completion c;
      c = brain.done.pop_front();
      outstanding--;
      if (c.op.is_write()) writes_done++;
      else reads_done++;
      if (lost_by_reset.exists(c.op.serial)) begin
        lost_by_reset.delete(c.op.serial);
        if (c.err) lost_timeouts++;
        else expect_true(cycle < engine_reset_cycle + 40, "partner_request_lost",
                         "a request lost by the engine's reset was answered");
      end
      muskie_ote_tb.u_scoreboard.partner_op_done(c.op, c.err, c.data, cycle);
    end

    // the answers of requests lost by the engine's reset never come, so their tags are freed at the timeout
    foreach (lost_write_tags[tag]) if (brain.write_late.exists(tag)) begin
      brain.write_late.delete(tag);
      lost_write_tags.delete(tag);
    end
    foreach (lost_read_tags[tag]) if (brain.read_late.exists(tag)) begin
      brain.read_late.delete(tag);
      lost_read_tags.delete(tag);
    end

    while (brain.faults.size() > 0) begin
      string f;
      f = brain.faults.pop_front();
      if (expected_faults > 0) expected_faults--;
      else fail_check("partner_protocol", f);
    end

    for (int v = 0; v < 2; v++)
      while (brain.tx[v].size() > 0) begin
        message m;
        m = brain.tx[v].pop_front();
        if (m.kind == MSG_ACK && hold_ack.exists(int'(m.extent))) acks_held.push_back(m);
        else if (m.kind == MSG_CTX_CREDIT && hold_credits) credits_held.push_back(m);
        else outbox[v].push_back(m);
      end

    // the answer to the engine's LINK_RESET follows every answer to the requests before it
    if (ack_pending && !ack_queued && brain.earlier_answered() && acks_held.size() == 0 &&
        credits_held.size() == 0) begin
      message m;
      m = new(MSG_LINK_RESET_ACK, 0);
      outbox[VC_RESPONSE].push_back(m);
      ack_queued = 1'b1;
    end
  end
endmodule
