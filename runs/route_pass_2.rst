Second route pass
=================

The first route pass left three faults: global routing overflowed over the
east end of the macro row, about 34,000 scan hold buffers did not clear hold,
and 14,055 register inputs stayed below the hold margin. This pass fixes them
on the landed RTL (a66e2cc). Its stages ran in two trees. The first kept the
placement of the earlier flow (flow of 428b110, 8 threads) and served to try
the hold stage. The second is the flow of this record, from the floorplan on.

Corner keep-out
---------------

The bounded global route of the first pass (route_pass.rst) put 15,154 of its
20,157 units of overflow over the transfer buffer macros and north of them.
The staging buffer's 1,024 read nets had their loads in the corner east of
the row, so they crossed the macros on M6, the only horizontal layer free
there. The corner is now a placement blockage without rows. Global placement
still leaves some cells over the macro row beside the pins that they drive
(181 on the first try with the keep-out, which the legalizer could not move
within its default reach), so these are lifted onto the lowest row before
legalization.

Hold after the tree
-------------------

The chains were stitched by location at placement, so a link passed from one
leaf clock net to another at almost every step. The hold stage now stitches
each chain again from whole groups of flops that share a leaf clock net, with
a nearest-flop tour inside each group. Sorted by x alone, the groups' links
zigzagged across their height and took the design's wire length from 2.14 m
to 2.47 m; the tour brought the links to 292 mm in all.

Each input below the 15 ps hold margin at the fast corner then gets a delay
buffer of its own, in four rounds, if its setup slack at the slow corner
covers the buffer (HB4xp67 at 120 ps, BUFx2 at 35 ps). The single tie cells
of synthesis drove 51 and 42 loads across the core with 1.5 ns of slew, so
each load now gets its own, and repair_design runs once with the scan enable
free (the enable's net had 520 ps of slew at the fence pool's clock gates).
Setup is repaired last, without removing buffers.

On the first tree (placement of the earlier flow):

===========================================  ========  =========  =========  =========
Hold stage                                    Buffers   Left (no   Hold (ps)  Setup (ps)
                                                        room)
===========================================  ========  =========  =========  =========
route pass: three HB4 rounds at scan inputs   33,585    14,055     -100.0     -22.5
groups sorted by x, scan inputs always        13,301    146        -108.0     -279.6
tour, ties, repair_design, same rounds        15,108    148        -99.8      -283.7
scan inputs checked for setup, true costs     15,166    171        -147.9     -35.2
and setup repair without buffer removal       15,166    171        -147.9     +3.3
===========================================  ========  =========  =========  =========

The setup misses of the middle rows came from buffers at scan inputs fed
from the scan_in ports (four HB4 in series at 113 ps each) and from a cost of
85 ps for HB4, whose falling delay is 110 to 115 ps there. With both corners
loaded, cfg_clk takes the slow corner's latency up to its divider at the fast
corner as well, so misses at its registers are overstated. Their buffers are
checked against setup like the rest, so the excess costs area only. The 171
inputs left have no setup room for a buffer and go to the ECO stage.

Macro branch offset
-------------------

The tree stage reported the macro branch 90.6 ps ahead of the registers
beside the row at the slow corner, but a fresh session on its own database
reads the registers at 656.6 ps and the macros at 673.9 ps, 17.4 ps behind
them, and 15.4 ps behind at the fast corner. R10 asks for 50 ps ahead at the
fast corner, so it is not met, and the macro inputs take hold buffers
instead. The cause of the tree stage's reading was not found.
