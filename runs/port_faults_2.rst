Port stalls and partner reset, second pass
==========================================

The RTL of commit b55727f, with the mends of the first pass (record
port_faults.rst), was driven through its ports again. Host back-pressure on
read data still held three things that only the host's own reads may wait
for, and PARTNER_RESET still let requests leave towards a partner that could
not receive them:

- a partner's RD_REQ whose RD_DATA waited behind host read beats on R, which
  the DRAM master takes in DRAM's order;
- a grant whose invalidate waited for host reads of its extent, decided
  before it, that drained only as the host took read data;
- a pull whose REQ waited for remote reads of its extent in the wait list of
  remote reads, which leave only as read slots free, again as the host takes
  read data;
- requests kept at a PARTNER_RESET write, or decided after it, which left at
  once while the partner was still in reset and were discarded by the link
  layer, never answered at REQUEST_TIMEOUT 0 and holding their WR_FWD entry
  or read slot after their timeout otherwise.

Checks
------

Four cases were added to run port_rules from the issue's inputs, each
selectable with ``+test=port_rules +case=NAME``: stall_partner_read (40
16-beat host reads with host_rdata_ready low, then partner RD_REQs of 1, 16
and 9 beats to other extents, each answered within 200 cycles), stall_grant
(1 or 40 16-beat reads, then a partner pull and a host write fenced behind
it, by a host that takes read data only after its write completes),
stall_pull (32 two-beat remote reads holding the read slots, 1 or 4 reads of
another extent waiting, and writes that start a pull of it) and
partner_reset_hold (8 WR_FWDs or 24 RD_REQs at the partner and 2 to 6 more
waiting, the partner reset alone, PARTNER_RESET 100 to 300 cycles later
while it is still down, at REQUEST_TIMEOUT 0, 2 and 3).

Results
-------

The figures come from the Verilator bench of the sign-off configuration
(12 runs).

======================================  ==========================================
Tree                                    Run port_rules
======================================  ==========================================
b55727f (first-pass mends)              17 new failures and read_stall_partner_read
mended RTL, 3daae45                     every stall and hold check passes;
                                        timeouts_irq_agree fails on a bench fault
                                        (below)
mended RTL, bench fixed, 704e99b        every check passes (84,163 held)
======================================  ==========================================

On b55727f the failing lines included::

  ERROR cycle 33285: partner_reset_hold_writes_answered: 5 of 13 host commands unanswered 1000 cycles after the partner's return ... REQUEST_TIMEOUT 0
  ERROR cycle 39287: read_slots_partner_reset_hold_reads: 21 RD_REQ outstanding at once ... REQUEST_TIMEOUT 2, 24 read slots
  ERROR cycle 52886: stall_partner_read: the partner's 1-beat RD_REQ of owned extent 7010 (bank 2) got no RD_DATA within 200 cycles ... (31 cycles without the stall)
  ERROR cycle 54974: stall_grant_transfer / stall_grant_write: extent 7102, 1 read
  ERROR cycle 58685: stall_pull_req / stall_pull_transfer / stall_pull_write: extent 7203, 1 read waiting

On the mended RTL the same cases read::

  stall_partner_read: 16-beat RD_REQ of extent 7004 answered in 52 cycles, 47 without the stall
  stall_grant: 40 reads of extent 7110, pull closed 97 and write answered 125 cycles after the REQ
  stall_pull: 4 reads of extent 7213 waiting, REQ 33, pull done 77, writes answered 120 cycles after the first write

Mends
-----

Host read beats from DRAM now pass through a read data queue of 32 beats in
the dispatcher (Specification, Host read data). A host read enters the read
queue only with room reserved for all its beats, so the DRAM master takes
every host beat at once and R never waits for host_rdata_ready. A host read
without room goes to the engine's DRAM read wait list, which hands it back
only while the dispatcher reports room. The grant's read-busy poll and the
pull's REQ search now flag the host reads and remote reads of their extent
that wait in the engine's lists instead of waiting for them; a flagged read
is handed back to its bank when it leaves its list and decided again, so it
is fenced, read from DRAM or sent as an RD_REQ as the extent then stands.
From a PARTNER_RESET write until the partner's LINK_RESET the link port
sends no request message, and the engine keeps remote reads and WR_FWDs in
their wait lists meanwhile. The commits are listed in the Specification's
RTL freeze table (b3177d3 to d08b3e1).

Not run or open
---------------

The first full run of the merged tree failed check timeouts_irq_agree in the
second partner_reset_hold case: the bench cleared IRQ_STATUS at the start of
the case but counted timeouts from the PARTNER_RESET write, and the 8
WR_FWDs sent before the partner's reset reach REQUEST_TIMEOUT 3 in between.
On b55727f the waiting requests also timed out after the write, which hid
it. The check now expects the bit when a timeout was judged in either
window. Check requests_held_at_partner_reset counts request headers that
start on link_tx from just before the write until the bench sends the
partner's LINK_RESET. On a scratch copy of the RTL with the hold switched
off it failed in all four cases (5, 2, 6 and 3 headers), and the answered
and capacity checks behind it failed as well; the last cycles of the hold,
after the bench sends the LINK_RESET, are not judged. Neither a formal
proof nor a model covers the flags or the hold.
