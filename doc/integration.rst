Integration notes
=================

Muskie-OTE is delivered as one flat hard block in ASAP7, 441.504 µm wide and
223.02 µm high (98,464 µm²), with a core of 437.184 µm by 218.70 µm inside a
2.16 µm margin. Its host, DRAM and link ports lie on the north edge in the pin
order of the front-end fabric, and its AXI4-Lite, clock, reset and scan ports
on the west edge. Each controller ASIC carries one instance, and the two
instances of an array are joined through the link layer. The Interface
specification gives the ports and registers, and the Specification gives the
design.

The block is not signed off. The hand-off views below are built by
``make views`` and were written from the final database of trial X11 of the
tenth route pass, routed to the end of detailed routing with no violation
and signed off whole, with the misses listed under Open sign-off items. Each
figure below names the run that gave it.

Clocks
------

core_clk must be supplied at 900 MHz (1.111 ns) in functional mode and at
100 MHz (10 ns) in scan shift, and it must run during both resets. The
block's timing assumes 30 ps of setup and 8 ps of hold uncertainty at its
pin, and 5% on-chip variation on cells and nets, early and late.

cfg_clk is made inside the block by a clock gate that passes every other
core_clk pulse, and it leaves the block on no port. An AXI4-Lite master runs
on core_clk and follows the output csr_phase, which is high in the core_clk
cycle that ends with a rising edge of cfg_clk. The master samples the csr
outputs and changes the csr inputs only at the core_clk edge that ends a
cycle with csr_phase high. It must follow csr_phase rather than count cycles,
because the divider restarts when rst_n ends, and one cfg_clk period can then
last three core_clk cycles.

Every register, clock gate and macro is clocked from the core_clk pin
through one tree, the macros from an early branch of it. The Liberty views give the spread of the clock's arrival at the sinks as the
clock-tree path of core_clk, and the sessions that wrote them measured the
mean arrival at the registers, which is the reference of the port budgets
(Port budgets below).

.. list-table:: core_clk arrival at the sinks, trial X11 (``make views``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean at the registers (ps)
   * - SS
     - 283.0
     - 462.4
     - 411.2
   * - TT
     - 224.6
     - 370.7
     - 324.0
   * - FF
     - 193.2
     - 322.9
     - 277.6

The earliest and latest sinks are the rising clock-tree paths of core_clk in
each corner's Liberty view. Trial X6, with the tree that came before, read
495.6, 1,057.1 and 697.4 ps at SS.

Port budgets
------------

The delays outside the block are shares of the period of the delay's own
clock, as the Muskie-OTE requirements (I/O budgets) state. Every input and
output is registered at the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Ports
     - Clock
     - Share
     - Delay outside the block
   * - ``host_*``
     - core_clk
     - 40%
     - 444 ps
   * - ``link_*``
     - core_clk
     - 45%
     - 500 ps
   * - ``dram_*``
     - core_clk
     - 50%
     - 556 ps
   * - ``csr_*``
     - cfg_clk
     - 55%
     - 1,222 ps
   * - csr_phase
     - core_clk
     - 55%
     - 611 ps
   * - ``scan_in*``, ``scan_out*``
     - core_clk
     - 50%
     - 556 ps (5,000 ps in shift)

The budgets count from the mean arrival of core_clk at the block's
registers, not from the core_clk pin. In the block's constraints each input
and output delay carries a reference pin, the clock pin of the register whose
arrival is nearest that mean at every corner, chosen by the helper of the
sign-off command (``at_mean_arrival``, sourced from /opt/signoff/sdc.tcl).
The top therefore meets the budgets when its own interface registers are
clocked at the block's mean register arrival, that is when its tree treats
the block's core_clk pin as a sink with that insertion delay.

The minimum delays outside the block are 0 at all ports. A top that builds
its own constraints for the block's ports must also keep the csr ports on
cfg_clk's timing. In the Liberty views they are related to core_clk, because
cfg_clk is made inside the block, so at the top the paths to and from every
``csr_*`` port other than csr_phase take two core_clk cycles for setup and
one for hold (set_multicycle_path 2 -setup and 1 -hold), as the csr_phase
rule above allows.

The sign-off drives every input, core_clk included, from a
BUFx4_ASAP7_75t_R and loads every port with 5 fF. The Liberty views are
written without that drive and load, because the top times its own drivers
and wires.

Hold at the boundary
--------------------

Hold at the ports is met against an outside delay of 0 from the mean
register arrival, with the 8 ps hold uncertainty. An input may therefore
change as early as the block's mean register arrival of the edge that samples
it, and an output holds its value for at least 8 ps after that arrival. The
flow's hold stages after routing repair register and macro inputs to 5 ps
above their hold requirement, which a flat analysis at the top may spend
on the difference between its own tree and derates and the block's.

Neither margin is met yet. In the whole sign-off run on X9 of the ninth
route pass, scan_out[6] missed output hold by 6.0 ps at FF, and register hold
missed by up to 23.8 ps (Open sign-off items).

Resets
------

rst_n and csr_aresetn are active low and asynchronous at the pins, and the
block synchronizes each on core_clk by two stages. Either can be asserted at
any time, alone or together, and the two controllers of an array can be
reset independently.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Effect
   * - rst_n
     - 16 core_clk cycles
     - Whole block, registers and counters included. The directory is
       undefined afterwards, and the host port, the link receiver and the
       DRAM port stay closed until firmware sets CTRL.ENABLE.
   * - csr_aresetn
     - 8 core_clk cycles
     - AXI4-Lite interface only. A transfer in progress is dropped, and the
       registers and the rest of the block are not affected.

Counting the first core_clk edge with the pin low as edge 1, the AXI4-Lite
front enters reset at the first cfg_clk edge after edge 2 (edge 3 or 4) and
the core registers at edge 4, each one edge later when the first
synchronizer stage resolves late. The ready and valid outputs of every port
are low from edge 5 (edge 6 with a late first stage) for as long as the reset
lasts. The release takes the same steps, so the front leaves reset one
core_clk edge before the core, and the csr ready outputs are still low at the
first two edges after the pin rises. The Interface specification (Reset and
initialization) gives the CSR handshakes that a reset drops.

Scan
----

In shift, scan_en is held at 1 and core_clk runs at 10 ns. Every clock gate,
the cfg_clk gate included, has its test enable on scan_en, so every register
shifts on core_clk and cfg_clk follows core_clk one to one. The 16 chains run
from scan_in[i] to scan_out[i] through SDFHx1 flops, which have only an
inverted output, so some chains deliver their data inverted. In functional
mode scan_en must be held at 0.

.. list-table:: Scan chains of trial X11's final netlist (scripts/scan_chains.tcl)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Flops
     - Inverted at scan_out
     - Longest shift
   * - 16
     - 44,342 (2,742 to 2,799 a chain)
     - 0, 3, 4, 5, 8 and 9
     - 2,799 cycles (28.0 µs)

The chains are stitched by location and again after the clock tree, so their
lengths and polarities change with the layout, and the final netlist of
the closed design fixes them. No capture mode and no test patterns are part
of the hand-off.

Pins and layers
---------------

The north edge carries 1,804 pins from x = 2.268 µm to x = 439.248 µm. They
run west to east in the groups below, in the order of the port list of
muskie_ote within each group, with the bits of each port ascending. Pin k,
counted from 0 at the west end, is on M5 when k is even and on M7 when k is
odd, at a mean pitch of 0.485 µm on each layer.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 15 15

   * - Group
     - Ports
     - Pins
     - First pin
     - Last pin
   * - host command
     - host_cmd_valid, ready, op, addr, beats, tag
     - 44
     - 0
     - 43
   * - host write data
     - host_wdata_valid, ready, data, last
     - 259
     - 44
     - 302
   * - host read data
     - host_rdata_valid, ready, data, tag, last, err
     - 268
     - 303
     - 570
   * - host write response
     - host_wresp_valid, ready, tag, err
     - 11
     - 571
     - 581
   * - DRAM write address
     - dram_awvalid, awready, awid, awaddr, awlen, awsize, awburst, awlock,
       awcache, awprot, awqos
     - 67
     - 582
     - 648
   * - DRAM write data
     - dram_wvalid, wready, wdata, wstrb, wlast
     - 291
     - 649
     - 939
   * - DRAM write response
     - dram_bvalid, bready, bid, bresp
     - 10
     - 940
     - 949
   * - DRAM read address
     - dram_arvalid, arready, arid, araddr, arlen, arsize, arburst, arlock,
       arcache, arprot, arqos
     - 67
     - 950
     - 1016
   * - DRAM read data
     - dram_rvalid, rready, rid, rdata, rresp, rlast
     - 267
     - 1017
     - 1283
   * - link transmit
     - link_tx_valid, flit, vc, credit
     - 260
     - 1284
     - 1543
   * - link receive
     - link_rx_valid, flit, vc, credit
     - 260
     - 1544
     - 1803

The west edge carries 150 pins on M4 from y = 88.044 µm to y = 220.428 µm.
core_clk takes the middle slot (y = 154.236 µm), level with the centre of
the logic band. The AXI4-Lite ports run south to north in port-list order
around it, with a pair of scan_in and scan_out pins set in after about every
eight of them. csr_phase, csr_irq, the last scan pair, rst_n, csr_aresetn
and scan_en close the edge at its north end. The pin-order view gives every
pin with its edge, position and layer.

Signals inside the block use M1 to M7. The abstract obstructs M1 to M9 over
the whole block but for strips along its east and south edges (2.16 µm and
0.69 µm) that hold no shape, so the top routes no signal across it. The pin
positions, like the outline and the macro placement, are frozen, and the ECO
keeps them.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layers
     - Grid
   * - M1, M2
     - Standard-cell rails, 0.018 µm
   * - M5, M6
     - Strap pairs every 5.4 µm over the logic (M5 0.12 µm, M6 0.288 µm)
   * - M7
     - 0.544 µm straps, a pair every 32 µm over the logic and every 8.36 µm
       over the macro row
   * - M8
     - 1.6 µm straps, a pair every 24 µm
   * - M9
     - 1.6 µm straps, a pair every 8 µm, where the supply enters

The M8 and M9 straps stand for the chip grid, and the block's VDD and VSS
pins in the abstract include them. The block's static drop is judged with the
supply entering on M9 at an assumed bump pattern, never over every strap.
Each rail has a 16 µm bump every 51.2 µm in both directions, the first VDD
bump 12.8 µm east and north of the core's south-west corner, and the VSS
bumps in the same columns, midway between the VDD bumps in y. Each bump feeds
the M9 straps of its net under its pad, three points to a strap
(flow/bumps.tcl writes them as the sign-off configuration's sources). A chip
whose bumps differ must judge the block's drop again at its own pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Static drop at the bumps (estimate)
     - VDD
     - VSS
   * - Third route pass, ``signoff run --only ir``
     - 1.93% (13.5 mV)
     - 2.86% (20.0 mV), at the staging macros

The figures are estimates, because each macro is counted at 3 mW at full
access rate, the Muskie-OTE requirements' estimate. The whole sign-off run on
R16 passed the drop check at the same bumps and estimated the block's power at
139.4 mW at the typical corner from the testbench's workload, also an
estimate. Drops add across the levels of a hierarchy, and on the third route
pass's database the block alone used 2.86% of the 3% per rail, so the chip's
bumps, package and grid above M9 must be budgeted apart from that 3%, or the
block's share lowered.

Link layer
----------

The link layer carries two virtual channels between the two engines, each
delivered in order and exactly once, with no order between the channels.
Each channel has 32 credits, and the engine spends one credit for every flit.
The engine sends one flit per cycle only when a credit returns within 32
cycles of the flit that spent it, counted from link_tx_valid to the credit
pulse on link_tx_credit and including both engines and the link layer.

When one controller is reset, the link layer must discard the flits in flight
towards it. The link layer must never deliver part of a message. A message
that a reset of either controller cut short is discarded whole, because the
engine takes a flit as data while its channel is collecting a message. The
link layer counts the flits and credits of each direction, and after the
reset it forwards the credits that the reset controller returns only up to the
number that the partner is owed, so that the partner's transmit credit
counter never exceeds 32. The reset controller loses its directory, its fences
and its outstanding operations. At the partner, firmware writes
PARTNER_RESET, which completes the WR_FWD and RD_REQ messages sent towards it
to the host with errors, where their timeouts have not already done so, and
marks the open pull entries and grant contexts FAILED, to be resolved through
XFER_RESOLVE. From the write until the reset controller's LINK_RESET
arrives, the partner sends no request message, so none is discarded while the
reset controller is down, and a REQ or INV of a pull entry that the write
fails is not sent at all. The partner's firmware
writes PARTNER_RESET before the reset controller's CTRL.ENABLE. The reset
controller's firmware copies the partner's entries only after the partner's
firmware has resolved them, before it sets CTRL.ENABLE, so that the two
directories agree.

After the enable the two engines exchange LINK_RESET and LINK_RESET_ACK on
their own, as the Interface specification (Link reset exchange) states. The
link layer carries both like any other header flit. The reset controller's
requests wait at the partner until the partner has answered every earlier
request, which lasts until the transfers that the reset broke have been
resolved by firmware.

Cache memory controller
-----------------------

The DRAM cache port is an AXI4 master. The cache memory controller must meet
these obligations:

- It completes the writes of one AXI ID in issue order and applies them in
  that order. The engine gives every write of one extent the ID extent[5:0]
  and relies on this order.
- It returns the beats of each read burst contiguously (read data
  interleaving depth of one).
- It treats a single-beat write with awaddr bit 33 set as a command, never as
  data. For the invalidate command it writes back every dirty line of the
  extent to the array's backing store, drops every line of the extent, and
  only then returns the write response. The Interface specification (DRAM
  cache port) gives the command format.
- It fills misses from the backing store that the two controllers share, so
  that a read after an invalidate returns the data last written at either
  controller.
- It answers OKAY unless an access fails. Any other response is returned to
  the host as an error.

The engine places no order between reads and writes, nor between writes of
different IDs, and needs none from the cache memory controller.
Write responses of different IDs may come back in any order and after any
latency. Single-beat writes keep one beat a cycle while each write is
answered within 27 cycles of its AW, and slow down beyond that as the
Interface specification (DRAM cache port) gives.

Firmware bring-up
-----------------

After rst_n, firmware on each controller takes these steps before traffic
starts. Registers are written whole, because write strobes are ignored.

1. Read ID and check that it returns 32'h4D4F5445.
2. Write CTRL with CONTROLLER_ID set, 0 on one controller and 1 on the other,
   and ENABLE clear.
3. Fill the directory. Either write INIT_PATTERN, then 1 to INIT_START, and
   wait until STATUS bit 1 is low (about 520 cycles), or copy each of the
   partner's entries through DIR_ADDR, DIR_DATA and DIR_CMD 2. Both
   controllers must use the same INIT_PATTERN. A controller reset alone must
   copy its partner's entries, because extents may have migrated since the
   sweep.
4. Write MIGRATE_THRESHOLD, PULL_TIMEOUT, GRANT_TIMEOUT, REQUEST_TIMEOUT and
   IRQ_ENABLE.
5. Write CTRL again with the same CONTROLLER_ID, ENABLE set and
   MIGRATE_ENABLE as required.

When csr_irq reports a pull or grant timeout, firmware reads XFER_FAILED,
agrees with the partner's firmware on the named extent's owner and epoch,
rewrites the entry through DIR_DATA and DIR_CMD 2, writes the extent to
XFER_RESOLVE and clears IRQ_STATUS bits 1 and 2. It repeats these steps while
csr_irq is high or XFER_FAILED bit 31 is set, which resolves every failed
transfer. The fenced operations of an extent are released against the
rewritten entry, followed by the operations that arrived after the rewrite.
An uncorrectable entry (IRQ_STATUS bit 0, extent in ECC_EXTENT) is repaired
by rewriting it through DIR_DATA and DIR_CMD 2.

Hand-off views
--------------

``make views`` writes the views into build/flow/views from the final
database, which it builds first if needed. The ECO's views come from the
same rules with VIEW_DATABASE, VIEW_GDS and VIEW_FOLDER naming the ECO's
database, GDS and folder. The Liberty and SPEF of each corner come from an
OpenROAD session with that corner alone loaded, because with several corners
loaded the fast view takes the slow corner's clock-to-output and hides hold
misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Content
     - Trial X11
   * - muskie_ote.gds
     - Layout, streamed by the kit flow from the final DEF
     - 397.1 MB
   * - muskie_ote.v
     - Final netlist, scan chains included
     - 62.9 MB
   * - muskie_ote.lef
     - Abstract (write_abstract_lef), outline, pins, supply pins and
       obstructions of M1 to M9
     - 10.8 MB
   * - muskie_ote.pins
     - Pin order, each pin with its edge, position in µm and layer
     - 76.5 kB
   * - muskie_ote_SS.lib, _TT.lib, _FF.lib
     - Timing model of the functional mode at each corner
       (write_timing_model)
     - 1.6 MB each
   * - muskie_ote_SS.spef, _TT.spef, _FF.spef
     - Parasitics extracted at each corner (OpenRCX)
     - 514.5 MB each
   * - muskie_ote.func.sdc, muskie_ote.shift.sdc
     - Constraints of the two modes, as sign-off reads them
     - 4.5 kB and 3.5 kB

The timing models are written from constraints/muskie_ote.model.sdc, which
holds core_clk, the functional mode's case analysis and no exception but one
on the resets. It defines no cfg_clk, gives no drive, load, derate or
uncertainty and no port delay, and the top applies its own. The models carry
setup and hold arcs at the inputs, clock-to-output tables over the output
load, and the clock-tree path of core_clk. rst_n and csr_aresetn have no arc,
being asynchronous. The kit ships one set of extraction rules, so the three
SPEF files carry the same values. The mode constraints source the sign-off
command's helper for the mean-arrival reference, so they are read where that
command is installed.

On trial X11's final database (the flow of commit 71f431a, routed to the end
of detailed routing), ``make views`` ran on 2 threads in 16 minutes beside
X11's sign-off run (runs/route_pass_10.rst). Each corner's session took 295
to 326 s and at most 4.2 GB of memory, and the abstract took 29 s. The
sessions found parasitics on every loaded net. The 350 drivers left without
them at each corner drive no load: the spare cells (216), the clock tree's
dummy loads (102), 16 cells with unconnected outputs and 16 unread input
bits. The views of trial X6 (runs/hand_off_views.rst) came from the same
rules.

Open sign-off items
-------------------

Each item below stands in the project's list of open sign-off items
(signoff/pending), with the figure of the run named. X9 is the trial of the
ninth route pass, routed to the end of detailed routing, on whose final
database and GDS the whole sign-off run was made; it has the clock tree and
RTL that came before this release's, and its ECO stage did not run. Setup
and hold figures on paths into or out of the macros rest on the macro's
typical-only Liberty, derated by 10% at every corner, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Item
     - Figure
     - Run
   * - slack
     - Setup -158.7 ps at SS (1,106 endpoints, TNS -31.04 ns, in the
       transfer engine and from the DRAM read storage to the dispatcher's
       error queue), met at TT and FF. Hold -8.5 ps at SS, -16.0 ps at TT
       and -23.8 ps at FF (9, 13 and 25 endpoints). Output hold -6.0 ps at
       FF at scan_out[6] alone. The same in shift.
     - X9, extracted
   * - electrical
     - 5,249 pins over the 320 ps slew limit at SS, 1,476 at TT and 1,751
       at FF, the worst the scan enable at clock gates (548 ps). 6 outputs
       over the 23.04 fF capacitance limit.
     - X9
   * - clocks
     - Port skew of core_clk 115.1 ps at SS against 55.6 ps (400 of 2,861
       port registers), 81.7 ps at TT and 62.7 ps at FF. Clock slew 73.5 ps
       at TT against 60 ps at 34 of 40,923 register clock pins.
     - X9
   * - routing
     - 5 rule violations, the detailed router's leftovers (M3 spacing to
       VSS twice, a short on M2, a signal short to VDD on M3, a V4 cut
       spacing miss), no open net
     - X9
   * - lvs
     - 2 shorts, the router's two leftover shorts
     - X9

drc passes on X9 with no class of error beyond a stock block's, and size,
static IR drop and the other checks pass. The Specification (Sign-off
targets) gives the limits.
