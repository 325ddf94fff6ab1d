Sixth route pass
================

The flow of commit 57b7b63 ran again from synthesis on a new machine
(15 cores), in trees of their own: R15 with the committed flow, R16 with the
global routing stage of commit b9cb7f2, and the trial X2 on R15's tree. R15
and R16 ran on 8 threads to placement and 12 from the tree on; X2 on 4.

R15: the committed flow from synthesis
--------------------------------------

R15 repeated R12 of the fifth route pass to the figure: 154,218 cells
synthesized, +20.19 ps placed (TNS 0, 57,648 µm²), -52.76 ps after the
tree's repair (TNS -15.5 ns), 14,599 hold buffers in the tree's hold stage
(rounds of 12,253, 1,848, 448 and 50), and 1,921 units of overflow left after
the router's 15 iterations (M4 1,082, M6 753, M5 47, M7 33, M2 6), with
3.40 m of wire and -268.83 ps (TNS -59.1 ns) on the first route. The stages
took 230 s (synthesis), 156 s (global placement), 391 s (repair), 166 s,
104 s, 148 s (tree), 86 s, 343 s, 624 s (the tree's hold stage) and 22
minutes of global routing.

The stage's first repair_design then ran for 66 minutes without finishing,
and was stopped. A stack trace showed why: each repeater that the repair
added asked for its wire parasitics, and the router rerouted the changed
nets each time through the congestion left (resizeToTargetSlew,
ensureWireParasitic, updateDirtyRoutes, FastRouteCore::run). In R12 the same
step was still running when the fifth pass's record was written.

R16: no repair on a congested route
-----------------------------------

Read on the placement's estimate instead, the same repair_design found 3
slew violations and added 6 buffers, and the router then crashed in its net
update (GlobalRouter::addDirtyNet) when legalization moved the clock
instances' neighbours. The stage of commit b9cb7f2 therefore leaves a route
that keeps overflow unrepaired and writes it as it is; an uncongested route
is repaired as before. From R15's tree:

=================================  =====================================
Global routing stage               22 min 59 s, 1,921 overflow, -268.83 ps
                                   (TNS -59.1 ns), 60,965 µm² (64%)
Hold stage, inputs below 5 ps      2,822 fast, 1,651 typical, 784 slow
Hold stage edit                    4,456 hold buffers, 779 inputs not
                                   fully covered, 436 drivers resized;
                                   61,410 µm²; 6.5 minutes for the four
                                   sessions
Detailed route, first pass only    248,444 violations by the router's
                                   count, 63,723 markers in its report
                                   (each kind capped at 10,000: shorts,
                                   spacing, end-of-line and cut spacing);
                                   no antenna violation; 35.6 minutes,
                                   29.0 GB
=================================  =====================================

The router's markers gather north of the fifth to eighth macros, x = 160 to
290 µm, and most densely over the fence pool at x = 230 to 290 µm, y = 80
to 170 µm (route_pass_6_violations.png, drawn by
scripts/route_violation_map.py: M2 22,110, M3 14,610, M4 9,617, V3 5,440, V4
4,676 of the 63,723). Its final database and GDS are the ones that the
sign-off run of this pass reads (README, Sign-off run).

Sign-off and own checks on R16
------------------------------

The own checks (``make own-checks own-checks-test``) pass on R16's final
netlist and database: 16 chains of 40,923 flops shift 128 random bits each,
44 control outputs are known in each of 200 cycles after reset, 5,465 of
199,801 cells are SLVT (2.74%), every floorplan item passes, and the latency
check reads 9 to 10 cycles with 400 commands in 400 cycles; each fails on its
bad input. ``signoff run --record`` (signoff 1.6d, 10 cores) on the same
database had reported, when this record was written: PASS for lock, design,
bench, coverage, mutants, gatesim, equiv, structure, placement, crossings,
grid, power, parasitics and corners; every item of rtl (its only failing
item was the stale pending row of the earlier synthesis); OPEN for size,
slack (setup -471.6 ps at SS over 3,800 endpoints, into the staging macros'
write data; hold -98.6 ps at SS and -81.0 ps at FF; output hold down to
-16.6 ps) and electrical (3,947 pins over the slew limit at SS, the worst
the scan enable at the pool's clock gates at 1.20 ns, which the congested
route left unrepaired), and, 92 minutes in, OPEN for drc (20 of 23 rule
items, in the 207 of 1,035 windows that the deck read: M4 bends 3,176, M4
spacing 2,544 and 3,770, M5 spacing 1,108 among them). Its timing sessions
ran one after another, 6 to 14 minutes each, and its timing audits, one a
mode and corner, followed them; the first of those (shift, SS) was still
running after half an hour, so lvs, routing, macros, ir, clocks, sdc,
constrained, exceptions, goals and the record had not reported.

Where the overflow lies
-----------------------

The congestion report of R16's global route lists its overflowing cells in
one column, x = 255 to 267 µm, y = 82 to 145 µm, north of the eighth macro
(route_pass_6_congestion.png). Along x = 261.6 to 262.4 µm runs one of the
logic grid's strap columns, which repeat every 32 µm (229.9, 261.9, 293.9
µm and so on): the M5 strap pair (VSS 261.60, VDD 261.79) with its M3 stubs
and via stacks at every row, and a VSS M7 strap (261.89 to 262.43, y = 88.9
to 218.8 µm) over it with its vias down to M5. The horizontal layers M4 and
M6, which carry the overflow, lose tracks at such a column, and this one
lies across the traffic between the fence pool and the units west of it;
the columns beside it, 32 µm either way, show no overflow.

Why the tree needs so many hold buffers
---------------------------------------

A hold census of R15's tree after its repair (scripts/hold_census.tcl, fast
corner alone, scan chains stitched again by leaf clock net as the hold stage
does) counts the inputs below the stage's 15 ps margin:

=============  ==========  =========  ==========  ===========
Input          below 0     0 to 5     5 to 10     10 to 15
=============  ==========  =========  ==========  ===========
D              4,679       909        1,065       1,393
SI             1,386       518        857         1,136
clock gate     27          5          11          15
macro          3           9          21          30
=============  ==========  =========  ==========  ===========

Three causes were found:

- The tree's branches are spread. The arrivals at the clock gates' inputs
  (scripts/gate_arrivals.tcl, fast corner, after the macro branch) run from
  283 to 358 ps (5th to 95th percentile), although the trees under most gates
  take the same 27 to 30 ps, so that gated registers arrive from 332 to 400
  ps and free ones from 321 to 367 ps. The tree builder clusters the 1,517
  gates as macro sinks in fours; a cluster diameter of 40 µm in place of the
  168 µm that it chose (trial X1) left the gated registers' spread as it was
  (327 to 403 ps in the census's arrival list, against 329 to 400 ps).
- Scan links that pass from one leaf net to another lose the derates on the
  part of the clock path that the two flops do not share. On X2's tree
  (scripts/scan_link_hold.tcl), 3,846 of the 4,394 scan inputs below the
  margin follow a flop on another leaf net, with a median slack of 1.6 ps
  although the two clock arrivals differ by 0.2 ps at the median: 5% early
  and late on about 400 ps of clock path that is not common costs up to
  40 ps.
- A link within one leaf net has about 15 ps of hold slack with no skew at
  all (the flop's clock-to-output at the fast corner less the hold
  uncertainty of 8 ps and the derates), so the margin of 15 ps buffers it
  for the smallest skew: 548 such links sat between 13.4 and 15.0 ps.

Trial X2: balancing the branches
--------------------------------

flow/clock_balance.tcl, sourced at the start of the macro branch stage,
times each clock gate with the registers below it, and each net of the free
tree with its registers, at the fast corner alone, and puts a BUFx4 ahead of
every group whose mean arrival lies more than 8 ps below the 75th percentile
of all groups, taken once, round by round. On R15's tree:

==============================  ================  ================
Tree                            R15               X2
==============================  ================  ================
Branch means, 5th to 95th pct   411.7 to 491.2    469.8 to 491.5
(fast, macro branch on the      ps                ps
clock pin)
Balance buffers                 none              2,708 in 5 rounds
After the tree's repair (ps)    -52.76            -45.54
TNS after it (ns)               -15.5             -10.4
Census, D below 15 ps (*)       8,046             3,980
Census, SI below 15 ps (*)      3,897             4,410
Hold buffers of the tree's      14,599            8,942
hold stage
Global route overflow           1,921             2,531
Wire (m)                        3.40              3.48
First route, slow (ps)          -268.8            -703.0
==============================  ================  ================

(*) R15 after the tree's repair, X2 after the balance and before it.

The balance halved the register inputs below the margin and took 5,657 hold
buffers out, for 2,708 clock buffers, and the repair after the tree ended
7 ps better; but global routing kept more overflow, over the same column,
and its first route read -703 ps, on a write-channel path of the DRAM
master whose AO21 drove 74 fF at 976 ps of slew round the congestion, with
the launching register's clock 127 ps later than the capturing one's at the
slow corner. Judged at global routing it is worse, so it was not taken into
the flow. The scan inputs rose, because the balance moved the leaf nets'
arrivals without changing which links cross between them.

Trial X3: a margin of its own for scan links
--------------------------------------------

The tree's hold stage held scan inputs to 5 ps in place of 15 ps, on R15's
tree after its repair (4 threads), with the global routing stage of commit
b9cb7f2:

==============================  ================  ================
Tree's hold stage and route     R15 / R16         X3
==============================  ================  ================
Inputs below the margin,        12,332            10,340
first round
Hold buffers                    14,599            12,482
Global route overflow           1,921             1,838 (M4 979,
                                                  M6 753)
Wire (m)                        3.40              3.41
First route, slow (ps)          -268.8            -244.7
TNS (ns)                        -59.1             -61.5
Router's time                   23 min            17 min 29 s
==============================  ================  ================

The overflow stays in place, so the scan links are not what holds global
routing back, but the stage adds 2,117 fewer buffers for the same result;
the flow takes this margin from the commit after this record.

Trial X4, unfinished: the scan enable on a congested route
----------------------------------------------------------

On R15's tree, with the routing stage of commit b9cb7f2, the scan enable's
tree (643 nets from its port through its buffers) was repaired alone on the
router's estimate, every other net held by dont_touch: before it, the
pool's clock gates' SE pins read 836 ps of slew on the estimate, and
repair_design found 14 slew violations and added 15 buffers in 14 nets in a
few minutes. The incremental route after it had not ended when this record
was written, so its slew after the repair was not read.

Next
----

- Repair the scan enable's tree on a congested route (trial X4), which the
  routing stage of commit b9cb7f2 leaves as placed: 1.20 ns of slew at the
  pool's clock gates at sign-off, against 483 ps in the third route pass.

- Relieve the horizontal demand across the fence pool, or the tracks that
  a strap column takes where that traffic crosses one (x = 261 to 262 µm
  here), and judge at global routing.
- Give the hold stage a margin that follows the kind of input: a scan link
  within one leaf net has no room for 15 ps.
- Stitch the scan chains so that a link crosses only between leaf nets that
  share their parent buffer, where the derates cost little.
- A shallower tree: every 100 ps of clock path that two registers do not
  share costs about 10 ps of hold through the derates.
