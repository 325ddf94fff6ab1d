Tenth route pass
================

This pass routed trial X11 to the end, signed it off whole, and put the
epoch check ECO into its final database. X11 is the flow of commit 71f431a
on the RTL of commit 7b63132 (the write credits and the forward wait list),
with the clock tree of record clock_tree_2.rst and the route estimate
before the RC calibration. Its stages up to the hold stage after global
routing are in route_pass_9.rst.

Detailed route
--------------

The detailed route ran on 12 threads from the hold stage's database and
reached no violation after 20 passes, in 1 h 40 min at a peak of 28.1 GB.
It is the first route of this design with no violation left, against 5
after 30 passes on X9 (2 h 20 min).

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      119,746     5      1,440       10     291         15     14
1      34,919      6      1,021       11     110         16     3
2      31,855      7      779         12     24          17     3
3      4,772       8      642         13     14          18     3
4      2,015       9      550         14     14          19     0
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The route has 2.56 m of wire (X9: 2.64 m) and 2.77 million vias, with no
antenna violation. The final database and GDS were made straight from the
detailed route, as on X9
(`make FLOW_ROUTED=build/flow/5_2_detail_route.odb build/flow/final.gds`,
5 min), so X11's ECO stage, which mends hold and limit misses after the
route, did not run on it.

X11's sign-off
--------------

`signoff run signoff/muskie_ote.toml --record -j 12` (signoff 1.6d) ran whole
on X11's final database and GDS from the tree of commit 71f431a. It took
2 h 46 min at a peak of 19.7 GB, with a memory low of 1 GB available when
the epoch check's stage ran beside it, and wrote its 17 figures to
runs/signoff.csv::

  SIGNOFF FAIL muskie_ote (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing, drc and lvs checks failed only on pending rows of X9's figures under which
nothing failed any more ("nothing fails under the pending row ... remove the
row"): the route has no violation and no open net, lvs traced no short, and
drc found no class beyond a stock block's (141,943 markers in 16 rules that
stock blocks break too, in the 207 of 1,035 windows that the deck read).
This commit's pending list drops those rows.

=====================  ============================  ============================
Check                  X11 (this pass)               X9 (ninth pass)
=====================  ============================  ============================
routing                no violation, no open         5 rule violations, 2 shorts
lvs                    no short                      2 shorts
drc                    no class beyond a stock       no class beyond a stock
                       block's                       block's
Setup, SS, func        -137.8 ps, 668 endpoints,     -158.7 ps, 1,106 endpoints,
                       TNS -17.93 ns                 TNS -31.04 ns
Output setup, SS       -54.6 ps at dram_wdata[8]     met
                       (56 of 932)
Setup, TT and FF       met                           met
Hold, SS / TT / FF     met / met / -2.1 ps           -8.5 / -16.0 / -23.8 ps
                       (1 endpoint)                  (9 / 13 / 25 endpoints)
Output hold            met                           -6.0 ps at FF, scan_out[6]
Slew over 320 ps       5,742 / 2,502 / 3,023 pins    5,249 / 1,476 / 1,751 pins
(SS / TT / FF)
Capacitance            1 to 3 outputs                6 outputs
Port skew              passes                        115.1 ps at SS
Clock slew, TT         135.4 ps at 372 pins          73.5 ps at 34 pins
Static IR drop         passes                        passes
Cells (size)           162,930                       155,757
Wire length            2.56 m                        2.64 m
Power                  148.2 mW                      139.1 mW
=====================  ============================  ============================

Bench, coverage, mutants, equivalence, gate simulation, rtl, structure,
crossings, placement, grid, power, ir, macros, corners, parasitics,
exceptions, constrained, sdc, size, design, lock and goals pass. The worst
setup path runs from u_xfer.opened_last[6] through an OA222 of 13 loads
and a buffer of 99 loads to the enable of a transfer entry's clock gate,
which samples it about 40 ps before the leaf registers' clock; the output
setup misses are the dram_wdata outputs behind the output queue's 2:1
multiplexer, which the RTL of commit 3a8e6c5 removes. The one hold miss
is a scan input in the transfer engine's request queue.

Of the 5,742 pins over the slew limit at SS, 2,754 are scan enable inputs.
The scan enable's 20 um squares left BUFx24 buffers of up to 139 loads
whose output slew is 69 to 83 ps but whose far loads see 594 ps, on nets
that the route estimate had under the limit. The other 2,988 are logic
pins just over the limit (median 345 ps). The flow now repairs with a 20%
slew margin and gives the scan enable squares of 8 um (commit ff9f91a).
The clock slew misses sit at register clock pins in the directory banks
(g_dir_bank[4].u_bank.read_word[106] the worst).

The own checks of the closed design ran on X11's final database and
netlist with the scripts of this commit: final floorplan (55.56% in the
frozen outline), SLVT share (5.27%), scan shift through all 16 chains,
latency on the netlist (local 9, remote 10 cycles, 400 commands in 400
cycles) and wiring pass. The scan shift and latency checks first stopped
on X11's netlist because the clock gate model covered ICGx1 only, and the
new tree sizes and clones gates up to ICGx5 in SLVT; every size is now
modelled. The hand-off views were written from the same database
(``make views``, 16 minutes, Integration notes, Hand-off views).

The flow's final stage reported +87.02 ps of setup slack on this database,
against sign-off's -137.83 ps. A session of the slow corner alone with the
final stage's own SPEF read back gives -137.83 ps, and one that reads the
parasitics of an extraction in the same session gives +155.45 ps, so the
timer had not taken the in-session extraction. The final stage now reads
its SPEF back and reports the slow corner alone (commit 2e59a52). The ECO
stage was not affected, since it extracts in one session and reads the
SPEF in the next.

The epoch check ECO on X11
--------------------------

`make eco` (ECO_START set to X11's final database, 4 threads) synthesized
the patched copy, found the change in X11's final netlist, mapped it, and
put it in with flow/eco_epoch.tcl:

=================  ===========  =========
Site               Spare cells  New cells
=================  ===========  =========
g_dir_bank_0       4            25
g_dir_bank_1       4            40
g_dir_bank_2       6            34
g_dir_bank_3       4            24
g_dir_bank_4       4            49
g_dir_bank_5       8            25
g_dir_bank_6       4            24
g_dir_bank_7       4            26
u_csr              10           112
Total              48           359
=================  ===========  =========

56 register inputs were taken over and 30 new cells resized. The first
placement of the new cells ignored the flow's cell padding, so the ECO
repair's placement check failed on 290 cells; the stage now pads them
(commit 9b23e2a). The route stopped once at DRT-1231 on a pin of the fence
pool's scan enable (u_xfer.u_pool.g_row[152].payload_row[9]/SE), took that
net off and routed again, and ended with no violation after 4 passes in
11 min at 28.9 GB.

That route is not usable. The stage had cleared the guides of every net
that it did not touch, so that the router would take only the 736 touched
nets, and the router then dropped the wiring of every other net: the
database kept 16,251 um of wire, against 2.56 m, and 193,175 nets of two
pins or more had no wire. The ECO repair after it extracted 10,620
segments, and its timing (+132.07 ps) is meaningless. Nothing of this
database was signed off. The guide clearing was taken out of both ECO
stages (commit a9f8c45), so an ECO route again covers the whole design, at
the cost of a detailed route, and every ECO route now ends with a check
that each net of two pins or more has a wire (own check `make wiring`,
which fails on this database and on a copy of X11's final database with
one wire taken off, and passes on X11's).

Two earlier starts of the ECO beside the sign-off run were stopped by a
memory guard of the run script at 2 GB and 1 GB available, so that the
sign-off run kept priority.

Not run
-------

- X11's ECO stage (flow/eco.tcl after the detailed route), which would have
  added hold buffers and resized drivers before sign-off.
- An ECO route that keeps the other nets' wiring without a full route: the
  only form that ran whole here loses them. Routing the mended nets alone
  needs the other nets held as fixed shapes, which has not been written.
- The epoch check's sign-off (frozen, goals, timing) on a routed ECO
  database, and the hand-off views of X11 and of the ECO.
