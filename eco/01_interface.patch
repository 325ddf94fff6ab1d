diff --git a/doc/interface.rst b/doc/interface.rst
index e895a01..d6a7cf5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -189,11 +189,12 @@ returns its 32 receive credits of each channel after the enable bit
 (CTRL.ENABLE) is set, one pulse a cycle on each channel. It does this only
 at the first setting after rst_n, so clearing and setting CTRL.ENABLE again
 returns no further credits. The link layer between the two controllers
-delivers each channel in order and exactly once. It does not order the two
-channels against each other. When one controller is reset, the link layer
-discards the flits in flight towards it. The link layer never delivers part
-of a message, and a message that a reset of either controller cut short is
-discarded whole. The link
+delivers each channel in order and exactly once, except that a link retry can
+deliver a GNT a second time, later on the response channel (see Stale grants).
+It does not order the two channels against each other. When one controller is
+reset, the link layer discards the flits in flight towards it. The link layer
+never delivers part of a message, and a message that a reset of either
+controller cut short is discarded whole. The link
 layer counts the flits and credits of each direction, so it knows how many
 credits the partner is owed. After the reset it forwards the credits that the
 reset controller returns only up to that number, so that the partner's
@@ -367,6 +368,8 @@ Address      Register                 Type  Fields
 0x07C        CNT_TIMEOUTS             RO    Timeouts of every kind
 0x080        CNT_PROTOCOL_ERRORS      RO    Unexpected messages dropped
 0x084        CNT_ERROR_RESPONSES      RO    Host responses with err set
+0x088        CNT_STALE_GRANTS         RO    [15:0] stale grants dropped (see
+                                            Stale grants)
 0x090        XFER_FAILED              RO    [12:0] extent of a failed,
                                             unresolved transfer, [31] valid
 0x094        XFER_RESOLVE             WO    [12:0] extent: release the fenced
@@ -377,9 +380,10 @@ Address      Register                 Type  Fields
                                             Reset and initialization)
 ===========  =======================  ====  ====================================
 
-Counters are 32 bits and wrap. They are cleared by rst_n only. A counter
-counts an event when the engine handles it, which can be some cycles after
-the ports show it.
+Counters are 32 bits and wrap from 0xFFFFFFFF to zero, except
+CNT_STALE_GRANTS, which has 16 bits (see Stale grants). rst_n clears them to
+zero, and nothing else clears them. A counter counts an event when the engine
+handles it, which can be some cycles after the ports show it.
 
 A write of 1, 2 or 3 to DIR_CMD, and every write to ERR_INJECT (a zero mask
 included), starts one access to the entry of DIR_ADDR. STATUS bit 2 is set
@@ -721,6 +725,7 @@ Both controllers start transfers       Each controller pulls only extents that
 Partner request (REQ, WR_FWD, RD_REQ)  Parked in the open entry or context's
 on an extent with an open entry or     fence list and served when released
 context here
+GNT delivered again by a link retry    See Stale grants
 =====================================  ======================================
 
 Transfers
@@ -740,7 +745,8 @@ Step    Action                                                     State
 A1      Requester A: pull entry and context credit taken; REQ(e)   PULLING
 B1      Owner B: grant context taken; waits until no DRAM          GRANTING
         write of the extent is outstanding; GNT(e)
-A2      A: owner A at epoch e + 1; INV(e + 1)                      INVALIDATING
+A2      A: GNT's epoch checked (see Stale grants); owner A at      INVALIDATING
+        epoch e + 1; INV(e + 1)
 B2      B: owner A at epoch e + 1; waits until every DRAM read of  RELEASING
         the extent issued before has returned its last beat;
         writes the invalidate command; ACK(e + 1) on its B
@@ -794,8 +800,9 @@ the link port after its timer has started, so a request can time out before
 its header leaves on link_tx. The deadline is fixed when the timer starts, and
 a later write to a timeout register applies only to timers started after it.
 
-A partner message that the state does not expect (GNT or ACK with no pull
-entry for the extent, INV with no grant context, WR_ACK or RD_DATA with an
+A partner message that the state does not expect (GNT with no pull entry of
+the extent waiting for its GNT, ACK with no pull entry for the extent, INV
+with no grant context, WR_ACK or RD_DATA with an
 unknown tag, WR_FWD, RD_REQ or REQ for an extent that is not OWNED here and
 has no open entry or context, or whose entry is uncorrectable, LINK_RESET_ACK
 while none is awaited) is
@@ -805,6 +812,70 @@ that is parked in an open entry or context is judged only when it is released,
 against the entry as it is then, so a request parked in a failed grant context
 is not counted.
 
+Stale grants
+~~~~~~~~~~~~
+
+A link retry can deliver a GNT again after its transfer has closed, or while
+another transfer of its extent is open. The requester's bank therefore
+checks the epoch of every GNT in the read-modify-write that commits the grant
+(step A2). A pull entry that waits for its GNT takes the first GNT of its
+extent and hands it to the bank, which acts on it as the table gives. Every
+other GNT is dropped as unexpected.
+
+=====================================  ======================================
+GNT and directory entry                Outcome
+=====================================  ======================================
+Entry PULLING, GNT's epoch equal to    Grant commits (step A2)
+the entry's epoch
+Entry PULLING, GNT's epoch different   Stale grant: dropped and counted in
+                                       CNT_STALE_GRANTS. The pull entry waits
+                                       for its GNT again
+Entry in another state (written by     Dropped, not counted. The pull entry
+firmware during the pull), or          waits for its GNT again
+uncorrectable (see Directory)
+No pull entry of the extent waiting    Dropped as unexpected, counted in
+for its GNT                            CNT_PROTOCOL_ERRORS, IRQ_STATUS bit 4
+=====================================  ======================================
+
+A stale grant sets nothing else. Its word is not written back, no INV is
+sent, no IRQ_STATUS bit is set and csr_irq does not change. Unlike every
+other access, it leaves the ECC errors of its word as they are and reports
+none of them. The next access to the word corrects and counts a correctable
+entry in ECC_CORRECTED, and reports an uncorrectable one in ECC_EXTENT and
+IRQ_STATUS bit 0, as usual. The pull entry keeps the PULL_TIMEOUT deadline
+that its REQ started, so a pull whose own GNT never arrives still fails at
+that deadline.
+
+CNT_STALE_GRANTS counts the stale grants in bits [15:0] and wraps from
+0xFFFF to zero. Bits [31:16] read zero. Up to eight stale grants can be
+counted in one cycle, one a bank. A stale grant needs a link retry, so the
+register shows that retries reach the engine and how often, and firmware
+that reads it at least once every 65,535 stale grants can take the number
+between two reads modulo 2^16. Sixteen bits keep the counter small in the
+closed layout, and it wraps rather than saturates because saturation needs
+logic beyond the adder.
+
+A pull entry holds one GNT at a time. From the cycle in which it takes a GNT
+until the bank's decision on that GNT has returned to it, a further GNT of the
+extent finds no pull entry waiting and is dropped as unexpected. When a stale
+GNT arrives just ahead of the pull's own GNT (for example back to back on the
+response channel), the own GNT is dropped in this way. The pull entry then
+fails at its PULL_TIMEOUT deadline, the grant context at the owner fails at
+its GRANT_TIMEOUT deadline, and firmware resolves the extent at both
+controllers through XFER_RESOLVE.
+
+A GNT that arrives while the engine waits for a LINK_RESET_ACK after rst_n is
+dropped by the link port (see Link reset exchange). It reaches no bank and is
+not counted in CNT_STALE_GRANTS.
+
+Epochs count modulo 256, so a GNT delivered again 256 transfers of its extent
+later carries the current epoch and commits. The link layer must deliver a
+repeated GNT before its extent has completed 256 further transfers.
+
+The epoch check adds no port, message or interrupt, and changes no latency or
+rate. Apart from the stale grants above and CNT_STALE_GRANTS, every port,
+message and register behaves as it did without the check.
+
 Partner requests
 ~~~~~~~~~~~~~~~~
 
