Eleventh route pass
===================

This pass carries the fixes that X11's sign-off pointed to into two trials.
X12 is the flow of commit ff9f91a (the route estimate's RC calibration, a
20% slew margin in every repair and scan enable squares of 8 um) on the RTL
of commit 5350599 (outputs straight from registers, one wait list module,
the reissue list). X13 adds the RTL of commit 6575888 (design review T18 and
T19 fixed) and two flow changes read from X11's sign-off, described below.
Neither trial has reached the detailed router in this pass, so no figure
below is a sign-off figure.

Clock gates of at most 32 registers
-----------------------------------

X11's sign-off put 372 register clock pins over the 60 ps clock slew limit
at TT. Each register's clock pin slew from sign-off's timing facts was
grouped by the gate or leaf buffer that drives it, with the positions from
X11's final DEF. All 19 nets over the limit were driven by an ICGx5:

=============  =====  ================  ===========================
Driver         Nets   Registers a net   Nets over 60 ps at TT
=============  =====  ================  ===========================
BUFx8 (leaf)   711    up to 20          0 (worst 28.3 ps)
ICGx1 to x3    3,894  up to 14          0 (worst 56.1 ps)
ICGx4          471    15 to 28          0 (worst 53.9 ps)
ICGx5          206    29 to 48          19 (worst 135.4 ps)
=============  =====  ================  ===========================

Eighteen of them drove 38 to 48 registers; the other, a gate nested under
the cfg_clk divider, stood 64 um from its farthest register (125.9 ps with
32). The tree stage now gives a gate 32 registers at most and moves the
divider's nested gates to the centre of their registers (commit b760cb8).
The change only splits gates of 33 to 48 registers, 146 of them on X11,
mostly the fence pool's payload gates.

Scan flops may be sized
-----------------------

The worst setup path of X11's sign-off starts at u_xfer.opened_last[6], an
SDFHx1 that drives 23.5 fF at 300 ps of slew. Every one of X11's 44,341 scan
flops was an SDFHx1, because the repairs' dont-use list barred SDF*. The
repairs may now size scan flops to SDFHx2, SDFHx3 and SDFHx4, which have
the same pins (commit 6541688). A setup repair of X12's hold stage with the
new list, on the placement estimate, found 6 endpoints under 0 (-1.67 ps)
and mended them with one Vt swap, so the estimate does not show the paths
that sign-off reads, and the change can only act where the estimate or the
ECO stage's extraction sees them.

Trials
------

Both ran to the hold stage after global routing on 4 (X12) and 6 (X13)
threads. Slack is at the slow corner, on the calibrated estimate.

==============================  ============  ============  ============
Stage                           X11           X12           X13
==============================  ============  ============  ============
Placement repair                -26.49 ps     -6.64 ps      +15.66 ps
Placed repair                   +18.99 ps     +11.13 ps     +20.08 ps
Tree repair                     -14.16 ps     -31.80 ps     -49.68 ps
Tree hold stage                 +6.66 ps      +8.40 ps      -4.58 ps
Global route, before repair     -82.50 ps     -169.64 ps    -178.91 ps
TNS there                       -6.60 ns      -52.19 ns     -30.80 ns
Hold stage after global route   -37.91 ps     -39.32 ps     -57.25 ps
TNS there                       -0.17 ns      -0.53 ns      -0.67 ns
Global route overflow           0             0             0
Wire length, global route       2.98 m        2.97 m        3.05 m
==============================  ============  ============  ============

X11 ran before the RC calibration, so its estimates read lower than the
others'. X12's hold stage left no pin over a slew or capacitance limit on
the estimate with the 20% margin (X11's extraction had 5,742 at SS where
its estimate had 20), and X13's left two, the scan enable inputs of two
clones of one clock gate at 362 ps. X13's hold stage added 95 hold buffers
and left two inputs 2.8 and 3.2 ps short of the hold margin. X13 reads
18 ps worse than X12 after global routing, and the paths were not read in
this pass. X12 was not routed, because its RTL carries the
faults of design review T18 and T19.

X13's first global route stage failed its placement check after the
repairs (``[WARNING DPL-0005] Overlap check failed (3)``, ``[WARNING
DPL-0011] Padding check failed (24)``). The stage locks every instance on a
clock net while it legalizes the repairs' new cells, and with scan flops now
sizable the setup repair had sized flops up where they stood, so locked
flops overlapped their neighbours. A clock sink whose master a repair has
changed is now left free (commit 4bdd09a), and the stage was run again from
the tree's hold stage.

What did not run
----------------

* The detailed route of either trial and their sign-off. X13 reached the
  hold stage after global routing at 18:06, and its detailed route (12
  threads) was queued behind the epoch check's sign-off at landing.
* The flow's ECO stage on extracted parasitics, the stage that the scan flop
  sizing and the slew margin are meant to act in after the route.
