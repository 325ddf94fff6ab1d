Second route pass
=================

The first route pass left three faults: global routing overflowed over the
east end of the macro row, about 34,000 scan hold buffers did not clear hold,
and 14,055 register inputs stayed below the hold margin. This pass fixes them
on the landed RTL (a66e2cc). Its stages ran in two trees. The first kept the
placement of the earlier flow (flow of 428b110, 8 threads) and served to try
the hold stage. The second ran the flow of this record from the floorplan
on.

Corner keep-out
---------------

The bounded global route of the first pass (route_pass.rst) put 15,154 of its
20,157 units of overflow over the transfer buffer macros and north of them.
The staging buffer's 1,024 read nets had their loads in the corner east of
the row, so they crossed the macros on M6, the only horizontal layer free
there. The corner is now a placement blockage without rows. Global placement
still leaves some cells over the macro row beside the pins that they drive
(181 on the first try with the keep-out, which the legalizer could not move
within its default reach), so these are lifted onto the lowest row before
legalization.

Hold after the tree
-------------------

The chains were stitched by location at placement, so a link passed from one
leaf clock net to another at almost every step. The hold stage now stitches
each chain again from whole groups of flops that share a leaf clock net, with
a nearest-flop tour inside each group. Sorted by x alone, the groups' links
zigzagged across their height and took the design's wire length from 2.14 m
to 2.47 m; the tour brought the links to 292 mm in all.

Each input below the 15 ps hold margin at the fast corner then gets a delay
buffer of its own, in four rounds, if its setup slack at the slow corner
covers the buffer (HB4xp67 at 120 ps, BUFx2 at 35 ps). The single tie cells
of synthesis drove 51 and 42 loads across the core with 1.5 ns of slew, so
each load now gets its own, and repair_design runs once with the scan enable
free (the enable's net had 520 ps of slew at the fence pool's clock gates).
Setup is repaired last, without removing buffers.

On the first tree (placement of the earlier flow):

===========================================  ========  ==============  =========  ==========
Hold stage                                   Buffers   Inputs left     Hold (ps)  Setup (ps)
===========================================  ========  ==============  =========  ==========
route pass: three HB4 rounds at scan inputs   33,585    14,055 below    -100.0     -22.5
                                                        the margin
groups sorted by x, scan inputs always        13,301    146 without     -108.0     -279.6
                                                        setup room
tour, ties, repair_design, same rounds        15,108    148             -99.8      -283.7
scan inputs checked for setup, true costs     15,166    171             -147.9     -35.2
and setup repair without buffer removal       15,166    171             -147.9     +3.3
===========================================  ========  ==============  =========  ==========

The setup column of the route pass is the repair after the tree, before any
hold buffer. The last row is the stage as committed; its setup repair ran in
a session of its own on the database of the row above (222 s).

The setup misses of the middle rows came from buffers at scan inputs fed
from the scan_in ports (four HB4 in series at 113 ps each) and from a cost of
85 ps for HB4, whose falling delay is 110 to 115 ps there. With both corners
loaded, cfg_clk takes the slow corner's latency up to its divider at the fast
corner as well, so misses at its registers are overstated. Their buffers are
checked against setup like the rest, so the excess costs area only. The 171
inputs left have no setup room for a buffer and go to the ECO stage.

The flow of this record
-----------------------

The second tree ran every stage of the flow of this record from the
floorplan, on 8 threads to placement and 12 from the tree on. Legalization
lifted 3,265 cells onto the lowest row and moved none further than 10.8 um.
The placement passed every floorplan check (utilization 53.96%, 0.9% SLVT,
16 chains, corner and channels free of cells; placed_units.png).

============================  ==========  =========  ===========  =============
Stage                         WNS (ps)    TNS (ns)   Hold (ps)    Area (um2)
============================  ==========  =========  ===========  =============
3_4_placed_repair             +20.0       0          not read     57,496 (60%)
4_1_cts                       -589.8      not read   not read     not read
4_2_cts_repair                +17.8       0          not read     59,237 (62%)
4_3_cts_hold                  +20.0       0          -21.9        60,516 (63%)
5_1_global_route              -1,194      -409       -193.5       not read
============================  ==========  =========  ===========  =============

The hold stage buffered 11,630, 728, 105 and 32 inputs in its four rounds
and left 86 without setup room. Read at the fast corner alone, as sign-off
reads it, 31 inputs stay below zero (27 register inputs, 4 macro chip
enables), worst -21.9 ps, TNS -0.25 ns; the stage's own reading with both
corners loaded is -116.8 ps, because of cfg_clk's latency there. The scan
links come to 300 mm. The global route row is timed on the router's
estimate with both corners loaded.

Global routing
--------------

Global routing took 95 minutes and did not remove its overflow: ::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146696        615545           53.68%             5 /  1 / 4007
   M3             2242613       1247426           55.62%             2 /  4 / 1977
   M4             1871138       1115662           59.62%             7 /  1 / 10125
   M5             2096119        975795           46.55%             2 /  5 / 3517
   M6             1603354        742922           46.34%             5 /  1 / 5997
   M7             1696119        417953           24.64%             1 /  4 / 1902
   Total         10656039       5115303           48.00%            22 / 16 / 27525

The overflow over the transfer buffer macros is gone. It now lies between
x 180 and 320 um, from the top of the staging buffer's macros up to y 150 um,
with vertical streaks from there to the north pins (route_pass_2_congestion.png).
That is where the staging buffer's read registers went once the corner was
closed, beside the west half of the fence pool and under the staging
crossbar's north ports. The wire length rose to 3.55 m, against 3.21 m for
the first pass's tree without hold buffers. Of the nets that the report
names in that region's overflowed cells, 40% are logic nets with synthesis
names, 23% clock nets (the fence pool has two clock gates a row, each with
its own tree), 16% nets of the repairs, 8% those of the fanout buffers and
6% the staging read nets.

The same database routed with the platform's stock adjustment (0.25 on every
layer, in place of 0.5 on M2 and 0.3 on M3), on 3 threads, ended after 75
minutes with 8,406 units of overflow (M4 4,014, M6 2,062). So the layer
reserves account for about two thirds of the overflow, and the rest is demand
in that one region. Detailed routing was not started.

Macro branch offset
-------------------

On the first tree the tree stage reported the macro branch 90.6 ps ahead of
the registers beside the row at the slow corner, but a fresh session on its
own database reads the registers at 656.6 ps and the macros at 673.9 ps,
17.4 ps behind them, and 15.4 ps behind at the fast corner. On the second
tree the stage reported 110.8 ps, and the hold stage reads 18.7 ps ahead at
the slow corner and 2.8 ps at the fast corner. R10 asks for 50 ps ahead at
the fast corner, so it is not met, and the macro inputs take hold buffers
instead. The cause of the tree stage's reading was not found. Fresh sessions
on the tree stage's database read 621.3 ps for the registers whether or not
cfg_clk is deleted and whether the constraints are read before or after the
tree, and legalizing the tree before the measurement still gave 697.9 ps in
the stage, so neither the generated clock, the constraint mode nor the
unlegalized buffers explain it.

Not done
--------

Detailed routing, fill, the GDS, the final netlist and SPEF, the hand-off
views, the whole sign-off run in func and shift and the ECO. The next fixes
follow from the congestion picture: the stock layer adjustment, room for the
staging buffer's read registers and the fence pool's west half, and shorter
scan links (300 mm now; a leaf net's group split by location would keep its
skew and shorten the tours). The length of the chains as stitched at
placement was not measured.
