  // Built only with OTE_REVIEW_RUNS defined, because these runs read the engine's state and the sign-off
  // bench may not reach inside the design.

  longint review_last_answer = 0;
  int review_free_min = 512;
  longint review_host_wait = 0;
  longint review_host_wait_max = 0;
  longint review_accepted = 0, review_fences = 0, review_appends = 0, review_direct = 0, review_pops = 0;
  longint review_port_wait = 0, review_register_wait = 0, review_engine_route_stall = 0, review_d2_stall = 0, review_cmd_wait = 0, review_engine_decisions = 0;

  task automatic review_reinit(input int extents[$]);
    check_after_core_reset();
    if (u_partner.peer_reset_due) partner_firmware_after_reset();
    sweep(engine_id, init_pattern);
    for (int x = 0; x < EXTENTS; x++) begin
      entry_t p;
      p = u_partner.brain.dir.get(x);
      if (p.owner != directory::pattern_owner(init_pattern, x) || p.epoch != 8'd0) dir_write(x, stable(p.owner, p.epoch));
    end
    foreach (extents[i]) begin
      entry_t t;
      t = stable(0, 0);
      u_partner.brain.dir.set(extents[i], t);
      t.state = STATE_RELEASING;
      dir_write(extents[i], t);
    end
    $display("review: %0d extents written RELEASING towards this controller with no entry open, the first %0d", extents.size(), extents[0]);
    configure(0, 1'b0, 0, 0, 0);
    enable();
  endtask

  task automatic review_setup(input int extents[$]);
    bring_up(0, 2);
    configure(0, 1'b0, 0, 0, 0);
    enable();
    for (int i = 0; i < 500 && (u_scoreboard.dropping || u_partner.awaiting_ack); i++) @(posedge core_clk);
    for (int i = 0; i < 32; i++) issue(i % 2, at(640 + i % 16, 16 * (i / 16)), 1);
    wait_quiet(3000, "traffic before the reset");
    reset_core(16);
    review_reinit(extents);
    for (int i = 0; i < 3000 && u_scoreboard.dropping; i++) @(posedge core_clk);
    review_last_answer = cycle;
    fork
      while (!finished) begin
        @(posedge core_clk);
        if (rst_n && ((host_wresp_valid && host_wresp_ready) || (host_rdata_valid && host_rdata_ready && host_rdata_last)))
          review_last_answer = cycle;
        if (rst_n) begin
          if (int'(dut.u_xfer.pool_free_count) < review_free_min) review_free_min = int'(dut.u_xfer.pool_free_count);
          review_host_wait = (dut.u_xfer.d2_valid && dut.u_xfer.d2_fence && dut.u_xfer.d2_host && !dut.u_xfer.d2_host_room)
                           ? review_host_wait + 1 : 0;
          if (review_host_wait > review_host_wait_max) review_host_wait_max = review_host_wait;
          review_accepted += host_cmd_valid && host_cmd_ready;
          review_fences += dut.u_xfer.d2_fire && dut.u_xfer.d2_fence;
          review_appends += dut.u_xfer.reissue_append;
          review_direct += dut.u_xfer.d2_reissue;
          review_pops += dut.u_xfer.reissue_pop;
          review_port_wait += dut.u_xfer.op_valid && !dut.u_xfer.op_ready;
          review_register_wait += dut.u_xfer.reissue_valid && !dut.u_xfer.reissue_leaving;
          review_engine_route_stall += dut.u_xfer.decision_valid && !dut.u_xfer.decision_ready;
          review_engine_decisions += dut.u_xfer.decision_valid && dut.u_xfer.decision_ready;
          review_d2_stall += dut.u_xfer.d2_valid && dut.u_xfer.d2_stall;
          review_cmd_wait += host_cmd_valid && !host_cmd_ready;
        end
      end
    join_none
  endtask

  function automatic string review_banks();
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      text = {text, $sformatf(" bank %0d: queue ready %0d, decision %0d %s %s ready %0d;", b, dut.u_router.queue_ready[b],
                              dut.decision_valid[b], dut.decision[b].op.kind.name(), dut.decision[b].outcome.name(),
                              dut.decision_ready[b])};
    return text;
  endfunction

  // extent 18 trace for the order run
  initial begin
    #0.2;
    if (test == "review_order") begin
      fork
        while (!finished) begin
          @(posedge core_clk);
          if (rst_n && dut.u_xfer.d2_valid && dut.u_xfer.d2.extent == 13'd18 && !dut.u_xfer.d2_stall)
            $display("review cycle %0d: d2 %s %s of extent 18 tag %0d, open entry %0d, fence list %0d, reissue list %0d, register %0d",
                     cycle, dut.u_xfer.d2.kind.name(), dut.u_xfer.d2.outcome.name(), dut.u_xfer.d2.tag, dut.u_xfer.d2_any,
                     dut.u_xfer.d2_append, dut.u_xfer.reissue_append, dut.u_xfer.d2_reissue);
          if (rst_n && dram_awvalid && dram_awready && dram_awaddr[32:20] == 13'd18)
            $display("review cycle %0d: DRAM AW of extent 18 at %h", cycle, dram_awaddr);
          if (rst_n && host_cmd_valid && host_cmd_ready && host_cmd_addr[27:15] == 13'd18)
            $display("review cycle %0d: host command op %0d of extent 18 tag %0d", cycle, host_cmd_op, host_cmd_tag);
          if (rst_n && host_wresp_valid && host_wresp_ready)
            $display("review cycle %0d: host write response tag %0d err %0d", cycle, host_wresp_tag, host_wresp_err);
          if (rst_n && dut.u_xfer.op_valid && dut.u_xfer.op_ready && dut.u_xfer.op.extent == 13'd18)
            $display("review cycle %0d: engine port %s%s of extent 18 tag %0d", cycle, dut.u_xfer.op.kind.name(),
                     dut.u_xfer.op.released ? " released" : "", dut.u_xfer.op.tag);
        end
      join_none
    end
  end

  function automatic void review_state(string what);
    $display("review %s at cycle %0d: pool free %0d (lowest %0d), d2 valid %0d fence %0d host %0d kind %s extent %0d any %0d stall %0d host_room %0d, reissue register %0d list %0d, port valid %0d head %s extent %0d, host outstanding %0d, partner outstanding %0d, last host answer at cycle %0d, longest host fence wait for a pointer %0d cycles",
             what, cycle, dut.u_xfer.pool_free_count, review_free_min, dut.u_xfer.d2_valid, dut.u_xfer.d2_fence,
             dut.u_xfer.d2_host, dut.u_xfer.d2.kind.name(), dut.u_xfer.d2.extent, dut.u_xfer.d2_any, dut.u_xfer.d2_stall,
             dut.u_xfer.d2_host_room, dut.u_xfer.reissue_valid, dut.u_xfer.reissue_listed, dut.u_xfer.op_valid,
             dut.u_xfer.op.kind.name(), dut.u_xfer.op.extent, u_scoreboard.by_tag.size(), u_partner.outstanding,
             review_last_answer, review_host_wait_max);
    $display("review counts at cycle %0d: %0d commands accepted, %0d fence decisions, %0d joined the reissue list, %0d straight to the register, %0d list pops; port head waiting %0d cycles, register waiting %0d, engine route held %0d, %0d decisions taken, d2 stalled %0d, host command waiting %0d",
             cycle, review_accepted, review_fences, review_appends, review_direct, review_pops, review_port_wait,
             review_register_wait, review_engine_route_stall, review_engine_decisions, review_d2_stall, review_cmd_wait);
  endfunction

  // Extents 16 and up, one a bank, are RELEASING towards this controller with no entry open. The host
  // reads them one command a cycle up to HOST_COMMAND_LIMIT, and the partner reads them too, so that host
  // and partner nodes share the reissue list.
  task automatic run_review_pool(output int touched[$]);
    int extents[$];
    int partner_reads;
    int host_reads;
    int partner_wait;
    max_cycles = 60000;
    begin
      int count;
      if (!$value$plusargs("extents=%d", count)) count = 8;
      for (int i = 0; i < count; i++) extents.push_back(16 + i);
    end
    if (!$value$plusargs("partner_reads=%d", partner_reads)) partner_reads = 24;
    if (!$value$plusargs("host_reads=%d", host_reads)) host_reads = 600;
    if (!$value$plusargs("partner_wait=%d", partner_wait)) partner_wait = 300;
    review_setup(extents);
    begin
      int latency;
      if ($value$plusargs("read_latency=%d", latency)) u_dram.read_latency = latency;
      if ($value$plusargs("rdata_ready_pct=%d", latency)) u_host.rdata_ready_pct = latency;
    end
    for (int i = 0; i < host_reads; i++)
      if ($test$plusargs("random_order")) issue(0, at(extents[$urandom_range(0, extents.size() - 1)], 16 * ((i / extents.size()) % 64)), 1);
      else issue(0, at(extents[i % extents.size()], 16 * ((i / extents.size()) % 64)), 1);
    wait_cycles(partner_wait);
    review_state("before the partner reads");
    for (int i = 0; i < partner_reads; i++) u_partner.host_read(at(extents[i % extents.size()], 16 * (i % 64) + 1), 1);
    begin
      int partner_writes;
      if (!$value$plusargs("partner_writes=%d", partner_writes)) partner_writes = 0;
      for (int i = 0; i < partner_writes; i++) u_partner.host_write(at(extents[i % extents.size()], 16 * (i % 64) + 2), 1);
    end
    for (int i = 0; i < 30000 && !(u_host.idle() && u_scoreboard.by_tag.size() == 0 && u_partner.outstanding == 0); i++) begin
      @(posedge core_clk);
      if (i % 500 == 0) review_state("progress");
      if (cycle - review_last_answer > 3000) begin
        review_state("no host answer for 3,000 cycles");
        $display("review banks at cycle %0d:%s", cycle, review_banks());
        fail_check("review_pool_commands_complete", "the engine stopped with host commands outstanding");
        stop_run("review pool");
      end
    end
    review_state("after the reads");
    wait_quiet(5000, "review pool");
    foreach (extents[i]) touched.push_back(extents[i]);
    foreach (touched[i]) set_owner(touched[i], u_partner.brain.dir.get(touched[i]).owner, 0);
  endtask

  // Reads fill the reissue list in the setting of the pool run, write A of extent 18 joins it behind
  // them, a REQ of extent 18 opens a grant context, and write B of the same beat follows. A later host
  // read of the beat must return B.
  task automatic run_review_order(output int touched[$]);
    int extents[$];
    int fill;
    int req_delay;
    int b_delay;
    max_cycles = 40000;
    begin
      int count;
      if (!$value$plusargs("extents=%d", count)) count = 8;
      for (int i = 0; i < count; i++) extents.push_back(16 + i);
    end
    if (!$value$plusargs("fill=%d", fill)) fill = 300;
    if (!$value$plusargs("req_delay=%d", req_delay)) req_delay = 2;
    if (!$value$plusargs("b_delay=%d", b_delay)) b_delay = 30;
    review_setup(extents);
    for (int i = 0; i < fill; i++)
      if ($test$plusargs("random_order")) issue(0, at(extents[$urandom_range(0, extents.size() - 1)], 16 * ((i / extents.size()) % 64)), 1);
      else issue(0, at(extents[i % extents.size()], 16 * ((i / extents.size()) % 64)), 1);
    issue(1, at(18, 5), 1);
    for (int i = 0; i < 20000 && !(u_host.queue.size() == 0 && u_host.current == null); i++) @(posedge core_clk);
    wait_cycles(req_delay);
    review_state("write A issued");
    if (!$test$plusargs("no_req")) begin
      message m;
      m = new(MSG_REQ, 18);
      m.epoch = 8'd0;
      u_partner.brain.context_credits--;
      u_scoreboard.contexts_resolved++;
      u_partner.inject(m);
      u_scoreboard.count_protocol_errors += 1;
    end
    wait_cycles(b_delay);
    review_state("REQ sent");
    issue(1, at(18, 5), 1);
    wait_cycles(400);
    review_state("write B issued");
    wait_quiet(5000, "review order writes");
    u_scoreboard.grant_phase.delete(18);
    issue(0, at(18, 5), 1);
    wait_quiet(5000, "review order read");
    review_state("read back");
  endtask

  initial begin
    #0.1;
    if (test == "review_pool") begin
      known_run = 1'b1;
      power_up();
      run_review_pool(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "review_order") begin
      known_run = 1'b1;
      power_up();
      run_review_order(touched);
      run_done = 1'b1;
    end
  end
