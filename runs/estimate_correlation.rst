Route estimate against extraction
=================================

Trial X9 read -35.05 ps (TNS -0.62 ns) at the slow corner on the global
route's estimate after the route stage's repair, and -158.66 ps (TNS -31.09
ns, 1,113 endpoints) once its detailed route was extracted by the flow. The
repair stages after global routing therefore stopped about 120 ps too early.
Every reading below is a timing session on X9's databases at the slow corner
alone, with the functional constraints and the propagated tree, on 2 threads
at 3.7 GB at most: the estimate is `estimate_parasitics -global_routing` after
set_flow_rc on the hold stage's database (5_1_hold), and the extracted side
is the detailed route (5_2_detail_route) with the ECO stage's RCX
extraction read by `read_spef`. The two databases hold the same netlist.
On the hold stage's database the estimate reads -35.05 ps and -0.64 ns.

Cause
-----

The estimate's wire capacitance was short on the upper layers. Each net's
total wire capacitance and resistance were taken from the estimate's SPEF
(written by `estimate_parasitics -spef_file`) and from the RCX SPEF, and the
extracted capacitance was fitted per layer against the detailed route's own
wire lengths, read from the final DEF (81,564 nets over 5 um):

======  ===================  ===================  ============
Layer   Platform figure      RCX, fitted          Fit against
        (fF/um)              (fF/um)              the estimate
======  ===================  ===================  ============
M2      0.185                0.157                0.90
M3      0.154                0.150                0.88
M4      0.189                0.214                1.22
M5      0.172                0.184                1.10
M6      0.176                0.231                1.33
M7      0.147                0.164                1.14
======  ===================  ===================  ============

The last column fits each net's extracted capacitance against its estimate
split over the layers in proportion to the routed lengths (142,660 nets).
Signal nets of 2 to 50 fF on the estimate carried 14 to 15% more wire
capacitance once extracted, while nets under 2 fF, mostly on M2 and M3,
matched (0.99). Wire resistance agreed within 2% on nets of 2 to 20 fF, and
the fit gives 17 ohm a via, the platform's figure. On the three nets whose
global route was read layer by layer (`report_wire_length -global_route
-verbose`), the same layers were used and the global route was 3 to 24%
longer than the detailed route, most of it on M2.

Of the 60 worst extracted endpoints, 36 had the same worst path from the same
startpoint on both sides. These paths 99.4 ps on average in the data path (standard deviation 25.9 ps), and
61 ps of it sat in the stages fed by nets of 8 to 30 fF, whose capacitance
rose by 15 to 23%. The clock tree added 9.5 ps at launch and 8.0 ps at
capture, so its net effect on setup was under 2 ps. The worst path, from
the DRAM read data storage to the dispatcher's error queue, shows the pattern
(estimate, then extracted)::

  67.14   67.96   46.36   884.46 v fanout_225_33989/Y (BUFx10_ASAP7_75t_SL)
   1.88   70.34   86.93   971.39 ^ _172917_/Y (AOI211x1_ASAP7_75t_SL)
  10.74   65.03  138.91  1318.75 v _147198_/Y (OR4x2_ASAP7_75t_SL)
  26.80  154.59   73.52  1547.91 ^ _158642_/Y (OA211x2_ASAP7_75t_SL)

  67.51   58.66   44.64   894.17 v fanout_225_33989/Y (BUFx10_ASAP7_75t_SL)
   1.89   86.74  118.96  1013.12 ^ _172917_/Y (AOI211x1_ASAP7_75t_SL)
  15.16   85.13  177.49  1399.10 v _147198_/Y (OR4x2_ASAP7_75t_SL)
  35.00  202.40   77.83  1654.61 ^ _158642_/Y (OA211x2_ASAP7_75t_SL)

Fix
---

set_flow_rc now sets the capacitance of M4 to M7 to the platform's figure
times the fitted factor (1.20, 1.10, 1.30 and 1.15), with the platform's
resistance restated on the same line, because `set_layer_rc` with
`-capacitance` alone left the layer without resistance (a first try read
the clock 26 ps faster than before). M2 and M3 keep the platform's figures,
since their short nets matched. The per-net wire capacitance of the estimate
then totals 413.4 pF against 412.2 pF extracted, and 1.00 on the signal nets.

Results
-------

The table compares the worst 200 endpoints of the extracted timing with the
estimate's slack at each of them.

=======================================  ============  ============  ============
X9, slow corner                          Estimate,     Estimate,     Extracted
                                         platform RC   this commit   (RCX)
=======================================  ============  ============  ============
WNS                                      -35.05 ps     -99.79 ps     -158.66 ps
TNS                                      -0.64 ns      -15.58 ns     -31.09 ns
Failing endpoints (of the worst 3,000)   46            653           1,113
Worst 200: mean of estimate - extracted  +82.5 ps      +27.1 ps
Worst 200: standard deviation            21.6 ps       21.5 ps
Worst 200: correlation                   0.21          0.23
Worst 200: range of the difference       +26 to +153   -4 to +79
                                         ps            ps
Same paths (36, 35), extracted minus     +99.4 ps      +52.1 ps
estimate: data path
Same paths: launch / capture clock       +9.5, +8.0    -31.5, -28.5
                                         ps            ps
=======================================  ============  ============  ============

The estimate now finds the worst extracted endpoint as its own worst and
reads it 59 ps optimistic, against 124 ps before. The spread between
endpoints did not narrow, so the ranking is still weak. The clock nets, which
run on M4 to M7 too, read about 30 ps slower than extracted at launch and
at capture alike. Their extracted capacitance matched the platform's figures
(ratio 1.00 on the 3,828 nets named as clock nets), for reasons not
examined here, and `set_layer_rc` cannot give the clock a value of its own on the same
layer. For paths between registers the two errors cancel to within 3 ps.

With this estimate, the route stage's `repair_timing` (margin 20 ps, 20% of
TNS) will start from about -100 ps and 15.6 ns of TNS where it started from
-35 ps on X9, so it will work on far more endpoints and take longer. Every
stage reruns, because setup.tcl is common to all of them. The clock tree
stage estimates its wires on M5, whose capacitance rises by 10%.

Not run
-------

- No flow stage ran with the change, so the repair's result on the estimate,
  its run time and the extracted timing after it are not known.
- The mean residual of 27 ps was not taken into a setup margin for the
  repair stages.
- Hold on the changed estimate, the fast and typical corners, and the port
  paths, where the slower clock does not cancel, were not compared.
- The per-layer fit used the final DEF for routed lengths. The global
  route's per-layer lengths were read for a few nets only, because the run
  over every net was stopped after four minutes.
- Sign-off's own timing was not run here. The extracted figures are the
  flow's RCX extraction, which the ninth route pass found equal to
  sign-off's WNS.
