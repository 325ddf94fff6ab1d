  task automatic wait_accepted(input int count, input int limit);
    int start;
    start = u_host.accepted;
    for (int i = 0; i < limit && u_host.accepted < start + count; i++) @(posedge core_clk);
    if (u_host.accepted < start + count) fail($sformatf("only %0d of %0d commands accepted", u_host.accepted - start, count));
  endtask

  task automatic wait_host_done(input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (u_host.idle() && u_scoreboard.by_tag.size() == 0) return;
    end
    fail($sformatf("%s: host commands still outstanding", what));
  endtask

  // Polls IRQ_STATUS and takes the time of the failure from the rise of csr_irq. The timer started
  // between cycles low and high, where its message was taken by the link port.
  task automatic wait_timer_irq(input int bit_index, input int timer, input longint low, input longint high,
                                input string name);
    logic [31:0] status;
    longint earliest;
    longint latest;
    bit off;
    bit seen;
    seen = 1'b0;
    for (int i = 0; i < 100 && !seen; i++) begin
      csr_read(REG_IRQ_STATUS, status);
      seen = status[bit_index];
    end
    expect_true(seen, name, $sformatf("IRQ_STATUS bit %0d did not rise", bit_index));
    expect_true(csr_irq, {name, "_irq_pin"}, "csr_irq low with an enabled IRQ_STATUS bit set");
    if (!seen) return;
    void'(u_scoreboard.timer_window(timer, low, high, earliest, latest, off));
    expect_true(irq_rise >= earliest, {name, "_lower_edge"},
                $sformatf("failed %0d cycles after its timer could first start, the deadline at %0d at the earliest",
                          irq_rise - low, earliest - low));
    expect_true(irq_rise <= latest + TIMEOUT_MARGIN, {name, "_upper_edge"},
                $sformatf("failed %0d cycles after its message left, the deadline at %0d at the latest",
                          irq_rise - high, latest - high));
  endtask

  // responses with unknown tags, which the engine drops and counts, one header a cycle
  function automatic void stray_responses(input int count);
    for (int i = 0; i < count; i++) begin
      message m;
      m = new(MSG_WR_ACK, 0);
      m.tag = 8'(200 + i % 50);
      u_partner.inject(m);
    end
    u_scoreboard.count_protocol_errors += count;
  endfunction

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_interface(input int cycles);
    @(negedge core_clk);
    csr_aresetn = 1'b0;
    repeat (cycles) @(negedge core_clk);
    csr_aresetn = 1'b1;
  endtask

  // a percentage over a window, floored
  function automatic int rate(longint count, longint cycles, int scale);
    return int'((count * 100 * scale) / cycles);
  endfunction

  task automatic run_workload(output int touched[$]);
    int remote[$];
    int cmd_rate;
    int bank_rate;
    int port_rate;
    int rates[string];
    longint a0;
    longint a1;
    max_cycles = 30000;
    bring_up(0, 0);
    for (int i = 0; i < 16; i++) begin
      remote.push_back(4096 + i);
      set_owner(4096 + i, 1, 0);
    end
    u_dram.read_latency = 4;
    u_dram.write_latency = 4;
    u_link.latency = 2;
    u_partner.dram_latency = 3;
    enable();

    // latency of lone commands, four kinds in every bank
    for (int i = 0; i < 64; i++) begin
      host_command c;
      int kind;
      int bank;
      int x;
      kind = i % 4;
      bank = (i / 4) % 8;
      x = kind < 2 ? 64 + bank + 8 * (i / 32) : remote[bank + 8 * (i / 32)];
      c = command(kind % 2 == 0 ? 1 : 0, at(x, 16 * (i % 8)), (i / 32) == 1 ? 16 : 1, 40);
      c.measure = 1'b1;
      u_host.push(c);
    end
    wait_quiet(8000, "latency phase");

    // single-beat commands rotating over the banks
    for (int i = 0; i < 1400; i++)
      issue((i / 8) % 2, at(i % 8 + 8 * (16 + (i / 8) % 32), 16 * ((i / 256) % 8) + (i / 8) % 16), 1);
    wait_accepted(100, 1000);
    a0 = u_host.accepted;
    wait_cycles(1000);
    a1 = u_host.accepted;
    expect_true(u_host.queue.size() > 0, "command_window_saturated", "the command queue ran dry in the window");
    cmd_rate = rate(a1 - a0, 1000, 1);
    wait_quiet(8000, "command rate phase");

    // one bank, half of the operations on the previous word
    u_dram.address_log.delete();
    u_dram.log_reads = 1'b1;
    begin
      int x;
      int word;
      x = 0;
      word = 20;
      for (int i = 0; i < 620; i++) begin
        if (i % 2 == 1) x = word_neighbour(x, $urandom_range(0, 3));
        else begin
          word = word == 119 ? 20 : word + 1;
          x = (word << 5) | ($urandom_range(0, 3) << 3);
        end
        issue(0, at(x, 16 * (i % 8) + (i / 8) % 16), 1);
      end
    end
    wait_quiet(8000, "bank phase");
    u_dram.log_reads = 1'b0;
    if (u_dram.address_log.size() >= 571)
      bank_rate = rate(2 * 550, u_dram.address_log[570] - u_dram.address_log[20], 1);
    else begin
      fail($sformatf("bank phase saw %0d DRAM reads", u_dram.address_log.size()));
      bank_rate = 0;
    end

    // 16-beat writes: host write data and DRAM W
    begin
      longint h0;
      longint d0;
      int base;
      base = u_host.wdata_beats;
      for (int i = 0; i < 48; i++) issue(1, at(i % 8 + 8 * (48 + i / 8), 16 * ((i / 8) % 8)), 16);
      for (int i = 0; i < 1000 && u_host.wdata_beats == base; i++) @(posedge core_clk);
      wait_cycles(50);
      h0 = u_host.wdata_beats;
      d0 = u_dram.w_beats;
      wait_cycles(600);
      rates["host_wdata"] = rate(u_host.wdata_beats - h0, 600, 1);
      rates["dram_w"] = rate(u_dram.w_beats - d0, 600, 1);
      wait_quiet(8000, "write data phase");
    end

    // 16-beat reads: DRAM R and host read data
    begin
      longint h0;
      longint d0;
      int base;
      base = u_dram.r_beats;
      for (int i = 0; i < 48; i++) issue(0, at(i % 8 + 8 * (48 + i / 8), 16 * ((i / 8) % 8)), 16);
      for (int i = 0; i < 1000 && u_dram.r_beats == base; i++) @(posedge core_clk);
      wait_cycles(40);
      h0 = u_host.rdata_beats;
      d0 = u_dram.r_beats;
      wait_cycles(600);
      rates["host_rdata"] = rate(u_host.rdata_beats - h0, 600, 1);
      rates["dram_r"] = rate(u_dram.r_beats - d0, 600, 1);
      wait_quiet(8000, "read data phase");
    end

    // remote reads both ways: link transmit and receive together
    begin
      longint t0;
      longint r0;
      longint base;
      base = u_link.tx_flits;
      for (int i = 0; i < 48; i++) begin
        issue(0, at(remote[i % 16], 16 * ((i / 16) % 8)), 16);
        u_partner.host_read(at(i % 8 + 8 * (56 + i / 8), 16 * ((i / 8) % 8)), 16);
      end
      for (int i = 0; i < 1000 && u_link.tx_flits == base; i++) @(posedge core_clk);
      wait_cycles(80);
      t0 = u_link.tx_flits;
      r0 = u_link.rx_flits;
      wait_cycles(600);
      rates["link_tx"] = rate(u_link.tx_flits - t0, 600, 1);
      rates["link_rx"] = rate(u_link.rx_flits - r0, 600, 1);
      wait_quiet(8000, "link phase");
    end

    port_rate = 1000;
    foreach (rates[name]) begin
      $display("port %s %0d beats per 100 cycles", name, rates[name]);
      if (rates[name] < port_rate) port_rate = rates[name];
    end
    $display("commands measured for latency: %0d", u_scoreboard.latency_count);
    foreach (u_scoreboard.latency_by_kind[kind])
      $display("latency %s: %0d cycles at most", kind, u_scoreboard.latency_by_kind[kind]);
    expect_true(u_scoreboard.latency_count == 64, "latency_commands", "not every lone command was seen at a port");
    $display("FIGURE host_cmd_rate_pct %0d", cmd_rate);
    $display("FIGURE bank_rmw_rate_pct %0d", bank_rate);
    $display("FIGURE port_beat_rate_pct %0d", port_rate);
    $display("FIGURE cmd_latency_cycles %0d", u_scoreboard.latency_max);
    touched = remote;
    extents_of(touched, 64, 16, 1);
  endtask

  // R1 fenced short writes up to the command limit, R4 a write during a release, DRAM B held, a full fence
  // pool, host commands at the limit beside the partner's requests at its own limits, single free pointers
  // inside a full pool
  task automatic run_fence(output int touched[$]);
    int r1[$];
    int fill[$];
    int stalls;
    int y;
    int x4;
    int x5;
    int inner[$];
    entry_t e;
    logic [31:0] raw;
    max_cycles = 40000;
    bring_up(0, 0);
    expect_true(HOST_COMMAND_LIMIT + FWD_LIMIT + READ_REQUEST_LIMIT <= FENCE_ENTRIES, "fence_pool_holds_limits",
                $sformatf("%0d host commands, %0d WR_FWD and %0d RD_REQ of the partner need more than %0d pointers",
                          HOST_COMMAND_LIMIT, FWD_LIMIT, READ_REQUEST_LIMIT, FENCE_ENTRIES));
    extents_of(r1, 800, 8, 1);
    extents_of(fill, 1600, 8, 1);
    x4 = 901;
    y = 1000;
    x5 = 1703;
    extents_of(inner, 1705, 7, 2);
    foreach (r1[i]) set_owner(r1[i], 1, 0);
    foreach (fill[i]) set_owner(fill[i], 1, 0);
    set_owner(x4, 1, 0);
    set_owner(x5, 1, 0);
    foreach (inner[i]) set_owner(inner[i], 1, 0);
    configure(1, 1'b1, 0, 0, 0);
    enable();

    // R1: a pull on each bank, then the host writes at one per cycle into the fences
    foreach (r1[i]) u_partner.brain.hold_grant[r1[i]] = 1'b1;
    foreach (r1[i]) issue(1, at(r1[i], 16 * 7 + 15), 1);
    begin
      int open;
      open = 0;
      for (int i = 0; i < 2000 && (open < 8 || u_scoreboard.writes_outstanding > 0); i++) begin
        @(posedge core_clk);
        open = 0;
        foreach (r1[j]) if (u_scoreboard.pull_phase.exists(r1[j])) open++;
      end
      expect_true(open == 8, "fence_pulls_open", $sformatf("%0d of 8 pulls sent REQ", open));
    end
    stalls = 0;
    for (int i = 0; i < HOST_COMMAND_LIMIT + 8; i++) issue(1, at(r1[i % 8], 16 * ((i / 8) % 8) + i / 64), 1);
    for (int i = 0; i < 3000 && u_scoreboard.writes_outstanding < HOST_COMMAND_LIMIT; i++) begin
      @(posedge core_clk);
      if (host_cmd_valid && !host_cmd_ready && u_scoreboard.writes_outstanding < HOST_COMMAND_LIMIT - 2) stalls++;
    end
    wait_cycles(20);
    expect_true(u_scoreboard.writes_outstanding == HOST_COMMAND_LIMIT && host_cmd_valid && !host_cmd_ready,
                "fence_all_held", $sformatf("%0d writes outstanding while every GNT is held, host_cmd_ready %0d, limit %0d",
                                            u_scoreboard.writes_outstanding, host_cmd_ready, HOST_COMMAND_LIMIT));
    dir_read(r1[0], e, raw);
    expect_true(e.state == STATE_PULLING, "fence_entry_pulling",
                $sformatf("extent %0d in state %0d while its pull waits for GNT", r1[0], e.state));
    u_partner.brain.hold_grant.delete();
    expect_true(stalls == 0, "fence_no_host_stall", $sformatf("host_cmd_ready low for %0d cycles below the command limit", stalls));
    wait_quiet(6000, "R1");

    // R4: writes fenced during the pull, more writes while the fence list is released
    u_partner.hold_ack[x4] = 1'b1;
    issue(1, at(x4, 0), 1);
    for (int i = 0; i < 500 && !(u_scoreboard.pull_phase.exists(x4) && u_scoreboard.pull_phase[x4] == 3); i++)
      @(posedge core_clk);
    expect_true(u_scoreboard.pull_phase.exists(x4), "release_pull_started", "the pull of the R4 extent did not reach INV");
    for (int i = 0; i < 40; i++) begin
      if (i % 6 == 0) issue(1, at(x4, 16 * 5 + 3), 1);
      else issue(1, at(x4, 16 * (1 + i % 7) + i % 16), 1 + i % 3);
    end
    wait_cycles(120);
    u_dram.aw_block_until = cycle + 80;
    u_partner.release_acks();
    for (int i = 0; i < 500 && u_scoreboard.pull_phase.exists(x4); i++) @(posedge core_clk);
    for (int i = 0; i < 4; i++) begin
      issue(1, at(x4, 16 * 5 + 3), 1);
      issue(1, at(x4, 16 * 5), 16);
    end
    wait_quiet(4000, "R4");
    issue(0, at(x4, 16 * 5), 16);
    wait_quiet(1000, "R4 read back");

    // the inflight count of a few writes whose B is held
    u_dram.hold_b_extent[y + 8] = 1'b1;
    for (int i = 0; i < 10; i++) issue(1, at(y + 8, 16 * i % 128), 1);
    wait_cycles(100);
    dir_read(y + 8, e, raw);
    expect_true(e.inflight == 8'd10 && e.state == STATE_STABLE, "inflight_count",
                $sformatf("entry of extent %0d: inflight %0d state %0d with 10 writes unanswered", y + 8, e.inflight, e.state));
    u_dram.hold_b_extent.delete();
    wait_quiet(2000, "inflight count");

    // B held, then a REQ for the extent
    u_dram.hold_b_extent[y] = 1'b1;
    for (int i = 0; i < 256; i++) issue(1, at(y, i % 128), 1);
    issue(0, at(y, 0), 1);
    begin
      int last;
      last = -1;
      for (int i = 0; i < 3000 && last != u_host.accepted; i++) begin
        last = u_host.accepted;
        wait_cycles(100);
      end
    end
    // the DRAM master's write table can fill before the write limit, so only the stop is checked
    expect_true(u_scoreboard.writes_outstanding > 0 && host_cmd_valid && !host_cmd_ready, "b_held_ready_low",
                $sformatf("host_cmd_ready %0d with %0d writes outstanding and B held", host_cmd_ready,
                          u_scoreboard.writes_outstanding));
    void'(u_partner.pull(y));
    wait_cycles(300);
    expect_true(u_partner.brain.pulls.exists(y) && u_partner.brain.pulls[y].phase == PULL_REQ_SENT, "no_grant_with_writes",
                "a GNT went out while DRAM writes of the extent were outstanding");
    u_dram.hold_b_extent.delete();
    wait_quiet(8000, "write limit");

    // many fenced operations at once
    foreach (fill[i]) u_partner.brain.hold_grant[fill[i]] = 1'b1;
    foreach (fill[i]) issue(1, at(fill[i], 0), 1);
    for (int i = 0; i < 246; i++) issue(i % 8 < 6 ? 1 : 0, at(fill[i % 8], 16 * ((i / 8) % 8) + i % 4), 1 + i % 4);
    wait_cycles(500);
    u_partner.brain.hold_grant.delete();
    wait_quiet(8000, "fence pool");

    // Host commands up to the command limit and the partner's requests up to its own limits (FWD_LIMIT
    // WR_FWD and every read slot) take every pointer of the pool, and none is answered with err. An
    // RD_REQ beyond the partner's read slots then finds no pointer and is answered with err.
    u_partner.hold_ack[x5] = 1'b1;
    issue(1, at(x5, 0), 1);
    for (int i = 0; i < 500 && !(u_scoreboard.pull_phase.exists(x5) && u_scoreboard.pull_phase[x5] == 3); i++)
      @(posedge core_clk);
    expect_true(u_scoreboard.pull_phase.exists(x5), "full_pool_pull_started", "the pull did not reach INV");
    wait_host_done(2000, "full pool pull");
    begin
      int start;
      int held;
      start = u_host.accepted;
      for (int i = 0; i < HOST_COMMAND_LIMIT + 8; i++) issue(i % 3 == 2 ? 0 : 1, at(x5, 16 * (i % 8) + (i / 8) % 16), 1);
      for (int i = 0; i < 3000 && u_host.accepted < start + HOST_COMMAND_LIMIT; i++) @(posedge core_clk);
      wait_cycles(100);
      held = u_host.accepted - start;
      expect_true(held == HOST_COMMAND_LIMIT && u_scoreboard.by_tag.size() == HOST_COMMAND_LIMIT && host_cmd_valid &&
                  !host_cmd_ready, "full_pool_host_fenced",
                  $sformatf("%0d host reads and writes taken, %0d outstanding, host_cmd_ready %0d, limit %0d", held,
                            u_scoreboard.by_tag.size(), host_cmd_ready, HOST_COMMAND_LIMIT));
      for (int i = 0; i < FWD_LIMIT; i++) u_partner.host_write(at(x5, 16 * i + 8), 1);
      for (int i = 0; i < READ_REQUEST_LIMIT; i++) u_partner.host_read(at(x5, 16 * (i % 8) + 9 + i / 8), 1);
      wait_cycles(300);
      expect_true(u_partner.brain.writes_out.size() == FWD_LIMIT && u_partner.brain.reads_out.size() == READ_REQUEST_LIMIT,
                  "full_pool_partner_parked",
                  $sformatf("%0d WR_FWD and %0d RD_REQ of the partner outstanding, %0d and %0d sent",
                            u_partner.brain.writes_out.size(), u_partner.brain.reads_out.size(), FWD_LIMIT,
                            READ_REQUEST_LIMIT));
      u_partner.read_beyond_slots(at(x5, 16 * 7 + 14), 1);
      u_scoreboard.partner_expect[u_scoreboard.next_serial - 1] = EXPECT_FAILED;
    end
    wait_cycles(300);
    u_partner.release_acks();
    wait_quiet(8000, "full fence pool");

    // The pool fills again around five transfers of one parked partner read each. They complete one at a
    // time while the others stay open, so that each time the one free pointer lies inside the pool, and
    // a partner read parks on it.
    foreach (inner[i]) u_partner.hold_ack[inner[i]] = 1'b1;
    foreach (inner[i]) issue(1, at(inner[i], 0), 1);
    wait_invalidating(inner, "pulls around the inner pointers");
    wait_host_done(2000, "pulls around the inner pointers");
    for (int i = 0; i < 85; i++) issue(i % 3 == 2 ? 0 : 1, at(inner[0], 16 * (i % 8) + (i / 8) % 16), 1);
    wait_accepted(85, 2000);
    wait_cycles(80);
    for (int k = 1; k < 6; k++) begin
      u_partner.host_read(at(inner[k], 16 * k + 9), 1);
      wait_cycles(80);
    end
    for (int i = 0; i < HOST_COMMAND_LIMIT - 85; i++) issue(i % 3 == 2 ? 0 : 1, at(inner[6], 16 * (i % 8) + (i / 8) % 16), 1);
    wait_accepted(HOST_COMMAND_LIMIT - 85, 2000);
    wait_cycles(80);
    for (int i = 0; i < FWD_LIMIT; i++) u_partner.host_write(at(inner[6], 16 * i + 8), 1);
    for (int i = 0; i < READ_REQUEST_LIMIT - 5; i++) u_partner.host_read(at(inner[6], 16 * (i % 8) + 9 + i / 8), 1);
    wait_cycles(200);
    for (int k = 1; k < 6; k++) begin
      u_partner.release_ack(inner[k]);
      for (int i = 0; i < 500 && u_scoreboard.pull_phase.exists(inner[k]); i++) @(posedge core_clk);
      wait_cycles(60);
      u_partner.host_read(at(inner[0], 16 * k + 9), 1);
      wait_cycles(60);
    end
    u_partner.release_acks();
    wait_quiet(8000, "one free pointer inside the pool");
    touched = r1;
    touched.push_back(x4);
    touched.push_back(x5);
    touched.push_back(y);
    touched.push_back(y + 8);
    foreach (fill[i]) touched.push_back(fill[i]);
  endtask

  // waits until the engine has sent INV for every extent of the list
  task automatic wait_invalidating(input int extents[$], input string what);
    int sent;
    sent = 0;
    for (int i = 0; i < 2000 && sent < extents.size(); i++) begin
      @(posedge core_clk);
      sent = 0;
      foreach (extents[j])
        if (u_scoreboard.pull_phase.exists(extents[j]) && u_scoreboard.pull_phase[extents[j]] == 3) sent++;
    end
    expect_true(sent == extents.size(), "pulls_reach_inv",
                $sformatf("%s: %0d of %0d reached INV", what, sent, extents.size()));
  endtask

  // R2 a pull moves the data, R5 both sides pull TRACKER_ENTRIES at once, case 4 credits of releasing contexts,
  // every pull entry and grant context open at once
  task automatic run_pull(output int touched[$]);
    int first[$];
    int held[$];
    int second[$];
    int r2[$];
    int mine[$];
    int theirs[$];
    int slow[$];
    int start;
    max_cycles = 40000;
    bring_up(0, 2);
    configure(2, 1'b1, 0, 0, 0);
    enable();

    // R2: lines written at the partner, then the engine pulls and reads them
    extents_of(r2, 2001, 4, 2);
    foreach (r2[i]) for (int l = 0; l < 4; l++) u_partner.host_write(at(r2[i], 16 * l), 16);
    wait_quiet(2000, "R2 partner writes");
    foreach (r2[i]) begin
      issue(1, at(r2[i], 16 * 4), 16);
      issue(1, at(r2[i], 16 * 5 + 2), 3);
    end
    wait_quiet(3000, "R2 pulls");
    foreach (r2[i])
      expect_true(u_scoreboard.engine_owns(r2[i]), "r2_pulled", $sformatf("extent %0d was not pulled (REQ %s)", r2[i],
                                                                          u_scoreboard.pull_cycle.exists(r2[i]) ? "sent" : "never sent"));
    foreach (r2[i]) for (int l = 0; l < 6; l++) begin
      issue(0, at(r2[i], 16 * l), 16);
      u_partner.host_read(at(r2[i], 16 * l + 8), 8);
    end
    wait_quiet(3000, "R2 reads");

    // R5: TRACKER_ENTRIES pulls from each side in the same cycle, and 8 more from the engine
    csr_write(REG_MIGRATE_THRESHOLD, 32'd1);
    u_scoreboard.migrate_threshold = 1;
    extents_of(mine, 3001, TRACKER_ENTRIES + 8, 2);
    extents_of(theirs, 3000, TRACKER_ENTRIES, 2);
    foreach (mine[i]) issue(1, at(mine[i], 0), 1);
    start = u_host.accepted;
    for (int i = 0; i < 1000 && u_host.accepted == start; i++) @(posedge core_clk);
    foreach (theirs[i]) expect_true(u_partner.pull(theirs[i]), "r5_partner_pull", "the partner could not start its pull");
    wait_quiet(10000, "R5");
    foreach (theirs[i]) expect_true(!u_scoreboard.engine_owns(theirs[i]), "r5_granted", "a partner pull did not complete");
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      expect_true(u_scoreboard.engine_owns(mine[i]), "r5_pulled",
                  $sformatf("engine pull of %0d did not complete (REQ %s)", mine[i],
                            u_scoreboard.pull_cycle.exists(mine[i]) ? "sent" : "never sent"));

    // case 4: the partner's entries free while the engine's contexts still release slowly
    u_partner.dram_latency = 60;
    extents_of(slow, 3400, TRACKER_ENTRIES + 1, 2);
    for (int i = 0; i < TRACKER_ENTRIES; i++) void'(u_partner.pull(slow[i]));
    wait_cycles(10);
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      issue(1, at(slow[i], 16), 1);
      issue(1, at(slow[i], 32), 2);
    end
    begin
      bit started;
      started = 1'b0;
      for (int i = 0; i < 8000 && !started; i++) begin
        @(posedge core_clk);
        started = u_partner.pull(slow[TRACKER_ENTRIES]);
      end
      expect_true(started, "case4_next_req", "the partner never got a context credit back");
    end
    wait_quiet(10000, "case 4");
    u_partner.dram_latency = 5;

    // every entry open at once: pull entries that park partner reads, grant contexts that fence host
    // writes, and then pull entries again beside the contexts
    extents_of(first, 3601, TRACKER_ENTRIES, 2);
    extents_of(held, 3700, TRACKER_ENTRIES, 2);
    extents_of(second, 3801, TRACKER_ENTRIES, 2);
    foreach (first[i]) u_partner.hold_ack[first[i]] = 1'b1;
    foreach (first[i]) issue(1, at(first[i], 0), 1);
    wait_invalidating(first, "first pulls");
    foreach (first[i]) u_partner.host_read(at(first[i], 32), 1);
    wait_cycles(150);
    u_partner.release_acks();
    wait_quiet(4000, "reads parked in every pull entry");

    foreach (held[i]) u_dram.hold_b_extent[held[i]] = 1'b1;
    foreach (held[i]) issue(1, at(held[i], 0), 1);
    begin
      int waiting;
      waiting = 0;
      for (int i = 0; i < 1000 && waiting < held.size(); i++) begin
        @(posedge core_clk);
        waiting = 0;
        foreach (held[j]) if (u_dram.writes_outstanding(held[j]) > 0) waiting++;
      end
      foreach (held[i]) expect_true(u_partner.pull(held[i]), "every_entry_partner_pull", "the partner could not pull");
      waiting = 0;
      for (int i = 0; i < 1000 && waiting < held.size(); i++) begin
        @(posedge core_clk);
        waiting = 0;
        foreach (held[j]) if (u_scoreboard.grant_phase.exists(held[j])) waiting++;
      end
      expect_true(waiting == held.size(), "every_entry_req",
                  $sformatf("%0d of %0d REQs arrived", waiting, held.size()));
    end
    wait_cycles(150);
    for (int r = 0; r < 4; r++) foreach (held[i]) issue(1, at(held[i], 16 * (r + 1)), 1);
    wait_accepted(4 * TRACKER_ENTRIES, 2000);
    wait_cycles(100);

    foreach (second[i]) u_partner.hold_ack[second[i]] = 1'b1;
    foreach (second[i]) issue(1, at(second[i], 0), 1);
    wait_invalidating(second, "second pulls");

    // a REQ that finds no free entry is dropped and counted
    begin
      message m;
      m = new(MSG_REQ, 3900);
      u_partner.brain.context_credits--;
      u_scoreboard.contexts_resolved++;
      u_partner.inject(m);
      u_scoreboard.count_protocol_errors += 1;
      wait_cycles(60);
      csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "req_without_free_entry");
      u_scoreboard.grant_phase.delete(3900);
    end

    foreach (second[i]) u_partner.host_read(at(second[i], 32), 1);
    wait_cycles(150);
    u_dram.hold_b_extent.delete();
    u_partner.release_acks();
    wait_quiet(10000, "every entry open");
    clear_irq();
    touched = r2;
    for (int i = 0; i < 8; i++) begin
      touched.push_back(mine[i]);
      touched.push_back(theirs[i]);
      touched.push_back(slow[i]);
    end
    for (int i = 0; i < 4; i++) begin
      touched.push_back(first[i]);
      touched.push_back(held[i]);
      touched.push_back(second[i]);
    end
  endtask

  // R3 a REQ overtakes the ACK, credits withheld on each channel, reads just ahead of a REQ, case 3 WR_FWD then
  // many RD_REQs both ways
  task automatic run_credits(output int touched[$]);
    int x;
    int y;
    int done;
    max_cycles = 25000;
    bring_up(1, 3);
    configure(1, 1'b1, 0, 0, 0);
    enable();
    x = 4001;
    y = 4100;

    // R3: the ACK waits on the response channel while WR_FWD and REQ overtake it
    issue(1, at(x, 0), 1);
    for (int i = 0; i < 500 && !u_partner.brain.contexts.exists(x); i++) @(posedge core_clk);
    for (int i = 0; i < 4; i++) u_partner.host_write(at(x, 16 * (i + 1)), 4);
    for (int i = 0; i < 500 && !(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 3); i++)
      @(posedge core_clk);
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 500 && u_partner.brain.contexts.exists(x); i++) @(posedge core_clk);
    expect_true(!u_partner.brain.contexts.exists(x), "r3_partner_released", "the partner did not release its context");
    expect_true(u_partner.pull(x), "r3_req", "the partner could not pull the extent back");
    done = u_partner.reads_done;
    for (int i = 0; i < 6; i++) u_partner.host_read(at(4100 + 2 * i, 16 * i), 4);
    wait_cycles(300);
    expect_true(u_partner.reads_done == done + 6, "r3_requests_move",
                "partner requests stopped while the response channel was held");
    expect_true(u_scoreboard.pull_phase.exists(x), "r3_ack_held", "the ACK was not held");
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    wait_quiet(4000, "R3");
    expect_true(!u_scoreboard.engine_owns(x), "r3_granted_back", "the parked REQ was not served");

    // the engine's response credits exhausted while it owes a GNT
    u_link.withhold_credit[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 20; i++) u_partner.host_read(at(4200 + 2 * (i % 8), 16 * (i / 8) + i % 16), 1);
    void'(u_partner.pull(y));
    for (int i = 0; i < 6; i++) u_partner.host_write(at(4202, 16 * i), 1);
    for (int i = 0; i < 8; i++) issue(i % 2, at(4210 + 2 * (i % 4), 16 * i), 4);
    wait_cycles(300);
    // partner reads stop once fewer than 17 response credits are unreserved, and single-flit responses spend the rest
    expect_true(u_link.engine_credits[VC_RESPONSE] < 17, "response_credits_exhausted",
                $sformatf("the engine still holds %0d response credits", u_link.engine_credits[VC_RESPONSE]));
    expect_true(u_scoreboard.by_tag.size() == 0 && u_host.idle(), "local_traffic_moves",
                "local host traffic stopped while the response channel had no credit");
    u_link.withhold_credit[VC_RESPONSE] = 1'b0;
    wait_quiet(4000, "response credits");

    // the engine's request credits exhausted while the partner's requests go on
    u_link.withhold_credit[VC_REQUEST] = 1'b1;
    done = u_partner.reads_done;
    for (int i = 0; i < 30; i++) issue(i % 3 == 0 ? 1 : 0, at(4301 + 2 * (i % 8), 16 * (i / 8) + i % 8), 1);
    for (int i = 0; i < 10; i++) u_partner.host_read(at(4400 + 2 * (i % 4), 16 * i % 128), 2);
    wait_cycles(300);
    expect_true(u_link.engine_credits[VC_REQUEST] < 2, "request_credits_exhausted",
                $sformatf("the engine still holds %0d request credits", u_link.engine_credits[VC_REQUEST]));
    expect_true(u_partner.reads_done == done + 10, "responses_move", "partner reads stopped while requests had no credit");
    u_link.withhold_credit[VC_REQUEST] = 1'b0;
    wait_quiet(4000, "request credits");

    // the partner's requests pile up while the engine cannot answer
    u_link.withhold_credit[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 8; i++) u_partner.host_write(at(4500 + 2 * i, 0), 16);
    for (int i = 0; i < 30; i++) u_partner.host_read(at(4500 + 2 * (i % 8), 16 + 16 * (i / 8)), 16);
    wait_cycles(400);
    $display("partner credits with the engine blocked: request %0d response %0d", u_link.partner_credits[0],
             u_link.partner_credits[1]);
    u_link.withhold_credit[VC_RESPONSE] = 1'b0;
    wait_quiet(6000, "partner credits");

    // partner reads on the request channel just ahead of the partner's REQ are served by the owner
    u_dram.hold_b_extent[4700] = 1'b1;
    for (int i = 0; i < 4; i++) issue(1, at(4700, 16 * i), 4);
    wait_cycles(40);
    done = u_partner.reads_done;
    for (int i = 0; i < 3; i++) u_partner.host_read(at(4700, 64 + 16 * i), 4);
    wait_cycles(2);
    expect_true(u_partner.pull(4700), "read_ahead_req", "the partner could not pull the extent");
    wait_cycles(100);
    u_dram.hold_b_extent.delete();
    wait_quiet(3000, "reads ahead of a REQ");
    expect_true(u_partner.reads_done == done + 3 && !u_scoreboard.engine_owns(4700), "read_ahead_served",
                "the reads ahead of the REQ or the grant did not complete");

    // case 3
    issue(1, at(4601, 0), 16);
    u_partner.host_write(at(4600, 0), 16);
    for (int i = 0; i < 40; i++) begin
      issue(0, at(4601 + 2 * (i % 8), 16 * (i / 8)), 16);
      u_partner.host_read(at(4600 + 2 * (i % 8), 16 * (i / 8)), 16);
    end
    wait_quiet(8000, "case 3");
    touched.push_back(x);
    touched.push_back(y);
    touched.push_back(4601);
    touched.push_back(4600);
    touched.push_back(4700);
  endtask

  // R6 remote reads both ways with the host read data stalled for 2,000 cycles
  task automatic run_remote(output int touched[$]);
    int mine[$];
    int theirs[$];
    int reads_before;
    int reads_late;
    int pulls_before;
    longint stall_end;
    max_cycles = 30000;
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    enable();
    extents_of(mine, 5200, 16, 2);
    extents_of(theirs, 5201, 16, 2);
    for (int i = 0; i < 60; i++) issue(0, at(theirs[i % 16], 16 * ((i / 16) % 8)), 16);
    wait_accepted(1, 1000);
    u_host.rdata_stall = 1'b1;
    stall_end = cycle + 2000;
    reads_before = u_partner.reads_done;
    reads_late = reads_before;
    pulls_before = u_partner.brain.pulls_done;
    for (int i = 0; i < 20; i++) issue(1, at(mine[i % 16], 16 * ((i / 16) % 8) + 4), 4);
    void'(u_partner.pull(mine[15]));
    while (cycle < stall_end) begin
      @(posedge core_clk);
      if (cycle == stall_end - 1000) reads_late = u_partner.reads_done;
      if (u_partner.outstanding < 16) u_partner.host_read(at(mine[$urandom_range(0, 14)], 16 * $urandom_range(0, 7)), 16);
    end
    expect_true(u_partner.reads_done - reads_late >= 10, "r6_partner_reads_move",
                $sformatf("%0d partner reads completed in the last 1,000 cycles of the stall, %0d in all",
                          u_partner.reads_done - reads_late, u_partner.reads_done - reads_before));
    expect_true(u_partner.brain.pulls_done == pulls_before + 1, "r6_pull_moves",
                $sformatf("the pull did not complete during the stall (partner phase %0d)",
                          u_partner.brain.pulls.exists(mine[15]) ? u_partner.brain.pulls[mine[15]].phase : -1));
    u_host.rdata_stall = 1'b0;
    wait_quiet(10000, "R6");

    // write responses stalled
    u_host.wresp_stall = 1'b1;
    for (int i = 0; i < 60; i++) issue(1, at(i % 2 == 0 ? mine[i % 16] : theirs[i % 16], 16 * (i % 8)), 1 + i % 4);
    wait_cycles(600);
    u_host.wresp_stall = 1'b0;
    wait_quiet(6000, "write response stall");
    touched = mine;
    foreach (theirs[i]) touched.push_back(theirs[i]);
  endtask

  // the host read rate at a slow cache memory controller, then case 1 the invalidate waits for reads, DRAM
  // back-pressure on every channel, DRAM errors, a write table full of one ID
  task automatic run_dram(output int touched[$]);
    int z;
    int z2;
    int e1;
    int mixed[$];
    max_cycles = 40000;
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    enable();
    if (chosen("read_rate_latency")) read_rate_latency(touched);
    if (dram_case_chosen()) return;
    z = 5000;
    z2 = 5008;
    e1 = 5016;

    // a long DRAM read of the extent when its invalidate is due
    u_dram.extra_read_latency[z] = 400;
    issue(0, at(z, 0), 16);
    u_partner.host_read(at(z, 32), 16);
    for (int i = 0; i < 300 && u_dram.reads_outstanding(z) < 2; i++) @(posedge core_clk);
    expect_true(u_dram.reads_outstanding(z) == 2, "case1_reads_held", "the two reads of the extent are not outstanding");
    void'(u_partner.pull(z));
    for (int i = 0; i < 300 && !(u_partner.brain.pulls.exists(z) && u_partner.brain.pulls[z].phase == PULL_INV_SENT); i++)
      @(posedge core_clk);
    wait_cycles(100);
    expect_true(u_scoreboard.grant_phase.exists(z) && u_scoreboard.grant_phase[z] == 3, "case1_invalidate_waits",
                "the invalidate was written while reads of the extent were outstanding");
    wait_quiet(3000, "case 1");
    u_dram.extra_read_latency.delete();

    // the read still in front of AR when INV arrives
    u_dram.ar_block_until = cycle + 300;
    issue(0, at(z2, 16), 16);
    wait_cycles(20);
    void'(u_partner.pull(z2));
    wait_quiet(3000, "case 1 with AR held");

    // reads of other extents held at AR, so that the read of the extent is still queued in front of the
    // DRAM master when its INV arrives, at a different depth each time
    for (int depth = 4; depth < 7; depth++) begin
      int x;
      x = 5024 + 8 * (depth - 4);
      u_dram.ar_block_until = cycle + 300;
      for (int i = 0; i < depth; i++) issue(0, at(5026 + 2 * (i % 3), 16 * i), 1);
      wait_cycles(30);
      issue(0, at(x, 16), 1);
      wait_cycles(20);
      void'(u_partner.pull(x));
      wait_quiet(3000, "case 1 with the read in front of the DRAM master");
    end

    // DRAM error responses
    for (int b = 0; b < 4; b++) u_scoreboard.dram_error[at(e1, b)] = 1'b1;
    u_scoreboard.dram_error[at(e1, 16 * 3 + 5)] = 1'b1;
    issue(1, at(e1, 0), 4);
    issue(0, at(e1, 0), 16);
    issue(1, at(e1, 16 * 3), 16);
    issue(0, at(e1, 16 * 3 + 5), 1);
    issue(1, at(e1, 16), 4);
    issue(0, at(e1, 16), 4);
    u_partner.host_write(at(e1, 2), 2);
    u_partner.host_read(at(e1, 0), 1);
    u_partner.host_read(at(e1, 32), 2);
    wait_quiet(3000, "DRAM errors");
    u_scoreboard.dram_error.delete();

    // writes of one ID wait for their responses while writes of other IDs come and go beside them,
    // until the write table is full. Then the responses come at random times while more writes of the
    // ID arrive
    u_dram.hold_b_extent[5200] = 1'b1;
    for (int i = 0; i < 40; i++) begin
      issue(1, at(5200, 16 * (i % 8) + i / 8), 1);
      issue(1, at(5202 + 2 * (i % 3), 16 * (i % 8) + i / 8), 1);
    end
    wait_cycles(300);
    u_dram.b_valid_pct = 50;
    u_dram.latency_jitter = 6;
    u_dram.hold_b_extent.delete();
    for (int i = 0; i < 80; i++) issue(1, at(5200, 16 * (i % 8) + 5 + i / 16), 1 + i % 2);
    wait_quiet(4000, "writes of one ID");
    u_dram.b_valid_pct = 100;
    u_dram.latency_jitter = 0;

    // back-pressure on every channel, with long stops of each in turn
    extents_of(mixed, 5100, 32, 1);
    u_dram.aw_ready_pct = 60;
    u_dram.w_ready_pct = 60;
    u_dram.ar_ready_pct = 60;
    u_dram.b_valid_pct = 60;
    u_dram.r_valid_pct = 70;
    u_dram.latency_jitter = 20;
    u_dram.respond_oldest = 1'b0;
    u_host.rdata_ready_pct = 70;
    u_host.wresp_ready_pct = 70;
    u_host.wdata_valid_pct = 70;
    fork
      traffic(3000, mixed, 60, 25, 0, 50);
      begin
        wait_cycles(400);
        u_dram.aw_block_until = cycle + 300;
        wait_cycles(500);
        u_dram.w_block_until = cycle + 300;
        wait_cycles(500);
        u_dram.ar_block_until = cycle + 300;
        wait_cycles(500);
        u_dram.b_block_until = cycle + 300;
        wait_cycles(500);
        u_dram.r_block_until = cycle + 300;
      end
    join
    u_dram.aw_ready_pct = 100;
    u_dram.w_ready_pct = 100;
    u_dram.ar_ready_pct = 100;
    u_dram.b_valid_pct = 100;
    u_dram.r_valid_pct = 100;
    u_dram.latency_jitter = 0;
    u_host.rdata_ready_pct = 100;
    u_host.wresp_ready_pct = 100;
    u_host.wdata_valid_pct = 100;
    wait_quiet(6000, "back-pressure");

    touched.push_back(z);
    touched.push_back(z2);
    touched.push_back(5024);
    touched.push_back(5032);
    touched.push_back(5040);
    touched.push_back(5200);
    touched.push_back(5202);
    touched.push_back(e1);
    for (int i = 0; i < 8; i++) touched.push_back(mixed[i]);
  endtask

  // Single-beat writes, then reads, at one a cycle from every bank while the cache memory controller
  // answers late. The DRAM model counts a write's latency from its W beat to B, which comes two cycles
  // or more after AW, and a read's from AR to the cycle before its first R beat.
  task automatic run_dram_latency(output int touched[$]);
    int latency;
    int write_rate;
    int read_rate;
    int bound;
    max_cycles = 40000;
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    for (int x = 640; x < 672; x++) if (x % 2 == 1) set_owner(x, 0, 0);
    enable();
    if (!$value$plusargs("dram_latency=%d", latency)) latency = 40;
    u_dram.write_latency = latency;
    u_dram.read_latency = latency;
    for (int op = 1; op >= 0; op--) begin
      longint start;
      int rate_seen;
      for (int i = 0; i < 1200; i++) issue(op, at(640 + i % 32, 16 * ((i / 32) % 8) + (i / 256) % 16), 1);
      wait_accepted(200, 2000);
      start = op == 1 ? u_dram.w_beats : u_dram.r_beats;
      wait_cycles(600);
      rate_seen = rate((op == 1 ? u_dram.w_beats : u_dram.r_beats) - start, 600, 1);
      if (op == 1) write_rate = rate_seen;
      else read_rate = rate_seen;
      wait_quiet(8000, "slow DRAM");
    end
    $display("DRAM latency %0d cycles: W %0d beats per 100 cycles, R %0d", latency, write_rate, read_rate);

    // 32 table entries, a write's held 5 cycles beyond its B latency from AW and a read's 4 beyond its
    // first beat, with a cycle more for the model's count
    bound = latency + 3 <= 27 ? 100 : 3200 / (8 + latency);
    expect_true(write_rate >= bound - 2, "slow_dram_write_rate",
                $sformatf("W at %0d beats per 100 cycles with B %0d cycles after W, the write table allows %0d",
                          write_rate, latency, bound));
    bound = latency + 2 <= 28 ? 100 : 3200 / (6 + latency);
    expect_true(read_rate >= bound - 2, "slow_dram_read_rate",
                $sformatf("R at %0d beats per 100 cycles with R %0d cycles after AR, the read table allows %0d",
                          read_rate, latency, bound));

    // the same writes with B of different IDs in any order, as AXI4 allows
    u_dram.respond_oldest = 1'b0;
    for (int i = 0; i < 400; i++) issue(1, at(640 + i % 32, 16 * ((i / 32) % 8) + 1), 1);
    wait_quiet(8000, "slow DRAM with B out of order");
    expect_true(u_host.idle() && u_scoreboard.by_tag.size() == 0, "slow_dram_writes_complete",
                $sformatf("%0d host commands outstanding, dram_bvalid %0d dram_bready %0d", u_scoreboard.by_tag.size(),
                          dram_bvalid, dram_bready));
    u_dram.respond_oldest = 1'b1;
    extents_of(touched, 640, 32, 1);
  endtask

  longint bready_longest = 0;

  function automatic int dram_writes_waiting();
    int n;
    n = 0;
    foreach (u_dram.responses[id]) n += u_dram.responses[id].size();
    return n;
  endfunction

  // the bench ends here, since a stopped engine would hold the checks of finish_run for their whole limits
  task automatic stop_run(input string what);
    $display("%s stopped: %0d host commands outstanding, %0d not yet issued, %0d writes without B, dram_bvalid %0d dram_bready %0d, host_cmd_ready %0d, longest B wait %0d cycles",
             what, u_scoreboard.by_tag.size(), u_host.queue.size() + (u_host.current != null), dram_writes_waiting(),
             dram_bvalid, dram_bready, host_cmd_ready, bready_longest);
    finished = 1'b1;
    summary();
    $finish;
  endtask

  // One round on the released extent. fill local writes go ahead of the two writes and nine reads of
  // the extent, and with mixed set a local write follows each of them. hold keeps every write response
  // back, or with wresp the host's write response ready low, for fill + 150 cycles from the start.
  task automatic reissue_round(input int round, input int x, input int fill, input bit mixed, input bit hold,
                               input bit wresp);
    string what;
    what = $sformatf("round %0d, %0d local writes", round, fill);
    if (mixed) what = {what, " and one after each operation on the extent"};
    if (hold) what = {what, ", write responses held"};
    if (wresp) what = {what, ", host write responses held"};
    if (hold) u_dram.b_block_until = cycle + 100000;
    u_host.wresp_stall = wresp;
    for (int i = 0; i < fill; i++) issue(1, at(640 + i % 32, 16 * ((i / 32) % 8) + round), 1);
    for (int i = 0; i < 11; i++) begin
      issue(i < 2 ? 1 : 0, at(x, 16 * round + i % 2), 1);
      if (mixed) issue(1, at(643 + 8 * (i % 4), 16 * round + 2 + i), 1);
    end
    if (hold || wresp) begin
      wait_cycles(fill + 150);
      u_dram.b_block_until = cycle;
      u_host.wresp_stall = 1'b0;
    end
    wait_quiet(5000, what);
    expect_true(u_host.idle() && u_scoreboard.by_tag.size() == 0, "reissue_commands_complete",
                $sformatf("%s: %0d host commands outstanding", what, u_scoreboard.by_tag.size() + u_host.queue.size()));
    expect_true(bready_longest < 1000, "reissue_bready",
                $sformatf("%s: dram_bready low for %0d cycles with a write response waiting", what, bready_longest));
    if (!quiet()) stop_run(what);
    $display("DRAM reissue %s: every command complete, longest B wait %0d cycles", what, bready_longest);
  endtask

  // Extent 3 is written RELEASING towards this controller with no pull entry open, as firmware leaves it
  // after a reset alone, so the bank fences every host operation on it and the engine hands each one back
  // as released. Local writes exhaust the write credits while the DRAM model answers writes 60 cycles
  // after W, or holds them, and the host then writes extent 3 twice and reads it nine times.
  task automatic run_dram_reissue(output int touched[$]);
    entry_t t;
    int x;
    max_cycles = 40000;
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    for (int y = 640; y < 672; y++) if (y % 2 == 1) set_owner(y, 0, 0);
    enable();
    fork
      begin
        longint now;
        now = 0;
        while (!finished) begin
          @(posedge core_clk);
          now = rst_n && dram_bvalid && !dram_bready && !u_host.wresp_stall ? now + 1 : 0;
          if (now > bready_longest) bready_longest = now;
        end
      end
    join_none

    // partner reads while the host's writes wait for a credit
    u_dram.b_block_until = cycle + 100000;
    for (int i = 0; i < 64; i++) issue(1, at(640 + i % 32, 16 * (i / 32)), 1);
    for (int i = 0; i < 2000 && !(dram_writes_waiting() == 32 && u_host.queue.size() > 0 && !host_cmd_ready); i++)
      @(posedge core_clk);
    wait_cycles(50);
    expect_true(dram_writes_waiting() == 32 && !host_cmd_ready, "credit_wait_reached",
                $sformatf("%0d writes wait for B and host_cmd_ready is %0d", dram_writes_waiting(), host_cmd_ready));
    for (int i = 0; i < 4; i++) u_partner.host_read(at(642 + 4 * i, 16), 1);
    for (int i = 0; i < 400 && u_partner.outstanding > 0; i++) @(posedge core_clk);
    expect_true(u_partner.outstanding == 0 && !host_cmd_ready && dram_writes_waiting() == 32, "credit_wait_partner_reads",
                $sformatf("%0d of 4 partner reads unanswered after 400 cycles while host writes wait for a write credit",
                          u_partner.outstanding));
    u_dram.b_block_until = cycle;
    wait_quiet(4000, "writes after the credit wait");
    if (!quiet()) stop_run("credit wait");

    // the released extent
    x = 3;
    t = stable(0, 1);
    t.state = STATE_RELEASING;
    dir_write(x, t);
    u_partner.brain.dir.set(x, stable(0, 1));
    u_dram.write_latency = 60;
    reissue_round(1, x, 44, 1'b0, 1'b0, 1'b0);
    reissue_round(2, x, 64, 1'b0, 1'b0, 1'b0);
    reissue_round(3, x, 40, 1'b0, 1'b1, 1'b0);
    reissue_round(4, x, 42, 1'b0, 1'b1, 1'b0);
    reissue_round(5, x, 44, 1'b1, 1'b0, 1'b0);
    reissue_round(6, x, 64, 1'b1, 1'b0, 1'b0);
    reissue_round(7, x, 40, 1'b1, 1'b0, 1'b1);
    reissue_round(8, x, 40, 1'b1, 1'b1, 1'b0);
    reissue_round(9, x, 42, 1'b1, 1'b1, 1'b0);
    reissue_round(10, x, 43, 1'b1, 1'b1, 1'b0);
    u_dram.write_latency = 6;
    set_owner(x, 0, 1);
    extents_of(touched, 640, 32, 1);
    touched.push_back(x);
  endtask

  longint last_answer = 0;

  // Each round writes 24 single beats in runs of two, three or one to an extent, each run to one line or
  // to a line per write, after a wait of zero to three cycles, since whether the loop closes depends on
  // the cycle in which the first write meets its bank.
  task automatic reissue_rounds(input int extents[$], input string direction);
    for (int round = 0; round < 24; round++) begin
      int run;
      int delay;
      bit same_line;
      int accepted_before;
      int answered;
      longint start;
      string what;
      run = round % 3 == 0 ? 2 : round % 3 == 1 ? 3 : 1;
      delay = (round / 3) % 4;
      same_line = round >= 12;
      what = $sformatf("%s, round %0d, runs of %0d, %0d cycles late", direction, round, run, delay);
      if (same_line) what = {what, ", one line a run"};
      wait_cycles(delay);
      accepted_before = u_scoreboard.commands_accepted;
      start = cycle;
      for (int i = 0; i < 24; i++)
        issue(1, at(extents[(i / run) % extents.size()], same_line ? 16 * ((i / run) % 8) : 16 * (i % 8) + round % 16), 1);
      for (int i = 0; i < 2000 && !(u_host.idle() && u_scoreboard.by_tag.size() == 0); i++) @(posedge core_clk);
      answered = u_scoreboard.commands_accepted - accepted_before - u_scoreboard.by_tag.size();
      if (!(u_host.idle() && u_scoreboard.by_tag.size() == 0)) begin
        fail_check("reissue_loop_commands_complete",
                   $sformatf("%s: %0d of 24 host commands answered, %0d accepted and unanswered, %0d not accepted; no answer since cycle %0d",
                             what, answered, u_scoreboard.by_tag.size(), u_host.queue.size() + (u_host.current != null),
                             last_answer));
        stop_run({"reissue loop ", what});
      end
      wait_quiet(3000, what);
      $display("reissue loop %s: 24 of 24 host commands answered in %0d cycles", what, cycle - start);
    end
  endtask

  // The engine is reset alone, and firmware copies the partner's entries and writes four extents
  // RELEASING with no pull entry open: 3 and 5 towards the partner, which owns them, and 2 and 4 towards
  // this controller. The bank fences every host operation on them and the engine hands each one back to
  // its bank as released, to be forwarded or written to DRAM. Host writes in runs to one extent and then
  // the other can fill the engine's bank port with handed-back writes of one bank while the decision
  // lane holds fences of the other. With +reissue_loop_single only extents 3 and 2 take the writes, and
  // the case cannot arise.
  task automatic run_reissue_loop(output int touched[$]);
    int towards_partner[$];
    int towards_engine[$];
    max_cycles = 30000;
    towards_partner = '{3, 5};
    towards_engine = '{2, 4};
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    enable();
    for (int i = 0; i < 500 && (u_scoreboard.dropping || u_partner.awaiting_ack); i++) @(posedge core_clk);
    for (int i = 0; i < 32; i++) issue(i % 2, at(640 + i % 16, 16 * (i / 16)), 1);
    wait_quiet(3000, "traffic before the reset");

    // the engine reset alone, and every entry written before the enable
    reset_core(16);
    check_after_core_reset();
    if (u_partner.peer_reset_due) partner_firmware_after_reset();
    sweep(engine_id, init_pattern);
    for (int x = 0; x < EXTENTS; x++) begin
      entry_t p;
      p = u_partner.brain.dir.get(x);
      if (p.owner != directory::pattern_owner(init_pattern, x) || p.epoch != 8'd0) dir_write(x, stable(p.owner, p.epoch));
    end
    foreach (towards_partner[i]) begin
      entry_t t;
      t = u_partner.brain.dir.get(towards_partner[i]);
      t.state = STATE_RELEASING;
      dir_write(towards_partner[i], t);
      t = u_partner.brain.dir.get(towards_engine[i]);
      t.state = STATE_RELEASING;
      dir_write(towards_engine[i], t);
    end
    configure(0, 1'b0, 0, 0, 0);
    enable();
    for (int i = 0; i < 3000 && u_scoreboard.dropping; i++) @(posedge core_clk);

    last_answer = cycle;
    fork
      while (!finished) begin
        @(posedge core_clk);
        if (rst_n && ((host_wresp_valid && host_wresp_ready) || (host_rdata_valid && host_rdata_ready && host_rdata_last)))
          last_answer = cycle;
      end
    join_none

    if ($test$plusargs("reissue_loop_single")) begin
      towards_partner.pop_back();
      towards_engine.pop_back();
    end
    reissue_rounds(towards_partner, "towards the partner");
    reissue_rounds(towards_engine, "towards this controller");
    foreach (towards_partner[i]) touched.push_back(towards_partner[i]);
    foreach (towards_engine[i]) touched.push_back(towards_engine[i]);
    foreach (touched[i]) set_owner(touched[i], u_partner.brain.dir.get(touched[i]).owner, 0);
  endtask

  // firmware gives a failed pull back to the partner; the partner never saw its REQ
  task automatic resolve_pull(input int x);
    message m;
    extra_timeouts++;
    dir_write(x, stable(1, 0));
    csr_write(REG_XFER_RESOLVE, 32'(x));
    u_scoreboard.pull_resolved(x);
    extra_pulls++;
    m = new(MSG_CTX_CREDIT, x);
    m.credits = 8'd1;
    u_partner.inject(m);
  endtask

  // every timeout: request (case 2 late RD_DATA, every read slot, REQUEST_TIMEOUT written while reads start),
  // pull waiting GNT, pull waiting ACK, grant waiting INV, pulls beside failed ones
  task automatic run_timeouts(output int touched[$]);
    int failed[$];
    int late[$];
    int r;
    int p1;
    int p2;
    int g;
    logic [31:0] value;
    entry_t e;
    logic [31:0] raw;
    max_cycles = 40000;
    bring_up(0, 2);
    configure(1, 1'b0, 2, 2, 2);
    enable();
    r = 6001;
    p1 = 6101;
    p2 = 6103;
    g = 6200;

    // WR_FWD and RD_REQ without answers
    for (int b = 0; b < 16; b++) u_scoreboard.blackhole[at(r, b)] = 1'b1;
    issue(1, at(r, 0), 4);
    issue(0, at(r, 8), 2);
    wait_host_done(1000, "request timeouts");
    check_irq(5'b01000);
    u_scoreboard.blackhole.delete();

    // case 2: the slot of the timed-out read stays reserved until its late RD_DATA
    for (int i = 0; i < 40; i++) issue(i % 5 == 0 ? 1 : 0, at(6003 + 2 * (i % 8), 16 + 16 * (i / 8) + i % 16), 1);
    wait_host_done(3000, "reads beside the reserved slot");
    u_partner.answer_held();
    wait_cycles(100);
    for (int i = 0; i < 40; i++) issue(0, at(6003 + 2 * (i % 8), 16 * (i / 8) + i % 16), 1 + i % 3);
    wait_quiet(3000, "case 2");
    clear_irq();

    // every read slot waits for an RD_DATA that comes only after the timeout
    for (int b = 0; b < 128; b++) u_scoreboard.blackhole[at(6051, b)] = 1'b1;
    for (int i = 0; i < READ_REQUEST_LIMIT; i++) issue(0, at(6051, 16 * (i % 8) + i / 8), 1);
    wait_host_done(2000, "every read slot timed out");
    expect_true(u_scoreboard.read_tag_used.size() == READ_REQUEST_LIMIT, "timed_out_slots_held",
                $sformatf("%0d read slots held after the timeouts", u_scoreboard.read_tag_used.size()));
    check_irq(5'b01000);
    u_scoreboard.blackhole.delete();
    u_partner.answer_held();
    wait_quiet(3000, "late answers to every read slot");
    clear_irq();

    // remote reads while REQUEST_TIMEOUT changes between 0 and 8 every few cycles. Each read keeps the
    // timeout held when its timer started, and the partner answers well within 8 units, so none times out
    u_partner.dram_latency = 80;
    for (int i = 0; i < 120; i++) issue(0, at(6057 + 2 * (i % 4), 16 * (i % 8) + (i / 8) % 16), 1);
    for (int k = 0; k < 400 && !(u_host.idle() && u_scoreboard.by_tag.size() == 0); k++)
      csr_write(REG_REQUEST_TIMEOUT, k % 2 == 0 ? 32'd0 : 32'd8);
    csr_write(REG_REQUEST_TIMEOUT, 32'd2);
    u_partner.dram_latency = 5;
    wait_quiet(3000, "timeouts written while reads start");

    // pull waiting for GNT
    set_migrate(1'b1);
    u_partner.swallow_req[p1] = 1'b1;
    issue(1, at(p1, 0), 1);
    for (int i = 0; i < 400 && !u_scoreboard.pull_phase.exists(p1); i++) @(posedge core_clk);
    issue(1, at(p1, 16), 2);
    issue(0, at(p1, 32), 1);
    wait_timer_irq(1, TIMER_PULL, u_scoreboard.pull_floor[p1], u_scoreboard.pull_cycle[p1], "pull_timeout");
    check_irq(5'b00010);
    csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(p1), "xfer_failed_pull");
    dir_read(p1, e, raw);
    expect_true(e.state == STATE_FAILED, "pull_entry_failed", $sformatf("entry state %0d after the pull timeout", e.state));
    extra_timeouts++;
    expect_true(u_scoreboard.by_tag.size() == 2, "pull_fence_holds", "fenced operations left a failed pull");
    u_partner.swallow_req.delete();
    dir_write(p1, stable(1, 0));
    // the resolve meets a response header in every cycle
    stray_responses(48);
    csr_write(REG_XFER_RESOLVE, 32'(p1));
    csr_read(REG_XFER_FAILED, value);
    expect_true(!value[31], "xfer_failed_cleared", "XFER_FAILED stays valid after XFER_RESOLVE");
    u_scoreboard.pull_resolved(p1);
    extra_pulls++;
    begin
      message m;
      m = new(MSG_CTX_CREDIT, p1);
      m.credits = 8'd1;
      u_partner.inject(m);
    end
    wait_quiet(3000, "pull timeout");
    clear_irq();

    // pull waiting for ACK
    u_partner.brain.drop_ack[p2] = 1'b1;
    issue(1, at(p2, 0), 1);
    for (int i = 0; i < 400 && !(u_scoreboard.pull_phase.exists(p2) && u_scoreboard.pull_phase[p2] == 3); i++)
      @(posedge core_clk);
    issue(1, at(p2, 16), 3);
    wait_timer_irq(1, TIMER_PULL, u_scoreboard.gnt_arrival[p2], u_scoreboard.inv_cycle[p2], "ack_timeout");
    check_irq(5'b00010);
    csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(p2), "xfer_failed_ack");
    extra_timeouts++;
    dir_write(p2, stable(0, 1));
    csr_write(REG_XFER_RESOLVE, 32'(p2));
    csr_read(REG_XFER_FAILED, value);
    expect_true(!value[31], "xfer_failed_cleared", "XFER_FAILED stays valid after XFER_RESOLVE");
    u_scoreboard.pull_resolved(p2);
    extra_pulls++;
    u_partner.brain.drop_ack.delete();
    wait_quiet(3000, "ACK timeout");
    clear_irq();

    // grant context waiting for INV
    set_migrate(1'b0);
    u_partner.brain.hold_inv[g] = 1'b1;
    void'(u_partner.pull(g));
    for (int i = 0; i < 400 && !(u_scoreboard.grant_phase.exists(g) && u_scoreboard.grant_phase[g] == 2); i++)
      @(posedge core_clk);
    issue(1, at(g, 0), 2);
    issue(0, at(g, 16), 1);
    wait_timer_irq(2, TIMER_GRANT, u_scoreboard.req_arrival[g], u_scoreboard.grant_cycle[g], "grant_timeout");
    check_irq(5'b00100);
    csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(g), "xfer_failed_grant");
    extra_timeouts++;
    csr_write(REG_IRQ_ENABLE, 32'h1B);
    wait_cycles(4);
    expect_true(!csr_irq, "irq_masked", "csr_irq high with its IRQ_ENABLE bit clear");
    csr_write(REG_IRQ_ENABLE, 32'h1F);
    dir_write(g, stable(0, 0));
    stray_responses(48);
    csr_write(REG_XFER_RESOLVE, 32'(g));
    csr_read(REG_XFER_FAILED, value);
    expect_true(!value[31], "xfer_failed_cleared", "XFER_FAILED stays valid after XFER_RESOLVE");
    u_scoreboard.grant_resolved(g, cycle);
    extra_grants++;
    u_partner.brain.dir.set(g, stable(0, 0));
    u_partner.brain.hold_inv.delete();
    u_partner.brain.resolve(g);
    wait_quiet(3000, "grant timeout");
    clear_irq();

    // pulls that time out one after another while 22 failed pulls stay open, spread over more than
    // eight timer units
    set_migrate(1'b1);
    extents_of(failed, 6301, 22, 2);
    extents_of(late, 6351, 4, 2);
    foreach (failed[i]) u_partner.swallow_req[failed[i]] = 1'b1;
    foreach (late[i]) u_partner.swallow_req[late[i]] = 1'b1;
    foreach (failed[i]) issue(1, at(failed[i], 0), 1);
    for (int i = 0; i < 600 && u_scoreboard.pull_phase.size() < failed.size(); i++) @(posedge core_clk);
    begin
      longint low;
      longint high;
      longint earliest;
      longint latest;
      bit off;
      low = cycle;
      high = 0;
      foreach (failed[i]) begin
        if (u_scoreboard.pull_floor[failed[i]] < low) low = u_scoreboard.pull_floor[failed[i]];
        if (u_scoreboard.pull_cycle[failed[i]] > high) high = u_scoreboard.pull_cycle[failed[i]];
      end
      void'(u_scoreboard.timer_window(TIMER_PULL, low, high, earliest, latest, off));
      while (cycle <= latest + TIMEOUT_MARGIN) @(posedge core_clk);
      check_irq(5'b00010);
      expect_true(irq_rise >= earliest, "failed_pulls_lower_edge",
                  $sformatf("the first of %0d pulls failed %0d cycles after the first could start, the earliest deadline at %0d",
                            failed.size(), irq_rise - low, earliest - low));
      csr_expect(REG_CNT_TIMEOUTS, u_scoreboard.count_timeouts + extra_timeouts + failed.size(), "failed_pulls_upper_edge");
    end
    clear_irq();
    foreach (late[k]) begin
      issue(1, at(late[k], 0), 1);
      for (int i = 0; i < 400 && !u_scoreboard.pull_phase.exists(late[k]); i++) @(posedge core_clk);
      wait_timer_irq(1, TIMER_PULL, u_scoreboard.pull_floor[late[k]], u_scoreboard.pull_cycle[late[k]],
                     "pull_timeout_beside_failed");
      csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(late[k]), "xfer_failed_beside_failed");
      resolve_pull(late[k]);
      clear_irq();
    end
    foreach (failed[i]) resolve_pull(failed[i]);
    u_partner.swallow_req.delete();
    wait_quiet(3000, "failed pulls resolved");
    touched.push_back(r);
    touched.push_back(p1);
    touched.push_back(p2);
    touched.push_back(g);
  endtask

  // R8 single and double errors in a target entry and its neighbours, directory commands, transfer states
  // written by firmware, registers
  task automatic ecc_cases(output int touched[$]);
    int x0;
    int x1;
    int x2;
    int v;
    logic [31:0] value;

    // single error in the target entry
    x0 = (10 << 5) | 2;
    inject(x0, 32'h1 << 9);
    issue(1, at(x0, 0), 1);
    wait_quiet(500, "single in target");
    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "ecc_corrected_count");
    csr_expect(REG_ECC_STATUS, 32'd1, "ecc_status_corrected");
    dir_check(x0, "ecc_target_rewritten");

    // single error in a neighbour, on the overall parity bit
    x0 = (11 << 5) | 4;
    x1 = word_neighbour(x0, 1);
    inject(x1, 32'h1);
    issue(0, at(x0, 0), 1);
    wait_quiet(500, "single in neighbour");
    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "ecc_corrected_count");
    dir_check(x1, "ecc_neighbour_rewritten");

    // single error on a check bit, read by firmware first
    x0 = (12 << 5) | 6;
    inject(x0, 32'h1 << 16);
    dir_check(x0, "ecc_raw_before_correction");
    dir_check(x0, "ecc_raw_after_correction");
    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "ecc_corrected_count");
    csr_write(REG_ECC_STATUS, 32'h3);
    csr_expect(REG_ECC_STATUS, 32'd0, "ecc_status_cleared");

    // double error in a neighbour: the target works, the neighbour stays raw and fails
    x0 = (13 << 5) | 0;
    x1 = word_neighbour(x0, 2);
    inject(x1, 32'h3 << 5);
    issue(1, at(x0, 0), 2);
    wait_quiet(500, "double in neighbour");
    csr_expect(REG_ECC_STATUS, 32'd2, "ecc_status_uncorrectable");
    csr_expect(REG_ECC_EXTENT, 32'(x1), "ecc_extent_neighbour");
    check_irq(5'b00001);
    dir_check(x1, "ecc_neighbour_raw_kept");
    issue(1, at(x1, 0), 1);
    issue(0, at(x1, 0), 1);
    wait_quiet(500, "commands on the failed neighbour");
    dir_check(x1, "ecc_failed_entry_unchanged");
    dir_write(x1, stable(0, 0));
    issue(0, at(x1, 0), 1);
    wait_quiet(500, "rewritten neighbour");
    csr_write(REG_ECC_STATUS, 32'h3);
    clear_irq();

    // double error in the target, neighbours untouched
    x0 = (14 << 5) | 2;
    x2 = word_neighbour(x0, 3);
    inject(x0, 32'h3 << 8);
    issue(1, at(x0, 0), 4);
    issue(0, at(x0, 0), 1);
    issue(1, at(x2, 0), 1);
    wait_quiet(500, "double in target");
    csr_expect(REG_ECC_EXTENT, 32'(x0), "ecc_extent_target");
    dir_check(x0, "ecc_target_raw_kept");
    dir_write_raw(x0, secded_encode(26'(stable(0, 0))));
    issue(1, at(x0, 0), 4);
    wait_quiet(500, "target rewritten raw");
    csr_write(REG_ECC_STATUS, 32'h3);
    clear_irq();

    // single and double errors in one word
    x0 = (15 << 5) | 4;
    x1 = word_neighbour(x0, 1);
    x2 = word_neighbour(x0, 2);
    inject(x0, 32'h1 << 3);
    inject(x2, 32'h5 << 20);
    issue(1, at(x1, 0), 1);
    wait_quiet(500, "mixed errors");
    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "ecc_corrected_count");
    csr_expect(REG_ECC_EXTENT, 32'(x2), "ecc_extent_mixed");
    dir_check(x0, "ecc_mixed_single");
    dir_check(x2, "ecc_mixed_double");
    dir_write(x2, stable(0, 0));
    csr_write(REG_ECC_STATUS, 32'h3);
    clear_irq();

    // a single error in each bit position of bank 1
    for (int p = 0; p < 32; p++) begin
      entry_t e;
      x0 = ((40 + p / 4) << 5) | ((p % 4) << 3) | 1;
      e = stable(1, 8'hA5 ^ 8'(p));
      e.fwd_count = 6'(p + 21);
      e.inflight = 8'h5A ^ 8'(3 * p);
      dir_write(x0, e);
      inject(x0, 32'h1 << p);
      dir_check(x0, "ecc_bank_single");
      dir_check(x0, "ecc_bank_corrected");
    end
    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "ecc_corrected_count");
    csr_write(REG_ECC_STATUS, 32'h3);
    clear_irq();

    // INVALID entries refuse host commands and partner requests
    v = (16 << 5) | 2;
    dir_write(v, '0);
    issue(1, at(v, 0), 1);
    issue(0, at(v, 16), 2);
    u_partner.host_read(at(v, 0), 1);
    u_partner.host_write(at(v, 32), 1);
    u_scoreboard.count_protocol_errors += 2;
    wait_quiet(800, "INVALID entry");
    dir_check(v, "invalid_entry_unchanged");
    dir_write(v, stable(0, 0));
    check_irq(5'b10000);
    clear_irq();

    // host commands on entries that firmware wrote in a transfer state, while no transfer is open, are
    // carried out against the entries as written
    begin
      entry_t t;
      int here;
      int there;
      here = (17 << 5) | 2;
      there = (17 << 5) | 3;
      t = stable(0, 0);
      t.state = STATE_RELEASING;
      dir_write(here, t);
      t = stable(1, 0);
      t.state = STATE_PULLING;
      dir_write(there, t);
      issue(1, at(here, 0), 2);
      issue(0, at(here, 0), 2);
      issue(1, at(there, 16), 1);
      issue(0, at(there, 16), 3);
      wait_quiet(800, "transfer states without a transfer");
      dir_check(here, "transfer_state_kept");
      dir_check(there, "transfer_state_kept");
      dir_write(here, stable(0, 0));
      dir_write(there, stable(1, 0));
    end

    // forwarded-write count, saturating
    for (int i = 0; i < 5; i++) issue(1, at((20 << 5) | 1, 16 * i), 1);
    for (int i = 0; i < 70; i++) issue(1, at((21 << 5) | 3, i % 128), 1);
    wait_quiet(4000, "forwarded writes");
    dir_check((20 << 5) | 1, "fwd_count");
    dir_check((21 << 5) | 3, "fwd_count_saturates");

    // a write to a directory register waits while the access started by DIR_CMD is busy
    csr_write(REG_DIR_ADDR, 32'(x0));
    csr_write(REG_DIR_CMD, 32'd1);
    csr_write(REG_DIR_ADDR, 32'(x1));
    expect_true(u_csr.b_cycle - u_csr.aw_cycle > 8, "dir_write_waits_for_access",
                $sformatf("DIR_ADDR written %0d cycles after its AW while STATUS bit 2 was set",
                          u_csr.b_cycle - u_csr.aw_cycle));
    csr_expect(REG_DIR_ADDR, 32'(x1), "dir_addr_after_wait");

    // register map
    csr_expect(REG_ID, ID_VALUE, "id_register");
    csr_write(REG_ID, 32'h0);
    csr_expect(REG_ID, ID_VALUE, "id_read_only");
    begin
      logic [11:0] undefined[7];
      undefined = '{12'h01C, 12'h028, 12'h05C, 12'h088, 12'h0FC, 12'h800, 12'hFFC};
      foreach (undefined[i]) begin
        csr_write(undefined[i], 32'hFFFF_FFFF);
        csr_expect(undefined[i], 32'd0, "undefined_reads_zero");
      end
    end
    begin
      logic [11:0] write_only[5];
      write_only = '{REG_INIT_START, REG_DIR_CMD, REG_ERR_INJECT, REG_XFER_RESOLVE, REG_PARTNER_RESET};
      foreach (write_only[i]) csr_expect(write_only[i], 32'd0, "write_only_reads_zero");
    end
    csr_expect(REG_ID | 12'h3, ID_VALUE, "address_low_bits_ignored");
    csr_write(REG_CNT_HOST_CMDS, 32'h1234);
    csr_expect(REG_CNT_HOST_CMDS, u_scoreboard.count_host_cmds, "counter_read_only");
    csr_write(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, 32'd1, "status_read_only");
    csr_write(REG_MIGRATE_THRESHOLD, 32'hFFFF_FFFF);
    csr_expect(REG_MIGRATE_THRESHOLD, 32'h3F, "threshold_width");
    csr_write(REG_PULL_TIMEOUT, 32'hFFFF_FFFF);
    csr_expect(REG_PULL_TIMEOUT, 32'hFFFF, "pull_timeout_width");
    csr_write(REG_GRANT_TIMEOUT, 32'hFFFF_FFFF);
    csr_expect(REG_GRANT_TIMEOUT, 32'hFFFF, "grant_timeout_width");
    csr_write(REG_REQUEST_TIMEOUT, 32'hFFFF_FFFF);
    csr_expect(REG_REQUEST_TIMEOUT, 32'hFFFF, "request_timeout_width");
    csr_write(REG_INIT_PATTERN, 32'hFFFF_FFFF);
    csr_expect(REG_INIT_PATTERN, 32'h3, "init_pattern_width");
    csr_write(REG_DIR_ADDR, 32'hFFFF_FFFF);
    csr_expect(REG_DIR_ADDR, 32'h1FFF, "dir_addr_width");
    csr_write(REG_DIR_DATA, 32'hFFFF_FFFF);
    csr_expect(REG_DIR_DATA, 32'h3FF_FFFF, "dir_data_width");
    csr_write(REG_DIR_RAW, 32'hA5A5_5A5A);
    csr_expect(REG_DIR_RAW, 32'hA5A5_5A5A, "dir_raw_width");
    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(REG_IRQ_ENABLE, 32'h1F, "irq_enable_width");
    csr_write(REG_CTRL, 32'hFFFF_FFFD);
    csr_expect(REG_CTRL, 32'h5, "ctrl_width");
    csr_write(REG_CTRL, 32'h1);
    csr_write(REG_MIGRATE_THRESHOLD, 32'd0);
    csr_write(REG_PULL_TIMEOUT, 32'd0);
    csr_write(REG_GRANT_TIMEOUT, 32'd0);
    csr_write(REG_REQUEST_TIMEOUT, 32'd0);
    csr_write(REG_INIT_PATTERN, 32'd2);
    touched.push_back((10 << 5) | 2);
    touched.push_back((13 << 5) | 0);
    touched.push_back(word_neighbour((13 << 5) | 0, 2));
    touched.push_back((14 << 5) | 2);
    touched.push_back(word_neighbour((15 << 5) | 4, 2));
    touched.push_back(v);
  endtask

  // Two grant contexts wait for DRAM writes of their extents, and the host writes to them in turn. Between
  // those writes the partner sends reads of the first extent, which it never sends at a granted context.
  // Each read takes the node after one of the other context's list, so that only the link from its own
  // list's tail keeps the list in order. Each read is counted once, when the released read finds the extent
  // at the partner and is answered with err.
  task automatic parked_at_grant(input int g, input int q);
    set_owner(g, 0, 0);
    set_owner(q, 0, 0);
    u_dram.hold_b_extent[g] = 1'b1;
    u_dram.hold_b_extent[q] = 1'b1;
    issue(1, at(g, 0), 1);
    issue(1, at(q, 0), 1);
    wait_cycles(100);
    void'(u_partner.pull(g));
    wait_cycles(100);
    void'(u_partner.pull(q));
    wait_cycles(100);
    for (int r = 0; r < 4; r++) begin
      issue(1, at(g, 16 * r + 1), 1);
      wait_cycles(40);
      issue(1, at(q, 16 * r + 1), 1);
      wait_cycles(40);
      u_partner.host_forced(1'b0, at(g, 16 * r + 2), 1);
      u_scoreboard.count_protocol_errors += 1;
      wait_cycles(40);
    end
    u_dram.hold_b_extent.delete();
    wait_quiet(4000, "partner reads at a granted context");
    csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "parked_at_grant_counted");
    check_irq(5'b10000);
    clear_irq();
  endtask

  // reserved ops, commands across a line, unexpected messages, error answers from the partner, then the
  // directory's error cases
  task automatic run_errors(output int touched[$]);
    int mixed[$];
    int more[$];
    max_cycles = 70000;
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    enable();
    u_host.rdata_ready_pct = 50;
    u_host.wresp_ready_pct = 50;
    u_host.wdata_valid_pct = 60;

    issue(2, at(7000, 0), 1);
    issue(3, at(7000, 3), 4);
    issue(0, at(7000, 10), 8);
    issue(1, at(7000, 12), 5);
    issue(1, at(7001, 15), 2);
    issue(0, at(7003, 1), 16);
    issue(1, at(7000, 0), 16);
    issue(0, at(7000, 15), 1);
    issue(1, at(7001, 15), 1);
    issue(0, at(7001, 0), 16);
    wait_quiet(2000, "command errors");

    // messages that the engine must drop and count
    begin
      message m;
      m = new(MSG_GNT, 7010);
      u_partner.inject(m);
      m = new(MSG_ACK, 7012);
      m.epoch = 8'd1;
      u_partner.inject(m);
      m = new(MSG_INV, 7014);
      m.epoch = 8'd1;
      u_partner.inject(m);
      m = new(MSG_WR_ACK, 7016);
      m.tag = 8'd200;
      u_partner.inject(m);
      m = new(MSG_RD_DATA, 7018);
      m.tag = 8'd201;
      m.beats = 4'd3;
      for (int b = 0; b < 4; b++) m.data.push_back(initial_beat(at(7018, b)));
      u_partner.inject(m);
      m = new(MSG_RD_DATA, 7020);
      m.tag = 8'd202;
      m.err = 1'b1;
      u_partner.inject(m);
      m = new(MSG_REQ, 7001);
      u_partner.brain.context_credits--;
      u_scoreboard.contexts_resolved++;
      u_partner.inject(m);
      u_scoreboard.count_protocol_errors += 7;
    end
    u_partner.host_forced(1'b1, at(7003, 0), 2);
    u_partner.host_forced(1'b0, at(7005, 16), 4);
    u_scoreboard.count_protocol_errors += 2;
    wait_quiet(2000, "protocol errors");
    check_irq(5'b10000);
    clear_irq();
    parked_at_grant(7040, 7042);

    // error answers from the partner
    for (int b = 0; b < 4; b++) u_scoreboard.partner_error[at(7007, b)] = 1'b1;
    issue(1, at(7007, 0), 4);
    issue(0, at(7007, 2), 1);
    issue(1, at(7007, 16), 2);
    issue(0, at(7007, 0), 16);
    wait_quiet(2000, "partner errors");
    u_scoreboard.partner_error.delete();

    extents_of(mixed, 7100, 16, 1);
    traffic(1500, mixed, 50, 30, 0, 50);
    u_host.rdata_ready_pct = 100;
    u_host.wresp_ready_pct = 100;
    u_host.wdata_valid_pct = 100;
    wait_quiet(4000, "mixed traffic");
    ecc_cases(more);
    touched = more;
    touched.push_back(7000);
    touched.push_back(7001);
    touched.push_back(7007);
    touched.push_back(7040);
    touched.push_back(7042);
    for (int i = 0; i < 4; i++) touched.push_back(mixed[i]);
  endtask

  // firmware after rst_n: the sweep, then the entries that differ copied from the partner
  task automatic reinitialize(input int threshold, input bit migrate, input bit pattern_written = 1'b0);
    extra_pulls = 0;
    extra_grants = 0;
    extra_timeouts = 0;
    if (u_partner.peer_reset_due) partner_firmware_after_reset();
    if (pattern_written) begin
      int kept;
      logic [31:0] status;
      kept = init_pattern;

      // a sweep keeps the pattern that it started with, and a write during it applies to the next one
      sweep(engine_id, kept ^ 1, kept);
      for (int b = 0; b < 8; b += 3) dir_check((255 << 5) | (3 << 3) | b, "sweep_keeps_its_pattern");
      init_pattern = kept;
      csr_write(REG_INIT_START, 32'd1);
      for (int i = 0; i < 400; i++) begin
        csr_read(REG_STATUS, status);
        if (!status[1]) break;
      end
      expect_true(!status[1], "init_sweep_done", "STATUS init busy does not clear");
      u_scoreboard.firmware_sweep(kept);
    end else sweep(engine_id, init_pattern);
    for (int x = 0; x < EXTENTS; x++) begin
      entry_t p;
      p = u_partner.brain.dir.get(x);
      if (p.owner != directory::pattern_owner(init_pattern, x) || p.epoch != 8'd0) dir_write(x, stable(p.owner, p.epoch));
    end
    configure(threshold, migrate, 0, 0, 0);
    enable();
  endtask

  // The partner's firmware writes PARTNER_RESET before the engine's enable, once the requests that the
  // reset lost have timed out, and resolves what failed against its own entries.
  task automatic partner_firmware_after_reset();
    int failed[$];
    for (int i = 0; i < 2000 && u_partner.lost_by_reset.size() > 0; i++) @(posedge core_clk);
    u_partner.partner_reset_written(failed);
    if (failed.size() > 0) $display("PARTNER_RESET at the partner failed %0d transfers", failed.size());
  endtask

  // The link layer keeps back the engine's response credits, and partner writes take the rest as
  // WR_ACKs, so that the engine holds no response credit when the partner is reset.
  task automatic spend_response_credits(input int extents[$]);
    int spent;
    u_link.withhold_credit[VC_RESPONSE] = 1'b1;
    wait_cycles(2 * u_link.latency + 4);
    spent = 0;
    foreach (extents[i])
      if (spent < u_link.engine_credits[VC_RESPONSE] && u_partner.brain.remote(extents[i])) begin
        for (int w = 0; w < 4 && spent < u_link.engine_credits[VC_RESPONSE]; w++) begin
          u_partner.host_write(at(extents[i], 16 * w + 8), 1);
          spent++;
        end
      end
    for (int i = 0; i < 3000 && !u_partner.idle(); i++) @(posedge core_clk);
    wait_cycles(2 * u_link.latency + 4);
    expect_true(u_link.engine_credits[VC_RESPONSE] == 0, "response_credits_spent",
                $sformatf("the engine holds %0d response credits after %0d WR_ACKs", u_link.engine_credits[VC_RESPONSE],
                          spent));
  endtask

  task automatic check_after_core_reset();
    logic [31:0] value;
    bit ok;
    u_csr.read_at_release(REG_ID, value, ok);
    expect_true(ok && value == ID_VALUE, "first_access_after_rst_n", $sformatf("ID reads %h after rst_n", value));
    csr_expect(REG_CTRL, 32'd0, "ctrl_after_rst_n");
    for (int i = 0; i < 10; i++) csr_expect(REG_CNT_HOST_CMDS + 12'(4 * i), 32'd0, "counters_after_rst_n");
    csr_expect(REG_MIGRATE_THRESHOLD, 32'd0, "threshold_after_rst_n");
  endtask

  // R7 rst_n alone in mid-traffic, minimum lengths, together with csr_aresetn, in each cycle of a transfer,
  // then csr_aresetn alone
  task automatic run_core_reset(output int touched[$]);
    int mixed[$];
    int more[$];
    max_cycles = 90000;
    bring_up(0, 2);
    configure(3, 1'b1, 0, 0, 0);
    enable();
    extents_of(mixed, 8000, 24, 1);

    // migrated entries, so that re-initialization has to copy them
    for (int i = 0; i < 4; i++) begin
      for (int w = 0; w < 3; w++) issue(1, at(8001 + 2 * i, 16 * w), 1);
      void'(u_partner.pull(8000 + 2 * i));
    end
    wait_quiet(3000, "migrations");
    set_migrate(1'b0);

    // a dropped message, so that rst_n has a protocol error count to clear
    begin
      message m;
      m = new(MSG_GNT, 8100);
      u_partner.inject(m);
      u_scoreboard.count_protocol_errors += 1;
      wait_quiet(500, "dropped message");
      csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "cnt_protocol_errors");
    end
    u_partner.brain.request_timeout = 8;

    // R7: the engine reset alone in mid-traffic, the partner's requests time out
    fork
      traffic(500, mixed, 70, 70, 0, 50);
      begin
        wait_cycles($urandom_range(250, 350));
        reset_core(16);
      end
    join
    check_after_core_reset();
    issue(1, at(8000, 0), 1);
    wait_cycles(200);
    reinitialize(0, 1'b0, 1'b1);
    for (int i = 0; i < 400 && u_partner.lost_by_reset.size() > 0; i++) @(posedge core_clk);
    expect_true(u_partner.lost_requests > 0, "r7_requests_in_flight", "no partner request was in flight at the reset");
    expect_true(u_partner.lost_by_reset.size() == 0, "r7_requests_completed", "a lost partner request never completed");
    $display("R7: %0d partner requests lost by the reset, %0d completed with err by timeout", u_partner.lost_requests,
             u_partner.lost_timeouts);
    traffic(400, mixed, 60, 40, 0, 50);
    wait_quiet(4000, "after R7");

    // the partner reset alone: the engine's requests time out, PARTNER_RESET frees what they held
    csr_write(REG_REQUEST_TIMEOUT, 32'd2);
    u_scoreboard.request_timeout = 2;
    fork
      traffic(300, mixed, 70, 30, 0, 50);
      // the partner is reset with none of its requests open, since answers to them are not specified
      begin
        wait_cycles($urandom_range(100, 200));
        partner_paused = 1'b1;
        while (!u_partner.brain.idle() || u_partner.outbox[VC_REQUEST].size() > 0 ||
               u_link.sending[0] != null || u_link.sending[1] != null) @(posedge core_clk);
        spend_response_credits(mixed);
        trace("partner reset alone");
        u_link.reset_partner();
        u_partner.reset_controller(u_scoreboard.mirror);
        u_scoreboard.partner_down = 1'b1;
        u_scoreboard.remote_requests_either();
      end
    join

    // PARTNER_RESET once the requests that the engine sent into the reset have timed out, then the
    // partner's enable. Requests still waiting for a credit go out after the enable.
    wait_cycles(64 * 3 + 40);
    trace("PARTNER_RESET written");
    csr_write(REG_PARTNER_RESET, 32'd1);
    u_scoreboard.partner_was_reset();
    trace("partner enabled again");
    u_partner.send_link_reset();
    u_link.enable_partner();
    u_scoreboard.partner_down = 1'b0;

    // the partner's requests behind its LINK_RESET wait while the LINK_RESET_ACK has no credit
    begin
      int written;
      written = 0;
      foreach (mixed[i])
        if (written < 4 && u_partner.brain.remote(mixed[i])) begin
          u_partner.host_write(at(mixed[i], 16 * written), 1 + written);
          u_partner.host_read(at(mixed[i], 64 + written), 1);
          written++;
        end
    end
    wait_cycles(300);
    expect_true(u_scoreboard.partner_link_reset_pending && u_scoreboard.requests_held >= 8, "partner_reset_requests_held",
                $sformatf("%0d requests behind the partner's LINK_RESET, LINK_RESET_ACK still owed %0d",
                          u_scoreboard.requests_held, u_scoreboard.partner_link_reset_pending));
    u_link.withhold_credit[VC_RESPONSE] = 1'b0;
    partner_paused = 1'b0;
    for (int i = 0; i < 1000 && u_partner.awaiting_ack; i++) @(posedge core_clk);
    expect_true(!u_partner.awaiting_ack, "partner_reset_exchange", "no LINK_RESET_ACK reached the partner after its reset");
    wait_host_done(2000, "partner reset");
    csr_write(REG_REQUEST_TIMEOUT, 32'd0);
    u_scoreboard.request_timeout = 0;
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 30; i++) issue(0, at(8009 + 2 * (i % 4), 16 * (i / 4) + i % 16), 1);
    wait_cycles(200);
    expect_true(u_scoreboard.read_tag_used.size() == READ_REQUEST_LIMIT, "partner_reset_frees_slots",
                $sformatf("%0d RD_REQ outstanding after PARTNER_RESET, %0d request credits", u_scoreboard.read_tag_used.size(),
                          u_link.engine_credits[VC_REQUEST]));
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    wait_quiet(3000, "slots after the partner reset");
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 10; i++) issue(1, at(8009 + 2 * (i % 4), 16 * (i % 8)), 1);
    wait_cycles(200);
    expect_true(u_scoreboard.forward_tags.size() == FWD_LIMIT, "partner_reset_frees_forwards",
                $sformatf("%0d WR_FWD outstanding after PARTNER_RESET, %0d request credits", u_scoreboard.forward_tags.size(),
                          u_link.engine_credits[VC_REQUEST]));
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    wait_quiet(3000, "forwards after the partner reset");

    // minimum length from random states, alone and together
    for (int r = 0; r < 2; r++) begin
      fork
        traffic(300, mixed, 70, 50, 0, 50);
        begin
          wait_cycles($urandom_range(50, 250));
          if (r == 1) begin
            fork
              reset_core(16);
              reset_interface(8);
            join
          end else reset_core(16);
        end
      join
      check_after_core_reset();
      reinitialize(0, 1'b0);
      traffic(200, mixed, 60, 40, 0, 50);
      wait_quiet(4000, "after a minimum reset");
    end

    // rst_n after a host read was handed back to its bank as released
    // The read meets an entry written RELEASING with no transfer open, so the bank fences it and takes
    // it back as released. The entry is then written INVALID, so that the read, if it were issued
    // again after rst_n, would reach the host pins at once as an error.
    begin
      entry_t t;
      int x;
      x = 8040;
      t = stable(engine_id, 0);
      t.state = STATE_RELEASING;
      dir_write(x, t);
      issue(0, at(x, 0), 1);
      wait_quiet(800, "read on a RELEASING entry");
      dir_write(x, '0);
      reset_core(16);
      check_after_core_reset();
    end

    // rst_n in each cycle of a register write
    for (int k = 0; k < 8; k++) begin
      bit ok;
      fork
        u_csr.write(REG_MIGRATE_THRESHOLD, 32'h2A, ok);
        begin
          while (!csr_awvalid) @(posedge core_clk);
          repeat (k) @(posedge core_clk);
          reset_core(16);
        end
      join
      check_after_core_reset();
    end
    reinitialize(0, 1'b0);
    traffic(300, mixed, 60, 40, 0, 50);
    wait_quiet(4000, "after the last rst_n");
    csr_reset_cases(more);
    touched = mixed;
    foreach (more[i]) touched.push_back(more[i]);
  endtask

  // The engine is reset alone while the partner serves on, with an answer of every kind owed to it: a GNT
  // held back, an ACK held back, an ACK and a CTX_CREDIT behind a held response channel, WR_ACK and
  // RD_DATA, and a grant context of its own waiting for INV. Every one of them reaches the engine after
  // its reset, ahead of the LINK_RESET_ACK, and must be dropped. New requests then take the same tags.
  task automatic run_reset_alone(output int touched[$]);
    int mixed[$];
    int special[$];
    int failed[$];
    int kinds[string];
    int x_req;
    int x_inv;
    int x_ctx;
    int x_gnt;
    int pulled[$];
    max_cycles = 40000;
    bring_up(0, 2);
    configure(2, 1'b1, 0, 0, 0);
    u_partner.brain.request_timeout = 8;

    // both sides leave rst_n together
    enable();
    for (int i = 0; i < 500 && (u_scoreboard.dropping || u_partner.awaiting_ack); i++) @(posedge core_clk);
    expect_true(!u_scoreboard.dropping && !u_partner.awaiting_ack && u_scoreboard.responses_dropped == 0,
                "power_up_exchange", $sformatf("LINK_RESET_ACK taken by the engine %0d, by the partner %0d, %0d dropped",
                                               !u_scoreboard.dropping, !u_partner.awaiting_ack,
                                               u_scoreboard.responses_dropped));
    extents_of(mixed, 2600, 24, 1);
    traffic(600, mixed, 60, 40, 0, 50);
    wait_quiet(4000, "traffic before the reset");

    // open transfers that wait on the partner
    x_req = 2701;
    x_inv = 2703;
    x_ctx = 2705;
    x_gnt = 2700;
    special = '{x_req, x_inv, x_ctx, x_gnt, 2711, 2713, 2715, 2717, 2719};
    u_partner.brain.hold_grant[x_req] = 1'b1;
    u_partner.hold_ack[x_inv] = 1'b1;
    u_partner.brain.hold_inv[x_gnt] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      issue(1, at(x_req, 16 * i), 1);
      issue(1, at(x_inv, 16 * i), 1);
    end
    void'(u_partner.pull(x_gnt));
    for (int i = 0; i < 600 && !(u_scoreboard.pull_phase.exists(x_inv) && u_scoreboard.pull_phase[x_inv] == 3 &&
                                 u_scoreboard.pull_phase.exists(x_req) && u_scoreboard.grant_phase.exists(x_gnt) &&
                                 u_scoreboard.grant_phase[x_gnt] == 2); i++)
      @(posedge core_clk);

    // the response channel stops as the INV of one more pull leaves, so its ACK and CTX_CREDIT wait
    for (int i = 0; i < 2; i++) issue(1, at(x_ctx, 16 * i), 1);
    for (int i = 0; i < 600 && !(u_scoreboard.pull_phase.exists(x_ctx) && u_scoreboard.pull_phase[x_ctx] == 3); i++)
      @(posedge core_clk);
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < 6; i++) issue(0, at(2711 + 2 * (i % 3), 16 * i), 1 + i % 3);
    for (int i = 0; i < 3; i++) issue(1, at(2715 + 2 * i, 32), 2);
    for (int i = 0; i < 3; i++) u_partner.host_read(at(2610 + 2 * i, 16 * i), 2);
    wait_cycles(100);
    foreach (u_partner.outbox[VC_RESPONSE][i]) kinds[kind_name(u_partner.outbox[VC_RESPONSE][i].kind)] = 1;
    foreach (u_partner.acks_held[i]) kinds["ACK"] = 1;
    if (u_partner.brain.contexts.exists(x_req)) kinds["REQ"] = 1;
    if (u_scoreboard.grant_phase.exists(x_gnt) && u_scoreboard.grant_phase[x_gnt] == 2) kinds["grant"] = 1;
    foreach (kinds[k]) $display("reset_alone: %s owed across the reset", k);
    expect_true(kinds.exists("REQ") && kinds.exists("grant") && kinds.exists("ACK") && kinds.exists("WR_ACK") &&
                kinds.exists("RD_DATA") && kinds.exists("CTX_CREDIT"), "reset_alone_every_kind",
                $sformatf("%0d kinds owed across the reset", kinds.size()));

    // rst_n alone; the partner's firmware writes PARTNER_RESET once its lost requests have timed out
    reset_core(16);
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    u_partner.release_acks();
    u_partner.brain.hold_grant.delete();
    check_after_core_reset();
    wait_cycles(64 * 9 + 40);
    u_partner.partner_reset_written(failed);
    u_partner.brain.hold_inv.delete();
    expect_true(failed.size() >= 2, "reset_alone_partner_failed",
                $sformatf("%0d transfers failed at the partner's PARTNER_RESET", failed.size()));

    // the engine comes back with the partner's entries, and its new requests reuse the old tags
    reinitialize(2, 1'b1);
    for (int i = 0; i < 3000 && u_scoreboard.dropping; i++) @(posedge core_clk);
    expect_true(!u_scoreboard.dropping, "reset_alone_exchange", "no LINK_RESET_ACK reached the engine after its reset");
    $display("reset_alone: %0d responses dropped by the engine before the LINK_RESET_ACK", u_scoreboard.responses_dropped);
    expect_true(u_scoreboard.responses_dropped >= 4, "reset_alone_answers_dropped",
                $sformatf("only %0d answers reached the engine ahead of the LINK_RESET_ACK", u_scoreboard.responses_dropped));

    // With every CTX_CREDIT kept back at the partner, more extents reach the threshold than the engine
    // has context credits. The stale CTX_CREDITs dropped above must leave it exactly TRACKER_ENTRIES REQs.
    u_partner.hold_credits = 1'b1;
    for (int x = 2801; pulled.size() < TRACKER_ENTRIES + 4; x += 2) pulled.push_back(x);
    foreach (pulled[i])
      for (int w = 0; w < 2; w++) issue(1, at(pulled[i], 16 * w), 1);

    // a write past the threshold that finds no free pull entry is forwarded alone, so writes go on
    // to every extent still remote at the engine
    for (int round = 0; round < 8; round++) begin
      wait_host_done(8000, "pulls with the CTX_CREDITs held");
      wait_cycles(200);
      foreach (pulled[i])
        if (!u_scoreboard.engine_owns(pulled[i]) && !u_scoreboard.pull_phase.exists(pulled[i]))
          issue(1, at(pulled[i], 32 + 16 * (round % 6)), 1);
    end
    wait_host_done(8000, "pulls with the CTX_CREDITs held");
    wait_cycles(600);
    $display("reset_alone: %0d REQs with every CTX_CREDIT held", u_scoreboard.requests_since_reset);
    expect_true(u_scoreboard.requests_since_reset == TRACKER_ENTRIES, "context_credit_ceiling",
                $sformatf("%0d REQs sent after rst_n with every CTX_CREDIT held, TRACKER_ENTRIES %0d",
                          u_scoreboard.requests_since_reset, TRACKER_ENTRIES));
    u_partner.release_credits();
    foreach (special[i]) mixed.push_back(special[i]);
    foreach (pulled[i]) mixed.push_back(pulled[i]);
    traffic(1500, mixed, 60, 40, 0, 50);
    wait_quiet(6000, "traffic after the reset");
    touched = mixed;
  endtask

  task automatic check_registers_kept(input logic [31:0] dir_addr);
    csr_expect(REG_CTRL, 32'd1, "ctrl_kept");
    csr_expect(REG_MIGRATE_THRESHOLD, 32'd2, "threshold_kept");
    csr_expect(REG_PULL_TIMEOUT, 32'd7, "pull_timeout_kept");
    csr_expect(REG_GRANT_TIMEOUT, 32'd9, "grant_timeout_kept");
    csr_expect(REG_REQUEST_TIMEOUT, 32'd0, "request_timeout_kept");
    csr_expect(REG_INIT_PATTERN, 32'd2, "init_pattern_kept");
    csr_expect(REG_IRQ_ENABLE, 32'h1F, "irq_enable_kept");
    csr_expect(REG_DIR_ADDR, dir_addr, "dir_addr_kept");
  endtask

  // csr_aresetn alone in mid-traffic, in each cycle of a register transfer, the first access after it
  task automatic csr_reset_cases(output int touched[$]);
    int mixed[$];
    logic [31:0] dir_addr;
    logic [31:0] value;
    logic [31:0] commands;
    configure(2, 1'b0, 7, 9, 0);
    dir_addr = 32'h123;
    csr_write(REG_DIR_ADDR, dir_addr);
    extents_of(mixed, 7800, 24, 1);
    stop_traffic = 1'b0;
    fork
      traffic(100000, mixed, 60, 40, 3, 50);
      begin
        for (int r = 0; r < 3; r++) begin
          bit ok;
          csr_read(REG_CNT_HOST_CMDS, commands);
          wait_cycles($urandom_range(100, 300));
          reset_interface(8);
          u_csr.read_at_release(REG_ID, value, ok);
          expect_true(ok && value == ID_VALUE, "first_access_after_csr_aresetn", $sformatf("ID reads %h", value));
          check_registers_kept(dir_addr);
          csr_read(REG_CNT_HOST_CMDS, value);
          expect_true(value > commands, "counters_kept", "CNT_HOST_CMDS lost its count at csr_aresetn");
        end

        // each cycle of a write
        for (int k = 0; k < 12; k++) begin
          bit ok;
          logic [31:0] next;
          next = 32'h100 + 32'(k);
          fork
            u_csr.write(REG_DIR_ADDR, next, ok);
            begin
              while (!csr_awvalid) @(posedge core_clk);
              repeat (k) @(posedge core_clk);
              reset_interface(8);
            end
          join
          u_csr.read_at_release(REG_DIR_ADDR, value, ok);
          // both handshakes before the reset acts inside: it takes effect; on the edges where it starts acting, either
          begin
            longint last;
            last = u_csr.aw_cycle > u_csr.w_cycle ? u_csr.aw_cycle : u_csr.w_cycle;
            if (u_csr.aw_accepted && u_csr.w_accepted && last >= u_csr.reset_edge)
              expect_true(ok && (value == dir_addr || value == next), "write_across_csr_aresetn",
                          $sformatf("DIR_ADDR %h after a reset at the handshake of its write", value));
            else begin
              if (u_csr.aw_accepted && u_csr.w_accepted) dir_addr = next;
              expect_true(ok && value == dir_addr, "write_across_csr_aresetn",
                          $sformatf("DIR_ADDR %h after a reset in cycle %0d of its write, expected %h", value, k, dir_addr));
            end
          end
          dir_addr = value;
        end

        // each cycle of a read
        for (int k = 0; k < 8; k++) begin
          bit ok;
          fork
            u_csr.read(REG_ID, value, ok);
            begin
              while (!csr_arvalid) @(posedge core_clk);
              repeat (k) @(posedge core_clk);
              reset_interface(8);
            end
          join
          if (ok) expect_true(value == ID_VALUE, "read_across_csr_aresetn", $sformatf("ID reads %h", value));
          u_csr.read_at_release(REG_ID, value, ok);
          expect_true(ok && value == ID_VALUE, "read_after_csr_aresetn", $sformatf("ID reads %h", value));
        end

        // slow response handshakes
        u_csr.slow_ready = 1'b1;
        for (int i = 0; i < 10; i++) begin
          csr_write(REG_DIR_ADDR, 32'(i));
          csr_expect(REG_DIR_ADDR, 32'(i), "slow_ready_readback");
        end
        u_csr.slow_ready = 1'b0;
        check_registers_kept(32'd9);
        stop_traffic = 1'b1;
      end
    join
    stop_traffic = 1'b0;
    touched = mixed;
  endtask

  // mixed traffic from both sides with migrations, the engine as controller 1
  task automatic run_random(output int touched[$]);
    int mixed[$];
    max_cycles = 20000;
    bring_up(1, 3);
    configure($urandom_range(2, 4), 1'b1, 0, 0, 0);
    u_dram.read_latency = $urandom_range(4, 12);
    u_dram.write_latency = $urandom_range(4, 12);
    u_dram.latency_jitter = 8;
    u_dram.respond_oldest = 1'b0;
    u_link.latency = $urandom_range(2, 5);
    u_link.random_order = 1'b1;
    u_link.gap_pct = 10;
    u_partner.dram_jitter = 6;
    u_host.rdata_ready_pct = 85;
    u_host.wresp_ready_pct = 85;
    u_host.wdata_valid_pct = 80;
    enable();
    extents_of(mixed, 6600, 48, 1);
    traffic(5000, mixed, 60, 40, 8, 55);
    u_host.rdata_ready_pct = 100;
    u_host.wresp_ready_pct = 100;
    u_host.wdata_valid_pct = 100;
    wait_quiet(8000, "random traffic");
    for (int i = 0; i < 12; i++) touched.push_back(mixed[i]);
  endtask
