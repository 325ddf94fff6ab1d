Specification
=============

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. The two controllers are joined by a dedicated
link, and either of them accepts host writes to any volume. The engine keeps a
directory of 8,192 extents of 1 MiB that records which controller owns each
extent. A write to an extent owned here goes to the local DRAM cache, and a
write to a remote extent is forwarded to its owner. When one controller has
forwarded enough writes to an extent, it pulls the ownership across with a
request, grant, invalidate and acknowledge exchange, so the rate of transfers
is bounded by that round trip.

The block is implemented flat in ASAP7 at 900 MHz, with 20 fakeram_256x128
macros and about 50,000 standard cells. What is seen at the ports and
registers is given in the Interface specification. The Muskie-OTE
requirements take precedence over this document wherever the two differ.

Units
-----

Each unit is one module in its own file. Macros, clock gates and synchronizers
are instantiated only through the wrappers ote_sram_256x128, ote_clock_gate
and ote_sync. The flow finds the macros by the instance paths below, so the
instance names must be kept.

.. list-table::
   :header-rows: 1
   :widths: 18 22 42 8 10

   * - Module
     - Instance
     - Function
     - Macros
     - Cells (estimate)
   * - ote_host_port
     - u_host_port
     - Command, write data, read data and write response channels, registered
       at the pins with skid buffers
     - 0
     - 3,500
   * - ote_cmd_router
     - u_router
     - Command decode, bank select, staging allocation, HOST_COMMAND_LIMIT
       count, write credits, arbitration of host, engine and completion
       operations into the bank queues
     - 0
     - 2,500
   * - ote_dir_bank
     - g_dir_bank[0..7].u_bank
     - Read-modify-write pipeline of one directory bank, SEC-DED decode and
       encode (ote_secded), update bypass
     - 1 each
     - 1,800 each
   * - ote_dispatcher
     - u_dispatcher
     - Routes bank decisions to the DRAM master, through its write queue,
       and to the transfer engine, queues host read data from DRAM, merges
       host read data and write responses
     - 0
     - counted with ote_cmd_router
   * - ote_xfer_engine
     - u_xfer
     - REQ, GNT, INV and ACK handling, TRACKER_ENTRIES pull entries and grant
       contexts, fence lists and wait lists, parked partner requests, WR_FWD
       and RD_REQ tables, in-order release, timeouts
     - 0
     - 10,000
   * - ote_staging_buffer
     - u_staging
     - 1,024 beats in 4 banks of two macros, 4-beat granules, crossbar to the
       host, DRAM and link ports
     - 8
     - 7,000
   * - ote_transfer_buffer
     - u_transfer
     - 512 beats in 2 banks of two macros for lines received from the partner
     - 4
     - 3,000
   * - ote_dram_master
     - u_dram
     - AXI4 master with a 32-entry write table and a 32-entry read table
     - 0
     - 4,000
   * - ote_link_port
     - u_link
     - Flit framing, two virtual channels with their own credits
     - 0
     - 3,500
   * - ote_csr
     - u_csr
     - AXI4-Lite slave on cfg_clk, registers, counters, directory access for
       firmware
     - 0
     - 3,000
   * - ote_clock_reset
     - u_clock_reset
     - cfg_clk gate (u_cfg_clock_gate), csr_phase, reset synchronizers
     - 0
     - 100

The estimates add up to 51,000 cells. The size parameter TRACKER_ENTRIES sets
the number of pull entries and of grant contexts, and therefore the number of
concurrent transfers. It is planned at 32 and accepted from 24 to 48. Both
controllers of an array must be built with the same value. The first full
synthesis counted 206,380 cells at 32, four times the estimate, because the
fence pool, the tracker entries and the request tables are held in flip-flops.
TRACKER_ENTRIES is therefore set to 24, the value in the accepted range that
comes nearest to 50,000 cells. At RTL freeze the netlist has 154,972 cells,
40,964 of them flip-flops (see RTL freeze).

The requirements' figure of about 50,000 cells stays the customer's estimate.
The planned size is corrected to 155,000 cells at TRACKER_ENTRIES 24, the
count that the storage held in flip-flops gives. The synthesis of the sixth
route pass (R15) has 154,218 cells, 40,923 of them flip-flops, and the fence
pool alone holds 12,800 flip-flops (256 operations of 50 bits) and 512 clock
gates, with the and-or read ports and enables of these
arrays making up most of the other cells. Three attempts to
bring the count near 150,000 (synthesis without the mapper's buffering, cuts
in every unit, a mapper that weighs every cell) stayed between 146,524 and
153,750 cells. Sign-off caps the count at twice the planned size.

Throughput
----------

The Muskie-OTE requirements (Function) ask for a new host command every cycle
across banks, one read-modify-write per bank every two cycles, and one 256-bit
beat per cycle on each wide port. One beat per cycle is
256 bits × 900 MHz = 230.4 Gbit/s, or 28.8 GB/s, in each direction of the
host, DRAM and link ports.

A bank accepts one operation every two cycles, so the eight banks together
accept four operations per cycle. A host command costs one bank operation, and
every DRAM write response costs one more (OP_WRITE_DONE, which decrements the
in-flight count). A stream of writes at one command per cycle therefore needs
two operations per cycle, half of the capacity of the banks when its extents
spread over all of them. The other half is left for engine operations, partner
requests and their completions. Commands that follow each other into one bank
proceed at that bank's rate of one per two cycles, which is a bank conflict in
the sense of the latency limit.

Directory
---------

Mapping and entries
~~~~~~~~~~~~~~~~~~~

Extent bits [2:0] select the bank, bits [4:3] the entry within the 128-bit
word and bits [12:5] the word, so consecutive extents fall in consecutive
banks. Each entry is a (32,26) SEC-DED codeword whose 26 data bits hold the
owner (1 bit), the state (3), the epoch (8), the in-flight write count (8) and
the forwarded-write count (6). The bit positions and the code are given in the
Interface specification (Directory). At the owner the in-flight count holds
the DRAM writes issued and not yet answered. At the non-owner the
forwarded-write count is compared against MIGRATE_THRESHOLD. The epoch counts
the completed transfers of the extent modulo 256.

Bank queues
~~~~~~~~~~~

The router keeps a queue of two operations in front of each bank, and the
bank holds the operation that it is executing. In one cycle the router can
push a host command into one bank and an engine, completion or directory
operation into another. A bank takes an operation every two cycles, so a
queue of one would stay closed for at least a cycle after every push. A host
command that follows another source's operation into the same bank one cycle
later would then wait, and the whole host stream with it. The second place
takes that command. A third place would only hold commands that wait for the
bank in any case, because operations on one bank proceed at one per two
cycles.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access is a read-modify-write of one 128-bit word. A bank accepts one
operation every two cycles, reads its macro in even cycles and writes it in
odd cycles, so the single-port macro performs exactly one read and one write
for each operation. The table follows two operations A and B, issued two
cycles apart, and the first access of a third operation C. Cycle t is cycle 2
of the latency table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Cycle
     - Macro
     - Operation A
     - Operation B
   * - t
     - read A
     - Word address at the macro
     -
   * - t + 1
     -
     - Read data registered beside the macro
     -
   * - t + 2
     - read B
     - Four entries decoded, decision taken, word modified and encoded into
       the write register
     - Word address at the macro
   * - t + 3
     - write A
     - Write register written to the macro, decision registered at the
       dispatcher
     - Read data registered beside the macro
   * - t + 4
     - read C
     -
     - Decoded through the update bypass, modified and encoded into the write
       register
   * - t + 5
     - write B
     -
     - Write register written to the macro

B is read in cycle t + 2, before A's write lands in cycle t + 3. When A and B
address the same word, the update bypass therefore replaces the macro's read
data with A's write register in cycle t + 4, while that register still holds
A's result. C is read after A's write has landed, so the bypass needs to look
back exactly one operation. The bypass compares words, not entries, because
every write rewrites all four entries of the word.

The loop from the write register through the bypass multiplexer, the decode
of four entries, the modify logic and the encode back into the write register
is the tightest path of the design. It is placed within one bank's logic,
directly above the bank's macro, and is built in LVT because in RVT it misses
the 1,111 ps period at the slow corner. It must keep about 100 ps of slack for
the ECO, which adds an 8-bit epoch compare to this update path (a grant
commits only when its epoch equals the entry's).

Errors and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~

All four entries of a word are decoded on every access. A correctable entry is
written back corrected. An uncorrectable entry is written back as its raw
32 bits and never re-encoded, because fresh check bits would turn a corrupted
owner into a valid one. Its extent is recorded in ECC_EXTENT and csr_irq is
raised. A command whose own entry is uncorrectable changes nothing and
completes with an error, so the entry stays failed until firmware rewrites it.

After rst_n the directory content is undefined, because the macros are not
reset, and the host port and the link stay closed until firmware has set the
controller identity, filled the directory and set CTRL.ENABLE. The
initialization sweep issues 256 operations to each bank, one per two cycles,
which takes 512 cycles plus the pipeline, or about 520 cycles.

Transfer protocol
-----------------

States
~~~~~~

A controller's DRAM cache holds lines only of the extents that it owns, and
the cache memory controller fills its misses from the array's shared backing
store. Ownership therefore moves with an invalidate of the old owner's cache
and no copy of data.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - INVALID
     - Not initialized. Every operation completes with an error.
   * - STABLE
     - OWNED when the owner field equals CTRL.CONTROLLER_ID, otherwise REMOTE.
   * - PULLING
     - Requester. REQ sent, waiting for GNT.
   * - GRANTING
     - Owner. Grant context open, waiting until no DRAM write of the extent
       is outstanding and then for INV.
   * - INVALIDATING
     - Requester. Ownership committed here, waiting for ACK.
   * - RELEASING
     - Either side. The fenced operations are being released in order.
   * - FAILED
     - A pull entry or grant context timed out and waits for firmware.

Steps
~~~~~

Controller A pulls extent x, owned by controller B at epoch e. The bank
operation column names the directory operation that makes the step's change in
the requester's or owner's bank pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 18 54 20

   * - Step
     - Bank operation
     - Action
     - State after
   * - A1
     - OP_PULL_BEGIN
     - A write at A leaves fwd_count at MIGRATE_THRESHOLD or above with
       MIGRATE_ENABLE set, and the bank flags the extent (pull_candidate).
       When a pull entry and a context credit are free, A fences x and sends
       REQ(x, e). The REQ waits while a WR_FWD of x waits in the forward
       wait list.
     - PULLING
   * - B1
     - OP_PART_REQ
     - B takes a grant context and fences x. When no DRAM write of x is
       outstanding, B sends GNT(x, e).
     - GRANTING
   * - A2
     - OP_GRANT_COMMIT
     - A sets owner A and epoch e + 1 and sends INV(x, e + 1).
     - INVALIDATING
   * - B2
     - OP_INV_APPLY
     - B sets owner A and epoch e + 1. It waits until every earlier DRAM read
       of x, apart from host reads still in the host's DRAM read wait list,
       has returned its last beat, writes the invalidate command, and on that
       command's write response sends ACK(x, e + 1).
     - RELEASING
   * - B3
     - OP_CLOSE
     - B forwards its fenced operations to A in order (WR_FWD, RD_REQ). When
       the list is empty it frees the context and returns a credit by
       CTX_CREDIT.
     - STABLE (REMOTE)
   * - A3
     - OP_ACK_APPLY
     - On ACK, A releases its fenced operations to DRAM in order.
     - RELEASING
   * - A4
     - OP_CLOSE
     - When the list is empty, A frees the pull entry.
     - STABLE (OWNED)

A pull starts only from a flagged write. When no pull entry, no context credit
or no room under TRACKER_ENTRIES open pulls is left, the write is forwarded
alone and the next write past the threshold flags the extent again. A flagged
write that meets a free entry taken in the cycle before, or the last free entry
while a REQ from the partner waits for it, waits for that entry instead. Writes
and reads that the bank decides between the flagged write and OP_PULL_BEGIN
are still forwarded, because x is STABLE until then. At one host write per
cycle spread over 8 banks this window holds about one more write of each
extent.

B1 waits for the writes of x because the invalidate command of B2 is not
ordered with them. Once the bank has set GRANTING, every later write of
x is fenced, so the writes still in the write path are exactly those decided
before the grant. The grant context polls the write-busy query
(busy_extent, write_busy), which covers the dispatcher's write queue and the
DRAM master's write table, until no write of x is there, and only then sends
GNT. The in-flight count in the entry is not read for this, because a
decrement that meets an uncorrectable entry is lost and firmware cannot
restore the count when it rewrites the entry. The invalidate command of B2
takes turns with the writes at the DRAM master, but waits while the
dispatcher's write queue holds a write of its extent, so it never passes one
on AW.

GNT echoes the epoch of the REQ and the requester writes e + 1 itself, so the
ECO's check is a plain equality between the GNT's epoch and the entry. The
invalidate command makes B's cache write back and drop every line of x, so a
miss at A after the ACK reads current data from the backing store. B waits
for its earlier reads of x because AXI4 places no order between reads and
writes, and a read accepted before the invalidate could otherwise refill a
line of x into B's cache after it. The read-busy query (busy_extent,
read_busy) gives the transfer engine that condition. It covers every read of
the extent that waits in the partner's DRAM read wait list, in held_read, in
the dispatcher's read queue or in the DRAM master, or is outstanding on the
port.

A host read of x that still waits in the host's DRAM read wait list is not
waited for, because that list moves only as the host takes read data. The
search of the poll flags it, and when it leaves the list it is handed back to
its bank through the reissue register (Virtual channels and parking) instead
of going to DRAM. Its new decision sees x as it is then, so the read is
fenced in the grant context's list and released to A as an RD_REQ, or sent
as an RD_REQ once x is REMOTE, and never refills B's cache. The Interface
specification allows this (Ordering of requests that meet), because a read
accepted before a write's response may return the old or the new data.

Fences and release order
~~~~~~~~~~~~~~~~~~~~~~~~

Every operation on an extent in a transfer state is appended to that extent's
fence list. This holds for host reads and writes at either side and for
parked partner requests. While an entry or context is RELEASING, new
operations on its extent join the tail of its list, and the entry returns to
STABLE only when the list is empty. Released writes to DRAM keep their order
because every write of one extent carries AXI ID extent[5:0].

The lists are built from one pool of 256 pointers (FENCE_ENTRIES), shared by
the pull entries, the grant contexts, the wait lists of remote reads, WR_FWDs
and DRAM reads, the response list of parked host write responses (Write
queue and credits) and the reissue list of operations handed back to their
bank (see Virtual channels and parking). A node of a fence list uses only what the
release needs (kind, offset within the extent, beats, tag, staging granule
and start bank, or the transfer-buffer slot of a partner write), because the
extent is that of the entry that owns the list. A node of a wait list or of
the reissue list also holds the extent, 52 bits in all.

No operation may wait for a pointer. A parked partner request would stop
the request channel behind it, and a host fence that waits in the decision
lane holds up the decisions that would release pointers (findings T6 and T18
of the Design review). The pool is therefore as large as the nodes that the
host port and the partner's own limits allow at once, and an operation takes
a pointer whenever the pool offers one.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Holder
     - Bound
     - Nodes
   * - Host operations, fenced or in the reissue list, remote reads,
       WR_FWDs and DRAM reads in a wait list, and parked host write
       responses
     - HOST_COMMAND_LIMIT at the host port
     - 224
   * - Parked or fenced WR_FWD of the partner
     - FWD_LIMIT at the partner
     - 8
   * - Parked, fenced or waiting RD_REQ of the partner
     - The partner's 24 read slots
     - 24
   * - Pool (FENCE_ENTRIES)
     - Sum of the bounds above
     - 256

HOST_COMMAND_LIMIT counts reads as well as writes, from the command handshake
to the last response handshake at the pins, so no more than 224 host
operations can ever hold a node. Each partner request holds at most one node
at a time, and the partner sends a WR_FWD or RD_REQ only within its limits
(Transfer buffer). The bounds add up to 224 + 32 = 256, so a pointer is
always free when an operation needs one. A released node is offered again two
cycles later, before the command or request that its answer admits can reach
the decision lane. The 200 fenced single-beat writes of finding R1 of the
Design review fit, and so do 224 fenced writes at the write limit.

A partner WR_FWD or RD_REQ that finds no pointer is answered with err. Only a
partner that breaks its own limits can reach this answer. A fence decision
that goes straight to the reissue register takes no pointer.

Virtual channels and parking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests (REQ, INV, WR_FWD, RD_REQ) travel on virtual channel 0 and responses
(GNT, ACK, WR_ACK, RD_DATA, CTX_CREDIT) on channel 1, with 32 credits each.
The link delivers each channel in order and exactly once, but it does not
order the two channels against each other. A REQ or WR_FWD from B can
therefore overtake B's own ACK. A partner request that names an extent with an
open entry or context here is parked in that entry's fence list and served
when it is released, so the request channel keeps moving.

No message on either channel may wait for a resource that only a later
message frees. The engine keeps this rule with three reservations:

- A REQ is sent only with a context credit, so it always finds a free grant
  context at the owner.
- A WR_FWD always finds a transfer-buffer slot at the owner (see Buffers).
- A requester reserves a read slot before it sends RD_REQ, and an owner
  issues the DRAM read for a partner's RD_REQ only after reserving the
  response credits for all n + 1 flits of the n-beat RD_DATA. Every response
  is therefore taken at once when it arrives.

Read slots free as the host takes read data, so a host read stall holds them.
A remote read that finds no free slot, and every remote read decided while one
waits, joins a wait list in the fence pool and leaves as an RD_REQ in decision
order once a slot is free. The DRAM master's read table frees as R beats are
taken, and it takes a host read's R beats at once, keeping them in the read
data queue or dropping a burst that finds no room there (Host read data). A
DRAM read decision (a host read or a partner's RD_REQ) that finds the
dispatcher's read queue taken, or a host read decided while the host port is
stalled, goes to the engine, and so does every DRAM read decided while any is
there, a bounced host read included. The engine keeps them in two DRAM read wait lists in the
fence pool, one for the partner's reads and one for the host's, and hands them
back to the read queue through held_read, each list in decision order and the
partner's ahead of the host's, so that an RD_REQ never waits behind host
reads. A host read leaves its list only while the dispatcher reports room for
it, so held_read never holds a host read that the dispatcher cannot take. A
host read to be answered with err that finds the two-place error queue in
front of host_rdata full takes the same way, flagged in its node and left out
of the read-busy query. The
engine's decisions therefore keep moving through a host read stall, and only
the host's own reads wait for the host. A remote read that waits for a read
slot holds no REQ of its extent, and a host read that waits in the host's DRAM
read wait list holds no grant of its extent (step B2). Both are decided again
once they leave their list, as described below.

A WR_FWD holds one of FWD_LIMIT forward entries until its WR_ACK, which the
owner sends only after its DRAM write, so a WR_ACK needs a bank of the owner.
If a WR_FWD decision waited for a forward entry in the decision lane, it
would hold its own bank and the dispatcher's engine route, and two controllers
that forward writes to each other could each hold the bank that the other's
WR_FWDs need (finding T15 of the Design review). A WR_FWD decision that enters
the engine while a forward entry is free and no WR_FWD waits (forward_open)
owns an entry from then on, and the dispatcher asks the staging buffer for its
beats at once. Every other WR_FWD decision joins a second wait list in the
fence pool, keeping its staging granule and start bank, and leaves it in
decision order as entries free. Its staging request is made as it leaves,
because a staging request made earlier would hold the staging buffer's link
port and, behind it, the engine route. The decision lane therefore never
waits for a WR_ACK.

A REQ of this controller waits while the forward wait list holds a WR_FWD of
its extent, so that no WR_FWD decided before the pull began reaches the owner
after the REQ and meets its grant context there. The REQ waits for nothing
else. A remote read of the extent in the wait list of remote reads is flagged
by the same search, and when it leaves the list it is handed back to its bank
through the reissue register, with no read slot and no RD_REQ. Its new
decision fences it in the pull entry's list, to be released to DRAM after the
ACK, or reads DRAM once the extent is OWNED, or sends an RD_REQ if the extent
is REMOTE again. A remote read that left the list before the search was sent
as an RD_REQ ahead of the REQ, because the request queue keeps its order. No
WR_FWD or remote read of the extent can join a list after the OP_PULL_BEGIN
decision, which fences the extent, so a search that finds no WR_FWD once the
entry is in REQ_SEND clears the REQ for good. The pool marks each wait-list
node from its write to its release, and each group of 16 rows compares the
extents of its marked nodes with a key. The engine searches for one pull
entry at a time, in turn, while either list holds a node, and each search
takes three cycles.

A node flagged by this search or by the read-busy poll of step B2 keeps its
flag, one bit in the pool, until its release. The pool's read port gives the
flag of the node that it reads, and the engine registers the flag of each
list head, so that no flag reaches the read address select. A head leaves as
before while no node of the pool is flagged. Otherwise it leaves only on a
reading of its flag taken after the head last moved and after the last
search. No head leaves for DRAM or the link in a cycle in which the poll's
search compares, so a read that the poll leaves out never reaches DRAM. A
flagged head takes the reissue register only while the register and the
reissue list are empty, and a fence decision for the register in the same
cycle joins the list.

The engine passes a partner's WR_FWD and RD_REQ to the bank on a path of their
own, and the OP_PART_REQ of a REQ on the action path. A REQ waits until the
partner operations received before it have left for the bank, so that the
owner serves them, or waits for their DRAM writes, before it grants.

Every arbiter of the transfer engine (the action pick over the pull entries
and grant contexts, the response channel, the port to the router below and
the completions of the WR_FWD and RD_REQ tables) takes its requesters by index
in groups of 8 and is round robin across the groups and within each group. At
both levels the grant goes to the lowest request above the last grant taken,
or else to the lowest request, as it does after reset.

Actions, passed partner requests and fenced operations that find no open
entry or context (handed back to the bank as released) share the engine's one
port to the router, a skid of two operations (u_op_skid). An action or passed
write takes its write credit before it enters the port, and an operation
handed back keeps the credit that it came with, so the port waits only for a
place in the bank queue of its head operation (Write queue and credits).

The engine holds the next operation to be handed back in its reissue
register. A fence decision that finds no open entry loads the register while
the register and the reissue list are empty, and otherwise joins the reissue
list, a third list in the fence pool. The list's head moves into the register
once the register is free, so operations are handed back in decision order
and the writes of one extent reach their bank in order. A flagged read that
leaves a wait list loads the register unreleased, so its bank decides it as a
new host read. A node of the list is taken as for a fence list, and a partner
operation that finds no pointer is answered with err. A write keeps its
credit while it waits in the list.

A grant context opened by a partner's REQ writes nothing to the directory
until the bank grants its OP_PART_REQ. Until that decision, and for good once
the bank refuses it, its fence list takes no operation of the extent. A fence
decision whose only open entry is such a context is handed back like one that
finds no open entry, through the reissue register or list, and a partner
WR_FWD or RD_REQ that finds only such a context is passed to the bank instead
of being parked. The refused context then closes with a released OP_CLOSE,
which the bank accepts when it counts no pending fence and the context's list
is empty, and which leaves the directory entry as written. Every operation on
an extent that firmware has written in a transfer state therefore keeps the
reissue path in decision order, also when a REQ of the partner arrives
meanwhile (finding T19 of the Design review). A context that takes over a
parked REQ (handoff) keeps its fence list, because operations fenced before
the handoff can already wait in it, and so does a context that fails.

When a fence decision waited for the register instead, the waits below
closed a loop with no credit in it (finding T16 of the Design review). Two
extents that firmware had written in a transfer state, in different banks,
filled the port with handed-back operations of one bank while the lane
stopped on a fence of the other, and each bank's decision waited for the
lane.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Waiting
     - For
     - With the reissue list
   * - Fence decision in the lane (d2)
     - The reissue register, taken by an earlier handed-back operation
     - Joins the list
   * - Reissue register
     - A place in the port (u_op_skid)
     - Unchanged
   * - Head of the port
     - A place in its bank's queue at the router
     - Unchanged
   * - Bank queue
     - Its bank, which decides only while its decision register is free
     - Unchanged
   * - Decision register of the bank
     - The dispatcher's engine route, for every decision that the engine
       takes
     - Unchanged
   * - Engine route
     - The lane's input skid, which drains into d2
     - Unchanged

A fence decision now waits only for its turn at the pool's write port, which
it gets at least every other cycle while the request lane appends, for a
pointer when it joins a list, and for a place in the answer queue when it is
answered with err. None of these waits for a bank. A pointer is always free
when one is needed (Fences and release order), because the host operations in
the reissue list count among the HOST_COMMAND_LIMIT commands like any other.
The chain from the list through the register, the port, the bank queue and
the bank's decision register to the engine route then ends at the lane, and
no cycle remains. When host and partner nodes could together pass the pool's
256, the cycle closed again through a host fence that waited for a pointer
(finding T18 of the Design review). The lists take the pool's read port in
cycles without an action pop. The reissue list takes it at most every other
cycle and only when the register will be free in the next. The DRAM read
wait lists and the response list take every other cycle of the rest while the
wait lists of remote reads and WR_FWDs hold a node, and every one of them
otherwise, in turn when both want it, and those two take turns in the cycles
between.

Run reissue_loop, an own check (make reissue-loop), writes extents 2 and 4
RELEASING after a reset alone and sends single-beat writes to them in runs of
one to three, in 48 rounds of 24 commands. Without the reissue list the loop
closed at cycle 6,711 and 14 writes of that round were never answered. With
it every command of the 48 rounds is answered.

Context credits
~~~~~~~~~~~~~~~

Pull entries alone do not bound the grant contexts in use at the partner. A
frees its pull entry at step A4, while B frees the context of the same
transfer only at step B3, after forwarding its own fenced operations, which
can take longer. A could then start a new pull and send a REQ that finds no
free context at B, and that REQ would hold the head of B's request queue,
with INV and WR_FWD behind it. Each controller therefore starts with
TRACKER_ENTRIES context credits, spends one on each REQ and receives it back
by CTX_CREDIT, so it never has more than TRACKER_ENTRIES REQs in flight or
held at the partner, which is the partner's number of grant contexts. The
credits field of CTX_CREDIT has 8 bits, and one message can return several
credits.

Exactly one credit is returned for each REQ. A grant context returns it when
it is freed, whether its OP_CLOSE is accepted (XFER_RESOLVE included) or it is
handed to a parked REQ, and CNT_GRANTS counts these events. A REQ that the bank
refuses, or that the request lane drops because its extent already holds a
parked REQ or no entry is free, is a protocol error. It takes no grant context
and is not counted in CNT_GRANTS, but its sender has spent a credit on it, so
the credit is returned all the same. A dropped REQ returns it at once, and a
refused REQ when the entry that it occupies until its bank decision is closed
or handed to a parked REQ. A REQ refused on an uncorrectable entry is closed
only once firmware has rewritten the entry, because the close is an operation
of the entry like any other.

In-flight count
~~~~~~~~~~~~~~~

The in-flight count has 8 bits and cannot pass 255. At the owner it counts the
owner's own host writes issued to DRAM and the partner's forwarded writes. The
host port holds at most HOST_COMMAND_LIMIT (224) host commands without their
last response and lowers host_cmd_ready before a further command could pass
that figure. The partner keeps at most FWD_LIMIT (8) WR_FWD messages without
WR_ACK, and the owner sends WR_ACK only after the DRAM write response. A count
therefore stays at 224 + 8 = 232 or less, 23 below its maximum.

Timeouts and failures
~~~~~~~~~~~~~~~~~~~~~

PULL_TIMEOUT, GRANT_TIMEOUT and REQUEST_TIMEOUT count in units of 64 cycles.
The largest setting of 65,535 is reached after about 4.19 million cycles
(4.66 ms at 900 MHz).

A pull entry that waits too long for GNT or ACK, or a grant context that waits
too long for INV, goes FAILED, sets its IRQ_STATUS bit and is counted. Its
fenced operations stay fenced until firmware has rewritten the entry and
written the extent to XFER_RESOLVE, because neither side alone can know whether
the other has committed.

Each pull entry and grant context holds one timer, started as the link port
takes the REQ, INV or GNT that the entry then waits on. The action that sends
the entry's next REQ, INV or GNT clears the timer, since the new one starts
only as that message leaves, cycles later. A deadline that passes while
the bank decides a step is kept until the decision, so that a refused commit
or apply fails the entry on its return to the wait.

A failed entry holds its extent from the failure until its bank decides the
entry's close. While the hold lasts, the bank takes a STABLE entry of the
extent as a transfer state (fence_hold). It fences every operation that is not
released and starts no pull, so operations decided after firmware has
rewritten the entry join the tail of the failed list and are released after
the fenced ones. The engine follows each bank's op port and compares the
extent of the operation that enters the bank with the held entries, so that
fence_hold is ready when the bank decides. It ends the hold at the bank's own
decision of the close, so an operation decided after the close is carried out
directly and none is handed back behind it.

A WR_FWD or RD_REQ that reaches REQUEST_TIMEOUT completes to the host with an
error. Its request table entry keeps that completion when the answer arrives
before the host port has taken it, and discards the answer, so every request
timeout that CNT_TIMEOUTS counts is an error response. The read slot of
a timed-out RD_REQ stays reserved until the late RD_DATA arrives and is
discarded, because the slot number is the RD_DATA's tag and a reused slot would
take another read's data. A timed-out WR_FWD keeps its
place in the FWD_LIMIT count until its WR_ACK arrives, for the same reason, as
the owner still holds a WR_FWD slot for it. The timer of a WR_FWD in the
forward wait list starts only when the link port takes it.

The answers of requests sent before the partner was reset alone never come,
because the link layer discards the flits in flight towards it. Firmware then
writes PARTNER_RESET (0x098) at the controller that was not reset, at the
point that the Interface specification (Reset and initialization) gives.
ote_csr turns the write into a one-cycle core_clk pulse (partner_reset) to the
transfer engine. Each request table then treats every entry whose header has
left on link_tx as answered with err. A request still waiting completes to the
host with an error, without counting a timeout, and its read slot or WR_FWD
table entry is freed once that completion has been sent. A timed-out request
is freed at once. The link port reports each WR_FWD and RD_REQ header in the
cycle in which it reaches the pins (tx_request_sent, with its tag), and a
request still in the engine or in the link port's transmit queue keeps its
entry, because it will leave later under that tag. The engine also sets its
context credits back to TRACKER_ENTRIES, since every grant context of the
reset partner is free again, less one for a pull that begins in the cycle of
the pulse, and marks every open pull entry and grant context FAILED, to be
resolved through XFER_RESOLVE. A credit return of the pulse's cycle, and that
of a failed pull whose begin is refused later, is not added. The REQs and
INVs of the failed pull entries are never sent: the engine counts the
messages in its request queue at the pulse and drops each REQ or INV among
them as it reaches the head, the link port flags the REQs and INVs in its
two-place transmit queue (u_tx_requests) and pops them unsent, and an action
of the pulse's cycle or the next does not push a REQ or INV.

Reset of one controller
~~~~~~~~~~~~~~~~~~~~~~~

The partner of a controller that is reset alone goes on serving the requests
that reached it before the reset, and its answers would reach the reset
controller under tags and extents that it has given to new requests. The
link reset exchange of the Interface specification (Link reset exchange)
separates them. The link port carries it out alone, so the transfer engine
never sees LINK_RESET, LINK_RESET_ACK or a dropped answer.

After rst_n, link_reset_owed places LINK_RESET in the first place of the
transmit request queue (u_tx_requests), ahead of the engine's first request,
and responses_open stays low until a LINK_RESET_ACK arrives or partner_reset
pulses. While it is low, the receive path drops every response header, does
not write the data flits of an RD_DATA to the transfer buffer, and returns
the credit of each flit as usual.

A LINK_RESET from the partner is marked by a flag in the receive request
queue (u_rx_requests) and stays at its head, holding the requests behind it,
while answers_owed is above zero. answers_owed counts the partner's WR_FWD,
RD_REQ and REQ messages that the engine has taken, less the WR_ACK and
RD_DATA headers that have entered the transmit response queue
(u_tx_responses) or started as a partner read, and the credits of every
CTX_CREDIT. Every term is registered, so the count trails its events by a cycle
and errs high. When the count is zero, the link port pops the LINK_RESET,
writes LINK_RESET_ACK into the next place of u_tx_responses, with
tx_response_ready held low for that cycle, and holds the requests behind it
until the ACK has left. Every answer to an earlier request is then ahead of
the ACK on the response channel, because the engine's answers pass through
u_tx_responses in order and a partner read is counted only once it has
started.

The counts and the hold behind a LINK_RESET add no logic to the transmit
scheduler or to the flit multiplexer, and the receive request queue gains one
bit (32 flops). When both controllers leave rst_n together, neither holds a
request of the other, and the first requests after each LINK_RESET wait at
the partner only for the few cycles that the ACK takes to be queued and sent.

A LINK_RESET holds the partner's requests behind it until everything ahead of
it is answered, so it must never be sent while its sender has a transfer
open, or the grant context waiting for that transfer's INV would wait for a
message behind the LINK_RESET. It is sent only as the first request after
rst_n, when no transfer is open. A grant context that the reset left waiting
for an INV is failed by GRANT_TIMEOUT or PARTNER_RESET and resolved by
firmware, and the LINK_RESET_ACK waits for that.

At the controller that was not reset, the partner_reset pulse sets
requests_held, and a LINK_RESET header received on the request channel clears
it. The pulse wins when both come in one cycle. While requests_held is set,
tx_request_ready is low and the transmit scheduler starts no request message,
so the engine's requests wait in its request queue and skid buffer, and their
timers, which start as the link port takes them, do not run. The own
LINK_RESET is exempt while link_reset_unsent shows that no request message has
started since rst_n, because it is always the first. The two registers add one
term to the start condition of a request message and one to
tx_request_ready. The engine sees requests_held as tx_requests_held. While
it is set, a remote read decision joins the wait list of remote reads and a
WR_FWD decision the forward wait list (forward_open is low), and neither list
releases a node, so the decision lane never waits for a request queue that
cannot drain. Only a WR_FWD that entered while forward_open was still high,
in the cycle of the pulse, goes to the request queue and waits there.

The hold takes effect in the cycle after the pulse, so a header can still start
in the pulse's own cycle. It reaches the pins in the next cycle, which is when
tx_request_sent reports it. Each request table keeps a registered copy of
partner_reset and ends a request whose tx_request_sent comes in that cycle,
as the pulse ends those sent before.

Buffers
-------

Staging buffer
~~~~~~~~~~~~~~

The staging buffer holds host write data until it leaves for DRAM or for the
link, and so holds fenced and forwarded writes as well. It has 1,024 beats
(32 KiB) in 4 banks, each bank two macros side by side for 256 bits. The beats
are allocated in 256 granules of 4 beats, tracked by a free map. Granule g is
word g in all four banks, and the granules of one write are chained by a
next-granule pointer in write-command order. A valid bit for each stored beat
lets write data arrive after its command.

The start bank of each write follows the host write stream's running beat
count modulo 4, and beat b of a write is stored in bank (start + b) mod 4,
granule b / 4 of its chain. Single-beat writes at one per cycle therefore
rotate over the four banks. The DRAM read of a beat is issued about six
cycles after the beat arrives (cycles 0 and 6 of the latency table). A stream
at full rate is then writing bank (start + 6) mod 4, two banks away, so the
two never meet. The
three streams (host write data in, DRAM write data out and link data out) need
three of the four bank accesses per cycle. A read that meets a write in the
same bank waits one cycle, and the latency table allows for that slip.

A 16-beat write takes 4 granules, and the router allocates a write only while
at least 7 granules are free and unreserved. The margin of 3 over the 4 that a
write can need keeps the take path one register deep. HOST_COMMAND_LIMIT
admits at most 224 host commands, so single-beat writes take at most 224 of
the 256 granules.

The router takes an allocation only while alloc_valid is high, at most one
a cycle and in write-command order. A take reserves every granule of its
write, so the write's beats never wait for a granule. At most 9 taken writes
may wait for their first data beat, 8 in the descriptor queue
(u_descriptors) and one at the writer, and alloc_valid stays low while the
queue is full.
Every taken write must later be requested exactly once, by the DRAM master
as a write or a discard or by the link port as a WR_FWD, or its granules are
never freed. A granule returns to the free map one cycle after its last beat
has been read, which keeps the free path short. The buffer counts the beats
of each write from its command and does not read host_wdata_last.

Each bank makes one access a cycle. When several streams want one bank, the
access goes first to a host beat held over from the previous cycle, then to
the link read, then to a new host beat and last to the DRAM read. A new host
beat that meets the link read in its bank is written one cycle later from a
one-beat holding register, so the host write stream never waits.

Both read ports stream the beats of a write as they are written. A port reads
beat b once the write's progress registers show it committed, or once the
whole write is in the buffer, and it reads in the cycle after it loads a
request. A WR_FWD can therefore start on the write's first beat, and the link
port sends the later flits as the reads deliver them.

A port issues a read only while fewer than two of its beats are read and not
yet taken, counting the one in flight. The macro returns a beat one cycle
after its read and the consumer's ready is known only in that cycle, so two
output registers for each port keep one beat per cycle. Each port also queues
two requests, so that the next write loads in the cycle after the last beat
of the current one is read. The two ports look up the next granule of their
chains through one shared multiplexer in alternate cycles. A port needs the
next granule only when it reads the fourth beat of a granule, at least three
cycles after it moved to that granule, so the shared lookup never delays a
read.

Transfer buffer
~~~~~~~~~~~~~~~

The transfer buffer holds 32 slots of 16 beats, 512 beats (16 KiB) in all, in
two banks of two macros. Beat b of a slot is stored in bank b mod 2. The buffer
takes only lines received from the link, which are RD_DATA for host reads and
WR_FWD data for DRAM writes. One link write and one read-out per cycle use
exactly its two bank accesses. The link write never waits, and a read-out that
meets it in one bank slips a cycle. The two read-outs, to the host and to
DRAM, take turns when both want the same bank in one cycle. Lines read from
DRAM for the partner go
straight to the link, because their response credits are reserved before the
DRAM read is issued.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Slots
     - Allocated by
     - Use
   * - 0 to 23
     - transfer engine
     - RD_DATA of this controller's RD_REQ. A slot is reserved before the
       RD_REQ is sent, and its number is the RD_REQ's tag.
   * - 24 to 31
     - link receiver
     - WR_FWD data from the partner, freed once its beats have gone to DRAM

The 24 read slots equal the limit of 24 RD_REQ messages without RD_DATA. The
8 WR_FWD slots equal FWD_LIMIT. The owner frees a WR_FWD slot before it sends
the WR_ACK, and the partner sends a new WR_FWD only when it holds fewer than 8
without WR_ACK, so the link receiver always finds a free slot and a WR_FWD
never holds up the request channel. Without the split, outstanding reads could
take every slot while the host stalls read data, and both request channels
would stop behind the next WR_FWD.

Host read data
~~~~~~~~~~~~~~

Host read beats from DRAM pass through the read data queue (u_read_data) in
the dispatcher, between the DRAM master and the host_rdata picker. It holds
32 beats (READ_DATA_BEATS) of data, tag, last and err in flip-flops, 8,512
bits in all. A host read is issued to DRAM without room in the queue, and
the DRAM master takes every R beat as soon as it reaches the head of its R
queue, so the R channel never waits for host_rdata_ready. Only host reads
wait for the host. A partner's RD_DATA, an invalidate command and the reads
that it waits for (step B2) complete while host_rdata_ready is held low.

The first beat of a host burst decides the whole burst. The DRAM master
looks up the kind, size and reservation of the read by dram_rid as the beat
enters its R queue, and keeps the burst when the dispatcher's registered
dram_rdata_space reports free places for its beats beyond the largest
bounced read in the engine. Kept beats hold their places from the first beat
until they leave for the host port. Otherwise every beat of the burst is
dropped and the read is bounced. A bounced read keeps its read table entry,
and so its place in the read-busy query, until the engine has listed it in
the host's DRAM read wait list. The engine takes one bounced read every
other cycle at most, on a registered turn of the fence pool's write port,
and the entry is freed one cycle after the handover, because the pool marks
a node one cycle after it takes it. A bounced read counts among the
HOST_COMMAND_LIMIT commands, so a node is always free for it.

A bounced read leaves the list only while host_read_room reports room for
it, and the dispatcher reserves its places as it enters the read queue, so
its burst is kept when it returns. A first beat that meets such a
reservation in the same cycle is dropped, so that the places of a read that
the engine has let go are never taken from it. A host read is therefore
issued to DRAM at most twice for each bank decision, and its data reaches
the host once. A bounced read that the read-busy poll of step B2 flags is
decided again by its bank like any flagged read in the list (Virtual
channels and parking). CNT_READS_LOCAL counts a read at its first kept beat.

The host port counts as stalled once read data has waited at host_rdata for
four cycles, until host_rdata_ready is high again. While it is stalled, the
host reads that the banks decide go to the host's DRAM read wait list and
the engine hands no host read back, so a stall costs DRAM bandwidth only for
the host reads issued before it was seen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - host_read_room
     - High while
   * - Bit k (0 to 16)
     - The free places cover the largest bounced host read in the engine
       and k more, the error queue has a place and the host port is not
       stalled. The engine uses bit 0 when held_read is empty or holds a
       partner's read or a host read that was not bounced, and bit n for a
       bounced host read of n beats.
   * - Bit 17
     - The free places cover the largest bounced host read in the engine,
       the error queue is empty and the host port is not stalled. The
       engine uses it while held_read holds a host read answered with err.

The largest bounced read counts as 16 beats while a bounced read of more
than one beat is in the engine, and as one beat otherwise. The free count,
host_read_room and dram_rdata_space are registers. Assertions fail a
simulation in which a kept beat finds the queue full, the queue holds more
beats than were reserved, a reservation passes the 32 places, a reserved
burst is dropped, or held_read offers a bounced host read without room for
it.

While the host takes one beat a cycle, a beat holds its place for a few
cycles only, so the queue does not limit the host read rate and the read
table sets it (DRAM master). Single-beat host reads keep one beat a cycle
while the cache memory controller answers within 28 cycles of AR and about
32 / (L + 4) beats a cycle at a latency of L cycles beyond that, and 16-beat
host reads keep one beat a cycle up to about 500 cycles. Case
read_rate_latency of the testbench's run dram measures these rates at the
ports, with the DRAM model answering a fixed L cycles after AR: one beat a
cycle for 16-beat host reads at L of 40, 100 and 480, and for single-beat
host reads at 20, and 32 / 44 beats a cycle for single-beat host reads at
40. Run dram_latency measures the single-beat rates with writes and reads
mixed (Write queue and credits). The queue adds one cycle to the host read
data path.

DRAM master and link port
-------------------------

DRAM master
~~~~~~~~~~~

write_request_ready and read_request_ready depend only on registers, never
on the request. A write request is therefore accepted only while every
resource that any kind of write needs is free: a write table entry, room in
the AW and W queues, and the staging and transfer buffer read ports. A
discard (kind 3) is used for a host write that completes with an error. It
sends the write's granules to the staging buffer to be freed, with no AW and
no completion.

The write table and the read table hold 32 entries each. A write holds its
entry from the cycle in which it is accepted until 5 cycles after its AW
handshake plus the cache memory controller's latency to B. A read holds its
entry until 4 cycles after its AR handshake plus the latency to its first R
beat and one cycle for each further beat, because a host read's R beats are
taken at once, kept in the read data queue or dropped (Host read data), and a
partner read's as the link port sends them on its reserved credits. Single-beat
writes at one per cycle therefore keep the port at full rate while the cache
memory controller answers a write within 27 cycles, and 16-beat bursts while
it answers within about 500 cycles. The read table allows the same for reads
within 28 cycles, host reads included. When the read table is full, read_request_ready stays low, the
dispatcher's read queue fills and later read decisions go to the engine's
DRAM read wait lists (Virtual channels and parking). When the write table is full, write decisions wait in the dispatcher's write queue
(Write queue and credits). A write's AXI ID is extent[5:0] whatever the table size, and
the writes of one ID complete in issue order. Each write entry holds its ID,
the index of the next write of that ID and flags for the oldest and the
youngest outstanding write of its ID, so a B response retires the oldest
write of its ID and no state is kept for an ID with nothing outstanding. A
read's ID is its table index.

Before the AR of a partner's read, the DRAM master reserves response credits
at the link port for the n + 1 flits of its n-beat RD_DATA. reserve_ready is
a register, high while at least 17 response credits are unreserved, which is
the size of the largest RD_DATA. The err of the RD_DATA is taken from the
first R beat. An RD_DATA with err is sent as its header alone, so it spends
one of its reserved credits and returns the others to the unreserved count,
and the rest of its burst is taken from R and dropped.

The read-busy and write-busy queries answer one cycle later for the extent
on busy_extent. write_busy in cycle t + 1 covers every write of the extent
that in cycle t is in the dispatcher's write queue, handed over by a bank, or
holds a write table entry up to its B response. read_busy in cycle t + 1 covers
every read of the extent that in cycle t is in the dispatcher's read
queue, presented to the DRAM master, queued in it (a partner's read that waits
for response credits included) or outstanding on the port. The engine adds
the reads of the extent in the partner's DRAM read wait list and in
held_read. The fence pool marks the nodes of that list and compares their
extents in groups of 16 nodes, registered, so its answer has the same
one-cycle delay.

Write queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher hands a bank's DRAM write decision to the DRAM master in the
cycle of the decision when the master can take it. Otherwise the decision
waits in the dispatcher's write queue of WRITE_QUEUE_DEPTH (12) places, and
every later write decision joins the queue behind it until the queue is
empty, so writes reach the DRAM master in decision order. The staging or
transfer buffer read of a write's beats is requested when the write leaves
for the DRAM master.

The router admits an operation that can become a DRAM write (OP_HOST_WRITE
and OP_PART_WRITE, from the host or from the engine) into a bank queue only
with one of WRITE_QUEUE_DEPTH write credits. A host write takes its credit at
the router. The engine takes the credit of a released write or a passed
partner write before the operation enters its bank port, and a fenced write
that it hands back to the bank as released keeps its credit, in the reissue
list as well. The dispatcher
returns the credit in the cycle after the write leaves for the DRAM master,
or after the operation leaves its bank by the engine's route as a WR_FWD, a
refusal or an error of a partner write. The engine returns the credit of a
fenced write once the write has joined the fence list of an entry or has been
answered with err. The credits equal the queue's places, so the write route takes every
write decision at once and a bank never waits for the write table. The engine
may take the last credit and the host only while two or more are left, so
that both can take one in the same cycle.

While no credit is left, host writes wait at the router, and the engine's
released and passed writes wait in the engine ahead of its bank port. Host
reads, completions and the engine's other operations still pass, because the
port never holds a write that waits for a credit. Before this rule the
engine's writes took their credits at the router, so a write at the head of
the port held every later engine operation, and a fenced write handed back to
the bank needed a second credit (finding T16 of the Design review).

This rule removes the loop of finding T14 of the Design review. A write table
entry is freed only when its completion enters the DRAM master's completion
queue. A host or partner completion leaves that queue only with room in the
dispatcher's done queue, and the done queue's OP_WRITE_DONE waits for room in
its bank's queue. Without the credits that bank could hold a write decision
that waits for a table entry, so a slow cache memory controller that returns
B responses of different IDs out of age order stopped the engine with
dram_bready low. With the credits every operation in a bank queue leaves its
bank without waiting for a write response. A write response therefore waits
only for room in the engine's WR_ACK queue or for a bank to take the
OP_WRITE_DONE of an earlier response, and never for the host or a later
write.

A host write response, from DRAM or from a discarded write, that the host
does not take at once is parked in the transfer engine. The engine keeps it
(tag and err) in the response list in the fence pool and hands it back with
its own host write responses. Each parked response belongs to a host write
that still counts against HOST_COMMAND_LIMIT and holds no other node, so a
node is always free for it (Fences and release order). A held host write
response therefore keeps no write table entry, and invalidate commands and
the partner's writes never wait for the host.

A credit is held from the router to the write's handoff, about six cycles for
a write that meets no bank conflict, so the 12 credits keep one write a
cycle with room for conflicts. The write table, not the credits, sets the
DRAM latency up to which the port keeps one beat a cycle (DRAM master). The
testbench's DRAM model counts a write's latency from its W beat, which comes
at least two cycles after AW, and single-beat writes keep one beat a cycle
up to 24 cycles on that count. The table gives the single-beat write rates
that run dram_latency measures, in beats per 100 cycles, on the RTL before
and after the write queue, and the single-beat read rate of the present RTL,
which the read table sets.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Latency (cycles)
     - W before
     - W after
     - R
   * - 20
     - 100
     - 100
     - 100
   * - 24
     - 100
     - 100
     - 100
   * - 25
     - 96
     - 96
     - 100
   * - 27
     - 89
     - 89
     - 100
   * - 30
     - 50, then stopped
     - 84
     - 91
   * - 40
     - 66, then stopped
     - 66
     - 71
   * - 60
     - 0, stopped
     - 46
     - 50
   * - 100
     - 0, stopped
     - 27
     - 32

Before the change the run stopped at 30 and 40 cycles once B responses of
different IDs came out of age order, with dram_bready low and 52 host
commands never completed, and at 60 and 100 cycles it stopped with B in age
order after 70 of its first 200 commands. At 30 cycles the write rate had
already fallen to 50, below the 84 that the table allows. After the change,
the 1,600 single-beat writes of the run complete at every latency in the
table, and at 40 cycles dram_bready was
never low while dram_bvalid was high. The write queue held at most 11
decisions in that run and at most 6 in the workload run, whose command rate
stays at 100%.

Neither protocol model contains the DRAM master's tables, its completion
queue, the done queue, the write credits, FWD_LIMIT, the wait lists or the
reissue list. The
transfer model takes the bank pipeline as atomic and lets the DRAM cache answer any write at once, and
the pipeline model generates write responses without a table. The rule is
therefore covered by the testbench's runs dram_latency and dram_reissue
alone, which run as own checks (make dram-latency, make dram-reissue). Run
dram_reissue holds every write response until 32 writes are outstanding and
host writes wait at host_cmd_ready, and then requires four RD_REQ messages
from the partner to be answered within 400 cycles, because reads and the
engine's other operations must pass while no credit is left. It then writes
extent 3 RELEASING with no pull entry open and, in ten rounds with responses
60 cycles after W or held, issues 40 to 64 local writes ahead of two writes
and nine reads of extent 3, in six rounds with a further local write after
each of them. Every command must complete, and no write response may wait
1,000 cycles for dram_bready.

Link port
~~~~~~~~~

A received flit is a data flit while its channel is collecting a message,
and otherwise a header. Whether data flits follow a header is decided from
its kind alone (WR_FWD, and RD_DATA with err clear), on either channel. The
data flits are written to the transfer buffer as they arrive, those of an
RD_DATA to the slot named by tag[4:0] and those of a WR_FWD to a slot taken
from the WR_FWD pool. The data of an RD_DATA whose tag is 24 or more is
dropped. A WR_FWD that finds no free slot in the pool has its data dropped
and is delivered with slot_valid low. A header is delivered to the transfer engine only after the
last data flit of its message has been written, so a read-out of its slot
can be requested at once.

The transmit order, the start of a message and the return of the receive
credits are given in the Interface specification (Link port). A WR_FWD's
beats are requested from the staging buffer when the transfer engine takes
its decision with a forward entry free, so they wait at the link port's
staging input before the header arrives, or else as the WR_FWD leaves the
forward wait list. The header then starts as soon as the first beat is there
and the request channel holds credits for every flit of the message.

A data flit returns its credit when it is written to the transfer buffer,
and a header returns its credit when it leaves its receive queue. The
queues are sized from that rule and from the rate at which the transfer
engine takes headers.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Queue
     - Entries
     - Reason
   * - Request headers (u_rx_requests)
     - 32
     - Every flit of the request channel's 32 credits can be a header (REQ,
       INV, RD_REQ), and the engine can hold the request lane back while a
       fence or a park is decided.
   * - Response headers (u_rx_responses)
     - 2
     - The engine takes a response header in every cycle, and at most one
       arrives in a cycle. Two entries keep the queue's ready a register at
       full rate.
   * - Transmit requests and responses (u_tx_requests, u_tx_responses)
     - 2 each
     - tx_request_ready and tx_response_ready are registers, so one entry
       takes the message that arrives while the queue reports full. Each
       queue is passed by while it is empty.

A request header keeps the fields that the request kinds carry: kind,
extent, epoch or tag, offset, beats and the WR_FWD slot, and a flag that
marks LINK_RESET. The slot is one of
24 to 31 and is stored as its low three bits. A response header keeps kind,
extent, epoch, tag or credits, beats and err. The slot of an RD_DATA is its
tag, so the response queue does not store it.

Latency
-------

Cycle 0 is the cycle in which host_cmd_valid and host_cmd_ready are both high
at the pins. The command crosses the block twice, from the north pins to its
directory bank at the south edge and back to the dispatcher. A bank issues
macro reads in even cycles only, so a command that reaches its bank in an odd
cycle waits one cycle there and every later step moves by one. The table
follows a local write on the early phase.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Operation
   * - 0
     - Command and write beat 0 captured at the host pins (north-west)
   * - 1
     - Decode and bank select, repeater register on the way south. Beat 0
       is written to the staging buffer.
   * - 2
     - Bank queue at the bank, macro read issued
   * - 3
     - Read data registered beside the macro
   * - 4
     - Decode, decision, modify and encode registered
   * - 5
     - Decision at the dispatcher (north centre). The DRAM master takes the
       write and the staging buffer's DRAM port takes its read request in
       the same cycle.
   * - 6
     - AW at the pins, staging read of beat 0
   * - 7
     - Beat 0 from the macro into the DRAM master's W queue
   * - 8
     - First DRAM write beat at the pins

A local read leaves the dispatcher through its read queue, one cycle later
than a write, and the DRAM master puts AR on the pins two cycles after it
takes the request. A remote command goes from the dispatcher to the transfer
engine, which builds the WR_FWD or RD_REQ header and hands it to the link
port, and the link port puts the header on the pins in the cycle after it
takes it. A WR_FWD's beats are read from the staging buffer while the engine
builds the header, so its header leaves without waiting for them, and a
16-beat remote write reaches the pins as early as a single-beat one. A
WR_FWD that waits for a forward entry meets back-pressure and is outside the
limit.

The limit of the Muskie-OTE requirements (Fixed latency) is 10 cycles from the
command at the pins to the first beat of the resulting DRAM write or link
message, with no bank conflict. The testbench's workload run (seed 1)
measures every lone command, but its lone writes all reach their bank on the
early phase. The netlist latency check of the own sign-off checks issues lone
single-beat commands on both phases, and on the synthesized netlist of commit
a66e2cc the late phase added one cycle to each kind. The table gives the
largest figure of each. Both remote paths meet the limit with no cycle to
spare, so a register added on any remote path must be paid for by a cycle
taken out elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Command
     - Event at the pins
     - Bench, 1 beat
     - Bench, 16 beats
     - Netlist, both phases
   * - Local write
     - First W beat
     - 8
     - 8
     - 9
   * - Local read
     - AR
     - 9
     - 9
     - 9
   * - Remote write
     - WR_FWD header
     - 9
     - 9
     - 10
   * - Remote read
     - RD_REQ header
     - 10
     - 10
     - 10

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Definition
   * - core_clk
     - Port core_clk, west edge
     - 1.111 ns
     - Primary clock. Uncertainty 30 ps for setup and 8 ps for hold.
   * - cfg_clk
     - ICGx1 in u_clock_reset/u_cfg_clock_gate
     - 2.222 ns
     - Generated clock on the gate's output, edges 1, 2 and 5 of core_clk

cfg_clk is produced by an integrated clock gate on core_clk whose enable
register toggles every cycle. Its rising edges coincide with every other
rising edge of core_clk, and its high phase lasts half a core_clk period, as
the edges 1, 2 and 5 state. During rst_n the phase register is held low and
the gate is held open, so cfg_clk rises at every core_clk edge and clears the
AXI4-Lite front. Only the reset values matter during that time, so the
generated clock's definition, which describes normal operation, is not
affected. csr_aresetn alone leaves the divider running. When rst_n ends, the
divider restarts from a fixed phase, so that the phase is known in four-state
simulation. The restart can lengthen one cfg_clk period to three core_clk
cycles but never shortens one.

The output csr_phase is a core_clk register that is high in the core_clk
cycle that ends with a rising edge of cfg_clk. An AXI4-Lite master on core_clk
uses it to find the edges at which it may sample and drive the csr ports.

Paths between core_clk and cfg_clk are synchronous and are timed without
exceptions. In either direction the worst case is one core_clk period. A
one-cycle core_clk pulse into the cfg_clk logic must be held until a cfg_clk
edge has taken it.

Port budgets
~~~~~~~~~~~~

The input and output delays outside the block are shares of the delay's own
clock period, as the Muskie-OTE requirements (I/O budgets) state. Every input
and output is registered at the pins, so the share left inside is one
pin-to-register path of wire and buffers, less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 24 30

   * - Ports
     - Clock
     - Share
     - Outside the block
     - Left inside (less 30 ps)
   * - ``host_*``
     - core_clk
     - 40%
     - 444 ps
     - 637 ps
   * - ``link_*``
     - core_clk
     - 45%
     - 500 ps
     - 581 ps
   * - ``dram_*``
     - core_clk
     - 50%
     - 556 ps
     - 525 ps
   * - ``csr_*``
     - cfg_clk
     - 55%
     - 1,222 ps
     - 970 ps
   * - csr_phase
     - core_clk
     - 55%
     - 611 ps
     - 470 ps

csr_phase is launched by core_clk and is sampled by the master at every
core_clk edge, so its budget is taken from the core_clk period.

Resets
------

rst_n resets the whole block, the registers and counters included. After it
every directory entry is INVALID and CTRL is zero, and the host port, the link
receiver and the DRAM port stay closed until CTRL.ENABLE is set. csr_aresetn
resets only the AXI4-Lite interface. It drops a transfer in progress and keeps
every register's value, while host traffic, transfers, counters and csr_irq
carry on. Both resets are asynchronous at the pins and are synchronized by
two-stage synchronizers (ote_sync) into synchronous resets, because no ASAP7
scan flop has an asynchronous reset. Both synchronizers run on core_clk. The
reset of the AXI4-Lite front is the OR of the two synchronized resets, and the
cfg_clk registers of the front take it as a synchronous input, because
cfg_clk is core_clk gated. The synchronized rst_n is registered once more for
each unit (ote_clock_reset, unit_reset), and every unit reads only its own
copy, so that no single register drives the reset of the whole die. The copies
cost the core logic one cycle of reset latency.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid outputs of each port are registers that the port's own synchronized
reset clears, so a port closes at the same edge at which its logic enters
reset. The Interface specification (Reset and initialization) lists the port
states.

The edges below are core_clk rising edges, and edge 1 is the first edge at
which the reset pin is low. The synchronizer output is asserted after edge 2,
or after edge 3 when the first stage resolves late at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Cleared at edge
     - With a late first stage
   * - core_clk logic (rst_n)
     - 4
     - 5
   * - AXI4-Lite front (rst_n or csr_aresetn)
     - 3 or 4, the first cfg_clk edge after edge 2
     - 4 or 5

csr_awready, csr_wready, csr_arready, csr_bvalid and csr_rvalid are therefore
low after edge 4 at the latest, and a master sees them low at every edge from
edge 5 (edge 6 with a late first stage) for as long as the reset lasts. A
handshake that the master sees at edge 3 or 4 may be dropped. The release takes the same steps.
Edge 1 is then the first edge at which the pin is high, and the front leaves
reset at the first cfg_clk edge after edge 2, so the ready outputs are still
low at edges 1 and 2 of the release.

The minimum low times are 16 core_clk cycles for rst_n and 8 core_clk cycles
for csr_aresetn, with core_clk running. A reset must hold its synchronizer's
output asserted for at least one edge at every register that it clears. The
synchronizer output is asserted for the pin's low time, less one cycle when
the first stage resolves late at the assertion and on time at the release.
Eight core_clk cycles of csr_aresetn therefore assert the front's reset for at
least 7 consecutive core_clk edges, of which at least 3 are cfg_clk edges.
Sixteen core_clk cycles of rst_n hold the core logic in reset for at least 15
core_clk edges and the AXI4-Lite front for at least 7 cfg_clk edges. The
core logic leaves reset one edge after the AXI4-Lite front, so a CSR write
that the front accepts at its first edge after the release still finds the
core registers out of reset, because its write strobe comes at least three
edges later. Both
lengths carry a margin over the single edge that a register needs, for the
registered fan-out of the reset across the block. The testbench must apply
each reset at exactly its minimum length, alone and together.

A reset of one controller alone leaves its partner running. The partner's
WR_FWD and RD_REQ messages towards the reset controller are never answered,
and its open pull entries and grant contexts wait for messages that were
discarded. The partner's firmware releases what they hold by a write to
PARTNER_RESET (see Timeouts and failures). The answers that the
partner still sends to the reset controller's earlier requests are dropped
by the link reset exchange (see Reset of one controller).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Mode
     - scan_en
     - core_clk
     - Notes
   * - func
     - 0
     - 1.111 ns
     - Main mode. cfg_clk is the generated clock above.
   * - shift
     - 1
     - 10 ns
     - Every clock gate is held open, so every register shifts on core_clk.
       cfg_clk carries every core_clk pulse and is defined as core_clk
       divided by one.

Every clock gate, the cfg_clk gate included, has its test enable tied to
scan_en. Scan inserts 16 chains (scan_in[15:0] to scan_out[15:0], west edge),
stitched by location after global placement. Once the clock tree is built the
chains are stitched again from whole groups of flops that share a leaf clock
net, each chain keeping its band of the core, so that a link passes from one
branch of the tree to another only where a group ends. SDFHx1 flops are swapped in by the project's own odb
script, because scan_replace fails on ASAP7. The timing repairs may size them
up to SDFHx4, which has the same pins, because a flop that drives a long net
of many loads was otherwise left at x1 (on trial X11 the worst setup path at
sign-off began at one with 300 ps of slew into 23.5 fF). The synchronous resets need no
control in shift, since the scan multiplexer selects the scan input ahead of
the reset logic.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of standard cells and macros over the core area, and
the Muskie-OTE requirements (Floorplan) fix the outline at RTL freeze from a
starting utilization of 54%. The plan estimated about 9,000 µm² of standard
cells. Synthesis of the frozen RTL gave 23,511 µm², and the 20 macros of
16.72 µm by 84 µm cover 28,090 µm².

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core area at 54%
     - (23,511 + 28,090) / 0.54 = 95,557 µm²
   * - At 2:1
     - 437.2 µm by 218.6 µm
   * - Core, on the site and row grid
     - 437.184 µm by 218.70 µm (95,612 µm², 53.97%)
   * - Die, with a 2.16 µm margin
     - 441.504 µm by 223.02 µm (98,464 µm²)
   * - Logic band above the macro row
     - 218.70 − 84 = 134.7 µm

The width is rounded up to whole sites and the height to whole rows. The
outline stays fixed after freeze, and a later netlist is placed in it at
whatever utilization its area gives, up to the placement density of 70%.
The floorplan check holds the outline to these figures and reports the
utilization of the netlist at hand (55.56% with the forward wait list and
the write queue, commit 92203c2).

Macro row
~~~~~~~~~

All 20 macros stand upright in one row flush with the south core edge. They
form ten pairs whose pin edges face each other across a pin channel, and the
pairs abut back to back. The channels are 10 µm wide, so the row is
20 × 16.72 µm + 10 × 10 µm = 434.4 µm wide and leaves 2.8 µm at the core's
east end. Each buffer lies below the ports that it serves.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Macros
     - Pairs
     - x range (µm)
     - Ports above
   * - Directory banks 0 to 7
     - 4
     - 2.2 to 175.9
     - host
   * - Staging buffer
     - 4
     - 175.9 to 349.6
     - DRAM
   * - Transfer buffer
     - 2
     - 349.6 to 436.5
     - link

The channels carry no cells. Macro pins escape on M4 into the channel and
route north on M5 to M7 over the macros, which obstruct only M1 to M4. Each
macro has 267 signal pins on its channel edge, so a channel takes 534 nets
north. At 3.7 µm, with the corner east of the row kept free, a channel held
about 100 M3, 77 M5 and 58 M7 tracks for them, and the router's markers lay
along the row's north edge. The 66 µm that the row left free at its east end
are shared among the channels instead, which gives each channel 2.7 times
the tracks and leaves no corner for cells to stray into.

Pins
~~~~

The north edge carries the host, DRAM and link ports, which are 1,804 pins in
the port list of muskie_ote (host 582, DRAM 702, link 520). They run west to
east in the order host, DRAM, link, in the order of the port list within each
group and with bits ascending, and alternate between M5 and M7. Each layer
then carries 902 pins at a pitch of 372 µm / 902 = 0.41 µm, which is 8.6 M5
tracks (0.048 µm) or 6.4 M7 tracks (0.064 µm). The Muskie-OTE requirements'
figure of about 1,900 pins would give 0.39 µm. The west edge carries the
AXI4-Lite ports (114 pins), core_clk, rst_n, csr_aresetn, scan_en and the
scan chains (36 pins). core_clk takes the middle slot of the west edge, so
that the clock's trunk runs straight east to the tree's root. The Interface
specification fixes the ports, and the integration notes give the pin order
as handed off.

Every input is taken into a register, and every output leaves a register
directly, apart from host_cmd_ready, which is the AND of two registers. The
output register of a channel takes the next beat from the register behind it
or from the input, so a ready input reaches the load enables of every bit of
its channel (257 for W, 266 for host read data). Input and output budgets are
alike, but after the clock tree an output path starts later by the tree's
insertion delay, while an input path is captured later by it, so the fanout
belongs on the input side. With W taken from a 2:1 multiplexer of two queue
registers, whose select was the read pointer that dram_wready moved, the
dram_wdata outputs missed by 45.1 ps on the route estimate of trial X11
(ninth route pass).

Logic
~~~~~

All logic lies in the 102 µm band above the macro row. The north third of the
core, about 62 µm, holds the port registers and the staging crossbar under the
pins that they serve. The 40 µm between it and the macro row holds the bank
pipelines directly above their macro pairs, the command router and dispatcher
at the centre, the transfer engine east of centre, and the CSR block and the
clock and reset logic at the west edge. SLVT cells may make up at most 28% of
the cells.

Every cell is placed with one site of padding on either side, in global
placement and in every later legalization, so that the router has room to
reach the pins on M1 and M2.

The fence pool is placed as an array before global placement, and held in
place from then on. Each of its 256 rows gets a slot of eight standard rows,
26 µm wide, with its 52 payload registers, its 8 next-pointer registers and
its two clock gates on every other standard row, 16 cells a row, and the
rows between left to the read logic. The 16 rows that share a high read
address bit form a group of 16 slots stacked north, and the 16 groups stand
8 across and 2 high from (204, 94) µm, 208 µm by 70 µm in all. A register
bit stands at the same x in every slot of its group, beside the first level
of the read port's and-or, which the RTL keeps within the group. Left to the
placer, every row's registers lay spread bit by bit along the whole pool,
each row's clock gate drove a tree across it, and the 512 gates stacked on
one spot where global routing overflowed (sixth and seventh route passes).

The dispatcher's read data queue is placed as an array after the pool's,
and held in place from then on. Each of its 32 places gets a slot of six
standard rows with its 266 registers in bit order on every other row, 89 a
row, and the rows between left to the read multiplexer. Bit b stands at the
same x in every slot, so that its write data and the and-or that reads it
run down one column. The 32 slots stand stacked north from (302, 166) µm,
131.6 µm by 51.8 µm, above the east end of the pool against the north edge,
where the placer puts the queue when it is free. Each place's clock gate is
cut into 12 gates of at most 32 registers within about 22 µm, which the
clock tree keeps whole. Left to the placer, each place's registers lay
spread bit by bit over 155 µm by 130 µm of the east third, and the clock
tree cut the 32 gates into 1,720 whose cells crowded that third (fifteenth
route pass). Placed west of the pool, between the pins of host read data
and of DRAM read data, or above the pool's west part, the array pushed the
transfer entries and the dispatcher's control further from the logic that
they meet, and the first repair ended 53 ps and 27 ps further from the
setup target than with the array in the north-east (fifteenth and
sixteenth route passes).

Global placement aims at a density of 0.70, where the padded cells take 58%
of the band's free area, with bins of 3.4 µm by 1.7 µm (128 by 128). The
placer's own bins, sized from the mean cell area, were 0.85 µm by 0.43 µm,
narrower than a padded scan flop, and with them it stalled at an overflow of
0.2, diverged and went back to its snapshot in every run. Cells that the
macros' pins draw over the macro row, where the placer sees no free room and
no force out, are lifted onto the band's lowest row by legalization (about
2,700).

Spare cells are placed after global placement beside every directory bank's
update logic and beside the CSR block, where the ECO adds logic.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Straps over the logic band
   * - M7
     - Straps at 16 µm or less per rail over the macro row, sparser over the
       logic band
   * - M8, M9
     - Straps that stand for the chip grid, M8 at 25 µm or less over the
       macro row. The supply sources lie on M9.

Signals use M1 to M7. The macros draw 20 × 3 mW = 60 mW at full access rate
(the Muskie-OTE requirements' estimate). Over the row's area of
371.4 µm × 84 µm = 0.0312 mm² that is 1.92 W/mm², or 86 mA at 0.70 V. The
macros block M1 to M4, so this current reaches them through M7 alone.

Static IR drop must stay within 3% of the supply on each rail. The sign-off
command judges it at the typical corner unless configured otherwise, where the
PDK's supply is 0.70 V, so the judged budget is 21.0 mV. At the slow corner
the supply is 0.63 V and the same 3% is 18.9 mV. The grid is sized for 18.9
mV, so that the limit holds at either corner. Finding R9 of the Design review
gives about 25 mV at one 0.544 µm M7 strap every 40 µm. The drop along a strap
grows with the current that it collects, which is proportional to the strap
pitch, so the pitch of 16 µm gives about 25 mV × 16 / 40 = 10 mV from M7 at
the same M8 spacing. This is an estimate from that case, not a run. The early
grid analysis at floorplan and the ir check of the first full run replace it.
The drop is judged with sources on M9 at the bump pattern of the grid script,
with pad-sized source areas, never with a source on every strap. Each rail
has a 16 µm bump every 51.2 µm in both directions, the first VDD bump 12.8 µm
from the core's south-west corner. The VSS bumps stand in the same columns,
midway between the VDD bumps in y, and each bump feeds the M9 straps of its
net under its pad.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - VSS bumps (third route pass, ir check)
     - VDD drop
     - VSS drop
     - Worst VSS point
   * - midway in x and y
     - 1.93% (13.5 mV)
     - 3.38% (23.7 mV)
     - west directory macro
   * - midway in y, VDD columns
     - 1.93% (13.5 mV)
     - 2.86% (20.0 mV)
     - staging macros, bank 2

With the VSS bumps midway in x as well, the west column of macros lay 38 µm
from the nearest VSS bump.

Macro clock
~~~~~~~~~~~

The macros need 50 ps of hold at their inputs, or 58 ps with the hold
uncertainty, while their read and write paths have several hundred
picoseconds of setup slack. Their clock pins are therefore taken from an early
branch of the clock tree. The offset is sized at the fast corner, at least
50 ps there, which is about 90 ps at the slow corner. The rows above the macro
row leave room for one hold buffer on each macro input, which is
20 × 138 = 2,760 buffers (8 address, 128 write data, write enable and chip
enable on each macro).

The lead is budgeted at both corners. The macros' mean clock arrival must
lead that of the registers of the units beside the row by 58 ps at least at
the fast corner (the 50 ps hold and the 8 ps hold uncertainty), and by
120 ps at most at the slow corner. The tree's buffers are about 1.85 times
slower at the slow corner than at the fast one, while the macros' typical
view does not change, so a lead sized at the fast corner alone grows at the
slow one. On trial X6 the lead was 77 ps fast and 143 ps slow. On trial X8,
with the branch hung on the clock pin's own net, it was 80 ps fast and 206 ps
slow, and the staging macros' address paths missed setup by 130 ps after the
tree's repair.

The branch is a root buffer above the middle of the row, a buffer at each
quarter point and a buffer above each pin channel. The tree stage builds it
and hangs it from the clock pin. A stage of its own then hangs the branch
from the point of the register tree, or of the repeaters between the clock
pin and the tree's first buffer, whose offsets fall within the budget. Only
points ahead of every clock gate and within 150 µm of the branch root
qualify. Each round reads the fast corner in the stage's session and the
slow corner in a session of its own on a copy of the database, predicts
every other point's offsets from its arrival and the branch's own delay at
each corner, and hangs the branch from the point that the prediction puts
nearest the budget. The points come in steps of about 28 ps at the fast
corner, so a lead still outside the budget is trimmed by a weaker root
buffer (BUFx10, BUFx8, BUFx6f, then BUFx4), each read again at both
corners. On X9's tree the nearest point left 66.7 ps and 125.0 ps, and a
BUFx8 root 63.3 ps and 115.1 ps. The branch's buffers are SLVT, like the
register tree's. On the tree described below, the trunk's last repeater ahead
of the root gives 70.6 ps and 111.5 ps with the BUFx12 root, while LVT
buffers there left 57.2 ps at the fast corner. A fresh session is needed for each corner because the
tree stage's own reading of the offset was up to 90 ps above what any later
session read on the same database.

Clock tree
~~~~~~~~~~

core_clk enters at the middle of the west edge, and a BUFx12 beside the pin
drives the trunk, repeated every 80 µm at most, east to the root at the
centre of the registers. The tree
builder builds the tree for the registers alone, gated or not, with SLVT
buffers (BUFx4, BUFx8 and BUFx12, a BUFx12 at the root), a buffer at least
every 50 µm, and leaf clusters of 20 registers within 60 µm. The wires are
estimated on M5 and take no non-default rule. The macros hang on their own
early branch (Macro clock above).

The clock gates are then put back. Each gate takes its clock from the net
that feeds the leaf buffers of its registers and drives them directly, so a
gated register sees a gate where a free one sees a leaf buffer, and no delay
buffer balances the two. A gate whose registers spread over more than 40 µm
is cloned for each such net, with the same enable and test enable, and a
group of more than 32 registers is split by leaf. A gate whose registers lie
within 40 µm is kept whole, or, with more than 32 registers, cut into runs
of equal size in order of rows and of x along a row, each under the net
that feeds most of its registers. Each gate is an SLVT ICG
sized by the registers that it drives. An ICGx5 drives at most 32, because
on trial X11 the 19 gates over the clock slew limit at TT were ICGx5 gates
with 38 to 48 registers, or one 64 µm from its registers:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - Gate
   * - 1 to 2
     - ICGx1
   * - 3 to 6
     - ICGx2
   * - 7 to 14
     - ICGx3
   * - 15 to 28
     - ICGx4
   * - 29 to 32
     - ICGx5

Leaf buffers left without registers are removed, and a net that then feeds
more than 12 gates and leaf buffers is split among copies of its driver. The
cfg_clk divider gate is defined as the generated clock's source, so it is
never cloned. It hangs two levels above its nearest leaf buffers, and its
own registers take a leaf buffer, because the registers behind its four
nested gates pass two gates. The nested gates move to the centre of their
registers. On X9's placement the stage keeps 1,516 gates
and adds 2,238 clones.

The tree should give the registers an insertion delay under 350 ps at the
slow corner at its 95th percentile, and keep the mean arrivals of its
branches within 40 ps of each other. A branch is the set of registers behind
one clock gate, or the free registers below one parent of a leaf driver. The
5% derate on either side of a hold check costs 5% of the insertion that two
registers do not share, so 350 ps bounds that cost at about 35 ps, and 40 ps
of branch spread leaves room within the 55.6 ps port skew limit for the
leaves. make clock-tree (scripts/clock_tree.tcl) measures both at each
corner, one session a corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree, slow corner
     - Insertion, 95th percentile
     - Branch spread
     - Deepest path
     - Port registers' spread
   * - Trial X6, after the hold stage
     - 777.2 ps
     - 262.6 ps
     - 22 buffers
     - 212.6 ps
   * - Trial X8, after the macro branch
     - 796.4 ps
     - 252.2 ps
     - 21 buffers
     - 142.3 ps
   * - Trial X9, after the hold stage
     - 707.7 ps
     - 242.5 ps
     - 21 buffers
     - 129.8 ps
   * - X9's placement, second tree (T6), after the hold stage
     - 461.3 ps
     - 60.5 ps
     - 11 buffers
     - 32.9 ps

Neither target is met. Of the 461 ps, the trunk takes about 180 ps to the
root and the tree's seven levels below it about 250 ps. The deepest paths
are set by distance, since each register's path runs from the pin to the
centre and on across half the band, about 500 µm of M5 at 0.5 to 0.7 ps/µm.
On X9's tree five repeaters carried the clock from the pin in the band's
north-west corner to the root, and the tree builder added ten delay buffers
on the deepest path to balance the clock gates' own trees against the free
registers. The branch spread is set by a few gates: the divider's nested
gates, whose registers pass two gates (475.5 ps), and clones that drive one
or two registers (415.0 ps), while the middle 90% of the branches lie
within 31 ps.

The gates are clocked one stage ahead of their registers, so an enable
register launches about as late as on the other paths of its branch. Setup
is repaired after the tree. Hold is mended by a delay buffer in each failing
input's own net wherever its setup slack covers the buffer, and inputs
without that room go to the ECO. The scan chains are stitched again after
the tree (Modes above) so that few links pass between branches.

Routing
~~~~~~~

Signals are routed on M2 to M7 and clock nets on M4 to M7. Global routing
keeps a quarter of the tracks on M2 and M3 in reserve for pin access and
detailed routing, 15% on M5 and 10% on M4, M6 and M7. Placed by the
global placer, the fence pool's rows needed most of the horizontal tracks
over the pool for their clock gates' trees, where the stock 25% on every
layer left them one track short. Placed as an array, the pool leaves the
global route with no overflow and no cell over capacity (eighth route
pass, 3.05 m of wire).

Before the first repair after global placement every net of more than 64
loads, the scan enable among them, gets a buffer for each square of its
loads, so that no net of thousands of loads is buffered along one Steiner
tree. The scan enable's squares are 8 µm. Those of other nets start at
20 µm and double, up to 80 µm, until a buffer has 16 loads on average: at
20 µm most trees gave each buffer 6 loads (fifteenth route pass); repaired alone, the scan enable had become a chain of BUFx24 buffers
across the fence pool (seventh route pass). Nets are longer once routed than
the placement estimate makes them, so slew, capacitance and setup are
repaired on the router's estimate, and the scan enable's net with its case
analysis lifted. Every instance on a clock net is
held in place while the repair's new cells are legalized, because a clock
net with a moved pin is routed again incrementally through the crowded pool,
and one pool row's leaf net came back at five times its span. A route whose
congestion report still lists cells over capacity after the router's
iterations is not repaired there, even with no overflow left on the layers,
since each repeater would be routed again over the whole grid (over an hour
for the first repair of the sixth route pass, and no repeater in 8 minutes
on the seventh pass's route with five such cells); it goes to the hold stage
as it is. Hold is then
read at each corner in a session of its own and mended by delay buffers in
series at each failing input, as far as the input's setup room at the slow
corner allows, and drivers of nets over the slew limit are upsized. An
output port below the hold margin is mended at the input of its port
buffer. The same steps run
again on extracted parasitics after detailed routing, as the ECO stage,
which routes the changed nets once more. Hold is read with the functional
constraints and the scan enable free, which times the scan inputs too,
because with the enable held at 1 OpenSTA passes no clock through the clock
gates.

Sign-off targets
----------------

The locked targets are the specification's limits, held in
signoff/muskie_ote.limits.toml. The command's own bars (coverage, mutants,
derates, clock slew) apply as shipped.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - core_clk, func
     - 1.111 ns, at the SS (0.63 V), TT (0.70 V) and FF (0.77 V) corners
       with 5% OCV
   * - cfg_clk, func
     - 2.222 ns
   * - Every clock, shift
     - 10 ns
   * - Clock uncertainty
     - 8 ps hold, 30 ps setup
   * - Port budgets
     - host 40%, link 45%, DRAM 50%, csr 55% of the delay's clock
   * - Port drive and load
     - BUFx4_ASAP7_75t_R, 5 fF
   * - Cells
     - 310,000 at most (twice the planned 155,000)
   * - Die area
     - 98,465 µm² at most (the outline frozen at RTL freeze)
   * - Static IR drop
     - 3% per rail
   * - Routing
     - Signals up to M7, supplies up to M9
   * - Macro power
     - 3 mW per fakeram_256x128
   * - bench_host_cmd_rate_pct
     - 100 at least
   * - bench_bank_rmw_rate_pct
     - 100 at least
   * - bench_port_beat_rate_pct
     - 100 at least
   * - bench_max_cmd_latency_cycles
     - 10 at most
   * - SLVT share (own script)
     - 28% of cells at most
   * - Utilization (own script)
     - 54% at RTL freeze
   * - Lone-command latency and host command rate on the layout netlist
       (own script)
     - 10 cycles at most, one command a cycle across banks

The testbench prints the figures host_cmd_rate_pct, bank_rmw_rate_pct,
port_beat_rate_pct and cmd_latency_cycles, which the command reports with the
prefix ``bench_``. Its workload run streams commands and data at the stated
rates and gives the activity for power.

Protocol models
---------------

The ownership protocol and the bank pipeline are model-checked in Murphi
(rumur) before their RTL is written, and ``make model`` runs the models outside
CI. The models, their sizes, what they leave out and what they found are
described in Protocol models.

A third configuration of the message model resets one controller alone, with
messages in flight both ways, and reuses its tags and extents afterwards. It
checks that no answer to a request from before the reset is taken after it,
that the context credits stay within their maximum and that both directories
agree. With the link reset exchange it finds no error (6,304,789 states in
210 s on 2 threads). Without the drop after rst_n a WR_ACK from before the
reset is taken after it, and with LINK_RESET_ACK sent at once a new WR_FWD
meets the grant context of a REQ from before the reset. Its writing decided
three points. The partner sends LINK_RESET_ACK only after the CTX_CREDIT of
every grant context that the earlier REQs opened, not only after WR_ACK and
RD_DATA, because the reset side's credits must not count them. The reset
side's firmware copies an entry that is RELEASING towards it only after the
partner's invalidate has completed, because the model otherwise read stale
data from the backing store. PARTNER_RESET stays with firmware, because it
must act before the reset controller is enabled, which is before LINK_RESET
can arrive. To finish within five minutes the configuration lets only the
reset controller pull and gives the partner's host one operation. It leaves
out the partner's requests between the reset and PARTNER_RESET, and a grant
context's forwarding during the reset. A read that such forwarding sends
after PARTNER_RESET is lost and keeps its read slot, which remains open.

RTL freeze
----------

RTL freeze was declared at commit 210fa34, with TRACKER_ENTRIES at 24. Its
synthesis gave 154,972 standard cells (40,964 flip-flops) of 23,511 µm² and
20 macros of 28,090 µm², areas taken from the cells' layout views. The
outline that follows at 54% and 2:1 is given in Floorplan, with a core of
437.184 µm by 218.70 µm and a die of 441.504 µm by 223.02 µm, the long edge
north. Coverage runs in CI from freeze on.

Every later change of the RTL gives its reason from a report, a review
finding or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change
     - Reason
   * - 8a22a65
     - The action stage's destination pushes (a3_take), its pool pop (a3_pop)
       and the fence pool's read address are registers of their own, loaded
       a cycle ahead with the same cycle behaviour
     - Placed timing of 210fa34: the worst path (-314 ps) ran from
       u_xfer.a3_valid through the pool's read address select and 256-way
       read into the request skid
   * - a66e2cc
     - The fence pool searches its free map as it will be after the
       cycle's pick and release, so a group of 16 gives a node every cycle
     - Failing test: with 230 host operations fenced, partner requests
       arriving every other cycle were answered with err while pointers
       were still free (Fences and release order allows err only when none
       is left)
   * - 3ebc756
     - The link port sends LINK_RESET first after rst_n and drops every
       response until LINK_RESET_ACK, and answers a partner's LINK_RESET
       only once every earlier request has its answer, holding the later
       requests until then. The engine reports REQs that end without a
       context credit (requests_refused)
     - Review finding T10: a controller reset alone while its partner runs
       could take answers to its earlier requests under reused tags and
       extents, and CTX_CREDIT of its earlier grant contexts could raise its
       context credits above TRACKER_ENTRIES
   * - 7833702
     - The fence pool's read and-or is split at the 16 rows that share a
       high address bit, and the 16 group results are kept (group_payload,
       group_next), with the same cycle behaviour
     - Congestion and clock reports of the sixth and seventh route passes:
       synthesis paired rows of different groups in the and-or's first
       level (rows 0 and 56, 100 and 228), so a row's registers could not
       share a place, and placed as an array the pool's wire length rose
       from 1.72 to 2.64 m at an overflow of 0.33 (trial X7)
   * - 0d62a5c
     - The dispatcher keeps write decisions that the DRAM master cannot
       take in a write queue of 12 places, and the router admits an
       operation that can become a DRAM write into a bank queue only with
       one of 12 write credits (Write queue and credits)
     - Review finding T14 and the failing run dram_latency: with write
       responses 40 cycles after W and out of age order, a bank's write
       decision waited for a write table entry that only the OP_WRITE_DONE
       queued behind it could free, and 52 host commands never completed
   * - 7b63132
     - A WR_FWD decision without a free forward entry joins a second wait
       list in the fence pool and asks for its staging data as it leaves,
       and a REQ waits for both wait lists. Released and passed writes take
       their write credit in the engine ahead of its bank port, and a fence
       handed back to the bank keeps its credit. The pool's nodes grow from
       42 to 52 payload bits (2,560 flip-flops), which the pool array's
       slots take at 26 µm
     - Review findings T15 and T16: two controllers that forward writes to
       each other's extents each held a WR_FWD decision in the lane at
       FWD_LIMIT, with the bank that the other's WR_FWDs needed, and a
       fenced write handed back without a credit held the engine's only
       bank port while the bank that it needed filled
   * - 3a8e6c5
     - W and host read data leave a skid buffer whose output register is
       loaded in front of the pins, in place of a two-place queue read
       through a 2:1 multiplexer. The AXI ids and lengths, wlast and the
       host port's tags, last and err are cleared in their registers while
       nothing is offered. The cycles at the pins are unchanged
     - Route estimate of trial X11 (ninth route pass): the worst endpoints
       were the dram_wdata outputs at -45.1 ps, where the W queue's read
       pointer fanned out through five buffers to the multiplexer's select
   * - 6e4f385
     - The head, tail and freshness logic of the engine's two wait lists
       is one module (ote_xfer_wait_list), instantiated for each list, with
       the same cycle behaviour
     - Duplicates report against commit fafb8d9 (pair D6): the forward
       wait list repeated the read wait list's logic line for line
   * - 5350599
     - A fence decision that finds no open entry while the reissue register
       or the reissue list is taken joins the reissue list, a third list in
       the fence pool, whose head moves into the register when it is free.
       A partner operation that finds no pointer there is answered with err
     - Review finding T16 and run reissue_loop: two extents written
       RELEASING in different banks filled the engine's bank port with
       handed-back writes of one bank while the decision lane waited for
       the reissue register with a fence of the other, and 14 writes were
       never answered
   * - da2c4d6
     - A grant context opened by a REQ takes no fence while the bank has
       not granted its OP_PART_REQ (ungranted in ote_xfer_entry). Such a
       fence is handed back through the reissue register or list, a
       partner WR_FWD or RD_REQ is passed to the bank, and a refused
       context closes with a released OP_CLOSE, which ote_dir_bank accepts
       without writing the entry. A fence decision that goes straight to
       the reissue register no longer waits for a pointer
     - Review finding T19 and own check reissue-order: a write fenced in a
       refused grant context reached DRAM before an earlier write of the
       same beat in the reissue list, and the context's close set the
       extent that firmware had written RELEASING to STABLE (stale write 17
       at beat 0090005)
   * - 6575888
     - HOST_COMMAND_LIMIT is 224 in place of 240, and a host operation takes
       a fence pointer whenever the pool offers one (d2_host_room), no longer
       only while the free count shows more than 17
     - Review finding T18 and own check pool-count: parked partner requests
       took pointers from the count that host operations relied on, and a
       host fence that waited for a pointer closed a loop through the
       reissue list, bank 2's queue and the engine route, after which no
       host command was answered (cycle 2,927, 240 outstanding)
   * - fb3fab9
     - A DRAM read decision that finds the dispatcher's read queue taken,
       and every DRAM read decided while any is held, goes to the engine,
       which keeps it in one of two DRAM read wait lists in the fence pool
       (the partner's reads first) and hands it back through held_read. A
       host read answered with err that finds the error queue full takes
       the same way. The pool marks these nodes and compares their extents
       for the read-busy query in groups of 16
     - Runs at the ports with host_rdata_ready held low and the read table
       full: a bank's read decision waited in its decision register, so a
       partner pull of another extent of the bank got no GNT in 4,000
       cycles, a WR_FWD got no WR_ACK and dram_bready stayed low
   * - e3543f3
     - Host write responses wait for host_wresp_ready in a response store
       of 224 places in the dispatcher, so a completion no longer does
     - Runs at the ports with host_wresp_ready held low: the write table
       filled with host writes whose completions waited for the host, so
       the invalidate command of a pull and the partner's writes waited as
       well, and dram_bready stayed low
   * - a0d9357
     - A granted context polls the write-busy query (write queue and write
       table) before GNT, in place of the in-flight count, and DO_GRANT_WAIT
       and DO_DRAINED are gone. The invalidate command waits while the
       write queue holds a write of its extent
     - Runs at the ports with an uncorrectable entry rewritten through
       DIR_CMD 2 with count 0: GNT left while writes of the extent were
       unanswered or queued, and a queued write followed the invalidate
       command on AW
   * - ae97ca3
     - A host write response that the host does not take at once is parked
       in a response list in the fence pool, in place of the response store
     - Mapping of the dispatcher alone to the ASAP7 RVT library: the store
       took about 5,300 cells for room that the fence pool already reserves
   * - eeec673
     - A pull's REQ waits only while a wait list holds an RD_REQ or WR_FWD
       of its own extent. The pool marks wait-list nodes and compares their
       extents with a key in registered groups of 16
     - Runs at the ports with every read slot held and host_rdata_ready
       low: a pull's REQ waited for the whole read wait list, so it never
       left and the writes fenced behind it waited for the host
   * - 36ff3f9
     - A failed pull entry or grant context holds its extent at the bank
       (fence_hold) from the failure until the bank decides its close, so
       operations decided after a rewrite join the tail of the failed list
     - Runs at the ports: a write decided after firmware rewrote a failed
       transfer's entry reached DRAM ahead of the fenced writes released by
       XFER_RESOLVE, and the line kept the older data
   * - ba1ed63
     - XFER_FAILED names the failed, unresolved transfer that failed last,
       and after XFER_RESOLVE of it the next one, bit 31 set while any is
       left
     - Runs at the ports: with four failures at once the register named
       only the last, so the documented firmware handling left three
       transfers failed and their writes unanswered
   * - b00ed0b
     - A partner request parked in a grant context is judged when it is
       released, not counted when parked
     - Runs at the ports: requests parked at a grant context that had
       failed and was resolved were served and still counted in
       CNT_PROTOCOL_ERRORS, an RD_REQ twice
   * - df50b6b
     - A request that reached its deadline keeps the timeout's error
       completion when its answer arrives late, and the answer is discarded
     - Runs at the ports with REQUEST_TIMEOUT 1 to 4 and a slow host read
       path: late RD_DATA reached the host without error while
       CNT_TIMEOUTS and IRQ_STATUS bit 3 counted a timeout
   * - 512c727
     - The link port reports each request header as it leaves, and
       PARTNER_RESET completes with err and frees every request whose header
       has left, whatever its deadline, while a request not yet sent keeps
       its slot or entry and its tag
     - Runs at the ports with the partner reset alone: a waiting RD_REQ
       left after PARTNER_RESET under a tag that a new read had taken, so
       the new read got the old data, and requests still waiting at
       PARTNER_RESET kept their slots until rst_n
   * - 37d21ff
     - The action that sends a REQ, INV or GNT clears the entry's timer
     - Runs at the ports: a grant context opened at a handoff or at
       XFER_RESOLVE failed 12 cycles after its GNT on the old timer, also
       with GRANT_TIMEOUT 0, and a pull whose GNT came near the deadline
       committed and failed
   * - 42d8109
     - Every REQ returns one CTX_CREDIT, a REQ that the owner refuses or
       drops included, and the link port's requests_refused term is gone
     - Runs at the ports: a REQ refused on an uncorrectable entry returned
       no credit, so the partner lost one for good at each
   * - b3177d3
     - Host read beats from DRAM wait in a 32-beat read data queue in the
       dispatcher, which reserves room for every beat of a host read as the
       read enters its read queue, and the engine takes a host read from its
       DRAM read wait list only while host_read_room reports room for it
       (Host read data)
     - Run port_rules with host_rdata_ready held low behind 40 reads of an
       owned extent: the DRAM master took R beats in DRAM's order, so a
       partner's RD_REQ of another extent got no RD_DATA in 4,000 cycles,
       and an invalidate waited for reads that drained only as the host took
       read data
   * - 8a629b0
     - A pull's REQ waits only for WR_FWDs of its extent, and a grant's
       read-busy poll leaves out host reads of its extent in the host's
       DRAM read wait list. Both searches flag such reads, one bit per pool
       node, and a flagged read leaves its list for the reissue register to
       be decided again by its bank. CNT_READS_REMOTE counts a host read as
       its RD_REQ is made
     - Runs at the ports with host_rdata_ready held low: remote reads of an
       extent that waited for read slots held its REQ, and host reads of an
       extent granted to the partner that waited in the host's DRAM read
       wait list held its invalidate, so writes fenced behind either waited
       for the host
   * - 6406a36
     - The link port holds request messages from a PARTNER_RESET write until
       the partner's LINK_RESET arrives (requests_held), and takes none from
       the engine meanwhile
     - Run port_rules with the partner reset alone and PARTNER_RESET written
       while it was still in reset: WR_FWDs and RD_REQs that took the entries
       freed by the write left at once and were discarded by the link layer,
       so their commands were never answered at REQUEST_TIMEOUT 0 and kept
       their entries and slots after their timeout otherwise
   * - 7c229aa
     - Each request table ends a request whose header started in the cycle of
       the partner_reset pulse, from a registered copy of the pulse
     - The same reading of the hold: such a header was reported sent a cycle
       after the pulse and kept its entry or slot for good
   * - eefb19a
     - The fence pool's read address select takes the action pop decoded in
       each entry, and the wait lists append and pop on the decision lane's
       fire without its fence term
     - Placement of the mended RTL (trial X15): -75.38 ps at the slow corner,
       worst at u_xfer.pool_read_high[0]
   * - d08b3e1
     - While tx_requests_held is set, remote reads and WR_FWDs join their wait
       lists and the lists release none. A flagged host read that leaves the
       host's DRAM read wait list also takes back its count of large reads
       in the dispatcher
     - Reading of the merged changes: a remote read or WR_FWD sent straight
       to the request queue during the hold stopped the decision lane once
       the queue was full, and a flagged 16-beat read left the read data
       queue's room judged for 16 beats for good
   * - 084e73d
     - The fence pool's flag_any is the OR of the flag registers, registered,
       together with a registered copy of the searches whose flag was raised,
       so it is never low while a node is flagged and may stay high for a
       cycle after the last release
     - Placement of 7ddde45 (trial X17): the repair's timing step began at
       -721.9 ps, worst at flag_any, the OR of the 256 next-state flags at
       the end of the search compare
   * - 3432c8c, fe3abf0
     - Host reads are issued without room in the read data queue. The DRAM
       master keeps a burst at its first beat when dram_rdata_space reports
       room for it, and otherwise drops the burst and hands the read back
       to the engine, which issues it again with its room reserved (Host
       read data)
     - Runs with the DRAM model answering late: with room reserved from
       the decision, 16-beat host reads kept one beat a cycle only up to
       10 cycles and single-beat host reads up to 25 cycles from AR
   * - 5fe6fe4
     - At the partner_reset pulse the engine and the link port drop, unsent,
       the REQs and INVs queued for the pull entries that the pulse fails,
       and the context credits leave out credit returns of the pulse's cycle
     - Runs at the ports with the partner reset alone while a pull's REQ
       waited for a request credit: the REQ left after the partner's
       LINK_RESET, was granted, and its grant context waited for an INV
       that never came
