Route pass 13: X14 routed, placement of the second port-fault mends
===================================================================

Three trials. X14, the RTL and flow of commit c75bd94 (route_pass_12),
finished its detailed route. X16 is the flow of the same commit on the RTL
of the first port-fault mends with the fence pool's read address select
shortened (commit a6e29a2, no change of behaviour). X17 is the merged RTL
of this pass: the host read data queue, the flagged wait-list reads, the
hold of requests at PARTNER_RESET and the shortened select (commit 3daae45,
record port_faults_2.rst). X16 and X17 ran side by side to the placed
repair, each with 6 flow threads (the stages themselves use the 8 threads
that flow/settings.tcl sets).

X14
---

The detailed route on 12 threads ended with no violation after 22 passes
in 10,782 s (3 h), at a peak of 29.0 GB, with 2.636 m of wire (M3 736 mm,
M4 656 mm, M5 441 mm). The flow's ECO stage then extracted it and timed
each corner in a session of its own:

=======================================  ==============  ==============
Figure                                   X11 (sign-off)  X14 (extracted)
=======================================  ==============  ==============
Setup, slow corner                       -137.8 ps       -83.83 ps
Setup TNS, slow corner                   -17.93 ns       -9.04 ns
Hold, fast corner                        -2.1 ps         -3.76 ps
Hold inputs below the margin, fast       not read        48
Drivers over slew or capacitance, slow   not read        7
=======================================  ==============  ==============

The slow corner's count of drivers over their limits (7, against 5,742
pins over the slew limit in X11's sign-off) is the flow's own reading
after the slew margin and the scan enable squares of commit ff9f91a, not
sign-off's; the two count different things. The ECO stage's edit step
routes the whole design again (82,859 violations at 90% of its first pass
after 32 minutes), and it was stopped by the kernel's out-of-memory killer
at 30.7 GB after 54 minutes, while four bench builds shared the machine.
It was not started again, since X14's RTL is not the RTL to be signed off,
so X14 has no final database and no sign-off run.

X16 and X17
-----------

X17's synthesis gives 215,822 cells of 59,921 um2 (X15: 188,134 cells of
55,720 um2). The growth of 27,688 cells is mostly the read data queue of
the dispatcher, 8,512 flip-flops with the multiplexer that reads them, and
the fence pool's flag bits. The floorplan check reads 63.27% of the frozen
core (58.87% for X15's RTL), under the placement density of 70%, and global
placement took 214 s. Its first repair was still running at landing, 2 h 25 min in, so no
placed figure of X17 is recorded here. The repair's timing step began at
-721.9 ps, worst at u_xfer.u_pool.flag_any, against X15's -938.6 ps at
pool_read_high[0] at the same point::

     Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* | ... | -721.925 |  -208990.3 |  -607424.4 |   5139 | u_xfer.u_pool.flag_any$_SDFF_PP0_/D

flag_any is the OR of the pool's 256 flag bits, taken from their next
values so that it is ready with them. Computing it from the flag registers
instead, with the plain pops held back for one more cycle after each
search, would take the 256-input OR off the compare path; that change is
not made or tested.

X16 synthesized the shortened select to 188,787 cells of 56,376 um2 and
reached its first repair, but the run stopped with the session that had
started it, before the repair wrote a figure, and it was not started again,
since X17 carries the same change. The paths that the change shortens were
read on X15's placed database: 26 endpoints fail there, 25 of them bits of
the pool's read address and one free_single, in four groups (the reset
copy into the action pop, -75.38 ps; the selected entry's state through
the action decode, -43.57 ps; the decision lane's fence search into the
wait lists' appends, -31.20 ps; free_single, -12.5 ps). The change takes
the reset term and the entry multiplexer off the first two, the fence
search off every wait list but the reissue list, and the reset and a
48-bit compare off free_single.

Not run
-------

No trial of this pass reached the clock tree, and no sign-off was run. The
setup figures of X14 rest on the flow's extraction, not on sign-off's.
