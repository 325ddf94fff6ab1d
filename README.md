# Muskie-OTE

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. It keeps an ownership directory of 8,192
extents of 1 MiB in eight SEC-DED protected banks, sends every host write to
the extent's owner (its own DRAM cache over AXI4, or the partner controller
over a credit-based link), and moves ownership between the two controllers by
a request, grant, invalidate and acknowledge exchange that fences the
extent's operations and releases them in order. It is implemented flat in
ASAP7 at 900 MHz with 20 fakeram_256x128 macros.

![Final routed layout of trial X11, the macro row along the south edge](runs/route_pass_10_final.png)

The design is **not signed off**. The sign-off figures below come from
trial X11 of the tenth route pass (runs/route_pass_10.rst): the flow of
commit 71f431a on the RTL of commit 7b63132, routed to the end of detailed
routing with no violation, its final database taken straight from the
detailed route, and the whole `signoff run signoff/muskie_ote.toml --record`
made on it from the tree of 71f431a (2 h 46 min, 19.7 GB). Its verdict was
SIGNOFF FAIL with 22 checks passed. The routing, lvs and drc checks failed
only on pending rows of X9's figures that nothing failed under any more, so
the route is clean, and port skew and static IR drop pass; setup at the slow
corner (-137.8 ps), output setup (-54.6 ps), hold at the fast corner
(-2.1 ps at one endpoint), clock slew at the typical corner and the slew
limit stay open, each listed in signoff/pending with its figure and cause.

The RTL of this commit mends the faults found by driving the engine through
its ports, in three passes (records runs/port_faults.rst,
runs/port_faults_2.rst and runs/port_faults_3.rst): host and DRAM read
back-pressure that held grants,
pulls, partner reads and write responses, transfer timers that carried over
into the next wait, requests lost at PARTNER_RESET or sent towards a partner
still in reset, credits of refused REQs, a grant ahead of a repaired entry's
writes, writes that overtook a failed transfer's list, XFER_FAILED naming
only the last failure, late answers after a timeout, parked requests
counted as protocol errors, REQs and INVs of pull entries that PARTNER_RESET
fails, which were sent after the partner's return, and a host read rate that
the read data queue cut far below one beat a cycle. Host reads are issued
to DRAM without a reservation, and their beats wait in a 32-beat read data
queue; a host read that finds no room there at its first beat is dropped and
issued again, so host reads keep one beat a cycle at the DRAM latencies of
the Interface specification and only the host's own reads wait for
host_rdata_ready. From a PARTNER_RESET write until the partner's LINK_RESET
no request message is sent, and the REQs and INVs of the failed pull
entries never are. Every bench run passes, port_rules with a check of each
fault and of host reads answered with err while the error queue in front of
host_rdata is full (runs/error_queue_check.rst), and run dram with the host
read rate at DRAM latencies of 20 to 480 cycles.

This RTL has not been routed or signed off (runs/route_pass_14.rst,
runs/route_pass_15.rst, runs/route_pass_16.rst). The bench, coverage and
mutant figures of the table come from the tree of commit 9a42197 and the
landing check of 60d9e2c, and the own-check figures from that of 3178d4c; all carry the RTL
of 5fe6fe4, which is this commit's RTL.

Trial X19, this RTL with the flow of 688f25a, synthesized to 219,431 cells
and placed at +13.45 ps at the slow corner, against the placement target of
-56 ps; after its clock tree's hold stage it read -46.02 ps of setup and
-61.54 ps of hold on the tree's estimate. X20 ran it again and repeats it
figure for figure. Read stage by stage with read-only global routes
(route_pass_15), X20 routes after its
first repair (no overflow, 3.18 m of wire), and its clock tree stage crowds
the east third of the core: the tree cut the read data queue's 32 clock
gates, whose registers the placer had spread over 155 um by 130 um, into
1,720, and its legalization moved 14,565 cells by 5 um or more, so the
east third's cells with padding fill 92% of its area after the tree and 95%
after its hold stage, and 3 overflows are left after the tree stage alone
(4.30 m of wire). X20's own global route stage, after the hold stage,
ended with 254,679 overflows at 60.61% of the resources and 5.41 m of
wire, 19,936 of its 20,000 reported cells in the east third, where the
read data queue's nets take 20.3% of the crossings, more than any other
unit. X18, the RTL of the first two passes,
ended its global route with 155,429 overflows.

This commit's flow places the read data queue as an array above the east end
of the fence pool, against the north edge, with each place's gate cut into
12 compact gates that the tree keeps whole (X22, runs/route_pass_16.rst).
Its first repair ended at -117.77 ps with 2,325 failing endpoints, and it
placed at -113.79 ps (TNS -4.02 ns, 80 endpoints below zero), against the
placement target of -56 ps: the paths left run from the dram_wready port to
the W channel's output registers (33 endpoints), through an and-or beside
the transfer buffer's macros, and from the dispatcher's read_in_slot to its
host_beat_room and free_at_least (35). With the array west of the pool (X21)
the first repair ended at -170.29 ps, and above the pool's west part (X23)
at -144.36 ps (placed -146.20 ps), so each of the three places misses the
placement target of -56 ps, where the free queue of X20 met it: the array
takes the north band from logic that meets the north pins, the link's
request queue in X22, and the paths from the link, the transfer engine and
the DRAM write port to it cross the core. X22 routes after its first repair
(read only: no overflow, 3.31 m of wire). Its tree, run by hand on its
legalized placement before the placed repair, made 384 gates for the queue
and 785 for the pool (X20: 1,720 and 1,711), moved 5,479 cells by 5 um or
more (X20: 14,565) and routes read only with no overflow at 4.04 m (X20: 3
overflows, 4.30 m). The flow's own tree stages on X22's placed database
ended at -147.34 ps of setup and -72.43 ps of hold on the tree's estimate
after the hold stage, with the east third at 93% of its area with padding,
and a first routing pass of that database, read only, overflows 134,759
times, most in the east third. X22's global route stage and detailed route
have not run. The last layout that finished is X11, above.

The epoch check ECO was routed on X11's final database for the first time
(runs/eco_route.rst): 363 new cells and 49 spare cells, one route of the
whole design with seven violations left, and sign-off by group on it, in
which the equivalence checks found a wrong mapping in one directory bank.
The mapper is fixed and now proved bank by bank before the layout stage,
but the ECO has not been laid out again, and not on this commit's RTL. Its
patches were taken again against this commit's tree, and its patched copy
passes all 12 bench runs (`make eco-function`). What is closed, what is open and
the known weaknesses are listed in Status and known issues, in doc/. Bench,
coverage and mutants come from the runs named in the table.

## Targets and results

| Target (the Muskie-OTE requirements) | Goal | Result | Run |
|---|---|---|---|
| Clock, slow corner, placed | 1.111 ns, WNS -56 ps or better | -117.77 ps after the first repair with this commit's flow (X22, read data queue array in the north-east; 2,325 failing endpoints); placed at -113.79 ps, TNS -4.02 ns, 80 endpoints below zero (X22); -146.20 ps placed with the array above the pool's west part (X23) and -176.40 ps west of the pool (X21); +13.45 ps, TNS 0 on this RTL with the flow of 688f25a (X19, X20); +20.08 ps on the RTL of c75bd94 before the mends (X14); not met with this commit's flow | route_pass_16, route_pass_15, route_pass_14, route_pass_12 |
| Global routing overflow | 0 | 0 on every layer, no cell over capacity (X9, X10, X11, X14); on this RTL with this commit's flow, read-only routes: 0 after the first repair (X22, 3.31 m) and 0 after a tree run by hand on X22's legalized placement (4.04 m), 134,759 at the first pass after X22's own tree hold stage (no extra iterations); with the flow of 688f25a: 0 after the first repair and 3 after the clock tree stage (X20, read-only routes), 254,679 after the tree's hold stage (X20, the flow's global route stage, 60.61% of the resources); 155,429 on X18, the RTL of the first two port fault passes; the flow's global route stage not run with this commit's flow; not met for the mended RTL | route_pass_8, route_pass_9, route_pass_14, route_pass_15, route_pass_16 |
| Detailed routing | no violation | 0 after 20 passes in 1 h 40 min (X11); 0 after 22 passes in 3 h on 12 threads (X14, RTL of c75bd94); met for those RTLs; not run on this commit's RTL (X19 through its clock tree; X18 stopped at global routing with overflow) | route_pass_10, route_pass_13 |
| Sign-off routing, lvs, drc | clean, no drc class beyond a stock block's | routing no violation and no open; lvs no short; drc no class beyond a stock block's (141,943 markers in 16 stock rules, 207 of 1,035 windows) | route_pass_10 (X11), `signoff run --record` |
| Sign-off setup, func and shift, three corners | no negative slack | -137.8 ps at SS in func (668 endpoints, TNS -17.93 ns, worst into a transfer entry's clock gate enable); output setup -54.6 ps at dram_wdata[8]; met at TT and FF and in shift; not met | route_pass_10 (X11) |
| Sign-off hold, func and shift, three corners | no negative slack | -2.1 ps at FF at one endpoint, met at SS and TT; no output hold miss; not met | route_pass_10 (X11) |
| Sign-off electrical | no slew, capacitance or fanout miss | 5,742 pins over the slew limit at SS (2,754 scan enable inputs, 594 ps), 1 to 3 outputs over capacitance; fanout met; not met | route_pass_10 (X11) |
| Port skew, slow corner | 55.6 ps | passes (X11; X9 read 115.1 ps); met | route_pass_10 (X11) |
| Clock slew, typical corner | 60 ps | 135.4 ps at 372 of 44,342 register clock pins (X11; X9 73.5 ps at 34); not met | route_pass_10 (X11) |
| Clock tree insertion and branch spread, slow corner | 350 ps at the 95th percentile, 40 ps (Specification, Clock tree) | latest sink 462.4 ps, mean 411.2 ps at SS in X11's Liberty view; 462.3 ps and 68.8 ps on X10's estimate; not met | route_pass_10, route_pass_9 |
| Macro branch ahead of the registers | 58 ps or more at FF, 120 ps or less at SS | 71.8 and 113.0 ps (X10), 72.1 ps at FF (X11); met | route_pass_9, 4_2_macro_branch |
| Static IR drop | 3% | passes on X11's final database (180 VDD and 198 VSS source points) | route_pass_10 (X11) |
| Global placement | its overflow target without going back, no cell over a macro | overflow target reached (X11 at iteration 940); about 950 cells still end over the macro row and are lifted by legalization; not met for the macro row | route_pass_8, placement_macro_row |
| Cells | about 50,000 (sign-off cap 310,000, twice the planned 155,000) | 219,431 synthesized on this commit's RTL (X19), 215,964 on the RTL of the first two port fault passes (X18), of which the read data queue's 8,512 flip-flops and their multiplexer are the main growth; 188,134 after the first port fault mends (X15) and 163,780 before them; 162,930 by sign-off's count on X11; size passed on X11 | route_pass_14, route_pass_12, route_pass_10 (X11) |
| Macros | 20 fakeram_256x128 | 20, one row on the south edge, pairs over the core's width with pin channels of 10 um | check_floorplan |
| Starting utilization | 54% at freeze | 54.0% at freeze (210fa34); 55.56% for X11's netlist in the frozen outline | check_floorplan, landing check of 45e798d |
| Outline, long edge north | about 2:1 | core 437.184 x 218.70 um, die 441.504 x 223.02 um, 2.00:1 | RTL freeze |
| North pins in fabric order | host, DRAM, link | 1,804 pins in order, M5 and M7 | check_floorplan, landing check of 45e798d |
| SLVT share | 28% or less | 5.27% of cells on X11's final database (10,032 of 190,362) | route_pass_10 (X11), `make vt-mix` |
| Scan | 16 chains | 16 chains, 44,342 flops on X11's final netlist (2,742 to 2,799 a chain), none ending on a synchronizer | route_pass_10 (X11), crossings |
| Latency and command rate on the netlist | 10 cycles, one command a cycle | local write 9, local read 9, remote write 10, remote read 10; 400 commands in 400 cycles on X11's final netlist (`make latency`); the same on this commit's RTL (`make latency-rtl`) | route_pass_10 (X11), latency-rtl |
| host_cmd_rate_pct, bank_rmw_rate_pct, port_beat_rate_pct | 100 | 100, 100, 100 | X11's sign-off run; this commit's RTL |
| cmd_latency_cycles | 10 or less | 10 | X11's sign-off run; this commit's RTL |
| Bench runs | every run passes | 12 of 12 on this commit's RTL, port_rules with a check of each port fault and case stall_read_error (host reads answered with err behind a full error queue); met | this commit's `make function`, port_faults, port_faults_2, port_faults_3, error_queue_check |
| Host read rate at a slow cache memory controller | one beat a cycle for single-beat reads answered within 28 cycles of AR and 16-beat reads up to about 500 (Interface specification, DRAM cache port) | 16-beat reads 1.000 beats a cycle at 40, 100 and 480 cycles; single-beat reads 1.000 at 20 cycles and 0.727 (32 / 44) at 40; met at the points measured | case read_rate_latency of run dram, this commit's `make function` |
| Coverage | 90% of lines and branches | 99.76% of lines (2,964 of 2,971), 99.06% of branches (1,271 of 1,283); met | `make coverage` on this commit's RTL and bench |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), control 19 of 20 (95%); survivors: the action pick's order (caught by own check arbiter-order, not by the sign-off bench) and the read table's header_sent reset value (no effect at the ports found); a copy of the RTL with the dispatcher's error_open made `~read_held \| error_room`, outside the draw, fails case stall_read_error; met | `make mutants` on this commit's RTL and bench, error_queue_check |
| Epoch check ECO | the change on the closed database, 400 new cells at most, its own sign-off | 363 new cells and 49 spare cells on X11's database, routed with 7 violations left; sign-off by group: frozen items kept, equiv and rtl fail in bank 7 (mapping fault, fixed and proved, not laid out again), setup -131.2 ps; the patched copy of this commit passes 12 of 12 runs; not met | eco_route, eco_epoch, this commit's `make eco-function` |

## Using it

The test command, which `.ci/run` calls, is

    make ci

It runs two jobs side by side. One is synthesis, floorplan, pin and macro
placement, the power grid, the scan swap, the fence pool's and the read
data queue's arrays, global
placement with the scan chains (routability-driven, without the timing
reweight that the full flow uses), legalization, `signoff run --early` on
that database, and `scripts/check_floorplan.tcl` with its failing case. The
other is `signoff run signoff/muskie_ote.toml --only lock,design,bench`,
then the mutant draw and coverage (`--only mutants`, `--only coverage`).
Timing-driven placement, the later stages and the own checks run under
`make signoff`, outside CI. On a clean clone of commit 60d9e2c, `.ci/run`
(which calls `make ci` after installing make, jq and python3) passed in
2,771 s (46 minutes) with an empty HOME, on 8 threads beside two layout
trials: bench (15 of 15 items), mutants (29 of 30, control 19 of 20),
coverage (99.76% of lines, 99.06% of branches), synthesis, the floorplan
checks (63.72% utilization at the floorplan) and early sign-off passed.
The commits after 60d9e2c change text and add a run record and its picture.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make function`, `make mutants`, `make coverage` | Those `signoff` checks alone |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under build/flow |
| `make placed-timing` | Slow-corner paths of the placed database |
| `make unit-map` | Picture of the placed database with its registers coloured by unit |
| `make congestion-map` | Picture of global routing's congestion report over its placement |
| `make congestion-nets [CONGESTION_WINDOW='x0 y0 x1 y1']`, `make congestion-nets-test` | The nets that cross global routing's overflowed cells, by unit and driver kind, within a window in microns, and the same reading stopping on two bad reports |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | Clock tree, routing (global route with repair, hold stage, detailed route), the ECO stage and the final database, and the hand-off views (GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, pin order) |
| `make final ROUTE_END_ITERATION=0`, `make gds ROUTE_END_ITERATION=0` | A first full pass: the detailed router stops after its first pass, and the final stage reads its database without the ECO stage |
| `make FLOW_ROUTED=build/flow/5_2_detail_route.odb gds` | The final database and GDS straight from the detailed route, without the ECO stage (trials X9 and X11) |
| `make signoff` | Everything from a clean checkout, the whole `signoff` run and the own checks |
| `make clock-tree CLOCK_TREE_INPUT=DB`, `make clock-tree-test` | Insertion delay, branch spread, port registers and the macro branch of a database with its tree (with `CLOCK_TREE_SPEF` for a routed one), one session a corner, against the limits in flow/settings_route.tcl, and the same check failing on the placed database |
| `make own-checks`, `make own-checks-test` | Scan shift through every chain, four-state reset check, SLVT share, final floorplan, latency and command rate on the final netlist and on the four-state RTL, the DRAM port at a slow cache memory controller (`make dram-latency`), released operations while no write credit is left (`make dram-reissue`), two extents in a transfer state against the engine's bank port (`make reissue-loop`), two engines joined by the link (`make link-pair`), the fence pool's node count and an extent's write order against the reissue list (`make pool-count`, `make reissue-order`, design review T18 and T19), the arbiters' round-robin order bound into every ote_xfer_arbiter over the sign-off runs (`make arbiter-order`), every net of two pins or more wired on the routed database (`make wiring`), and each on its bad input |
| `make model` | Both Murphi models (needs rumur, `make -C model deps`) |
| `make eco-src` | The epoch check's patched copy under build/eco/src: the committed tree with eco/*.patch applied in order, stopping on a patch that does not apply |
| `make eco-function` | `signoff run signoff/muskie_ote_eco.toml --only lock,design,bench` on the patched copy |
| `make eco-bank-cells`, `make eco-csr-cells` | One directory bank, or ote_csr, synthesized alone, frozen and patched, with the flow's synthesis settings |
| `make eco-cells ECO_START=...` | The epoch check found in the start netlist, mapped, and its spare and new cells counted by site, without opening the database |
| `make eco-proof ECO_START=...`, `make eco-proof-test` | Each bank's changed logic, put into the start netlist, proved against the patched RTL by a SAT miter (the layout stage waits for it), and the same proof failing on a mapping with two epoch bits crossed |
| `make eco-model` | The transfer model with repeated grants, and its planted fault, on the patched copy (outside CI) |
| `make eco` | The epoch check on the closed routed database: the patched copy synthesized, the change put in on the banks' and CSR spare cells by flow/eco_epoch.tcl, its new cells sized on the estimate, one detailed route of the whole design, fill, views and GDS under build/eco/flow |
| `make eco ECO_REPAIR=1` | The same with the flow's ECO repair on extracted parasitics after the route, which routes the design a second time |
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
| scripts/ | Floorplan, scan shift, four-state and SLVT checks, layout picture, hold census, clock arrival, cell density and stage change diagnostics (run by hand, each with its usage in its header) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, protocol models, review table, integration notes, status and known issues |
| runs/ | Run table, run records and pictures |

## Open

The items below are open. Status and known issues, in doc/, gives each
with its figures, and the weaknesses found and not fixed.

- Sign-off: slack (setup -137.8 ps at the slow corner, output setup
  -54.6 ps, hold -2.1 ps at the fast corner), clocks (clock slew 135.4 ps at
  the typical corner) and electrical (5,742 pins over the slew limit), each
  in signoff/pending with X11's figures. X11's final database was taken
  straight from the detailed route, without the flow's ECO stage.
- The layout and sign-off of this commit's RTL (the port fault mends of
  all three passes), and the ECO on it. With the flow of 688f25a (X19, X20)
  it places at +13.45 ps, and its clock tree stage crowds the east third
  (95% of its area with padding after the hold stage; X18's global route
  ended with 155,429 overflows, X20's with 254,679).
  With this commit's flow (X22) the read data queue is an array in the
  north-east and the tree keeps its gates whole, but placement misses its
  target (-117.77 ps after the first repair, -113.79 ps placed), as it did
  with the array in two other places (X21, X23). The flow's tree stages,
  route, whole sign-off and the ECO's layout on this RTL are still to run
  (route_pass_15, route_pass_16).
- The epoch check ECO: routed on X11 with seven violations left and a wrong
  bank 7 mapping (eco_route); the fixed mapping has not been laid out, and
  the ECO's own paths miss setup by up to 93.7 ps. Each ECO route is a
  route of the whole design (2 h 38 min on 8 threads). No ECO views.
- Release 1.0 and a whole `make signoff` from a clean checkout.
- Routability of the mended RTL: read on X20, the overflow is the east
  third's cell density after the clock tree stage, not one kind of net
  (route_pass_15). With the array in the north-east the east third is the
  fullest (89% at legalization, 91% after the tree); the tree itself routes
  read only with no overflow, but after the flow's hold stage the east
  third is at 93% and a first routing pass, read only, leaves 134,759
  overflows, 6,359 of the 10,967 overflowed cells in the east third
  (route_pass_16).
- The clock tree's targets (latest sink 462.4 ps at the slow corner on X11
  against 350 ps, branch spread 68.8 ps on X10 against 40 ps).
- About 950 cells over the macro row after global placement.
