Synthesis cell count
====================

The synthesis of commit 9bd9e95 gave 153,216 cells with buffers and ties
aside, above the size limit of 150,000. The limit counts cells, while the
mapper minimizes area, in which an INVx1 costs half a NAND2x1. The netlist
held 13,530 inverters. The kit's only flops that the flow may use (DFFHQNx1,
and SDFHx1 after the scan swap) have QN alone, so a register whose true value
feeds logic needs an inverter wherever the mapper cannot fold it into the gate
that reads it.

Inverters
---------

The census below was taken from the synthesized netlist of 9bd9e95 and from
the weighted mapping described under Trials. Of the
inverters on register outputs, 848 also close the register's own hold loop
(the feedback of an enable that has no clock gate).

========================================  =========  ===========
Input of the inverter                     9bd9e95    weight 0.05
========================================  =========  ===========
Register output, true value only          5,885      3,382
Register output, both values read         2,979      2,475
Logic, into logic                         2,894      1,405
Macro read data                           746        312
Logic, into macro pins                    505        373
Logic, into clock gate enables            266        91
Logic, into register inputs               254        184
Input port                                1          0
Total                                     13,530     8,222
========================================  =========  ===========

Trials
------

These ran on the synthesis before 9bd9e95 (153,749 cells with buffers and ties
aside), from a checkpoint taken after the flops were named.

A trial mapping found 6,193 registers whose logic reads only the true value.
Storing the 5,348 of them that logic feeds (and those chained behind them)
inverted, with the inverter moved to the D side, took the count to 150,675.
The RTL check pairs registers by the value that they load, and on that netlist
28,602 of 41,127 register next states and 875 of 1,006 outputs differed from
the RTL, so every register keeps its polarity. That netlist also had 15,152
failing endpoints at the slow corner, against 13,892.

A clock gate for enables of two and three flops added only 4 gates, and the
mapper's pin permutation (&nf -p) gave 153,798 cells.

Mapping with unit area (every cell the same) gave 141,797 cells. The mapper
then duplicates less logic to split high-fanout nets (317 nets of 64 loads or
more, against 241), and at the slow corner without wires the failing endpoints
rose from 13,892 to 16,663 and the TNS from -25,110 ns to -29,987 ns. A fixed
weight of 0.05 um2 on every cell, about one INVx1, added to the area of each
cell in run-time copies of the Liberty files that the mapper alone reads
(the statistics and the later stages keep the kit's areas), gave 147,383 cells with
14,668 failing endpoints and a TNS of -26,898 ns. That weight was then taken
through placement (below). Reading the library into the mapper again after
mapping changed gate functions in the netlist without a warning, so no
variant was built that way.

Results
-------

Both netlists come from make synth in trees of their own. Timing is read by
OpenSTA on the synthesized netlist with the slow Liberty of every flavour and
the macro's view, the functional constraints, ideal clocks and no wire load.

==================================  ==============  ==============
Figure                              9bd9e95         weight 0.05
==================================  ==============  ==============
Cells, buffers and ties aside       153,216         146,524
Flops                               40,923          40,923
Inverters                           13,530          8,222
Clock gates                         1,521           1,521
Other logic                         97,242          95,858
Area (um2)                          50,986          51,161
SLVT cells                          693             979
WNS (ps)                            -6,029          -5,759
TNS (ns)                            -25,640         -27,017
Failing endpoints                   14,354          14,327
==================================  ==============  ==============

The size check passes on the weighted netlist (1.4652e+05 cells against
150,000), and the RTL check, taken through the floorplan stage, passes every
item, with 13 of 127,667 compare points left to random cycles as on the
unweighted netlist. The worst path of each netlist starts at a register that
drives more than 1,000 loads unbuffered, which placement repair buffers, so
the netlists were judged after placement, with the flow of commit ed4ae0d in
trees of their own (8 threads):

==================================  ==============  ==============  ==============
Placed, slow corner                 unweighted      weight 0.05     weight 0.03
                                    (R12)           (R13)           (R14)
==================================  ==============  ==============  ==============
Cells, buffers and ties aside       153,216         146,524         148,032
After the first repair (ps)         -7.0            -52.2           -304.6
TNS there (ns)                      -0.07           -7.04           -570.9
After the placed repair (ps)        +20.2           -48.4           not finished
TNS there (ns)                      0               -1.55           (-303.5 at its
                                                                    start, 5,623
                                                                    endpoints)
==================================  ==============  ==============  ==============

Both weighted netlists placed worse than the unweighted one, by 69 ps after
the placed repair at 0.05, so synthesis keeps the kit's areas and the size
item stays open. Global placement diverges and reverts to a snapshot in
every run of this design, so part of the spread between the three may be the
placer's and not the netlist's. Neither weighted netlist was taken through
the clock tree or routing.
