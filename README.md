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
flow of this commit runs through the clock tree, its setup and hold repairs
and global routing, which ends with 27,525 units of overflow in the region
north of the staging buffer's macros. No detailed routing, GDS or whole
sign-off run exists yet, hold after the tree is 21.9 ps short at 31 inputs,
and the cell count remains above its cap.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | WNS +20.0 ps, TNS 0 | route_pass_2: RTL of a66e2cc, flow of 9b388ee, 8 threads |
| Clock, slow corner, after the tree | 1.111 ns | WNS +17.8 ps, TNS 0 after repair; +20.0 ps after the hold stage | route_pass_2, 4_2_cts_repair and 4_3_cts_hold |
| Hold, fast corner, after the tree | 0 | -21.9 ps, 31 register and macro inputs below zero, after 12,495 hold buffers; not met | route_pass_2, 4_3_cts_hold, read at the fast corner alone |
| Global routing overflow | 0 | 27,525 (8,406 with the stock layer adjustment); not met | route_pass_2, 5_1_global_route |
| Macro branch ahead of the registers, fast corner | 50 ps or more (R10) | 2.8 ps (18.7 ps at the slow corner); not met | route_pass_2, 4_3_cts_hold |
| Cells | about 50,000 (sign-off cap 150,000) | 154,774 (40,949 flops); not met | synthesis of a66e2cc |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge, the corner east of it kept free | route_pass_2 (check_floorplan) |
| Starting utilization | 54% at freeze | 54.0% at freeze (210fa34); 53.96% for a66e2cc in the frozen outline | route_pass_2 (check_floorplan) |
| Outline, long edge north | about 2:1 | core 437.184 x 218.70 um, die 441.504 x 223.02 um, 2.00:1 | RTL freeze |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | route_pass_2 (check_floorplan) |
| SLVT share | 28% or less | 0.9% of cells after the placed repairs | route_pass_2 (check_floorplan) |
| Scan | 16 chains | 16 chains, 40,949 flops, none ending on a synchronizer; stitched again by leaf clock net after the tree | route_pass_2 (check_floorplan at placement) |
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
| `make congestion-map` | Picture of global routing's congestion report over its placement |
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
clean-checkout CI check of 5128b34. Layout figures come from the second route
pass (runs/route_pass_2.rst): the RTL of a66e2cc with the flow of commit
9b388ee, whose flow files differ from this commit's in one comment line, 8
threads to placement and 12 from the clock tree on. Every open item
of the sign-off command is listed in signoff/pending, with its figure and
cause.

Done:
- the specification, interface specification, integration notes and review
  table (R1 to R11, S1 to S5 of the second review, T1 to T8);
- both Murphi models, which find no error with the specified rules and catch
  eight planted faults (`make model-bad`);
- the whole RTL at full size (TRACKER_ENTRIES 24) and the testbench, which
  passes all 12 runs with every throughput and latency figure at its target;
- RTL freeze with its outline, coverage and the mutant draw in CI, both
  above their bars;
- placed timing at the slow corner: +20.0 ps, TNS 0, with every floorplan
  check passing, the corner east of the macro row kept free;
- the clock tree, setup repair after it (+17.8 ps), and a hold stage that
  stitches the scan chains again by leaf clock net and buffers each failing
  input where its setup slack allows (12,495 buffers, hold -21.9 ps at 31
  inputs, setup +20.0 ps);
- the own sign-off checks with their failing cases, and pictures of the
  placement by unit and of global routing's congestion.

Open:
- routing: global routing ends with 27,525 units of overflow (8,406 with the
  platform's stock layer adjustment), between x 180 and 320 um from the top
  of the staging macros to y 150 um, where the staging read registers, the
  west half of the fence pool and the staging crossbar's north buses meet.
  Detailed routing was not started, because its rule (no overflow, timing
  nearly met) is not met. So no GDS, final netlist, SPEF or hand-off views
  exist, the whole `signoff run` in func and shift has not run (IR drop, DRC
  and LVS included), and the ECO has not been made;
- hold after the tree: 31 inputs below zero at the fast corner (worst
  -21.9 ps), 86 inputs without setup room for a buffer; left to the ECO stage,
  which is not written;
- the macro branch is 2.8 ps ahead of the registers at the fast corner
  against the 50 ps of R10 (18.7 ps at the slow corner), although the tree
  stage measured 110.8 ps; the cause of that reading was not found;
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
  0.25 after diverging near 0.2, in every run of this design, and leaves
  cells over the macro row (3,265 in the second route pass), which
  legalization lifts onto the lowest row;
- the hold stage reads cfg_clk's registers with both corners loaded, which
  overstates their misses (-116.8 ps there against -21.9 ps at the fast
  corner alone), so it adds some buffers that are not needed;
- the scan chains stitched again by leaf clock net have 300 mm of links, and
  their stitching loop repeats the one of global placement;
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
