# Muskie-OTE

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. It keeps an ownership directory of 8,192
extents of 1 MiB in eight SEC-DED protected banks, sends every host write to
the extent's owner (its own DRAM cache over AXI4, or the partner controller
over a credit-based link), and moves ownership between the two controllers by
a request, grant, invalidate and acknowledge exchange that fences the
extent's operations and releases them in order. It is implemented flat in
ASAP7 at 900 MHz with 20 fakeram_256x128 macros.

![Placed design, registers coloured by unit](runs/placed_units.png)

The design is **not signed off**. The RTL and testbench pass every bench run
with the throughput and latency targets met, the mutant and coverage bars are
met, RTL freeze is declared, and every bench run passes on the synthesized
and the final netlist. The flow runs from a clean checkout to a GDS, and the
whole sign-off run in func and shift at the three corners has run on the
GDS of the sixth route pass (runs/route_pass_6.rst, R16), whose detailed
router was bounded to its first pass because global routing kept 1,921
units of overflow: 18 checks pass, and size, routing, drc, lvs, slack,
clocks and electrical are open, each listed in signoff/pending (Sign-off run
below). Setup misses by 472 ps at the slow corner and hold by 99 ps, on
wires that still carry the router's violations. The seventh route pass
(runs/route_pass_7.rst) found what the overflow was made of, the fence
pool's stacked clock gates and a scan enable strung on a chain of large
buffers across the pool, and with the scan enable buffered by squares of its
loads (commit 51854eb) global routing leaves no overflow on any layer, the
tree's repair ends at -7.5 ps, and the first route reads -223.6 ps, against
-268.8 ps. The cell count remains above its cap.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | WNS +20.2 ps, TNS 0 | route_pass_5 (R12) and route_pass_6 (R15): flow of ed4ae0d and of 57b7b63 from synthesis, 8 threads |
| Clock, slow corner, after the tree | 1.111 ns | WNS -7.53 ps, TNS -0.03 ns after repair with the flow of commit 51854eb (-52.76 ps, TNS -15.5 ns with that of ed4ae0d); +17.8 ps, TNS 0, on the tree of route_pass_2; not met | route_pass_7 (X6), route_pass_6 (R15), route_pass_2; 4_3_cts_repair |
| Hold, fast corner, after the tree | 0 | -21.9 ps, 31 register and macro inputs below zero, after 12,495 hold buffers; not met | route_pass_2, 4_3_cts_hold, read at the fast corner alone |
| Global routing overflow | 0 | 0 on every layer with the flow of commit 51854eb (3.38 m, 21 minutes), 5 cells of the two-dimensional route still one track over; 1,921 left after 15 rounds with the flow of commit ed4ae0d (3.40 m, 23 minutes), where the fence pool's next-pointer clock gates stack; met on the layers | route_pass_7 (X6, 6 threads); route_pass_6 (R15, R16) on 12 |
| Clock, slow corner, router's estimate | 1.111 ns | WNS -16.6 ps, TNS -48.9 ps after repair on the estimate (route_pass_3); -188.4 ps, TNS -41.0 ns on route_pass_4's tree with the clock instances locked during repair (route_pass_5, R11C); -268.8 ps, TNS -59.1 ns on the first route of R16, and -223.6 ps, TNS -39.9 ns on X6's with the flow of commit 51854eb, neither repaired there because cells of the route kept overflow; not met | route_pass_3, route_pass_5 (R11C), route_pass_6 (R16), route_pass_7 (X6), 5_1_global_route |
| Hold, router's estimate | 0 | 2,189 inputs below 5 ps at the fast corner, 1,009 at the typical, 892 at the slow; 3,814 buffers added, 200 inputs left short (R16: 2,822, 1,651 and 784; 4,456 buffers, 779 short); not met | route_pass_7 (X6), route_pass_6 (R16), 5_1_hold, one session a corner |
| Detailed routing | no violation | 226,926 violations by the router's count after its first pass on X6 with the flow of commit 51854eb (61,951 markers, 54 minutes), 248,444 on R16 (63,723 markers, 36 minutes), over the fence pool and along the macro row's north edge; bounded to the first pass, as in route_pass_3 (366,031 there); not met | route_pass_7 (X6) and route_pass_6 (R16), 5_2_detail_route on 12 threads |
| Sign-off timing, func and shift, three corners | no negative slack | setup -471.6 ps at SS (3,800 endpoints, TNS -389.5 ns), hold -98.6 ps at SS (267) and -81.0 ps at FF (332), on extracted wires with the router's violations left (route_pass_3: -134.2 ps and -39.9 ps); not met | route_pass_6 (R16), `signoff run` on the database routed for one pass |
| Macro branch ahead of the registers, fast corner | 50 ps or more (R10) | 73.1 ps (144.6 ps at the slow corner) on the router's estimate with the branch stage of this commit; met there. 0.4 ps in route_pass_3 | route_pass_4, 5_1_hold measure steps |
| Cells | about 50,000 (sign-off cap 150,000) | 153,216 without buffers and ties (154,218 in all, 40,923 flops) with the synthesis of this commit, 153,750 at a66e2cc; 146,524 with a mapper that weighs every cell, which placed 69 ps worse and was not adopted; not met | synthesis_cells (R12, R13), `signoff run --only size` |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge, the corner east of it kept free | route_pass_2 (check_floorplan) |
| Starting utilization | 54% at freeze | 54.0% at freeze (210fa34); 53.96% for a66e2cc in the frozen outline | route_pass_2 (check_floorplan) |
| Outline, long edge north | about 2:1 | core 437.184 x 218.70 um, die 441.504 x 223.02 um, 2.00:1 | RTL freeze |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | route_pass_2 (check_floorplan) |
| SLVT share | 28% or less | 2.74% of cells (5,465 of 199,801, fill and taps aside) | route_pass_6 (R16) final netlist, `make vt-mix` |
| Scan | 16 chains | 16 chains, 40,923 flops, none ending on a synchronizer; 128 random bits shifted through each chain of the final netlist | route_pass_6 (R16) final netlist, `make scan-shift` |
| Static IR drop | 3% | VSS 2.86% (20.0 mV) at the staging macros, VDD 1.93% (13.5 mV), with the bumps of this commit; VSS 3.38% with the earlier pattern | route_pass_3 database, `signoff run --only ir` with this commit's sources |
| Latency and command rate on the netlist | 10 cycles, one command a cycle | local write 9, local read 9, remote write 10, remote read 10; 400 commands in 400 cycles | route_pass_6 (R16) final netlist, `make latency` |
| host_cmd_rate_pct | 100 | 100 | bench workload, commit a66e2cc |
| bank_rmw_rate_pct | 100 | 100 | bench workload, commit a66e2cc |
| port_beat_rate_pct | 100 | 100 | bench workload, commit a66e2cc |
| cmd_latency_cycles | 10 or less | 10 (local 8 to 9, remote 9 to 10) | every bench run, commit a66e2cc |
| Bench runs | 12 of 12 | 12 of 12 | `signoff run --only design,bench`, commit a66e2cc |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | `make coverage` in the CI check of commit 5128b34 |
| Mutants | 85% of all, 14 of 20 control | 29 of 30 (96.7%); control 20 of 20 | `signoff run --only mutants` on the RTL of a66e2cc with the bench of this commit |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/muskie_ote.toml --only lock,design,bench`, the
mutant draw and coverage (`--only mutants`, `--only coverage`), then
synthesis, floorplan, pin and macro placement, the power grid, the scan swap,
timing-driven global placement with the scan chains, legalization,
`signoff run --early` on that database, and `scripts/check_floorplan.tcl`
with its failing case. On a clean checkout of commit ed4ae0d, `.ci/run`
(which calls `make ci` after installing make, jq and python3) passed in 2,452 s
(41 minutes), with the sign-off checks on 8 threads, while other runs shared
the machine; the landing check of commit 57b7b63 passed in 2,467 s. This
commit's changes lie outside the stages that `make ci` runs, and `.ci/run`
was not run on it here.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function`, `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
| `make unit-map` | Picture of the placed database with its registers coloured by unit |
| `make congestion-map` | Picture of global routing's congestion report over its placement |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | Clock tree, routing (global route with repair, hold stage, detailed route), the ECO stage and the final database, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) |
| `make final ROUTE_END_ITERATION=0`, `make gds ROUTE_END_ITERATION=0` | A first full pass: the detailed router stops after its first pass, and the final stage reads its database without the ECO stage |
| `make signoff` | Everything from a clean checkout, the whole `signoff` run and the own checks |
| `make own-checks`, `make own-checks-test` | Scan shift through every chain, four-state reset check, SLVT share, final floorplan, latency and command rate on the final netlist, and each on its bad input |
| `make model` | Both Murphi models (needs rumur, `make -C model deps`) |
| `make eco-src` | The epoch check's patched copy under build/eco/src: the committed tree with eco/*.patch applied in order, stopping on a patch that does not apply |
| `make eco-function` | `signoff run signoff/muskie_ote_eco.toml --only lock,design,bench` on the patched copy |
| `make eco-bank-cells` | One directory bank synthesized alone, frozen and patched, with the flow's synthesis settings |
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
| doc/ | Specification, interface, protocol models, review table, integration notes |
| runs/ | Run table, run records and pictures |

## Sign-off run

`signoff run signoff/muskie_ote.toml --record` (signoff 1.6d, `-j 10`) ran
whole, in func and shift at the slow, typical and fast corners, on the final
database and GDS of R16 in the sixth route pass: the flow of commit b9cb7f2
from synthesis, with the detailed router bounded to its first pass. It ran
from the tree of commit 7e84e1d (configuration, constraints and pending list
of that commit), started at 13:47 UTC and took 3 h 9 min; its 17 figures
are in runs/signoff.csv, which it wrote. Its verdict was SIGNOFF FAIL, not
signed off: 18 checks passed; sdc, constrained, exceptions and record failed
only on their pending rows, written before they had reported, since no item
of theirs failed (this commit removes those rows; the run was not repeated
without them); size, routing, drc, lvs, slack, clocks and electrical are
open, each listed in signoff/pending with its figure and cause.

| Check | Verdict | Figure or cause |
|---|---|---|
| lock, design, structure, bench, coverage, equiv, placement, grid, gatesim, mutants, rtl, goals | PASS | 15 of 15 bench items; survivor 24 only; 24 of 24 gatesim runs on both netlists; the final netlist equal to the synthesized one with scan_en = 0, and to the RTL (13 of 127,526 compare points rest on 20,000 random cycles) |
| parasitics, corners, macros, power, crossings, ir | PASS | static drop within its limit on both rails at the bumps of the configuration |
| exceptions, constrained, sdc, record | every item passes | the run marked them FAIL only because their pending rows, written before they had reported, were still listed; this commit removes the rows. record wrote its 17 figures to runs/signoff.csv |
| size | OPEN | 153,216 cells without buffers and ties against 150,000 |
| slack | OPEN | setup -471.6 ps at SS (3,800 endpoints, TNS -389.5 ns), -76.9 ps at TT; hold -98.6 ps at SS (267), -63.6 ps at TT (102), -81.0 ps at FF (332); output hold -6.6 to -16.6 ps at 77 to 173 ports; in func and shift |
| electrical | OPEN | 3,947 pins over the slew limit at SS (1,012 at TT, 973 at FF), the worst the scan enable at the fence pool's clock gates (1.20 ns); 2 outputs over capacitance |
| clocks | OPEN | port skew of core_clk 124.1 ps at SS against 55.6 ps (1,391 of 2,863 port registers), 91.8 ps at TT, 75.0 ps at FF; clock slew 318.2 ps at TT against 60 ps at 4,638 of 40,923 register clock pins; 11 of 16 items pass |
| drc | OPEN | 20 of 23 rule items fail on the router's violations, in the 207 of 1,035 windows that the deck read (M4 bends 3,176, M4 spacing 2,544 and 3,770, M5 spacing 1,108 among them) |
| lvs | OPEN | 5,000 shorts listed (VDD to VSS among them), from the router's violations; 6 of 7 items pass |
| routing | OPEN | 160,013 rule violations and 66,548 shorts in the wires (shorts on M2 20,698; end-of-line keep-out on M2 32,298; cut spacing on V3 6,022), most north of the fifth to eighth macros and over the fence pool; no open net; 4 of 44 items pass |
| antenna | N/A | the kit has no antenna rules |
| rebuilt, frozen, levels, faults | N/A | nothing listed; no macro is a hardened block with a GDS |

The own checks (`make own-checks own-checks-test`) ran on R16's final netlist
and database and pass, each failing on its bad input.

## Status

RTL freeze was declared at commit 210fa34 with its outline (core 437.184 x
218.70 um, die 441.504 x 223.02 um); the specification (RTL freeze) lists the
two RTL changes since, each with its reason. The sign-off figures and the
own checks come from R16 of the sixth route pass (runs/route_pass_6.rst):
the RTL, synthesis and flow of commit b9cb7f2 from synthesis on this machine,
8 threads to placement and 12 from the tree on, with the detailed router
bounded to its first pass; the whole sign-off run on it (Sign-off run above)
used the configuration of commit 7e84e1d. The flow of this commit differs
from R16's in the tree's hold stage, which holds scan inputs to a margin of
their own (trial X3), and in the repair stage, which buffers the scan enable
by squares of its loads (trial X6 of the seventh route pass,
runs/route_pass_7.rst); X6 is the flow of commit 51854eb on R15's synthesis
and placement, and its figures to global routing and the hold stage are in
that record. Every open item of the sign-off command is listed in
signoff/pending, with its figure and cause.

Done:
- the specification, interface specification, integration notes and review
  table (R1 to R11, S1 to S5 of the second review, T1 to T8);
- both Murphi models, which find no error with the specified rules and catch
  eight planted faults (`make model-bad`);
- the whole RTL at full size (TRACKER_ENTRIES 24) and the testbench, which
  passes all 12 runs with every throughput and latency figure at its target,
  and all 12 on the synthesized and the final netlist from random and
  all-ones starts;
- RTL freeze with its outline, coverage and the mutant draw in CI, both
  above their bars;
- placed timing at the slow corner: +20.2 ps, TNS 0 (R12), and every
  floorplan check passing on the same synthesis in the CI check of commit
  ed4ae0d, the corner east of the macro row kept free;
- synthesis that keeps the RTL's array words, state encodings and every
  register that only ever loads a one, so that the RTL check passes every
  item on the routed layout of R16;
- the clock tree, with the macro branch sized at the fast corner by a stage of
  its own (74.0 ps ahead of the registers there in R12, R10), setup repair
  after it, and a hold stage that stitches the scan chains again by leaf
  clock net and buffers each failing input where its setup slack allows;
- global routing, repair on the router's estimate with the clock instances
  held in place where the route has no overflow left (a congested route goes
  on unrepaired, since each repeater was routed again through the
  congestion), and a hold stage ahead of detailed routing that reads each
  corner in a session of its own and mends output ports too; the same steps
  form the ECO stage after detailed routing;
- full passes from synthesis to GDS: detailed routing bounded to one pass
  (ROUTE_END_ITERATION=0), fill, extraction, a GDS streamed from the final
  database with its wires, the final netlist and SPEF, and the whole
  `signoff run` in func and shift at the three corners on that database
  (route_pass_3, and R16 of route_pass_6, whose run had not finished at
  landing);
- static IR drop within 3% on both rails with the bump pattern of this
  commit (VSS 2.86%, VDD 1.93% on the third pass's database);
- the own sign-off checks on R16's final netlist (scan shift through
  every chain, four-state reset, SLVT share, floorplan, latency and command
  rate), each seen to fail on its bad input. The constraints set no slew
  limit on the clock paths, so no own clock-slew script is needed; the clock
  pins are held to Liberty's limits by sign-off's electrical check.

Open:
- detailed routing does not converge: R16's first pass leaves 248,444
  violations by the router's count (63,723 markers in its report), over the
  fence pool and along the macro row's north edge from the fifth to the
  eighth macro; the third pass's second pass removed about a quarter a pass.
  R16's global route kept 1,921 units of overflow, where the fence pool's
  256 next-pointer clock gates stand stacked in 45 x 10 um with the trees
  and enables that leave them, and the scan enable crossed the pool on a
  chain of BUFx24 buffers; with the scan enable buffered by squares (commit
  51854eb, X6) no layer keeps overflow, but 5 cells of the two-dimensional
  route stay one track over, and the router's first pass on X6 still
  leaves 226,926 violations, in upright stripes over the pool 5.4 um apart,
  the pitch of the logic grid's M5 strap pairs and their via stacks to the
  rails;
- the repair on the router's estimate does not run: with any cell of the
  two-dimensional route over capacity, each repeater's nets are routed
  again over the whole grid, and repair_design added none in 8 minutes on
  X6's route, so the flow goes on unrepaired there, with 4,137 pins over their slew or
  capacitance limit on X6's estimate (the roots of some payload gates'
  trees at 790 ps of slew);
- timing at sign-off on R16's wires: setup -471.6 ps at the slow corner
  (3,800 endpoints, into the staging macros' write data), hold -98.6 ps at
  the slow and -81.0 ps at the fast corner, 77 to 173 output ports short of
  output hold, 3,947 pins over the slew limit at the slow corner (the scan
  enable at the pool's clock gates, 1.20 ns, on the chain that commit
  51854eb replaces) and 2 over the capacitance limit; port skew of core_clk
  124.1 ps at the slow corner against 55.6 ps, and clock slew up to 318 ps
  at the typical corner against 60 ps at 4,638 register clock pins. These
  rest on wires with the router's violations, so they guide rather than
  judge;
- routing, lvs and drc fail on the router's violations: on R16 the routing
  check finds 160,013 rule violations and 66,548 shorts (no open net), lvs
  lists 5,000 shorts, VDD to VSS among them, and drc fails 20 of 23 rule
  items (bends and spacing on M4 to M6 most) On X6's GDS a partial sign-off run
  had reported drc (20 of 23 rule items, M4 bends 2,716 against 3,176) and
  lvs (5,025 shorts) at landing; its slack, electrical and routing checks
  had not reported (runs/route_pass_7.rst);
- the tree's hold stage: 14,599 buffers on R15's tree (12,482 with this
  commit's margin for scan links), from branches whose clock gates' inputs
  spread over 75 ps at the fast corner, and from the derates on the clock
  path that two registers do not share (5% of about 400 ps); balancing the
  branches took 5,657 buffers out but left global routing worse (trial X2);
- size: 153,216 cells without buffers and ties against about 50,000 and a
  sign-off cap of 150,000, after four attempts (TRACKER_ENTRIES 24,
  synthesis without the mapper's buffering, cuts in every unit, a mapper
  that weighs every cell). The weighted mapper reached 146,524 cells, under
  the cap, but its netlist placed at -48.4 ps against +20.2 ps
  (runs/synthesis_cells.rst). The fence pool of 256 operations (13,240
  flops) limits the count;
- the ECO stage, the hand-off views and a routed database without
  violations wait for a detailed route that converges;
- the last mutant survivor (the action pick's round-robin order among
  entries) changes nothing that the interface fixes.

- the epoch check (the requirements' ECO) stands as patches in eco/ to the
  interface, RTL, specification and transfer model, which `make eco-src`
  applies to a copy under build/eco/src. On that copy every bench run of
  the frozen design passes (12 of 12) and the transfer model with repeated
  grants finds no error. The bench has no stale-grant run yet, and the
  bench already holds the command's maximum of 12 runs. `make eco` puts the
  change into the closed routed database (flow/eco_epoch.tcl). On trial
  X6's database, whose detailed route is not clean, it was run to global
  routing (runs/eco_epoch.rst): 80 spare cells and 996 new cells against
  the goal of 400, no frozen cell moved, and the final netlist passes
  signoff's equiv against the synthesized patched copy and its rtl check
  against the patched RTL. The ECO's detailed
  route and signoff's frozen check each needed more than the 11.8 GB that
  the run was allowed and were stopped, so neither has a result.

Weaknesses found and not fixed:
- with the epoch check, a pull entry holds one GNT at a time, so a stale
  GNT that arrives just ahead of the pull's own GNT makes the own GNT be
  dropped as unexpected, and the transfer fails at its timeouts (Interface
  specification of the patched copy, Stale grants);
- with one controller reset alone, answers to its earlier requests can reach
  it under reused tags, and the specification does not say who drops them;
- the 2-entry response header queue relies on the engine taking a header
  every cycle;
- a WR_FWD starting on its first beat lets a slow host hold the request
  channel;
- the DRAM master's 32-entry tables keep full rate only while the memory
  controller answers within about 27 cycles;
- outputs leave through a 2:1 queue multiplexer rather than straight from a
  register (accepted in the specification); during rst_n cfg_clk runs at the
  core_clk rate;
- global placement ends by reverting to its snapshot at an overflow of about
  0.2 to 0.25 after diverging, in every run of this design, with one timing
  reweight as with two, and leaves cells over the macro row (2,755 in the
  fourth route pass), which legalization lifts onto the lowest row; in R15
  the density overflow stalled at 0.19 to 0.20 while the wire length grew
  fivefold, and the run went back to its snapshot at 0.240;
- the tree's hold stage reads cfg_clk's registers with both corners loaded,
  which overstates their misses (-116.8 ps there against -21.9 ps at the
  fast corner alone), so it adds some buffers that are not needed; the
  hold stage after global routing and the ECO stage read one corner a
  session;
- the flow's hold steps read the functional constraints with the scan
  enable free, because with the shift mode's enable at 1 OpenSTA passes no
  clock through the clock gates; shift-mode hold between core_clk and
  cfg_clk, which the shift mode divides by one, is left to sign-off;
- the scan chains stitched again by leaf clock net have 300 mm of links, and
  their stitching loop repeats the one of global placement;
- detailed routing of this design takes 29 GB and 36 minutes (R16, this
  machine) to 90 minutes a pass on 12 threads, and the final database holds 905,498 fillers, since the
  plain fillers are one and two sites wide;
- a four-state Icarus run of the RTL (read through read_slang) stalled in
  the latency check's command burst after 74 commands, where the netlist and
  the bench's Verilator runs do not; the cause was not looked into;
- the bench: a remote command answered with an error after REQUEST_TIMEOUT
  has passed since its acceptance counts as a timeout, so an early timeout at
  least 64 T cycles after acceptance would go unflagged; the lower edge of a
  timeout window is checked only where no credits are held back; a few runs
  rely on today's allocation order (pull entries from the bottom, grant
  contexts from the top, pool nodes lowest first) to reach their mutants; and
  the full-pool runs type FENCE_ENTRIES (256) into the reference model;
- with a congested route, the global routing stage leaves every net
  unrepaired; the scan enable reached 1.20 ns of slew at the pool's clock
  gates in R16, on a chain that the flow of commit 51854eb no longer builds;
- the fence pool's clock gates of each kind share one centroid, since every
  row keeps its registers spread along the pool bit by bit, and placement
  stacks them there (scripts/gate_sinks.tcl); setting them on a lattice
  after placement (trial X5b, flow/gate_lattice.tcl) routed no better than
  X6 and read 48 ps worse on its first route, so they stay stacked;
- the tree builder adds chains of delay buffers (five BUFx12 in series on
  some branches) to balance its register tree against the clock gates' tree,
  and the clock reaches registers after about 760 ps at the slow corner,
  which the derates turn into hold misses between registers far apart in
  the tree;
- duplicates reports repeated shapes across units (port lists, the staging
  and transfer buffer read ports) and the session preamble (stage input,
  constraints and estimates) repeated across the flow's stage scripts and
  the diagnostic scripts of the sixth route pass, and the walk through a
  net's buffers to its loads written three times (global placement's scan
  stitching, flow/clock_balance.tcl and scripts/gate_sinks.tcl), since
  moving it into the common setup file would start every stage again; they
  were left as they are.

Cases of the second plan review, by number: 1 fixed (the invalidate waits
for earlier reads of the extent; run dram passes); 2 fixed (a timed-out
RD_REQ keeps its slot until its RD_DATA; run timeouts passes); 3 fixed (8
transfer-buffer slots kept for WR_FWD data, at most 8 WR_FWDs outstanding;
run credits passes); 4 fixed (context credits; run pull passes); 5 fixed (at
most HOST_COMMAND_LIMIT, 240, host commands outstanding, counted at the pins;
run fence passes).
