Third route pass
================

The second route pass ended at global routing with 27,525 units of
overflow. This pass takes the same placement and tree (the hold-stage
database of route_pass_2: RTL of a66e2cc, flow of 9b388ee, 8 threads to
placement, 12 from the tree on) through global routing with a new layer
adjustment, repair on the router's estimate, a hold stage ahead of detailed
routing and detailed routing, and then fill, the GDS and the whole sign-off
run. Detailed routing did not converge, so the ECO stage and a routed final
database were not reached. The stages from global routing on ran the flow of
commit 1181a27 by hand in a tree of their own, each reading the database
that the one before wrote. The global routing stage ran in three sessions
from saved databases (the route on 4 threads, the repairs, the scan
enable), in the order of its script; the router's estimate read the same
slack in a fresh session as in the one that routed (-1,194.37 ps on the
second pass's route).

Global routing
--------------

With the platform's stock adjustment of 0.25 on every layer, the second
pass's overflow fell to 8,406 units over 3,203 routing cells, almost all one
track short in the horizontal direction on M4 and M6, over the west half of
the fence pool and the staging buffer's read registers
(route_pass_3_stock_congestion.png). Their capacity was the usual 16 to 24
tracks, so the demand there is that of the pool's register rows: each row
has two clock gates with a tree of its own, and 22% of the nets that the
report names in those cells are the pool's row clocks. Over the whole core
the stock route used 41% of the tracks that it left on M5 and M6 and 22% on
M7, so the adjustment was lowered on the upper layers:

=====================================================  =========  ========  ===========
Layer adjustment (15 extra iterations)                 Overflow   Minutes   Wire (m)
=====================================================  =========  ========  ===========
route_pass_2: M2 0.5, M3 0.3, others 0.25              27,525     95        3.55
stock: 0.25 on M2 to M7                                8,406      75        3.45
M2 0.25, M3 0.25, M4 0.1, M5 0.15, M6 0.1, M7 0.1      0          49        3.21
M2 0.25, M3 0.2, M4 0.05, M5 0.1, M6 0.05, M7 0.05     0          45        3.17
=====================================================  =========  ========  ===========

The second pass's route ran on 12 threads, the stock one on 3 and the
last two on 4. The flow takes the third row, which leaves more tracks in reserve for the
detailed router. M4 then carries 49.6% of its tracks, M6 33.7% and M7 18.9%.

Repair on the router's estimate
-------------------------------

Timed on the router's estimate, the second pass read -1,194 ps: nets taken
round the overflowed cells came out at several times their placed length,
such as a 104 um net driven by an AO21x1 that carried 99.5 fF and 933 ps of
slew. The global routing stage now repairs slew, capacitance and setup on
the estimate, with the router following each change, and then the scan
enable's net with its case analysis lifted, since repair_design passes over
a net under case analysis (496 ps of slew at the pool's clock gates).

==============================  ========  =========  ======================
Step                            WNS (ps)  TNS (ps)   Changes
==============================  ========  =========  ======================
repair_design                   -217.0    -41,226    1,327 buffers, 259
                                                     resized, +0.4% area
repair_timing (worst fifth)     -10.6     -27.6      124 buffers, 1,533
                                                     resized (1,327 to
                                                     another Vt)
after legalization and the      -16.6     -48.9      17 buffers on the scan
router, scan enable repaired                         enable's net
==============================  ========  =========  ======================

Five clock pins of the pool's row trees stayed over the 320 ps slew limit
(worst 345 ps), which repair_design does not touch.

Hold ahead of detailed routing
------------------------------

After the tree, 31 inputs were below zero at the fast corner. On the
router's estimate, with the clock nets routed and 1,327 cells moved to a
faster Vt, 1,977 inputs were below the 5 ps margin at the fast corner (worst
-87 ps), 466 at the typical and 145 at the slow corner (worst -58 ps). The
ECO stage's steps therefore run twice. As 5_1_hold they read each corner in
a session of its own on the router's estimate, buffer each miss with delay
cells in series until their fast-corner delay covers it, within the setup
room at the slow corner, upsize the drivers of nets over their slew limit,
and end with the global route. 2,100 buffers went in, 36 inputs kept part of
their miss for want of setup room, and two clock buffers of the pool's row
trees went from BUFx12 to BUFx24 (area 60,971 um2, 64%).

In the shift mode's constraints the scan enable holds every clock gate's SE
at 1, and OpenSTA then passes no clock through the gates: cfg_clk's
registers read 84 ps of latency against 327 ps at core_clk's, which showed
hold misses of -192 ps that do not exist. The hold steps therefore read the
functional constraints with the scan enable free, which times the scan
inputs with the functional ones.

Detailed routing
----------------

Detailed routing ran on 12 threads from the hold stage's database. Pin
access and track assignment took 25 minutes and the first pass 90 minutes,
at 29 GB, and left 366,031 violations: ::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   9190      0   6637      0   1021      0    318      0
   EOL                  0      0  14839      0   8997      0   6400      0   1540      0    351      0     48
   Metal Spacing      219      0   9295      0  14804      0   6748      0   1536      0    580      0     56
   Recheck             50      0  13852      0   9781      0   3546      0    977      0    293      0     49
   Short                0      2  45482   3620  24357    677  24989    612   6172    165   3087     66    258
   eolKeepOut           0      0  63714      0  29809      0  39963      0   9613      0   2150      0    159

Most of them lie on M2 to M4, where the pins, the cells' own wiring and
the horizontal tracks that the pool's rows need meet. Twenty per cent into
the second pass 344,861 were left, so the router was not converging at a
rate that could finish in the session, and it was stopped. The global
route's reserves of 10% on M4, M6 and M7 and 25% on M2 and M3 were too thin
for a core at 64% with the fence pool's density: global routing reported no
overflow where detailed routing could not place the wires.

A second run of the router on the same database, bounded to two passes so
that it would write its database and violation report, repeated the first
pass exactly (366,031) and was at 274,752 violations 80% into its second
pass when this record was written. At about a quarter fewer a pass, the router
would need many more passes than a session holds.

Final database, GDS and sign-off
--------------------------------

With no detailed route to finish from, the final stage ran on the hold
stage's database: 905,498 fillers in L, R and SL (filler_placement wants a
filler for each implant in the rows), the final netlist and DEF, and the
GDS merged from that DEF (6 minutes together). The whole sign-off run and
the own checks then ran on it, on 4 and 2 threads beside the router.

The own checks all pass on that netlist, and each fails on its bad input:

===============================  ==================================================
Own check                        Result on the final netlist
===============================  ==================================================
scan-shift                       16 chains, 40,949 flops, 128 random bits through
                                 each chain
reset-x                          44 control outputs known in each of 200 cycles
                                 after reset
vt-mix                           4,099 of 195,729 cells SLVT (2.09%)
final-floorplan                  every item passes (utilization 53.96%, outline,
                                 macro row, channels, pin sides and order, layers,
                                 scan chains)
latency                          local write 9, local read 9, remote write 10,
                                 remote read 10 cycles; 400 commands in 400 cycles
===============================  ==================================================

The floorplan check's SLVT share counted fillers (16,206 of 1,101,227
cells); it now leaves fill and decap cells out, as vt-mix does.

The sign-off run took 104 minutes on 4 threads and ended SIGNOFF FAIL. Lock,
design, bench, coverage, goals, mutants, gatesim (every run on both
netlists), equiv, crossings, placement, macros, grid and drc (207 of 1,035
windows) pass, and size stays open. Structure found 52 constant outputs not
listed; with the address, length, strobe and ID bits that the interface
fixes added to the list, a structure run alone on the same database passes.
Rtl finds 525 of 1,006 outputs differing from the RTL over
random cycles, with 1,763 RTL registers unpartnered, although equiv and
gatesim pass; its cause was not found. Routing and lvs find every signal net
open, extraction found no routed net, so parasitics, slack, clocks,
electrical, sdc, constrained, corners, exceptions, power and ir stopped
there, and record has no runs/signoff.csv yet. Timing at sign-off, IR drop
and the ECO stage therefore wait for a routed database.

Bounded detailed route and the whole sign-off run
-------------------------------------------------

For a first full pass the router was then run on the same hold-stage
database for its first pass only (the detailed-routing stage with
-droute_end_iter 0, which the flow now gives as ROUTE_END_ITERATION=0), on 12
threads: pin access took 20 minutes and the pass 68, at 29 GB, and it
repeated the count above exactly (366,031). Its report holds 65,151
markers: ::

   route_violation_map: 65151 violations drawn, M1 103, M2 22265, M3 14368, M4 9740,
   M5 2698, M6 757, M7 78, V1 2, V2 3620, V3 5900, V4 4552, V5 824, V6 244

They lie along every pair of M5 straps, at the mouths of the macro pin
channels and in a grid of clusters over the fence pool
(route_pass_3_violations.png, drawn by scripts/route_violation_map.py). The
final stage filled that database (905,498 fillers), extracted it and wrote
the netlist, DEF and SPEF (8 minutes). On the extracted wires, shorts and
all, it read +146.2 ps of setup at the slow corner and -74.2 ps of hold
across both corners. The GDS was streamed from its DEF (1 minute, 448 MB).

The whole sign-off run then ran on that database, its GDS and the
configuration of commit 7c95a19, on 4 threads, with --record. The items that
it had reported when this record was written:

===================  ==========  ==============================================
Check                Verdict     Figure or cause
===================  ==========  ==============================================
lock, design,        PASS        bench 15 of 15 items; mutants with survivor 24
bench, coverage,                 only; gatesim 24 of 24 items on both netlists;
mutants, gatesim,                equiv 6 of 6
equiv
structure            PASS        7 of 7, with the interface's fixed outputs and
                                 unread inputs listed
crossings,           PASS
placement, macros,
grid
parasitics,          FAIL        only on their pending rows (3 of 4, 11 of 12,
corners, power                   3 of 4 items pass), since extraction, corners
                                 and power now run: the rows are removed
size                 OPEN        153,750 cells without buffers and ties
rtl                  OPEN        525 of 1,006 outputs differ over random cycles
                                 (85 minutes)
ir                   OPEN        VSS 3.38% (23.7 mV) at the south-west
                                 directory macro; VDD within 3%
slack                OPEN        setup -134.2 ps at SS (1,330 endpoints), hold
                                 -39.9 ps at FF (523), -35.4 ps at SS (129);
                                 4 to 6 scan outputs short of output hold
electrical           OPEN        2,816 pins over the slew limit at SS (the scan
                                 enable at the pool's clock gates, 483 ps)
lvs                  FAIL        5,201 shorts, VDD to VSS among them
drc                  FAIL        19 of 22 rule items, on the router's
                                 violations
===================  ==========  ==============================================

The timing figures rest on wires with shorts and detours left by one router
pass, so they guide the next pass rather than judge this one. The worst setup
paths start at the fence pool's read registers (u_xfer.pool_read_low) and the
worst hold paths end at the pool's pending link nodes. The own checks all
pass on this routed netlist (scan shift, four-state reset, SLVT share 2.09%,
final floorplan, latency 9/9/10/10 cycles and 400 commands in 400 cycles),
and each fails on its bad input. route_pass_3_final.png shows the final
database's top layers.
