Clock tree and the early macro branch
=====================================

The clock tree stage (flow/cts.tcl) was first tried on the repaired placement
of commit 8fc192e and then ran in the full flow of commit ba4c609. Both runs
used 8 threads.

First tree
----------

With the macros' clock pins taken off the tree and joined to one buffer at
the clock pin with a buffer above each pair's channel, the tree builder gave
the registers 650 to 850 ps of insertion at the slow corner, because 1,715
clock gates each start a subtree of their own and the plain registers are
balanced against them with delay buffers (ten BUFx12 in series at the root of
the register tree). The macros were clocked at 105 ps, 700 ps ahead of the
registers beside them, against about 90 ps planned. ::

   105.70         network latency g_dir_bank[0].u_bank.u_ram.u_macro/clk
           877.56 network latency u_xfer.g_entry[15].u_entry.deadline[13]$_DFF_P_/CLK
   worst slack max -1325.47
   worst slack min -1632.09

Setup failed on register-to-macro paths by the offset and hold on
macro-to-register paths. The hold figure also held a flow artefact: with the
slow and fast views loaded together, cfg_clk's latency up to its gate was
taken from the slow corner at the fast one (-1,179 ps on paths into the CSR
block).

Fix
---

The branch now hangs from the point of the register tree whose arrival puts
the macros the planned offset ahead of the registers of the units beside the
row (directory banks, staging and transfer buffers). A root buffer above the
middle of the row feeds two buffers at its quarter points and these a buffer
above each channel. The stage measures the offset, moves the tap by the error
and keeps the best of six rounds. Setup repair after the tree loads the slow
corner alone and hold repair the fast corner alone, so that no corner borrows
the other's divided-clock latency.

Result in the full flow (commit ba4c609) ::

   cts: round 0, tap core_clk, registers 752.3 ps, macros 454.9 ps, offset 297.4 ps
   cts: round 1, tap clknet_4_3_0_core_clk, registers 752.3 ps, macros 541.8 ps, offset 210.5 ps
   cts: round 2, tap clknet_leaf_31_core_clk, registers 752.3 ps, macros 701.5 ps, offset 50.8 ps
   cts: round 3, tap clknet_leaf_232_core_clk, registers 752.3 ps, macros 690.9 ps, offset 61.4 ps
   cts: round 4, tap clknet_4_0_0_core_clk, registers 752.3 ps, macros 624.5 ps, offset 127.9 ps
   cts: branch hung from clknet_4_0_0_core_clk, 17.9 ps from the offset

The macros' clock pins then lie between 616 and 660 ps, 92 to 136 ps ahead
of the mean of the registers beside them, at the slow corner. The fast-corner
offset, which must be at least 50 ps (finding R10 of the Design review), was
not measured by the stage and is judged by sign-off's hold check on the macro
inputs.

cfg_clk gate
------------

In the full flow the cfg_clk gate sat behind 31 delay buffers in series, so
the CSR registers were clocked at 1,466 ps against about 750 ps for core_clk
registers, and 150 CSR paths and the scan outputs failed by up to 476 ps. ::

   23.9 1283.4 ^ delaybuf_154_core_clk/Y (BUFx12_ASAP7_75t_L)
   35.1 1318.5 ^ u_clock_reset.u_cfg_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

With cfg_clk defined on the gate's output, the tree builder took the gate for
a sink of core_clk. The stage now deletes the generated clock before the tree
is built, so the gate is balanced like any other clock gate, and the repair
stages read the constraints again. On the placed database of commit 8fc192e
(4 threads, 1,097 s) the CSR registers then sit at 716 ps against 827 ps for
the core_clk registers beside the macros, the cfg_clk paths pass with 348 ps,
and the worst setup slack after the tree and before any repair is -398 ps,
against -266 ps on the same placement with ideal clocks. ::

   cfg register 715.958252 core register 827.176819
   worst slack max -398.48
   cts: branch hung from clknet_5_3__leaf_core_clk, 6.1 ps from the offset

Open
----

Insertion of about 750 ps at the slow corner is large for a 1.111 ns clock.
On-chip variation applies to the part of it that two registers do not share,
and the spread between gated and free branches (about 200 ps) is not reduced
by the tree builder. A tree with the clock gates placed as cluster heads, or
fewer and larger gates, was not tried.
