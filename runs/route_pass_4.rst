Fourth route pass
=================

The third route pass's first detailed-routing pass left its violations in
three places (route_pass_3_violations.png): along every pair of M5 straps,
where the straps' via stacks to the M2 rails meet the cells' pins, at the
mouths of the macro pin channels, and in a grid of clusters over the fence
pool. Its report holds 65,151 markers (the router's own count after the
pass was 366,031), 22,370 of them on M1 and M2 and 3,620 on V2, and a band
of 0.7 µm around each M5 strap pair, 13% of the logic band's width, holds
23% of those above the macro row. This pass runs the whole flow again from synthesis with
four changes, and is judged at global routing:

- every cell is placed with one site of padding on either side, in global
  placement and in each later legalization;
- global placement reweights the critical nets once, at half overflow, in
  place of twice;
- the macro branch is hung by a stage of its own that times the fast corner
  alone (4_2_macro_branch), because the tree stage's own reading of the
  offset was up to 90 ps above what every later session read;
- synthesis maps arrays to flops word by word ahead of its coarse passes, so
  that the flops carry the RTL's register names.

The run used the RTL of a66e2cc and the flow files of this record's commit,
on 8 threads to placement and 12 from the tree on, in a tree of its own
(make cts, then make of the hold stage). The synthesis option that keeps the
state machines' encoding (-nofsm) was added after this run's synthesis, and
its netlist was checked by the RTL check alone (below).

Synthesis
---------

================================  ==========  ===========  ========
Netlist                           Cells       Area (µm²)   Flops
================================  ==========  ===========  ========
a66e2cc, stock memory passes      154,774     51,020       40,949
arrays word by word (this run)    155,462     51,103       40,887
and -nofsm (this commit)          154,771     51,026       40,893
================================  ==========  ===========  ========

The coarse passes had merged the words of each array into wider ones and
named the flops after those (the eleven 32-bit CSR counters as three words of
128, 96 and 128 bits, both ports' held words of the staging buffer under the
first port's name), so the RTL check paired only part of them. Its figures
on the synthesized netlist (taken through the floorplan stage, `signoff run
--only rtl`):

=============================  ==========  ==============  ==============  ========
Netlist                        Outputs     Register next   RTL registers   Minutes
                               differing   states          without
                                           differing       partner
=============================  ==========  ==============  ==============  ========
a66e2cc final (third pass)     525         12,076          1,763           103
arrays word by word            1           4,575           265             30
and -nofsm                     0           149             43              25
=============================  ==========  ==============  ==============  ========

With -nofsm the read and forward tables' state registers keep their RTL
encoding, and every difference left comes through the 43 registers that
synthesis drops or merges (bits of the bank decisions and held words, of the
pass and request queues, u_xfer.q1 and u_xfer.pass_op). The check still
fails.

Placement
---------

Global placement took 482 s in place of 1,167 s, and still diverged and
reverted to its snapshot of least wirelength near 20% overflow, so the
divergence of the second route pass did not come from the second reweight.
Its cells are spread more evenly over the logic band. In 8 µm bins, unpadded
cell area over free area:

=================  ===========  ===========  ===========  ===========
Global placement   below 10%    40 to 60%    60 to 70%    70 to 80%
=================  ===========  ===========  ===========  ===========
second route pass  255          390          253          5
this pass          135          715          22           0
=================  ===========  ===========  ===========  ===========

Repair and legalization gave +19.6 ps at the slow corner (+20.0 before),
57,751 µm² (60%).

Clock tree
----------

The macro branch stage measured, at the fast corner alone: ::

   macro branch: round 0, tap core_clk, registers 446.8 ps, macros 297.0 ps, offset 149.8 ps
   macro branch: round 1, tap clknet_1_0_0_core_clk, registers 398.7 ps, macros 330.7 ps, offset 68.0 ps
   macro branch: hung from clknet_1_0_0_core_clk, 2.0 ps from the offset

Its first version timed the registers only once, with the branch still on
the clock pin's net, whose wire slowed the whole tree by 56 ps, and then
buffered the tap's wire, which added 17 ps to the branch: it ended at 1.9 ps
and was run again with both fixed. The hold stage after the tree then read
the offset at 136.3 ps at the slow corner and 56.7 ps at the fast corner,
against 18.7 ps and 2.8 ps on the second pass's tree, so R10 is met after the
tree. The macro inputs were not where the hold buffers went:

==============================  ==============  ==============  ===========
After the tree                  Setup WNS,      Hold buffers    Area (µm²)
                                slow (ps)       (four rounds)
==============================  ==============  ==============  ===========
second route pass               +20.0           12,495          60,516
this pass                       +12.2           13,540          60,953
==============================  ==============  ==============  ===========

Before the scan chains were stitched again after the tree, 14,945 of the
20,072 inputs below the 15 ps margin at the fast corner were scan inputs (SI)
of flops, with the scan enable free. After the hold stage 312 inputs were
below zero at the fast corner alone (worst -29.2 ps, from u_xfer.a3_select
into the fence entries' heads), 206 of them link_tx_flit outputs. The worst
setup path after the tree's repair (-18.7 ps, before the hold stage) ran from
the pool's read registers to the transfer request skid through seven
repeaters, a net that the padding made longer.

Global routing
--------------

The same layer adjustment as the third pass routed without overflow in 10
minutes, against 49:

=================  =========  =======  ======  ======  ======  ======  ======
Pass               Wire (m)   M2       M3      M4      M5      M6      M7
=================  =========  =======  ======  ======  ======  ======  ======
third              3.21       42.3%    43.7%   49.6%   31.6%   33.7%   18.9%
fourth             3.36       47.7%    46.8%   53.1%   32.3%   34.3%   19.4%
=================  =========  =======  ======  ======  ======  ======  ======

The padding and the more even spread add 4.8% of wire and use more of each
layer, while the router no longer has to take nets round crowded cells.

Repair on the estimate and the hold stage
-----------------------------------------

Timed on the router's estimate, setup read -178.3 ps. repair_design added
583 buffers and repair_timing brought the worst path to -65.6 ps, but after
the incremental routes the stage ended at -401.9 ps, TNS -91.6 ns, at the
slow corner, while the fast corner read -1.7 ps. The worst paths start at
the flops of one fence-pool row: ::

   810.9    0.0 1434.2 ^ u_xfer.u_pool.g_row[119].payload_row[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                              -401.9   slack (VIOLATED)

That row's clock arrives 800 ps late with 811 ps of slew. Its leaf net
(nine flops over 43 µm by 59 µm, driven by a BUFx12) holds 97 µm of guides
on M3 and 27 µm on M2, although clock nets are given M4 to M7. The global
router keeps that range for the tree's upper nets but routes its leaf nets
like signals: after the first route alone, 2,989 of the 5,195 clock nets that
drive registers or clock gates hold more than 20 µm of guides on M2 and M3,
against 211 of the 3,330 nets that drive only clock buffers, whose guides
there are mostly the stacks down to their pins (3,200 of 8,525 clock nets in
all, and 2,955 in the third pass). The padding spread the pool's rows
further, which made the longest of these leaf nets worse than in the third
pass (five pins over the slew limit there).

The hold stage then read 2,155 inputs below the margin at the fast corner and
1,106 at the slow corner, many of them behind the late row clocks, added
3,790 buffers, left 250 inputs short of their setup room (the worst at that
row, 396.5 ps) and upsized the row trees' buffers from BUFx12 to BUFx24 (area
61,500 µm², 64%). With the slow corner 400 ps short, detailed routing was not
started.

Next
----

- Keep the leaf clock nets short (a smaller cluster diameter under the
  pool's row gates) or repair the row clocks after global routing, before
  the pass is routed in detail.
- Keep each fence-pool row's flops together (its clock gate's group), so
  that its leaf nets stay short with padding.
- Order each scan chain within its leaf group by clock arrival, so that the
  scan links need fewer hold buffers.
- The comment in flow/global_place.tcl was corrected before commit 839cbcf;
  the file that ran differed only there, where it said that the second
  reweight had been followed by the divergence.
