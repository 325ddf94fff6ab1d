Ninth route pass
================

The eighth pass routed trial X9 to the end of detailed routing with 5
violations left. This pass finished X9's database and signed it off whole,
made the ECO stage route only the nets that it mends, rebuilt the clock
tree (record clock_tree_2.rst), and ran the new tree on the RTL with the
DRAM write credits (trial X10) and on the RTL with the forward wait list
(trial X11). Stages ran on 8 threads to placement and 12 from the tree,
except where a table says otherwise.

X9's ECO stage and final database
---------------------------------

X9's ECO stage (flow/eco.tcl on 5_2_detail_route.odb) added 85 hold buffers,
left 26 inputs short where their setup room ran out, and resized 369 of the
471 drivers over a slew or capacitance limit. Its detailed route then
stopped ten minutes in, at pins whose nets the edits had not touched::

  [ERROR DRT-1231] Pin u_xfer.g_entry\[41\].u_entry.deadline\[0\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_staging.u_descriptors.storage\[4\]\[8\]$_DFFE_PP_/D does not have access point
  [ERROR DRT-1231] Pin u_xfer.u_pool.g_row\[159\].payload_row\[24\]$_DFF_P_/SE does not have access point

Taking off the wires of every net within a micron of a changed cell (10,608
nets) left the same three pins without access, so that was dropped. The
stage now takes the named pins' nets off and routes again, at most six
times. The second attempt passed the pins, but the router had assigned
tracks to 1.94 million wires and began its first pass over the whole
design again (37,505 violations at 30% of the pass), because it routes
every net that has guides and the global route's incremental end keeps the
guides of all nets. Stopped there, it would have cost another full route
of about 2 h 20 min at 30 GB.

With the guides of every untouched net cleared, the router took six nets
(the three above and the nets of the two shorts) and assigned tracks to 512
wires. That trial was stopped by the kernel's out-of-memory killer at 10%
of its first pass (24.5 GB beside the sign-off run), so its time and result
are not known. The stage now clears the other nets' guides, routes the nets
at the detailed route's leftover violations with the mended ones, and
passes a routed database with nothing to mend on unchanged; the epoch
check's stage clears the guides in the same way. Neither has run to its
end on a routed database yet.

X9's final database was therefore made from the detailed route without the
ECO stage, by the flow's final stage and GDS step
(`make FLOW_ROUTED=build/flow/5_2_detail_route.odb build/flow/final.gds` in
the tree of commit b321334, 6 minutes).

X9's sign-off
-------------

`signoff run signoff/muskie_ote.toml --record -j 10` (signoff 1.6d) ran whole
on X9's final database and GDS, from the tree of commit b321334 (the
configuration, constraints and pending list of commit 6b0a67b). It took
2 h 52 min at a peak of 19.0 GB and wrote its 17 figures to
runs/signoff.csv::

  SIGNOFF FAIL muskie_ote (not signed off): 21 passed; failed: size, drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

size and drc failed only on pending rows that their passing items made
stale: size counts 155,757 cells against the cap of 310,000, and drc passes
with no class of error beyond a stock block's (155,563 markers in 17 rules
that stock blocks break too, in the 207 of 1,035 windows that the deck
read). This commit removes the drc row.

=====================  ============================  ============================
Check                  X9 (this pass)                R16 (sixth pass)
=====================  ============================  ============================
routing                5 rule violations, 2 shorts   160,013 violations, 66,548
                       (the router's own 5)          shorts
lvs                    2 shorts                      5,000 shorts listed
drc                    no class beyond a stock       20 of 23 rule items fail
                       block's
Setup, SS, func        -158.7 ps, 1,106 endpoints,   -471.6 ps, 3,800 endpoints,
                       TNS -31.04 ns                 TNS -389.5 ns
Setup, TT and FF       met                           -76.9 ps at TT
Hold, SS / TT / FF     -8.5 / -16.0 / -23.8 ps       -98.6 / -63.6 / -81.0 ps
                       (9 / 13 / 25 endpoints)       (267 / 102 / 332)
Output hold            -6.0 ps at FF, scan_out[6]    -6.6 to -16.6 ps at 77 to
                       alone                         173 ports
Slew over 320 ps, SS   5,249 pins                    3,947 pins
Capacitance            6 outputs                     2 outputs
Port skew, SS          115.1 ps (400 of 2,861)       124.1 ps (1,391 of 2,863)
Clock slew, TT         73.5 ps at 34 pins            318.2 ps at 4,638 pins
Wire length            2.64 m                        2.97 m
Power                  139.1 mW                      139.4 mW
=====================  ============================  ============================

Bench, coverage, mutants, equivalence, gate simulation, rtl, structure,
crossings, placement, grid, power, ir, macros, corners, parasitics,
exceptions, constrained, sdc and goals pass. The worst setup path runs from
the DRAM read data storage (u_dram.u_r.storage) to the dispatcher's error
queue (u_dispatcher.u_error_queue.out_valid); the hold misses are in the
transfer engine's read error skid; the slew misses are led by the scan
enable at clock gates (548 ps at SS). X9's tree is the one that the next
section replaces, so its port skew, slack and hold buffers stand for the
old tree.

The clock tree
--------------

Record clock_tree_2.rst traced the tree's depth to the tree builder taking
the 1,517 clock gates for macro sinks, building one tree for them and one
for the free registers, and balancing the two with 294 delay buffers,
besides a trunk of five repeaters from the clock pin in the north-west
corner. The tree is now built for the registers alone, each gate is hung
beside the leaf buffers of its registers and cloned where they spread over
more than 40 um, the buffers are SLVT with one at least every 50 um, and
core_clk takes the middle slot of the west edge.

Trial X10 is the flow of commit ccf0bc7: this pass's tree, and the RTL with
the DRAM write credits (commit 0d62a5c) but without the forward wait list.
Its tree stages ran on 4 threads beside X9's sign-off run.

=================================  ===============  ===============
                                   X9               X10
=================================  ===============  ===============
Placed WNS, slow corner            +15.85 ps        +19.88 ps
Cells lifted onto the lowest row   2,754            2,764
Insertion, 95th percentile, SS     707.7 ps         462.3 ps
Branch spread, SS / TT / FF        242.5 / 172.9 /  68.8 / 57.3 /
                                   134.7 ps         53.5 ps
Macro branch, FF / SS              66.7 / 125.0 ps  71.8 / 113.0 ps
After the tree's repair, SS        -41.56 ps,       +12.97 ps, TNS 0
                                   TNS -2.51 ns
Hold buffers, tree stage           11,012           2,682 (2 inputs
                                                    without setup room)
Global route overflow              0                0
Wire length, global route          3.05 m           2.96 m
Route estimate after repair, SS    -35.05 ps,       +12.58 ps, TNS 0
                                   TNS -0.62 ns
Hold stage, inputs below margin    233 at FF        62 at FF, 0 at TT
                                                    and SS
Hold stage buffers, short          236, 33          62, 0
=================================  ===============  ===============

X10 reaches the detailed router with setup met at every corner on the
route's estimate, for the first time in this design, and with a quarter of
X9's hold buffers. The tree still misses its targets of 350 ps and 40 ps
(`make clock-tree` on X10's hold-stage database):

  FAIL clock_insertion: 95th percentile 462.3 ps at the slow corner, over 350 ps
  FAIL clock_branch_spread: branch spread 68.8 ps at the slow corner, over 40 ps

X11
---

Trial X11 is the same flow (commit 71f431a) on the RTL with the forward
wait list and the engine's write credits (design review T15 and T16), whose
pool nodes grew to 52 bits and whose pool array slots to 26 um. Synthesis
gives 162,930 cells by sign-off's count (`signoff run --only size`), against
155,757 for X9, and 55.56% utilization in the frozen outline.

=================================  ===============  ===============
                                   X10              X11
=================================  ===============  ===============
Placed WNS, slow corner            +19.88 ps        +18.99 ps
Cells lifted onto the lowest row   2,764            2,691
After the tree's repair, SS        +12.97 ps        -14.16 ps,
                                                    TNS -0.48 ns
Hold buffers, tree stage           2,682            3,103
After the hold stage, SS           +19.78 ps        +6.66 ps
Global route overflow              0                0
Route estimate after repair, SS    +12.58 ps        -37.91 ps,
                                                    TNS -0.17 ns
Hold stage buffers, short          62, 0            119, 0
=================================  ===============  ===============

X11's worst paths on the route estimate end at the dram_wdata outputs
(-45.1 ps): the W channel's read pointer fans out through four wire
buffers and a buffer of 35 loads to the output queue's 2:1 multiplexer,
whose OA21x2 drives 20.9 fF to the output buffer at a slew of 139 ps. The
outputs leaving through that multiplexer is a known weakness of the RTL.
The next is an epoch register of a transfer entry (-28.5 ps), behind a net
of 123 loads. X11's detailed route started on 12 threads after X9's sign-off had ended.
Its first pass left 119,746 violations and its second 34,919 (X9: 143,330
and 47,406), and the route had not finished when this record was written.

Not run
-------

- The ECO stage's incremental route, which clears the guides of untouched
  nets, has not run to its end on a routed database; its one trial was
  stopped by the out-of-memory killer.
- X9's ECO stage, so X9's hold and limit misses and its 5 leftover
  violations were not mended before sign-off.
- X10's detailed route, which gave way to X11's, since X11 carries the RTL
  of this commit.
- Sign-off on X10 or X11, the rebuilt tree's port skew and clock slew by
  sign-off, and the equivalence of the cloned clock gates.
- The hand-off views, the epoch check ECO on a routed database, and the
  release.
