diff --git a/doc/specification.rst b/doc/specification.rst
index c376911..ec3534b 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -225,9 +225,9 @@ The loop from the write register through the bypass multiplexer, the decode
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
@@ -308,7 +308,8 @@ the requester's or owner's bank pipeline.
      - GRANTING
    * - A2
      - OP_GRANT_COMMIT
-     - A sets owner A and epoch e + 1 and sends INV(x, e + 1).
+     - When the GNT's epoch equals the entry's epoch e, A sets owner A and
+       epoch e + 1 and sends INV(x, e + 1) (see Epoch check).
      - INVALIDATING
    * - B2
      - OP_INV_APPLY
@@ -445,8 +446,9 @@ Virtual channels and parking
 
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
@@ -2007,6 +2009,225 @@ out the partner's requests between the reset and PARTNER_RESET, and a grant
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
+     - Nothing written back, no ECC report, stale_grant pulsed
+   * - Another state
+     - DO_REFUSED
+     - Entry written back unchanged, as before
+
+A stale grant is stopped at the write rather than in the select of the new
+entry. The decide logic commits it into the write register as before, and
+the check clears write_pending and ecc_valid in the same cycle. The macro is
+then not written, the next operation takes its entry from the macro rather
+than from the bypass, and the word's ECC errors stay for the next access to
+report. The committed entry also reaches the transfer engine in the
+decision, which takes an entry's epoch only from a successful OP_PULL_BEGIN.
+
+A refused OP_GRANT_COMMIT already returns the pull entry to wait for its GNT,
+so the transfer engine is unchanged. The pulse stale_grant is a register of
+the bank, loaded in the decide cycle. ote_csr adds the pulses of the eight
+banks (up to eight in one cycle, since banks decide together) to a 16-bit
+counter of its own, CNT_STALE_GRANTS at 0x088, which rst_n clears and which
+wraps from 0xFFFF to zero.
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
+The change is found in the frozen final netlist and mapped on its own
+(``make eco-cells``, with ECO_START naming the start database). Each bank's
+module reads the frozen net that flags an OP_GRANT_COMMIT at a PULLING entry,
+the data input of write_own_encode (low for a grant exactly when the own entry
+is uncorrectable), held.error, held.epoch and the entry's epoch bits. Where
+the frozen netlist has no net for an epoch bit, the module selects it from
+write_own_data or from the stored word, and from the registers of both words
+when neither has a net. Its outputs replace the data inputs of write_pending,
+ecc_valid and outcome bits 0, 1 and 3, and it adds the stale_grant register.
+The outcome registers load only in the decide cycle, through their clock
+gate, so their new inputs need no decide term. The banks' modules are mapped
+for area and the CSR module for delay.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 36 16 16 16 16
+
+   * - Part
+     - Cells
+     - Flip-flops
+     - From spare cells
+     - New cells
+   * - Condition, compare, gating and pulse, each bank
+     - 27 to 52
+     - 1
+     - 4 to 8
+     - 23 to 44
+   * - Counter, sum of eight pulses and read path, ote_csr
+     - 122
+     - 16
+     - 10
+     - 112
+   * - All eight banks and ote_csr
+     - 387
+     - 24
+     - 59
+     - 328
+
+These are the figures on the final netlist of route trial X6. The ECO's
+sign-off configuration bounds the new cells at 400, which leaves 72 for
+repair buffers. Synthesized whole (``make eco-bank-cells`` and ``make
+eco-csr-cells``), the bank grows from 4,144 to 4,220 cells and ote_csr from
+669 to 685 flip-flops, because the mapper also restructures the logic around
+the change.
+
+Each bank site holds 8 XNOR2, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI21, 2 INV and
+2 BUF spare cells.
+
+The layout does not place the compare where the plan put it, inside the
+update loop ahead of the select of the committed entry. The frozen netlist
+keeps no net for most bits of the entry's epoch, and the decide logic reads
+the operation's kind near its start, so a compare that turned the kind
+there put the 8-bit equality ahead of the whole loop and cost the banks 530
+to 690 ps with placement estimates. An earlier form of the change took over
+the data inputs of the decided entry's 26 bits as well and selected the entry
+as it was read when the grant was stale. It cost 77 to 115 new cells a bank
+and 996 in all, with a 32-bit counter (Epoch check on the routed database, in
+the run records). Holding back the write needs none of the entry's bits.
+
+The stale condition now drives the data inputs of five frozen registers
+instead of 29. The mapper estimates 205 to 277 ps from the module's inputs to
+those register inputs with the area mapping and 171 to 213 ps with a
+delay-driven mapping, without wires. This form has not been placed. The earlier form met or beat
+the worst slack of X6's own database, -98.3 ps at the slow corner, with
+placement estimates, and no routed timing of either form exists, because that
+database's detailed route is not clean.
+
+Verification
+~~~~~~~~~~~~
+
+The transfer model was run with a link that delivers a GNT again (Protocol
+models, Repeated grants). With the check it finds no error, and without it a
+repeated GNT of an earlier transfer gives the extent two owners.
+
+The testbench's link model can deliver a GNT again on the response channel,
+either the last GNT of the extent that reached the engine or a GNT of another
+epoch, and it spends a response credit for it like for any flit. The
+scoreboard judges every GNT at the pins by the Interface specification (Stale
+grants), and every run compares CNT_STALE_GRANTS with its own count. The
+stale grants are a second part of the errors run, which the patched
+design.json starts with +stale_grants, so the patched bench keeps the runs of
+the frozen bench. The resets run counts one stale grant before rst_n and
+reads zero after it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - GNT delivered
+     - Outcome checked
+   * - With a matching epoch, also 255
+     - Commits, INV at the next epoch (0 after 255)
+   * - Again with the extent STABLE (owned or remote), GRANTING before and
+       after the owner's GNT, RELEASING at a grant context, or with the pull
+       INVALIDATING, RELEASING or FAILED
+     - Dropped as unexpected, CNT_PROTOCOL_ERRORS and IRQ_STATUS bit 4, the
+       entry unchanged
+   * - Of an earlier transfer, or with an epoch that differs in one bit
+       (each of the eight), at a PULLING entry
+     - Counted in CNT_STALE_GRANTS, the entry, fenced commands, IRQ_STATUS,
+       csr_irq and every other counter unchanged, the later matching GNT
+       commits
+   * - Matching, at an entry that firmware wrote INVALID, STABLE, GRANTING,
+       INVALIDATING, RELEASING or FAILED during the pull, or made
+       uncorrectable
+     - Refused and not counted, the entry as written (ECC_EXTENT and
+       IRQ_STATUS bit 0 when uncorrectable), commits once PULLING is written
+       back
+   * - Stale, three times while a pull waits with PULL_TIMEOUT 4
+     - The pull fails at its deadline, within the window that the timeouts
+       run checks
+   * - Stale, one cycle ahead of the pull's own GNT
+     - One stale grant and one protocol error, the pull and the owner's grant
+       context fail at their timeouts, both sides resolved
+   * - Stale, from 8 cycles before to 10 cycles after a host write to the
+       entry, a host write to each of two other entries of its word and a
+       partner WR_FWD to one of them, and with a correctable entry in the
+       word
+     - The fenced write kept, the other entries' in-flight and forwarded
+       counts as written, the correctable entry neither corrected nor
+       counted by the stale grant, and counted once by the next access
+   * - Stale, 288 times over 24 pull entries in the eight banks, one a cycle
+     - The exact count past 256, a write to the register ignored, the count
+       kept through csr_aresetn
+
+A GNT that arrives 3 to 63 cycles after one that the same pull entry took has
+no stated outcome, so the scoreboard fails the run on it, and the runs keep
+the GNTs of one extent at least 80 cycles apart. The runs compare
+CNT_STALE_GRANTS with their own count modulo 2^16, but the wrap from 0xFFFF
+to zero is not reached, because the errors run counts 378 stale grants and
+65,536 would take about 270,000 cycles at its rate of 24 in 100 cycles. No run
+delivers a GNT again while the engine waits for LINK_RESET_ACK.
+
+On the patched copy 11 of the 12 runs pass (``make eco-function``), and run
+port_rules fails only its check read_stall_partner_read, as on the frozen
+design. The errors run takes 31,433 cycles with 378 stale grants counted and
+7 GNTs refused, and the
+workload run keeps its figures (command, bank and port rates of 100%, a
+latency of 10 cycles). On the frozen RTL the bench as it stood before the
+16-bit counter failed the errors run (119 errors) and the resets run (5),
+because a stale GNT commits there and sends INV, and passed the other nine.
+On the earlier form of the check, which wrote the word back, the present
+bench fails the errors run with one error, ECC_CORRECTED one above its own
+count after a stale grant beside a correctable entry, and passes the other
+ten. The dram_latency case, which runs
+outside the bench, passes on the patched copy as well. The mutant draw
+caught 29 of 30 and 20 of 20 in control logic, the stale compare held at zero
+among them, and coverage reached 99.6% of lines and 98.6% of branches, with
+every line and branch of the check. These two were measured on an earlier
+form of the check, which wrote the entry back and had a 32-bit counter, on
+the tree before the link reset exchange and the merged runs, and have not
+been run again since. The survivor then was the frozen design's, in the
+round-robin order of the transfer engine's action pick, which the Interface
+specification leaves free.
+
 RTL freeze
 ----------
 
@@ -2292,3 +2513,10 @@ finding or a failing test.
        waited for a request credit: the REQ left after the partner's
        LINK_RESET, was granted, and its grant context waited for an INV
        that never came
+   * - Epoch check (ECO)
+     - Each directory bank refuses an OP_GRANT_COMMIT whose epoch differs
+       from the PULLING entry's and pulses stale_grant, and ote_csr counts
+       the pulses in CNT_STALE_GRANTS (0x088)
+     - The Muskie-OTE requirements (ECO): after closure a grant commits only
+       if its 8-bit epoch matches the directory entry, and a stale grant
+       from a link retry is dropped and counted
