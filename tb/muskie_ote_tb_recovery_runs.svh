  // +case=NAME runs one case of these runs, or of the DRAM run, alone
  string recovery_case = "";
  string recovery_cases[$] = '{"handoff", "handoff_off", "resolution", "sweep", "several", "refused", "parked", "late",
                               "waiting", "at_partner", "at_partner_off", "partner_reset_hold", "failed_pull_request_dropped",
                               "failed_pull_invalidate_dropped", "stall_partner_read",
                               "stall_grant", "stall_pull", "grant_partner_read", "stall_read_error",
                               "read_rate_latency"};

  initial begin
    if ($value$plusargs("case=%s", recovery_case)) begin
      string found[$];
      found = recovery_cases.find(name) with (name == recovery_case);
      if (found.size() == 0) fail({"unknown case ", recovery_case});
    end
  end

  // a case of the stall and hold checks alone leaves out the back-pressure and recovery-order runs
  function automatic bit stall_case_chosen();
    return recovery_case inside {"partner_reset_hold", "failed_pull_request_dropped", "failed_pull_invalidate_dropped",
                                 "stall_partner_read", "stall_grant", "stall_pull", "grant_partner_read",
                                 "stall_read_error"};
  endfunction

  function automatic bit dram_case_chosen();
    return recovery_case == "read_rate_latency";
  endfunction

  function automatic bit chosen(string name);
    return recovery_case == "" || recovery_case == name;
  endfunction

  // counters taken from the registers once a rule has failed, so that the end of the run does not report
  // its consequences again
  task automatic take_counters();
    logic [31:0] value;
    csr_read(REG_CNT_TIMEOUTS, value);
    extra_timeouts = int'(value) - int'(u_scoreboard.count_timeouts);
    csr_read(REG_CNT_PROTOCOL_ERRORS, value);
    u_scoreboard.count_protocol_errors = value;
    csr_read(REG_CNT_PULLS, value);
    extra_pulls = int'(value) - int'(u_scoreboard.count_pulls);
    csr_read(REG_CNT_GRANTS, value);
    extra_grants = int'(value) - int'(u_scoreboard.count_grants);
  endtask

  // firmware rewrites the entry of a failed pull entry or grant context and frees it
  task automatic resolve_here(input int x, input int owner, input int epoch, input bit pull);
    if (pull) begin
      u_scoreboard.pull_resolved(x);
      extra_pulls++;
    end else begin
      u_scoreboard.grant_resolved(x, cycle);
      extra_grants++;
    end
    dir_write(x, stable(owner, epoch));
    csr_write(REG_XFER_RESOLVE, 32'(x));
  endtask

  // A failure reported in IRQ_STATUS bit_index must come 64T cycles or more after start, the cycle in which
  // the message of its timer left, and never with the timeout at 0.
  task automatic judge_failure(input int bit_index, input int units, input longint start, input string name,
                               input string what, output bit failed);
    logic [31:0] status;
    csr_read(REG_IRQ_STATUS, status);
    failed = status[bit_index];
    if (!failed) begin
      note(name);
      return;
    end
    if (units == 0)
      fail_check(name, $sformatf("%s failed %0d cycles after its GNT with the timeout at 0, which disables it", what,
                                 irq_rise - start));
    else
      expect_true(irq_rise >= start + TIMER_UNIT * units, name,
                  $sformatf("%s failed %0d cycles after its GNT, before %0d cycles (64 x %0d)", what, irq_rise - start,
                            TIMER_UNIT * units, units));
  endtask

  // The ACK of a pull is held back while the partner pulls the extent again, and the release of the fenced
  // writes to a slow DRAM port outlasts PULL_TIMEOUT after the INV. The partner's REQ, parked behind those
  // writes, then opens a grant context whose timer starts at its own GNT.
  task automatic handoff_case(input int x, input int grant_timeout);
    string what;
    bit failed;
    what = $sformatf("the grant context of extent %0d opened at the handoff (GRANT_TIMEOUT %0d)", x, grant_timeout);
    csr_write(REG_PULL_TIMEOUT, 32'd2);
    csr_write(REG_GRANT_TIMEOUT, 32'(grant_timeout));
    u_partner.hold_ack[x] = 1'b1;
    issue(1, at(x, 0), 1);
    for (int i = 0; i < 600 && !(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 3); i++)
      @(posedge core_clk);
    if (!(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 3)) begin
      fail($sformatf("handoff: the pull of extent %0d sent no INV", x));
      return;
    end

    // writes fenced in the pull entry, then the partner's REQ behind them
    for (int i = 0; i < 12; i++) issue(1, at(x, 16 * (i % 8) + i / 8 + 1), 1);
    for (int i = 0; i < 300 && !u_host.idle(); i++) @(posedge core_clk);
    wait_cycles(16);
    for (int i = 0; i < 300 && u_partner.brain.contexts.exists(x); i++) @(posedge core_clk);
    expect_true(u_partner.pull(x), "handoff_partner_pull", $sformatf("the partner could not pull extent %0d back", x));
    for (int i = 0; i < 200 && !u_scoreboard.grant_phase.exists(x); i++) @(posedge core_clk);
    expect_true(u_scoreboard.grant_phase.exists(x) && cycle < u_scoreboard.inv_cycle[x] + TIMER_UNIT, "handoff_setup",
                $sformatf("the partner's REQ for extent %0d did not reach the engine within 64 cycles of the INV", x));

    // a DRAM port ready in 3% of cycles takes the released writes
    u_dram.aw_ready_pct = 3;
    u_partner.release_ack(x);
    for (int i = 0; i < 6000 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2); i++)
      @(posedge core_clk);
    u_dram.aw_ready_pct = 100;
    if (!(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2)) begin
      fail($sformatf("handoff: no GNT for extent %0d after its release", x));
      return;
    end
    $display("handoff of extent %0d: GNT %0d cycles after the INV", x, u_scoreboard.grant_cycle[x] - u_scoreboard.inv_cycle[x]);
    expect_true(u_scoreboard.grant_cycle[x] > u_scoreboard.inv_cycle[x] + 3 * TIMER_UNIT, "handoff_release_outlasts",
                $sformatf("the release of extent %0d ended within PULL_TIMEOUT of its INV", x));

    // the partner's INV follows the GNT at once
    for (int i = 0; i < 2000 && u_partner.brain.pulls.exists(x) && !csr_irq; i++) @(posedge core_clk);
    wait_cycles(24);
    judge_failure(2, grant_timeout, u_scoreboard.grant_cycle[x], "grant_timer_starts_at_gnt", what, failed);
    if (failed) begin
      // The partner committed at its INV, so both sides settle there. The failed context never wrote its
      // invalidate command, so the bench drops the extent from the engine's cache to keep the final
      // content check to this failure.
      resolve_here(x, 1, 2, 1'b0);
      u_dram.store.invalidate(x);
      if (u_partner.brain.pulls.exists(x)) u_partner.settle(x, 1, 2);
      wait_quiet(3000, "handoff after the failure");
      take_counters();
    end else begin
      wait_quiet(3000, "handoff");
      expect_true(u_partner.brain.owned(x) && !u_scoreboard.grant_phase.exists(x), "handoff_grant_completes",
                  $sformatf("the grant of extent %0d after the handoff did not complete", x));
    end
    clear_irq();
  endtask

  // The ACK of a pull never comes, and the partner's REQ parks behind the pull entry, which fails at
  // PULL_TIMEOUT. Firmware resolves it as committed, and the parked REQ opens a grant context.
  task automatic resolution_case(input int x);
    string what;
    bit failed;
    what = $sformatf("the grant context of extent %0d opened at XFER_RESOLVE (GRANT_TIMEOUT 30)", x);
    csr_write(REG_PULL_TIMEOUT, 32'd2);
    csr_write(REG_GRANT_TIMEOUT, 32'd30);
    u_partner.brain.drop_ack[x] = 1'b1;
    issue(1, at(x, 0), 1);
    for (int i = 0; i < 600 && !(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 3); i++)
      @(posedge core_clk);
    if (!(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 3)) begin
      fail($sformatf("resolution: the pull of extent %0d sent no INV", x));
      return;
    end
    issue(1, at(x, 17), 2);
    for (int i = 0; i < 300 && u_partner.brain.contexts.exists(x); i++) @(posedge core_clk);
    expect_true(u_partner.pull(x), "resolution_partner_pull", $sformatf("the partner could not pull extent %0d back", x));
    wait_timer_irq(1, TIMER_PULL, u_scoreboard.gnt_arrival[x], u_scoreboard.inv_cycle[x], "ack_timeout_with_parked_req");
    expect_true(u_scoreboard.grant_phase.exists(x), "resolution_req_parked",
                $sformatf("the partner's REQ for extent %0d did not reach the engine before the pull failed", x));
    extra_timeouts++;
    clear_irq();
    u_partner.brain.drop_ack.delete(x);
    resolve_here(x, 0, 1, 1'b1);
    for (int i = 0; i < 1000 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2); i++)
      @(posedge core_clk);
    if (!(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2)) begin
      fail($sformatf("resolution: no GNT for extent %0d after XFER_RESOLVE", x));
      return;
    end
    for (int i = 0; i < 2000 && u_partner.brain.pulls.exists(x) && !csr_irq; i++) @(posedge core_clk);
    wait_cycles(24);
    judge_failure(2, 30, u_scoreboard.grant_cycle[x], "grant_timer_starts_at_gnt", what, failed);
    if (failed) begin
      resolve_here(x, 1, 2, 1'b0);
      u_dram.store.invalidate(x);
      if (u_partner.brain.pulls.exists(x)) u_partner.settle(x, 1, 2);
      wait_quiet(3000, "resolution after the failure");
      take_counters();
    end else begin
      wait_quiet(3000, "resolution");
      expect_true(u_partner.brain.owned(x) && !u_scoreboard.grant_phase.exists(x), "resolution_grant_completes",
                  $sformatf("the grant of extent %0d after XFER_RESOLVE did not complete", x));
    end
    clear_irq();
  endtask

  // PULL_TIMEOUT 1. Each pull's GNT is let go 20 to high cycles after its REQ left, one cycle later in each
  // case from low on, so that it reaches the engine well before, near and after the REQ's deadline. Every
  // pull either commits (INV) or fails, and never both.
  task automatic commit_sweep(input int first, input int low, input int high);
    int commits;
    int failures;
    int pulls;
    longint nearest;
    longint latest;
    commits = 0;
    failures = 0;
    pulls = 0;
    nearest = 0;
    latest = 0;
    csr_write(REG_PULL_TIMEOUT, 32'd1);
    csr_write(REG_GRANT_TIMEOUT, 32'd0);
    for (int d = 20; d <= high; d += d + 10 <= low ? 10 : 1) begin
      int x;
      longint req;
      longint delay;
      bit inv_sent;
      logic [31:0] status;
      x = first + 2 * (d - 20);
      pulls++;
      u_partner.brain.hold_grant[x] = 1'b1;
      issue(1, at(x, 0), 1);
      for (int i = 0; i < 300 && !u_scoreboard.pull_phase.exists(x); i++) @(posedge core_clk);
      if (!u_scoreboard.pull_phase.exists(x)) begin
        fail($sformatf("commit sweep: no REQ for extent %0d", x));
        u_partner.brain.hold_grant.delete(x);
        continue;
      end
      req = u_scoreboard.pull_cycle[x];
      while (cycle < req + d) @(posedge core_clk);
      u_partner.brain.hold_grant.delete(x);
      for (int i = 0; i < 100 && u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 1; i++)
        @(posedge core_clk);
      delay = u_scoreboard.gnt_arrival.exists(x) ? u_scoreboard.gnt_arrival[x] - req : -1;
      if (nearest == 0 || delay < nearest) nearest = delay;
      if (delay > latest) latest = delay;

      // past the REQ's latest deadline, by when a commit has its ACK back
      while (cycle < req + 2 * TIMER_UNIT + TIMEOUT_MARGIN) @(posedge core_clk);
      inv_sent = u_scoreboard.inv_cycle.exists(x);
      csr_read(REG_IRQ_STATUS, status);
      if (inv_sent) commits++;
      if (status[1]) failures++;
      if (inv_sent && status[1]) begin
        fail_check("pull_commits_or_fails",
                   $sformatf("the pull of extent %0d committed (INV %0d cycles after its REQ, GNT at %0d) and also failed",
                             x, u_scoreboard.inv_cycle[x] - req, delay));
        resolve_here(x, 0, 1, 1'b1);
        take_counters();
      end else if (inv_sent) begin
        note("pull_commits_or_fails");
      end else if (status[1]) begin
        longint earliest;
        longint last;
        bit off;
        logic [31:0] count;
        note("pull_commits_or_fails");
        void'(u_scoreboard.timer_window(TIMER_PULL, u_scoreboard.pull_floor[x], req, earliest, last, off));
        expect_true(irq_rise >= earliest, "pull_timer_lower_edge",
                    $sformatf("the pull of extent %0d failed %0d cycles after its REQ, the deadline at %0d at the earliest",
                              x, irq_rise - req, earliest - req));

        // both sides settle on the partner at the old epoch; the late GNT may be dropped and counted
        extra_timeouts++;
        u_partner.settle(x, 1, 0);
        resolve_here(x, 1, 0, 1'b1);
        csr_read(REG_CNT_PROTOCOL_ERRORS, count);
        expect_true(count == u_scoreboard.count_protocol_errors || count == u_scoreboard.count_protocol_errors + 1,
                    "late_gnt_dropped", $sformatf("CNT_PROTOCOL_ERRORS %0d after one late GNT, %0d before",
                                                  count, u_scoreboard.count_protocol_errors));
        u_scoreboard.count_protocol_errors = count;
      end else begin
        fail_check("pull_commits_or_fails",
                   $sformatf("the pull of extent %0d neither committed nor failed (GNT %0d cycles after its REQ)", x, delay));
      end
      csr_write(REG_IRQ_STATUS, 32'h1F);
    end
    wait_quiet(3000, "commit sweep");
    $display("commit sweep: GNT %0d to %0d cycles after the REQ, %0d commits, %0d failures in %0d pulls", nearest,
             latest, commits, failures, pulls);
    expect_true(commits > 0 && failures > 0, "commit_sweep_spans_deadline",
                $sformatf("the sweep found %0d commits and %0d failures, so it missed the deadline", commits, failures));
    clear_irq();
  endtask

  // a pull whose REQ the partner never saw stays with the partner, and its context credit is returned by
  // hand; a grant context whose INV was held back stays here
  task automatic settle_failure(input int x, input bit grant);
    message m;
    if (grant) begin
      u_partner.settle(x, 0, 0);
      resolve_here(x, 0, 0, 1'b0);
    end else begin
      u_partner.swallow_req.delete(x);
      resolve_here(x, 1, 0, 1'b1);
      m = new(MSG_CTX_CREDIT, x);
      m.credits = 8'd1;
      u_partner.inject(m);
    end
  endtask

  // Several transfers fail within a few cycles of each other, each with a write fenced. Firmware handles
  // them as documented: read XFER_FAILED, resolve the extent named, clear the interrupt, and repeat while
  // csr_irq is high or XFER_FAILED bit 31 is set.
  task automatic several_failures(input int pulls[$], input int g);
    bit pending[int];
    int rounds;
    logic [31:0] value;
    longint last_start;
    csr_write(REG_PULL_TIMEOUT, 32'd1);
    csr_write(REG_GRANT_TIMEOUT, 32'd1);
    foreach (pulls[i]) u_partner.swallow_req[pulls[i]] = 1'b1;
    u_partner.brain.hold_inv[g] = 1'b1;
    void'(u_partner.pull(g));
    foreach (pulls[i]) issue(1, at(pulls[i], 0), 1);
    for (int i = 0; i < 400; i++) begin
      int open;
      @(posedge core_clk);
      open = 0;
      foreach (pulls[k]) if (u_scoreboard.pull_phase.exists(pulls[k])) open++;
      if (open == pulls.size() && u_scoreboard.grant_phase.exists(g) && u_scoreboard.grant_phase[g] == 2) break;
    end
    last_start = u_scoreboard.grant_cycle.exists(g) ? u_scoreboard.grant_cycle[g] : cycle;
    foreach (pulls[i]) begin
      if (u_scoreboard.pull_cycle.exists(pulls[i]) && u_scoreboard.pull_cycle[pulls[i]] > last_start)
        last_start = u_scoreboard.pull_cycle[pulls[i]];
      issue(1, at(pulls[i], 16), 2);
    end
    issue(1, at(g, 16), 1);
    while (cycle < last_start + 2 * TIMER_UNIT + TIMEOUT_MARGIN) @(posedge core_clk);
    extra_timeouts += pulls.size() + 1;
    csr_expect(REG_CNT_TIMEOUTS, u_scoreboard.count_timeouts + extra_timeouts, "several_failures_counted");
    csr_read(REG_IRQ_STATUS, value);
    expect_true(value[2:1] == 2'b11, "several_failures_irq",
                $sformatf("IRQ_STATUS %b after pull and grant timeouts", value[4:0]));
    foreach (pulls[i]) pending[pulls[i]] = 1'b1;
    pending[g] = 1'b1;

    // the released writes must not start new pulls
    set_migrate(1'b0);

    rounds = 0;
    for (int round = 0; round < 2 * pending.size() + 4; round++) begin
      rounds++;
      csr_read(REG_XFER_FAILED, value);
      if (value[31]) begin
        int x;
        x = int'(value[12:0]);
        if (!pending.exists(x)) begin
          fail_check("xfer_failed_names_unresolved",
                     $sformatf("XFER_FAILED names extent %0d, which is no failed and unresolved transfer", x));
          break;
        end
        pending.delete(x);
        settle_failure(x, x == g);
      end
      csr_write(REG_IRQ_STATUS, 32'h6);
      csr_read(REG_XFER_FAILED, value);
      wait_cycles(4);
      if (!csr_irq && !value[31]) break;
    end
    begin
      string left;
      left = "";
      foreach (pending[x]) left = {left, $sformatf(" %0d", x)};
      expect_true(pending.size() == 0, "firmware_resolves_every_failure",
                  $sformatf("the documented firmware loop stopped after %0d rounds (csr_irq %0d, XFER_FAILED %h) with %0d of %0d failed transfers unresolved (extents%s)",
                            rounds, csr_irq, value, pending.size(), pulls.size() + 1, left));
    end

    // the rest are resolved by name, so that their fenced writes can complete
    foreach (pending[x]) settle_failure(x, x == g);
    u_partner.swallow_req.delete();
    wait_host_done(3000, "writes fenced in the failed transfers");
    wait_quiet(3000, "several failures");
    clear_irq();
  endtask

  task automatic transfer_timers(ref int touched[$]);
    int failed[$];
    configure(1, 1'b1, 2, 30, 0);
    if (chosen("handoff")) handoff_case(5001, 30);
    if (chosen("handoff_off")) handoff_case(5009, 0);
    if (chosen("resolution")) resolution_case(5017);
    if (chosen("sweep")) commit_sweep(5101, 56, 132);
    extents_of(failed, 5401, 3, 2);
    if (chosen("several")) several_failures(failed, 5410);
    foreach (failed[i]) touched.push_back(failed[i]);
    for (int d = 0; d < 10; d++) touched.push_back(5101 + 2 * d);
    touched.push_back(5001);
    touched.push_back(5009);
    touched.push_back(5017);
    touched.push_back(5410);
  endtask

  // the partner controller is reset alone: what was in flight towards it is lost and no credit returns
  task automatic partner_reset_alone();
    u_link.reset_partner();
    u_partner.reset_controller(u_scoreboard.mirror);
    expected_lost_contexts = 0;
    u_scoreboard.partner_down = 1'b1;
    u_scoreboard.remote_requests_either();
  endtask

  // the partner comes back after its re-initialization and opens with its own LINK_RESET
  task automatic partner_back();
    u_partner.send_link_reset();
    u_link.enable_partner();
  endtask

  task automatic write_partner_reset();
    csr_write(REG_PARTNER_RESET, 32'd1);
    u_scoreboard.partner_reset_cycle = cycle;
    u_scoreboard.partner_was_reset();
    u_scoreboard.partner_down = 1'b0;
  endtask

  function automatic host_command send(int op, logic [27:0] addr, int beats);
    host_command c;
    c = command(op, addr, beats);
    u_host.push(c);
    return c;
  endfunction

  // read slots and WR_FWD entries in use at once, with the partner's answers held on the link
  task automatic capacity_check(input int x, input string when, input string rule = "after_partner_reset");
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < READ_REQUEST_LIMIT + 6; i++) issue(0, at(x + 2 * (i % 4), 16 * (i / 4) + i % 16), 1);
    wait_cycles(300);
    expect_true(u_scoreboard.read_tag_used.size() == READ_REQUEST_LIMIT, {"read_slots_", rule},
                $sformatf("%0d RD_REQ outstanding at once %s, %0d read slots", u_scoreboard.read_tag_used.size(), when,
                          READ_REQUEST_LIMIT));
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    wait_quiet(3000, {"reads ", when});
    u_link.hold_vc[VC_RESPONSE] = 1'b1;
    for (int i = 0; i < FWD_LIMIT + 2; i++) issue(1, at(x + 2 * (i % 4), 16 * (i % 8) + 3), 1);
    wait_cycles(300);
    expect_true(u_scoreboard.forward_tags.size() == FWD_LIMIT, {"wr_fwd_entries_", rule},
                $sformatf("%0d WR_FWD outstanding at once %s, %0d WR_FWD entries", u_scoreboard.forward_tags.size(), when,
                          FWD_LIMIT));
    u_link.hold_vc[VC_RESPONSE] = 1'b0;
    wait_quiet(3000, {"writes ", when});
  endtask

  // CNT_TIMEOUTS may count the requests that PARTNER_RESET ended, or not. IRQ_STATUS bit 3 must agree with it
  // and with the timeouts judged between the last clear of IRQ_STATUS and the base (earlier).
  task automatic timeouts_after_partner_reset(input int base_judged, input int base_reset, input string when,
                                              input int earlier = 0);
    logic [31:0] value;
    logic [31:0] status;
    int judged;
    int ended;
    int counted;
    judged = int'(u_scoreboard.count_timeouts) - base_judged;
    ended = u_scoreboard.reset_completions - base_reset;
    csr_read(REG_CNT_TIMEOUTS, value);
    counted = int'(value) - int'(u_scoreboard.count_timeouts) - extra_timeouts + judged;
    expect_true(counted >= judged && counted <= judged + ended, "timeouts_after_partner_reset",
                $sformatf("CNT_TIMEOUTS rose by %0d %s, with %0d requests timed out and %0d ended by PARTNER_RESET",
                          counted, when, judged, ended));
    extra_timeouts += counted - judged;
    csr_read(REG_IRQ_STATUS, status);
    expect_true(status[3] == (counted + earlier > 0), "timeouts_irq_agree",
                $sformatf("IRQ_STATUS bit 3 is %0d with %0d timeouts counted %s and %0d before it", status[3], counted,
                          when, earlier));
    clear_irq();
  endtask

  // REQUEST_TIMEOUT 1 and answers that come after the latest deadline, while the host holds its read data
  // or write response channel: the error completions wait, and the late answers must not replace them.
  // Reads and writes go in separate rounds, so that every error completion can still reach the pins
  // within TIMEOUT_MARGIN of its latest deadline once the host takes it.
  task automatic late_round(input bit write, input int count, input int first);
    host_command list[$];
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    logic [31:0] status;
    int errors;
    int base_errors;
    bit answered;
    string what;
    what = write ? "writes" : "reads";
    clear_irq();
    csr_read(REG_CNT_TIMEOUTS, timeouts_before);
    base_errors = u_scoreboard.count_error_responses;
    u_partner.dram_latency = 128;
    if (write) u_host.wresp_stall = 1'b1;
    else u_host.rdata_stall = 1'b1;
    for (int i = 0; i < count; i++) list.push_back(send(int'(write), at(first + 2 * (i % 4), 16 * i + 4), 1));
    answered = 1'b0;
    for (int i = 0; i < 600 && !answered; i++) begin
      @(posedge core_clk);
      answered = 1'b1;
      foreach (list[k]) if (list[k].answer_cycle < 0) answered = 1'b0;
    end
    expect_true(answered, "late_answers_arrive", $sformatf("the partner's answers to %0d %s did not reach the engine",
                                                           count, what));
    foreach (list[k])
      expect_true(list[k].routed && list[k].answer_cycle > list[k].routed_cycle + 2 * TIMER_UNIT + 4, "late_answers_setup",
                  $sformatf("%s answered %0d cycles after its header, not after its latest deadline", list[k].describe(),
                            list[k].answer_cycle - list[k].routed_cycle));
    wait_cycles(2);
    u_host.rdata_stall = 1'b0;
    u_host.wresp_stall = 1'b0;
    wait_host_done(600, {what, " answered after their deadline"});
    u_partner.dram_latency = 5;
    wait_quiet(2000, {"late answers to ", what});
    errors = u_scoreboard.count_error_responses - base_errors;
    expect_true(errors == list.size(), "late_answer_discarded",
                $sformatf("%0d of %0d %s answered after their deadline completed with the timeout's error",
                          errors, list.size(), what));
    csr_read(REG_CNT_TIMEOUTS, timeouts_after);
    expect_true(timeouts_after - timeouts_before == errors, "timeouts_agree_with_responses",
                $sformatf("CNT_TIMEOUTS rose by %0d, while %0d %s completed with the timeout's error",
                          timeouts_after - timeouts_before, errors, what));
    csr_read(REG_IRQ_STATUS, status);
    expect_true(status[3] == (errors > 0), "timeouts_irq_agree",
                $sformatf("IRQ_STATUS bit 3 is %0d after %0d timeout errors", status[3], errors));
    if (timeouts_after - timeouts_before != errors) take_counters();
    clear_irq();
  endtask

  task automatic late_answers();
    csr_write(REG_REQUEST_TIMEOUT, 32'd1);
    u_scoreboard.request_timeout = 1;
    late_round(1'b0, 8, 5501);
    late_round(1'b1, FWD_LIMIT, 5511);
  endtask

  // REQUEST_TIMEOUT 1. With the partner reset alone, a 16-beat WR_FWD and 15 RD_REQs spend every request
  // credit and are lost, and an RD_REQ and a WR_FWD wait in the link port. Every one of them times out.
  // PARTNER_RESET, new remote reads and writes, and then the partner's credits: no tag may be outstanding
  // twice and no read may take another's data.
  task automatic requests_waiting_for_credit();
    host_command lost[$];
    host_command waiting[$];
    bit sent;
    int errors;
    csr_write(REG_REQUEST_TIMEOUT, 32'd1);
    u_scoreboard.request_timeout = 1;
    wait_quiet(2000, "before the partner reset");
    expect_true(u_link.engine_credits[VC_REQUEST] == LINK_CREDITS, "partner_reset_setup",
                $sformatf("the engine holds %0d request credits", u_link.engine_credits[VC_REQUEST]));
    partner_reset_alone();
    lost.push_back(send(1, at(5601, 0), 16));
    for (int i = 0; i < 200 && !lost[0].routed; i++) @(posedge core_clk);
    for (int i = 0; i < 15; i++) lost.push_back(send(0, at(5603 + 2 * (i % 4), 16 * (i / 4) + i % 16), 1));
    sent = 1'b0;
    for (int i = 0; i < 300 && !sent; i++) begin
      @(posedge core_clk);
      sent = 1'b1;
      foreach (lost[k]) if (!lost[k].routed) sent = 1'b0;
    end
    expect_true(sent && u_link.engine_credits[VC_REQUEST] == 0, "partner_reset_setup",
                $sformatf("the lost requests did not spend every request credit (%0d left)", u_link.engine_credits[VC_REQUEST]));
    waiting.push_back(send(0, at(5611, 0), 1));
    waiting.push_back(send(1, at(5611, 16), 1));
    wait_host_done(800, "requests towards the reset partner");
    foreach (waiting[k])
      expect_true(!waiting[k].routed, "partner_reset_setup", $sformatf("%s left without a credit", waiting[k].describe()));

    // PARTNER_RESET, then new requests with the timer off, then the partner's credits
    errors = error_count;
    write_partner_reset();
    csr_write(REG_REQUEST_TIMEOUT, 32'd0);
    u_scoreboard.request_timeout = 0;
    for (int i = 0; i < READ_REQUEST_LIMIT; i++) issue(0, at(5613 + 2 * (i % 4), 16 * (i / 4) + i % 16), 1);
    for (int i = 0; i < 3; i++) issue(1, at(5621 + 2 * i, 5), 1);
    wait_cycles(60);

    // answers come late, so that a request sent twice under one tag is seen before the first answer
    u_partner.dram_latency = 60;
    partner_back();
    wait_quiet(4000, "requests after PARTNER_RESET");
    u_partner.dram_latency = 5;

    // the counters count a request at its decision, and one withdrawn before its header left may count or not
    begin
      logic [31:0] reads;
      logic [31:0] writes;
      int withdrawn_reads;
      int withdrawn_writes;
      withdrawn_reads = !waiting[0].routed;
      withdrawn_writes = !waiting[1].routed;
      csr_read(REG_CNT_READS_REMOTE, reads);
      csr_read(REG_CNT_WRITES_FORWARDED, writes);
      expect_true(reads >= u_scoreboard.count_reads_remote && reads <= u_scoreboard.count_reads_remote + withdrawn_reads &&
                  writes >= u_scoreboard.count_writes_forwarded &&
                  writes <= u_scoreboard.count_writes_forwarded + withdrawn_writes, "withdrawn_requests_counted",
                  $sformatf("CNT_READS_REMOTE %0d and CNT_WRITES_FORWARDED %0d, expected %0d and %0d, %0d and %0d withdrawn",
                            reads, writes, u_scoreboard.count_reads_remote, u_scoreboard.count_writes_forwarded,
                            withdrawn_reads, withdrawn_writes));
      u_scoreboard.count_reads_remote = reads;
      u_scoreboard.count_writes_forwarded = writes;
    end
    if (error_count != errors) take_counters();
    clear_irq();
  endtask

  // Requests wait for answers at the partner when it is reset alone, and PARTNER_RESET is written before
  // their deadlines, or with REQUEST_TIMEOUT 0. Each completes with an error and gives back its read slot or
  // WR_FWD entry.
  task automatic requests_at_reset_partner(input int first, input int timeout, input int writes, input int reads,
                                           input int reset_after);
    host_command list[$];
    int held;
    int base_judged;
    int base_reset;
    int open;
    string when;
    when = $sformatf("after PARTNER_RESET with REQUEST_TIMEOUT %0d", timeout);
    csr_write(REG_REQUEST_TIMEOUT, 32'(timeout));
    u_scoreboard.request_timeout = timeout;
    clear_irq();
    for (int b = 0; b < 128; b++)
      for (int k = 0; k < 4; k++) u_scoreboard.blackhole[at(first + 2 * k, b)] = 1'b1;
    for (int i = 0; i < writes; i++) list.push_back(send(1, at(first + 2 * (i % 4), 16 * i), 1 + i % 4));
    for (int i = 0; i < reads; i++) list.push_back(send(0, at(first + 2 * (i % 4), 16 * (i / 4) + 8), 1 + i % 4));
    held = 0;
    for (int i = 0; i < 800 && held < list.size(); i++) begin
      @(posedge core_clk);
      held = u_partner.held.size();
    end
    expect_true(held == list.size(), "partner_reset_setup",
                $sformatf("%0d of %0d requests reached the partner", held, list.size()));
    partner_reset_alone();
    u_scoreboard.blackhole.delete();
    wait_cycles(reset_after);
    base_judged = u_scoreboard.count_timeouts;
    base_reset = u_scoreboard.reset_completions;
    write_partner_reset();
    partner_back();

    // a deadline still ahead ends the wait at the latest, and with the timer off only PARTNER_RESET can
    for (int i = 0; i < TIMER_UNIT * (timeout + 1) + 600; i++) begin
      @(posedge core_clk);
      open = 0;
      foreach (list[k]) if (u_scoreboard.command_open(list[k])) open++;
      if (open == 0) break;
    end
    expect_true(open == 0, "partner_reset_ends_requests",
                $sformatf("%0d of %0d host commands whose requests were at the reset partner are unanswered %0d cycles %s",
                          open, list.size(), cycle - u_scoreboard.partner_reset_cycle, when));
    wait_cycles(40);
    u_scoreboard.partner_was_reset();
    wait_quiet(2000, "requests at the reset partner");
    timeouts_after_partner_reset(base_judged, base_reset, when);
    capacity_check(first + 100, when);
  endtask

  // The partner holds back its answers to FWD_LIMIT single-beat WR_FWDs, or to 24 single-beat RD_REQs,
  // and more of the same wait in the engine for an entry or slot. The partner is reset alone, firmware
  // writes PARTNER_RESET reset_after cycles later, and the partner comes back back_after cycles after
  // that. Every host command must be answered, and then every WR_FWD entry and read slot must be usable.
  task automatic held_at_partner_reset(input int first, input bit write, input int timeout, input int more,
                                       input int reset_after, input int back_after);
    host_command list[$];
    int limit;
    int held;
    int open;
    int sent;
    int errors;
    int base_judged;
    int base_reset;
    int start_judged;
    longint back;
    string when;
    string rule;
    limit = write ? FWD_LIMIT : READ_REQUEST_LIMIT;
    when = $sformatf("after PARTNER_RESET with %0d %s at the partner and %0d waiting, REQUEST_TIMEOUT %0d", limit,
                     write ? "WR_FWD" : "RD_REQ", more, timeout);
    rule = write ? "partner_reset_hold_writes" : "partner_reset_hold_reads";
    csr_write(REG_REQUEST_TIMEOUT, 32'(timeout));
    u_scoreboard.request_timeout = timeout;
    clear_irq();
    start_judged = u_scoreboard.count_timeouts;
    for (int b = 0; b < 128; b++)
      for (int k = 0; k < 4; k++) u_scoreboard.blackhole[at(first + 2 * k, b)] = 1'b1;
    for (int i = 0; i < limit; i++) list.push_back(send(int'(write), at(first + 2 * (i % 4), 16 * (i / 4) + i % 16), 1));
    held = 0;
    for (int i = 0; i < 800 && held < limit; i++) begin
      @(posedge core_clk);
      held = u_partner.held.size();
    end
    for (int i = 0; i < more; i++) list.push_back(send(int'(write), at(first + 2 * (i % 4), 16 * (i / 4 + 6) + 9), 1));
    for (int i = 0; i < 200 && accepted_count(list) < list.size(); i++) @(posedge core_clk);
    wait_cycles(20);
    sent = 0;
    foreach (list[k]) if (list[k].routed) sent++;
    expect_true(held == limit && sent == limit && accepted_count(list) == list.size(), "partner_reset_setup",
                $sformatf("%0d requests held at the partner, %0d sent and %0d of %0d commands accepted, expected %0d and %0d",
                          held, sent, accepted_count(list), list.size(), limit, limit));

    // the partner is reset, firmware writes PARTNER_RESET while it is down, and the partner comes back
    partner_reset_alone();
    u_scoreboard.blackhole.delete();
    wait_cycles(reset_after);
    base_judged = u_scoreboard.count_timeouts;
    base_reset = u_scoreboard.reset_completions;
    sent = u_link.tx_request_headers;

    // The partner's reset lost the held requests, and PARTNER_RESET frees their tags at once, before
    // their error completions reach the pins. The bench drops them first, so that a tag taken again
    // after the write is not seen as reused.
    for (int k = 0; k < limit; k++) begin
      int tags[$];
      tags.delete();
      foreach (u_scoreboard.forward_tags[t]) if (u_scoreboard.forward_tags[t] == list[k].serial) tags.push_back(t);
      foreach (u_scoreboard.read_tags[t]) if (u_scoreboard.read_tags[t] == list[k]) tags.push_back(t);
      foreach (tags[i]) begin
        if (write) u_scoreboard.forward_tags.delete(tags[i]);
        else begin
          u_scoreboard.read_tag_used.delete(tags[i]);
          u_scoreboard.read_tags.delete(tags[i]);
        end
      end
    end
    write_partner_reset();
    wait_cycles(back_after);
    expect_true(u_link.tx_request_headers == sent, "requests_held_at_partner_reset",
                $sformatf("%0d request messages started on link_tx between PARTNER_RESET and the partner's LINK_RESET %s",
                          u_link.tx_request_headers - sent, when));
    partner_back();
    back = cycle;

    for (int i = 0; i < STALL_TRANSFER_BOUND; i++) begin
      @(posedge core_clk);
      open = 0;
      foreach (list[k]) if (u_scoreboard.command_open(list[k])) open++;
      if (open == 0) break;
    end
    expect_true(open == 0, {rule, "_answered"},
                $sformatf("%0d of %0d host commands unanswered %0d cycles after the partner's return %s", open, list.size(),
                          cycle - back, when));

    // the bench's own way out when requests were lost, so that the later checks start from free entries
    if (open > 0) begin
      write_partner_reset();
      for (int i = 0; i < 2000 && open > 0; i++) begin
        @(posedge core_clk);
        open = 0;
        foreach (list[k]) if (u_scoreboard.command_open(list[k])) open++;
      end
    end
    wait_cycles(40);
    u_scoreboard.partner_was_reset();
    wait_quiet(3000, {rule, " drained"});
    timeouts_after_partner_reset(base_judged, base_reset, when, base_judged - start_judged);
    errors = error_count;
    capacity_check(first + 10, when, rule);
    if (error_count != errors) begin
      write_partner_reset();
      wait_cycles(40);
      u_scoreboard.partner_was_reset();
      wait_quiet(3000, {rule, " freed"});
      take_counters();
      clear_irq();
    end
  endtask

  // request messages of extent x and of the given kind logged on link_tx from cycle start on
  function automatic int sent_on_link(int x, logic [3:0] kind, longint start, output message found);
    int n;
    n = 0;
    found = null;
    foreach (u_scoreboard.requests_sent[i]) begin
      message m;
      m = u_scoreboard.requests_sent[i];
      if (int'(m.extent) != x || m.kind != kind || m.first_cycle < start) continue;
      if (found == null) found = m;
      n++;
    end
    return n;
  endfunction

  // With the partner's GNTs held back, the engine must open a pull for each of TRACKER_ENTRIES remote
  // extents at once, which takes every context credit and every grant context of the partner.
  task automatic pulls_at_return(input int first, input string rule, input string when, output int extents[$]);
    int sent;
    int others;
    message m;
    extents.delete();
    for (int i = 0; i < TRACKER_ENTRIES; i++) extents.push_back(first + 2 * i);
    foreach (extents[i]) u_partner.brain.hold_grant[extents[i]] = 1'b1;
    set_migrate(1'b1);
    foreach (extents[i]) begin
      issue(1, at(extents[i], 7), 1);
      wait_cycles(2);
    end
    sent = 0;
    for (int i = 0; i < 1500 && sent < extents.size(); i++) begin
      @(posedge core_clk);
      sent = 0;
      foreach (extents[k]) sent += sent_on_link(extents[k], MSG_REQ, 0, m);
    end
    wait_cycles(100);
    sent = 0;
    foreach (extents[k]) sent += sent_on_link(extents[k], MSG_REQ, 0, m);
    others = u_partner.brain.contexts.size();
    foreach (extents[k]) if (u_partner.brain.contexts.exists(extents[k])) others--;
    expect_true(sent == TRACKER_ENTRIES && others == 0, {rule, "_context_credits"},
                $sformatf("the engine sent %0d REQs for %0d host writes that each start a pull, %s, with the partner's GNTs held back, while other extents held %0d of the partner's %0d grant contexts",
                          sent, TRACKER_ENTRIES, when, others, TRACKER_ENTRIES));
    set_migrate(1'b0);
  endtask

  // MIGRATE_THRESHOLD 1 and every timeout 0. A pull of remote extent x waits with its REQ, or with
  // invalidate set its INV after the GNT, for a request credit that the link withholds. The partner is
  // reset alone, and reset_after cycles later firmware writes PARTNER_RESET, which fails the pull. Firmware
  // resolves it with the partner as owner, and the partner copies the entries and returns. The REQ or INV
  // must never leave, a WR_FWD kept at the write must, and the engine must then open as many pulls as the
  // partner has grant contexts.
  task automatic failed_pull_request(input int first, input int x, input bit invalidate, input int reset_after,
                                     input int pulls_first, ref int touched[$]);
    string rule;
    string what;
    string message_name;
    host_command lost[$];
    host_command forward;
    message m;
    entry_t e;
    logic [31:0] raw;
    logic [31:0] protocol_errors;
    logic [31:0] timeouts;
    logic [31:0] value;
    int epoch;
    int base_reset;
    int errors;
    int open;
    int kept;
    int pulls[$];
    bit stray;
    longint written;
    longint failed;
    longint arrival;
    logic [3:0] kind;
    rule = invalidate ? "failed_pull_invalidate_dropped" : "failed_pull_request_dropped";
    kind = invalidate ? MSG_INV : MSG_REQ;
    message_name = invalidate ? "INV" : "REQ";
    what = $sformatf("the pull of extent %0d with its %s waiting for a request credit at PARTNER_RESET (written %0d cycles after the partner's reset)",
                     x, message_name, reset_after);
    errors = error_count;
    configure(1, 1'b0, 0, 0, 0);
    wait_quiet(2000, {rule, " start"});
    expect_true(u_link.engine_credits[VC_REQUEST] == LINK_CREDITS, {rule, "_setup"},
                $sformatf("the engine holds %0d request credits", u_link.engine_credits[VC_REQUEST]));
    clear_irq();
    epoch = int'(u_scoreboard.mirror.get(x).epoch);
    csr_read(REG_CNT_PROTOCOL_ERRORS, protocol_errors);
    u_scoreboard.requests_sent.delete();
    u_scoreboard.log_requests = 1'b1;

    if (!invalidate) begin
      // the link delivers none of the request flits, so 24 reads and 4 writes spend the 32 credits
      u_link.stall_consume[VC_REQUEST] = 1'b1;
      for (int i = 0; i < READ_REQUEST_LIMIT; i++) lost.push_back(send(0, at(first + 2 * (i % 4), 16 * (i / 4) + i % 16), 1));
      for (int i = 0; i < 4; i++) lost.push_back(send(1, at(first + 2 * i, 16 * 7 + 3), 1));
      for (int i = 0; i < 600; i++) begin
        @(posedge core_clk);
        open = 0;
        foreach (lost[k]) if (!lost[k].routed) open++;
        if (open == 0 && u_link.engine_credits[VC_REQUEST] == 0) break;
      end
      expect_true(open == 0 && u_link.engine_credits[VC_REQUEST] == 0, {rule, "_setup"},
                  $sformatf("%0d of %0d remote reads and writes sent, %0d request credits left", lost.size() - open,
                            lost.size(), u_link.engine_credits[VC_REQUEST]));

      // the write of x and the REQ of its pull wait for a credit
      set_migrate(1'b1);
      forward = send(1, at(x, 5), 1);
      wait_cycles(150);
      dir_read(x, e, raw);
      expect_true(forward.accept_cycle >= 0 && !forward.routed && e.state == STATE_PULLING &&
                  sent_on_link(x, MSG_REQ, 0, m) == 0, {rule, "_setup"},
                  $sformatf("the write of extent %0d accepted %0d, its WR_FWD sent %0d, the entry in state %0d, expected a pull waiting with its REQ",
                            x, forward.accept_cycle >= 0, forward.routed, e.state));
    end else begin
      // the partner takes every request flit but returns no credit; 29 reads leave 3 credits, which the
      // write of x and the REQ of its pull spend
      u_link.withhold_credit[VC_REQUEST] = 1'b1;
      for (int i = 0; i < LINK_CREDITS - 3; i++) lost.push_back(send(0, at(first + 2 * (i % 4), 16 * (i / 4) + i % 16), 1));
      for (int i = 0; i < 1000; i++) begin
        @(posedge core_clk);
        open = 0;
        foreach (lost[k]) if (lost[k].accept_cycle < 0 || u_scoreboard.command_open(lost[k])) open++;
        if (open == 0) break;
      end
      expect_true(open == 0 && u_link.engine_credits[VC_REQUEST] == 3, {rule, "_setup"},
                  $sformatf("%0d of %0d remote reads answered, %0d request credits left", lost.size() - open, lost.size(),
                            u_link.engine_credits[VC_REQUEST]));
      lost.delete();

      // the GNT comes back and the INV waits for a credit
      set_migrate(1'b1);
      forward = send(1, at(x, 5), 1);
      for (int i = 0; i < 600 && !(u_scoreboard.pull_phase.exists(x) && u_scoreboard.pull_phase[x] == 2); i++)
        @(posedge core_clk);
      wait_cycles(60);
      dir_read(x, e, raw);
      expect_true(write_answered(forward) && u_scoreboard.writes[forward.serial].ok && e.state == STATE_INVALIDATING &&
                  sent_on_link(x, MSG_INV, 0, m) == 0 && u_link.engine_credits[VC_REQUEST] == 0, {rule, "_setup"},
                  $sformatf("the write of extent %0d answered %0d, the entry in state %0d, %0d request credits left, expected a committed pull waiting with its INV",
                            x, write_answered(forward), e.state, u_link.engine_credits[VC_REQUEST]));
    end

    // firmware clears MIGRATE_ENABLE, the partner is reset alone, and PARTNER_RESET follows while it is down
    set_migrate(1'b0);
    partner_reset_alone();
    if (!invalidate) forward.outcome = EXPECT_OKAY;
    u_link.stall_consume[VC_REQUEST] = 1'b0;
    csr_read(REG_CNT_TIMEOUTS, timeouts);
    wait_cycles(reset_after);
    base_reset = u_scoreboard.reset_completions;
    write_partner_reset();
    written = u_scoreboard.partner_reset_cycle;

    // the requests at the partner end with err, and the pull fails
    failed = -1;
    for (int i = 0; i < 2000; i++) begin
      @(posedge core_clk);
      if (failed < 0 && csr_irq) failed = cycle;
      open = 0;
      foreach (lost[k]) if (u_scoreboard.command_open(lost[k])) open++;
      if (failed >= 0 && open == 0) break;
    end
    $display("%s: pull of extent %0d failed %0d cycles after PARTNER_RESET", rule, x, failed < 0 ? -1 : failed - written);
    if (!invalidate)
      expect_true(open == 0 && u_scoreboard.reset_completions - base_reset == lost.size(), {rule, "_requests_ended"},
                  $sformatf("%0d of %0d requests at the reset partner completed with err after PARTNER_RESET, %0d unanswered",
                            u_scoreboard.reset_completions - base_reset, lost.size(), open));
    expect_true(failed >= 0, {rule, "_pull_fails"},
                $sformatf("no csr_irq within 2,000 cycles of PARTNER_RESET for %s", what));
    csr_read(REG_IRQ_STATUS, value);
    expect_true(value[4:0] == 5'b00010, {rule, "_pull_fails"},
                $sformatf("IRQ_STATUS %b after PARTNER_RESET for %s, expected the pull timeout bit alone", value[4:0], what));
    csr_read(REG_XFER_FAILED, value);
    expect_true(value == (32'h8000_0000 | 32'(x)), {rule, "_pull_fails"},
                $sformatf("XFER_FAILED %h after PARTNER_RESET for %s", value, what));
    csr_read(REG_CNT_TIMEOUTS, value);
    expect_true(value == timeouts + 1, {rule, "_pull_fails"},
                $sformatf("CNT_TIMEOUTS rose by %0d after PARTNER_RESET for %s, expected 1", value - timeouts, what));
    extra_timeouts += int'(value - timeouts);

    // firmware resolves with the partner as owner, and the partner copies the entry and returns
    resolve_here(x, 1, epoch, 1'b1);
    clear_irq();
    wait_cycles(40);
    u_scoreboard.partner_was_reset();
    u_partner.brain.dir.set(x, stable(1, epoch));
    u_link.withhold_credit[VC_REQUEST] = 1'b0;
    partner_back();
    for (int i = 0; i < 2000 && u_scoreboard.partner_link_reset_cycle < written; i++) @(posedge core_clk);
    arrival = u_scoreboard.partner_link_reset_cycle;
    expect_true(arrival >= written, {rule, "_setup"}, "the partner's LINK_RESET did not reach the engine");
    while (cycle < arrival + 600 || (!invalidate && !write_answered(forward) && cycle < arrival + 2000))
      @(posedge core_clk);

    if (sent_on_link(x, kind, written, m) > 0)
      fail_check(rule, $sformatf("%s sent on link_tx %0d cycles after the partner's LINK_RESET reached the engine; PARTNER_RESET %0d cycles earlier failed %s",
                                 m.describe(), m.first_cycle - arrival, m.first_cycle - written, what));
    else note(rule);
    if (sent_on_link(x, invalidate ? MSG_REQ : MSG_INV, written, m) > 0)
      fail_check(rule, $sformatf("%s sent on link_tx %0d cycles after the partner's LINK_RESET reached the engine; PARTNER_RESET %0d cycles earlier failed %s",
                                 m.describe(), m.first_cycle - arrival, m.first_cycle - written, what));
    if (!invalidate) begin
      kept = sent_on_link(x, MSG_WR_FWD, arrival, m);
      expect_true(kept == 1 && write_answered(forward) && u_scoreboard.writes[forward.serial].ok, {rule, "_kept_forward"},
                  $sformatf("the WR_FWD of extent %0d kept at PARTNER_RESET sent %0d times after the partner's LINK_RESET, its host write answered %0d without err %0d",
                            x, kept, write_answered(forward), write_answered(forward) && u_scoreboard.writes[forward.serial].ok));

      // The bank counted the kept WR_FWD at its decision, before firmware rewrote the entry, while the
      // scoreboard counts a WR_FWD as it leaves, so the mirror goes back to the rewritten count.
      e = u_scoreboard.mirror.get(x);
      e.fwd_count = '0;
      u_scoreboard.mirror.set(x, e);
    end
    csr_read(REG_CNT_PROTOCOL_ERRORS, value);
    expect_true(value == protocol_errors, {rule, "_no_protocol_error"},
                $sformatf("CNT_PROTOCOL_ERRORS rose by %0d within 600 cycles of the partner's LINK_RESET after %s", value - protocol_errors,
                          what));
    csr_read(REG_IRQ_STATUS, value);
    expect_true(value[4:0] == 5'b0, {rule, "_no_protocol_error"},
                $sformatf("IRQ_STATUS %b within 600 cycles of the partner's LINK_RESET after %s", value[4:0], what));

    u_scoreboard.pull_phase.delete(x);
    pulls_at_return(pulls_first, rule, $sformatf("600 cycles after the partner's return from a reset that failed %s", what), pulls);

    // The bench's own way out when the REQ left: the grant context that it opened at the partner is
    // dropped there without a credit, and the bench takes the engine's count as whole once the pulls
    // have drained, so that the later cases start clean.
    stray = u_partner.brain.contexts.exists(x);
    if (stray) begin
      u_partner.brain.contexts.delete(x);
      u_partner.brain.dir.set(x, stable(1, epoch));
    end
    foreach (pulls[i]) u_partner.brain.hold_grant.delete(pulls[i]);
    wait_quiet(4000, {rule, " drained"});
    if (stray) u_scoreboard.engine_context_credits = TRACKER_ENTRIES;
    u_scoreboard.log_requests = 1'b0;
    u_scoreboard.requests_sent.delete();

    // The engine frees a pull entry and counts it some time after the ACK, several hundred cycles for the
    // last of 48 pulls closing together, so the counters are judged once CNT_PULLS has caught up.
    for (int i = 0; i < 50; i++) begin
      csr_read(REG_CNT_PULLS, value);
      if (value == u_scoreboard.count_pulls + extra_pulls) break;
      wait_cycles(20);
    end
    if (error_count != errors) take_counters();
    clear_irq();

    touched.push_back(x);
    for (int i = 0; i < 4; i++) touched.push_back(first + 2 * i);
    foreach (pulls[i]) touched.push_back(pulls[i]);
  endtask

  task automatic partner_reset_hold(ref int touched[$]);
    if (max_cycles < cycle + 40000) max_cycles = cycle + 40000;
    configure(0, 1'b0, 0, 0, 0);
    if (chosen("partner_reset_hold")) begin
      held_at_partner_reset(7501, 1'b1, 0, 5, 100, 200);
      held_at_partner_reset(7521, 1'b1, 3, 2, 300, 150);
      held_at_partner_reset(7541, 1'b0, 0, 6, 200, 200);
      held_at_partner_reset(7561, 1'b0, 2, 3, 150, 250);
    end
    u_scoreboard.partner_reset_cycle = -1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 9; i++) touched.push_back(7501 + 20 * k + 2 * i);
  endtask

  task automatic failed_pull_requests(ref int touched[$]);
    if (max_cycles < cycle + 30000) max_cycles = cycle + 30000;
    if (chosen("failed_pull_request_dropped")) failed_pull_request(7601, 7621, 1'b0, 200, 7701, touched);
    if (chosen("failed_pull_invalidate_dropped")) failed_pull_request(7631, 7641, 1'b1, 150, 7801, touched);
    u_scoreboard.partner_reset_cycle = -1;
  endtask

  task automatic partner_requests(ref int touched[$]);
    configure(0, 1'b0, 0, 0, 1);
    if (chosen("late")) late_answers();
    if (chosen("waiting")) requests_waiting_for_credit();
    if (chosen("at_partner")) requests_at_reset_partner(5701, 25, 5, 20, 200);
    if (chosen("at_partner_off")) requests_at_reset_partner(5901, 0, 3, 6, 100);
    u_scoreboard.partner_reset_cycle = -1;
    touched.push_back(5501);
    touched.push_back(5511);
    touched.push_back(5601);
    touched.push_back(5611);
    touched.push_back(5701);
    touched.push_back(5901);
  endtask

  // The partner pulls an extent that this controller refuses (kind): the engine must return the REQ's
  // context credit all the same. The context of a REQ refused on an uncorrectable entry closes through
  // the bank, so its credit is judged once firmware has rewritten the entry (repair).
  task automatic refused_pull(input int x, input string kind, input bit repair = 1'b0);
    int returned;
    int credits;
    credits = u_partner.brain.context_credits;
    returned = u_scoreboard.context_credits_returned;
    u_scoreboard.contexts_resolved++;
    u_scoreboard.count_protocol_errors++;
    if (!u_partner.pull(x)) begin
      fail($sformatf("the partner could not pull extent %0d", x));
      return;
    end
    if (repair) begin
      wait_cycles(200);
      dir_write(x, stable(0, 0));
    end
    for (int i = 0; i < 500 && u_scoreboard.context_credits_returned == returned; i++) @(posedge core_clk);
    expect_true(u_scoreboard.context_credits_returned == returned + 1, "refused_req_returns_credit",
                $sformatf("no CTX_CREDIT within 500 cycles of the partner's REQ for extent %0d, which the engine refused (%s)%s",
                          x, kind, repair ? ", after firmware rewrote the entry" : ""));
    u_partner.settle(x, 0, 0);
    u_scoreboard.grant_phase.delete(x);
    wait_cycles(100);
    expect_true(u_partner.brain.context_credits == credits, "refused_req_credit_count",
                $sformatf("the partner holds %0d context credits after a refused REQ, %0d before", u_partner.brain.context_credits,
                          credits));
    if (u_scoreboard.context_credits_returned == returned) u_scoreboard.contexts_resolved--;
    if (u_partner.brain.context_credits != credits) expected_lost_contexts += credits - u_partner.brain.context_credits;
  endtask

  // Partner requests that reach a grant context that has failed wait in its fence list, and are no
  // protocol errors: three WR_FWD, two RD_REQ and a new REQ, after the partner's firmware has settled.
  task automatic parked_at_failed_context(input int x);
    logic [31:0] count;
    logic [31:0] status;
    bit failed;
    csr_write(REG_GRANT_TIMEOUT, 32'd3);
    clear_irq();
    u_partner.brain.hold_inv[x] = 1'b1;
    void'(u_partner.pull(x));
    for (int i = 0; i < 400 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] == 2); i++)
      @(posedge core_clk);
    issue(1, at(x, 32), 2);
    wait_timer_irq(2, TIMER_GRANT, u_scoreboard.req_arrival[x], u_scoreboard.grant_cycle[x], "grant_timeout_parking");
    extra_timeouts++;
    clear_irq();

    // the partner's firmware settles first, with the engine as owner, and its requests follow
    u_partner.settle(x, 0, 0);
    for (int i = 0; i < 3; i++) u_partner.host_write(at(x, 16 * i + 1), 2);
    for (int i = 0; i < 2; i++) u_partner.host_read(at(x, 64 + 16 * i), 1);
    wait_cycles(2);
    u_partner.brain.hold_inv[x] = 1'b1;
    expect_true(u_partner.pull(x), "parked_partner_pull", $sformatf("the partner could not pull extent %0d again", x));
    for (int i = 0; i < 400 && !(u_partner.outbox[VC_REQUEST].size() == 0 && u_link.sending[VC_REQUEST] == null); i++)
      @(posedge core_clk);
    wait_cycles(100);
    csr_read(REG_CNT_PROTOCOL_ERRORS, count);
    csr_read(REG_IRQ_STATUS, status);
    expect_true(count == u_scoreboard.count_protocol_errors && !status[4], "parked_at_failed_context",
                $sformatf("6 partner requests parked at the failed grant context of extent %0d: CNT_PROTOCOL_ERRORS rose by %0d, IRQ_STATUS bit 4 is %0d",
                          x, count - u_scoreboard.count_protocol_errors, status[4]));
    u_scoreboard.count_protocol_errors = count;
    clear_irq();

    // Firmware here resolves with itself as owner, and the parked requests are served in order. The
    // partner holds its INV back, so that the count is judged before the new grant can complete.
    u_scoreboard.grant_resolved(x, cycle);
    u_scoreboard.grant_phase[x] = 1;
    u_scoreboard.grant_epoch[x] = 8'd0;
    extra_grants++;
    dir_write(x, stable(0, 0));
    csr_write(REG_XFER_RESOLVE, 32'(x));
    for (int i = 0; i < 1000 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2); i++)
      @(posedge core_clk);
    expect_true(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= 2, "parked_requests_served",
                $sformatf("no GNT for the REQ parked at the failed grant context of extent %0d", x));
    wait_cycles(40);
    csr_read(REG_CNT_PROTOCOL_ERRORS, count);
    csr_read(REG_IRQ_STATUS, status);
    expect_true(count == u_scoreboard.count_protocol_errors && !status[4], "parked_at_failed_context",
                $sformatf("partner requests released from the failed grant context of extent %0d: CNT_PROTOCOL_ERRORS rose by %0d, IRQ_STATUS bit 4 is %0d",
                          x, count - u_scoreboard.count_protocol_errors, status[4]));
    u_scoreboard.count_protocol_errors = count;
    if (u_scoreboard.grant_cycle.exists(x))
      judge_failure(2, 3, u_scoreboard.grant_cycle[x], "grant_timer_starts_at_gnt",
                    $sformatf("the grant context of extent %0d opened at XFER_RESOLVE (GRANT_TIMEOUT 3)", x), failed);
    if (failed) begin
      // nothing was committed at the partner, whose INV never left
      u_partner.settle(x, 0, 0);
      resolve_here(x, 0, 0, 1'b0);
      wait_quiet(3000, "requests parked at a failed grant context");
      take_counters();
    end else begin
      u_partner.send_held_inv(x);
      wait_quiet(3000, "requests parked at a failed grant context");
      expect_true(u_partner.brain.owned(x), "parked_requests_served",
                  $sformatf("the REQ parked at the failed grant context of extent %0d was not granted", x));
    end
    clear_irq();
  endtask

  // a REQ that the engine refuses: an uncorrectable entry, an entry that firmware wrote in a transfer
  // state, an extent that is not owned here
  task automatic refused_cases();
    entry_t t;
    inject(6100, 32'h3 << 8);
    refused_pull(6100, "uncorrectable entry", 1'b1);
    csr_write(REG_ECC_STATUS, 32'h3);
    clear_irq();

    t = stable(0, 0);
    t.state = STATE_GRANTING;
    dir_write(6102, t);
    refused_pull(6102, "entry written GRANTING");
    dir_write(6102, stable(0, 0));
    clear_irq();

    dir_write(6104, stable(1, 0));
    refused_pull(6104, "extent not owned here");
    dir_write(6104, stable(0, 0));
    clear_irq();
  endtask

  task automatic refused_requests(ref int touched[$]);
    configure(0, 1'b0, 0, 0, 0);
    if (chosen("refused")) refused_cases();
    if (chosen("parked")) parked_at_failed_context(6110);
    touched.push_back(6100);
    touched.push_back(6102);
    touched.push_back(6104);
    touched.push_back(6110);
  endtask

  // each group alone, and all three in one run
  task automatic run_transfer_timers(output int touched[$]);
    max_cycles = 60000;
    bring_up(0, 2);
    enable();
    transfer_timers(touched);
  endtask

  task automatic run_partner_requests(output int touched[$]);
    max_cycles = 60000;
    bring_up(0, 2);
    enable();
    partner_requests(touched);
  endtask

  task automatic run_refused_requests(output int touched[$]);
    max_cycles = 30000;
    bring_up(0, 2);
    enable();
    refused_requests(touched);
  endtask

  task automatic run_recovery(output int touched[$]);
    max_cycles = 150000;
    bring_up(0, 2);
    enable();
    transfer_timers(touched);
    refused_requests(touched);
    partner_requests(touched);
  endtask
