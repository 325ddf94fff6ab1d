# Muskie-OTE

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. It keeps an ownership directory of 8,192
extents of 1 MiB in eight SEC-DED protected banks, sends every host write to
the extent's owner (its own DRAM cache over AXI4, or the partner controller
over a credit-based link), and moves ownership between the two controllers by
a request, grant, invalidate and acknowledge exchange that fences the
extent's operations and releases them in order. It is implemented flat in
ASAP7 at 900 MHz with 20 fakeram_256x128 macros.

![Legalized placement of the first full synthesis](runs/placed_trial.png)

The design is **not signed off**. The RTL and testbench pass every bench run
with the throughput and latency targets met, and the flow has run through
placement and the clock tree; global routing was started and not finished. Placed timing, the cell count
and the mutant score still miss their targets, and no routed database, GDS or
full sign-off run exists yet.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | WNS -314 ps, TNS -545 ns; not met | landing check of commit 210fa34 |
| Clock, slow corner, after the tree | 1.111 ns | WNS -398 ps before repair (netlist of commit 8fc192e) | clock_tree |
| Cells | about 50,000 (sign-off cap 150,000) | 154,972 (40,964 flops); not met | landing check of commit 210fa34 |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge | landing check of commit 210fa34 |
| Starting utilization | 54% | 53.97%, core 437.18 x 218.70 um | landing check of commit 210fa34 |
| Aspect, long edge north | about 2:1 | 2.00:1 | landing check of commit 210fa34 |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | landing check of commit 210fa34 |
| SLVT share | 28% or less | 0.5% of cells, legalized before repair | landing check of commit 210fa34 |
| Scan | 16 chains | 16 chains, 40,964 flops | landing check of commit 210fa34 |
| Static IR drop | 3% | not run | |
| host_cmd_rate_pct | 100 | 100 | bench workload, commit 210fa34 |
| bank_rmw_rate_pct | 100 | 100 | bench workload, commit 210fa34 |
| port_beat_rate_pct | 100 | 100 | bench workload, commit 210fa34 |
| cmd_latency_cycles | 10 or less | 10 (local 8 to 9, remote 9 to 10) | every bench run, commit 210fa34 |
| Bench runs | 12 of 12 | 12 of 12 | `make function`, commit 210fa34 |
| Coverage | 90% of lines and branches | 99.0% lines, 98.4% branches | `make coverage`, commit 210fa34 |
| Mutants | 85% of all, 14 of 20 control | 21 of 30 (70%); control 16 of 20 | `make mutants` on the RTL of commit 210fa34 with the bench of this commit |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/muskie_ote.toml --only lock,design,bench`, the
mutant draw and coverage (`--only mutants`, `--only coverage`), then
synthesis, floorplan, pin and macro placement, the power grid, the scan swap,
global placement with the scan chains, legalization, `signoff run --early`
on that database, and `scripts/check_floorplan.tcl` with its failing case.
The mutant draw is open (listed in signoff/pending), so `make ci` passes with
it. On a clean checkout of commit 210fa34, `make -j4 ci` passed in about
50 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function`, `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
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

Bench, coverage and mutant figures come from commit 210fa34, on which
`make ci` passed on a clean checkout. Placed timing comes from the same
checkout (`make placed-timing`). The clock tree and global routing figures
come from the runs recorded in runs/clock_tree.rst and runs/routing_trial.rst,
on older netlists as named there. Every open item is listed in
signoff/pending, with its figure and cause.

Done:
- the specification, interface specification, integration notes and review
  table (R1 to R11, the five cases S1 to S5 of the second review, and T1 to T7
  found while building the transfer engine);
- both Murphi models, which find no error with the specified rules and catch
  eight planted faults (`make model-bad`);
- the whole RTL at full size (TRACKER_ENTRIES 24), and the testbench, which
  passes all 12 runs with every throughput and latency figure at its target;
- coverage above 90% in CI, and the mutant draw in CI;
- the flow through placement and the clock tree with its early macro branch,
  run at full size; the stages for post-tree repair, global and detailed
  routing, fill and the hand-off views are written, and of these only the
  post-tree repair (stopped) and global routing (unfinished) have run;
- the own sign-off checks with their failing cases, run on the legalized
  database of commit 4c22969 and on the RTL, not yet on a final layout.

Open:
- placed timing: WNS -314 ps against -56 ps after two setup repairs. The
  reset copies removed the reset fanout group. The worst paths now run from
  the engine's action stage (u_xfer.a3_valid) through the path that lets a
  request pass the empty request queue, added to meet the 10-cycle latency,
  and from the staging read crossbar into the DRAM write queue;
- size: 154,972 synthesized cells against about 50,000 and a sign-off cap of
  150,000. The transfer engine holds 21,212 of the 40,964 flops, 13,240 of them
  in the fence pool of 256 operations that R1 and HOST_COMMAND_LIMIT size.
  Three attempts (TRACKER_ENTRIES 24, synthesis without the mapper's
  buffering, cuts in every unit) took it from 206,380 to 154,972;
- mutants: 21 of 30 caught over all modules (26 needed); the survivors sit in
  the engine's rarely reached paths (high-index tracker timeouts, firmware
  resolution during a transfer), the fence pool free map after reuse, the read
  table and the arbiter;
- the clock tree: about 750 ps of insertion at the slow corner, 200 ps of
  spread between gated and free branches; the cfg_clk gate is now kept out of
  the tree builder's balancing (it was clocked 700 ps late);
- routing: global routing of an older netlist overflowed, with the scan
  enable left unbuffered as one net of 42,385 pins; the repair stage now
  buffers it, which no run has checked yet. Detailed routing, the GDS, the
  whole sign-off run in func and shift, IR drop and the ECO are not done;
- RTL freeze is not declared, because size and placed timing still call for
  RTL changes.

Cases of the second plan review, by number: 1 fixed (the invalidate waits
for earlier reads of the extent; run dram passes); 2 fixed (a timed-out
RD_REQ keeps its slot until its RD_DATA; run timeouts passes); 3 fixed (8
transfer-buffer slots kept for WR_FWD data, at most 8 WR_FWDs outstanding;
run credits passes); 4 fixed (context credits; run pull passes); 5 fixed (at
most HOST_COMMAND_LIMIT, 240, host commands outstanding, counted at the pins;
run fence passes).
