Port faults, third pass: requests of failed pulls and the host read rate
=========================================================================

The RTL of commit 7ddde45, with the mends of both earlier passes (records
port_faults.rst and port_faults_2.rst), was driven through its ports again.
Two faults were left:

- a REQ or INV of a pull entry that a PARTNER_RESET write failed, still in
  the engine's request queue or in the link port's two-place queue at the
  write, was held with the other requests and sent after the partner's
  LINK_RESET. The partner granted the REQ, its GNT was dropped here as
  unexpected, and the partner's grant context waited for an INV until
  GRANT_TIMEOUT (for good at GRANT_TIMEOUT 0), one context fewer than the
  context credits counted;
- the 32-beat read data queue held a place for every beat of a host read
  from its decision until the beat left on host_rdata, so at most 32 host
  read beats were in a round trip and the host read rate fell to about
  32 / (L + 22) beats a cycle for 16-beat reads at a DRAM latency of L
  cycles. The documents had lowered the host read figures to 10 and 25
  cycles to match.

Checks
------

Three cases were added to the testbench from the specification, each
selectable with ``+case=NAME``. In run port_rules,
failed_pull_request_dropped follows the fault's input: 24 single-beat host
reads and 4 writes of remote extents spend the 32 request credits, a write
of remote extent 7621 leaves its WR_FWD and the pull's REQ waiting for a
credit, the partner is reset alone and PARTNER_RESET is written 200 cycles
later, firmware resolves the failed pull and the partner returns.
failed_pull_invalidate_dropped does the same with the INV of a granted pull
(extent 7641) waiting for a credit. Both require that no REQ or INV of the
extent leaves from the write until 600 cycles after the partner's
LINK_RESET, that the kept WR_FWD leaves once, that CNT_PROTOCOL_ERRORS does
not move, and that the engine can then open TRACKER_ENTRIES pulls at once.
In run dram, read_rate_latency reads the R and host_rdata rates between the
20% and 80% marks of the beats with the DRAM model answering a fixed L
cycles after AR, and then holds host_rdata_ready low for 1,000 cycles with
120 reads outstanding while host writes, partner RD_REQs, a WR_FWD and a
pull must still be answered.

Results
-------

The figures come from the Verilator bench of the sign-off configuration
(``make function``).

=================================  =====================  =====================
Case                               7ddde45                5fe6fe4
=================================  =====================  =====================
failed_pull_request_dropped        REQ sent 7 cycles      no REQ sent, pull
                                   after the partner's    failed 18 cycles after
                                   LINK_RESET, protocol   the write, 24 REQs at
                                   error + 1              once afterwards
failed_pull_invalidate_dropped     INV sent 3 cycles      no INV sent
                                   after the LINK_RESET
read_rate_latency, 16-beat, L=40   0.516                  1.000
16-beat, L=100                     0.262                  1.000
16-beat, L=480                     0.063                  1.000
1-beat, L=20                       1.000                  1.000
1-beat, L=40 (32 / 44 = 0.727)     0.680                  0.727
stall phase                        passes                 passes, 75 of 120
                                                          reads issued to DRAM
                                                          again
=================================  =====================  =====================

On 7ddde45 the failing lines included::

  ERROR cycle 39256: failed_pull_request_dropped: REQ extent 7621 epoch 0 tag 0 offset 0 beats 1 err 0 credits 0 sent on link_tx 7 cycles after the partner's LINK_RESET reached the engine
  ERROR cycle 41046: failed_pull_invalidate_dropped: INV extent 7641 epoch 1 tag 0 offset 0 beats 1 err 0 credits 0 sent on link_tx 3 cycles after the partner's LINK_RESET reached the engine
  ERROR cycle 6807: read_rate_latency: 200 16-beat host reads, read latency 40 cycles: R at 0.516 and host_rdata at 0.516 beats a cycle between the 20% and 80% marks of the beats, expected 0.980 or more

The stall phase also fails on b55727f, the RTL before the read data queue,
with the partner's RD_REQs unanswered behind host bursts on R.

Mends
-----

At the partner_reset pulse the engine counts the messages in its request
queue and drops each REQ or INV among them as it reaches the head, the
link port flags the REQ and INV places of u_tx_requests and pops them
unsent, and an action in the pulse's cycle or the next pushes no REQ or INV.
The context credits go back to TRACKER_ENTRIES less a pull begun in the
pulse's cycle, and credit returns of that cycle and of refused begins of
failed pulls are not added (commit 5fe6fe4).

Host reads now go to DRAM without a reservation in the read data queue. The
DRAM master looks up each read's kind, size and reservation by dram_rid as
the beat enters its R queue, and at the first beat of a host burst keeps the
burst if the dispatcher's registered room covers it, and drops its beats
otherwise. A dropped read keeps its read table entry until the engine lists
it in the host's DRAM read wait list, so the grant's read-busy query still
sees it, and it leaves the list again only with its room reserved, so it is
dropped at most once for each decision. Once read data has waited four
cycles at host_rdata, new host reads go to the list and none is handed back
(commits 3432c8c and fe3abf0). The host read figures of the Interface
specification (DRAM cache port) and of the Specification (Host read data)
are back at 28 cycles for single-beat reads and about 500 for 16-beat
reads, and read_rate_latency measures them.

Not run or open
---------------

The 16-beat rate at 500 cycles is not in the bench, whose highest point is
480. TRACKER_ENTRIES 48 was tried only for the two failed-pull cases, in a
scratch copy with the top and the reference model set to 48: both fail on
7ddde45 and pass with the mend; the other runs are not ready for 48. That a
host read is dropped at most once for each decision, and that no read is
lost or doubled at the host, rests on the design's argument and on the
scoreboard, which requires every read's beats exactly once at the host; no
proof covers it. The timing of the mended RTL is in record route_pass_14.
