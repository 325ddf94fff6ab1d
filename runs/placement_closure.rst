Placed timing closure
=====================

The landing check of commit 210fa34 left the placed design at -314 ps at the
slow corner. Two placement runs then took it to +12.7 ps. Both ran the stages
from global placement to the second setup repair, the first on the netlist of
210fa34 (6 threads), the second on the netlist of 8a22a65 with the flow of
commit 2e16d41 (4 threads).

Causes
------

Most failing paths were not long in logic. They ran through strings of
repeaters, up to 35 in series, that repair_design had put on nets with
hundreds of loads spread over a unit: the per-unit reset copies (1,537 loads
on the engine's), the staging write select and the FIFO read pointers. ::

   _254063_/QN (SDFHx1_ASAP7_75t_L)                   65.0    65.0
   load_slew18505/Y (BUFx6f_ASAP7_75t_SL)             26.0    90.9
   ...                                                 (33 more)
   load_slew18436/Y (BUFx3_ASAP7_75t_SL)              28.6  1043.9
   u_xfer.u_rx_request_skid.out_data[29]/D                  1342.3   -284.6 slack

Global placement ran at a target density of 0.55 while the cells fill 45% of
the room beside the macros, so each unit spread over most of the core (the
engine over half its width, the fence pool in the east half). The worst path
of the engine ran from u_xfer.a3_valid, which reaches every tracker entry,
through the fence pool's read address select and its 256-way read into the
request skid.

Fixes
-----

- Global placement is timing-driven, with two reweights, at a density of 0.65.
- Before repair_design, every signal net above 64 loads gets one BUFx8 for
  each 20 um square of its loads, at their centre (334 nets).
- The engine registers its destination pushes, its pool pop and the pool's
  read address on their own, a cycle ahead (commit 8a22a65, same cycle
  behaviour, all bench runs pass).

Results
-------

=====================================  =========  ==========  =========  ==========
Run                                    Repair 1   TNS (ns)    Repair 2   TNS (ns)
=====================================  =========  ==========  =========  ==========
210fa34, density 0.55 (landing check)  -315 ps    -670        -314 ps    -545
210fa34, timing-driven, 0.65, 200      -212 ps    -162        not run
8a22a65, timing-driven, 0.65, 64       +0.6 ps    0           +12.7 ps   0
a66e2cc, same flow, 8 threads          +6.9 ps    0           not read
=====================================  =========  ==========  =========  ==========

The repair stage of the last run started from -567 ps with 3,271 failing
endpoints, against -1,158 ps with 5,463 on the landing check. Legalization
lost 174 ps (183 endpoints), which the second repair recovered with 148 sizing
moves and 24 buffers. Slack is read with ideal clocks, scan flops and clock
gates in place, 5% OCV and the uncertainties of the constraints. Hold at the
fast corner is +0.47 ps before the tree. The standard cells cover 57,585 um2
with the macros, 60% of the core.

The worst path now leaves through the DRAM write queue's output, where the
constraints give the port half the cycle: ::

   _253586_/QN (SDFHx1_ASAP7_75t_L)                   71.5    71.5
   ...                                                 (8 repeaters)
   fanout_117_933319/Y (BUFx12f_ASAP7_75t_SL)         34.0   289.2
   _218286_/Y (OA21x2_ASAP7_75t_SL)                   61.2   350.4
   _254150_/Y (BUFx6f_ASAP7_75t_SL)                  136.9   487.3
   output30914/Y (BUFx6f_ASAP7_75t_SL)                24.9   512.2
   dram_wdata[124] (out)                                     512.8
   output external delay                            -555.5   525.5   12.7 slack

The picture placed_units.png shows the placed database of the last run with
its registers coloured by unit (make unit-map): engine orange, fence pool red,
directory banks blue, staging buffer green, transfer buffer purple, DRAM
master cyan, link port magenta, CSR block black.

The last row places the landed RTL (the fence pool fix of a66e2cc, 154,774
cells) with the flow of commit 428b110 on its default 8 threads. Its repair
started from -455 ps with 3,578 failing endpoints and ended at +6.9 ps. Its
legalization and second repair had not ended when this record was written.

Not checked
-----------

Global placement still ends by reverting to its snapshot at an overflow of
about 0.25, after diverging near 0.2, in all three runs; a run with the scan
enable taken off the placer diverged the same way, so that net is not the
cause. The thread count of the last run (4) differs from the flow's default
(8), and the run was not repeated at 8.
