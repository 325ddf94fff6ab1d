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
| Cells | about 50,000 | 206,380 (46,021 flops) at TRACKER_ENTRIES 32; not met | placement_trial |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge | placement_trial |
| Starting utilization | 54% | 53.97%, core 455.54 x 227.88 um | placement_trial |
| Aspect, long edge north | about 2:1 | 2.00:1 | placement_trial |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | placement_trial |
| SLVT share | 28% or less | 11.1% | placement_trial |
| Scan | 16 chains | 16 chains, 46,021 flops | placement_trial |
| Static IR drop | 3% | not run | |
| host_cmd_rate_pct | 100 | see Status | bench workload |
| bank_rmw_rate_pct | 100 | see Status | bench workload |
| port_beat_rate_pct | 100 | see Status | bench workload |
| cmd_latency_cycles | 10 or less | see Status | bench workload |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/muskie_ote.toml --only lock,design,bench`,
synthesis, floorplan, pin and macro placement, the power grid, the scan swap,
global placement with the scan chains, legalization, `signoff run --early`
on that database, and `scripts/check_floorplan.tcl` with its failing case.
It takes about an hour on 8 threads.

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

See the closing section at the end of this file for what is closed, what is
open and which commit the figures come from.
