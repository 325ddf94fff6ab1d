Epoch check ECO routed on X11
=============================

This run put the epoch check into the final database of trial X11 (RTL of
commit 7b63132, route_pass_10.rst) and routed it to the end of detailed
routing for the first time. Its stage was flow/eco_epoch.tcl from the tree of
commit 9b23e2a with the route that keeps every net's guides and the wiring
check (design review L5), the final stage's slack report of commit 2e59a52,
and one route of the whole design (commit 7478908), on 8 threads:
``make build/eco/flow/5_4_epoch.odb ECO_START=<X11 final.odb> ECO_THREADS=8``,
then ``make build/eco/flow/final.gds``.

Placement and mapping
---------------------

The mapper found the change in X11's final netlist, and the stage took 49
spare cells and placed 363 new ones, within the goal of 400. 56 register
inputs were taken over and 30 new cells were resized on the placement
estimate, where the worst slack went from -253.1 ps with the new cells
unsized to -8.6 ps (TNS -13.2 ps).

=================  ===========  =========
Site               Spare cells  New cells
=================  ===========  =========
g_dir_bank_0       4            25
g_dir_bank_1       4            40
g_dir_bank_2       6            34
g_dir_bank_3       4            24
g_dir_bank_4       5            53
g_dir_bank_5       8            25
g_dir_bank_6       4            24
g_dir_bank_7       4            26
u_csr              10           112
Total              49           363
=================  ===========  =========

Route
-----

741 nets were touched and 329 of them had wires to take off. With every
guide kept, the router took the whole design again. Its first attempt stopped
about ten minutes in at DRT-1231 on a scan enable pin of the fence pool
(u_xfer.u_pool.g_row[152].payload_row[9]), whose net the stage then unwired
and routed again, and the second attempt ran 30 passes. The stage took
2 h 38 min and peaked at 32.2 GB, against 1 h 40 min and 28.1 GB for X11's
own route on 12 threads.

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      120,553     8      645         16     22          24     14
1      34,383      9      590         17     22          25     14
2      32,432      10     390         18     21          26     14
3      4,910       11     249         19     20          27     7
4      2,210       12     145         20     16          28     7
5      1,452       13     70          21     15          29     7
6      1,093       14     29          22     15          30     7
7      822         15     23          23     14
=====  ==========  =====  ==========  =====  ==========  =====  ==========

Seven violations were left, five shorts and two spacing violations on M2 to
M4, at two places: near (196.9, 91.7) um between signal nets and VSS, and
near (256.3, 88.0) um and (191.6, 201.7) um against the supply rails. Every
net of two pins or more has a wire (``make wiring`` on the final database),
and the route holds 2.57 m of wire (X11: 2.56 m) and 2.78 million vias. The
final stage reported ``worst slack max -131.20`` and ``tns max -20423.92`` at
the slow corner on its own extraction (X11's sign-off: -137.83 ps, TNS
-17.93 ns), and ``worst slack min 12.64`` there.

Sign-off by group
-----------------

``signoff run signoff/muskie_ote_eco.toml --only
lock,size,design,bench,equiv,rtl,frozen,goals,placement,routing,drc,lvs,corners,parasitics,slack,clocks,electrical
-j 10 --out build/signoff/eco_groups`` (signoff 1.6d) ran on the ECO's final
database and GDS. Coverage, mutants, gate simulation, grid, macros,
structure, crossings, exceptions, constrained, sdc, power and ir were left
out to fit the working stretch, and the run is not a whole sign-off.

============  ==========  ===================================================
Check         Verdict     What it read
============  ==========  ===================================================
lock          pass
design        pass        14 of 14 items, the patched copy
bench         pass        14 of 14 items; mutant survivor note as on the
                          frozen design
size          pass
frozen        fail        5 of 6 items: outline, pins, pin order, ports and
                          placement kept; the exception for fill matched no
                          change
equiv         fail        6 of 44,366 registers of bank 7 differ from the
                          patched copy synthesized whole; 14 macro inputs
                          undecided
rtl           fail        the same 6 registers against the patched RTL; 127
                          macro inputs undecided
placement     pass        4 of 4 items
drc           fail        2 markers of M4.AUX.3 at the leftover short to VSS
lvs           fail        4 shorts, the route's leftover violations
corners       pass        11 of 11 items
parasitics    pass        3 of 3 items
slack         fail        setup -131.2 ps at SS in func (733 endpoints, TNS
                          -18.54 ns), output setup -59.8 ps at dram_wdata[8],
                          hold -2.7 ps at FF (3 endpoints)
electrical    fail        6,136 pins over the slew limit at SS, 2 to 3
                          outputs over capacitance
clocks        fail        clock slew 198.3 ps at TT at the ECO's new counter
                          flop u_csr.stale_grant_counter[4], 353 of 44,366
                          register clock pins over 60 ps (X11: 135.4 ps at
                          372); port skew passes
routing       not done    still running when this record was written
goals         not done    waits for every other check
============  ==========  ===================================================

Against X11's own sign-off, setup moved from -137.8 ps to -131.2 ps at the
worst endpoint, but 65 endpoints more miss. 32 missing endpoints lie in the
banks and ote_csr (X11: 6), where the ECO's own logic misses by up to 93.7 ps
(g_dir_bank[4].u_bank.fence_count[3]), 58.8 ps (bank 5's ecc_valid) and
50.6 ps (u_csr.stale_grant_counter[14]), because the new cells were sized on
the placement estimate only and the flow's ECO repair was not run.

The equivalence and rtl checks failed on six registers of bank 7
(decision_outcome bits 0, 1 and 3, ecc_valid, stale_grant and
write_pending), the registers that the stale condition drives. The mapper
had taken a rare net of bank 7 for the grant commit condition (record
eco_epoch.rst, Bank 7 on X11). The mapper is fixed and ``make eco-proof``
now proves each bank's changed logic against the patched RTL before the
layout stage starts (commit a8ce41f), but the layout stage has not run again
with the fixed mapping. The frozen check failed only on its exception for
fill, which matched no change because sign-off does not compare fill; every
kept item (outline, pins, pin order, ports, placement) passed, and the
exception is gone (commit 85d3af4). Routing, lvs and drc failed on the
route's seven leftover violations.

What failed or did not run
--------------------------

* The route left seven violations after 30 passes, where X11's own route
  reached none after 20. No stage mends them without another route of the
  whole design, which takes the guides of every net.
* The ECO's 24 new flops take their clock from nets of the existing tree,
  and the stage places them by their data connections, so the stale grant
  counter's flops see 198.3 ps of clock slew at TT. The stage gives new
  flops no leaf buffer of their own.
* The layout stage with the fixed mapping, and so a routed ECO database that
  passes equiv and rtl.
* The flow's ECO repair after the route (``ECO_REPAIR=1``), which would route
  the design a second time.
* Sign-off's coverage, mutants, gate simulation, grid, macros, structure,
  crossings, exceptions, constrained, sdc, power and ir on the ECO, and the
  ECO's hand-off views.
