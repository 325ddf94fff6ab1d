Second clock tree
=================

The clock tree was rebuilt on trial X9's placed and repaired database (the
eighth route pass), and judged after the tree stage, the macro branch, the
tree's repair and its hold stage. Every run below used 3 threads. The pin
stage of this commit puts core_clk in the middle slot of the west edge. The
placement was not run again for it: on a copy of X9's placed database the
clock pin swapped places with csr_arvalid, which held the slot nearest the
new one (0.42 µm higher than the pin stage places it).

Cause
-----

A session on X9's tree after the macro branch, timed at the slow corner,
lists the deepest path (cell, master, location in µm, output arrival in
ps). Five repeaters carry the clock from the pin in the
band's north-west corner to the root at the centre (201.5 ps there), ten
BUFx12 delay buffers follow, and the register is clocked behind a clock gate
and two more buffers::

  wire16615    BUFx6f_ASAP7_75t_SL  ( 16.7, 211.4) out   48.0
  clkbuf_0_core_clk  BUFx12_ASAP7_75t_L  (218.2, 156.6) out  201.5
  delaybuf_218_core_clk  BUFx12_ASAP7_75t_L  (120.3, 164.7) out  308.7
  ...
  delaybuf_139_core_clk  BUFx12_ASAP7_75t_L  (127.1, 166.3) out  660.7
  _254569_     ICGx1_ASAP7_75t_R    (129.0, 163.3) out  692.5
  clkbuf_1_1__f__141600_  BUFx12_ASAP7_75t_L  (129.2, 162.5) out  749.4

The tree builder takes every clock gate for a macro sink. It builds one tree
for the 1,517 gates and one for the 5,100 free registers, grows a tree below
each gate for its registers (up to 279), and then balances the two with delay
buffers::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 1517 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5100 sinks.
  [INFO CTS-0036]  inserted 294 delay buffers

The gated paths are the long ones, so the delay buffers land on the free
registers, six of them in series along the trunk. 34 gates drive more than
128 registers each, spread over up to 260 µm, and need deep trees of their
own.

Fix
---

The tree stage (flow/cts.tcl) now takes the gates off the clock, hangs their
registers on it directly, and lets the tree builder build one tree for the
40,923 registers. It then puts every gate back on the net that feeds the
leaf buffers of its registers, so a gated register sees a gate where a free
one sees a leaf buffer. A gate whose registers spread over more than 40 µm
is cloned for each such net with the same enable and test enable. Each gate
is an SLVT ICG sized by its registers, leaf buffers left empty are removed,
and a net left with more than 12 gates and leaf buffers is split among
copies of its driver. The cfg_clk divider gate keeps its registers and its
four nested gates, and hangs two levels above its nearest leaf buffers. The
tree's buffers are SLVT with one at least every 50 µm, a BUFx12 stands
beside the clock pin, and the pin moves to the middle of the west edge. The
macro branch is SLVT as well. ::

  cts: 1516 clock gates and 1 held gate taken off the tree
  [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.
  [INFO CTS-0013]     Maximum number of buffers in the clock path: 8.
  cts: 1516 clock gates put back beside their leaf buffers, 2238 clones
  cts: 1330 empty leaf buffers removed
  cts: 231 copies of leaf parents

Trials
------

Each trial changed one thing on the one before. The first four timed the
registers of the tree stage's database in a session of the slow corner
alone, with the gates left off, and the rest ran make clock-tree (slow
corner) on the tree stage's database.

==========================================  ===========  ============
Trial, slow corner                          Insertion,   Branch
                                            95th         spread (min
                                            percentile   to max)
==========================================  ===========  ============
E1, registers alone, X9's settings          500.2 ps     (81.2 ps)
E2, E1 with a trunk of three BUFx16f 99 um  553.7 ps     (78.0 ps)
apart, below it the tree builder
E3, E1 with the pin moved and SLVT buffers  434.5 ps     (78.9 ps)
E4, E3 with a buffer every 50 um            412.5 ps     (27.8 ps)
T1, E4 with the gates put back              476.8 ps     99.0 ps
T1b, gates moved to their registers,        443.6 ps     78.2 ps
crowded nets split, pin buffer
T2, divider gate two levels up, ICGx1 for   443.7 ps     69.7 ps
one or two registers
T3, gates outside 18 ps of the mean moved   443.9 ps     119.1 ps
up or onto a leaf net, two rounds
T4, as T3 but up only, one round            443.3 ps     62.8 ps
T5, T2 with a leaf buffer for the divider   443.7 ps     60.9 ps
gate's own registers
==========================================  ===========  ============

E2's trunk buffers each took 67 ps, and the first one's output came 46 ps
after the port, so the trunk is left to the tree builder and the repeaters
after it. E3 and E4 moved the pin to y = 152 µm without a swap. With 100 µm
between buffers the tree builder let one buffer drive 16 others across its
part of the band (59 ps), which a buffer every 50 µm splits (E4). In T3 the gates hung on leaf nets loaded the
leaf buffers and came out up to 100 ps late, and T4 gained too little to
keep. T6 is T5 with the SLVT macro branch, run through the hold stage. A
last trial on T6's settings cloned the divider's nested gates by position
(T7, tree stage only): only _254846_ split, in two, its branch stayed the
latest (468.3 ps), the spread grew to 70.8 ps and 5 of its register clock
pins stayed over 60 ps at the typical corner, so it was dropped.

Result
------

X9's figures are from its own databases, T6's from this commit's stages on
X9's placement. Insertion and spreads are make clock-tree's, one session a
corner, on the placement estimate, and the slack figures are the stages' own
reports at the slow corner.

===================================  ====================  ====================
Slow corner unless named             X9                    T6
===================================  ====================  ====================
Insertion, 95th percentile           707.7 ps              461.3 ps
(typical, fast)                      (523.2, 420.2)        (359.7, 305.6)
Branch spread                        242.5 ps              60.5 ps
(typical, fast)                      (172.9, 134.7)        (50.1, 46.6)
Deepest path                         21 buffers            11 buffers
Port registers' spread               129.8 ps              32.9 ps
(typical, fast)                      (92.5, 73.3)          (27.7, 26.1)
Macros' lead at the branch stage,    66.7 ps, 125.0 ps     70.6 ps, 111.5 ps
fast and slow
Tree buffers, delay buffers among    6,961, 294            1,360, none
them
Dummy loads                          1,453                 103
Clock gates                          1,517                 3,755
Setup after the tree's repair        -41.56 ps,            -18.20 ps,
(WNS, TNS)                           -2.51 ns              -1.07 ns
Hold buffers, inputs left short      11,012, 122           2,636, 4
Setup after the hold stage           -47.81 ps, -1.29 ns   +20.01 ps, 0
Hold after the hold stage (both      -114.25 ps            -65.23 ps
corners loaded)
Area after the hold stage            60,658 um2            59,048 um2
===================================  ====================  ====================

The hold stage's rounds::

  cts_hold: round 0, 2296 inputs below the margin, 2296 buffered, 0 without setup room
  cts_hold: round 1, 298 inputs below the margin, 298 buffered, 0 without setup room
  cts_hold: round 2, 38 inputs below the margin, 38 buffered, 0 without setup room
  cts_hold: round 3, 8 inputs below the margin, 4 buffered, 4 without setup room

Hanging the macro branch from the trunk's last repeater ahead of the root
added an unbuffered wire of about 200 µm to that net, which delays every
register by 17.6 ps at the slow corner (443.7 ps at the tree stage, 461.3 ps
after the branch). The tree's repair began at -499.9 ps on a clone's enable
pin (_254472__clone_1419/ENA), since each clone adds a load to its gate's
enable net, and ended at -18.20 ps with a gate's enable still the worst
endpoint. The SLVT share is 8,922 of 179,524 cells (5.0%, taps aside) after
the hold stage.

Open and not checked
--------------------

Neither target is met. Insertion is 461.3 ps against 350 ps at the slow
corner, with about 180 ps of trunk to the root and 250 ps in the seven
levels below it, and the branch spread is 60.5 ps against 40 ps. The latest
branch is the divider's nested gate _254846_ (475.5 ps), whose registers
pass two gates, and the earliest a clone with two registers (415.0 ps).

A session of the typical corner on the hold stage's database read 31
register clock pins over 60 ps of slew, up to 122.8 ps, all behind
_254846_ (ICGx5, 32 CSR registers). That reading is on the placement
estimate, and sign-off's clock slew and port skew were not run.

Not run: the pin stage and placement with the moved pin, the floorplan check
of CI on it, global and detailed routing, extraction, sign-off (equivalence
with the cloned gates among it), the scan shift simulation with the clones,
and make clock-tree-test.
