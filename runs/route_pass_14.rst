Route pass 14: the third port-fault pass placed, and a tree for the read data queue
===================================================================================

Two trials, each on 8 threads, built from an empty build folder. X18 is the
RTL of 7ddde45 (the first two port-fault passes, record port_faults_2.rst)
with the fence pool's flag_any shortened and the first repair's parasitic
estimate moved after the fanout trees (commit 084e73d). X19 is the RTL of
the third pass (commit 5fe6fe4, record port_faults_3.rst), the RTL of this
landing, with the same flow.

Placement
---------

flag_any was the OR of the pool's 256 next-state flags, at the end of the
search compare, and X17's repair began there at -721.9 ps
(route_pass_13). It is now the OR of the flag registers, registered, with a
registered copy of the searches whose flag was raised, so it may stay high
a cycle after the last release but is never low while a node is flagged,
which an assertion holds in every bench run. The first repair had
estimated parasitics before its fanout-buffer loop, so every
insert_buffer updated the estimate; estimated after the loop, the loop
takes seconds and the stage 68 to 70 minutes.

=================================  ==============  ==============
Figure                             X18             X19
=================================  ==============  ==============
Synthesis                          215,964 cells,  219,431 cells,
                                   59,872 um2      60,353 um2
Floorplan utilization              63.2%           63.7%
First repair, start                -589.7 ps       -531.5 ps
First repair, end                  -11.44 ps       +2.51 ps
                                   (TNS -0.40 ns)  (TNS 0)
Placed repair (slow corner)        -21.37 ps       +13.45 ps
                                   (TNS -0.04 ns)  (TNS 0)
Placed area                        69,016 um2      69,472 um2
                                   (72%)           (73%)
=================================  ==============  ==============

X18's placed misses are the pool's group_first and group_any registers,
reached from u_xfer.held_read_beats through the host read room compare and
the pool's allocation. X19 meets the placement target of -56 ps with
room. On its placed database the DRAM master's lookup by dram_rid, behind
the port's 50% input delay, keeps +61.7 ps at the slow corner (dram_rid[1]
to u_dram.u_r.storage[1][266], an input buffer, two repair buffers and six
cells), and the first repair ended at u_link.u_rx_requests.storage. The
stages took 480 s
for synthesis, 534 s for global placement, 4,212 s for the first repair,
289 s for detailed placement and 567 s for the placed repair (X19).

.. figure:: route_pass_14_placed_units.png

   X19's placed database with its registers coloured by unit (``make
   unit-map``), the fence pool's array in red east of the middle.

Clock tree on X18
-----------------

The legalization after the tree stopped the stage with DPL-0036 on 159
cells, flip-flops and repair buffers of the dispatcher's read data queue
and of the transfer buffer around (360, 90) um, where cells fill 85% of
the area before padding after placement, and after the tree's 3,134
buffers, 5,606 gate clones and 1,039 dummy loads. X14's tree, without the
read data queue, legalized in the default window. The tree builder now inserts no dummy loads,
since the gates put back below the leaf buffers undo the balance that they
buy, and every legalization from the tree on takes an unbounded window
(-max_displacement {1000 200} in microns); the largest move in the tree
stage was then 44.6 um. The hold stage's legalization had failed the same
way on 64 cells after 1,437 slew buffers, before it took the same window.

=================================  ==============
Stage of X18                       Setup, slow
=================================  ==============
Clock tree                         -690.65 ps
                                   (before repair)
Tree repair                        -129.16 ps
                                   (TNS -32.8 ns)
Tree hold stage                    -103.24 ps
                                   (TNS -14.8 ns)
=================================  ==============

The tree reported 165.8 ps of setup skew. The tree repair's worst path
runs from u_xfer.held_read_beats[1] to the pool's group_first[12][0]
through 28 cells, with its launch 42 ps later than its capture at the leaf
buffers, and 153 of the first 2,000 failing endpoints are in the pool,
116 in the DRAM master's write queue and 35 in the host read data port.
The hold stage left -68.17 ps at the fast corner on the tree's estimate,
with 22 inputs without setup room for a hold buffer, for the hold stage
after global routing to take up.

Global routing of X18
---------------------

Global routing of X18 ran its 15 extra iterations and ended with overflow
on every layer, in 4,993 s at 9.1 GB::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1642184       1095622           66.72%            10 /  2 / 54208
  M3             2435195       1826341           75.00%             1 /  8 / 16679
  M4             2105516       1557231           73.96%             8 /  1 / 35809
  Total         12858161       7855897           61.10%            32 / 24 / 155429
  [INFO GRT-0018] Total wirelength: 5461091 um

X14 used 34.5% of the same resources with no overflow and 3.05 m of wire
(route_pass_12). The stage skips its repair on an overflowed estimate, and
read -1,383.7 ps on the congested wires. X18 was stopped there, since a
detailed route from 155,429 overflows would not end clean.

.. figure:: route_pass_14_congestion.png

   X18's global routing congestion over its placement (``make
   congestion-map``), red where a tile's overflow is highest.

The overflow lies in the east third of the core, from about x = 310 um to
the east edge, thickest in the north-east and at the east end of the macro
row. In X19's placement (the unit map above) that is where the
dispatcher's registers stand, the read data queue's 8,512 flip-flops among
them, beside the east end of the fence pool's array; X18's own unit map was
not drawn. The read data queue and its 32-to-1 multiplexer of 266 bits came
with the second port-fault pass and are the largest change since X14, and
X19 carries the same queue. Which of its nets overflow was not read, so the
cause is not settled.

Clock tree on X19
-----------------

X19's tree stages legalized in the unbounded window without a failure. The
tree repair read -118.96 ps (TNS -29.73 ns, 1,468 endpoints, worst at a
clock gate clone's enable) and the tree hold stage -46.02 ps of setup (TNS
-0.56 ns) and -61.54 ps of hold at the fast corner on the tree's estimate,
with 20 inputs without setup room for a hold buffer, in 2,412 s. The hold
stage's last legalization moved one cell by 137.7 um (0.6 um on average),
which the default window would have refused; which cell it was, and what
the move did to its paths, was not read. X19's global route was not run
before landing.

Not run
-------

Neither trial reached detailed
routing, and no sign-off or ECO ran in this pass. The comparison of the
tree stages with X14 (-49.68 ps after its tree repair, route_pass_12)
shows the cost of the read data queue's density and of the gate clones
around it; no run separates the two.
