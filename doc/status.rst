Status and known issues
=======================

Muskie-OTE is not signed off. This page lists what is closed, what is open
with its best figure and cause, and the weaknesses that are known and not
fixed. Each figure names the run that gave it; the run records are in
runs/.

Closed
------

- The specification, the interface specification, the integration notes
  and the review table (R1 to R11, S1 to S5 of the second review, T1 to
  T17, P1 to P10, L1 to L4).
- Both Murphi models, which find no error with the specified rules and
  catch ten planted faults (``make model-bad``), with a configuration of
  the message model in which one controller is reset alone with messages
  in flight. Neither models FWD_LIMIT at the sender, the wait lists, the
  reissue list or the DRAM master's tables.
- The RTL at full size (TRACKER_ENTRIES 24) and its testbench, whose 11 runs
  pass with every throughput and latency figure at its target, with
  coverage of 99.60% of lines and 98.61% of branches and 29 of 30 mutants
  killed (control 20 of 20) on the RTL of commit 5350599. The own checks
  dram_latency (a cache memory controller answering 40 cycles after W and
  out of age order), link_pair (two engines joined by the link, forwarding
  writes to each other at FWD_LIMIT), reissue_loop (two extents in a
  transfer state, in different banks, against the engine's bank port),
  dram_reissue, reset_x and latency_rtl pass on this RTL. Checks
  dram_latency and link_pair fail on the RTL before the write credits and
  the forward wait list, and reissue_loop fails on the RTL before the
  reissue list with 14 writes unanswered (records dram_latency.rst,
  link_pair.rst and reissue_loop.rst).
- RTL freeze with its outline, and coverage and the mutant draw in CI.
- Global placement that reaches its overflow target without going back to a
  snapshot, the fence pool placed as an array, and macro channels of 10 um
  over the core's width: global routing leaves no overflow on any layer and
  no cell over capacity (route_pass_8).
- The first detailed route of the design to reach its end (X9: 5
  violations after 30 passes, no antenna violation), its final database
  and GDS, and a whole sign-off run on them (route_pass_9).
- A clock tree for the registers alone with the clock gates hung at their
  registers (clock_tree_2), which on X10 reaches the detailed router with
  setup met at every corner on the route's estimate and a quarter of X9's
  hold buffers (route_pass_9).
- The early macro branch budgeted at both corners, read one session a
  corner (58 ps or more ahead at the fast corner, 120 ps or less at the
  slow corner; X10: 71.8 and 113.0 ps).
- Static IR drop within 3% on both rails with the bump pattern of the
  configuration, and drc with no class of error beyond a stock block's, on
  X9's GDS (route_pass_9).
- The hand-off views from a session a corner (``make views``), tried on X6's
  routed database (Integration notes, Hand-off views).
- The ECO's patches in eco/, which ``make eco-src`` applies to the
  committed tree, its sign-off configuration, bench runs and model.

Open
----

- Sign-off of the routed design. On X9 (route_pass_9) routing and lvs keep
  the detailed router's 5 leftover violations, 2 of them shorts; setup
  misses by 158.7 ps at the slow corner (1,106 endpoints, TNS -31.04 ns)
  and hold by 8.5 to 23.8 ps at 9 to 25 endpoints; 5,249 pins exceed the
  slew limit at the slow corner, led by the scan enable at clock gates;
  port skew is 115.1 ps against 55.6 ps and clock slew 73.5 ps against
  60 ps at 34 pins. X9 has the old clock tree and RTL, and X9's ECO stage
  did not run. signoff/pending holds each item with its figure.
- X11, the RTL of commit 7b63132 with the rebuilt tree, reaches the detailed
  router at -37.9 ps on the route's estimate, at the dram_wdata outputs
  behind the output queue's 2:1 multiplexer, which the RTL has no longer
  (commit 3a8e6c5); its detailed route, ECO stage and
  sign-off were not finished at landing. X10, with the write credits but
  without the forward wait list, reached it with setup met at every
  corner.
- The flow's ECO stage now clears the guides of the nets that it leaves
  alone, so that the detailed router routes only the mended ones. Its one
  trial on X9 was stopped by the out-of-memory killer beside the sign-off
  run, so the stage has not run to its end on a routed database.
- The flow's RC setting now raises the capacitance of M4 to M7 to the
  extraction's figures (record estimate_correlation.rst): on X9's
  hold-stage database the estimate reads -99.79 ps against -158.66 ps
  extracted, where it read -35.05 ps. About 27 ps of optimism is left, the
  ranking of endpoints stays weak (correlation 0.23), and clock nets, whose
  extracted capacitance matched the old figures, now read about 30 ps late
  at both ends. No flow stage has run with it; X10 and X11 ran before it.
- The clock tree misses its targets: 462.3 ps of insertion at the 95th
  percentile and 68.8 ps of branch spread at the slow corner on X10,
  against 350 ps and 40 ps. About 180 ps is the trunk to the root and the
  rest seven levels of distance, and the latest branch is the cfg_clk
  divider's nested gate (record clock_tree_2.rst).
- About 950 cells, the first levels of the staging and transfer buffers'
  read multiplexers, end global placement over the macro row, drawn by the
  rd_out pins, and legalization lifts them. A core cut to the logic band
  removed them but cost 116 ps of placed slack and is not used (record
  placement_macro_row.rst).
- The epoch check ECO on a routed database: on X6's database to global
  routing it took 80 spare cells and 996 new cells against its goal of 400
  (record eco_epoch.rst), and its detailed route and sign-off's frozen check
  have not run. The present form stops a stale grant at the bank's write and
  counts 328 new cells and 59 spare cells on X6's netlist, but it has not
  been put into a database, so its timing is not known. The patched copy's mutant draw and coverage have not run
  since the link reset exchange.
- The hand-off views of the closed design and of the ECO, release 1.0 and
  its notes, and a whole ``make signoff`` from a clean checkout.
- The last mutant survivor (the action pick's round-robin order among
  entries), which changes nothing that the interface fixes.

Weaknesses
----------

- With the epoch check, a pull entry holds one GNT at a time, so a stale
  GNT that arrives just ahead of the pull's own GNT makes the own GNT be
  dropped as unexpected, and the transfer fails at its timeouts (Interface
  specification of the patched copy, Stale grants).
- The 2-entry response header queue relies on the engine taking a header
  every cycle, which two assertions in the link port hold in every run.
- A WR_FWD starting on its first beat lets a slow host hold the request
  channel.
- Run reissue_loop brings about the situation of review T16 in only 5
  cycles on this RTL, where the lane moves on. A change of the engine's
  timing can take that to none, and the check reissue-loop then fails until
  its rounds reach the situation again.
- The DRAM master's 32-entry tables keep one beat a cycle for single-beat
  commands only while the cache memory controller answers a write within 27
  cycles of AW and a read within 28 of AR (66 W and 71 R beats per 100 cycles
  at 40).
- During rst_n cfg_clk runs at the core_clk rate.
- With one controller reset alone, requests that the surviving partner sends
  between the reset and PARTNER_RESET, and a grant context forwarding to the
  reset controller in that time, are lost, and a read among them keeps its
  read slot; a partner reset while the link reset exchange is open is
  specified but neither modelled nor tested.
- The tree's hold stage reads cfg_clk's registers with both corners loaded,
  which overstates their misses, so it adds some buffers that are not
  needed; the hold stage after global routing and the ECO stage read one
  corner a session.
- The flow's hold steps read the functional constraints with the scan
  enable free, because with the shift mode's enable at 1 OpenSTA passes no
  clock through the clock gates; shift-mode hold between core_clk and
  cfg_clk is left to sign-off.
- The scan chains stitched again by leaf clock net have 300 mm of links, and
  their stitching loop repeats the one of global placement.
- Detailed routing of this design takes 29 GB and 36 to 90 minutes a pass on
  12 threads, and the final database holds about 900,000 fillers, since the
  plain fillers are one and two sites wide.
- Icarus 13.0 in SystemVerilog mode sets a register initialised in its
  declaration before any process starts, so blocks that Yosys write_verilog
  starts from such a register never ran and a four-state run of the RTL
  stalled (tests/cases/always_star_start.v); the four-state RTL is written
  with ``write_verilog -sv``, and the RTL was not at fault.
- The bench: an early timeout within a wait before the link port takes the
  message, behind a fence or for a read slot, goes unflagged, and runs
  fence and timeouts reach their cases only through today's allocation
  order (pool nodes lowest first, pull entries from the bottom). Every run
  requires the link reset exchange. The engine's hold of the partner's
  requests behind a LINK_RESET is judged by their effects at the pins, and
  only run resets opens a long hold; a hold that waits for answers owed from
  before the partner's reset is not run. A stale CTX_CREDIT that the engine
  took would not show, because it arrives before the first REQ after rst_n
  and the engine's count stops at TRACKER_ENTRIES.
- Duplicates reports repeated shapes across units (port lists, the staging
  and transfer buffer read ports) and the session preamble (stage input,
  constraints and estimates) repeated across the flow's stage scripts and
  diagnostic scripts, the own checks' make rules, which share one shape,
  and two lookups in scripts/eco_epoch_map.py; they were left as they are.
- The two-controller testbench has host and DRAM models of its own that
  repeat the shapes of the sign-off bench's models (``duplicates`` pairs
  D1 to D3 and D5), because those models call the single engine's
  scoreboard directly.
- Timing-driven global placement gives the same placement as placement without it, and its log shows no net reweight (record placement_macro_row.rst). The cause has not been traced.

Cases of the second plan review, by number: 1 fixed (the invalidate waits
for earlier reads of the extent; run dram passes); 2 fixed (a timed-out
RD_REQ keeps its slot until its RD_DATA; run timeouts passes); 3 fixed (8
transfer-buffer slots kept for WR_FWD data, at most 8 WR_FWDs outstanding;
run credits passes); 4 fixed (context credits; run pull passes); 5 fixed (at
most HOST_COMMAND_LIMIT, 240, host commands outstanding, counted at the pins;
run fence passes).
