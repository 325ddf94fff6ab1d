Design review
=============

The plan was reviewed against the Muskie-OTE requirements before design work.
Findings R1 to R11 come from the first review and S1 to S5 from a second
review of the plan, T1 to T7 from work on the transfer engine, T8 and T11 to
T14 from the testbench, T9 from the four-state checks, T10 from the reset of
one controller alone, T15 to T17 from a review of the write credits, T18 and
T19 from a review of the RTL of commits 3a8e6c5, 6e4f385 and 5350599, P1 to
P10 from the layout, and L1 to L8 from the flow and its runs. Each fix to the design is
part of the Specification. Every run named below passes from commit 3cfc45a
on, the run for T8 from commit a66e2cc on, the checks for T9 from commit
b7b1c9f on, and those for T11 to T13 from the commits that added them. The run
for T10 passes on the RTL of commit 3ebc756 with the testbench that adds it.
Run dram_latency (T14) fails on the RTL before commit 0d62a5c and passes from
it on, as an own check (make dram-latency). No run of the testbench reaches
the failing cases of T15 and T16, which own checks cover (make link-pair, make
reissue-loop). The runs of T18 and T19 are added to the testbench only in the
build of their own checks (make pool-count, make reissue-order), outside the
sign-off runs. Both checks fail on the RTL of commit 5350599. From commit
da2c4d6 on reissue-order passes, and from commit 6575888 on pool-count passes
as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 16-beat staging slots and beat b in bank b mod 4, single-beat
       writes at one per cycle all land in bank 0, which then needs a write
       and a read in every cycle. The command rate stops at 50%, and only 64
       writes fit in the buffer.
     - high
     - 256 granules of 4 beats with a free map. The start bank follows the
       host stream's beat count, beat b goes to bank (start + b) mod 4, and a
       read that meets a write slips one cycle.
     - runs workload (single-beat write phase at 100% command and beat
       rate) and fence
   * - R2
     - B writes line L, A pulls the extent and then reads L from its own DRAM
       cache, which returns stale data. The pull moved ownership but no data.
     - high
     - Each cache holds only the extents that its controller owns. At INV the
       old owner writes an invalidate command to its cache memory controller
       and sends ACK on that command's write response. Reads are fenced with
       writes during a transfer.
     - run pull, with a DRAM model that has the command window and a
       backing store
   * - R3
     - B sends ACK on the response channel, which has no credit, then
       forwards writes and sends REQ on the request channel. A grants while
       still INVALIDATING, and both sides own the extent.
     - high
     - A partner request on an extent with an open entry or context is
       parked there and served when it closes. The protocol model gives each
       channel its own queue.
     - protocol models, run credits
   * - R4
     - The entry went OWNED at ACK while eight fenced writes were still being
       released. A newer write to the same line reached DRAM first on another
       AXI ID.
     - high
     - RELEASING state, in which new operations join the tail of the fence
       list. OWNED or REMOTE only when the list is empty. AXI ID equal to
       extent bits [5:0].
     - run fence
   * - R5
     - Pulls and grants shared the tracker entries. With both controllers
       pulling at once (size one, A pulls X while B pulls Y), no entry is
       left to grant, every REQ waits and every transfer times out.
     - high
     - TRACKER_ENTRIES grant contexts apart from the pull entries, with fence
       pointers from a shared pool
     - protocol models at size one, run pull
   * - R6
     - Both hosts read remote extents through one shared transfer buffer. A
       host stall fills it with incoming lines, outgoing lines fill the
       partner's, and both response channels stop with GNT and ACK behind
       RD_DATA. Four accesses per cycle on a two-bank buffer also halved the
       throughput.
     - high
     - The requester reserves a slot before RD_REQ. The owner issues the DRAM
       read for a partner only with the line's response credits reserved, and
       such lines bypass the buffer.
     - runs remote (2,000-cycle host read stall) and workload (link RX and
       TX at one beat per cycle)
   * - R7
     - Both chips swept the same reset pattern with no controller identity,
       and a controller reset alone rewrote extents that had migrated. The
       partner's outstanding WR_FWD never completed.
     - high
     - The directory is undefined after rst_n, and nothing is accepted until
       firmware writes the identity and the pattern or copied entries, runs
       the sweep and sets CTRL.ENABLE. Every WR_FWD and RD_REQ has a timeout
       that completes it with an error.
     - run resets
   * - R8
     - A double-bit error flips the owner of entry 1. An access to entry 0 of
       the same word re-encodes entry 1 with fresh check bits, and both
       controllers own it.
     - high
     - Uncorrectable entries are written back raw, the extent is recorded in
       ECC_EXTENT with csr_irq, and a command on an uncorrectable entry
       completes with an error and changes nothing.
     - run errors (single and double errors injected into a target entry
       and its neighbours)
   * - R9
     - 20 macros at 3 mW give 1.9 W/mm² through M7 alone. One 0.544 µm M7
       strap every 40 µm drops about 25 mV against 21 mV allowed.
     - medium
     - M7 at 16 µm or less per rail over the macros, M8 at 25 µm or less,
       pad-sized sources at a stated bump pattern, the expected drop derived
       in the Specification
     - the ir check of the first full sign-off run, not run yet
   * - R10
     - A 60 ps early macro clock shrank to about 33 ps at the fast corner.
       Hold at the directory macro inputs read +1 ps (RVT) to −7 ps (LVT)
       before the spread along the row.
     - medium
     - Offset sized at the fast corner, at least 50 ps there and about 90 ps
       at the slow corner, with room for one hold buffer per macro input above
       the row
     - fast-corner hold on macro inputs in the first routed sign-off run,
       not run yet
   * - R11
     - GNT carried epoch e + 1, which inverts the ECO's check. Against an
       entry holding e every valid grant mismatches, and a duplicate grant
       after the commit matches.
     - medium
     - GNT echoes the REQ's epoch and the requester writes e + 1. The bank
       loop keeps about 100 ps for the 8-bit compare and is built in LVT,
       because it misses 1,111 ps in RVT.
     - the ECO's duplicated-grant run (not written yet), placed timing of
       the bank loop
   * - S1
     - The old owner has a DRAM read of the extent outstanding when INV
       arrives. AXI4 does not order it against the invalidate command, so its
       fill can leave a stale line of the extent in the old owner's cache
       after the invalidate.
     - high
     - The old owner writes the invalidate command only when every earlier
       accepted DRAM read of the extent has returned its last beat.
     - run dram
   * - S2
     - An RD_REQ times out and its slot is given to a new RD_REQ. The late
       RD_DATA of the first one then arrives with the same tag and writes
       into the slot, and the new read returns its data.
     - high
     - The slot of a timed-out RD_REQ stays reserved until the late RD_DATA
       arrives, and that RD_DATA is discarded.
     - run timeouts
   * - S3
     - While the host stalls read data, outstanding reads hold all 32
       transfer-buffer slots. The next WR_FWD finds no slot for its data, and
       both request channels stop behind it.
     - high
     - 8 of the 32 slots are kept for WR_FWD data, and each controller keeps
       at most 8 WR_FWD messages without WR_ACK, so a WR_FWD never waits for a
       slot.
     - run credits
   * - S4
     - A frees its pull entry before B frees the grant context of the same
       transfer. A new REQ can then find every context at B in use, and it
       blocks the request channel, INV included, until a context frees.
     - high
     - Context credits. A controller sends a REQ only with a credit, and the
       partner returns credits by CTX_CREDIT when it frees contexts.
     - run pull
   * - S5
     - More than 255 writes to one owned extent are outstanding at DRAM, and
       the 8-bit in-flight count wraps to zero. A grant is then sent while
       writes are still unanswered.
     - high
     - At most HOST_COMMAND_LIMIT (224) host commands without a response. With
       FWD_LIMIT (8) forwarded writes, a count stays at 232 or less.
     - run fence
   * - T1
     - Two extents reach MIGRATE_THRESHOLD in consecutive cycles. The second
       flagged write finds the free entry of the first still shown as free,
       is forwarded without a pull, and its extent is never pulled.
     - high
     - A flagged write that meets a free entry taken the cycle before, or the
       last free entry while a REQ waits for it, waits for the entry. Without
       an entry or a credit the write is forwarded and the next one retries.
     - run pull (R2 and R5 parts)
   * - T2
     - A pull entry hands its parked REQ over and becomes a grant context. On
       its next release the entry still marks the REQ as first in line,
       hands it over again and returns CTX_CREDIT each time, so the
       partner's credits climb past TRACKER_ENTRIES.
     - high
     - The mark is cleared at the handover and by rst_n. Exactly one credit
       is returned for each freed context.
     - run credits, run random
   * - T3
     - The bank refuses a REQ for an extent that is not owned here. Its entry
       was closed like a grant context, and CNT_GRANTS counted it.
     - medium
     - A refused or dropped REQ takes no context and is not counted in
       CNT_GRANTS. It returns the credit that the partner spent on it, a
       refused REQ when its entry closes and a dropped REQ at once.
     - run errors
   * - T4
     - R6 with the host read data stalled. Remote reads that find every read
       slot in use wait in the engine's decision lane, the partner's pull
       waits for its OP_INV_APPLY decision behind them, and no transfer
       completes until the host drains.
     - high
     - Remote reads without a slot join a wait list in the fence pool and
       leave in order. A REQ of this controller waits for none of them, and
       those of its extent are decided again by their bank as they leave.
       DRAM reads that find the dispatcher's read queue taken join DRAM read
       wait lists in the pool, the partner's ahead of the host's. The
       read-busy query searches the partner's list, host reads of a granted
       extent in the host's list are decided again as they leave, and a
       bank's decision register never holds a read. Host read beats from
       DRAM wait in a read data queue reserved before the read is issued, so
       the R channel never waits for the host.
     - runs remote, dram and port_rules
   * - T5
     - B forwards a write of x and then sends REQ(x). The OP_PART_REQ reaches
       A's bank before the write's OP_PART_WRITE, A grants with an in-flight
       count of zero, fences the write, and the write is refused after the
       transfer.
     - high
     - A REQ waits until the partner operations received before it have left
       for the bank.
     - run random (seed 2)
   * - T6
     - More than 240 host operations are fenced at once, which HOST_COMMAND_LIMIT
       allows when reads are among them. The next host fence waits in the
       decision lane for a pointer, and the transfer decisions that would
       release pointers wait behind it.
     - high
     - HOST_COMMAND_LIMIT counts host reads as well as writes, at the pins, so
       host operations never need more pointers than it admits commands.
       Letting transfer decisions pass in the engine is not enough, because
       they share the bank queues with host operations.
     - run fence, whose full-pool step fences HOST_COMMAND_LIMIT host reads
       and writes in one pull entry at once. The testbench checks the limit
       at every command handshake, reads included.
   * - T7
     - The host writes one extent every 8 cycles. The write after the flagged
       one is decided before OP_PULL_BEGIN reaches the bank and is forwarded,
       so 8 pulls send 16 WR_FWDs. The ninth waits for a WR_ACK under
       FWD_LIMIT and holds the decision lane, and host_cmd_ready falls for
       28 cycles below the write limit (run fence, R1 step as at commit
       8fc192e). Between two controllers the same wait closes a loop (T15).
     - high
     - A WR_FWD without a forward entry joins the forward wait list and the
       lane moves on (commit 7b63132, as T15). The window that sends the
       extra WR_FWDs stays. A bank that sets PULLING on the flagged write
       itself, with a pull entry reserved by the engine beforehand, would
       close it.
     - run fence passes on commit 7b63132; the lane's wait is covered as
       for T15
   * - T8
     - With 230 host operations fenced, the pool's free nodes lie in one
       group of 16, which the pool searched only every other cycle. Partner
       requests arriving every other cycle found no node ready, and 9 of 26
       were answered with err while pointers were free.
     - high
     - The pool searches its free map as it will be after the cycle's pick
       and release, so a group gives a node every cycle (commit a66e2cc).
     - run fence (32 partner requests back to back while host operations
       hold HOST_COMMAND_LIMIT pointers)
   * - T9
     - A four-state Icarus run of the RTL, elaborated by read_slang and
       written back by write_verilog, stops taking host commands after 74 in
       the latency check's command rate phase. write_verilog starts every
       always @* block on a register that is set in its declaration, and
       Icarus 13.0 in SystemVerilog mode sets it before any process starts,
       so the 927 blocks that read no other signal never run. One of them is
       the write enable of the staging buffer's freed granule register, which
       stays unknown, and the first granule freed makes the whole free map
       unknown. The RTL, Verilator and the netlists are not affected.
     - low
     - The four-state RTL is written with write_verilog -sv, whose always_comb
       blocks Icarus runs once at time zero. The RTL is not changed.
       tests/cases/always_star_start.v shows the simulator's behaviour.
     - make latency-rtl (lone commands at most 10 cycles, 400 commands in
       400 cycles) and make reset-x, on the RTL of commit b7b1c9f
   * - T10
     - Controller A is reset alone while B serves A's RD_REQ with tag 3.
       After re-initialization A's host reads another remote line, which
       takes read slot 3 again, and B's RD_DATA for the earlier read fills
       it. A GNT for an earlier REQ of extent x meets A's new pull of x in
       the same way, and the CTX_CREDIT of that REQ's grant context raises
       A's context credits above TRACKER_ENTRIES.
     - high
     - Link reset exchange (commit 3ebc756). After rst_n A sends LINK_RESET
       first and drops every response until LINK_RESET_ACK. B sends the ACK
       only once every request received before the LINK_RESET has its
       answer, the CTX_CREDIT of each REQ included, and takes no later
       request until the ACK has left.
     - protocol model with a reset (planted faults C9 and C10). Every
       bench run requires the exchange after each rst_n and fails on the
       RTL from before commit 3ebc756. Run reset_alone holds the engine to
       TRACKER_ENTRIES REQs with every CTX_CREDIT held after the reset, and
       fails on a copy of the RTL whose REQ spends no credit. Run resets
       checks that the engine holds the partner's requests behind its
       LINK_RESET, and fails on a copy that holds them only while the
       LINK_RESET is at the queue head
   * - T11
     - An RD_REQ that waits in the engine behind a fence or for a read slot
       has its timer started at the command's acceptance rather than when
       the link port takes it, and times out up to 64T cycles early. The
       bench counted any error more than 64T cycles after acceptance as a
       timeout and did not flag it, and held the lower edge only where no
       credits were held back.
     - medium
     - Every timeout is judged at both edges of its window, from the
       earliest start of its timer (the acceptance, the message answered, or
       the write that reached MIGRATE_THRESHOLD) to its header on link_tx,
       with the setting in force then, for requests, pulls and grants
     - run timeouts, the partner-reset phase of run resets (PARTNER_RESET
       written before the partner's enable, which then sends its own
       LINK_RESET); fails on a copy of the RTL with every deadline one unit
       short
   * - T12
     - The full-pool cases took FENCE_ENTRIES as a number typed into the
       reference model, and two runs reach their cases only through the
       order in which entries and pool nodes are taken today.
     - low
     - FENCE_ENTRIES and HOST_COMMAND_LIMIT come from the design's package.
       The runs that rely on the order are named in Status and known
       issues.
     - run fence
   * - T13
     - The link port's response header queue has two places because the
       engine takes a header in every cycle. A change that stalls the engine
       for a cycle would drop a GNT, ACK or RD_DATA header without a trace.
     - medium
     - No change to the design. Two assertions in the link port fail any
       simulation in which a header waits at the queue's head or meets a
       full queue.
     - every run; fails with rx_response_ready tied low
   * - T14
     - The cache memory controller answers single-beat writes 40 cycles after
       the W beat. The 32-entry write and read tables limit W to 66 and R to
       71 beats per 100 cycles. With B of different IDs returned out of age
       order, as AXI4 allows, the engine holds dram_bready low with 29
       responses waiting, from 30 cycles on, and every later write stops.
       At 60 cycles the engine stops with B in age order too.
     - high
     - The latency bound is stated in the Interface specification (DRAM
       cache port). The stall was a loop of waits, seen in the failing
       run with all 32 table entries taken: the completion queue's head
       waited for the done queue, whose OP_WRITE_DONE for bank 1 waited
       for bank 1's queue, behind a write decision for the same extent
       that waited for a table entry. A deeper completion or done queue
       would only move the point at which the loop closes. The loop is
       removed by write credits (commit 0d62a5c, Specification, Write
       queue and credits): an operation that can become a DRAM write
       enters a bank queue only with one of 12 credits, each a place in a
       dispatcher write queue that holds decisions the DRAM master cannot
       take. A write decision then never waits for the table, and bank
       queues drain without waiting for write responses. The engine's
       operations wait for a credit as they already wait for a bank queue
       place. A fence decision in the engine waited behind a reissued
       operation, so the engine's intake could still wait for a bank
       through either, which this rule did not cover (T16). Worked through
       without a fault: writes of one extent stay in decision order (one
       queue), an invalidate command cannot pass a queued write of its
       extent (GNT waits until the write path holds none, and the command
       waits while the write queue holds one), and a
       write that finds the queue empty is handed over in the cycle of its
       decision, so the latency table holds.
     - run dram_latency at 40 cycles (make dram-latency): 1,600 writes
       complete, W 66 and R 71 beats per 100 cycles, dram_bready never
       low while dram_bvalid is high; before 0d62a5c 52 host commands
       never completed. The rates at 20 to 100 cycles are in the
       Specification. Not covered by either protocol model
   * - T15
     - Controllers A and B each forward writes to the other's bank-1
       extents, mixed with writes to their own extent 1. Each reaches
       FWD_LIMIT, and its ninth DO_WR_FWD decision stops the decision lane
       (d2_forward with no free forward entry). The decision skid, the
       dispatcher's engine route and bank 1's output and queue then fill.
       The partner's WR_FWDs to bank 1 wait at the router, the pass queue
       fills and the request lane stops, while an OP_WRITE_DONE for bank 1
       holds the done queue and dram_bready stays low. Each side's WR_ACKs
       need the other's bank 1, and REQUEST_TIMEOUT frees no FWD_LIMIT
       place.
     - high
     - A WR_FWD decision that finds no forward entry, and every later one
       while any waits, joins a second wait list in the fence pool and
       leaves in decision order as entries free (commit 7b63132,
       Specification, Virtual channels and parking). The dispatcher asks
       the staging buffer for a WR_FWD's beats at its decision only when
       the engine has reserved an entry for it, and the engine asks for the
       others as they leave the list, because their early requests would
       hold the staging link port and the engine route behind it. A REQ
       waits while either wait list holds a message of its extent. Pool
       nodes grow to 52 bits to hold the extent with the staging granule.
     - run link_pair of the two-controller testbench (make link-pair),
       which fails on commit fc54219 (2 of 1,200 commands on each side) and
       passes from commit 0f6119c on (1,200 of 1,200, 900 WR_FWD and 900 WR_ACK
       each way). The 11 bench runs, dram_latency and latency-rtl pass on
       commit 7b63132, and the bench reaches every line and branch of the
       forward wait list. Not covered by either protocol model, which
       leave out FWD_LIMIT at the sender and the wait lists
   * - T16
     - After controller A is reset alone, firmware copies extent x (bank 3)
       as RELEASING towards A with no pull entry open, so every host
       operation on x is fenced and handed back to the bank as released.
       Host writes take the credits down while write responses are held.
       Write Rx1 takes the last credit. Write Rx2, handed back, needs a
       second credit and waits at the head of the engine's only bank port
       (u_op_skid), which actions, passed partner requests and handed-back
       fences share. Nine reads of x fill the reissue register, the lane,
       the decision skid and bank 3's output and queue, and a fence
       decision waits while a reissue is pending. When Rx2 gets its credit,
       bank 3's queue never frees, the OP_WRITE_DONE of Rx1 holds the done
       queue and dram_bready stays low.
     - high
     - A fenced write handed back keeps the credit that it came with. The
       engine returns a fenced write's credit only when the write joins a
       list or is answered with err, and the dispatcher returns credits on
       the engine route only for WR_FWDs, refusals and partner errors.
       Released and passed writes take their credit in the engine before
       they enter the port, so the port never holds a write that waits for
       a credit (commit 7b63132, Specification, Write queue and credits).
       That left the port's head waiting for a place in its bank's queue
       and a fence decision waiting while a reissue was pending, so two
       such extents in different banks could fill the port with
       handed-back operations of one bank while the lane stopped on the
       other's, a loop with no credit in it. From commit 5350599 a fence
       decision that finds no open entry while the reissue register or the
       reissue list is taken joins the reissue list in the fence pool, and
       the lane never waits for a bank (Specification, Virtual channels
       and parking).
     - own check reissue-loop (make reissue-loop), which writes extents 2
       and 4 RELEASING and fails unless every command is answered and its
       monitor sees the loop's stimulus: the port full with a handed-back
       head waiting for its bank's full queue, the reissue register taken
       and a fence of another bank finding no open entry. On commit
       6e4f385 the stimulus holds in 1,958 cycles, the loop closes at cycle
       6,711 and 14 writes are never answered. On commit 5350599 it holds
       in 5 cycles, the lane moves on in each, all 48 rounds are answered
       and the check passes. The 11 bench runs, dram_latency, dram_reissue
       and link_pair pass on commit 5350599
   * - T17
     - The Specification (Write queue and credits) said that with no credit
       left host reads, completions and the engine's other operations still
       pass, which held only while no engine write stood at the head of the
       engine's bank port. The Interface specification (DRAM cache port)
       said that a slow cache memory controller answering out of age order
       cannot stop the port, which T15 and T16 contradicted.
     - low
     - Both texts are restated for the RTL of commit 7b63132. The
       Interface specification now states only that the order and latency
       of write responses never stop the port.
     - review of the texts only
   * - T18
     - After a reset alone, firmware writes extents 16 to 23, one in each
       bank, RELEASING towards this controller with no entry open. The host
       reads them one command a cycle in random order, and the partner keeps
       24 RD_REQ messages on them outstanding. Host and partner nodes fill the
       reissue list, the free count falls to 16, and a host fence decision
       waits in the lane for a pointer. Only the list's next pop frees one,
       but the reissue register holds a released read of extent 18 that waits
       for bank 2's queue, and bank 2 holds a fence decision that waits for
       the engine route behind the lane. No host command is answered after
       cycle 2,927, with 240 outstanding. Host operations count within
       HOST_COMMAND_LIMIT, but partner nodes take pointers from the same free
       count, so a host operation finds none while host operations hold about
       216. The Specification (Fences and release order, Virtual channels and
       parking) counts host operations alone.
     - high
     - HOST_COMMAND_LIMIT goes from 240 to 224, and a host operation takes a
       pointer whenever the pool offers one (commit 6575888). Host
       operations then hold at most 224 nodes and partner requests at most
       32, FWD_LIMIT (8) WR_FWDs and one RD_REQ for each of the partner's 24
       read slots. The 256 nodes hold both, so no operation waits for a
       pointer and no request of a partner within its limits is answered
       with err (Specification, Fences and release order). A fence that
       goes straight to the reissue register takes no pointer (commit
       da2c4d6). Counting partner nodes apart and answering a partner
       operation with err at 16 of them was run and not kept, because up to
       32 partner reads are parked in ordinary traffic. It answered 152 of
       the 200 partner reads of run review_pool with err, and 16 in each of
       runs pull and fence. A pool of 272 nodes would have kept the limit of
       240 at the cost of 16 rows in the pool array. It was not run.
     - own check pool-count (make pool-count). On commits 5350599 and
       da2c4d6 its run review_pool, with 1,500 host reads and 200 partner
       reads, closed the loop at cycle 2,927, and the lane's host fence had
       waited 3,016 cycles when the run stopped, with bank 2's queue full.
       Seeds 2 and 3 closed it at a free count of 17 with 236 commands
       outstanding. On commit 6575888 the check passes. Every host and
       partner read is answered without err, no host fence waits for a
       pointer, and the last host answer comes at cycle 5,553 with a lowest
       free count of 20 (seed 2: 5,531 and 19, seed 3: 5,555 and 20).
       pool-count-test fails as meant (lowest free count 245). Run fence
       checks the rule at the pins. It holds HOST_COMMAND_LIMIT host writes
       with no stall below the limit, fences as many host reads and writes in
       one pull entry beside FWD_LIMIT WR_FWD and 24 RD_REQ of the partner
       with none answered with err, and answers an RD_REQ beyond the
       partner's read slots with err. It passes with the limit of 224, and on
       commit da2c4d6 it fails, with 15 of the partner's 24 reads answered
       with err and the pool never drained with 240 host commands
       outstanding. The same shortfall could hold a host fence behind partner
       requests parked in a pull entry's list, which only a decision behind
       it releases. That case was not run
   * - T19
     - In the setting of T18, write A of extent 18 joins the reissue list
       behind about 140 nodes (cycle 2,645). A REQ of extent 18 on the
       partner's request channel then opens a grant context, and write B of
       the same beat, decided next, finds that open entry and is fenced in the
       context's list. The bank refuses the context's OP_PART_REQ, because the
       extent is RELEASING, so the context releases B through the action path
       (AW at cycle 2,688, answered at 2,701) and closes. Its OP_CLOSE sets
       the extent STABLE, since neither the bank's fence count nor the
       context's list shows A. A leaves the list at cycle 2,941 and overwrites
       B in DRAM, and the host's read of the beat returns A. The Interface
       specification (Transfers) gives decision order for such extents.
       Operations decided after the close go straight to DRAM and pass the
       listed ones in the same way.
     - high
     - A grant context opened by a REQ takes no fence while its
       OP_PART_REQ is undecided, and none once the bank has refused it.
       Such a fence decision is handed back like one with no open entry,
       through the reissue register or list, a partner WR_FWD or RD_REQ
       that finds only such a context is passed to the bank, and the
       refused context closes with a released OP_CLOSE, which the bank
       accepts without writing the entry (commit da2c4d6, Specification,
       Virtual channels and parking).
     - own check reissue-order (make reissue-order). On commit 5350599 its
       run review_order reported stale write 17 at beat 0090005 through
       read_data and final_content on seeds 1, 2 and 3. On commit da2c4d6
       write B meets the open context at cycle 2,663 and joins the reissue
       list behind A, the bank refuses the OP_PART_REQ at 2,675, the
       released close is accepted at 2,689, A and B reach DRAM at 2,946 and
       2,948, and the check passes with no error. Seeds 2 and 3 pass alike.
       Without the REQ, A and B leave the list in order and the check's
       -test run fails as meant. The 11 sign-off runs, reissue-loop (48 of
       48 rounds) and link-pair also pass on commit da2c4d6, with coverage
       of 99.60% of lines and 98.62% of branches. The mutant draw catches
       29 of 30 and 19 of 20 in control logic. Its survivor inverts
       q2_listed, the link of a partner request parked behind other nodes
       of an entry's list, on a line that the fix changed. It acts only in
       the last entry, which is the first grant context to open, and only
       where the tail's old link differs from the new node. Run errors now
       parks four partner reads in a granted context, each after a node of
       another context's list, and on a copy of the RTL with that inversion
       the context's list never drains, three host writes and the four
       reads are never answered, and the run stops at its watchdog. With
       that run the mutant draw on a copy of commit da2c4d6 with the limit
       of 224 catches 103 in run errors, 29 of 30 in all (survivor 25, the
       action pick's round-robin order) and 20 of 20 in control logic, and
       coverage stays at 99.60% of lines and 98.62% of branches. Not
       covered by either protocol model, which leave out the
       reissue list
   * - P1
     - Global placement stalls at an overflow of about 0.2, diverges and
       goes back to its snapshot at 0.23 to 0.25 in every run, so
       legalization's displacement finishes the placement.
     - medium
     - Bins of 3.4 µm by 1.7 µm (128 by 128) in place of the placer's own
       0.85 µm by 0.43 µm, narrower than a padded scan flop. Taking off the
       scan enable's loads, the padding, routability or timing mode, or the
       initial placement changed nothing.
     - eighth route pass, X8's global placement (overflow 0.0995 at
       iteration 1,017, no snapshot taken back)
   * - P2
     - About 930 cells end global placement over the macro row, drawn there
       by the macros' pins, and legalization lifts them onto the band's
       lowest row (2,754 in X8).
     - medium
     - None yet. Placing them again incrementally after lifting them drew
       648 of 937 back.
     - eighth route pass (open)
   * - P3
     - The corner east of the macro row (66 µm by 84 µm) is kept free while
       each pin channel of 3.7 µm takes the 534 nets of its two macros
       north.
     - medium
     - The pairs are spread over the core's width with channels of 10 µm,
       which leaves no corner.
     - make check-floorplan (channels); eighth route pass, X8's global
       route
   * - P4
     - Every row of the fence pool keeps its 52 registers spread bit by bit
       over about 190 µm by 48 µm, so each row's clock gate drives a tree
       across the pool, the 512 gates stack on one spot, and global routing
       overflows there.
     - high
     - The read and-or is split at groups of 16 rows with kept group
       results (RTL freeze, 7833702), and the pool is placed as an array of
       16 groups of 16 slots before global placement.
     - eighth route pass: X8 routes globally with no overflow and no cell
       over capacity in 3.07 m; X7c without the array keeps 1,560 units
   * - P5
     - Registers are clocked about 760 ps after the clock pin at the slow
       corner through up to 22 buffers, and the derates on that insertion
       call for 12,000 to 15,000 hold buffers.
     - high
     - Targets of 350 ps insertion and 40 ps branch spread in the
       Specification (Clock tree), measured by make clock-tree. The clock
       pin moves to the middle of the west edge, the tree is built for the
       registers alone and each clock gate is hung beside its registers'
       leaf buffers, cloned where they spread, so no delay buffer is left.
       Not met: the distance from the pin across the band keeps the
       insertion over 350 ps on M5.
     - make clock-tree on X9's placement after the hold stage (461.3 ps,
       60.5 ps at the slow corner, against 707.7 ps and 242.5 ps; 2,636
       hold buffers against 11,012)
   * - P6
     - Port skew of core_clk is 124.1 ps at the slow corner against 55.6 ps
       on 1,391 of 2,863 port registers (R16).
     - high
     - The port registers hang on the same balanced tree as the rest. Their
       spread, measured by make clock-tree, is 32.9 ps at the slow corner on
       X9's placement after the hold stage (142.3 ps on X8), on the
       placement estimate.
     - signoff clocks (open)
   * - P7
     - Clock slew reaches 318 ps at the typical corner against 60 ps at
       4,638 register clock pins, worst in the fence pool's gated trees.
     - high
     - The pool's gates now stand beside their registers (P4), and every
       gate drives its registers directly, sized by their number. On X9's
       placement after the hold stage, 31 register clock pins behind one
       nested gate of the cfg_clk divider read up to 122.8 ps at the
       typical corner on the estimate. Not yet measured by sign-off.
     - signoff clocks (open)
   * - P8
     - The early macro branch leads the registers by 73 ps at the fast
       corner but 144.6 ps at the slow one, which costs setup into the
       staging macros and hold from their read data.
     - high
     - The branch stage reads both corners, one session each, and hangs the
       branch where the lead is at least 58 ps fast and at most 120 ps slow,
       then trims it by a weaker root buffer.
     - eighth route pass, X9's macro branch stage (63.3 ps and 115.1 ps
       with a BUFx8 root)
   * - P9
     - Repair on the router's estimate reroutes the whole grid for each
       repeater on a route with a cell over capacity, and stalls.
     - medium
     - Such a route is not repaired (the routing stage's test). X8's route
       has no cell over capacity and was repaired on its estimate.
     - eighth route pass, X8's routing stage (-144.07 ps to -113.07 ps)
   * - P10
     - Detailed routing has only run its first pass, from which 227,000
       violations cannot converge in the time a run has.
     - high
     - A route from the pool's array (X9), 143,330 violations after the
       first pass, ran to its end and left 5 after 30 passes in 2 h 20 min.
     - eighth route pass (open)

   * - L1
     - The landing check takes 41 to 43 minutes against the requirements'
       aim of 20, because it places with timing-driven mode and runs the
       sign-off checks of the RTL one after another before the flow.
     - low
     - CI places without the timing reweight (a stage of its own), and the
       flow runs beside the RTL's sign-off checks, two jobs at a time.
     - `.ci/run` on clean clones of commits 6392595, f4e9e99 and 808cc4d:
       1,403 s, 1,587 s and 1,187 s
   * - L2
     - The walk through a net's buffers to its loads was written three
       times (scan stitching, the branch balancing trial, the gate sinks
       diagnostic).
     - low
     - One walk in the flow's common setup; the scripts of trials X2 and
       X5b, which no stage sourced, are removed.
     - duplicates --change --base 856fe97 lists no repeated walk
   * - L3
     - The ECO stage's detailed route on X9's routed database assigned
       tracks to 1.94 million wires and began its first pass over the whole
       design again (37,505 violations at 30% of it), because the router
       routes every net that has guides. It also stopped at three pins
       without an access point (DRT-1231) on nets that the edits had not
       touched.
     - medium
     - The stage takes a stopped pin's net off and routes again, and passes
       a route with nothing to mend on unchanged. Clearing the guides of the
       untouched nets, tried to route the mended nets alone, made the router
       drop their wiring (L5), so every net keeps its guides and an ECO
       route costs a detailed route of the whole design. Both ECO stages
       route through one procedure (flow/eco_route.tcl).
     - the epoch check's stage on X11 passed DRT-1231 on its second attempt
       (runs/route_pass_10.rst); no ECO route that keeps its guides has run
       to its end
   * - L4
     - The floorplan check held every netlist to 54% utilization within
       half a point, where the specification fixes the outline at 54% at
       RTL freeze and places a later netlist in it at whatever utilization
       its area gives. The RTL with the forward wait list and the write
       queue gives 55.56% and failed the landing check.
     - low
     - The check holds the outline to the frozen one, the setting to 54%,
       and the utilization to the placement density of 70% at most.
     - the landing check of commit 45e798d; the check fails on a floorplan
       whose core is 5.4 um wider
   * - L5
     - With the guides of the untouched nets cleared, the epoch check's
       route on X11 ended with no violation but kept 16,251 um of the
       2.56 m of wire: 193,175 nets of two pins or more had no wire, and
       the ECO repair after it timed a database without wires.
     - high
     - The guides stay, and every ECO route ends with a check that each net
       of two pins or more has a wire. Routing the mended nets alone would
       need the other nets held as fixed shapes, which has not been
       written.
     - make wiring: fails on that database and on X11's final database
       with one wire taken off, passes on X11's final database
   * - L6
     - The final stage's slack report read +87.02 ps on X11, where sign-off
       read -137.83 ps, because the timer did not take the parasitics of
       the extraction run in the same session.
     - medium
     - The stage reads its SPEF back and reports the slow corner alone.
     - a session of the slow corner with the SPEF read back gives
       -137.83 ps on X11, one with the in-session extraction +155.45 ps
       (runs/route_pass_10.rst)
   * - L7
     - The epoch check's mapper took a net of bank 7 for the grant commit
       condition because it equalled the condition on 2,048 uniform random
       draws, where the condition is true in about one draw of 1,000, and
       its draws followed a set's hash order. On X11 the routed ECO then
       failed sign-off's equiv and rtl on six registers of bank 7.
     - high
     - The mapper draws with the operation and the entry's state held,
       accepts a net only if its cone ends at registers that the condition
       reads, and visits nets in sorted order. The layout stage waits for a
       proof of every bank.
     - make eco-proof: a SAT miter of each bank's next state and macro
       inputs against the patched RTL passes all 8 banks on X11's netlist
       and fails bank 7 on the old mapping; make eco-proof-test fails on a
       mapping with two epoch bits crossed (runs/eco_epoch.rst)
   * - L8
     - Every net over the clock slew limit at TT on X11 was driven by an
       ICGx5 gate with 38 to 48 registers, or by a nested gate 64 um from
       its registers, and the repairs could not size any scan flop because
       SDF* was barred, which left the worst setup path's first flop at
       300 ps of slew.
     - medium
     - Gates drive 32 registers at most, nested gates move to their
       registers, and the repairs may size scan flops up to SDFHx4.
     - sign-off of a routed trial with both changes, not yet run (trial X13
       carries them, runs/route_pass_11.rst)

The limit of S5 was set at 240 so that the 200 fenced short writes of R1
fit under it without a stall. T18 lowered it to 224, which still leaves room
for them.

The review that found T18 and T19 also worked through the other cases of the
same RTL and found no fault in them. The DRAM and host outputs were compared
with those of commit 71f431a by running both versions of ote_host_port and
ote_dram_master side by side on random inputs with random resets, three runs
of 400,000 cycles for the host port and five for the DRAM master. Every output
was equal in every cycle, apart from four while not valid. dram_wdata and
host_rdata_data differ only while not valid, because the output register holds
the last beat where the queue showed its free place. dram_awaddr and
dram_araddr differ only while not valid after a reset in mid-transfer, because
the old skid register could load during the reset. The transfer engines of
commits 43a6904 and 6e4f385 were compared in the same way for four runs of
200,000 cycles, with both wait lists in use in 22,000 to 45,000 cycles of each
run, and every output was equal in every cycle. On commit 5350599,
forward_turn equals forward_selected and the new term of wait_pop is one while
the reissue list is empty, so both lists work as before (by inspection). In
the reissue path, operations keep their decision order through the list and
the register, since the list pops only when the register will be free, and a
write that waits in the list holds its credit but needs no other, so the list
drains while host writes wait at the router. A released write to an extent
that the partner owns returns as a WR_FWD decision and takes forward_open or
the forward wait list like any other, as in the rounds of reissue_loop towards
the partner, and the wait lists keep the read port in the cycles between the
reissue list's pops. Directed run review_reset resets the engine alone with
106 and with 60 pool nodes taken, host and partner nodes among them, and every
later command completes with the testbench's checks at the end of the run. A
partner's LINK_RESET waits for its requests in the list, which are answered as
the list drains unless the loop of T18 has closed. This was worked through and
not run. On commit 3725eea the 11 testbench runs, dram_latency, dram_reissue
and link_pair pass, and reissue_loop answers all 48 rounds while its monitor
reports FAIL, as listed. Mutants, coverage, gate-level runs, the protocol
models and the two-controller testbench with the reissue list were not run.

The first review also recomputed the outline (372 µm by 186 µm at 54%), the
macro row width (371.4 µm with ten 3.7 µm channels), the north pin pitch, the
routing tracks over the macros, the port budgets with pin registers, the
north-south crossings, the latency table, the bypass depth, scan through
synchronous resets and the scan area, and found no fault in them.
