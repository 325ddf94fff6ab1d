Placement with timing repair
============================

The RTL of commit 8fc192e was synthesized with the mapper's buffering passes
left out and taken through floorplan, global placement, the repair stage,
detailed placement and a second setup repair on the legal placement, all on
8 threads except the second repair (4 threads). This was the first time the
repair stages ran at full size.

Synthesis
---------

Dropping the buffering passes of the kit flow's mapping script removed about
17,500 BUFx2 cells, which placement repair replaces with buffers sized for the
real wires. ::

   169672 5.29E+04 cells          (187,083 with the buffering passes, commit 4c22969)
    44106 1.29E+04   DFFHQNx1_ASAP7_75t_L

Repair
------

repair_design inserted 18,011 buffers on 2,787 nets (2,786 slew and 667
capacitance violations) and repair_timing took the slow-corner WNS to
-274 ps, with 7,611 endpoints failing at its start. Detailed placement at 61%
utilization then moved cells far enough to lose 190 ps. ::

   3_2_repair          worst slack max -274.38   tns max -771784.50   61% utilization
   placed_timing       worst slack max -463.84   tns max -774108.56
   3_4_placed_repair   worst slack max -265.95   tns max -687323.88

The second repair on the legal placement recovered most of it, mainly by Vt
swaps (673 of 952 resized cells). It is now a stage of its own
(flow/placed_repair.tcl).

Worst paths
-----------

After the first repair the failing endpoints fall into a few groups, read
from the 3,000 worst endpoints: ::

   slack   endpoints  start -> end
    -464       10    u_staging.flight_bank[][] -> u_dram.u_w.out_data
    -315      125    u_staging.flight_bank[][] -> u_link.link_tx_flit
    -287      286    u_staging -> u_staging
    -272     1626    u_clock_reset.u_core_reset_sync.sync_out -> every unit
    -269     ~800    u_xfer.a3_head_high[], a3_head_low[] -> u_xfer.g_entry[]
    -218       44    host_rdata_ready (port) -> u_host_port.u_rdata
    -200       29    dram_wready (port) -> u_dram.u_w

The staging read crossbar's bank select is one register that fans out to
about 1,000 multiplexer gates across the 256-bit buses before the long run
north. The synchronous core reset is one register for about 15,000 flops.
The fence pool's read select decodes 256 rows. The ready inputs drove the load
enables of 266-bit registers. The ready inputs were moved onto two-entry pin
queues in commit f1b4134. Each unit has had its own registered reset copy
since commit 210fa34, and the staging output selects are copied for each
32-bit slice.

On commit 210fa34 (landing check, 8 threads) the same stages gave: ::

   3_2_repair          worst slack max -314.65   tns max -670214.75
   3_3_detail_place    WNS -321.385 at the start of the second repair
   3_4_placed_repair   worst slack max -314.38   tns max -545365.75   61% utilization

The reset group is gone. The worst paths now start at u_xfer.a3_valid and end
in u_xfer.u_tx_request_skid and u_request_queue, the path that lets a request
pass the empty request queue (added to reach the 10-cycle latency), and in
u_dram.u_w.storage, behind the staging read crossbar. Placed timing is
therefore still 258 ps short of the -56 ps that the trial netlist needs.

Not checked
-----------

Hold was not repaired at this stage, and the clock tree was not built on
this database for timing (see clock_tree_trial.rst).
