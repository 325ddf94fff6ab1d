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
  T19, P1 to P10, L1 to L8).
- Both Murphi models, which find no error with the specified rules and
  catch ten planted faults (``make model-bad``), with a configuration of
  the message model in which one controller is reset alone with messages
  in flight. Neither models FWD_LIMIT at the sender, the wait lists, the
  reissue list or the DRAM master's tables.
- The RTL at full size (TRACKER_ENTRIES 24) and its testbench. Its 12 runs
  pass, with every throughput and latency figure at its target (figures of
  coverage and mutants in the README's table).
- The faults found at the ports of the RTL of c75bd94, in a second pass of
  b55727f and in a third of 7ddde45 (records port_faults.rst,
  port_faults_2.rst and port_faults_3.rst). Host reads keep one beat a cycle
  at the DRAM latencies of the Interface specification (DRAM cache port),
  and host read back-pressure holds only the host's own reads: host read
  beats from DRAM wait in a 32-beat read data queue, and a burst that finds
  no room there at its first beat is dropped and issued again with its room
  reserved, so a partner's RD_DATA and the reads that an
  invalidate waits for never wait for the host, a pull's REQ waits only for
  WR_FWDs of its extent, and a grant's invalidate does not wait for host
  reads still in the engine's wait list, which are decided again by their
  bank instead. From a PARTNER_RESET write until the partner's LINK_RESET no
  request message is sent, so none is lost while the partner is in reset,
  and the REQs and INVs of the pull entries that the write fails are never
  sent.
  From the first pass, DRAM read back-pressure no longer stops the bank's
  other decisions, grants, partner requests or B responses (DRAM reads and
  host write responses wait in the fence pool), a grant waits until no write of its
  extent is in the write path and the invalidate command never passes one,
  each timer covers only its own message's wait, PARTNER_RESET ends every
  request that has left and keeps those not yet sent, every REQ returns one
  context credit, operations decided after a failed transfer's rewrite join
  its list, XFER_FAILED names every failed transfer in turn, a timed-out
  request keeps its error, and parked partner requests are judged at their
  release. Run port_rules checks each at the ports, and case
  read_rate_latency of run dram the host read rate; the checks of the
  first pass failed on c75bd94, those of the second on b55727f and those of
  the third on 7ddde45. The own checks
  dram_latency (a cache memory controller answering 40 cycles after W and
  out of age order), link_pair (two engines joined by the link, forwarding
  writes to each other at FWD_LIMIT), reissue_loop (two extents in a
  transfer state, in different banks, against the engine's bank port),
  dram_reissue, reset_x, latency_rtl, reissue_loop, pool_count,
  reissue_order, link_pair and arbiter_order pass on this commit's RTL
  (dram_latency at 71 read beats per 100 cycles against its bound of 67). Checks
  dram_latency and link_pair fail on the RTL before the write credits and
  the forward wait list, and reissue_loop fails on the RTL before the
  reissue list with 14 writes unanswered (records dram_latency.rst,
  link_pair.rst and reissue_loop.rst).
- Host reads answered with err behind a full error queue: case
  stall_read_error of run port_rules decides 8 host reads of an INVALID
  extent while host_rdata_ready is low and 8 more as it rises, and every
  one must get its err beat. It fails on copies of the RTL with the
  dispatcher's error_open made ``~read_held | error_room`` (reads 5 to 8
  lost) or ``error_room`` (read 9 lost), and passes on this commit's RTL
  (record error_queue_check.rst).
- RTL freeze with its outline, and coverage and the mutant draw in CI.
- Global placement that reaches its overflow target without going back to a
  snapshot, the fence pool placed as an array, and macro channels of 10 um
  over the core's width: global routing leaves no overflow on any layer and
  no cell over capacity (route_pass_8).
- A detailed route with no violation left (X11: 20 passes in 1 h 40 min,
  no antenna violation), its final database and GDS, and a whole sign-off
  run on them in which routing, lvs, drc, port skew and static IR drop
  pass (route_pass_10). X9, the first route to reach its end, kept 5
  violations (route_pass_9).
- The loop of design review T16, removed by the reissue list (commit
  5350599): the own check's run answers every command where the RTL before
  stopped with 14 host writes unanswered. The list's own two high faults
  (design review T18 and T19) are fixed by commits 6575888 and da2c4d6, and
  own checks pool-count and reissue-order pass on commit 6575888.
- A clock tree for the registers alone with the clock gates hung at their
  registers (clock_tree_2), which on X10 reaches the detailed router with
  setup met at every corner on the route's estimate and a quarter of X9's
  hold buffers (route_pass_9).
- The early macro branch budgeted at both corners, read one session a
  corner (58 ps or more ahead at the fast corner, 120 ps or less at the
  slow corner; X10: 71.8 and 113.0 ps).
- Static IR drop within 3% on both rails with the bump pattern of the
  configuration, and drc with no class of error beyond a stock block's, on
  X9's and X11's GDS (route_pass_9, route_pass_10).
- The hand-off views of the closed design from a session a corner
  (``make views``), written from X11's final database (Integration notes,
  Hand-off views).
- The ECO's patches in eco/, which ``make eco-src`` applies to the
  committed tree, its sign-off configuration, bench runs and model.

Open
----

- Sign-off of the routed design. On X11 (route_pass_10), routed to the end
  with no violation, setup misses by 137.8 ps at the slow corner (668
  endpoints, TNS -17.93 ns, led by paths into the clock gate enables of
  transfer entries), output setup by 54.6 ps at the dram_wdata outputs,
  and hold by 2.1 ps at one endpoint at the fast corner. 5,742 pins exceed
  the slew limit at the slow corner, 2,754 of them scan enable inputs
  behind buffers of up to 139 loads, and clock slew reaches 135.4 ps at
  the typical corner at 372 register clock pins. Port skew, which failed on
  X9, passes. X11's final database was taken straight from the detailed
  route, so the flow's ECO stage did not mend its hold and limit misses.
  signoff/pending holds each item with its figure.
- The RTL of this commit, with the port fault mends of all three passes,
  has not been routed (route_pass_14, route_pass_15). It synthesizes to
  219,431 cells of 60,353 um2 and fills 63.7% of the frozen core at the
  floorplan. With the flow of 688f25a (X19, and X20, the same run again) it
  placed at +13.45 ps at the slow corner with no failing endpoint, against
  the placement target of -56 ps, and read -46.02 ps of setup and -61.54 ps
  of hold on the tree's estimate after the clock tree's hold stage. X20
  routes after its first repair, but the clock tree stage and its
  legalizations crowd the east third (92% of its area with padding after
  the tree, 95% after the hold stage; 5,468 gate clones, 1,720 of them for
  the read data queue's 32 gates), and X20's global route stage after the
  hold stage ended with 254,679 overflows at 60.61% of the resources and
  5.41 m of wire, nearly all in the east third. This commit's flow places
  the read data queue as an array above the east end of the fence pool and
  keeps compact gates whole (X22, route_pass_16); its first repair ended at
  -117.77 ps with 2,325 failing endpoints and it placed at -113.79 ps (TNS
  -4.02 ns, 80 endpoints below zero, from the dram_wready port to the W
  channel's output registers and from the dispatcher's read_in_slot to
  host_beat_room), against the target of -56 ps. With the array west of
  the pool (X21) it placed at -176.40 ps and above the pool's west part
  (X23) at -146.20 ps. X22's tree, run by hand on its legalized placement
  before the placed repair, made 384 gates for the queue and 785 for the
  pool (X20: 1,720 and 1,711), moved 5,479 cells by 5 um or more (X20:
  14,565) and left the east third at 91% (X20: 92%); it routes read only
  with no overflow at 4.04 m. The flow's own tree stages on X22's placed
  database ended at -147.34 ps of setup and -72.43 ps of hold on the tree's
  estimate, with the east third at 93%, and a first routing pass of that
  database, read only, leaves 134,759 overflows, most in the east third.
  X22's global route stage and detailed route have not run.
  X18, the RTL of the first two passes, ended its global route with 155,429
  overflows. X14, the RTL of c75bd94 before the mends, routed with no
  violation in 22 passes and read -83.83 ps of setup at the slow corner and
  -3.76 ps of hold at the fast corner on the flow's extraction; its ECO
  stage was stopped by the out-of-memory killer at 30.7 GB, so it has no
  sign-off run.
- The epoch check ECO. It was routed on X11's final database for the first
  time (record eco_route.rst): 363 new cells and 49 spare cells (goal 400),
  one route of the whole design on 8 threads in 2 h 38 min at 32.2 GB, with
  seven violations left after 30 passes (five shorts and two spacing
  violations). Sign-off by group on it passed lock, design, bench, size,
  placement, corners and parasitics, and the frozen check's kept items
  (outline, pins, pin order, ports, placement). Equiv and rtl failed on six
  registers of bank 7, because the mapper had taken a wrong net for the
  grant commit condition there; the mapper is fixed and ``make eco-proof``
  proves every bank against the patched RTL before the layout stage (record
  eco_epoch.rst, Bank 7 on X11), but the layout stage has not run again.
  Setup reads -131.2 ps at SS (733 endpoints), with the ECO's own paths
  adding misses up to 93.7 ps at bank 4's fence count and 50.6 ps at the
  stale grant counter, whose new flops also see 198.3 ps of clock slew at
  TT because the stage gives them no leaf buffer of their own, and routing,
  lvs and drc fail on the seven violations. There are no ECO views, and the ECO was put on X11, whose RTL
  is older than this commit's. Its patches in eco/ were taken again
  against this commit's tree, and ``make eco-function`` passes all 12 runs
  of the patched copy.
- An ECO route is a detailed route of the whole design, since the router
  drops the wiring of nets without guides (design review L5). Routing the
  mended nets alone needs the other nets held as fixed shapes, which has
  not been written.
- The flow's RC setting raises the capacitance of M4 to M7 to the
  extraction's figures (record estimate_correlation.rst). No routed trial
  has run with it; X11 ran before it.
- The clock tree misses its targets: 462.3 ps of insertion at the 95th
  percentile and 68.8 ps of branch spread at the slow corner on X10,
  against 350 ps and 40 ps (X11's Liberty view: latest sink 462.4 ps at
  SS). About 180 ps is the trunk to the root and the
  rest seven levels of distance, and the latest branch is the cfg_clk
  divider's nested gate (record clock_tree_2.rst).
- About 950 cells, the first levels of the staging and transfer buffers'
  read multiplexers, end global placement over the macro row, drawn by the
  rd_out pins, and legalization lifts them. A core cut to the logic band
  removed them but cost 116 ps of placed slack and is not used (record
  placement_macro_row.rst).
- The hand-off views of the ECO, release 1.0 and its notes, and a whole
  ``make signoff`` from a clean checkout, which at about 2 h to the router,
  1 h 40 min of detailed routing, 2 h 50 min of sign-off and the ECO's own
  route and sign-off does not fit one working stretch. The views of the closed design were written from
  X11's final database (Integration notes, Hand-off views).
- The survivors of the mutant draw on this RTL. The draw of the RTL and
  bench before the last two checks caught 27 of 30 (control 19 of 20) and
  left four: the fence pool's mark register held cleared out of reset, the
  engine's hold key taken from bank 3's op port on ready without valid,
  bit 6 of the action pick's last grant in group 5 stuck at 0, and the read
  table's header_sent set at reset. Checks grant_partner_read (a grant's
  invalidate behind a partner read in the partner's DRAM read wait list)
  and resolve_pull_write_order_crossing (a failed pull's hold in bank 3
  with another extent's reads between) catch the first two, and the draw
  on this commit's bench catches them too. The action pick's order is caught by own check arbiter-order,
  since the sign-off bench may not reach inside the design and the mutant
  check simulates a flattened copy. The reset value of header_sent is read
  only while its slot is taken, and allocation clears it, so no input was
  found that shows it at the ports; it stays a survivor.
  The draw on this commit caught 29 of 30 (96.7%) and 19 of 20 in control
  logic, with the last two as its survivors.

Weaknesses
----------

- The route estimate under-reads slew on short nets of many loads at the
  low metals. On X11 the hold stage's estimate had 20 pins over the
  limit and the extraction 5,742, 2,754 of them scan enable inputs whose
  buffers drive up to 139 loads at 69 to 83 ps while the far loads see
  594 ps. The 20% slew margin and the 8 um scan enable squares of commit
  ff9f91a answer the figures seen, and have not been routed.
- An ECO route of the whole design took 2 h 38 min and 32.2 GB on 8
  threads and left seven violations that X11's own route did not, and its
  first attempt stopped at DRT-1231 on an untouched scan enable pin. The
  new cells are sized on the placement estimate only, which left the ECO's
  own paths up to 93.7 ps short at sign-off.
- With the epoch check, a pull entry holds one GNT at a time, so a stale
  GNT that arrives just ahead of the pull's own GNT makes the own GNT be
  dropped as unexpected, and the transfer fails at its timeouts (Interface
  specification of the patched copy, Stale grants).
- The 2-entry response header queue relies on the engine taking a header
  every cycle, which two assertions in the link port hold in every run.
- A WR_FWD starting on its first beat lets a slow host hold the request
  channel.
- A pull waits for the WR_FWDs of its extent that were decided before it and
  still wait for a forward entry, which frees at the partner's WR_ACK.
- A flagged read takes the reissue register only while the register and the
  reissue list are empty, so a steady stream of handed-back fences could
  hold it back. While any pool node is flagged, the two wait lists of reads
  drain at most every other cycle, and no plain pop happens in a cycle in
  which the read-busy poll compares.
- The read-busy poll of step B2 leaves out host reads still in the engine's
  wait list on the rule that every read decided before OP_INV_APPLY is in
  the pool, the dispatcher's read queue, held_read or the DRAM master by
  the time the poll compares. No proof covers that rule; the runs at the
  ports and the read data checks of every run hold it.
- Run reissue_loop brings about the situation of review T16 in only 5
  cycles on this RTL, where the lane moves on. A change of the engine's
  timing can take that to none, and the check reissue-loop then fails until
  its rounds reach the situation again.
- The DRAM master's 32-entry tables keep one beat a cycle for single-beat
  commands only while the cache memory controller answers a write within 27
  cycles of AW and a read within 28 of AR, host reads included (Interface
  specification, DRAM cache port). The input path from dram_rid to the R
  queue's looked-up fields is a 32-to-1 select behind the port's 50% input
  delay, with +61.7 ps at the slow corner on X19's placed database and no
  routed figure yet.
- During rst_n cfg_clk runs at the core_clk rate.
- A grant polls the write-busy query before its GNT, a few cycles more for
  every grant than the in-flight count took.
- The fence pool searches its nodes' extents twice, once for the REQ's wait
  (wait-list nodes) and once for the read-busy query (DRAM read wait
  lists), each as 16 registered groups of 16 compares, and either search
  may flag a node of the other's lists, which is then only decided again.
  One search serving both would be smaller.
- The read data queue adds 8,512 flip-flops and a 32-to-1 multiplexer of 266
  bits in the dispatcher. Left to the placer (X19, X20), it lay spread over
  the east third beside the fence pool, the clock tree cut its 32 gates into
  1,720, and the east third's cells with padding filled 95% of its area
  after the tree's hold stage, so every legalization from the tree on moved
  thousands of cells and is left unbounded. The flow now places it as an
  array above the east end of the pool (route_pass_16), where the east
  third is the fullest of the three (89% after legalization, 91% after the
  tree), and every place of the array that was tried (X21, X22, X23) costs
  placement slack against the free queue; that placement has not been
  routed.
- A host read dropped at its first beat is issued again, so in the cases
  that the Interface specification (DRAM cache port) names the DRAM port
  carries bursts that are thrown away, and the partner's reads share R with
  them. The host port counts as
  stalled after read data has waited four cycles at host_rdata, so a host
  that toggles host_rdata_ready often sends its reads through the wait list
  and loses rate. That a read is dropped at most once for each bank
  decision, and that none is lost or doubled at the host, rests on the
  design's argument and on the scoreboard, which requires each read's beats
  exactly once at the host but accepts any number of issues to DRAM before
  the read has data; no proof covers it. Case read_rate_latency measures
  16-beat host reads up to 480 cycles of latency, not 500.
- Check stall_read_error reads only that every host read answered with
  err gets its beat once. Which way each read took, the error queue or the
  engine's wait list, is not visible at the ports, and the bench does not
  look inside the design (record error_queue_check.rst).
- An entry index freed and reused while its previous occupant's message
  still waits in the engine's queue could have its timer started by that
  stale message. The new occupant's own message starts it again at once,
  so a wrong failure needs 64T cycles between the two; no run reaches it.
- PARTNER_RESET must be written once the link has delivered every flit that
  the reset controller sent before its reset, or a late answer meets an
  entry already freed (Interface specification, Reset and initialization).
  A WR_FWD that timed out while still in the link port leaves after the
  partner returns and can land at the owner although the host got err.
- A WR_FWD or RD_REQ held in the engine at a PARTNER_RESET write does not
  time out, so its host command waits until the partner returns, and the
  hold ends only at a LINK_RESET received after the write (Interface
  specification, Reset and initialization).
- The testbench's partner model keeps its outbox of request messages across
  its own PARTNER_RESET write, so a REQ or INV waiting there would still be
  sent after the engine's return. No run reaches that case, since no run
  resets the engine alone while the partner model holds a REQ or INV.
- In the bench, the scoreboard's mirror still gives the partner an extent
  that a failed pull resolved here after a dropped ACK, so a partner reset
  alone after such a case copies a wrong owner; port_rules runs its
  recovery cases before the stall cases for that reason.
- With one controller reset alone, PARTNER_RESET takes every WR_FWD and
  RD_REQ already sent towards the reset controller as lost. That holds only
  if none of them reaches the reset controller's engine after its rst_n,
  which neither the models nor the testbench check, since both discard every
  flit towards it until its enable. A partner reset while the link reset
  exchange is open is specified but neither modelled nor tested.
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
  order (pool nodes lowest first, pull entries from the bottom). Run errors
  parks its partner reads in the last entry only because grant contexts are
  taken from the top. Every run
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
  two lookups in scripts/eco_epoch_map.py, and, from the port fault mends,
  the fence pool's two extent searches, the busy-extent compares of the
  dispatcher's write queue and the DRAM master's write table, and the
  top's port connections of the busy query, and, from the second pass, six
  same-shape runs of block ends and register resets between the dispatcher,
  the fence pool and other units, and, from the third pass, the DRAM
  master's bounce declarations and returning flags against the engine's and
  the staging buffer's of the same shape, and the engine's bounce turn
  against its begin check register; they were left as they are.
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
most HOST_COMMAND_LIMIT, 224, host commands outstanding, counted at the pins;
run fence holds the host at that limit).
