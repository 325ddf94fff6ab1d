Seventh route pass
==================

The sixth route pass put the global route's overflow down to a strap column
of the logic grid. This pass read the congestion report of R16's global
route again, net by net, found the fence pool's clock gates and the scan
enable's tree behind it, and ran three trials from R15's synthesis and
floorplan, each in a tree of its own on 4 to 6 threads to the tree and 4 to
10 from it (the thread count changes no result of these stages): X5b, with the
pool's clock gates set on a lattice after global placement; X6, with the
scan enable buffered by squares of its loads like every other high-fanout
net; and X6's global route again with the routing stage of this commit.

What the overflow is made of
----------------------------

R16's congestion report lists the 19 cells of the two-dimensional route
that kept overflow (one or two tracks each, 0.57 um square) at x = 255.4 to
267.3 um, y = 82.7 to 145.4 um, with the nets that cross each. Of the 385
nets named there (352 different), 141 belong to the trees under the pool's next-pointer
clock gates (g_row[*].u_next_gate), 30 are those gates' enables, 19 belong
to the trees under the payload gates, 110 are unnamed logic nets, 51
repair nets and 21 the branches of high-fanout nets.

scripts/gate_sinks.tcl, on R16's database after the tree's hold stage,
shows why they meet there: every row of the pool keeps its 8 next-pointer
and 44 payload registers spread along the pool bit by bit, so the 256 gates
of each kind share one centroid, and placement stacks them there with the
logic of their enables.

=====================================  ==================  ==================
R16, after the tree's hold stage       next-pointer gates  payload gates
=====================================  ==================  ==================
Gates                                  256                 256
Gate x, 5th / 50th / 95th pct (um)     240.5 / 264.5 /     287.6 / 297.3 /
                                       285.8               308.1
Gate y (um)                            95.7 / 100.8 /      132.2 / 136.2 /
                                       105.2               141.3
Box of a gate's registers, width       34.1 / 64.3 / 90.5  168.3 / 192.0 /
(um)                                                       205.3
Box height (um)                        6.8 / 14.0 / 20.0   42.4 / 48.6 / 54.3
Gate to its box's centre (um)          0.2 / 0.6 / 1.4     0.5 / 2.8 / 5.2
=====================================  ==================  ==================

The scan enable runs through the same place. The stage after global
placement gives every net of more than 64 loads a buffer for each 20 um
square of its loads before repair_design, but it passed over the scan
enable, so repair_design buffered its 42,000 loads alone, along its Steiner
tree: in R16's final database a fence pool payload gate's SE pin hangs on a
net of 73 loads and 70 x 32 um, at the end of a chain of at least eight
BUFx24 and BUFx16f buffers of 48 to 73 loads each, and sign-off read 1.20 ns
of slew there.

Trials
------

==============================  =============  =============  =============
From R15's synthesis            R15 and R16    X5b            X6
                                (sixth pass;
                                X3 in
                                brackets)
==============================  =============  =============  =============
Scan enable by squares          no             yes            yes
Pool gates on a lattice         no             yes            no
Placed (ps)                     +20.19         +20.04         +20.03
After the tree's repair (ps)    -52.76         -20.93         -7.53
TNS after it (ns)               -15.5          -1.10          -0.03
Hold buffers of the tree        14,599         11,973         12,195
                                (12,482)
Global route overflow,          1,921          0              0
on the layers                   (1,838)
Cells of the 2-D route over     19             3              5
capacity
Wire (m)                        3.40           3.39           3.38
First route, slow (ps)          -268.8         -271.8         -223.6
TNS (ns)                        -59.1          -70.8          -39.9
==============================  =============  =============  =============

X5b sets each kind of pool gate in name order on a lattice over the box of
its registers (the middle 90% of them in x and y) after global placement;
its enables' logic stays where placement put it. A variant that placed the
whole design again around the gates held in place (X5) moved the pool east,
away from the lattice, and was stopped after placement; one that placed only
the gates' enable logic again, two cells deep (634 cells), by incremental
placement (X5c), read -167.2 ps after the tree's repair and was stopped
after the tree. X6 routes as cleanly as X5b with better timing, so the
lattice is not taken into the flow.

Repair on X6's route
--------------------

The global routing stage of commit b9cb7f2 skips its repairs when the
router's congestion report is not empty. On X6 the report held the 5
two-dimensional cells while the router's final table showed no overflow on
any layer, so the stage went on unrepaired, with 4,142 lines of limit
violations in its report (slew up to 870 ps at pool registers' scan inputs
and at the roots of the payload gates' trees). Run again with the stage
taking the layers' total overflow from the router's log in place of the
report (10 threads), the same route (3.38 m) was repaired: repair_design
had added no repeater after 8 minutes, and a stack trace showed the same
stall as in the sixth pass, each repeater's nets routed again through
FastRouteCore::run, which checks the two-dimensional usage of the whole grid
(check2DEdgesUsage under getOverflow2Dmaze, from updateDirtyRoutes). It was
stopped. Five two-dimensional cells over capacity, with no overflow on the
layers, stalled the repair as 1,921 units of overflow did on R15's route, so
the stage keeps the report as its test, and X6 goes on from its unrepaired
route.

X6 to a routed database
-----------------------

X6's unrepaired route went on through the hold stage (one session a corner,
12 threads) and the detailed router's first pass (ROUTE_END_ITERATION=0, 12
threads), as R16 did:

=================================  ==================  ==================
Hold stage                         R16                 X6
=================================  ==================  ==================
Inputs below 5 ps, fast / typical  2,822 / 1,651 /     2,189 / 1,009 /
/ slow                             784                 892
Worst hold at the fast corner      -205.9              -290.9
(ps)
Hold buffers added                 4,456               3,814
Inputs not fully covered           779                 200
Drivers resized for their limits   436                 439
=================================  ==================  ==================

The worst hold misses at the fast corner sit under the payload gate of the
pool's row 22, whose two tree buffers read 790 ps of input slew on the
unrepaired route.

The detailed router's first pass on X6 took 54.4 minutes (12 threads, 28.7
GB, beside no other run) and left 226,926 violations by its own count
(R16: 248,444), 61,951 markers in its report (63,723), and 2.92 m of wire
with 3,048,421 vias. route_pass_7_violations.png (scripts/route_violation_map.py,
over X6's placement at global routing) shows where: M2 23,578, M3 13,715,
M4 9,289, V3 5,326 and V4 3,750 of the markers. Most lie over the fence pool
(x = 223 to 310 um, y = 85 to 150 um) and along the sixth macro's north
edge, and over the pool they stand in upright stripes 5.4 um apart, the
pitch of the logic grid's M5 strap pairs, whose via stacks to the M2 rails
take M2 to M4 tracks at every row. route_pass_7_congestion.png
(scripts/congestion_map.py) marks the 5 two-dimensional cells over capacity
of X6's global route, at x = 267 to 279 um, y = 111 to 116 um.

The final stage (fill, extraction, netlist) and the GDS followed;
route_pass_7_final.png is X6's final layout drawn by
scripts/layout_picture.py from its DEF.

Next
----

- The pool's wiring against the logic grid: its markers follow the M5 strap
  pairs' via stacks, so a wider M5 pitch over the pool, or fewer stacks to
  the rails there, judged at global routing with the drop checked again.
- The repair after global routing on a route that keeps two-dimensional
  cells over capacity: repair on the router's estimate without rerouting
  each repeater (edits collected first, as the hold stage does, then one
  incremental route).
- The fence pool's clock gates: registers placed by row, so that a gate's
  tree stays local, in place of the lattice of X5b.

Sign-off checks on X6
---------------------

`signoff run --only slack,electrical,routing,lvs,drc` (signoff 1.6d, 12
cores) started on X6's final database and GDS with the configuration of
commit 51854eb at 18:02 UTC. When this record was written, drc and lvs had
reported and the timing sessions (three of six done) and the routing check
had not:

================================  ==================  ==================
Check                             R16 (whole run)     X6 (partial run)
================================  ==================  ==================
drc, rule items failing           20 of 23            20 of 23
M4 bends (M4.AUX.3)               3,176               2,716
M4 spacing (M4.S.1, M4.S.2)       2,544 and 3,770     2,356 and 3,097
M5 spacing (M5.S.2)               1,108               734
M6 spacing (M6.S.1, M6.S.2)       78 and 298          56 and 238
lvs, shorts listed                5,000               5,025
================================  ==================  ==================

Both runs' decks read 207 of the die's 1,035 windows, drawn with the default
seed. slack, electrical and routing on X6 are not known.
