First pass through the clock tree and global routing
====================================================

The placed database of the placement closure run (netlist of 8a22a65, flow
of commit 2e16d41, 4 threads) was taken through the clock tree, its setup and
hold repairs and global routing with the stages of the flow, on 12 threads.
Each stage script was run with the recipe of flow/flow.mk. The scan hold
stage took three attempts within this run, recorded below; its final form is
that of commit 5128b34.

Clock tree
----------

The register tree reaches 780 ps at the slow corner. The macros' early branch
hung from the tap that put them 96.5 ps ahead of the registers beside the row,
13.5 ps from the planned offset, and their clock pins lie between 674 and
718 ps. ::

   cts: round 2, tap clknet_2_0_0_core_clk_regs, registers 779.5 ps, macros 683.0 ps, offset 96.5 ps
   cts: branch hung from clknet_2_0_0_core_clk_regs, 13.5 ps from the offset

Clock gates with hundreds of registers sit high in their own subtrees, so an
enable is timed against a clock up to 380 ps earlier than the registers that
launch it: ::

    755.89 source latency u_staging.beat[1][0]$_SDFFCE_PN0P_/CLK ^
   -384.05 target latency _253579_/CLK ^
    378.95 setup skew

Cloning each gate down to clusters of 24 registers was tried on the netlist of
210fa34 and made the worst enable path 109 ps worse (-629 against -520 ps), so
it was not kept.

Setup repair after the tree
---------------------------

With the constraints read again, the tree left 1,663 failing endpoints at
-224.8 ps. The bounded repair (the worst fifth) took 18.5 minutes and ended at
-22.5 ps, on one clock gate enable (_253579_/ENA), with 255 buffers, 1,959
resized cells and 28 clones. Design area 59,358 um2, 62% of the core.

Hold repair after the tree
--------------------------

At the fast corner, with the scan enable free, 40,741 endpoints were below the
15 ps hold margin and 23,689 below zero, worst -136.5 ps, TNS -631 ns; nearly
all were scan inputs fed straight from the previous flop of their chain.
repair_timing had not finished its first pass over them after 20 minutes.

============================================  ==========  ============  ===========
Attempt                                       Buffers     Left below    Worst (ps)
                                                          the margin
============================================  ==========  ============  ===========
none                                          0           40,741        -136.5
two rounds of BUFx2 at failing scan inputs    40,866      21,909        -109.4
three rounds of HB4xp67 (kept)                33,585      14,055        -100.0
============================================  ==========  ============  ===========

The 14,055 endpoints left are mostly register inputs, clocked late by the
spread between gated and free branches. The stage reports them and leaves
them to the ECO stage, which has not been written. Design area 62,786 um2,
66% of the core.

Global routing
--------------

Global routing on M2 to M7, with the layer adjustments of the flow and its
overflow removal bounded at 15 extra iterations, started at 00:52 on the hold
stage's database. The router did not remove the overflow. Each time its 15
extra iterations ended with overflow left, it took the non-default rule off
more clock nets and began another 15; by 02:26 it had done so for 210 nets,
every one of them the clock of a fence pool row: ::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xfer.u_pool.g_row\[167\].payload_clock

The run was stopped at 02:31, after 99 minutes, to free the machine for a
placement of the landed RTL. The router prints the overflow figure and writes
the congestion report only when it ends, so neither exists for this run, and
no congestion picture was drawn. The congestion lies in the fence pool: 256 rows of 50 bits, two clock
gates to a row, read through one 256-way multiplexer, placed at a density of
0.65 (placed_units.png, red), with the scan hold buffers of the pool's gated
rows added on top. Detailed routing was not started.

Global routing of the repaired tree, bounded
--------------------------------------------

To find where the overflow lies, the database after setup repair (before the
scan hold buffers) was routed again with every non-default rule removed and
the overflow removal bounded at five extra iterations, on 3 threads. It ended
after 17 minutes: ::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1129053        547526           48.49%             4 /  0 / 1717
   M4             1867536       1051498           56.30%             6 /  1 / 9082
   M6             1603354        812987           50.71%             6 /  1 / 8583
   M7             1696119        331519           19.55%             1 /  3 / 201
   Total         10627905       4739094           44.59%            20 / 13 / 20157

Of the 20,157 units, 15,154 are horizontal and lie over the four transfer
buffer macros at the east end of the row and above them
(route_pass_congestion.png). The staging buffer's read nets
(u_staging.bank_data, 1,024 nets) have their loads at the centre x 410 um,
y 27 um, which is the corner east of the row, so they run east over the
macros, where M6 is the only free horizontal layer. The vertical layers above
the macros are nearly idle (M7 at 20%). The fix, a keep-out over that corner,
is recorded in route_pass_2.rst.

The same database with CUGR (global_route -use_cugr) took 4 minutes and
left 118,924 nets with overflow, so FastRoute stays.

Not done
--------

Detailed routing, fill, the GDS, the final netlist and SPEF, the hand-off
views, the whole sign-off run in func and shift (IR drop, DRC and LVS
included) and the ECO. Hold repair of the 14,055 functional endpoints is left
to the ECO stage, which is not written. The macro branch's offset at the fast
corner (at least 50 ps, R10) was not measured.
