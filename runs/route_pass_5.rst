Fifth route pass
================

On the fourth route pass the slow corner fell from -65.6 ps to -401.9 ps
during the repair at global routing, at the flops of fence-pool rows whose
clocks arrived with 811 ps of slew. This pass finds where that came from,
fixes it, and looks at the congestion that lies underneath. Every trial
started from the fourth pass's databases (flow of 839cbcf without -nofsm),
in trees of their own, on 4 threads, and R11C on 12 from global routing on.
The flow of commit ed4ae0d then ran from synthesis (the run R12 below).

Cause
-----

Timed on the first global route alone, before any repair, the row clock was
not late: ::

   787.1 ps arrival, 156.1 ps slew   u_xfer.u_pool.g_row[119].payload_row[1]$_DFF_P_/CLK

and the worst path (-178.3 ps) ran from the pool's read pointer through a
chain of repeaters and a 256-way read into the transfer request skid. The
811 ps appeared only after the repair: each repair step legalizes its new
buffers, which moves flops aside, and the global router then routes every net
with a moved pin again, incrementally, through the pool as it is already
filled. The row's leaf net came back with 89.6 fF of wire for a span of
102 µm, 501 ps through its driver, and with guides on every layer from M1 to
M7.

Fix
---

The global routing stage now locks every instance on a clock net (flops,
clock gates, clock buffers) while the repair's new cells are legalized, so
that no clock net is routed again there. On the fourth pass's tree (run
R11C):

===============================  ==============  ==============
Global routing stage             fourth pass     R11C
===============================  ==============  ==============
Setup, first route (ps)          -178.3          -178.3
Setup after repair (ps)          -401.9          -188.4
TNS after repair (ns)            -91.6           -41.0
Inputs below the hold margin     2,155 / 1,365   1,817 / 1,054
(fast / typical / slow)          / 1,106         / 703
Hold buffers                     3,790           2,477
Inputs left short                250             119
Pins over a limit (clock pins)   218 (42)        185 (4)
Area (µm²)                       61,500          61,399
===============================  ==============  ==============

The worst path after repair is now the pool's read path itself (-188.4 ps,
u_xfer.pool_read_low[5] to the fence entries' heads), with an OR2x2 of the
read select driving 49.5 fF at 203 ps of slew and the OA22 behind it taking
309 ps. The worst clock pin is a pool row's second-level buffer input at
466 ps, on a net that the first route already took round the pool. Timing
is not nearly met, so detailed routing was not started.

The hold stage now also mends output ports. A port below the margin is
buffered at the input of its port buffer, whose slack is the port's: at the
fast corner 135 port-buffer inputs were listed, the worst at -7.2 ps. The
third pass had four to six scan_out ports short of output hold at sign-off.

Congestion
----------

With no overflow iterations (pattern routing alone, 43 s) the router shows
where the demand lies (route_pass_5_pattern_congestion.png, the fourth pass
after its tree's hold stage):

=================================  ==============  ================
Database (fourth pass)             Overflow        Wire (m)
=================================  ==============  ================
after the tree (4_1_cts)           26,399          2.90
after its repair (4_3_cts_repair)  25,034          2.90
after its hold stage (4_4)         66,549          3.21
same, 15 overflow iterations       0               3.36
=================================  ==============  ================

The tree's hold stage multiplies the overflow by 2.7 and adds 310 mm of
wire, through its 13,540 hold buffers (6,847 on D inputs, 3,905 on scan
inputs and 2,669 in series behind others) and the scan chains stitched again
by leaf clock net (319 mm of links). The overflow clusters in one spot of
60 µm by 65 µm over the fence pool, east of the die's centre, which holds
13,146 cells at 74% of its area: 4,248 flops, 520 clock gates (every gate of
the pool's rows), 1,584 BUFx12 and 681 BUFx8 of the clock tree and 1,407
OA33x2 of the pool's read. The tree builder gives each row's 45-flop gate a
tree of its own two levels deep (five buffers, three dummy loads, 82 µm of
wire to the average sink) and each 8-flop gate one of three buffers.

Trials that left the pass unchanged or were not taken:

- the tree builder's cluster diameter (30 µm in place of 60), level
  balancing (obsolete in this version), one clustering level and one static
  level: the pool's gated nets are not clustered (no leaf buffers) and kept
  their two levels;
- global routing with 10% of the nets critical: the same wire to the micron;
- routing the clock nets alone first: 8,525 nets in 45 s with 363 mm of wire,
  but the router cannot then add the signal nets incrementally (it crashed
  in its net update);
- a flat tree under each pool row gate, one BUFx12 for each 24 flops, in
  place of the tree builder's: 2,793 cells gave way to 768 and the pattern
  overflow fell 16% (26,399 to 22,119), but the pool's flops were clocked
  132 ps later with 104 ps of slew, on paths whose setup is the worst.

Flow of commit ed4ae0d from synthesis (R12)
-------------------------------------------

The flow of commit ed4ae0d ran from synthesis (its start values keep the
flops that only ever load a one) in a tree of its own, on 8 threads to
placement and 12 from the tree on, while the sign-off run and the trials
above shared the machine.

==============================  ================  ================
Stage                           fourth pass       R12
==============================  ================  ================
Cells synthesized               155,462           154,238
Placed, slow corner (ps)        +19.6             +20.2
Macro branch, fast (ps)         68.0              74.0
After the tree's repair (ps)    -18.7             -52.8
Hold buffers after the tree     13,540            14,599
After the tree's hold stage     +12.2             -11.3
Global route                    0 overflow,       1,921 overflow
                                8 iterations,     after 15
                                10 min            iterations, 37 min
Wire (m)                        3.36              3.40
Setup, first route (ps)         -178.3            -268.8
==============================  ================  ================

With a thousand more hold buffers after the tree, global routing no longer
cleared its overflow within its bound of 15 iterations. The repair on the
estimate was still running when this record was written, so R12 stops here
and was not routed in detail.

Next
----

- Cut the tree's hold buffers and the restitched scan links, which
  multiply the pattern overflow by 2.7.
- Spread the fence pool's read and its row gates, and give the rows' gated
  nets a shallower tree that keeps their latency.
- Keep the read select nets of the pool off the crowded spot, where the
  first route already detours them.
