Global routing trial
====================

The full flow was started from commit ba4c609 (156,010 synthesized cells) to
take the design to routing. It reached the clock tree, and global routing
was then run on the clock tree database without the post-tree repairs, to
judge congestion while the repairs were being bounded. 8 threads.

Stages reached ::

   3_2_repair          worst slack max -103.38   tns max -207169.12   61% utilization
   4_1_cts             worst slack max -1147.16  (cfg_clk gate behind 31 delay buffers)
   4_2_cts_repair      stopped after 50 minutes without finishing its first pass
   5_1_global_route    stopped while still removing overflow, after 24 extra iterations (60 minutes)

Findings
--------

Global routing met the scan enable as one net of 42,385 pins: ::

   [WARNING GRT-0281] Net scan_en_buffered1847 has a large fanout of 42385 terminals.

The constraints hold scan_en at 0 by case analysis in the func mode, and
repair_design passes over a constant net, so the scan enable of every flop
and clock gate hung on the single port buffer. The repair stage now leaves
scan_en free while repair_design runs, and the post-tree hold repair leaves
it free too, so that shift paths get their hold buffers. No run has checked
either change yet.

The setup repair after the tree worked on every failing endpoint (6,416 at
-476 ps, most of them CSR paths made late by the cfg_clk gate's delay chain,
see clock_tree.rst) and did not finish a pass in 50 minutes. It now repairs
the worst fifth of the failing endpoints.

Not done
--------

Detailed routing, fill, the GDS and the sign-off run were not reached. The
overflow figure of this run is not known, because the router prints it only
when its extra iterations end.
