diff --git a/design.json b/design.json
index 45ca51c..41ec991 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=remote",
       "+test=dram",
       "+test=timeouts",
-      "+test=errors",
+      "+test=errors +stale_grants",
       "+test=resets",
       "+test=reset_alone",
       "+test=random +seed=7",
diff --git a/doc/design_review.rst b/doc/design_review.rst
index 1cb82af..fd1b385 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -135,8 +135,8 @@ as well.
      - GNT echoes the REQ's epoch and the requester writes e + 1. The bank
        loop keeps about 100 ps for the 8-bit compare and is built in LVT,
        because it misses 1,111 ps in RVT.
-     - the ECO's duplicated-grant run (not written yet), placed timing of
-       the bank loop
+     - run errors with +stale_grants, on the ECO's patched copy only
+       (Specification, Epoch check), and placed timing of the bank loop
    * - S1
      - The old owner has a DRAM read of the extent outstanding when INV
        arrives. AXI4 does not order it against the invalidate command, so its
diff --git a/tb/muskie_ote_tb.sv b/tb/muskie_ote_tb.sv
index 1d98f0b..1e2fca5 100644
--- a/tb/muskie_ote_tb.sv
+++ b/tb/muskie_ote_tb.sv
@@ -32,6 +32,7 @@ module muskie_ote_tb;
   localparam logic [11:0] REG_CNT_TIMEOUTS = 12'h07C;
   localparam logic [11:0] REG_CNT_PROTOCOL_ERRORS = 12'h080;
   localparam logic [11:0] REG_CNT_ERROR_RESPONSES = 12'h084;
+  localparam logic [11:0] REG_CNT_STALE_GRANTS = 12'h088;
   localparam logic [11:0] REG_XFER_FAILED = 12'h090;
   localparam logic [11:0] REG_XFER_RESOLVE = 12'h094;
   localparam logic [11:0] REG_PARTNER_RESET = 12'h098;
@@ -508,6 +509,7 @@ module muskie_ote_tb;
     csr_expect(REG_CNT_TIMEOUTS, u_scoreboard.count_timeouts + extra_timeouts, "cnt_timeouts");
     csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "cnt_protocol_errors");
     csr_expect(REG_CNT_ERROR_RESPONSES, u_scoreboard.count_error_responses, "cnt_error_responses");
+    csr_expect(REG_CNT_STALE_GRANTS, u_scoreboard.count_stale_grants & 32'hFFFF, "cnt_stale_grants");
   endtask
 
   task automatic check_irq(input logic [4:0] expected);
@@ -574,6 +576,9 @@ module muskie_ote_tb;
     $display("SUMMARY run %s seed %0d: %0d cycles, %0d checks held, %0d errors; host reads %0d, writes %0d, beats compared %0d, partner reads %0d, link flits %0d out %0d in",
              test, seed, cycle, total, error_count, u_scoreboard.host_reads_checked, u_scoreboard.host_writes_checked,
              u_scoreboard.beats_checked, u_scoreboard.partner_reads_checked, u_link.tx_flits, u_link.rx_flits);
+    if (u_link.grants_repeated > 0)
+      $display("stale grants: %0d GNTs delivered again by the link, %0d counted stale, %0d refused",
+               u_link.grants_repeated, u_scoreboard.count_stale_grants, u_scoreboard.grants_refused);
     foreach (failures[name]) $display("failed check %s: %0d times", name, failures[name]);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -698,6 +703,7 @@ module muskie_ote_tb;
       known_run = 1'b1;
       power_up();
       run_errors(touched);
+      if ($test$plusargs("stale_grants")) run_stale_grants(touched);
       run_done = 1'b1;
     end
   end
diff --git a/tb/muskie_ote_tb_runs.svh b/tb/muskie_ote_tb_runs.svh
index 51f1c2d..766cc3b 100644
--- a/tb/muskie_ote_tb_runs.svh
+++ b/tb/muskie_ote_tb_runs.svh
@@ -1483,7 +1483,7 @@
     csr_expect(REG_ID, ID_VALUE, "id_read_only");
     begin
       logic [11:0] undefined[7];
-      undefined = '{12'h01C, 12'h028, 12'h05C, 12'h088, 12'h0FC, 12'h800, 12'hFFC};
+      undefined = '{12'h01C, 12'h028, 12'h05C, 12'h08C, 12'h0FC, 12'h800, 12'hFFC};
       foreach (undefined[i]) begin
         csr_write(undefined[i], 32'hFFFF_FFFF);
         csr_expect(undefined[i], 32'd0, "undefined_reads_zero");
@@ -1497,6 +1497,8 @@
     csr_expect(REG_ID | 12'h3, ID_VALUE, "address_low_bits_ignored");
     csr_write(REG_CNT_HOST_CMDS, 32'h1234);
     csr_expect(REG_CNT_HOST_CMDS, u_scoreboard.count_host_cmds, "counter_read_only");
+    csr_write(REG_CNT_STALE_GRANTS, 32'h1234);
+    csr_expect(REG_CNT_STALE_GRANTS, 32'd0, "counter_read_only");
     csr_write(REG_STATUS, 32'h0);
     csr_expect(REG_STATUS, 32'd1, "status_read_only");
     csr_write(REG_MIGRATE_THRESHOLD, 32'hFFFF_FFFF);
@@ -1618,7 +1620,7 @@
       u_partner.brain.context_credits--;
       u_scoreboard.contexts_resolved++;
       u_partner.inject(m);
-      u_scoreboard.count_protocol_errors += 7;
+      u_scoreboard.count_protocol_errors += 6;
     end
     u_partner.host_forced(1'b1, at(7003, 0), 2);
     u_partner.host_forced(1'b0, at(7005, 16), 4);
@@ -1653,6 +1655,379 @@
     for (int i = 0; i < 4; i++) touched.push_back(mixed[i]);
   endtask
 
+  // a pull of a remote extent whose GNT the partner holds back, and the entry as it waits
+  task automatic held_pull(input int x, output logic [31:0] raw, output entry_t e);
+    u_partner.brain.hold_grant[x] = 1'b1;
+    issue(1, at(x, 0), 1);
+    for (int i = 0; i < 400 && !u_partner.brain.contexts.exists(x); i++) @(posedge core_clk);
+    expect_true(u_scoreboard.pull_phase.exists(x) && u_partner.brain.contexts.exists(x), "stale_pull_open",
+                $sformatf("the pull of extent %0d did not reach the partner", x));
+    wait_cycles(20);
+    entry_read(x, raw, e);
+    expect_true(e.state == STATE_PULLING, "stale_pull_entry", $sformatf("extent %0d in state %0d", x, e.state));
+  endtask
+
+  // DIR_CMD 1 is an access of the word like any other
+  task automatic entry_read(input int x, output logic [31:0] raw, output entry_t e);
+    void'(u_scoreboard.mirror.access(x));
+    dir_read(x, e, raw);
+  endtask
+
+  task automatic entry_kept(input int x, input logic [31:0] original, input string name);
+    entry_t e;
+    logic [31:0] raw;
+    entry_read(x, raw, e);
+    expect_true(raw == original, name, $sformatf("extent %0d reads %h after the GNT, %h before", x, raw, original));
+  endtask
+
+  // a GNT delivered again, and time for the pull entry to take its bank's decision
+  task automatic deliver_stale(input int x, input logic [7:0] epoch);
+    u_link.repeat_grant(x, epoch);
+    wait_cycles(80);
+  endtask
+
+  task automatic deliver_again(input int x);
+    expect_true(u_link.retry_grant(x), "stale_retry", $sformatf("no GNT of extent %0d to deliver again", x));
+    wait_cycles(80);
+  endtask
+
+  task automatic wait_grant_phase(input int x, input int phase);
+    for (int i = 0; i < 1000 && !(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= phase); i++)
+      @(posedge core_clk);
+    expect_true(u_scoreboard.grant_phase.exists(x) && u_scoreboard.grant_phase[x] >= phase, "stale_grant_context",
+                $sformatf("grant context of extent %0d did not reach phase %0d", x, phase));
+  endtask
+
+  // stale grants: GNTs delivered again by the link, in every state of the extent, beside other operations
+  // on the same word, and enough of them to carry the counter past its low byte
+  task automatic run_stale_grants(inout int touched[$]);
+    int a;
+    int b;
+    int d;
+    int f;
+    int g;
+    int base;
+    int word[4];
+    int many[$];
+    logic [31:0] raw;
+    logic [31:0] value;
+    entry_t e;
+    entry_t held;
+    host_command fenced[$];
+    int offsets[int];
+    max_cycles = cycle + 40000;
+    configure(1, 1'b1, 0, 0, 0);
+    clear_irq();
+    a = 7201;
+    b = 7203;
+    d = 7207;
+    f = 7209;
+    g = 7211;
+
+    // a matching GNT commits, at epoch 255 too
+    issue(1, at(a, 0), 1);
+    set_owner(b, 1, 255);
+    issue(1, at(b, 0), 1);
+    wait_quiet(2000, "pulls with matching grants");
+    expect_true(u_scoreboard.engine_owns(a) && u_scoreboard.engine_owns(b), "matching_grant_commits",
+                "a pull whose GNT echoes the entry's epoch did not commit");
+    expect_true(u_scoreboard.mirror.get(b).epoch == 8'd0, "matching_grant_epoch_wraps", "epoch 255 did not wrap to 0");
+    check_counters();
+    check_irq(5'b00000);
+
+    // transfer closed, extent owned here
+    entry_read(a, raw, e);
+    deliver_again(a);
+    entry_kept(a, raw, "stale_closed_owned_kept");
+    check_counters();
+    check_irq(5'b10000);
+    clear_irq();
+
+    // transfer closed, extent given back to the partner
+    void'(u_partner.pull(a));
+    wait_quiet(2000, "partner pull");
+    entry_read(a, raw, e);
+    deliver_again(a);
+    entry_kept(a, raw, "stale_closed_remote_kept");
+    check_counters();
+    check_irq(5'b10000);
+    clear_irq();
+
+    // grant context waiting for the in-flight count, for its INV, and for its invalidate command
+    u_dram.hold_b_extent[b] = 1'b1;
+    issue(1, at(b, 16), 1);
+    for (int i = 0; i < 400 && u_dram.writes_outstanding(b) == 0; i++) @(posedge core_clk);
+    void'(u_partner.pull(b));
+    wait_grant_phase(b, 1);
+    wait_cycles(20);
+    entry_read(b, raw, e);
+    expect_true(e.state == STATE_GRANTING, "stale_granting", $sformatf("extent %0d in state %0d", b, e.state));
+    deliver_again(b);
+    entry_kept(b, raw, "stale_granting_kept");
+    u_link.stall_consume[VC_RESPONSE] = 1'b1;
+    u_dram.hold_b_extent.delete();
+    wait_grant_phase(b, 2);
+    wait_cycles(20);
+    entry_read(b, raw, e);
+    deliver_again(b);
+    entry_kept(b, raw, "stale_granted_kept");
+    u_dram.hold_b_extent[b] = 1'b1;
+    u_link.stall_consume[VC_RESPONSE] = 1'b0;
+    wait_grant_phase(b, 4);
+    wait_cycles(20);
+    entry_read(b, raw, e);
+    expect_true(e.state == STATE_RELEASING, "stale_context_releasing", $sformatf("extent %0d in state %0d", b, e.state));
+    deliver_stale(b, 8'd0);
+    entry_kept(b, raw, "stale_context_releasing_kept");
+    u_dram.hold_b_extent.delete();
+    wait_quiet(2000, "grant contexts");
+    check_counters();
+    check_irq(5'b10000);
+    clear_irq();
+
+    // pull waiting for its GNT: the link delivers the GNT of the extent's first transfer again, then
+    // GNTs whose epochs differ from the entry's in one bit each
+    held_pull(a, raw, held);
+    for (int i = 0; i < 3; i++) begin
+      host_command h;
+      h = command(i % 2, at(a, 16 * (i + 1)), 2);
+      u_host.push(h);
+      fenced.push_back(h);
+    end
+    wait_cycles(40);
+    deliver_again(a);
+    for (int k = 0; k < 8; k++) deliver_stale(a, held.epoch ^ (8'd1 << k));
+    entry_kept(a, raw, "stale_pulling_kept");
+    foreach (fenced[i])
+      expect_true(u_scoreboard.command_open(fenced[i]), "stale_fence_kept", "a fenced command left its fence at a stale GNT");
+    check_counters();
+    check_irq(5'b00000);
+    expect_true(!csr_irq, "stale_no_irq", "csr_irq high after stale grants");
+
+    // pull waiting for its ACK, then releasing its fence with DRAM write addresses held back
+    u_partner.hold_ack[a] = 1'b1;
+    u_partner.brain.hold_grant.delete();
+    for (int i = 0; i < 400 && !(u_scoreboard.pull_phase.exists(a) && u_scoreboard.pull_phase[a] == 3); i++)
+      @(posedge core_clk);
+    wait_cycles(20);
+    entry_read(a, raw, e);
+    expect_true(e.state == STATE_INVALIDATING, "stale_invalidating", $sformatf("extent %0d in state %0d", a, e.state));
+    deliver_again(a);
+    entry_kept(a, raw, "stale_invalidating_kept");
+    for (int i = 0; i < 40; i++) issue(1, at(a, 64 + 4 * i), 4);
+    wait_cycles(100);
+    u_dram.aw_block_until = cycle + 4000;
+    u_partner.release_ack(a);
+    wait_cycles(150);
+    entry_read(a, raw, e);
+    expect_true(e.state == STATE_RELEASING, "stale_pull_releasing", $sformatf("extent %0d in state %0d", a, e.state));
+    held = e;
+    deliver_again(a);
+
+    // the release goes on beside the GNT, so only the in-flight count may have moved
+    entry_read(a, raw, e);
+    expect_true(e.state == STATE_RELEASING && e.owner == held.owner && e.epoch == held.epoch, "stale_pull_releasing_kept",
+                $sformatf("extent %0d in state %0d owner %0d epoch %0d after the GNT", a, e.state, e.owner, e.epoch));
+    u_dram.aw_block_until = 0;
+    wait_quiet(3000, "pull release");
+    check_counters();
+    check_irq(5'b10000);
+    clear_irq();
+
+    // entry written by firmware while the pull waits: the GNT is refused and not counted, also when the
+    // entry is uncorrectable, and commits once the entry is PULLING again
+    held_pull(d, raw, held);
+    begin
+      logic [2:0] states[6];
+      states = '{STATE_INVALID, STATE_STABLE, STATE_GRANTING, STATE_INVALIDATING, STATE_RELEASING, STATE_FAILED};
+      foreach (states[i]) begin
+        entry_t t;
+        logic [31:0] written;
+        t = held;
+        t.state = states[i];
+        dir_write(d, t);
+        written = secded_encode(26'(t));
+        if (i == 0) begin
+          u_partner.brain.hold_grant.delete();
+          wait_cycles(80);
+        end else deliver_again(d);
+        entry_kept(d, written, "stale_rewritten_kept");
+      end
+    end
+    dir_write(d, held);
+    inject(d, 32'h3 << 12);
+    value = u_scoreboard.mirror.stored[d];
+    deliver_again(d);
+    entry_kept(d, value, "stale_uncorrectable_kept");
+    csr_expect(REG_ECC_EXTENT, 32'(d), "stale_uncorrectable_extent");
+    csr_expect(REG_ECC_STATUS, 32'd2, "stale_uncorrectable_status");
+    check_counters();
+    check_irq(5'b00001);
+    csr_write(REG_ECC_STATUS, 32'h3);
+    clear_irq();
+    dir_write_raw(d, raw);
+    deliver_again(d);
+    wait_quiet(2000, "grant after the entry was restored");
+    expect_true(u_scoreboard.engine_owns(d), "stale_restored_commits", "the GNT did not commit once the entry was PULLING");
+    check_counters();
+
+    // stale GNTs keep the pull's deadline, and one after the timeout meets a failed entry
+    csr_write(REG_PULL_TIMEOUT, 32'd4);
+    u_partner.swallow_req[f] = 1'b1;
+    issue(1, at(f, 0), 1);
+    for (int i = 0; i < 400 && !u_scoreboard.pull_phase.exists(f); i++) @(posedge core_clk);
+    fork
+      wait_timer_irq(1, TIMER_PULL, u_scoreboard.pull_floor[f], u_scoreboard.pull_cycle[f], "stale_pull_timeout");
+      begin
+        wait_cycles(30);
+        u_link.repeat_grant(f, 8'h80);
+        wait_cycles(80);
+        u_link.repeat_grant(f, 8'h80);
+        wait_cycles(90);
+        u_link.repeat_grant(f, 8'h80);
+      end
+    join
+    u_scoreboard.pull_failed(f);
+    extra_timeouts++;
+    csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(f), "stale_xfer_failed");
+    wait_cycles(80);
+    entry_read(f, raw, e);
+    expect_true(e.state == STATE_FAILED, "stale_failed", $sformatf("extent %0d in state %0d", f, e.state));
+    deliver_stale(f, 8'd0);
+    entry_kept(f, raw, "stale_failed_kept");
+    check_counters();
+    check_irq(5'b10010);
+    dir_write(f, stable(1, 0));
+    csr_write(REG_XFER_RESOLVE, 32'(f));
+    u_scoreboard.pull_resolved(f);
+    extra_pulls++;
+    begin
+      message m;
+      m = new(MSG_CTX_CREDIT, f);
+      m.credits = 8'd1;
+      u_partner.inject(m);
+    end
+    u_partner.swallow_req.delete();
+    wait_quiet(2000, "failed pull resolved");
+    clear_irq();
+
+    // a stale GNT just ahead of the pull's own GNT: the own GNT is dropped, both sides time out and
+    // firmware resolves the extent at both
+    u_partner.brain.grant_timeout = 4;
+    held_pull(g, raw, held);
+    u_link.hold_vc[VC_RESPONSE] = 1'b1;
+    u_link.repeat_grant(g, held.epoch + 8'd1);
+    u_partner.brain.hold_grant.delete();
+    for (int i = 0; i < 100 && u_partner.outbox[VC_RESPONSE].size() == 0; i++) @(posedge core_clk);
+    u_partner.expected_faults++;
+    u_link.hold_vc[VC_RESPONSE] = 1'b0;
+
+    // the dropped GNT raises csr_irq first, so it is cleared to let the timeout's own edge be timed
+    wait_cycles(30);
+    check_irq(5'b10000);
+    clear_irq();
+    wait_timer_irq(1, TIMER_PULL, u_scoreboard.pull_floor[g], u_scoreboard.pull_cycle[g], "stale_ahead_pull_timeout");
+    u_scoreboard.pull_failed(g);
+    extra_timeouts++;
+    check_irq(5'b00010);
+    csr_expect(REG_XFER_FAILED, 32'h8000_0000 | 32'(g), "stale_ahead_xfer_failed");
+    for (int i = 0; i < 600 && !(u_partner.brain.contexts.exists(g) && u_partner.brain.contexts[g].phase == CTX_FAILED); i++)
+      @(posedge core_clk);
+    expect_true(u_partner.brain.contexts.exists(g) && u_partner.brain.contexts[g].phase == CTX_FAILED,
+                "stale_ahead_grant_timeout", "the owner's grant context did not fail");
+    dir_write(g, stable(1, held.epoch));
+    csr_write(REG_XFER_RESOLVE, 32'(g));
+    u_scoreboard.pull_resolved(g);
+    extra_pulls++;
+    u_partner.brain.dir.set(g, stable(1, held.epoch));
+    u_partner.brain.resolve(g);
+    u_partner.brain.grant_timeout = 0;
+    csr_write(REG_PULL_TIMEOUT, 32'd0);
+    wait_quiet(2000, "both sides resolved");
+    check_counters();
+    clear_irq();
+
+    // stale GNTs in the cycles around other operations on the same entry and on the other entries of its
+    // word: fenced host writes, a local write, a forwarded write and a partner WR_FWD
+    base = (230 << 5) | 5;
+    foreach (word[k]) word[k] = base | (k << 3);
+    set_owner(word[1], 0, 0);
+    held_pull(word[0], raw, held);
+    set_migrate(1'b0);
+    for (int op = 0; op < 4; op++)
+      for (int delay = -8; delay <= 10; delay++) begin
+        host_command h;
+        h = null;
+        if (delay > 0) begin
+          u_link.repeat_grant(word[0], ~held.epoch);
+          wait_cycles(delay);
+        end
+        case (op)
+          0: h = command(1, at(word[0], 32 + delay + 8), 1);
+          1: h = command(1, at(word[1], 32 + delay + 8), 1);
+          2: h = command(1, at(word[2], 32 + delay + 8), 1);
+          default: u_partner.host_write(at(word[1], 64 + delay + 8), 1);
+        endcase
+        if (h != null) u_host.push(h);
+        if (delay <= 0) begin
+          wait_cycles(-delay);
+          u_link.repeat_grant(word[0], ~held.epoch);
+        end
+        wait_cycles(80);
+        if (h != null && u_scoreboard.grant_taken.exists(word[0]))
+          offsets[int'(h.accept_cycle - u_scoreboard.grant_taken[word[0]])] = 1;
+        if (op == 0) fenced.push_back(h);
+      end
+    inject(word[3], 32'h1 << 7);
+    deliver_stale(word[0], ~held.epoch);
+    csr_expect(REG_ECC_CORRECTED, u_scoreboard.mirror.corrected_count, "stale_neighbour_corrected");
+    csr_write(REG_ECC_STATUS, 32'h1);
+    for (int k = -2; k <= 2; k++)
+      expect_true(offsets.exists(k), "stale_window_swept",
+                  $sformatf("no host command accepted %0d cycles from a stale GNT", k));
+    entry_kept(word[0], raw, "stale_word_kept");
+    for (int k = 1; k < 4; k++) dir_check(word[k], "stale_word_neighbour");
+    check_counters();
+    check_irq(5'b00000);
+    u_partner.brain.hold_grant.delete();
+    wait_quiet(3000, "same-word operations");
+    foreach (word[k]) touched.push_back(word[k]);
+
+    // the counter past 255: every pull entry waits while the link delivers stale GNTs to all of them,
+    // one a cycle over the eight banks
+    set_migrate(1'b1);
+    extents_of(many, 7400, TRACKER_ENTRIES, 1);
+    foreach (many[i]) set_owner(many[i], 1, 37 * i + 11);
+    foreach (many[i]) u_partner.brain.hold_grant[many[i]] = 1'b1;
+    foreach (many[i]) issue(1, at(many[i], 0), 1);
+    for (int i = 0; i < 1000 && u_partner.brain.contexts.size() < TRACKER_ENTRIES; i++) @(posedge core_clk);
+    expect_true(u_partner.brain.contexts.size() == TRACKER_ENTRIES, "stale_every_entry", "not every pull reached the partner");
+    wait_cycles(40);
+    for (int round = 0; round < 12; round++) begin
+      foreach (many[i]) u_link.repeat_grant(many[i], 8'(37 * i + 11) ^ 8'(round + 1));
+      wait_cycles(100);
+    end
+    check_counters();
+    expect_true(u_scoreboard.count_stale_grants > 256, "stale_count_past_byte",
+                $sformatf("only %0d stale grants", u_scoreboard.count_stale_grants));
+    csr_write(REG_CNT_STALE_GRANTS, 32'd0);
+    csr_expect(REG_CNT_STALE_GRANTS, u_scoreboard.count_stale_grants & 32'hFFFF, "stale_counter_read_only");
+    reset_interface(8);
+    wait_cycles(20);
+    csr_expect(REG_CNT_STALE_GRANTS, u_scoreboard.count_stale_grants & 32'hFFFF, "stale_counter_kept_at_csr_aresetn");
+    u_partner.brain.hold_grant.delete();
+    wait_quiet(3000, "every pull entry");
+    set_migrate(1'b0);
+    clear_irq();
+
+    foreach (many[i]) if (i % 5 == 0) touched.push_back(many[i]);
+    touched.push_back(a);
+    touched.push_back(b);
+    touched.push_back(d);
+    touched.push_back(f);
+    touched.push_back(g);
+  endtask
+
   // firmware after rst_n: the sweep, then the entries that differ copied from the partner
   task automatic reinitialize(input int threshold, input bit migrate, input bit pattern_written = 1'b0);
     extra_pulls = 0;
@@ -1722,6 +2097,7 @@
     expect_true(ok && value == ID_VALUE, "first_access_after_rst_n", $sformatf("ID reads %h after rst_n", value));
     csr_expect(REG_CTRL, 32'd0, "ctrl_after_rst_n");
     for (int i = 0; i < 10; i++) csr_expect(REG_CNT_HOST_CMDS + 12'(4 * i), 32'd0, "counters_after_rst_n");
+    csr_expect(REG_CNT_STALE_GRANTS, 32'd0, "stale_grants_after_rst_n");
     csr_expect(REG_MIGRATE_THRESHOLD, 32'd0, "threshold_after_rst_n");
   endtask
 
@@ -1744,14 +2120,25 @@
     wait_quiet(3000, "migrations");
     set_migrate(1'b0);
 
-    // a dropped message, so that rst_n has a protocol error count to clear
+    // a dropped message and a stale grant, so that rst_n has a protocol error count and a stale grant
+    // count to clear
     begin
       message m;
       m = new(MSG_GNT, 8100);
       u_partner.inject(m);
-      u_scoreboard.count_protocol_errors += 1;
       wait_quiet(500, "dropped message");
       csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "cnt_protocol_errors");
+      set_migrate(1'b1);
+      u_partner.brain.hold_grant[8101] = 1'b1;
+      for (int w = 0; w < 3; w++) issue(1, at(8101, 16 * w), 1);
+      for (int i = 0; i < 400 && !u_scoreboard.pull_phase.exists(8101); i++) @(posedge core_clk);
+      wait_cycles(20);
+      u_link.repeat_grant(8101, u_scoreboard.pull_epoch[8101] + 8'd7);
+      wait_cycles(80);
+      csr_expect(REG_CNT_STALE_GRANTS, 32'd1, "cnt_stale_grants_before_rst_n");
+      u_partner.brain.hold_grant.delete();
+      wait_quiet(1000, "stale grant before rst_n");
+      set_migrate(1'b0);
     end
     u_partner.brain.request_timeout = 8;
 
diff --git a/tb/ote_tb_link_model.sv b/tb/ote_tb_link_model.sv
index 258daf9..aeae845 100644
--- a/tb/ote_tb_link_model.sv
+++ b/tb/ote_tb_link_model.sv
@@ -57,6 +57,11 @@ module ote_tb_link_model (
   int gap_pct = 0;
   message on_pins = null;
 
+  // link retry: a GNT that reached the engine can be delivered again, later on the response channel
+  message last_grant[int];
+  message retries[$];
+  int grants_repeated = 0;
+
   longint tx_flits = 0;
   longint rx_flits = 0;
   int tx_messages = 0;
@@ -98,7 +103,30 @@ module ote_tb_link_model (
 
   function automatic bit idle();
     return arriving[0] == null && arriving[1] == null && to_partner.size() == 0 && buffer[0].size() == 0 &&
-           buffer[1].size() == 0 && sending[0] == null && sending[1] == null && to_engine.size() == 0 && !rx_valid_next;
+           buffer[1].size() == 0 && sending[0] == null && sending[1] == null && to_engine.size() == 0 && !rx_valid_next
+           && retries.size() == 0;
+  endfunction
+
+  function automatic message copy_grant(message m);
+    message c;
+    c = new(MSG_GNT, int'(m.extent));
+    c.epoch = m.epoch;
+    return c;
+  endfunction
+
+  // the last GNT of the extent that reached the engine, sent again
+  function automatic bit retry_grant(int extent);
+    if (!last_grant.exists(extent)) return 1'b0;
+    retries.push_back(copy_grant(last_grant[extent]));
+    return 1'b1;
+  endfunction
+
+  // a GNT of an earlier transfer, sent again
+  function automatic void repeat_grant(int extent, logic [7:0] epoch);
+    message m;
+    m = new(MSG_GNT, extent);
+    m.epoch = epoch;
+    retries.push_back(m);
   endfunction
 
   function automatic int credits_on_way(ref credit_t line[$], input int vc);
@@ -173,6 +201,7 @@ module ote_tb_link_model (
       end
       credit_line.delete();
       to_engine.delete();
+      retries.delete();
       on_pins = null;
       rx_valid_next = 1'b0;
       credit_next = '0;
@@ -188,6 +217,7 @@ module ote_tb_link_model (
       end
       if (on_pins != null) begin
         trace($sformatf("link rx %s", on_pins.describe()));
+        if (on_pins.kind == MSG_GNT) last_grant[int'(on_pins.extent)] = on_pins;
         muskie_ote_tb.u_scoreboard.partner_message(on_pins, cycle);
       end
 
@@ -286,6 +316,16 @@ module ote_tb_link_model (
         else rx_outstanding[c.vc]++;
       end
 
+      // a retried GNT goes ahead of the partner's next response and spends a credit like any flit
+      if (sending[VC_RESPONSE] == null && !hold_vc[VC_RESPONSE] && engine_enabled && partner_enabled &&
+          retries.size() > 0 && partner_credits[VC_RESPONSE] > 0) begin
+        sending[VC_RESPONSE] = retries.pop_front();
+        sending_index[VC_RESPONSE] = 0;
+        partner_credits[VC_RESPONSE]--;
+        rx_outstanding[VC_RESPONSE]++;
+        grants_repeated++;
+      end
+
       // partner transmit: each channel starts a message once it holds credit for every flit
       for (int v = 0; v < 2; v++) begin
         if (sending[v] == null && !hold_vc[v] && engine_enabled && partner_enabled &&
diff --git a/tb/ote_tb_scoreboard.sv b/tb/ote_tb_scoreboard.sv
index 44d0050..d3d366c 100644
--- a/tb/ote_tb_scoreboard.sv
+++ b/tb/ote_tb_scoreboard.sv
@@ -105,6 +105,11 @@ module ote_tb_scoreboard (
   longint partner_reset_cycle = -1;
   int reset_completions = 0;
 
+  // grants taken by a waiting pull entry, and pulls whose entry firmware wrote while they waited
+  longint grant_taken[int];
+  bit rewritten[int];
+  int grants_committed = 0;
+  int grants_refused = 0;
   // request messages sent while a run logs them, and the arrival of the partner's last LINK_RESET
   bit log_requests = 1'b0;
   message requests_sent[$];
@@ -129,6 +134,7 @@ module ote_tb_scoreboard (
   int unsigned count_timeouts = 0;
   int unsigned count_protocol_errors = 0;
   int unsigned count_error_responses = 0;
+  int unsigned count_stale_grants = 0;
   int reads_ambiguous = 0;
   int reads_reissued = 0;
 
@@ -256,11 +262,13 @@ module ote_tb_scoreboard (
   function automatic void firmware_entry(int extent, entry_t e);
     void'(mirror.access(extent));
     mirror.set(extent, e);
+    if (pull_phase.exists(extent)) rewritten[extent] = 1'b1;
   endfunction
 
   function automatic void firmware_raw(int extent, logic [31:0] word);
     void'(mirror.access(extent));
     mirror.write_raw(extent, word);
+    if (pull_phase.exists(extent)) rewritten[extent] = 1'b1;
   endfunction
 
   function automatic bit engine_owns(int extent);
@@ -555,6 +563,8 @@ module ote_tb_scoreboard (
     foreach (timeout_settings[i]) timeout_settings[i].delete();
     pull_phase.delete();
     grant_phase.delete();
+    grant_taken.delete();
+    rewritten.delete();
     forward_tags.delete();
     read_tags.delete();
     read_tag_used.delete();
@@ -574,6 +584,7 @@ module ote_tb_scoreboard (
     count_timeouts = 0;
     count_protocol_errors = 0;
     count_error_responses = 0;
+    count_stale_grants = 0;
     reads_ambiguous = 0;
     reads_reissued = 0;
   endfunction
@@ -750,8 +761,10 @@ module ote_tb_scoreboard (
           e = mirror.get(x);
           e.owner = 1'(engine_id);
           e.epoch = pull_epoch[x] + 8'd1;
+          e.state = STATE_STABLE;
           mirror.set(x, e);
           pull_phase[x] = PULL_INV;
+          rewritten.delete(x);
           inv_cycle[x] = now;
         end
       end
@@ -950,12 +963,10 @@ module ote_tb_scoreboard (
       return;
     end
     case (m.kind)
-      MSG_GNT: if (pull_phase.exists(x) && pull_phase[x] == PULL_REQ) begin
-        pull_phase[x] = PULL_GNT;
-        gnt_arrival[x] = now;
-      end
+      MSG_GNT: grant_arrived(m, now);
       MSG_ACK: if (pull_phase.exists(x) && pull_phase[x] == PULL_INV) begin
         pull_phase.delete(x);
+        grant_taken.delete(x);
         last_transfer[x] = now;
         count_pulls++;
       end
@@ -1021,6 +1032,44 @@ module ote_tb_scoreboard (
     endcase
   endfunction
 
+  // A pull entry holds one GNT until the bank's decision on it has returned. A GNT at most two cycles
+  // after the one taken is refused for certain, and one 64 cycles or more after it finds the entry
+  // waiting again. Runs keep their GNTs of one extent out of the cycles between.
+  function automatic void grant_arrived(message m, longint now);
+    int x;
+    entry_t e;
+    logic [2:0] state;
+    x = int'(m.extent);
+    if (pull_phase.exists(x) && pull_phase[x] == PULL_REQ && grant_taken.exists(x) && now - grant_taken[x] > 2 &&
+        now - grant_taken[x] < 64)
+      fail($sformatf("GNT for extent %0d %0d cycles after the one that its pull entry took", x, now - grant_taken[x]));
+    if (!pull_phase.exists(x) || pull_phase[x] != PULL_REQ || (grant_taken.exists(x) && now - grant_taken[x] <= 2)) begin
+      count_protocol_errors++;
+      return;
+    end
+    grant_taken[x] = now;
+    e = mirror.get(x);
+    state = rewritten.exists(x) ? e.state : STATE_PULLING;
+
+    // a stale grant leaves its word unwritten and unreported
+    if (mirror.status(x) != ECC_UNCORRECTABLE && state == STATE_PULLING && m.epoch != e.epoch) begin
+      count_stale_grants++;
+      return;
+    end
+    if (mirror.access(x) == ECC_UNCORRECTABLE || state != STATE_PULLING) begin
+      grants_refused++;
+      return;
+    end
+    grants_committed++;
+    pull_phase[x] = PULL_GNT;
+    gnt_arrival[x] = now;
+  endfunction
+
+  // a pull timed out, seen by firmware
+  function automatic void pull_failed(int x);
+    if (pull_phase.exists(x)) pull_phase[x] = PULL_FAILED;
+  endfunction
+
   function automatic void hold_request(message m);
     origin_t o;
     requests_held++;
@@ -1049,6 +1098,8 @@ module ote_tb_scoreboard (
   // firmware freed a failed transfer through XFER_RESOLVE
   function automatic void pull_resolved(int x);
     pull_phase.delete(x);
+    grant_taken.delete(x);
+    rewritten.delete(x);
     last_transfer[x] = cycle;
   endfunction
 
