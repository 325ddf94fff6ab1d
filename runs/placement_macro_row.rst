Cells over the macro row
========================

Global placement of the eighth route pass (X9) reaches its overflow target,
but 954 standard cells end over the macro row, 772 over macro bodies and 182
in the pin channels, where no row exists. Legalization lifts them onto the
logic band's lowest row together with the repair stage's buffers on the
macro pins' nets (2,754 cells in X9). This run traced the cause and tried to
keep the placer out of the row. The trial reached its count and overflow
targets but lost 116 ps of placed slack, so it was not adopted.

Cause
-----

The 954 cells are the first levels of the staging and transfer buffers' read
multiplexers: INVx1, AND2x2, AO21x1, NAND2x1, OA211x2 and OA21x2, and 8 scan
flops of the staging buffer. 556 of them take an rd_out pin directly. The
rd_out pins lie on the macros' channel edges between y = 0.05 and 36.6 um of
the 84 um macro, so a gate that combines rd_out[17] of two banks is pulled
down to the pins' height, between the two macros. Half of the cells lie
below y = 20 um. No directory bank cell is among them.

The placer counts every fixed instance and every area without rows at the
target density, so a bin under a macro or a channel is exactly full. A cell
in such a bin raises it only slightly above its neighbours in the band, and
the density force on it is as weak as in any other slightly full bin, while
the wire to the pin pulls it down. The cells add about 1% to the overflow,
well within the target of 0.1, so the penalty never grows enough to move
them.

A placement blockage cannot change this, because the macros already fill
their area in the placer's map and the channels hold no rows. With a hard blockage over
the whole row, with a partial one (`-max_density 50`) and with a soft one,
global placement reported the same 3,434 dummy instances and 42,053 um² of
fixed area as without. The hard one was run to its end and gave the same
placement (954 cells, iteration 1,017). ::

  [INFO GPL-0009] Dummy instances:                  3434
  [INFO GPL-0017] Fixed instances area:        42053.181 um^2

Trial
-----

The core area was cut to the logic band (from y = 86.94 um, the lowest row
above the macros) for the global placement command and restored after it,
so that the placer's region holds no macro and no channel, and the macro
pins pull their cells to the band's lower edge. ::

  global_place: cells kept above y 86.940
  [INFO GPL-0013] Core BBox: (  2.160 86.940 ) ( 439.344 220.860 ) um
  [INFO GPL-0009] Dummy instances:                    14
  [INFO GPL-1001] Global placement finished at iteration 1950
  global_place: core restored, from y 2.160

The placer then kept every cell in the band and reached an overflow of 0.0991
without going back to a snapshot. It needed 16 routability rounds instead of
7, and its wire length rose by 17% over X9 at legalization. The repair stage
then saw the real wires from the rd_out pins to the band and added 12,951
buffers where X9 had 9,654, and 1,844 of the stage's cells were placed over
the row and lifted. Placed slack at the slow corner fell to -100.10 ps, against the
target of -55.6 ps (5% of 1,111 ps). The worst path runs from the DRAM write
queue's read pointer through 12 buffers (330 ps) and three wire buffers to
dram_wdata[97]. ::

  worst slack max -100.10
  tns max -5243.58

With the core cut, the 128 bins are 3.4 um by 1.05 um over the band instead
of 3.4 um by 1.7 um, and this may account for part of the longer wire. A
trial with 1.7 um tall bins over the band has not been run.

Results
-------

X9 is the eighth route pass's placement on 8 threads. The trial ran the same
netlist and floorplan (X9's 2_6_pool_array database) through the placement
stages of commit 28e7787 on 2 threads.

====================================  ====================  ====================
Figure                                X9                    Core cut to the band
====================================  ====================  ====================
Cells over the macro row after        954 (772 on macros,   0
global placement                      182 in channels)
Global placement end                  0.0995 at iteration   0.0991 at iteration
                                      1,017, no revert      1,950, no revert
Routability rounds, inflation         7, +0.82%             16, +2.62%
Buffers from repair_design            9,654 on 2,499 nets   12,951 on 3,546 nets
Slack after the repair stage (SS)     -29.73 ps,            -109.68 ps,
                                      TNS -1.84 ns          TNS -28.05 ns
Cells lifted before legalization      2,754                 1,844 (by up to
                                                            45.6 um)
Legalization displacement, mean and   0.7 um, 11.3 um       0.6 um, 11.9 um
largest
Wire length after legalization        2.119 m               2.488 m
Placed slack (SS, 3_4_placed_repair)  +15.85 ps, TNS 0      -100.10 ps,
                                                            TNS -5.24 ns
Design area                           57,719 um² (60%)      58,428 um² (61%)
====================================  ====================  ====================

Stage times of the trial on 2 threads were 427 s for global placement,
1,587 s for the repair, 243 s for legalization and 696 s for the placed
repair.

Not run or not checked
----------------------

The blockage trials and a first run of the cut core ran with the flow's own
setting of 8 threads. Global placement with the timing reweight and without
it (PLACE_WITHOUT_TIMING) gave the same iterations and wire length in X9 and
in the trial, and the log shows no reweight, which was not looked into.
Neither the clock tree nor routing ran on the trial's placement, so its
effect on congestion along the band's lower edge is not known. Bins sized
for the band, a lower overflow target and a way to keep the repair stage's
buffers off the row were not tried.
