# Muskie-OTE

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. It keeps an ownership directory of 8,192
extents of 1 MiB in eight SEC-DED protected banks, sends every host write to
the extent's owner (its own DRAM cache over AXI4, or the partner controller
over a credit-based link), and moves ownership between the two controllers by
a request, grant, invalidate and acknowledge exchange that fences the
extent's operations and releases them in order. It is implemented flat in
ASAP7 at 900 MHz with 20 fakeram_256x128 macros.

![Final routed layout of trial X9, the macro row along the south edge](runs/route_pass_9_final.png)

The design is **not signed off**. The whole sign-off run has run on a
database routed to the end of detailed routing for the first time: trial X9
of the ninth route pass (runs/route_pass_9.rst), the flow of commit 6b0a67b
on the RTL of commit 7833702, with its final database taken straight from
the detailed route. Its verdict was SIGNOFF FAIL: 21 checks passed, drc among
them with no class of error beyond a stock block's; routing and lvs keep the
router's 5 leftover violations (2 shorts), and slack (setup -158.7 ps at the
slow corner), clocks and electrical are open, each listed in signoff/pending
with its figure and cause. Since X9, the clock tree has been rebuilt
(runs/clock_tree_2.rst), the DRAM write-response deadlock, a deadlock of
two controllers at FWD_LIMIT and a loop through the engine's bank port have
been fixed in the RTL (design review T14 to T16), the DRAM and host outputs
leave their registers directly, and the ECO stage now routes only the nets
that it mends. Trial X11, the RTL of commit 7b63132 on this commit's flow,
reaches the detailed router with no global route overflow and -37.9 ps at
the slow corner on the route's estimate; its detailed route was running at landing, and nothing with the
new tree or the new RTL has been signed off. What is closed, what is open
and the known weaknesses are listed in Status and known issues, in doc/.
The figures below name their runs; bench, coverage and mutants come from
the landing check of commit 45e798d and pass again on 0dad4e8.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | +18.99 ps, TNS 0 (X11); +19.88 ps (X10); +15.85 ps (X9) | route_pass_9, 3_4_placed_repair |
| Clock, slow corner, after the tree | 1.111 ns | +6.66 ps after the hold stage, -14.16 ps (TNS -0.48 ns) after the tree's repair (X11); +19.78 and +12.97 ps (X10); -41.56 ps with X9's tree | route_pass_9 (X11, X10), route_pass_8 (X9) |
| Global routing overflow | 0 | 0 on every layer, no cell over capacity (X9, X10, X11); met | route_pass_8, route_pass_9 |
| Clock, slow corner, router's estimate | 1.111 ns | -37.91 ps, TNS -0.17 ns (X11, at the dram_wdata outputs); +12.58 ps, TNS 0, met at every corner (X10); -35.05 ps (X9) | route_pass_9, 5_1_global_route |
| Hold buffers | as few as the margin needs | 3,103 at the tree and 119 after global routing, none short (X11); 2,682 and 62 (X10); 11,012 and 236, 33 short (X9) | route_pass_9, 4_4_cts_hold and 5_1_hold |
| Detailed routing | no violation | 5 violations after 30 passes, 2 h 20 min (X9); X11 running at landing; not met | route_pass_8 (X9) |
| Sign-off setup and hold, func and shift, three corners | no negative slack | setup -158.7 ps at SS (1,106 endpoints, TNS -31.04 ns), met at TT and FF; hold -8.5 / -16.0 / -23.8 ps at SS / TT / FF (9 / 13 / 25 endpoints); output hold -6.0 ps at scan_out[6]; not met | route_pass_9 (X9), `signoff run --record` |
| Sign-off routing, lvs, drc | clean, no drc class beyond a stock block's | 5 rule violations and 2 shorts (the router's leftovers); drc passes; not met | route_pass_9 (X9) |
| Sign-off electrical | no slew, capacitance or fanout miss | 5,249 pins over the slew limit at SS (scan enable at clock gates, 548 ps), 6 over capacitance; not met | route_pass_9 (X9) |
| Port skew, slow corner | 55.6 ps | 115.1 ps (400 of 2,861 port registers) with X9's tree; the rebuilt tree spreads the port registers over 32.9 ps on the estimate (own reading); not met | route_pass_9 (X9), clock_tree_2 |
| Clock slew, typical corner | 60 ps | 73.5 ps at 34 of 40,923 register clock pins (X9; 318.2 ps at 4,638 on R16); not met | route_pass_9 (X9) |
| Clock tree insertion and branch spread, slow corner | 350 ps at the 95th percentile, 40 ps (Specification, Clock tree) | 462.3 ps and 68.8 ps (X10), against 707.7 and 242.5 ps with X9's tree; not met | route_pass_9, `make clock-tree` |
| Macro branch ahead of the registers | 58 ps or more at FF, 120 ps or less at SS | 71.8 and 113.0 ps (X10), 72.1 ps at FF (X11); met | route_pass_9, 4_2_macro_branch |
| Global placement | its overflow target without going back, no cell over a macro | overflow target reached (X11 at iteration 940); about 950 cells still end over the macro row and are lifted by legalization; not met for the macro row | route_pass_8, placement_macro_row |
| Static IR drop | 3% | passes on X9's final database | route_pass_9 (X9) |
| Cells | about 50,000 (sign-off cap 310,000, twice the planned 155,000) | 162,930 by sign-off's count on the RTL of 7b63132 (X11); 155,757 on X9 | `signoff run --only size` |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge, pairs over the core's width with pin channels of 10 um | check_floorplan |
| Starting utilization | 54% at freeze | 54.0% at freeze (210fa34); 55.56% for the netlist of 45e798d in the frozen outline | check_floorplan, landing check of 45e798d |
| Outline, long edge north | about 2:1 | core 437.184 x 218.70 um, die 441.504 x 223.02 um, 2.00:1 | RTL freeze |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | check_floorplan, landing check of 45e798d |
| SLVT share | 28% or less | 2.74% of cells on R16's final netlist; 5.0% with the rebuilt tree's SLVT buffers and gates on X9's placement | route_pass_6 (R16), clock_tree_2 |
| Scan | 16 chains | 16 chains, 44,342 flops on the placed netlist of 45e798d, none ending on a synchronizer | check_floorplan, landing check of 45e798d |
| Latency and command rate on the netlist | 10 cycles, one command a cycle | local write 9, local read 9, remote write 10, remote read 10; 400 commands in 400 cycles on R16's final netlist; the same on this commit's RTL (`make latency-rtl`) | route_pass_6 (R16), latency-rtl |
| host_cmd_rate_pct, bank_rmw_rate_pct, port_beat_rate_pct | 100 | 100, 100, 100 | landing check of 45e798d |
| cmd_latency_cycles | 10 or less | 10 | landing check of 45e798d |
| Bench runs | every run passes | 11 of 11; the own checks dram_latency, dram_reissue and link_pair pass, and reissue_loop on the RTL of 5350599 | landing check of 45e798d; own checks on 92203c2; reissue_loop |
| Coverage | 90% of lines and branches | 99.60% lines, 98.63% branches | landing check of 45e798d |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), control 20 of 20 | landing check of 45e798d |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs two jobs side by side. One is synthesis, floorplan, pin and macro
placement, the power grid, the scan swap, the fence pool's array, global
placement with the scan chains (routability-driven, without the timing
reweight that the full flow uses), legalization, `signoff run --early` on
that database, and `scripts/check_floorplan.tcl` with its failing case. The
other is `signoff run signoff/muskie_ote.toml --only lock,design,bench`,
then the mutant draw and coverage (`--only mutants`, `--only coverage`).
Timing-driven placement, the later stages and the own checks run under
`make signoff`, outside CI. On a clean clone of commit 0dad4e8, `.ci/run`
(which calls `make ci` after installing make, jq and python3) passed in
1,329 s (22 minutes), with the sign-off checks on 8 threads, while a detailed
route on 12 threads shared the machine; on commit 45e798d it took 949 s
beside a sign-off run. The commits after 0dad4e8 change text and the epoch
check's patches and scripts, which CI does not run; `make eco-src` and
`make eco-function` pass on them.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function`, `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
| `make unit-map` | Picture of the placed database with its registers coloured by unit |
| `make congestion-map` | Picture of global routing's congestion report over its placement |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | Clock tree, routing (global route with repair, hold stage, detailed route), the ECO stage and the final database, and the hand-off views (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, pin order) |
| `make final ROUTE_END_ITERATION=0`, `make gds ROUTE_END_ITERATION=0` | A first full pass: the detailed router stops after its first pass, and the final stage reads its database without the ECO stage |
| `make FLOW_ROUTED=build/flow/5_2_detail_route.odb gds` | The final database and GDS straight from the detailed route, without the ECO stage (trial X9) |
| `make signoff` | Everything from a clean checkout, the whole `signoff` run and the own checks |
| `make clock-tree CLOCK_TREE_INPUT=DB`, `make clock-tree-test` | Insertion delay, branch spread, port registers and the macro branch of a database with its tree (with `CLOCK_TREE_SPEF` for a routed one), one session a corner, against the limits in flow/settings_route.tcl, and the same check failing on the placed database |
| `make own-checks`, `make own-checks-test` | Scan shift through every chain, four-state reset check, SLVT share, final floorplan, latency and command rate on the final netlist and on the four-state RTL, the DRAM port at a slow cache memory controller (`make dram-latency`), released operations while no write credit is left (`make dram-reissue`), two extents in a transfer state against the engine's bank port (`make reissue-loop`), two engines joined by the link (`make link-pair`), and each on its bad input |
| `make model` | Both Murphi models (needs rumur, `make -C model deps`) |
| `make eco-src` | The epoch check's patched copy under build/eco/src: the committed tree with eco/*.patch applied in order, stopping on a patch that does not apply |
| `make eco-function` | `signoff run signoff/muskie_ote_eco.toml --only lock,design,bench` on the patched copy |
| `make eco-bank-cells`, `make eco-csr-cells` | One directory bank, or ote_csr, synthesized alone, frozen and patched, with the flow's synthesis settings |
| `make eco-cells ECO_START=...` | The epoch check found in the start netlist, mapped, and its spare and new cells counted by site, without opening the database |
| `make eco-model` | The transfer model with repeated grants, and its planted fault, on the patched copy (outside CI) |
| `make eco` | The epoch check on the closed routed database: the patched copy synthesized, the change put in on the banks' and CSR spare cells by flow/eco_epoch.tcl, routed again, the flow's ECO repair, fill, views and GDS under build/eco/flow |
| `make eco ECO_ROUTE_END_ITERATION=0`, `make eco ECO_ROUTE=global` | The same on a start database whose detailed route is not clean: the router stops after its first pass, or the stage stops after global routing; either skips the ECO repair |
| `make eco-equiv` | `signoff run signoff/muskie_ote_eco.toml --only equiv,rtl` on the ECO's final database |

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, jq and rumur. Build results
go to build/, which may be a link to a cache folder. A stage runs again when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the macro's behavioural model |
| tb/ | Self-checking testbench and reference model |
| model/ | Murphi models of the protocol and the bank pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Synthesis settings and the Tcl stages |
| scripts/ | Floorplan, scan shift, four-state and SLVT checks, layout picture, hold census and clock arrival diagnostics (run by hand, each with its usage in its header) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, protocol models, review table, integration notes, status and known issues |
| runs/ | Run table, run records and pictures |

## Open

The items below are open. Status and known issues, in doc/, gives each
with its figures, and the weaknesses found and not fixed.

- Sign-off: routing and lvs (the router's 5 leftover violations on X9),
  slack, clocks and electrical, each in signoff/pending with X9's figures.
  Nothing with the rebuilt tree or this commit's RTL has been signed off.
- X11's detailed route, its ECO stage and sign-off; the ECO stage's
  incremental route has not run to its end on a routed database.
- The route estimate, 120 ps optimistic at the slow corner on X9, is now
  calibrated to the extraction (runs/estimate_correlation.rst); no flow
  stage has run with the calibration.
- The clock tree's targets (462.3 ps and 68.8 ps against 350 and 40 ps at
  the slow corner on X10).
- About 950 cells over the macro row after global placement.
- The epoch check ECO on a routed database (328 new cells against 400,
  counted on X6's netlist and not yet placed, its layout, detailed route and
  frozen check), the hand-off views of both designs,
  release 1.0 and a whole `make signoff` from a clean checkout.
