Route pass 12: X14 rebuilt from an empty build folder, X15 on the port fault mends
==================================================================================

The build folder of trial X13 was lost with its machine, so nothing of it was
left to route. Trial X14 is the flow and RTL of commit c75bd94 (X13's flow
with the placement check fix of 4bdd09a) built from an empty build folder on
8 threads, which also shows that the committed files alone give the same
databases. Trial X15 is the flow of the same commit on the RTL with the port
fault mends (commit a5bd715, record port_faults.rst), on 6 threads.

X14
---

Every figure to the hold stage after global routing equals X13's
(route_pass_11), to the hundredth of a picosecond:

=================================  ============  ============
Stage                              X13           X14
=================================  ============  ============
Synthesis (cells)                  163,780       163,780
First repair                       +15.66 ps     +15.66 ps
Placed repair                      +20.08 ps     +20.08 ps
Tree repair                        -49.68 ps     -49.68 ps
Tree hold stage                    -4.58 ps      -4.58 ps
Hold stage after global route      -57.25 ps     -57.25 ps
=================================  ============  ============

The stages took 7,001 s for the first repair (one thread for most of it),
283 s and 233 s for detailed placement and the placed repair, 1,772 s for
the clock tree's four stages and 3,154 s for global routing with its repair
(5.9 GB). Global routing left no overflow on any layer (34.5% of the
resources used, M3 the fullest at 50.6%) and 3.05 m of wire. The hold stage
added 95 hold buffers and left two inputs not fully covered
(u_host_port.u_rdata.out_data[110] keeps 3.2 ps of its miss,
u_dram.u_w.out_data[217] 2.8 ps), with a hold slack of +1.41 ps at the slow
corner on the estimate.

X14's detailed route was started on 12 threads at 09:04 and was running at
landing.

X15
---

Synthesis of the mended RTL gives 188,134 cells of 55,720 um2 (X14: 163,780
cells of 52,549 um2), 15% more cells and 6% more area. Mapping the changed
modules alone put most of the growth in the fence pool, which now compares
its nodes' extents twice (wait-list nodes for a pull's REQ, DRAM read wait
list nodes for the read-busy query); the netlist itself was not counted by
unit. Its first repair took 2 h and left -80.50 ps (X14 +15.66 ps), worst
at u_xfer.pool_read_high[0], the fence pool's read address, which more
lists now share, and at the transfer entries' state registers. The placed
repair left -75.38 ps (X14 +20.08 ps), 64,044 um2 placed after the first
repair (67%, X14 63%). The mended RTL misses the placement target of
-56 ps, and the pool's read address select is the first path to shorten.

Not run
-------

Neither trial reached sign-off, and nothing of this pass replaces X11's
sign-off figures.
