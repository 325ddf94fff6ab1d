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
met, RTL freeze is declared, and placed timing meets the slow corner. The
flow has run through the clock tree and its repairs; global routing was
started and has not removed its overflow. No detailed routing, GDS or whole
sign-off run exists yet, hold after the tree is not met, and the cell count
remains above its cap.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | WNS +12.7 ps, TNS 0 (hold at the fast corner +0.47 ps); on the landed RTL +6.9 ps, TNS 0 after the first repair | placement_closure: netlist of 8a22a65, flow of 2e16d41; landed check: a66e2cc with the flow of 428b110, 8 threads |
| Clock, slow corner, after the tree | 1.111 ns | WNS -22.5 ps after repair (one endpoint, a clock gate enable) | route_pass, 4_2_cts_repair |
| Hold, fast corner, after the tree | 0 | -100 ps, 14,055 endpoints below the 15 ps margin after 33,585 scan hold buffers; not met | route_pass, 4_3_cts_hold |
| Cells | about 50,000 (sign-off cap 150,000) | 154,774 (40,949 flops); not met | synthesis of a66e2cc |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge | placement_closure |
| Starting utilization | 54% at freeze | 54.0% at freeze (210fa34); 53.9% for 8a22a65 in the frozen outline | placement_closure |
| Outline, long edge north | about 2:1 | core 437.184 x 218.70 um, die 441.504 x 223.02 um, 2.00:1 | RTL freeze |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | placement_closure (check_floorplan) |
| SLVT share | 28% or less | 2.3% of cells after repair | placement_closure |
| Scan | 16 chains | 16 chains, 40,965 flops, none ending on a synchronizer | placement_closure |
| Static IR drop | 3% | not run | |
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
with its failing case. On a clean checkout of commit 5128b34, `make -j4 ci`
passed in 3,479 s (58 minutes) on 8 threads, most of it in timing-driven
global placement (1,462 s) and the mutant draw.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function`, `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
| `make unit-map` | Picture of the placed database with its registers coloured by unit |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | Clock tree, routing, the final database and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) |
| `make signoff` | Everything from a clean checkout, the whole `signoff` run and the own checks |
| `make own-checks`, `make own-checks-test` | Scan shift through every chain, four-state reset check, SLVT share, final floorplan, and each on its bad input |
| `make model` | Both Murphi models (needs rumur, `make -C model deps`) |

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
| scripts/ | Floorplan, scan shift, four-state and SLVT checks, layout picture |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, protocol models, review table, integration notes |
| runs/ | Run table, run records and pictures |

## Status

RTL freeze was declared at commit 210fa34 with its outline (core 437.184 x
218.70 um, die 441.504 x 223.02 um); the specification (RTL freeze) lists the
two RTL changes since, each with its reason. Bench and mutant figures come
from the RTL of commit a66e2cc with the bench of 81947b2, coverage from the
clean-checkout CI check of 5128b34. Placed timing
comes from the placement closure run (netlist of 8a22a65, flow of 2e16d41, 4
threads), and the clock tree and global routing figures from the pass of
runs/route_pass.rst on the same placed database. The layout runs predate the
fence pool fix of a66e2cc. Every open item is listed in signoff/pending, with
its figure and cause.

Done:
- the specification, interface specification, integration notes and review
  table (R1 to R11, S1 to S5 of the second review, T1 to T7);
- both Murphi models, which find no error with the specified rules and catch
  eight planted faults (`make model-bad`);
- the whole RTL at full size (TRACKER_ENTRIES 24) and the testbench, which
  passes all 12 runs with every throughput and latency figure at its target;
- RTL freeze with its outline, coverage and the mutant draw in CI, both
  above their bars;
- placed timing at the slow corner: +12.7 ps, TNS 0, after timing-driven
  placement, a buffer per square of loads on every net above 64 loads, and
  the engine's action stage registered ahead (runs/placement_closure.rst);
- the clock tree with its early macro branch (96.5 ps ahead at the slow
  corner), setup repair after the tree to -22.5 ps and 33,585 scan hold
  buffers (runs/route_pass.rst);
- the own sign-off checks with their failing cases; the floorplan and SLVT
  checks pass on the placed database of the closure run.

Open:
- hold after the tree: 14,055 endpoints below the 15 ps margin, worst
  -100 ps, from the spread between gated and free clock branches; left to an
  ECO stage that is not yet written;
- routing: global routing of the route pass had not removed its overflow
  in 99 minutes, when it was stopped, and in that time the router
  took the non-default rule off 210 clock nets, all of them fence pool rows;
  the congestion sits in the fence pool (256 rows of 50 bits, each row behind
  its own clock gates, read through one 256-way multiplexer) at a placement
  density of 0.65, with the scan hold buffers added on top. Detailed routing
  was not started, because its rule (no overflow, timing nearly met) is not
  met. So no GDS, final
  netlist, SPEF or hand-off views exist, the whole `signoff run` in func and
  shift has not run (IR drop, DRC and LVS included), and the ECO has not been
  made;
- size: 154,774 synthesized cells at a66e2cc against about 50,000 and a
  sign-off cap of 150,000, after three attempts (TRACKER_ENTRIES 24,
  synthesis without the mapper's buffering, cuts in every unit). The fence
  pool of 256 operations (13,240 flops) limits it;
- the own script for the latency and throughput figures was not written,
  because the `signoff` goals item reads the same figures against the locked
  goals and the project writes no check that the command makes;
- the last mutant survivor (the action pick's round-robin order among
  entries) changes nothing that the interface fixes.

Weaknesses found and not fixed:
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
  0.25 after diverging near 0.2, in every run of this design;
- the bench: a remote command answered with an error after REQUEST_TIMEOUT
  has passed since its acceptance counts as a timeout, so an early timeout at
  least 64 T cycles after acceptance would go unflagged; the lower edge of a
  timeout window is checked only where no credits are held back; a few runs
  rely on today's allocation order (pull entries from the bottom, grant
  contexts from the top, pool nodes lowest first) to reach their mutants; and
  the full-pool runs type FENCE_ENTRIES (256) into the reference model;
- duplicates reports repeated shapes across units (port lists, the staging
  and transfer buffer read ports) that were left as they are.

Cases of the second plan review, by number: 1 fixed (the invalidate waits
for earlier reads of the extent; run dram passes); 2 fixed (a timed-out
RD_REQ keeps its slot until its RD_DATA; run timeouts passes); 3 fixed (8
transfer-buffer slots kept for WR_FWD data, at most 8 WR_FWDs outstanding;
run credits passes); 4 fixed (context credits; run pull passes); 5 fixed (at
most HOST_COMMAND_LIMIT, 240, host commands outstanding, counted at the pins;
run fence passes).
