Route pass 16: the read data queue's array in the north-east, and above the pool's west part
============================================================================================

Two trials on the RTL of 5fe6fe4, each stage on 8 threads (ROUTE_THREADS=8
from the clock tree on, in place of the flow's 12, beside the other runs),
from one synthesis of that RTL (synthesis took 732 s), on a machine whose
build cache started empty. X22 is the flow of commit
60d9e2c: the read data queue's array of route pass 15 moved to the place
that that record named, above the east end of the fence pool against the
north edge, 3 register rows a slot, from (302, 166) um, 131.6 um by
51.8 um, each place's gate cut into 12 gates (384 in all). X23 is the same
flow with the array above the pool's west part, from (204, 166) um, 131.3
um wide, between the host read data pins (x 76 to 138 um) and the DRAM
read data pins (x 251 to 312 um), which the queue's data flows between.
X23 was not committed; its settings differ from X22's in the origin only.

Placement
---------

Padded cell area per 20 um square from y = 100 um north, in per cent, the
mean of each third and its fullest square (scripts/density_squares.tcl):

====================================  =========  =========  =========
Database                              West       Middle     East
====================================  =========  =========  =========
X20 global placement (no array)       69 (79)    76 (85)    79 (90)
X21 global placement (array west)     70 (90)    77 (87)    76 (89)
X22 global placement (north-east)     68 (85)    76 (89)    81 (90)
X23 global placement (pool's west)    68 (82)    78 (89)    78 (89)
X22 legalized after the first repair  73 (85)    83 (95)    89 (97)
====================================  =========  =========  =========

First repair (stage 3_2) and placed repair (stage 3_4), slow corner:

==========================  ===============  ===============  ===============  ===============
Figure                      X20              X21              X22              X23
==========================  ===============  ===============  ===============  ===============
Timing step's start         -531.5 ps        -762.7 ps        -737.0 ps        -789.5 ps
First repair's end          +2.51 ps, none   -170.29 ps,      -117.77 ps,      -144.36 ps,
                            failing          4,057 endpoints  2,325 endpoints  3,759 endpoints
First repair's TNS          0                -191.9 ns        -73.06 ns        -171.10 ns
First repair's time         6,471 s          5,288 s          6,308 s          5,698 s
Placed repair's start       not recorded     -188.59 ps       -167.40 ps       -200.51 ps
Placed repair's end         +13.45 ps        -176.40 ps       -113.79 ps       -146.20 ps
Placed repair's TNS         0                -52.99 ns        -4.02 ns         -117.53 ns
Placed repair's time        862 s            6,080 s          6,297 s          1,388 s
Area placed                 69,472 um2       69,420 um2       69,136 um2       69,190 um2
==========================  ===============  ===============  ===============  ===============

X22's first repair added 21,799 cells of 3,756 um2 (X20: 24,584 cells,
4,243 um2): 1,988 um2 of long-wire buffers, 863 um2 of slew buffers and
754 um2 of fanout tree buffers. A global route of its output with the
flow's layer settings, read only and without the constraints as in route
pass 15, left no overflow at 37.32% of the resources and 3.31 m of wire
in 12 min 28 s (X20: none, 35.62%, 3.18 m).

Where X22 misses
----------------

Of the 2,253 failing endpoints after X22's legalization (stage 3_3), read
by start and end unit at the slow corner on the placement estimate, the
largest groups are:

=============================================  ==========  =========  ==================================
Start, end                                     Endpoints   Worst      Where (um)
=============================================  ==========  =========  ==================================
u_link.rx_vc, the link's request queue         256         -96.1 ps   (436, 210) to (250, 210)
u_xfer.q2_same_opened, the transfer entries    214         -110.8 ps  (201, 183) to (201, 200)
u_xfer.context_credits, the fence pool's       517         -145.5 ps  (217, 187) to (230, 98) and
waiting, marked, flagged and group_first                              (434, 99)
u_transfer.held_count, host read data's        151         -124.0 ps  (316, 172) to (163, 216)
output register
u_staging.pending_valid, the staging banks     136         -95.9 ps   (206, 138) to (333, 2)
u_link.tx_requests_held, the transfer entries  133         -69.3 ps   (381, 172) to (81, 205)
dram_wready, the W channel's output register   81          -117.0 ps  port to (200, 217)
u_dispatcher.read_in_slot, host_beat_room      17          -167.4 ps  (224, 160) to (350, 129)
=============================================  ==========  =========  ==================================

The array stands under the link's pins (link_tx_flit from x 314 um,
link_rx_flit from x 377 um), and the link's request queue lies 186 um west
of its receive channel's register at (436, 210) um. The W channel's worst
path runs from the dram_wready port at the north edge down to an and-or
beside the transfer buffer's macros at (385, 93) um, which selects the next
beat, and back north to the output register at (200, 217) um, through 17
buffers, 14 of them long-wire and slew buffers. The transfer engine's
control crosses from the west middle to the pool and to the north-east.
Above the pool's west part (X23) the array took the window where X22's
global placement had put 1,088 cells of the DRAM port and 456 of host read
data's output register, and the first repair's worst path ran into the
dispatcher's host_beat_room.

So each of three places for the array (X21, X22, X23) leaves the first
repair between 118 and 170 ps short, where the free queue of X20 met it.

X22's placed repair took the failing endpoints from 2,783 below its 20 ps
margin to 318, and its database reads -113.79 ps with 80 endpoints below
zero (TNS -4.02 ns). They fall in two groups: 33 from the dram_wready
port to the W channel's output registers at (200, 218) um (-113.8 ps),
through the and-or beside the transfer buffer's macros, and 35 from the
dispatcher's read_in_slot at (224, 160) um to host_beat_room,
free_at_least and free_beats at (333 to 355, 126 to 130) um (-102.2 ps);
the other 12 are within 16 ps. X23's placed repair ended at -146.20 ps
(TNS -117.53 ns).

.. figure:: route_pass_16_x22_placed_units.png

   X22 after legalization (stage 3_3), registers coloured by unit
   (scripts/unit_map.tcl and scripts/unit_map.py): the read data queue's
   array in blue in the north-east, the fence pool's array in red below
   it, the link in magenta west of the queue, the transfer entries in
   orange across the north-west.

Clock tree on X22's placement
-----------------------------

X22's placed repair had not ended when the tree was to be read, so the
flow's tree stages were run by hand, with this commit's stage scripts on 4
threads, on X22's legalized database (stage 3_3, before the placed
repair, -167.40 ps). These figures read the tree's structure and its
crowding; their slack is that of a placement that the placed repair has not
worked on, so it is not the flow's.

==========================================  ==============  ==============  ==============
Figure                                      X20             X21             X22 (by hand,
                                                                            on stage 3_3)
==========================================  ==============  ==============  ==============
Gate clones of the tree stage               5,468           2,925           3,138
Gates after the tree (read data queue,      1,720 and       320 and         384 and
fence pool)                                 1,711           778             785
New cells of the tree stage                 7,443,          4,825,          4,924,
                                            1,928 um2       1,198 um2       1,235 um2
Cells moved 5 um or more by its             14,565          3,631           5,479
legalization
Mean move, HPWL change of its legalization  0.96 um, +12%   0.39 um, +4%    0.47 um, +6%
East third after the tree (fullest square)  92% (98%)       86% (97%)       91% (97%)
Read-only global route of the tree stage,   3,              40,             0,
after 15 extra iterations, no constraints   48.90%, 4.30 m  48.17%, 4.27 m  45.38%, 4.04 m
==========================================  ==============  ==============  ==============

The read-only route of X22's tree took 24 min 38 s. The tree stage read
166.9 ps of setup skew, its launching register clocked at 455.5 ps, and
-1,343.1 ps before the macro branch; the macro branch then put the macros
73.1 ps ahead of the registers at the fast corner and 115.3 ps at the slow
corner, within the 58 ps and 120 ps limits. The tree repair began at
-1,423.7 ps at a clock gate clone's enable and ended at -184.46 ps (TNS
-100.23 ns) after 2,251 s; it added 369 cells of 41 um2, moved 717 cells by
5 um or more, and left the thirds at 76%, 86% and 91% (70,417 um2).

The hold stage by hand, on that tree repair, buffered 2,227, 277, 44 and
29 register inputs in its four rounds, left 19 without setup room, and
ended at -67.01 ps of hold at the fast corner (TNS -0.11 ns) on the tree's
estimate, with setup at -180.18 ps (TNS -77.07 ns), 70,894 um2, after
3,837 s. It added 3,925 cells of 461 um2 (259 um2 of them HB4xp67 hold
buffers) and moved 6,790 cells by 5 um or more, 1,253 of them by 20 um or
more, most from the squares of the north-east around the array. From the
tree to the end of the hold stage 8,331 cells moved by 5 um or more and
1,418 by 20 um or more (X20: 18,114 and 4,308). The thirds then
read 77%, 86% and 92% (X20 after its hold stage: 79%, 88% and 95%).

Read-only global routes of the hold stage, without the constraints, by
hand and of the flow's own hold stage on X22's placed database (below):

===========================================  ==============  ==============
Figure                                       X22 by hand     X22, the
                                             (stage 3_3)     flow's stages
===========================================  ==============  ==============
First pass: overflow                         103,603         134,759
First pass: usage and wire                   47.66%, 4.19 m  48.62%, 4.27 m
First pass: overflowed cells by third        2,307, 3,141    1,853, 2,755
(west, middle, east)                         and 5,468       and 6,359
After 15 extra iterations                    not ended       not run
===========================================  ==============  ==============

The by-hand route with the router's 15 extra iterations had not ended when
this record was written, so neither database has a figure after the extra
iterations; X20 and X21 are not compared here at the first pass, since
theirs were read with the constraints. Both first passes overflow most in
the east third, where the cells with padding fill 92% and 93% of the area
after the hold stage.

The flow's own tree stages on X22's placed database (stage 3_4, -113.79
ps) made 3,139 clones and read 165.2 ps of setup skew, as the tree by hand
did. Its tree repair ended at -166.66 ps (TNS -70.98 ns) after 1,089 s,
and its hold stage, after 2,178 s, at -147.34 ps of setup (TNS -51.67 ns)
and -72.43 ps of hold at the fast corner on the tree's estimate, with 23
inputs left without setup room for a hold buffer and 70,994 um2. The east
third then reads 93% (fullest square 98%), the middle 86% and the west 77%.

Not run
-------

X22's global route stage, detailed route, sign-off and the ECO have not
run, and X23 was not taken past placement. The two path groups left at
X22's placement, the W channel's ready and the dispatcher's read_in_slot,
were not worked on, and neither was the east third's density after the
hold stage, which the first routing pass overflows most.
