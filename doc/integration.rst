Integration notes
=================

Muskie-OTE is delivered as one flat hard block of about 372 µm by 186 µm. Its
host, DRAM and link ports lie on the north edge, in the pin order of the
front-end fabric, and its AXI4-Lite, clock, reset and scan ports on the west
edge. Each controller ASIC carries one instance, and the two instances of an
array are joined through the link layer. The ports and registers are
specified in the Interface specification, and the design in the
Specification.

Clocks
------

core_clk must be supplied at 900 MHz (1.111 ns) in functional mode and at
100 MHz (10 ns) in scan shift. The block's timing assumes 30 ps of setup and
8 ps of hold uncertainty on core_clk at its pin. core_clk must run during both
resets.

cfg_clk is made inside the block by gating core_clk on alternate cycles, and
it leaves the block on no port. Its rising edges coincide with every other
rising edge of core_clk. The AXI4-Lite master therefore runs on core_clk and
follows the output csr_phase, which is high in the core_clk cycle that ends
with a rising edge of cfg_clk. The master must sample the csr outputs and
change the csr inputs only at the core_clk edge that ends a cycle with
csr_phase high. It must follow csr_phase rather than count cycles, because
the divider restarts when rst_n ends and one cfg_clk period can then last
three core_clk cycles. Between those edges a csr path has the full cfg_clk period of
2.222 ns, of which the block leaves 55% (1,222 ps) to the outside.
csr_phase itself is a core_clk output, with 611 ps outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``host_*``
     - core_clk
     - 444 ps (40%)
   * - ``link_*``
     - core_clk
     - 500 ps (45%)
   * - ``dram_*``
     - core_clk
     - 556 ps (50%)
   * - ``csr_*``
     - cfg_clk
     - 1,222 ps (55%)
   * - csr_phase
     - core_clk
     - 611 ps (55%)

Every input and output is registered at the pins. The block's constraints
drive each input with BUFx4_ASAP7_75t_R and load each output with 5 fF.

Resets
------

rst_n and csr_aresetn are active low and asynchronous at the pins, and the
block synchronizes them itself. Either can be asserted at any time, alone or
together, and the two controllers of an array can be reset independently.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Effect
   * - rst_n
     - 16 core_clk cycles
     - Whole block, registers and counters included. The directory is
       INVALID afterwards, and the ports stay closed until firmware sets
       CTRL.ENABLE.
   * - csr_aresetn
     - 8 core_clk cycles
     - AXI4-Lite interface only. A transfer in progress is dropped, and the
       registers and the rest of the block are not affected.

Scan
----

In shift, scan_en is held at 1 and the 16 chains run from scan_in[i] to
scan_out[i]. In functional mode scan_en must be held at 0.

Link layer
----------

The link layer carries two virtual channels between the two engines, each
delivered in order and exactly once, with no order between the channels. Each
channel has 32 credits, and the engine spends one credit for every flit. The
engine can send one flit per cycle only when a credit returns within 32 cycles
of the flit that spent it, counted from link_tx_valid to the credit pulse on
link_tx_credit and including both engines and the link layer.

When one controller is reset, the link layer must discard the flits in flight
towards it and reset the partner's transmit credit counter for that direction
to zero, so that the 32 credits that the reset controller returns after its
CTRL.ENABLE are the only ones. The reset controller loses its directory, its
fences and its outstanding operations. At the partner, the WR_FWD and RD_REQ
messages sent towards it complete to the host with errors at REQUEST_TIMEOUT,
and its open pull entries and grant contexts for that controller go FAILED at
PULL_TIMEOUT or GRANT_TIMEOUT. The reset controller's firmware copies the
partner's entries only after the partner's firmware has resolved them, so
that the two directories agree before CTRL.ENABLE is set. The partner's
firmware writes PARTNER_RESET before that enable, and keeps its own
CTRL.MIGRATE_ENABLE clear from the reset until the write.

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
  only then returns the write response. The command format is given in the
  Interface specification (DRAM cache port).
- It fills misses from the backing store that the two controllers share, so
  that a read after an invalidate returns the data last written at either
  controller.
- It answers OKAY unless an access fails. Any other response is returned to
  the host as an error.

The engine places no order between reads and writes, nor between writes of
different IDs, and needs none from the cache memory controller.

Firmware bring-up
-----------------

After rst_n, firmware on each controller takes these steps before traffic
starts. Registers are written whole, because write strobes are ignored.

1. Read ID and check that it returns 32'h4D4F5445.
2. Write CTRL with CONTROLLER_ID set, 0 on one controller and 1 on the other,
   and ENABLE clear.
3. Fill the directory. Either write INIT_PATTERN and then 1 to INIT_START and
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
agrees with the partner's firmware on the extent's owner and epoch, rewrites
the entry through DIR_DATA and DIR_CMD 2, and writes the extent to
XFER_RESOLVE. The fenced operations are then released against the rewritten
entry. An uncorrectable entry (IRQ_STATUS bit 0, extent in ECC_EXTENT) is
repaired by rewriting it through DIR_DATA and DIR_CMD 2.

North-edge pin order
--------------------

The 1,804 north pins run west to east in the order below. Within each group
the ports follow the port list of muskie_ote, and the bits of each port
ascend. Pins alternate between M5 and M7, starting on M5, at a pitch of about
0.41 µm on each layer.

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

Pin k, counted from 0 at the west end, is on M5 when k is even and on M7 when
k is odd.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the closed block
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing model of the block at the sign-off corners
   * - Netlist
     - Final Verilog netlist, scan chains included
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of the func and shift modes

The views are produced by ``make views`` for the closed design and for the
ECO. That target is not built yet, so no view exists at this time.
