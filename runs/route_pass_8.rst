Eighth route pass
=================

The seventh route pass traced the global route's overflow to the fence pool,
whose 256 rows each kept their registers spread bit by bit along the whole
pool, so that every row's clock gate drove a tree across it and the 512 gates
stacked on one spot. This pass placed the pool as an array, split the pool's
read and-or so that synthesis keeps the rows of a group together, widened the
macro channels across the core's width, made global placement converge, and
budgeted the early macro branch at both corners. Each trial ran in a tree of
its own on 8 threads to the tree and 12 from it, from the synthesis named
below.

Global placement
----------------

Global placement had diverged and gone back to its snapshot at an overflow
of 0.2 to 0.25 in every run of this design. The placer's own bins, sized from
the mean cell area, were 512 by 512 of 0.85 um by 0.43 um, narrower than a
padded scan flop (1.46 um), while flops hold two fifths of the cell area.
Each trial below placed R15's netlist on X7b's floorplan (macro channels of
10 um, density 0.70), routability-driven on 4 threads, and changed one thing.

=====================================  ==========================  ==========
Trial                                  End                         Cells over
                                                                   the macro
                                                                   row
=====================================  ==========================  ==========
Stock bins (512)                       diverged, back to 0.232     932
Without the initial placement          diverged, back to 0.235     755
Timing-driven, not routability-driven  diverged, back to 0.239     889
Scan enable's 42,444 loads taken off   diverged, back to 0.246     986
No padding                             diverged, back to 0.245     1,403
256 bins                               diverged at 0.114, back to  1,177
                                       0.179
128 bins (3.4 um by 1.7 um)            overflow 0.0998 at          926
                                       iteration 1,048, HPWL
                                       1.525 m
128 bins, cells over the row lifted    overflow 0.0995; 648 of     648
and placed again incrementally         the 937 lifted cells drawn
                                       back
=====================================  ==========================  ==========

Neither the scan enable, the timing reweight, routability mode, the padding
nor the initial placement changed the outcome; the bins did. With 128 bins
the flow's placement (X8, timing- and routability-driven) reached 0.0995 at
iteration 1,017 without going back to a snapshot::

  [INFO GPL-1001] Global placement finished at iteration 1017
  [INFO GPL-1004] Minimum Feasible Density        0.5400 (cell_area / free_area)

About 930 cells still end over the macro row, drawn there by the macros'
pins, where the placer sees the row as full and exerts no force out of it;
legalization lifts them onto the band's lowest row (2,754 in X8). Lifting
them after global placement and placing them again incrementally drew 648 of
937 back. This part of the placement target stays open.

The fence pool
--------------

Placed as an array on R15's netlist (trial X7), the pool raised the wire
length from 1.72 m to 2.64 m at an overflow of 0.33, and the run was stopped.
Synthesis had built the read port's and-or with rows of different groups in
its first level (OA33x2 with rows 0 and 56, OA22x2 with rows 100 and 228), so
the rows of a slot had no common place. Commit 7833702 splits the and-or at
the 16 rows that share a high address bit and keeps the group results, so
that every first-level gate takes rows of one group; the pool is then placed
as 16 groups of 16 slots (flow/pool_array.tcl), each row's registers and two
gates in a slot of 22 um by 2.2 um (route_pass_8_placed_units.png, drawn by
make unit-map from X8's placed database: the pool is the red grid at the
centre). The kept results left 738 inverters
without a load after mapping, which X8 and X9 carry (synthesis drops them
from the next commit on, 155,039 cells against 155,777).

Trials
------

==============================  ============  ============  ============  ============
                                X6 (seventh   X7c           X8            X9
                                pass)
==============================  ============  ============  ============  ============
Netlist                         R15           R15           pool split    as X8
                                                            (7833702)
Macro channels, density, bins   3.7 um,       10 um, 0.70,  10 um, 0.70,  as X8
                                0.65, 512     128           128
Pool                            placer        placer        array         array
Macro branch                    fast corner   fast corner   fast corner   both corners
Global placement                back to 0.24  0.0998        0.0995        as X8
Placed WNS, slow corner         +20.03 ps                   +15.85 ps     as X8
After the tree's repair         -7.53 ps,     not read      -130.59 ps,   -41.56 ps,
                                TNS -0.03 ns                TNS -23.3 ns  TNS -2.51 ns
Hold buffers, tree stage        12,195                      12,541
Global route overflow           0 on the      1,560 (M4     0, no cell    see below
                                layers, 5     830, M6 619)  over
                                cells over                  capacity
Wire length                     3.38 m        3.37 m        3.07 m
Global route time               20.5 min      17.3 min      6.2 min
Route estimate, after repair    -223.6 ps     not repaired  -113.07 ps,
                                (not                        TNS -17.0 ns
                                repaired)
==============================  ============  ============  ============  ============

X7c, with every change but the pool's, kept 1,560 units of overflow, and the
cells in its congestion report list the pool rows' payload clock nets again
(clknet_2_0__leaf_u_xfer.u_pool.g_row[33].payload_clock among them). X8, with
the pool as an array, routes with no overflow on any layer and no cell of
the two-dimensional route over capacity, in less wire, so the routing stage
repaired on the router's estimate for the first time since the third route
pass.

The macro branch
----------------

X8's slow-corner misses all end at the staging macros' address pins. The
branch stage had hung the branch on the clock pin's own net, which put the
macros 80.1 ps ahead of their units' registers at the fast corner and
206.0 ps at the slow one, because the register tree's twenty levels slow by
about 1.85 while the branch's three buffers and the macros' typical view
barely change. The stage now reads both corners, one session each, and
hangs the branch where the lead is at least 58 ps fast and at most 120 ps
slow (X9)::

  macro branch: round 0, tap core_clk, offset 80.1 ps fast, 206.0 ps slow
  macro branch: round 1, tap delaynet_293_core_clk, offset 76.6 ps fast, 146.3 ps slow
  macro branch: round 2, tap core_clk_regs, offset 66.7 ps fast, 125.0 ps slow
  macro branch: round 3, tap clknet_0_core_clk_regs, offset 38.7 ps fast, 81.6 ps slow
  macro branch: hung from core_clk_regs, 5.0 ps outside the budget

The taps come in steps of about 28 ps at the fast corner, so the best one
leaves the slow lead 5 ps over its budget. The tree's repair then ended at
-41.56 ps against -130.59 ps. The stage then gained a trim, a weaker root
buffer for the branch read again at both corners; run again on X9's tree,
it keeps a BUFx8 root::

  macro branch: root BUFx10_ASAP7_75t_L, offset 67.3 ps fast, 124.2 ps slow
  macro branch: root BUFx8_ASAP7_75t_L, offset 63.3 ps fast, 115.1 ps slow
  macro branch: root BUFx8_ASAP7_75t_L, 0.0 ps outside the budget

The stages after it were not run again with the trimmed branch, so X9's
later figures carry the BUFx12 root.

Clock tree
----------

scripts/clock_tree.tcl, one session a corner, on X8 after the macro branch
and on X9 after the tree's hold stage:

===========================  ============  ============  ============
X8, after the macro branch   Slow          Typical       Fast
===========================  ============  ============  ============
Insertion, 95th percentile   796.4 ps      582.6 ps      465.2 ps
Branch spread                252.2 ps      179.6 ps      139.2 ps
Deepest path                 21 buffers
Port registers' spread       142.3 ps      100.2 ps      76.4 ps
X9, after the hold stage
Insertion, 95th percentile   707.7 ps      523.2 ps      420.2 ps
Branch spread                242.5 ps      172.9 ps      134.7 ps
Deepest path                 21 buffers
Port registers' spread       129.8 ps      92.5 ps       73.3 ps
===========================  ============  ============  ============

On the deepest path five repeaters carry the clock from the west pin to the
root at the core's centre, and ten delay buffers balance the path against
later branches. The pool's array did not shorten the tree, whose targets
(350 ps, 40 ps) stay unmet. X9's tree, whose macro branch no longer hangs on the
clock pin's own net, reads 89 ps less insertion than X8's at the slow
corner; the two were read after different stages.

Hold stage and detailed route
-----------------------------

On X9's repaired route the hold stage read each corner in a session of its
own and added 236 delay buffers, leaving 33 inputs short where their setup
room ran out (X6: 3,814 buffers, 200 short). Read on the estimate there,
setup was -35.05 ps (TNS -0.62 ns) at the slow corner and +213.6 ps at the
fast, hold -41.3 ps at the slow, -40.2 ps at the typical and -40.2 ps at the
fast corner before the buffers, and the macros led their units' registers by
53.3 ps at the fast corner and 111.9 ps at the slow one.

The detailed router then ran unbounded on 12 threads. Its first pass on X9
took 26 minutes and 27.8 GB and left 143,330 violations by its own count,
against 226,926 in 54 minutes on X6, and the route went on to its end::

  [INFO DRT-0199]   Number of violations = 143330.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   2684      0   1167      0    212      0     80      0
  EOL                  0   7497      0   2815      0   2098      0    155      0     40      0      4
  Metal Spacing      187   3676      0   8089      0   2911      0    164      0     85      0      4
  Recheck             34  14116      0  10409      0   3756      0    945      0    174      0     16
  Short                0  13580    686   5202    119   5330    110    836     53    761     15     48
  eolKeepOut           0  34050      0   9116      0  11026      0    873      0    195      0     12

Two thirds of them lie on M2 and M3, the pin access layers, and M2's
end-of-line keep-out alone counts 34,050. The count is still about three
times the 50,000 at which a route to the end fits a run. The second pass,
in 28 minutes and 28.9 GB, took it to 47,406, a third of the first, with
M2's end-of-line keep-out at 9,819 and shorts at 3,282 on M2, 2,075 on M3
and 2,362 on M4, the first pass of any route of this design to end under
that guide. The third pass (25 minutes) left 43,078, only 9% fewer, with the
same mix: end-of-line keep-out 8,595 on M2 and 6,198 on M4, metal spacing
4,602 on M3, shorts 2,873 on M2. From the fourth pass on the router works
in smaller windows, and the count fell quickly:

==========  ==========  ==========
Pass        Violations  Time (min)
==========  ==========  ==========
1           143,330     26.2
2           47,406      28.1
3           43,078      24.7
4           8,446       18.4
5           3,705       7.3
6           2,119       3.8
7           1,411       2.9
8           987         2.4
9           790         2.0
10          515         3.1
11          249         2.9
12 to 20    80 to 23    0.3 to 3.0
21 to 30    20 to 5     under 0.5
==========  ==========  ==========

The route ended after its 30 passes in 2 h 20 min on 12 threads, at a peak
of 29.6 GB, with 5 violations by the router's count, 2.64 m of wire and
2.89 million vias, and no antenna violation::

  [INFO DRT-0199]   Number of violations = 5.
  Viol/Layer          M2     M3     V4
  CutSpcTbl            0      0      1
  Metal Spacing        0      2      0
  Short                1      1      0
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0001] Found 0 pin violations.

Two are M3 spacing to VSS rails (at x = 153.7 and 277.9 um), one a short of
a signal to VDD on M3, and one a short on M2 with a V4 cut spacing miss
beside it, at x = 192.2, y = 201 um. This is the first route of the design
to reach the end of detailed routing.

The flow's ECO stage then extracted the route and read each corner in a
session of its own, ahead of its repair:

=============================  ============  ============  ============
X9 routed, extracted by the    Slow          Typical       Fast
flow, before the ECO repair
=============================  ============  ============  ============
Setup WNS                      -158.66 ps    +104.22 ps    +177.39 ps
Setup TNS                      -31.09 ns     0             0
Hold WNS                       -8.54 ps      -15.98 ps     -23.83 ps
Inputs below the hold margin   9             17            110
Macros' lead                   122.4 ps      79.3 ps       56.8 ps
=============================  ============  ============  ============

At the slow corner 471 drivers have a net over its slew or capacitance
limit. These are the flow's own readings, not sign-off's. The ECO stage's
repair and routing, the final database, the GDS and sign-off on them were
still running when this record was written, and are not part of it.

Not run
-------

The sign-off command did not run on these trials. X7c stopped at the global
route and X8 at its hold stage, where a slew miss on the macro branch's root
(587 ps, with the branch hung on the clock pin's own net) stopped the stage;
the stage now reports such a miss and passes over it.
