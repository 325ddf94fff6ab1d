First placement of the full design
==================================

The first synthesis of the whole RTL, with TRACKER_ENTRIES at 32, was taken
through floorplan, pins, macros, power grid, scan swap, global placement and
legalization with the project's stages, on 6 threads. Timing repair was not
run. The placed database is the one that the landing check builds.

Synthesis
---------

Yosys with the project's script (ABC_AREA = 1) took 540 s and 2.0 GB. ::

   206380 5.55E+04 cells
    46021 1.34E+04   DFFHQNx1_ASAP7_75t_L
     1813  475.804   ICGx1_ASAP7_75t_R
       20 2.75E+04   fakeram_256x128

The plan estimated about 9,000 um2 of standard cells and 50,000 cells. The
synthesized figures are 27,938 um2 and 206,380 cells (46,021 flops). By unit,
from a hierarchical generic-gate count of the same RTL, the transfer engine
takes about 100,000 of them: the fence pool of 256 operations (12,400 flops),
64 tracker entries of about 580 gates each, and the engine's own control. The
eight directory banks take 31,000, the staging buffer 13,000, and the
dispatcher and DRAM master about 6,500 each.

Floorplan
---------

At 54% the outline becomes 455.54 um by 227.88 um of core (2.00:1), against
the plan's 372 um by 186 um. The macro row of 20 macros is 371.4 um wide, so
it no longer spans the south edge. 84 um of rows lie east of it. ::

   floorplan: cells 27938 um2, macros 28090 um2, core 455.54 x 227.88 um, aspect 2.00, utilization 54.0%
   scan: 46021 flops swapped to SDFHx1_ASAP7_75t_L
   scan: 852 clock gate test enables moved to scan_en

Global placement
----------------

Timing-driven global placement was stopped after 40 minutes. Its first
virtual repair had covered 19,100 of 191,664 endpoints. ::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |        0 |    191664
       19100 |     -0.1% |    1355 |      665 |    172564

Placement without the timing-driven mode took 449 s and 2.6 GB, and
legalization 387 s and 3.9 GB. The stage now places by wirelength and
congestion, and timing is repaired in its own stage.

Checks on the legalized database
--------------------------------

The floorplan check passed every item (utilization 53.97%, channels of
3.70 um free of rows and cells, 1,804 north pins in port order, 16 chains over
46,021 scan flops, SLVT 11.1% of cells). The early sign-off run passed lock,
placement (taps), exceptions, constrained and sdc in 5 min 46 s.

Timing before repair
--------------------

At the slow corner with ideal clocks and placement parasitics, before any
repair: ::

   worst slack max -2017.55
   worst slack min -5.41

The worst paths start at the core reset synchronizer, whose output drives
every reset flop unbuffered, and at CSR registers with fanout that repair_design
has not yet buffered (a 969 ps slew on an INVx1). These figures judge the
placement, not the logic depth. The repaired slack is not known yet.

Open
----

The cell count is four times the requirement's 50,000 and above the sign-off
limit of 150,000 logic cells. TRACKER_ENTRIES is now 24, the lowest accepted
value, which removes about 9,000 cells. The fence pool and the tracker
entries are the next candidates. Timing repair, the clock tree and routing
were not run.
