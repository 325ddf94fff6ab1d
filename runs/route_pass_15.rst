Route pass 15: where the mended RTL's congestion comes from, and the read data queue's array
============================================================================================

Two trials on the RTL of 5fe6fe4, each stage on 8 threads (12 from the
clock tree on, as flow/settings_route.tcl sets). X20 is trial X19 run
again: the flow of 2121c86, the same as that of 688f25a. Its synthesis and
floorplan stages were taken from the landing check of c2b59c5, whose inputs
have the same content. X21 is the flow of commit 21da09a, which this
record's reading led to.

X20: X19 again
--------------

X20 repeats X19 figure for figure: 69,472 um2 placed, -118.96 ps after the
tree repair, and -46.02 ps of setup, -61.54 ps of hold and 72,099 um2
after the tree's hold stage. The first repair took 6,471 s beside the
global routes below (X19: 4,212 s), the tree 647 s, the macro branch
602 s, the tree repair 759 s and the tree's hold stage 3,433 s.

Where the wire comes from
-------------------------

Global routes of the flow's layer settings and overflow iterations were
run on four databases, read only, with a script of this pass that is the
flow's global route stage without its repair (not committed). The first two and the third's full run
were made without the constraints, so their clock nets were routed as
signal nets on M2 to M7; the first pass of the third was made with them, as
the flow's global route stage does.

==========================================  ==========  ========  ==========
Database                                    Overflow    Usage     Wire
==========================================  ==========  ========  ==========
Landing check's placement (no timing         0           38.83%    3.48 m
reweight, no repair) through the flow's
tree stage
X20 after the first repair (not yet          0           35.62%    3.18 m
legalized)
X20 after the tree stage, first pass         86,733      45.97%    4.07 m
(constraints read)
X20 after the tree stage, after 15 extra     3           48.90%    4.30 m
iterations
==========================================  ==========  ========  ==========

So X19 and X20 route after their first repair, and the tree stage alone
adds 1.1 m of wire. scripts/stage_changes.tcl compares the databases
before and after each stage: the tree's legalization moved 14,565 cells by 5 um or
more (mean 0.96 um), 2,713 of them from the 50 um square at (350, 150) um,
and raised the HPWL by 12%, against 3% on the landing check's placement.
From the tree to the end of its hold stage another 18,114 cells moved by
5 um or more, 4,308 of them by 20 um or more, in the window of 1,000 um by
200 um that the stages after the tree allow. X18's global route, after the
hold stage, ended with 155,429 overflows and 5.46 m (route_pass_14).

Cell area with one site of padding on either side, in per cent of each
20 um square of the logic band from y = 100 um north, averaged over thirds
of the core (x below 140 um, 140 to 300 um, from 300 um), with the fullest
square of each third (scripts/density_squares.tcl):

====================================  =========  =========  =========
Database                              West       Middle     East
====================================  =========  =========  =========
X20 global placement                  69 (79)    76 (85)    79 (90)
X20 first repair                      76 (87)    84 (99)    87 (101)
X20 tree stage                        78 (90)    87 (97)    92 (98)
X20 tree hold stage                   79 (92)    88 (97)    95 (99)
X21 global placement                  70 (90)    77 (87)    76 (89)
====================================  =========  =========  =========

Which nets
----------

The first routing pass of X20's tree stage, with the constraints read,
left 11,969 routing cells over capacity. ``make congestion-nets`` (script
scripts/congestion_nets.tcl) on its report, within the east third (x from
280 um), read 3,285 of them, crossed 86,609 times by 15,151 nets, and no
kind of net leads:

=========================================  ==========
Unit of the net (driver, else loads)       Crossings
=========================================  ==========
Mapped logic without a unit's name         42.0%
Fence pool                                 17.2%
Repair buffers on long wires               8.2%
Transfer buffer                            7.1%
Read data queue                            6.0%
Fanout tree buffers                        4.9%
Staging banks                              4.6%
Repair buffers on slew                     3.2%
Link requests                              2.7%
=========================================  ==========

Clock nets take under 4% of the crossings. Over the whole core the first
pass is led by the directory banks' macro read data, whose pattern routes
cross the macro row; the extra iterations take those away, and after them
3 overflows are left. The east third's overflow is that of its cell
density, which the stages after placement raise:

- The first repair added 24,584 cells of 4,243 um2, almost all buffers:
  1,874 um2 of long-wire buffers, 1,388 um2 of fanout tree buffers (7,783
  BUFx8) and 824 um2 of slew buffers; its 4,525 resized cells, mostly to a
  faster Vt, added 89 um2. Most of the 438 fanout trees gave each BUFx8 6
  loads.
- The tree stage cut the read data queue's 32 clock gates into 1,720 gates
  of about five registers each, and the fence pool's 515 into 1,711, 5,468
  clones in all (1,528 um2; ICGx1 to ICGx5 are about 1 um wide), among
  7,443 new cells of 1,928 um2. The placer had
  spread each of the queue's 32 places over 155 um by 130 um, bit by bit
  (a place spans 274 um in x plus y, a bit 13 um), so each place's gate
  reached registers under every leaf buffer of the east third. A pool row's
  52 payload registers, 26 um across, were split by leaf into 3.4 gates on
  average.

Changes of X21 (commit 21da09a)
-------------------------------

- The read data queue is placed as an array before global placement (stage
  2_7, flow/read_array.tcl): each place a slot of 4 register rows with a
  free row above each, 67 registers across, bit b at the same x in every
  slot, 98.9 um by 69.1 um, west of the fence pool against the north edge
  between the host read data pins (x 76 to 138 um) and the DRAM read data
  pins (x 251 to 312 um). Each place's gate is cut into 10 runs of at most
  32 registers within 20 um, 320 gates in all, which the tree stage keeps
  whole.
- The tree stage cuts a gate whose registers lie within its span limit
  (40 um) into runs by position, each under the net that feeds most of its
  registers, in place of splitting it by leaf.
- A fanout square, the scan enable's aside, grows until its buffer has 16
  loads on average, up to 80 um.

X21
---

The read array stage placed 8,512 registers of 32 places and made 320 gates
in 28 s; every bit stands at one x in all 32 slots. Global placement took
283 s and reached its overflow target. The queue's registers now span
98.9 um by 69.1 um, and the east third's mean density at placement fell
from 79% to 76% while the middle third's rose from 76% to 77% (table
above).

The first repair took 5,288 s. Its fanout trees are smaller (738 um2 of
fanout buffers, against 1,388 um2), but its long-wire buffers grew from
1,874 to 2,291 um2, so it added 4,036 um2 of new cells against 4,243 um2,
and the area after it is 69,318 um2 (X20: 69,456 um2). Its timing is
worse: the repair's timing step began at -762.7 ps (X20: -531.5 ps) and
ended at -170.29 ps with TNS -191.9 ns over 4,057 endpoints (X20: +2.51 ps,
no failing endpoint). The worst paths run from the transfer entries to the
fence pool's pending_link_node registers (-170.3 ps) and from
u_xfer.held_read_beats to the dispatcher's host_beat_room (-156.8 ps), each
through chains of up to ten long-wire buffers. The array took the north of
the west middle, where X20 placed the transfer entries, and the placer
pushed them west: the launching entry register stands at x = 43 um (X20:
147 um), 288 um west of the pool register that it reaches (X20: 116 um),
and host_beat_room went to the east edge (x = 433 um, X20: 222 um), 129 um
from held_read_beats.

After its first repair X21's thirds read 77%, 87% and 83% (X20: 76%, 84%
and 87%).

.. figure:: route_pass_15_x21_placed_units.png

   X21 after legalization, registers coloured by unit (scripts/unit_map.tcl
   and scripts/unit_map.py): the read data queue's array in blue west of
   the middle against the north edge, the fence pool's array in red, the
   transfer entries in orange west of the queue.

X21's placed repair started from -188.59 ps (TNS -100.3 ns, 4,574
endpoints) after legalization and ended, after 6,080 s, at -176.40 ps with
TNS -52.99 ns and 69,420 um2, against the placement target of -56 ps.

X21's tree stage, against X20's (scripts/stage_changes.tcl,
scripts/density_squares.tcl, and the first routing pass of the read-only
global route with the constraints read):

==========================================  ==============  ==============
Figure                                      X20             X21
==========================================  ==============  ==============
Gates after the tree (read data queue,      1,720 and       320 and
fence pool)                                 1,711           778
New cells of the tree stage                 7,443,          4,825,
                                            1,928 um2       1,198 um2
Cells moved 5 um or more by its             14,565          3,631
legalization
Mean move, HPWL change of its legalization  0.96 um, +12%   0.39 um, +4%
East third after the tree (fullest square)  92% (98%)       86% (97%)
First routing pass: overflow                86,733          60,707
First routing pass: usage and wire          45.97%, 4.07 m  44.97%, 3.97 m
After 15 extra iterations, no constraints   3               40
After 15 extra iterations: usage and wire   48.90%, 4.30 m  48.17%, 4.27 m
==========================================  ==============  ==============

So the array and the gates cut by position take the tree stage's clones
and moves down as the reading asked, and its first routing pass overflows
less; after the router's extra iterations both trees route nearly clean,
X21 with 40 overflows against X20's 3, so the tree stage alone does not
yet show the gain, which has to come after the hold stage, where X20
overflowed. X21 leaves placement timing 120 ps short of its target.

X20's global route stage
------------------------

The flow's global route stage on X20's tree hold stage (8 threads, beside
the other runs of this pass) ended its 15 extra iterations after 2 h 3 min
with overflow on every layer, as X18's did, and skipped its repair::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1638466       1102859           67.31%            13 /  1 / 76979
  M3             2435195       1886106           77.45%             1 / 12 / 54816
  M4             2105516       1551302           73.68%            12 /  1 / 47192
  M5             2379344       1465526           61.59%             2 /  9 / 30897
  M6             2076546       1093069           52.64%             8 /  1 / 28420
  M7             2219376        692334           31.19%             1 /  7 / 16375
  Total         12854443       7791196           60.61%            37 / 31 / 254679
  [INFO GRT-0018] Total wirelength: 5408246 um

Its congestion report holds 20,000 overflowed cells, the most that the
router writes, and 19,936 of them lie in the east third. There ``make
congestion-nets`` reads 604,169 crossings over 54,189 nets: mapped logic
without a unit's name 41.9%, the read data queue 20.3% (the largest unit),
the fence pool 7.5%, long-wire buffers 7.1%, the link's request queue 4.9%
and fanout tree buffers 3.8%; by driver, flip-flop outputs 30.2% and
inverters 15.3%. So after the hold stage the read data queue's nets lead
the crossings in the crowded third.

Not run
-------

X21's tree repair and hold stage, and its global route, had not finished
when this record was written; their figures are not here. Neither trial reached detailed routing, and no sign-off or
ECO ran in this pass.

The reading points to a place for the array where the placer had put the
queue: above the fence pool in the north-east, three register rows a slot,
about 130 um by 52 um, so that the engine, the transfer entries and the
dispatcher keep the places that X20 gave them. That was not run.
