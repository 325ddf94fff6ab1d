  // partner pulls, partner requests and host writes followed through a stall, each with the cycle of
  // its answer
  int watch_pulls[$];
  int watch_partner[$];
  host_command watch_host[$];
  longint watch_start = 0;
  longint pull_started[int];
  longint pull_granted[int];
  longint pull_closed[int];
  longint partner_started[int];
  longint partner_done[int];
  longint host_done[int];

  function automatic void watch_clear();
    watch_pulls.delete();
    watch_partner.delete();
    watch_host.delete();
    pull_started.delete();
    pull_granted.delete();
    pull_closed.delete();
    partner_started.delete();
    partner_done.delete();
    host_done.delete();
  endfunction

  function automatic void watch_pull(int x);
    expect_true(u_partner.pull(x), "partner_pull_started", $sformatf("the partner could not pull extent %0d", x));
    watch_pulls.push_back(x);
    pull_started[x] = cycle;
  endfunction

  function automatic int watch_partner_write(logic [27:0] addr, int beats);
    u_partner.host_write(addr, beats);
    watch_partner.push_back(u_scoreboard.next_serial - 1);
    partner_started[u_scoreboard.next_serial - 1] = cycle;
    return u_scoreboard.next_serial - 1;
  endfunction

  function automatic int watch_partner_read(logic [27:0] addr, int beats);
    u_partner.host_read(addr, beats);
    watch_partner.push_back(u_scoreboard.next_serial - 1);
    partner_started[u_scoreboard.next_serial - 1] = cycle;
    return u_scoreboard.next_serial - 1;
  endfunction

  function automatic host_command watch_write(logic [27:0] addr, int beats);
    host_command c;
    c = command(1, addr, beats);
    u_host.push(c);
    watch_host.push_back(c);
    return c;
  endfunction

  function automatic bit write_answered(host_command c);
    return u_scoreboard.writes.exists(c.serial) && u_scoreboard.writes[c.serial].resp >= 0;
  endfunction

  task automatic watch(input int limit);
    watch_start = cycle;
    u_dram.b_wait_longest = u_dram.b_wait;
    for (int i = 0; i < limit; i++) begin
      bit open;
      @(posedge core_clk);
      open = 1'b0;
      foreach (watch_pulls[k]) begin
        int x;
        x = watch_pulls[k];
        if (!pull_granted.exists(x) &&
            (!u_partner.brain.pulls.exists(x) || u_partner.brain.pulls[x].phase != PULL_REQ_SENT))
          pull_granted[x] = cycle;
        if (!pull_closed.exists(x) && !u_partner.brain.pulls.exists(x)) pull_closed[x] = cycle;
        if (!pull_closed.exists(x)) open = 1'b1;
      end
      foreach (watch_partner[k]) begin
        int s;
        s = watch_partner[k];
        if (!partner_done.exists(s) && !u_scoreboard.partner_expect.exists(s)) partner_done[s] = cycle;
        if (!partner_done.exists(s)) open = 1'b1;
      end
      foreach (watch_host[k]) begin
        host_command c;
        c = watch_host[k];
        if (!host_done.exists(c.serial) && write_answered(c)) host_done[c.serial] = cycle;
        if (!host_done.exists(c.serial)) open = 1'b1;
      end
      if (!open) break;
    end
  endtask

  // the partner's pulls get their GNT and complete
  function automatic void judge_pulls(string prefix, string what, int limit);
    foreach (watch_pulls[k]) begin
      int x;
      x = watch_pulls[k];
      expect_true(pull_granted.exists(x) && pull_granted[x] - pull_started[x] <= limit, {prefix, "_grant"},
                  $sformatf("no GNT for extent %0d within %0d cycles of the partner's REQ while %s", x, limit, what));
      expect_true(pull_closed.exists(x) && pull_closed[x] - pull_started[x] <= limit, {prefix, "_transfer"},
                  $sformatf("the partner's pull of extent %0d (INV, invalidate command, ACK) did not complete within %0d cycles while %s",
                            x, limit, what));
    end
  endfunction

  function automatic void judge_partner(string prefix, string what, int limit);
    foreach (watch_partner[k]) begin
      int s;
      string request;
      string answer;
      string name;
      s = watch_partner[k];
      if (u_scoreboard.writes.exists(s)) begin
        request = "WR_FWD";
        answer = "WR_ACK";
        name = {prefix, "_partner_write"};
      end else begin
        request = "RD_REQ";
        answer = "RD_DATA";
        name = {prefix, "_partner_read"};
      end
      expect_true(partner_done.exists(s) && partner_done[s] - partner_started[s] <= limit, name,
                  $sformatf("the partner's %s to an extent owned here got no %s within %0d cycles while %s", request,
                            answer, limit, what));
    end
  endfunction

  function automatic int accepted_count(ref host_command list[$]);
    int n;
    n = 0;
    foreach (list[i]) if (list[i].accept_cycle >= 0) n++;
    return n;
  endfunction

  // Forty reads of one owned extent wait at a stalled read path, with host_rdata_ready low so that their
  // R beats wait for the host, or with dram_arready low. The bank's other decisions, the partner's
  // requests and transfers, the write path and dram_bready must go on.
  task automatic local_read_stall(input bit address_stall);
    string prefix;
    string what;
    int x;
    int y;
    int target;
    int same_bank;
    int held;
    int others[$];
    int answered;
    host_command commands[$];
    host_command early;
    host_command bank_write;
    x = 1002;
    y = address_stall ? 1042 : 1010;
    target = 1018;
    same_bank = 1026;
    held = 1034;
    for (int e = 1000; e < 1032 && others.size() < 10; e += 2) if (e % 8 != 2) others.push_back(e);
    prefix = "read_stall";
    what = "host_rdata_ready is low";
    if (address_stall) begin
      prefix = "arready_stall";
      what = "dram_arready is low";
    end

    // a write of the same bank whose B arrives once the reads wait
    u_dram.hold_b_extent[held] = 1'b1;
    early = command(1, at(held, 0), 1);
    u_host.push(early);
    for (int i = 0; i < 200 && u_dram.writes_outstanding(held) == 0; i++) @(posedge core_clk);
    wait_cycles(20);

    if (address_stall) u_dram.ar_ready_pct = 0;
    else u_host.rdata_stall = 1'b1;
    for (int i = 0; i < 40; i++) begin
      host_command c;
      c = command(0, at(x, 16 * (i % 8)), i % 2 == 0 ? 1 : 16);
      u_host.push(c);
      commands.push_back(c);
    end
    wait_cycles(300);

    // the partner's requests first, then the B of the earlier write and more host writes
    watch_clear();
    watch_pull(y);
    void'(watch_partner_write(at(target, 16), 4));
    if (!address_stall) void'(watch_partner_read(at(target, 48), 2));
    wait_cycles(100);
    u_dram.hold_b_extent.delete(held);
    watch_host.push_back(early);
    foreach (others[i]) commands.push_back(watch_write(at(others[i], 16 * (i % 8) + 1), 1));
    bank_write = watch_write(at(same_bank, 0), 2);
    commands.push_back(bank_write);
    watch(4000);

    expect_true(host_done.exists(early.serial) && host_done[early.serial] - watch_start <= 1000, {prefix, "_write_response"},
                $sformatf("a write to bank %0d was not answered within 1,000 cycles of the release of its DRAM B while %s",
                          held % 8, what));
    expect_true(u_dram.b_wait_longest < 1000, {prefix, "_bready"},
                $sformatf("dram_bready low for %0d cycles with dram_bvalid high while %s", u_dram.b_wait_longest, what));
    judge_pulls(prefix, what, 4000);
    judge_partner(prefix, what, 4000);
    answered = 0;
    foreach (others[i]) if (host_done.exists(commands[40 + i].serial) && host_done[commands[40 + i].serial] - watch_start <= 1500)
      answered++;
    expect_true(answered == others.size(), {prefix, "_other_banks"},
                $sformatf("%0d of %0d host writes to other banks answered within 1,500 cycles while %s", answered,
                          others.size(), what));
    expect_true(host_done.exists(bank_write.serial), {prefix, "_same_bank_write"},
                $sformatf("a host write to extent %0d of the stalled reads' bank %0d not answered within 4,000 cycles while %s",
                          same_bank, x % 8, what));
    expect_true(accepted_count(commands) == commands.size(), {prefix, "_commands_accepted"},
                $sformatf("%0d of %0d host commands accepted while %s, with %0d outstanding", accepted_count(commands),
                          commands.size(), what, u_scoreboard.by_tag.size()));

    u_dram.ar_ready_pct = 100;
    u_host.rdata_stall = 1'b0;
    wait_quiet(8000, {prefix, " drained"});
  endtask

  // Sixty writes of one owned extent wait for host_wresp_ready. The partner's pull of an extent of
  // another bank, its WR_FWD and RD_REQ, later host commands and dram_bready must go on.
  task automatic response_stall();
    string what;
    host_command commands[$];
    what = "host_wresp_ready is low";
    u_host.wresp_stall = 1'b1;
    for (int i = 0; i < 60; i++) begin
      host_command c;
      c = command(1, at(1002, i % 128), 1);
      u_host.push(c);
      commands.push_back(c);
    end
    wait_cycles(300);

    watch_clear();
    watch_pull(1052);
    void'(watch_partner_write(at(1054, 0), 4));
    void'(watch_partner_read(at(1054, 32), 2));
    watch(4000);
    judge_pulls("response_stall", what, 4000);
    judge_partner("response_stall", what, 4000);
    expect_true(u_dram.b_wait_longest < 1000, "response_stall_bready",
                $sformatf("dram_bready low for %0d cycles with dram_bvalid high while %s", u_dram.b_wait_longest, what));
    expect_true(accepted_count(commands) == commands.size(), "response_stall_commands_accepted",
                $sformatf("%0d of %0d host writes accepted while %s, with %0d outstanding", accepted_count(commands),
                          commands.size(), what, u_scoreboard.by_tag.size()));

    u_host.wresp_stall = 1'b0;
    wait_quiet(8000, "response stall drained");
  endtask

  // Forty remote reads hold every read slot, and the rest wait for one, while host_rdata_ready is low.
  // A host write then starts the pull of another remote extent, whose REQ, transfer and fenced writes
  // must not wait for the host.
  task automatic remote_read_stall();
    string what;
    int z;
    int remote[$];
    int sent;
    longint req_cycle;
    longint pulled_cycle;
    host_command writes[$];
    what = "host_rdata_ready is low and every read slot is held";
    z = 1151;
    extents_of(remote, 1101, 8, 2);
    u_host.rdata_stall = 1'b1;
    sent = u_scoreboard.count_reads_remote;
    for (int i = 0; i < 40; i++) issue(0, at(remote[i % 8], 16 * (i / 8) + 2), 2);
    wait_cycles(400);
    sent = u_scoreboard.count_reads_remote - sent;
    // the host port's output registers can take the data of a read or two, which frees their slots
    expect_true(sent >= READ_REQUEST_LIMIT && sent < 40, "remote_stall_slots_held",
                $sformatf("%0d of 40 remote reads sent as RD_REQ while the host takes no read data, expected every one of the %0d read slots taken and the rest waiting",
                          sent, READ_REQUEST_LIMIT));

    csr_write(REG_MIGRATE_THRESHOLD, 32'd1);
    u_scoreboard.migrate_threshold = 1;
    set_migrate(1'b1);
    watch_clear();
    for (int i = 0; i < 4; i++) writes.push_back(watch_write(at(z, 16 * i), 1));
    req_cycle = -1;
    pulled_cycle = -1;
    for (int i = 0; i < 4000 && writes[0].accept_cycle < 0; i++) @(posedge core_clk);
    watch_start = cycle;
    for (int i = 0; i < 4000; i++) begin
      @(posedge core_clk);
      if (req_cycle < 0 && (u_scoreboard.pull_phase.exists(z) || u_scoreboard.engine_owns(z))) req_cycle = cycle;
      if (pulled_cycle < 0 && u_scoreboard.engine_owns(z) && !u_scoreboard.pull_phase.exists(z)) pulled_cycle = cycle;
      foreach (writes[k]) if (!host_done.exists(writes[k].serial) && write_answered(writes[k])) host_done[writes[k].serial] = cycle;
      if (pulled_cycle >= 0 && host_done.size() == writes.size()) break;
    end
    expect_true(req_cycle >= 0, "remote_stall_req",
                $sformatf("no REQ for extent %0d within 4,000 cycles of the write that reached MIGRATE_THRESHOLD while %s",
                          z, what));
    expect_true(pulled_cycle >= 0, "remote_stall_pull",
                $sformatf("the pull of extent %0d did not complete within 4,000 cycles while %s", z, what));
    expect_true(host_done.size() == writes.size(), "remote_stall_fenced_writes",
                $sformatf("%0d of %0d host writes to extent %0d answered within 4,000 cycles while %s", host_done.size(),
                          writes.size(), z, what));

    u_host.rdata_stall = 1'b0;
    wait_quiet(8000, "remote read stall drained");
    set_migrate(1'b0);
    csr_write(REG_MIGRATE_THRESHOLD, 32'd0);
    u_scoreboard.migrate_threshold = 0;
  endtask

  // An owned extent's entry takes a double-bit error while four host writes of it are unanswered, at
  // DRAM with B held or, with queued set, in the write queue behind a write table full of other IDs'
  // writes whose B is held. Firmware repairs the entry with inflight 0, the only count it can know, and
  // the partner pulls the extent. The GNT must wait for the four writes, and the invalidate command must
  // follow them on AW.
  task automatic repaired_grant(input bit queued);
    string what;
    string prefix;
    int x;
    int fill[$];
    int answered_early;
    int at_grant;
    longint req_cycle;
    longint gnt_cycle;
    longint release_cycle;
    longint closed_cycle;
    host_command writes[$];
    entry_t e;
    logic [31:0] raw;
    x = queued ? 1210 : 1202;
    prefix = "repair";
    what = "four writes of the extent at DRAM";
    if (queued) begin
      prefix = "repair_queued";
      what = "four writes of the extent in the write queue";
    end
    if (queued) begin
      extents_of(fill, 1300, 8, 2);
      foreach (fill[i]) u_dram.hold_b_extent[fill[i]] = 1'b1;
      for (int i = 0; i < 32; i++) issue(1, at(fill[i % 8], 16 * (i / 8)), 1);
      wait_cycles(200);
    end else u_dram.hold_b_extent[x] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      host_command c;
      c = command(1, at(x, 16 * i + 2), 1);
      u_host.push(c);
      writes.push_back(c);
    end
    wait_cycles(150);
    if (queued) $display("%s: %0d of 4 writes of extent %0d at DRAM behind %0d writes of other IDs with B held", prefix,
                         u_dram.writes_outstanding(x), x, dram_writes_waiting());
    else expect_true(accepted_count(writes) == 4 && u_dram.writes_outstanding(x) == 4, {prefix, "_setup"},
                     $sformatf("%0d of 4 writes of extent %0d accepted, %0d at DRAM", accepted_count(writes), x,
                               u_dram.writes_outstanding(x)));

    // the soft error and the firmware repair
    inject(x, 32'h3 << 8);
    dir_write(x, stable(0, 0));
    csr_write(REG_ECC_STATUS, 32'h3);
    csr_write(REG_IRQ_STATUS, 32'h1F);

    u_dram.write_log.delete();
    u_dram.log_writes = 1'b1;
    answered_early = u_dram.answered(x);
    expect_true(u_partner.pull(x), "partner_pull_started", $sformatf("the partner could not pull extent %0d", x));
    req_cycle = cycle;
    gnt_cycle = -1;
    closed_cycle = -1;
    at_grant = 0;
    release_cycle = cycle + 400;
    for (int i = 0; i < 4400; i++) begin
      @(posedge core_clk);
      if (cycle == release_cycle) u_dram.hold_b_extent.delete();
      if (gnt_cycle < 0 && u_scoreboard.grant_cycle.exists(x) && u_scoreboard.grant_cycle[x] >= req_cycle) begin
        gnt_cycle = u_scoreboard.grant_cycle[x];
        at_grant = u_dram.answered(x) - answered_early;
      end
      if (closed_cycle < 0 && !u_partner.brain.pulls.exists(x)) closed_cycle = cycle;
      if (closed_cycle >= 0 && cycle > release_cycle) break;
    end
    u_dram.hold_b_extent.delete();
    expect_true(gnt_cycle < 0 || at_grant == 4, {prefix, "_grant_after_writes"},
                $sformatf("GNT for extent %0d left %0d cycles after the REQ with %0d of its 4 earlier writes answered by DRAM (%s, entry repaired with inflight 0)",
                          x, gnt_cycle - req_cycle, at_grant, what));
    expect_true(gnt_cycle >= 0, {prefix, "_grant"},
                $sformatf("no GNT for extent %0d within 4,000 cycles of the release of its write responses (%s)", x, what));
    expect_true(closed_cycle >= 0, {prefix, "_transfer"},
                $sformatf("the partner's pull of extent %0d did not complete within 4,000 cycles of the release of its write responses (%s)",
                          x, what));

    // the invalidate command against the writes of its extent on AW
    begin
      int command_at;
      int data_after;
      command_at = -1;
      data_after = 0;
      foreach (u_dram.write_log[i]) begin
        axi_burst w;
        w = u_dram.write_log[i];
        if (w.extent() != x) continue;
        if (w.command && command_at < 0) command_at = i;
        else if (!w.command && command_at >= 0) data_after++;
      end
      expect_true(data_after == 0, {prefix, "_invalidate_order"},
                  $sformatf("%0d DRAM writes of extent %0d on AW after its invalidate command (%s)", data_after, x, what));
    end
    u_dram.log_writes = 1'b0;
    wait_quiet(6000, {prefix, " drained"});

    // inflight of the repaired entry is left out, since firmware wrote it under the writes
    void'(u_scoreboard.mirror.access(x));
    dir_read(x, e, raw);
    expect_true(e.state == STATE_STABLE && e.owner == 1'b1 && e.epoch == 8'd1, {prefix, "_entry"},
                $sformatf("entry of extent %0d after the pull: state %0d owner %0d epoch %0d, expected STABLE at the partner at epoch 1",
                          x, e.state, e.owner, e.epoch));
  endtask

  // The entry of a failed transfer is rewritten and resolved while the host writes line L again. Fenced
  // in the failed entry are nine writes to other lines and then a 16-beat write to L, and the later write
  // must stay. kind 0 is a pull that waited for GNT, resolved to the partner at epoch e; kind 1 a pull
  // that waited for ACK, resolved here at e + 1; kind 2 a grant context that waited for INV,
  // resolved here at e. With after clear the write comes between DIR_CMD 2 and XFER_RESOLVE, else just
  // after XFER_RESOLVE. A nonzero crossing moves the case to an extent of crossing's bank, whose bank
  // decides two host reads of crossing just before the write, so that the write is not the bank's next
  // operation after the entry's own.
  task automatic resolve_order(input int kind, input bit after, output int x, input int crossing = 0);
    string what;
    logic [27:0] line;
    entry_t resolved;
    host_command first;
    host_command second;
    int stale;
    string found;
    string rule;
    rule = "resolve_pull_write_order";
    if (kind == 2) rule = "resolve_grant_write_order";
    case (kind)
      0: begin
        x = after ? 1405 : 1401;
        what = "pull failed waiting for GNT, resolved to the partner";
      end
      1: begin
        x = after ? 1403 : 1407;
        what = "pull failed waiting for ACK, resolved here";
      end
      default: begin
        x = after ? 1412 : 1404;
        what = "grant context failed waiting for INV, resolved here";
      end
    endcase
    if (crossing != 0) begin
      x = crossing + 8 * (kind + 1);
      rule = {rule, "_crossing"};
    end
    line = at(x, 48);
    if (after) what = {what, ", line written just after XFER_RESOLVE"};
    else what = {what, ", line written between DIR_CMD 2 and XFER_RESOLVE"};
    if (crossing != 0) what = $sformatf("%s, after two reads of extent %0d of the same bank", what, crossing);
    clear_irq();

    // the transfer and its fenced writes
    if (kind < 2) begin
      if (kind == 0) u_partner.swallow_req[x] = 1'b1;
      else u_partner.brain.drop_ack[x] = 1'b1;
      set_migrate(1'b1);
      issue(1, at(x, 16 * 7), 1);
      for (int i = 0; i < 1000 && !(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == (kind == 0 ? 1 : 3)); i++)
        @(posedge core_clk);
      set_migrate(1'b0);
    end else begin
      u_partner.brain.hold_inv[x] = 1'b1;
      void'(u_partner.pull(x));
      for (int i = 0; i < 1000 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] == 2); i++)
        @(posedge core_clk);
    end
    for (int i = 0; i < 9; i++) issue(1, at(x, 16 * (i % 3 + (i % 6 < 3 ? 0 : 4)) + i), 1);
    first = command(1, line, 16);
    u_host.push(first);
    for (int i = 0; i < 1500 && !csr_irq; i++) @(posedge core_clk);
    expect_true(csr_irq && first.accept_cycle >= 0, "resolve_transfer_failed",
                $sformatf("%s: csr_irq %0d, the fenced write accepted in cycle %0d", what, csr_irq, first.accept_cycle));
    extra_timeouts++;

    // firmware rewrites the entry and resolves the extent, and the host writes the line again
    resolved = kind == 0 ? stable(1, 0) : kind == 1 ? stable(0, 1) : stable(0, 0);
    dir_write(x, resolved);
    second = command(1, line, 16);
    if (!after) begin
      if (crossing != 0) begin
        issue(0, at(crossing, 16 * kind + 5), 1);
        issue(0, at(crossing, 16 * kind + 37), 1);
        wait_cycles(40);
      end
      u_host.push(second);
      for (int i = 0; i < 200 && second.accept_cycle < 0; i++) @(posedge core_clk);
      wait_cycles(30);
    end
    csr_write(REG_XFER_RESOLVE, 32'(x));
    if (kind < 2) begin
      u_scoreboard.pull_resolved(x);
      extra_pulls++;
      if (kind == 0) begin
        message m;
        m = new(MSG_CTX_CREDIT, x);
        m.credits = 8'd1;
        u_partner.inject(m);
      end
    end else begin
      u_scoreboard.grant_resolved(x, cycle);
      extra_grants++;
      u_partner.brain.dir.set(x, resolved);
      u_partner.brain.hold_inv.delete(x);
      u_partner.brain.resolve(x);
    end
    if (after) u_host.push(second);
    u_partner.swallow_req.delete();
    u_partner.brain.drop_ack.delete();
    wait_quiet(4000, what);
    clear_irq();

    // the line where the owner keeps it
    stale = 0;
    found = "";
    for (int b = 0; b < 16; b++) begin
      logic [27:0] a;
      logic [255:0] value;
      a = line + 28'(b);
      if (!u_dram.store.peek(a, value))
        if (!u_partner.store.peek(a, value))
          value = shared_store().read(a);
      if (value != write_beat(second.serial, a)) begin
        if (stale == 0) found = show_beat(value);
        stale++;
      end
    end
    expect_true(stale == 0, rule,
                $sformatf("%s: %0d of 16 beats of line %h end with %s, not with write %0d, accepted in cycle %0d after the fenced write %0d of cycle %0d",
                          what, stale, line, found, second.serial, second.accept_cycle, first.serial, first.accept_cycle));
  endtask

  task automatic port_bring_up();
    bring_up(0, 2);
    enable();
    for (int i = 0; i < 500 && (u_scoreboard.dropping || u_partner.awaiting_ack); i++) @(posedge core_clk);
  endtask

  task automatic backpressure_cases(output int touched[$]);
    local_read_stall(1'b0);
    local_read_stall(1'b1);
    response_stall();
    remote_read_stall();
    extents_of(touched, 1000, 28, 2);
    extents_of(touched, 1101, 8, 2);
    touched.push_back(1151);
  endtask

  task automatic recovery_order_cases(output int touched[$]);
    repaired_grant(1'b0);
    repaired_grant(1'b1);
    configure(1, 1'b0, 1, 1, 0);
    for (int kind = 0; kind < 3; kind++)
      for (int late = 0; late < 2; late++) begin
        int x;
        resolve_order(kind, late == 1, x);
        touched.push_back(x);
      end
    for (int kind = 0; kind < 2; kind++) begin
      int x;
      resolve_order(kind, 1'b0, x, 1411);
      touched.push_back(x);
    end
    touched.push_back(1411);
    extents_of(touched, 1300, 8, 2);
  endtask

  // back-pressure from the host and from the DRAM read port
  task automatic run_backpressure(output int touched[$]);
    max_cycles = 60000;
    port_bring_up();
    backpressure_cases(touched);
  endtask

  // write order across repairs and resolutions of failed transfers
  task automatic run_recovery_order(output int touched[$]);
    max_cycles = 40000;
    port_bring_up();
    recovery_order_cases(touched);
  endtask

  task automatic run_backpressure_recovery(output int touched[$]);
    int more[$];
    max_cycles = cycle + 90000;
    port_bring_up();
    backpressure_cases(touched);
    recovery_order_cases(more);
    foreach (more[i]) touched.push_back(more[i]);
  endtask

  // Bounds of the stall checks, in cycles. Alone and without a stall, a partner's RD_REQ is answered at
  // the partner 31 cycles after it is sent for one beat and 47 for 16 beats. Sent together, the last of
  // three waits for up to 35 flits of the others and for their response credits, so about 100 cycles.
  // The transfer bound leaves room for every step of a pull (REQ, GNT, INV, invalidate command, ACK)
  // and for the release of its fenced writes, each some tens of cycles at the bench's link and DRAM
  // latencies.
  localparam int STALL_READ_BOUND = 200;
  localparam int STALL_REQ_BOUND = 200;
  localparam int STALL_TRANSFER_BOUND = 1000;

  // Forty 16-beat reads of owned extent x wait for host_rdata_ready, which is low from before the first of
  // them. The partner then reads owned extents of the same bank and of another, and each RD_DATA must leave
  // as it does without the stall. The same reads are first sent with the host taking its data, for
  // reference.
  task automatic stall_partner_read();
    int x;
    logic [27:0] reads[$];
    int sizes[$];
    longint unstalled[$];
    x = 7002;
    reads = '{at(7010, 32), at(7004, 16), at(7018, 48)};
    sizes = '{1, 16, 9};
    configure(0, 1'b0, 0, 0, 0);

    foreach (reads[i]) begin
      watch_clear();
      void'(watch_partner_read(reads[i], sizes[i]));
      watch(STALL_READ_BOUND + 200);
      unstalled.push_back(partner_done.exists(watch_partner[0]) ? partner_done[watch_partner[0]] - partner_started[watch_partner[0]] : -1);
    end
    wait_quiet(2000, "partner reads without a stall");

    u_host.rdata_stall = 1'b1;
    for (int i = 0; i < 40; i++) issue(0, at(x, 16 * i), 16);
    wait_cycles(300);
    watch_clear();
    foreach (reads[i]) void'(watch_partner_read(reads[i] + 28'(64), sizes[i]));
    watch(STALL_READ_BOUND + 200);
    foreach (watch_partner[k]) begin
      int s;
      longint latency;
      s = watch_partner[k];
      latency = partner_done.exists(s) ? partner_done[s] - partner_started[s] : -1;
      $display("stall_partner_read: %0d-beat RD_REQ of extent %0d answered in %0d cycles, %0d without the stall", sizes[k],
               int'(reads[k][27:15]), latency, unstalled[k]);
      expect_true(latency >= 0 && latency <= STALL_READ_BOUND, "stall_partner_read",
                  $sformatf("the partner's %0d-beat RD_REQ of owned extent %0d (bank %0d) got no RD_DATA within %0d cycles while 40 16-beat host reads of extent %0d (bank %0d) wait for host_rdata_ready (%0d cycles without the stall)",
                            sizes[k], int'(reads[k][27:15]), int'(reads[k][17:15]), STALL_READ_BOUND, x, x % 8,
                            unstalled[k]));
    end
    u_host.rdata_stall = 1'b0;
    wait_quiet(8000, "stall_partner_read drained");
  endtask

  // The host takes read data only once its write has completed. Its 16-beat reads of owned extent x wait
  // for host_rdata_ready, the partner pulls x, and 20 cycles after the REQ reached the engine the host
  // writes x, which the grant context fences. The grant and the write must complete.
  task automatic stall_grant(input int x, input int reads);
    string what;
    host_command write;
    longint req_cycle;
    longint closed_cycle;
    longint answered_cycle;
    what = $sformatf("%0d 16-beat host reads of extent %0d wait for host_rdata_ready, which the host raises only after its write", reads, x);
    configure(0, 1'b0, 0, 0, 0);
    u_host.rdata_stall = 1'b1;
    for (int i = 0; i < reads; i++) issue(0, at(x, 16 * i), 16);
    wait_cycles(300);

    expect_true(u_partner.pull(x), "partner_pull_started", $sformatf("the partner could not pull extent %0d", x));
    for (int i = 0; i < 300 && !u_scoreboard.grant_phase.exists(x); i++) @(posedge core_clk);
    req_cycle = u_scoreboard.grant_phase.exists(x) ? u_scoreboard.req_arrival[x] : cycle;
    while (cycle < req_cycle + 20) @(posedge core_clk);
    write = command(1, at(x, 16 * reads + 3), 2);
    u_host.push(write);

    closed_cycle = -1;
    answered_cycle = -1;
    while (cycle < req_cycle + STALL_TRANSFER_BOUND && (closed_cycle < 0 || answered_cycle < 0)) begin
      @(posedge core_clk);
      if (closed_cycle < 0 && !u_partner.brain.pulls.exists(x)) closed_cycle = cycle;
      if (answered_cycle < 0 && write_answered(write)) begin
        answered_cycle = cycle;
        u_host.rdata_stall = 1'b0;
      end
    end
    $display("stall_grant: %0d reads of extent %0d, pull closed %0d and write answered %0d cycles after the REQ", reads, x,
             closed_cycle < 0 ? -1 : closed_cycle - req_cycle, answered_cycle < 0 ? -1 : answered_cycle - req_cycle);
    expect_true(closed_cycle >= 0, "stall_grant_transfer",
                $sformatf("the partner's pull of extent %0d (GNT, INV, invalidate command, ACK) did not complete within %0d cycles of its REQ while %s",
                          x, STALL_TRANSFER_BOUND, what));
    expect_true(answered_cycle >= 0, "stall_grant_write",
                $sformatf("the host write of extent %0d, fenced behind the grant context, was not answered within %0d cycles of the REQ while %s",
                          x, STALL_TRANSFER_BOUND, what));
    u_host.rdata_stall = 1'b0;
    wait_quiet(8000, "stall_grant drained");
    expect_true(write.remote, "stall_grant_fenced",
                $sformatf("the host write of extent %0d, accepted %0d cycles after the partner's REQ, reached DRAM here instead of being fenced and forwarded",
                          x, write.accept_cycle - req_cycle));
  endtask

  // MIGRATE_THRESHOLD 1, and the host takes read data only once its writes have completed. 32 two-beat
  // reads of remote extent r hold every read slot and the read data path, reads single-beat reads of
  // remote extent z join the read wait list, and a write of z starts its pull. A second write of z 50
  // cycles later is fenced behind the pull. The REQ must leave, and the pull and both writes complete.
  task automatic stall_pull(input int r, input int z, input int reads);
    string what;
    host_command first;
    host_command second;
    host_command waiting[$];
    int left;
    longint start;
    longint req_cycle;
    longint pulled_cycle;
    longint answered_cycle;
    what = $sformatf("32 two-beat host reads of extent %0d and %0d of extent %0d wait for host_rdata_ready, which the host raises only after its writes",
                     r, reads, z);
    configure(1, 1'b1, 0, 0, 0);
    u_host.rdata_stall = 1'b1;
    for (int i = 0; i < 32; i++) issue(0, at(r, 16 * i + 2), 2);
    wait_cycles(300);
    for (int i = 0; i < reads; i++) begin
      host_command c;
      c = command(0, at(z, 16 * i + 5), 1);
      u_host.push(c);
      waiting.push_back(c);
    end
    wait_cycles(100);
    left = 0;
    foreach (waiting[i]) if (!waiting[i].routed) left++;
    expect_true(left == reads, "stall_pull_setup",
                $sformatf("%0d of %0d reads of extent %0d wait for a read slot", left, reads, z));

    first = command(1, at(z, 16 * 8), 1);
    u_host.push(first);
    for (int i = 0; i < 500 && first.accept_cycle < 0; i++) @(posedge core_clk);
    start = cycle;
    req_cycle = -1;
    pulled_cycle = -1;
    answered_cycle = -1;
    second = null;
    while (cycle < start + STALL_TRANSFER_BOUND && (pulled_cycle < 0 || answered_cycle < 0)) begin
      @(posedge core_clk);
      if (second == null && cycle >= start + 50) begin
        second = command(1, at(z, 16 * 9 + 1), 1);
        u_host.push(second);
      end
      if (req_cycle < 0 && (u_scoreboard.pull_phase.exists(z) || u_scoreboard.engine_owns(z))) req_cycle = cycle;
      if (pulled_cycle < 0 && u_scoreboard.engine_owns(z) && !u_scoreboard.pull_phase.exists(z)) pulled_cycle = cycle;
      if (answered_cycle < 0 && second != null && write_answered(first) && write_answered(second)) begin
        answered_cycle = cycle;
        u_host.rdata_stall = 1'b0;
      end
    end
    $display("stall_pull: %0d reads of extent %0d waiting, REQ %0d, pull done %0d, writes answered %0d cycles after the first write",
             reads, z, req_cycle < 0 ? -1 : req_cycle - start, pulled_cycle < 0 ? -1 : pulled_cycle - start,
             answered_cycle < 0 ? -1 : answered_cycle - start);
    expect_true(req_cycle >= 0 && req_cycle - start <= STALL_REQ_BOUND, "stall_pull_req",
                $sformatf("no REQ for extent %0d within %0d cycles of the write that reached MIGRATE_THRESHOLD while %s",
                          z, STALL_REQ_BOUND, what));
    expect_true(pulled_cycle >= 0, "stall_pull_transfer",
                $sformatf("the pull of extent %0d did not complete within %0d cycles of its first write while %s", z,
                          STALL_TRANSFER_BOUND, what));
    expect_true(answered_cycle >= 0, "stall_pull_write",
                $sformatf("the two host writes of extent %0d, the second fenced behind its pull, were not both answered within %0d cycles of the first while %s",
                          z, STALL_TRANSFER_BOUND, what));
    u_host.rdata_stall = 1'b0;
    wait_quiet(8000, "stall_pull drained");
    set_migrate(1'b0);
    csr_write(REG_MIGRATE_THRESHOLD, 32'd0);
    u_scoreboard.migrate_threshold = 0;
  endtask

  // The partner reads owned extent x while dram_arready is low and 40 single-beat host reads of extent
  // host fill the read path, so that its RD_REQ of x waits in the partner's DRAM read wait list behind four
  // of extent other. The partner then pulls x, and dram_arready returns 600 cycles after the REQ. The
  // invalidate command of x must wait until the read of x has left for DRAM (step B2), and the pull must
  // complete.
  task automatic grant_partner_read(input int x, input int other, input int host);
    string what;
    int waiting;
    longint req_cycle;
    longint read_cycle;
    longint command_cycle;
    longint closed_cycle;
    what = $sformatf("the partner's RD_REQ of extent %0d waits in the partner's DRAM read wait list behind four of extent %0d while dram_arready is low",
                     x, other);
    if (max_cycles < cycle + 20000) max_cycles = cycle + 20000;
    configure(0, 1'b0, 0, 0, 0);
    u_dram.ar_ready_pct = 0;
    for (int i = 0; i < 40; i++) issue(0, at(host, 16 * i + 1), 1);
    wait_cycles(300);
    for (int i = 0; i < 4; i++) u_partner.host_read(at(other, 32 * i), 1);
    u_partner.host_read(at(x, 64), 1);
    wait_cycles(200);

    u_dram.write_log.delete();
    u_dram.log_writes = 1'b1;
    expect_true(u_partner.pull(x), "partner_pull_started", $sformatf("the partner could not pull extent %0d", x));
    req_cycle = cycle;
    read_cycle = -1;
    closed_cycle = -1;
    for (int i = 0; i < 4000 && closed_cycle < 0; i++) begin
      @(posedge core_clk);
      if (cycle == req_cycle + 600) u_dram.ar_ready_pct = 100;
      waiting = 0;
      foreach (u_scoreboard.partner_reads[k]) if (int'(u_scoreboard.partner_reads[k].extent) == x) waiting++;
      if (read_cycle < 0 && waiting == 0) read_cycle = cycle;
      if (!u_partner.brain.pulls.exists(x)) closed_cycle = cycle;
    end
    u_dram.ar_ready_pct = 100;
    command_cycle = -1;
    foreach (u_dram.write_log[i])
      if (u_dram.write_log[i].command && u_dram.write_log[i].extent() == x && command_cycle < 0)
        command_cycle = u_dram.write_log[i].accept_cycle;
    u_dram.log_writes = 1'b0;
    $display("grant_partner_read: read of extent %0d left for DRAM %0d cycles, invalidate command %0d cycles and pull closed %0d cycles after the REQ",
             x, read_cycle < 0 ? -1 : read_cycle - req_cycle, command_cycle < 0 ? -1 : command_cycle - req_cycle,
             closed_cycle < 0 ? -1 : closed_cycle - req_cycle);
    expect_true(command_cycle >= 0 && read_cycle >= 0 && command_cycle > read_cycle, "grant_partner_read_order",
                $sformatf("invalidate command of extent %0d on AW %0d cycles after the partner's REQ, its earlier RD_REQ read at DRAM %0d cycles after it, while %s",
                          x, command_cycle < 0 ? -1 : command_cycle - req_cycle,
                          read_cycle < 0 ? -1 : read_cycle - req_cycle, what));
    expect_true(closed_cycle >= 0, "grant_partner_read_transfer",
                $sformatf("the partner's pull of extent %0d did not complete within 4,000 cycles of its REQ while %s", x, what));
    wait_quiet(8000, "grant_partner_read drained");
  endtask

  // Host reads of an INVALID extent are answered with err through the dispatcher's two-place error queue
  // and the host port's two-beat skid buffer in front of host_rdata. STALL_ERROR_READS such reads are
  // decided while host_rdata_ready is low and no read waits in the engine: the first four fill the skid
  // buffer and the error queue, and each later one must wait in the engine until the error queue has a
  // place. As the host takes read data again, as many reads again are decided while the engine still holds
  // some and the error queue frees. Every read must get its err beat within STALL_ERROR_BOUND cycles of
  // host_rdata_ready rising.
  localparam int STALL_ERROR_READS = 8;
  localparam int STALL_ERROR_BOUND = 500;

  task automatic stall_read_error(input int v);
    entry_t kept;
    host_command reads[$];
    longint released;
    int open;
    configure(0, 1'b0, 0, 0, 0);
    kept = u_scoreboard.mirror.get(v);
    dir_write(v, '0);
    u_host.rdata_stall = 1'b1;
    for (int i = 0; i < STALL_ERROR_READS; i++) begin
      host_command c;
      c = command(0, at(v, 16 * i), 1);
      u_host.push(c);
      reads.push_back(c);
    end
    wait_cycles(300);
    u_host.rdata_stall = 1'b0;
    released = cycle;
    for (int i = STALL_ERROR_READS; i < 2 * STALL_ERROR_READS; i++) begin
      host_command c;
      c = command(0, at(v, 16 * i), 1);
      u_host.push(c);
      reads.push_back(c);
    end
    for (int i = 0; i < STALL_ERROR_BOUND; i++) begin
      open = 0;
      foreach (reads[k]) if (reads[k].accept_cycle < 0 || u_scoreboard.command_open(reads[k])) open++;
      if (open == 0) break;
      @(posedge core_clk);
    end
    foreach (reads[k])
      expect_true(reads[k].accept_cycle >= 0 && !u_scoreboard.command_open(reads[k]), "stall_read_error",
                  $sformatf("host read %0d of %0d to INVALID extent %0d (%s) got no err beat within %0d cycles of host_rdata_ready rising, after %0d such reads were decided while host_rdata_ready was low",
                            k + 1, 2 * STALL_ERROR_READS, v, reads[k].describe(), STALL_ERROR_BOUND, STALL_ERROR_READS));
    $display("stall_read_error: %0d host reads of INVALID extent %0d, %0d unanswered %0d cycles after host_rdata_ready rose",
             2 * STALL_ERROR_READS, v, open, cycle - released);
    wait_quiet(2000, "stall_read_error drained");
    dir_write(v, kept);
  endtask

  task automatic stall_cases(ref int touched[$]);
    if (max_cycles < cycle + 40000) max_cycles = cycle + 40000;
    if (chosen("stall_partner_read")) stall_partner_read();
    if (chosen("stall_grant")) begin
      stall_grant(7102, 1);
      stall_grant(7110, 40);
    end
    if (chosen("stall_pull")) begin
      stall_pull(7201, 7203, 1);
      stall_pull(7211, 7213, 4);
    end
    if (chosen("grant_partner_read")) grant_partner_read(7302, 7304, 7306);
    if (chosen("stall_read_error")) stall_read_error(7402);
    touched.push_back(7002);
    touched.push_back(7004);
    touched.push_back(7010);
    touched.push_back(7018);
    touched.push_back(7102);
    touched.push_back(7110);
    touched.push_back(7201);
    touched.push_back(7203);
    touched.push_back(7211);
    touched.push_back(7213);
    touched.push_back(7302);
    touched.push_back(7304);
    touched.push_back(7306);
    touched.push_back(7402);
  endtask

  // Host reads at a slow cache memory controller. The reads go back to back over RATE_EXTENTS owned
  // extents, four in each bank, and the DRAM model answers every AR after a fixed latency with one beat
  // a cycle.
  localparam int RATE_FIRST = 5400;
  localparam int RATE_EXTENTS = 32;
  localparam int RATE_STALL_LATENCY = 100;
  localparam int RATE_STALL_DRAIN_LIMIT = 1500;
  localparam int RATE_STALL_WATCH = 1500;
  localparam int RATE_STALL_LEAST = 1000;
  localparam int RATE_STALL_WRITE_BOUND = 300;
  localparam int RATE_STALL_BREADY_BOUND = 100;

  int rate_rready_low = 0;
  bit rate_monitor_on = 1'b0;

  // R beats of host reads that wait for dram_rready while the host stalls, each burst known by the
  // extent of the AR that took its ID
  task automatic rate_rready_monitor();
    int extent_of_id[int];
    rate_rready_low = 0;
    while (rate_monitor_on) begin
      @(posedge core_clk);
      if (dram_arvalid && dram_arready) extent_of_id[int'(dram_arid)] = int'(dram_araddr[32:20]);
      if (u_host.rdata_stall && dram_rvalid && !dram_rready && extent_of_id.exists(int'(dram_rid)) &&
          extent_of_id[int'(dram_rid)] < RATE_FIRST + RATE_EXTENTS)
        rate_rready_low++;
    end
  endtask

  function automatic string thousandths(int value);
    return $sformatf("%0d.%03d", value / 1000, value % 1000);
  endfunction

  // The model counts a read's latency from AR to the cycle before its first R beat, so it is set one
  // below the latency from the AR handshake to the first R handshake.
  function automatic void read_latency_at(int latency);
    u_dram.read_latency = latency - 1;
  endfunction

  // R beats a thousand cycles expected of host reads at a read latency of L cycles. 16-beat reads keep
  // one beat a cycle up to about 500 cycles, single-beat reads up to 28 and 32 / (L + 4) beyond, since
  // each of the 32 read table entries is held 4 cycles past its first beat.
  function automatic int read_rate_expected(int beats, int latency);
    if (beats == 16 || latency <= 28) return 1000;
    return 32000 / (latency + 4);
  endfunction

  // The full rate may fall short by 0.02, an idle cycle in fifty, for arbitration slips on the read
  // path. Below it the bound is the read table's, met to 0.01, which is less than the 0.016 that one
  // more cycle of hold per entry would cost (32 / 44 against 32 / 45 at L = 40).
  function automatic int read_rate_bound(int beats, int latency);
    int expected;
    expected = read_rate_expected(beats, latency);
    return expected == 1000 ? 980 : expected - 10;
  endfunction

  function automatic int span_rate(int marks[2], longint cycles[2]);
    if (cycles[0] < 0 || cycles[1] < 0) return 0;
    return int'((longint'(marks[1] - marks[0]) * 1000) / (cycles[1] - cycles[0] > 0 ? cycles[1] - cycles[0] : 1));
  endfunction

  // 200 16-beat or 800 single-beat reads, the rate read between the 20% and 80% marks of their beats on
  // R and on host_rdata
  task automatic read_rate_point(input int beats, input int latency);
    int reads;
    int total;
    int marks[2];
    int r_base;
    int host_base;
    longint r_cycles[2];
    longint host_cycles[2];
    int r_rate;
    int host_rate;
    int bound;
    int limit;
    string what;
    reads = beats == 16 ? 200 : 800;
    total = reads * beats;
    marks = '{total / 5, total * 4 / 5};
    r_cycles = '{-1, -1};
    host_cycles = '{-1, -1};
    bound = read_rate_bound(beats, latency);
    what = $sformatf("%0d %0d-beat host reads, read latency %0d cycles", reads, beats, latency);
    read_latency_at(latency);
    r_base = u_dram.r_beats;
    host_base = u_host.rdata_beats;
    for (int i = 0; i < reads; i++)
      issue(0, at(RATE_FIRST + i % RATE_EXTENTS, 16 * ((i / RATE_EXTENTS) % 8) + (beats == 16 ? 0 : i / 256)), beats);

    limit = total * 20 + 4000;
    for (int t = 0; t < limit && host_cycles[1] < 0; t++) begin
      @(negedge core_clk);
      for (int m = 0; m < 2; m++) begin
        if (r_cycles[m] < 0 && u_dram.r_beats - r_base >= marks[m]) r_cycles[m] = cycle;
        if (host_cycles[m] < 0 && u_host.rdata_beats - host_base >= marks[m]) host_cycles[m] = cycle;
      end
    end
    r_rate = span_rate(marks, r_cycles);
    host_rate = span_rate(marks, host_cycles);
    $display("read_rate_latency: %s: R %s, host_rdata %s beats a cycle, %s expected", what, thousandths(r_rate),
             thousandths(host_rate), thousandths(read_rate_expected(beats, latency)));
    expect_true(r_rate >= bound && host_rate >= bound, "read_rate_latency",
                $sformatf("%s: R at %s and host_rdata at %s beats a cycle between the 20%% and 80%% marks of the beats, expected %s or more",
                          what, thousandths(r_rate), thousandths(host_rate), thousandths(bound)));
    wait_quiet(limit, what);
  endtask

  // host_rdata_ready low in the middle of a read stream. Host writes, the partner's reads and write of
  // owned extents and its pull must go on, and no host read's R beat may wait. Every read returns its
  // beats once, in order, when the host takes data again.
  task automatic read_rate_stall();
    string what;
    int expected_beats;
    int host_base;
    int reissued_base;
    int answered;
    longint stall_start;
    longint stall_end;
    host_command writes[$];
    what = $sformatf("host_rdata_ready is low with host reads outstanding at a read latency of %0d cycles",
                     RATE_STALL_LATENCY);
    read_latency_at(RATE_STALL_LATENCY);
    rate_monitor_on = 1'b1;
    fork
      rate_rready_monitor();
    join_none
    host_base = u_host.rdata_beats;
    reissued_base = u_scoreboard.reads_reissued;
    expected_beats = 0;
    for (int i = 0; i < 120; i++) begin
      int beats;
      beats = i % 3 == 0 ? 16 : 1;
      issue(0, at(RATE_FIRST + i % RATE_EXTENTS, 16 * (8 + (i / RATE_EXTENTS) % 8) + 3 * (i % 3)), beats);
      expected_beats += beats;
    end
    for (int i = 0; i < 2000 && u_host.rdata_beats - host_base < 64; i++) @(posedge core_clk);

    // The other requests are sent once the DRAM has answered every read that it took, since until then
    // they queue behind host reads issued before the stall, as they would without it.
    u_host.rdata_stall = 1'b1;
    stall_start = cycle;
    for (int i = 0; i < RATE_STALL_DRAIN_LIMIT && !(u_dram.reads.size() == 0 && u_dram.read == null); i++)
      @(posedge core_clk);
    wait_cycles(20);
    $display("read_rate_latency: host stalled with %0d of 720 read beats taken, DRAM reads answered %0d cycles later",
             u_host.rdata_beats - host_base, cycle - stall_start - 20);
    watch_clear();
    for (int i = 0; i < 8; i++) writes.push_back(watch_write(at(RATE_FIRST + RATE_EXTENTS + i, 16 * i), 1 + i % 4));
    void'(watch_partner_read(at(5440, 0), 16));
    void'(watch_partner_read(at(5442, 16), 1));
    void'(watch_partner_write(at(5442, 32), 4));
    watch_pull(5444);
    watch(RATE_STALL_WATCH);
    while (cycle < stall_start + RATE_STALL_LEAST) @(posedge core_clk);

    foreach (watch_partner[k]) begin
      int serial;
      serial = watch_partner[k];
      $display("read_rate_latency: the partner's %s answered in %0d cycles with the host stalled",
               u_scoreboard.writes.exists(serial) ? "WR_FWD" : "RD_REQ",
               partner_done.exists(serial) ? partner_done[serial] - partner_started[serial] : -1);
    end
    $display("read_rate_latency: the partner's pull closed in %0d cycles with the host stalled",
             pull_closed.exists(5444) ? pull_closed[5444] - pull_started[5444] : -1);
    judge_pulls("read_rate_stall", what, STALL_TRANSFER_BOUND);
    judge_partner("read_rate_stall", what, RATE_STALL_LATENCY + STALL_READ_BOUND);
    answered = 0;
    foreach (writes[i]) if (host_done.exists(writes[i].serial) && host_done[writes[i].serial] - watch_start <= RATE_STALL_WRITE_BOUND)
      answered++;
    expect_true(answered == writes.size(), "read_rate_stall_writes",
                $sformatf("%0d of %0d host writes to owned extents of every bank answered within %0d cycles while %s",
                          answered, writes.size(), RATE_STALL_WRITE_BOUND, what));
    expect_true(u_dram.b_wait_longest <= RATE_STALL_BREADY_BOUND, "read_rate_stall_bready",
                $sformatf("dram_bready low for %0d cycles with dram_bvalid high while %s", u_dram.b_wait_longest, what));
    expect_true(rate_rready_low == 0, "read_rate_stall_rready",
                $sformatf("dram_rready low in %0d cycles with a host read's beat on R while %s", rate_rready_low, what));

    u_host.rdata_stall = 1'b0;
    rate_monitor_on = 1'b0;
    stall_end = cycle;
    wait_quiet(20000, "read_rate_stall drained");
    expect_true(u_host.rdata_beats - host_base == expected_beats, "read_rate_stall_beats",
                $sformatf("%0d host_rdata beats for 120 host reads of %0d beats in all, after %s",
                          u_host.rdata_beats - host_base, expected_beats, what));
    $display("read_rate_latency: %0d beats of 120 host reads returned after %0d cycles of host_rdata_ready low, %0d reads issued to DRAM again, longest B wait %0d cycles",
             u_host.rdata_beats - host_base, stall_end - stall_start, u_scoreboard.reads_reissued - reissued_base,
             u_dram.b_wait_longest);
  endtask

  task automatic read_rate_latency(ref int touched[$]);
    max_cycles = cycle + 150000;
    for (int x = RATE_FIRST; x < RATE_FIRST + RATE_EXTENTS + 8; x++) if (x % 2 == 1) set_owner(x, 0, 0);
    read_rate_point(16, 40);
    read_rate_point(16, 100);
    read_rate_point(16, 480);
    read_rate_point(1, 20);
    read_rate_point(1, 40);
    read_rate_stall();
    u_dram.read_latency = 6;
    max_cycles = cycle + 40000;
    extents_of(touched, RATE_FIRST, RATE_EXTENTS + 13, 1);
  endtask
