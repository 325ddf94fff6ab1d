Protocol models
===============

The ownership-transfer protocol and the read-modify-write pipeline of a directory bank are model-checked in Murphi before their RTL is written. The message model is ``model/ote_protocol.m`` and the pipeline model is ``model/ote_bank_pipeline.m``. Both run under rumur (Debian package ``rumur``), whose C output is compiled with ``cc -O2 -mcx16 -pthread`` and run on 4 threads. ``make model`` runs every configuration and fails if a check fails or a run does not finish within 300 s. ``make model-bad`` plants one fault at a time and passes only if rumur reports the error that the fault must cause. ``make -C model deps`` installs rumur.

Both models are built at the smallest size at which requests collide. Fields that carry no information in a state (a free entry, an empty queue slot, a message field that its kind does not use, an uncorrectable entry's data) are undefined, so that equal states compare equal.

Transfer protocol model
-----------------------

The model contains two controllers and two extents. Controller 0 owns extent 0 and controller 1 owns extent 1 at the start, and every directory entry is STABLE at epoch 0. Each controller has one pull entry, one grant context, a DRAM cache and a host that issues two operations in order. An operation is a write or a read of either extent. Write data is a value unique to the operation (1 + 2 × controller + operation index), and 0 is the initial content of the shared backing store.

Each direction of the link has a request channel (REQ, INV, WR_FWD, RD_REQ, LINK_RESET) and a response channel (GNT, ACK, WR_ACK, RD_DATA, CTX_CREDIT, LINK_RESET_ACK). Each channel is a FIFO with its own credits, and the model may deliver from either channel first, so a message on one channel can pass an earlier message on the other.

The DRAM cache of a controller applies the writes of one extent in order (one AXI ID per extent). Reads are served in any order against writes and against each other. A read miss fills the line from the backing store. The invalidate command writes the extent's line back and drops it, and it is served in any order against the extent's data writes because it is a write to a command window. In the configuration without timeouts the cache may also evict a line at any time.

Message handling follows steps 1 to 6 of the transfer protocol table. The owner's invalidate step is split into three phases of the grant context: DRAIN (waiting for earlier DRAM reads of the extent), INVALIDATE (command written, waiting for its write response) and FORWARD (ACK sent, forwarding fenced operations). A message that the receiving state does not expect fails an assertion.

.. list-table:: Transfer model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Controllers
     - 2
     - 2
   * - Extents
     - 2
     - 8,192
   * - Pull entries and grant contexts per controller
     - 1 and 1
     - TRACKER_ENTRIES each
   * - Context credits per controller
     - 1
     - TRACKER_ENTRIES
   * - Host operations per controller
     - 2
     - unbounded
   * - Epoch
     - modulo 4
     - modulo 256
   * - In-flight write count
     - 0 to 4
     - 0 to 255
   * - Forwarded-write count
     - not stored
     - 6 bits
   * - Fence list per entry or context
     - 4 items
     - shared pool
   * - Request channel credits per direction
     - 2
     - link layer
   * - Response channel credits per direction
     - 2
     - link layer
   * - Transfer-buffer slots per controller
     - 2, one kept for WR_FWD data
     - 32
   * - Cache data per extent
     - one line holding one value
     - 1 MiB

Every transfer needs a host write, so the four writes can move one extent four times, and the epoch then wraps from 3 to 0. The migration threshold is a register, so the model lets any remote write either be forwarded or start a pull, which covers every threshold setting. The forwarded-write count only steers that choice and is not stored.

Three configurations are run. With timeouts, a pull entry in PULLING or INVALIDATING and a grant context in GRANTING can time out to FAILED, and a forwarded WR_FWD or RD_REQ can complete to its host with an error. Without timeouts, none of these can happen, so every operation must complete by the normal protocol alone. The reset configuration keeps the timeouts and adds a reset of one controller alone.

Reset configuration
~~~~~~~~~~~~~~~~~~~

In the reset configuration (RESET set, eviction off) controller 1 can be reset once, at any point, with messages in flight in both directions. The start state is symmetric between the controllers, so a reset of controller 0 adds nothing. The reset clears controller 1's directory to INVALID, frees its pull entry and grant context, gives it back its context credit and its transfer-buffer slots, and lets its host issue two new operations under the same operation indices, which are the tags of the design. Its earlier operations that had not completed are lost. Its cache memory controller is not reset, so the writes that it holds are applied during the reset without a response to the engine, and its pending reads are dropped. The link layer discards every message towards controller 1 from the reset until it is enabled again, and returns the credits of the discarded responses to controller 0.

Each message and each queued operation carries a generation, which is not part of the design: the number of resets that its requester had gone through when it sent the request. It lets the model tell an answer to a request from before the reset from an answer under the same tag or extent after it.

Firmware is modelled in three steps. PARTNER_RESET is written at controller 0 once every WR_FWD and RD_REQ of its own towards controller 1 has timed out and every flit from controller 1 has landed. It frees the read slots of timed-out reads, sets the context credit back and fails a grant context still in GRANTING. A failed grant context of a request from before the reset is resolved with the extent left at controller 0 and its fenced host operations served there, and its CTX_CREDIT is sent. Controller 1 is then enabled with a copy of controller 0's directory, once every entry there is STABLE, or RELEASING towards controller 1 with its invalidate done. Controller 1 sends LINK_RESET as its first request, drops every response until LINK_RESET_ACK, and controller 0 sends LINK_RESET_ACK only when it holds no grant context and no WR_FWD or RD_REQ of controller 1 in service or parked, taking no later request until then.

To keep the run within five minutes, controller 0 does not pull and its host issues one operation. Its host holds remote commands while controller 1 is reset, and a grant context of controller 0 that has applied an INV holds its forwarding until controller 1 is enabled.

Transfer model checks
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - Ownership
     - At most one owner of each extent, and exactly one unless an entry has FAILED. A controller counts as owner while its directory names it and its entry is not FAILED, except a grant context that has sent GNT. Every GNT in flight counts as an owner.
   * - Agreement
     - When both entries of an extent are STABLE, the two directories hold the same owner and epoch.
   * - Cache
     - A cache holds a line of an extent only while its directory names it owner, or between INV and the invalidate's write response.
   * - Data
     - Every read returns data that is not older than the latest write ordered before it (defined below).
   * - Final store
     - With everything complete, the owner's line or else the backing store holds the last write of each extent's store order.
   * - Order
     - The writes of one host to one extent are applied to the DRAM cache in issue order.
   * - In-flight count
     - The count in the owner's entry equals the DRAM writes of the extent not yet answered.
   * - Messages
     - Every REQ, GNT, INV and ACK finds the state and epoch it expects, a REQ always finds a free grant context, and no partner request names an extent with an open grant context.
   * - Reset
     - No GNT, ACK, WR_ACK, RD_DATA or CTX_CREDIT of a request from before the reset is taken after it, the context credit never exceeds its maximum, no INV from before the reset reaches a later grant context, no request is sent ahead of LINK_RESET, and LINK_RESET_ACK comes only while one is awaited. The other checks hold across the reset, with the lost operations taken as never completed, so a write of theirs that lands later is concurrent with every read.
   * - Deadlock
     - No state is stuck unless every operation has completed or an entry has FAILED. Without timeouts, every operation can still complete from every reachable state (a rumur liveness property).

The store order of an extent is the order in which its writes are applied to the owner's DRAM cache. A write is ordered before a read when the write's response reached its host before the read command was accepted, at either controller. A read must return the initial data or a write at or after the latest such write in store order. A write whose response is still outstanding, or that completed with an error, is concurrent with the read, so the read may return data from before or after it. This holds for a host's own write too, so a host must wait for a write response before a read that has to see the write.

Bank pipeline model
-------------------

The pipeline model contains one bank with a macro of two words of two entries, a bank queue of two operations and the pipeline registers of the Directory section. Operations are read on even cycles and written on odd cycles, and the next operation is read before the previous write lands. The update bypass takes the previous operation's write register in place of the registered macro data when both address the same word.

.. list-table:: Bank pipeline timing, operation k read in cycle t
   :header-rows: 1

   * - Cycle
     - Operation k
     - Operation k + 1
   * - t (even)
     - Macro read
     -
   * - t + 1
     - Read data registered beside the macro
     -
   * - t + 2
     - Decode, modify, encode into the write register
     - Macro read, which misses the write of k
   * - t + 3
     - Macro write
     - Read data registered
   * - t + 4
     -
     - Decode from the write register of k when the word is the same, modify, encode
   * - t + 5
     -
     - Macro write

Each entry holds an owner bit, a state (STABLE, INVALIDATING, RELEASING), a one-bit epoch, an in-flight count of 0 to 3 and an error flag that stands for SEC-DED (clean, correctable or uncorrectable). The operations are those of the transfer model as they act on one entry: a host write increments the count, a DRAM write response decrements it, a grant commit sets the owner, the next epoch and INVALIDATING, an invalidate sets the partner as owner, the next epoch and RELEASING, a release sets RELEASING and a close sets STABLE. The environment adds at most one operation per cycle to the bank queue, four in a run, of any kind and on any entry. Outstanding host writes are limited to 3, the count's maximum, and a write response is only generated for a host write that has passed the pipeline.

One error per run can appear in a macro entry, correctable or uncorrectable, in a word with no operation between its read and its write. Every entry of the word is decoded at the modify stage. A correctable entry is written back corrected. An uncorrectable entry is written back as its raw bits and, when it is the addressed entry, is not acted on (the command completes with an error).

A reference copy of the directory applies each operation to its one entry at the modify stage, in operation order. It shares the operations' definitions with the pipeline but not the word decode and encode.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - Property
   * - Bypass
     - At the modify stage, every entry of the word after the bypass multiplexer equals the reference, so each operation sees every earlier operation on its word.
   * - Lost update
     - When the pipeline and queue are empty, the macro equals the reference, error flags included.
   * - Uncorrectable neighbour
     - An entry that is uncorrectable in the reference is uncorrectable in the macro and in the write register.
   * - Count
     - The in-flight count never passes its maximum and never goes below zero.
   * - Issue rate
     - An operation is read in an even cycle and modified two cycles later, so the bank takes one operation every two cycles.
   * - Deadlock
     - No state is stuck before all four operations have been written back.

Cover points confirm that runs include two consecutive operations to one entry, to the two entries of one word and to different words, an uncorrectable neighbour, a command on an uncorrectable entry, a corrected entry, the write limit and the count at its maximum.

Rules for the RTL
-----------------

The following rules were fixed while the models were written. The RTL must follow each of them, and the counterexample named with a rule shows what happens without it.

#. The owner sends GNT only when the extent's in-flight count is zero, because the invalidate command is not ordered with the extent's data writes (C5). The RTL checks the write path itself for writes of the extent rather than the count in the entry, which a firmware repair of an uncorrectable entry cannot restore.
#. The owner writes the invalidate command only after every DRAM read of the extent accepted before the INV, for its host or for a partner RD_REQ, has returned its last beat. A read served after the invalidate fills the line back into a cache that no longer owns the extent (C1).
#. The owner sends ACK only on the invalidate command's write response (C3).
#. A REQ that names an extent with an open pull entry is parked in that entry's fence list (C2).
#. While an extent is RELEASING, new operations on it join the tail of the fence list, and the entry stays open until the list is empty (C4).
#. When the release of a pull entry reaches a parked REQ, the grant context is opened at once and takes over the rest of the fence list, and the pull entry is freed. A grant context is always free at that point, because the partner spent its context credit on that REQ.
#. Without a firmware resolution no partner request names an extent with an open grant context, and the models check this in every configuration. After a grant context has failed, the partner's firmware can settle the extent first and send requests for it. The engine parks such a request in the context's fence list like any other and judges it only when it is released, against the entry as firmware rewrote it, so it is not a protocol error.
#. The owner takes a response credit before it issues the DRAM read for a partner RD_REQ, the DRAM write for a WR_FWD (for its WR_ACK) and the invalidate command (for its ACK), so a DRAM response never waits for the link. GNT and CTX_CREDIT wait for a free credit.
#. Every response is consumed when it arrives. GNT is taken into the pull entry and INV is queued from there on its own, so the response channel never waits for the request channel.
#. A requester takes a transfer-buffer slot, from the slots not kept for WR_FWD data, before it sends RD_REQ. This includes a fenced read that a grant context forwards, whose forwarding waits for a slot. An incoming WR_FWD that finds no free slot waits at the head of the request channel.
#. A GNT, INV or ACK that reaches a FAILED entry or context is dropped and counted, and the entry stays FAILED. A late WR_ACK is dropped. A late RD_DATA frees its slot and is dropped.
#. GNT echoes the epoch of its REQ. In every reachable state REQ, GNT, INV and ACK carry exactly the epoch that their receiver holds, across a wrap of the epoch, so the ECO's equality check drops no valid grant.
#. The bank bypass compares word addresses only and takes the whole write register, raw uncorrectable entries included, which are decoded again like macro data. It applies only when the previous operation was in the modify stage one slot (two cycles) earlier. In a slot without an operation the write register is marked invalid (C6).
#. The block limits outstanding DRAM writes to 255, the in-flight count's maximum, counting host writes to owned extents and served WR_FWDs, since both increment a count. A write's limit slot is freed when its decrement enters the bank queue, which is one FIFO for host and engine operations, so the decrement reaches the pipeline before any later increment of the same entry. A host write whose entry is uncorrectable frees its slot at the modify stage (C8).
#. A correctable entry is written back corrected and an uncorrectable entry is written back raw, whether it is the addressed entry or a neighbour (C7).
#. After rst_n a controller drops every response until LINK_RESET_ACK, and its first request is LINK_RESET (C9).
#. A controller sends LINK_RESET_ACK only once every request received before the LINK_RESET has its answer: WR_ACK, RD_DATA, or the CTX_CREDIT of the REQ's grant context. It takes no request received after the LINK_RESET before the ACK has left (C10).
#. Firmware copies an entry of the partner that is RELEASING towards the reset controller only after the partner's invalidate has completed. Copied earlier, the reset controller reads the backing store while the old owner's cache still holds a newer line (found by the reset configuration while it was written, read returned data older than a completed write).

What the models leave out
-------------------------

Firmware resolution of a FAILED extent is not modelled. Its fenced operations, and partner requests parked with them, stay where they are, so a state with a FAILED entry is accepted as an end state. In the configuration with timeouts, completion is checked only by the stuck-state check and not by the liveness property.

Lines are single values rather than bursts of beats, so a DRAM read is treated as returned when it samples the cache. The host accepts read data at once. Because of that, a run with no transfer-buffer slot kept for WR_FWD data also passed (WRITE_SLOTS set to 0 in the configuration without timeouts, run on 2026-12-24, 1,218,449 states in 90 s). The model therefore does not show the need for the kept slot, which rests on the host read stall of design review finding R6.

Link messages are delivered exactly once, so link retry, duplicated grants and the ECO's epoch check are not exercised. Directory initialization by the sweep, TRACKER_ENTRIES above one and exhaustion of the fence pointer pool are not modelled. Neither is FWD_LIMIT at the sender or the engine's wait lists: a remote write or read is sent in the step that decides it. For writes this is the order that the forward wait list keeps for one extent, since a REQ waits for the WR_FWDs of its extent in it. A remote read that still waits for a read slot when a pull of its extent begins is decided again by its bank in the RTL, and a host read of a granted extent that still waits in the host's DRAM read wait list is decided again as well. The models contain neither.

The reset configuration leaves out a reset of controller 0, a second reset, the partner being reset while LINK_RESET_ACK is awaited (which PARTNER_RESET ends), pulls by the controller that is not reset and so its pull entries' failure and resolution, eviction and the liveness property. It does not model the requests that the partner sends between the reset and PARTNER_RESET, because its host holds them, nor a grant context's forwarding during the reset. In the design such a request is lost at the reset controller and completes with an error at REQUEST_TIMEOUT or at PARTNER_RESET, whichever comes first, and frees its slot or entry at PARTNER_RESET. The directory copy is one atomic step, and the link layer's discard lasts until the enable, where the design's link layer discards only the flits in flight at the reset. The directory bank pipeline is taken as atomic in the transfer model and is checked on its own in the pipeline model.

The pipeline model uses an abstract error flag in place of the (32,26) code, 2 words of 2 entries in place of 256 words of 4, and no forwarded-write count. Its operations are not restricted to the legal protocol order, which covers more input words than the protocol can produce. Errors appear only in a word with no operation in flight, because a write in flight would repair the error and the reference could not follow it. The CSR record of an uncorrectable extent and csr_irq are not modelled.

A full configuration of the transfer model, with timeouts, eviction and the liveness property, was run once on 2026-12-24 (6,891,649 states, 289 s, no error found). It was within 11 s of the five-minute limit, so the standing configuration with timeouts leaves out eviction and the liveness property, and the configuration without timeouts keeps both. Eviction matters for the invalidate and for the reads that it waits for, which do not depend on timeouts.

Results
-------

The figures below come from ``make model THREADS=2`` and ``make model-bad THREADS=2``, run one after the other on 2026-12-26 from 20:22 UTC on a 15-core machine shared with other runs, each check on 2 threads except the planted faults, which run on one thread so that the first error found is the same in every run. Times are rumur's own and leave out the C compile, which takes about 30 s for each transfer model binary. ``make model`` took 504 s in all and ``make model-bad`` 221 s. The expected error of early_link_ack was then corrected and that fault run again alone. The first two configurations give the same state counts as before the reset configuration was added.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Verdict
   * - Transfer model with timeouts
     - 2,918,414
     - 13,245,862
     - 98 s
     - No error found
   * - Transfer model without timeouts
     - 1,127,460
     - 4,085,115
     - 86 s
     - No error found
   * - Transfer model with a reset of one controller
     - 6,304,789
     - 22,746,553
     - 210 s
     - No error found
   * - Bank pipeline model
     - 8,946,514
     - 24,501,134
     - 64 s
     - No error found

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Model
     - States
     - Time
     - Error reported
   * - C1 drain
     - Transfer without timeouts
     - 91,417
     - 4 s
     - Cache lines only at the owner
   * - C2 parking
     - Transfer without timeouts
     - 149,415
     - 8 s
     - REQ at a non-owner
   * - C3 early_ack
     - Transfer without timeouts
     - 189,723
     - 11 s
     - Read returned data older than a completed write
   * - C4 release_order
     - Transfer without timeouts
     - 213,703
     - 12 s
     - Host writes reached the store out of order
   * - C5 early_grant
     - Transfer without timeouts
     - 91,604
     - 5 s
     - Cache lines only at the owner
   * - C6 bypass
     - Bank pipeline
     - 326,336
     - 1 s
     - Operation missed an earlier update
   * - C7 raw_writeback
     - Bank pipeline
     - 232,316
     - 1 s
     - Uncorrectable entry never re-encoded as valid
   * - C8 write_limit
     - Bank pipeline
     - 6,363,938
     - 85 s
     - In-flight count wrapped
   * - C9 stale_answer
     - Transfer with a reset
     - 11,203
     - 1 s
     - Answer to a request from before rst_n taken after it
   * - C10 early_link_ack
     - Transfer with a reset
     - 44,464
     - 1 s
     - Partner request at an open grant context

The models found no fault in the protocol or the pipeline as decided. While the reset configuration was written, it found two faults in firmware steps that it first assumed: a directory copied from an entry whose invalidate had not completed (rule 18 above), and a read slot that is never freed when a grant context forwards a read towards the reset controller after PARTNER_RESET (left open, see What the models leave out). Each planted fault below removes one of the rules above and was found by the check named. The traces come from single-thread runs, so they are the shortest ones. Each becomes a directed testbench run.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Id
     - Planted fault and trace
     - Error reported
     - Testbench run
   * - C1
     - Owner does not wait for earlier reads. B's host reads extent X, A pulls X, B writes the invalidate, and B's read is served after it and refills the line.
     - Cache lines only at the owner
     - B reads X with the DRAM model holding the read data for 200 cycles while A pulls X. After the ACK, B's cache holds no line of X and A reads B's last data.
   * - C2
     - REQ not parked. A pulls X, B closes its context and pulls X back, and B's REQ reaches A before B's ACK.
     - REQ at a non-owner
     - The bench link withholds response credits after B's ACK of X while B's host writes X again. A parks the REQ, and X ends owned by B.
   * - C3
     - ACK sent with the invalidate command. B writes X, A pulls X, and A's read after the ACK misses and reads the backing store before B's line is written back.
     - Read returned data older than a completed write
     - B writes X, A pulls X and reads X, with the invalidate's write response delayed by 100 cycles. A reads B's data.
   * - C4
     - New operations bypass a RELEASING fence list. A pulls X with a fenced write, the host writes X again during the release, and the newer write reaches DRAM first.
     - Host writes reached the store out of order
     - A pulls X with eight fenced writes and the host writes the same line during the release. The final DRAM content is the newest write.
   * - C5
     - GNT before the in-flight count is zero. B's host write of X is in DRAM when B grants X, and it lands after the invalidate.
     - Cache lines only at the owner
     - B writes X with the DRAM write response delayed by 200 cycles while A pulls X. GNT waits for the response, and B's cache holds no line of X after the ACK.
   * - C6
     - Bypass removed. Two host writes to one entry, back to back, and the second reads the count before the first write lands.
     - Operation missed an earlier update
     - Back-to-back operations at one per two cycles to one entry, then to two entries of one word. The in-flight counts read back through the directory access registers are exact.
   * - C7
     - Uncorrectable entry re-encoded. A double-bit error in an entry, and a command on that word writes the entry back as valid.
     - Uncorrectable entry never re-encoded as valid
     - A double-bit error injected into entry 0, then commands on entries 0 and 1 of the same word. Entry 0 stays uncorrectable and its command completes with an error.
   * - C8
     - Write limit one above the count's maximum. Four host writes to one entry wrap its 2-bit count.
     - In-flight count wrapped
     - 256 host writes to one extent with every DRAM write response withheld. The 256th is held at the host port, and no count wraps.
   * - C9
     - Responses not dropped after rst_n. Controller 1 forwards a write of X and is reset. Controller 0 serves the write, and its WR_ACK reaches controller 1 after it is enabled again, under a tag that its host may have given to a new write.
     - Answer to a request from before rst_n taken after it
     - reset_alone: the engine is reset with WR_FWD, RD_REQ, a pull and a grant in flight, and reuses their tags and extents after its enable. No answer from before the reset completes a later command.
   * - C10
     - LINK_RESET_ACK sent at once. Controller 1 sends REQ(X) and is reset, and the REQ reaches controller 0 after controller 1 is enabled again and opens a grant context there. Controller 1's LINK_RESET is answered at once, and its new WR_FWD of X meets the grant context of its earlier REQ.
     - Partner request at an open grant context
     - reset_alone: LINK_RESET_ACK leaves only after every answer to an earlier request, and the engine sends exactly TRACKER_ENTRIES REQs with every CTX_CREDIT held. resets: the engine takes no request behind the partner's LINK_RESET before its own LINK_RESET_ACK has left.
