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

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through placement exist at full size; timing repair, the clock
tree, routing and the sign-off run do not yet.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner | 1.111 ns | placed without repair: WNS -2,018 ps (unbuffered reset and CSR fanout) | placement_trial |
| Cells | about 50,000 | 187,083 (44,405 flops) at TRACKER_ENTRIES 24; not met | landing check of commit 4c22969 |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge | placement_trial |
| Starting utilization | 54% | 53.97%, core 450.74 x 225.45 um | landing check of commit 4c22969 |
| Aspect, long edge north | about 2:1 | 2.00:1 | placement_trial |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | placement_trial |
| SLVT share | 28% or less | 10.6% (unrepaired) | landing check of commit 4c22969 |
| Scan | 16 chains | 16 chains, 44,405 flops | landing check of commit 4c22969 |
| Static IR drop | 3% | not run | |
| host_cmd_rate_pct | 100 | 100 | bench workload |
| bank_rmw_rate_pct | 100 | 100 | bench workload |
| port_beat_rate_pct | 100 | 71 (link RX 71, TX 87); not met | bench workload |
| cmd_latency_cycles | 10 or less | 21 (local commands 9 to 10, remote 13, 16-beat WR_FWD 21); not met | bench workload |
| Bench runs passing | 12 of 12 | 4 of 12 (workload, dram, timeouts, ecc) | `make function` |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/muskie_ote.toml --only lock,design,bench`,
synthesis, floorplan, pin and macro placement, the power grid, the scan swap,
global placement with the scan chains, legalization, `signoff run --early`
on that database, and `scripts/check_floorplan.tcl` with its failing case.
On a clean clone of commit 4c22969 it passed in 43 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function` | Lock, design and bench checks of `signoff` |
| `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
| `make model` | Both Murphi models (needs rumur, `make -C model deps`) |

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, KLayout, jq and rumur. Build results go to build/,
which may be a link to a cache folder. A stage runs again when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and the macro's behavioural model |
| tb/ | Self-checking testbench and reference model |
| model/ | Murphi models of the protocol and the bank pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Synthesis settings and the Tcl stages |
| scripts/ | Floorplan and scan check, layout picture |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, protocol models, review table, integration notes |
| runs/ | Run table, run records and pictures |

## Status

The figures above come from commit d79809c: the bench figures from
`make function` on that commit, and the layout figures from the run
recorded in runs/placement_trial.rst, made on the RTL of the same day at
TRACKER_ENTRIES 32 before that commit. Every open item is listed in
signoff/pending, with its figure and cause.

Done:
- the interface specification, the specification with its derived sizes,
  the integration notes and the review table (R1 to R11 and five later cases);
- both Murphi models, which find no error with the specified rules, and eight
  planted faults that they catch (`make model-bad`);
- the whole RTL at full size, and the testbench with its reference model;
- the SDC for func and shift, the flow through detailed placement, and the
  landing check through global placement, legalization, early sign-off and
  the floorplan and scan check (which fails on its bad input as it should).

Open:
- eight bench runs fail (fence, pull, credits, remote, errors, core_reset,
  csr_reset, random). A pull at the threshold never sends its REQ, and the
  engine returns context credits that no freed context owes;
- latency (21 cycles against 10) and the link port rate (71% against 100%).
  Unfinished changes to the dispatcher, DRAM master, link port and staging
  buffer that cut latency were taken back out, because with them the
  workload run failed on DRAM write data;
- size: 206,380 synthesized cells against about 50,000. The transfer engine
  is about half of it (the fence pool of 256 operations and the tracker
  entries). At TRACKER_ENTRIES 24 (from commit b58dcbd) synthesis gives
  187,083 cells, still above the sign-off cap of 150,000 logic cells;
- placed timing after repair is not known; before repair the worst setup
  slack is -2,018 ps on unbuffered reset and CSR fanout;
- mutants and coverage are not run, since the bench does not pass and RTL
  freeze has not been declared. The outline, the clock tree, routing, GDS,
  the full sign-off run, the own sign-off scripts (scan shift, four-state
  simulation, latency) and the ECO are not started.

Cases of the second plan review, by number: 1 fixed (the invalidate waits
for earlier reads of the extent; checked in the bench's dram run, which
passes); 2 fixed (a timed-out RD_REQ keeps its slot until its RD_DATA;
checked in the timeouts run, which passes); 3 fixed (8 transfer-buffer slots
kept for WR_FWD and at most 8 WR_FWDs outstanding), its check in the credits
run still failing; 4 fixed (context credits), its check in the pull run
still failing; 5 fixed (at most 240 host writes outstanding), its check in
the fence run still failing.
