diff --git a/doc/protocol_models.rst b/doc/protocol_models.rst
index 98bcad2..1029602 100644
--- a/doc/protocol_models.rst
+++ b/doc/protocol_models.rst
@@ -203,6 +203,15 @@ The pipeline model uses an abstract error flag in place of the (32,26) code, 2 w
 
 A full configuration of the transfer model, with timeouts, eviction and the liveness property, was run once on 2026-12-24 (6,891,649 states, 289 s, no error found). It was within 11 s of the five-minute limit, so the standing configuration with timeouts leaves out eviction and the liveness property, and the configuration without timeouts keeps both. Eviction matters for the invalidate and for the reads that it waits for, which do not depend on timeouts.
 
+Repeated grants
+---------------
+
+The epoch check adds a configuration of the transfer model, protocol_retry, in which the link can deliver a GNT again. The link keeps a copy of the last GNT that it carried in each direction and can deliver it once more at any later time, ahead of or behind the rest of the response channel, so a newer GNT replaces an older copy. A GNT, first or repeated, commits only at a PULLING entry whose epoch equals the GNT's. At a PULLING entry of another epoch it is dropped as stale, and with no pull waiting it is dropped as unexpected. A grant in flight counts as an owner of its extent once, and only while it can still commit, so a copy that can no longer commit is not taken for a second owner.
+
+The configuration runs without timeouts and without eviction, with the liveness property, on 2 threads (``make eco-model``), and the planted fault stale_grant turns the check off. With eviction it explored 3,484,996 states and found no error in 292 s, and a second run on the same machine under a heavier load of other runs did not finish within five minutes, so eviction is left out. Eviction matters for the invalidate and for the reads that it waits for, which a repeated GNT does not touch. The four host writes allow at most four transfers, so the epoch, counted modulo 4 here, never comes back to the value of a repeated GNT. This stands for the rule that the link delivers a repeated GNT before its extent has completed 256 further transfers. The pull entry's one GNT at a time is below the model's level, since the model takes a GNT and its commit in one step. The configuration with timeouts was not run with repeated grants, because its run without them already takes 2,918,414 states on 4 threads. Repeated grants are not combined with the reset of one controller either. In the model the link discards its copy of a GNT towards the reset controller with the rest of that channel, and a repeated GNT that arrives while the engine drops responses before its LINK_RESET_ACK is dropped with them, but no configuration runs both.
+
+With repeated grants off, every standing configuration explores the same states as without the change and finds no error, and every planted fault of ``make model-bad`` is found with its own message (figures in Results).
+
 Results
 -------
 
@@ -236,6 +245,11 @@ The figures below come from ``make model THREADS=2`` and ``make model-bad THREAD
      - 24,501,134
      - 64 s
      - No error found
+   * - Transfer model with repeated grants, without timeouts and eviction, 2 threads
+     - 1,485,909
+     - 6,027,809
+     - 116 s
+     - No error found
 
 .. list-table:: Planted faults
    :header-rows: 1
@@ -295,6 +309,11 @@ The figures below come from ``make model THREADS=2`` and ``make model-bad THREAD
      - 44,464
      - 1 s
      - Partner request at an open grant context
+   * - C11 stale_grant
+     - Transfer with repeated grants
+     - 919,883
+     - 67 s
+     - At most one owner per extent
 
 The models found no fault in the protocol or the pipeline as decided. While the reset configuration was written, it found two faults in firmware steps that it first assumed: a directory copied from an entry whose invalidate had not completed (rule 18 above), and a read slot that is never freed when a grant context forwards a read towards the reset controller after PARTNER_RESET (left open, see What the models leave out). Each planted fault below removes one of the rules above and was found by the check named. The traces come from single-thread runs, so they are the shortest ones. Each becomes a directed testbench run.
 
@@ -345,3 +364,7 @@ The models found no fault in the protocol or the pipeline as decided. While the
      - LINK_RESET_ACK sent at once. Controller 1 sends REQ(X) and is reset, and the REQ reaches controller 0 after controller 1 is enabled again and opens a grant context there. Controller 1's LINK_RESET is answered at once, and its new WR_FWD of X meets the grant context of its earlier REQ.
      - Partner request at an open grant context
      - reset_alone: LINK_RESET_ACK leaves only after every answer to an earlier request, and the engine sends exactly TRACKER_ENTRIES REQs with every CTX_CREDIT held. resets: the engine takes no request behind the partner's LINK_RESET before its own LINK_RESET_ACK has left.
+   * - C11
+     - Epoch check removed. A pulls X from B, B pulls X back, A pulls X again, and the link delivers B's first GNT again, which A commits while B still owns X.
+     - At most one owner per extent
+     - A pulls X, B pulls X back and A pulls X again, and the bench link delivers B's first GNT again while A's second pull waits. A drops it, CNT_STALE_GRANTS reads 1, and X ends owned by A at one above the epoch of A's second REQ.
diff --git a/model/Makefile b/model/Makefile
index d029150..41506a8 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -10,7 +10,7 @@ VERDICT := ^[[:space:]]*(No error found|[0-9]+ error\(s\) found|[0-9]+ states, |
 CONFIGS := protocol_timeouts protocol_no_timeouts protocol_reset bank_pipeline
 
 .SECONDARY:
-.PHONY: model model-bad deps clean FORCE
+.PHONY: model model-bad model-eco deps clean FORCE
 
 # compile in parallel, then check one model at a time on $(THREADS) threads
 model:
@@ -41,6 +41,13 @@ $(BUILD)/protocol_reset.m: ote_protocol.m | $(BUILD)
 $(BUILD)/bank_pipeline.m: ote_bank_pipeline.m | $(BUILD)
 	cp $< $@
 
+# the link may deliver a GNT again, and the requester checks its epoch; eviction is left out to
+# keep the run within its time limit
+$(BUILD)/protocol_retry.m: ote_protocol.m | $(BUILD)
+	sed -e 's/^  TIMEOUTS: true;/  TIMEOUTS: false;/' -e 's/^  RETRY: false;/  RETRY: true;/' \
+	  -e 's/^  EVICTION: true;/  EVICTION: false;/' $< > $@
+	@if cmp -s $< $@; then echo "$@ is the same as $<"; rm -f $@; exit 1; fi
+
 $(BUILD)/%.c: $(BUILD)/%.m
 	$(RUMUR) --threads $(THREADS) --output $@ $<
 
@@ -105,6 +112,14 @@ early_link_ack.base := protocol_reset
 early_link_ack.sed := -e 's/^    & response_credit\[r\] > 0 & answered_all(r)$$/    \& response_credit[r] > 0/'
 early_link_ack.expect := partner request at an open grant context
 
+stale_grant.base := protocol_retry
+stale_grant.sed := -e 's/^  STALE_CHECK: true;/  STALE_CHECK: false;/'
+stale_grant.expect := invariant "at most one owner per extent" failed
+
+model-eco:
+	$(MAKE) -j$(THREADS) $(BUILD)/protocol_retry.bin $(BUILD)/fault_stale_grant.bin
+	$(MAKE) -j1 run-protocol_retry fault-stale_grant
+
 model-bad:
 	$(MAKE) -j$(THREADS) $(FAULTS:%=$(BUILD)/fault_%.bin)
 	$(MAKE) -j1 $(FAULTS:%=fault-%)
diff --git a/model/ote_protocol.m b/model/ote_protocol.m
index 3536e46..88a1780 100644
--- a/model/ote_protocol.m
+++ b/model/ote_protocol.m
@@ -2,6 +2,8 @@ const
   TIMEOUTS: true;
   EVICTION: true;
   RESET: false;
+  RETRY: false;
+  STALE_CHECK: true;
   EPOCHS: 4;
   GRANT_CONTEXTS: 1;
   FENCE_DEPTH: 4;
@@ -109,6 +111,12 @@ type
     slot: array [0..WRITE_DEPTH-1] of dram_write_t;
   end;
 
+  retry_t: record
+    valid: boolean;
+    extent: extent_t;
+    epoch: epoch_t;
+  end;
+
 var
   dir: array [side_t] of array [extent_t] of entry_t;
   pull: array [side_t] of pull_t;
@@ -126,6 +134,7 @@ var
   cache: array [side_t] of array [extent_t] of value_t;
   backing: array [extent_t] of value_t;
   serial: array [extent_t] of serial_t;
+  retry: array [side_t] of retry_t;
 
   -- controller 1 may be reset once; the start state is symmetric, so controller 0 need not be
   reset_done: boolean;
@@ -534,6 +543,21 @@ begin
   dram_read(s, origin, op, g);
 end;
 
+-- a GNT that finds no pull waiting for it is dropped as unexpected, and one whose epoch differs
+-- from the entry's is dropped as stale
+procedure take_grant(r: side_t; x: extent_t; epoch: epoch_t);
+begin
+  if pull[r].busy & pull[r].extent = x & dir[r][x].state = PULLING then
+    if epoch = dir[r][x].epoch | !STALE_CHECK then
+      dir[r][x].owner := r;
+      dir[r][x].epoch := (epoch + 1) % EPOCHS;
+      cover "epoch wraps" dir[r][x].epoch = 0;
+      dir[r][x].state := INVALIDATING;
+      pull[r].inv_sent := false;
+    end;
+  end;
+end;
+
 procedure close_pull(s: side_t);
 var x: extent_t;
 begin
@@ -545,6 +569,13 @@ end;
 
 -- ownership counting messages in flight
 
+-- a GNT from s can still commit while the partner's pull of x waits at the GNT's epoch
+function live_grant(s: side_t; x: extent_t; epoch: epoch_t): boolean;
+begin
+  return pull[1 - s].busy & pull[1 - s].extent = x & dir[1 - s][x].state = PULLING
+         & dir[1 - s][x].epoch = epoch;
+end;
+
 function owners(x: extent_t): 0..4;
 var n: 0..4;
 begin
@@ -556,13 +587,12 @@ begin
            & context[s].generation = generation_of(1 - s)) then
       n := n + 1;
     end;
-    for j: 0..RESPONSE_CREDITS-1 do
-      if j < response[s].count then
-        if response[s].slot[j].kind = GNT & response[s].slot[j].extent = x
-           & response[s].slot[j].generation = generation_of(1 - s) then
-          n := n + 1;
-        end;
-      end;
+    if (exists j: 0..RESPONSE_CREDITS-1 do
+          j < response[s].count & response[s].slot[j].kind = GNT & response[s].slot[j].extent = x
+          & response[s].slot[j].generation = generation_of(1 - s)
+          & live_grant(s, x, response[s].slot[j].epoch) end)
+       | (retry[s].valid & retry[s].extent = x & live_grant(s, x, retry[s].epoch)) then
+      n := n + 1;
     end;
   end;
   return n;
@@ -633,6 +663,7 @@ begin
   undefine response;
   undefine write_queue;
   undefine cache;
+  undefine retry;
   for s: side_t do
     for x: extent_t do
       dir[s][x].owner := x;
@@ -658,6 +689,7 @@ begin
     end;
     request[s].count := 0;
     response[s].count := 0;
+    retry[s].valid := false;
     enabled[s] := true;
     link_reset_pending[s] := false;
     awaiting_ack[s] := false;
@@ -849,16 +881,27 @@ ruleset r: side_t do
     m := response[1 - r].slot[0];
     pop_response(1 - r);
     assert m.generation = generation_of(r) "answer to a request from before rst_n taken after it";
-    assert pull[r].busy & pull[r].extent = m.extent "GNT without a pull entry";
-    if dir[r][m.extent].state != FAILED then
-      assert dir[r][m.extent].state = PULLING "GNT in a state other than PULLING";
-      assert m.epoch = dir[r][m.extent].epoch "GNT epoch differs from the entry";
-      dir[r][m.extent].owner := r;
-      dir[r][m.extent].epoch := (m.epoch + 1) % EPOCHS;
-      cover "epoch wraps" dir[r][m.extent].epoch = 0;
-      dir[r][m.extent].state := INVALIDATING;
-      pull[r].inv_sent := false;
+    if !RETRY then
+      assert pull[r].busy & pull[r].extent = m.extent "GNT without a pull entry";
+      if dir[r][m.extent].state != FAILED then
+        assert dir[r][m.extent].state = PULLING "GNT in a state other than PULLING";
+        assert m.epoch = dir[r][m.extent].epoch "GNT epoch differs from the entry";
+      end;
     end;
+    take_grant(r, m.extent, m.epoch);
+  end;
+
+  -- the link holds a copy of the last GNT that it carried each way, and can deliver it again at
+  -- any later time, ahead of or behind the rest of the response channel
+  rule "link retry delivers GNT again"
+    RETRY & retry[1 - r].valid
+  ==>
+  begin
+    if !dropping(r) then
+      take_grant(r, retry[1 - r].extent, retry[1 - r].epoch);
+    end;
+    undefine retry[1 - r];
+    retry[1 - r].valid := false;
   end;
 
   rule "receive ACK"
@@ -961,6 +1004,11 @@ ruleset s: side_t do
     response_credit[s] := response_credit[s] - 1;
     send_response(s, GNT, context[s].extent, context[s].epoch, 0, 0, context[s].generation);
     context[s].phase := WAIT_INV;
+    if RETRY then
+      retry[s].valid := true;
+      retry[s].extent := context[s].extent;
+      retry[s].epoch := context[s].epoch;
+    end;
   end;
 
   -- the ACK credit is taken here so that the dram write response never waits for the link
@@ -1240,6 +1288,8 @@ begin
   response_credit[0] := response_credit[0] + response[0].count;
   undefine response[0];
   response[0].count := 0;
+  undefine retry[0];
+  retry[0].valid := false;
   undefine request[0];
   request[0].count := 0;
   response_credit[1] := RESPONSE_CREDITS - response[1].count;
@@ -1396,3 +1446,8 @@ cover "pull of controller 1 completed after its reset"
   !RESET | (reset_done & exchange_done()
             & exists j: op_t do host[1][j].status = DONE & host[1][j].kind = WRITE end
             & exists x: extent_t do x = 0 & dir[1][x].owner = 1 & dir[1][x].epoch != 0 end);
+
+cover "repeated GNT held while a later pull of its extent waits"
+  !RETRY | exists s: side_t do
+    retry[s].valid & pull[1 - s].busy & pull[1 - s].extent = retry[s].extent
+    & dir[1 - s][retry[s].extent].state = PULLING & dir[1 - s][retry[s].extent].epoch != retry[s].epoch end;
