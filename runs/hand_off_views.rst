Hand-off views on trial X6
==========================

``make views`` with the scripts of commit 692f34e ran on the final database and
GDS of trial X6 of the seventh route pass (the flow of commit 51854eb on the
synthesis and placement of R15, detailed routing bounded to its first pass).
The database was linked into the build folder and the rule was run with
``make -o build/flow/final.odb -o build/flow/final.gds FLOW_THREADS=4 views``,
so that no earlier stage ran. It took 1,058 s on 4 threads while other runs
shared the machine. A comment in the model constraints was edited while it
ran, so a second ``make views`` wrote the SS views again (365 s), with the
same mean clock arrival and a Liberty of the same size.

========  ========  ===========  ===============================
Session   Time (s)  Memory (kB)  Writes
========  ========  ===========  ===============================
abstract  30        2,288,976    LEF 10.8 MB, pin order 76.5 kB
SS        312       4,350,880    SPEF 569.2 MB, Liberty 1.58 MB
TT        354       4,351,692    SPEF 569.2 MB, Liberty 1.57 MB
FF        361       4,350,200    SPEF 569.2 MB, Liberty 1.57 MB
========  ========  ===========  ===============================

The GDS (442.0 MB), the netlist (65.1 MB) and the two mode constraints are
copies. The abstract's size is 441.504 by 223.02 um, the floorplan's die.

Timing model constraints
------------------------

The earlier views script read the functional constraints and set an input
transition of 0 on core_clk to cancel the driving cell. On a test netlist the
model came out the same with and without that command, since
set_input_transition leaves the driving cell in place, and this OpenSTA
refuses the script's ``write_timing_model -corner`` ("-corner is not a known
keyword or flag"). A first FF session read the functional constraints without
their set_driving_cell line. Its model had no arc on the csr ports that were
read (csr_awvalid, csr_bready, csr_bvalid, csr_irq, csr_rready, csr_rvalid,
csr_rdata[0]), because write_timing_model gives no arc for a clock
generated inside the block, and cfg_clk is generated on the divider gate's
output. Its input
pins carried the 5 fF load of the constraints, and rst_n kept a setup arc.

The models are now written from constraints/muskie_ote.model.sdc, which
defines core_clk alone, holds scan_en at 0 and cuts the two resets. The
csr ports are then timed against core_clk through the divider's gate. On the
test netlist, derates and clock uncertainty changed no value of the model, so
that file leaves them out with the board's drive and load.

================================  =====================  ===================
FF model                          functional             model constraints
                                  constraints, no
                                  driving cell
================================  =====================  ===================
timing groups                     2,596                  2,758
csr_awvalid capacitance (fF)      5.77                   0.77
core_clk capacitance (fF)         7.78                   2.78
arcs on rst_n                     1 (setup)              0
csr pins with arcs                2 of the 9 read        96 of 115
                                  (csr_phase,
                                  csr_aresetn)
================================  =====================  ===================

The 19 csr pins without an arc are csr_aresetn, the 14 unread input bits
(address bits [1:0], protection and write strobes) and the 4 constant
response bits.

To measure the driving cell's share, one more FF session read the model
constraints with a BUFx4_ASAP7_75t_R on core_clk. Every arc moved by about
4 ps: clock-to-output and hold later by 4.09 to 4.16 ps over 932 and 912
arcs, setup earlier by 3.85 to 3.93 ps, the clock-tree path of core_clk by
3.9 and 4.1 ps, and the mean register arrival from 428.4 to 432.4 ps. A top
reading that model would see the block's outputs change 4 ps later than they
do, so its hold at the receivers would read 4 ps better.

Parasitics
----------

Each corner's session extracts with the kit's rules and writes its own SPEF.
ASAP7 ships one set of rules (rcx_patterns.rules has one density model), and
the three files match the final stage's SPEF line for line but for the date.
Every loaded net is annotated. report_parasitic_annotation lists 1,955
drivers without parasitics at each corner, all without a load:

==========================================  =======
Driver                                      Count
==========================================  =======
Clock tree dummy loads (clkload*)           1,707
Spare cells                                 216
BUFx2 buffers with unconnected outputs      16
Unread input bits                           16
==========================================  =======

The 16 buffers (_253600_ to _253615_, driving net1831 to net1846) drive
nothing in X6's final netlist, and where they came from was not traced.

Not checked
-----------

No top reads the views, so neither the Liberty against flat timing nor the
abstract against a top's router was tried. The sign-off command's macro
check did not read the LEF, and the GDS is X6's own, with its router
violations. The shift mode has no timing model.
