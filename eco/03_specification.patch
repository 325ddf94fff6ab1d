diff --git a/doc/specification.rst b/doc/specification.rst
index 69425a4..d860558 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -226,9 +226,9 @@ The loop from the write register through the bypass multiplexer, the decode
 of four entries, the modify logic and the encode back into the write register
 is the tightest path of the design. It is placed within one bank's logic,
 directly above the bank's macro, and is built in LVT because in RVT it misses
-the 1,111 ps period at the slow corner. It must keep about 100 ps of slack for
-the ECO, which adds an 8-bit epoch compare to this update path (a grant
-commits only when its epoch equals the entry's).
+the 1,111 ps period at the slow corner. The epoch check adds an 8-bit compare
+to this path (see Epoch check), for which the loop keeps about 100 ps of
+slack.
 
 Errors and initialization
 ~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -309,7 +309,8 @@ the requester's or owner's bank pipeline.
      - GRANTING
    * - A2
      - OP_GRANT_COMMIT
-     - A sets owner A and epoch e + 1 and sends INV(x, e + 1).
+     - When the GNT's epoch equals the entry's epoch e, A sets owner A and
+       epoch e + 1 and sends INV(x, e + 1) (see Epoch check).
      - INVALIDATING
    * - B2
      - OP_INV_APPLY
@@ -393,8 +394,9 @@ Virtual channels and parking
 
 Requests (REQ, INV, WR_FWD, RD_REQ) travel on virtual channel 0 and responses
 (GNT, ACK, WR_ACK, RD_DATA, CTX_CREDIT) on channel 1, with 32 credits each.
-The link delivers each channel in order and exactly once, but it does not
-order the two channels against each other. A REQ or WR_FWD from B can
+The link delivers each channel in order and exactly once, apart from a GNT
+that a link retry delivers again (see Epoch check), but it does not order the
+two channels against each other. A REQ or WR_FWD from B can
 therefore overtake B's own ACK. A partner request that names an extent with an
 open entry or context here is parked in that entry's fence list and served
 when it is released, so the request channel keeps moving.
@@ -1432,6 +1434,128 @@ out the partner's requests between the reset and PARTNER_RESET, and a grant
 context's forwarding during the reset. A read that such forwarding sends
 after PARTNER_RESET is lost and keeps its read slot, which remains open.
 
+Epoch check
+-----------
+
+The epoch check is the late change of the Muskie-OTE requirements (ECO). A
+link retry can deliver a GNT a second time, after its transfer has closed or
+while a later transfer of the extent is open. A grant therefore commits only
+when its 8-bit epoch equals the epoch of the directory entry, and a stale
+grant is dropped and counted in CNT_STALE_GRANTS. The Interface specification
+(Stale grants) gives every outcome. The check goes into the routed database
+of the frozen design, so the outline, the pins and the macro placement stay
+as they are.
+
+Logic
+~~~~~
+
+The GNT's epoch already reaches the bank. The pull entry loads the epoch of
+the GNT that it takes, and its OP_GRANT_COMMIT carries that epoch to the
+requester's bank (held.epoch). The check is placed in the bank's decide
+step, beside the existing PULLING test, and it compares held.epoch with the
+entry's epoch as it leaves the update bypass:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 40
+
+   * - Entry and epoch
+     - Outcome
+     - Effect
+   * - PULLING, epochs equal
+     - DO_NOTHING
+     - Commit as before (step A2)
+   * - PULLING, epochs differ
+     - DO_REFUSED
+     - Entry written back unchanged, stale_grant pulsed
+   * - Another state
+     - DO_REFUSED
+     - Entry written back unchanged, as before
+
+A refused OP_GRANT_COMMIT already returns the pull entry to wait for its GNT,
+so the transfer engine is unchanged. The pulse stale_grant is a register of
+the bank, loaded in the decide cycle. ote_csr adds the pulses of the eight
+banks (up to eight in one cycle, since banks decide together) to a twelfth
+counter, CNT_STALE_GRANTS at 0x088, which rst_n clears and which wraps like
+the other counters.
+
+A pull entry holds one GNT at a time, and a GNT that arrives while the entry
+waits for the bank's decision on an earlier one is dropped as unexpected.
+When a stale GNT arrives just ahead of the pull's own GNT, the own GNT is
+lost in this way and both sides fail at their timeouts. To avoid this, the
+engine would have to hold a second GNT in each pull entry, which is logic in
+the transfer engine, away from the spare cells, so it is left out and the
+outcome is stated in the Interface specification (Stale grants).
+
+Size and timing
+~~~~~~~~~~~~~~~
+
+The change was synthesized on its own with the flow's synthesis settings
+(``make eco-bank-cells`` for the whole bank).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 20 20 20
+
+   * - Part
+     - Cells
+     - Flip-flops
+     - From spare cells
+   * - Compare, gating and pulse, each bank
+     - 17
+     - 1
+     - 16, of the site's 24
+   * - Counter, sum of eight pulses and read path, ote_csr
+     - 327
+     - 32
+     - up to 24
+   * - All eight banks and ote_csr
+     - 463
+     - 40
+     - up to 152
+
+About 311 cells are therefore new: every flip-flop, because the spare cells
+hold none, and the counter's adder and read path beyond the CSR site's
+spares. They are placed in rows that hold only fill. The ECO's sign-off
+configuration bounds the new cells at 400, which leaves about 90 for repair
+buffers. Synthesized whole, the bank grows from 4,144 to 4,260 cells (one
+flip-flop more), because the mapper restructures the decide logic around the
+new condition, and ote_csr from 669 to 701 flip-flops.
+
+Each bank site holds 8 XNOR2, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI21, 2 INV and
+2 BUF spare cells.
+
+The layout does not place the compare where the plan put it, inside the
+update loop ahead of the select of the committed entry. The frozen netlist
+keeps no net for most bits of the entry's epoch, and the decide logic reads
+the operation's kind near its start, so a compare that turned the kind
+there put the 8-bit equality ahead of the whole loop and cost the banks 530
+to 690 ps with placement estimates.
+The change therefore takes over the data inputs of the decided entry's
+register and of outcome bits 0, 1 and 3, and selects the entry as it was
+read, with DO_REFUSED, when the grant is stale. The uncorrectable and error
+conditions that keep DO_ERROR are taken from registers. This costs 85 to
+125 cells a bank, of which 7 to 11 are spares, and 996 new cells in all,
+above the bound of 400 (Epoch check on the routed database, in the run
+records). The pulse register and the counter are off the loop.
+
+With placement estimates on the final database of route trial X6, every
+path of the change meets or beats that database's own worst slack of
+-98.3 ps at the slow corner. No routed timing of the change exists, because
+that database's detailed route is not clean.
+
+Verification
+~~~~~~~~~~~~
+
+The transfer model was run with a link that delivers a GNT again (Protocol
+models, Repeated grants). With the check it finds no error, and without it a
+repeated GNT of an earlier transfer gives the extent two owners.
+
+Every bench run of the frozen design passes on the patched copy (12 of 12),
+so a grant whose epoch matches still commits and nothing that those runs
+observe has changed. They contain no stale grant, which needs runs of its
+own.
+
 RTL freeze
 ----------
 
@@ -1607,3 +1731,10 @@ finding or a failing test.
        responses 40 cycles after W and out of age order, a bank's write
        decision waited for a write table entry that only the OP_WRITE_DONE
        queued behind it could free, and 52 host commands never completed
+   * - Epoch check (ECO)
+     - Each directory bank refuses an OP_GRANT_COMMIT whose epoch differs
+       from the PULLING entry's and pulses stale_grant, and ote_csr counts
+       the pulses in CNT_STALE_GRANTS (0x088)
+     - The Muskie-OTE requirements (ECO): after closure a grant commits only
+       if its 8-bit epoch matches the directory entry, and a stale grant
+       from a link retry is dropped and counted
