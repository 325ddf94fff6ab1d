Interface specification
=======================

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array. This document gives what is seen at its ports
and registers. Every cycle count is in core_clk cycles unless a register says
otherwise. A beat is 256 bits (32 bytes), a line is 16 beats (512 bytes) and an
extent is 1 MiB (32,768 beats). A beat address has 28 bits, so the engine
covers 8,192 extents (8 GiB). Bits [27:15] of a beat address are the extent
number and bits [14:0] the beat offset within the extent.

Ports
-----

Every output is driven straight by a register or is constant, except
host_cmd_ready, which is the AND of two registers. The ready inputs
host_rdata_ready, host_wresp_ready, dram_awready, dram_wready and
dram_arready drive only the load enables and flags of their channels' output
registers, so no output depends combinationally on an input.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
core_clk           in     1      Core clock, 900 MHz (1.111 ns)
rst_n              in     1      Block reset, active low, asynchronous
csr_aresetn        in     1      AXI4-Lite interface reset, active low,
                                 asynchronous
scan_en            in     1      Scan shift enable, 0 in functional mode
scan_in            in     16     Scan chain inputs
scan_out           out    16     Scan chain outputs (0 in the RTL, driven by
                                 the chains after scan insertion)
=================  =====  =====  ============================================

Host port
~~~~~~~~~

Every channel is valid/ready. A transfer takes place in a cycle in which both
valid and ready are high. Once valid is high, the payload must be held until
the transfer.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
host_cmd_valid     in     1      Command valid
host_cmd_ready     out    1      Command ready
host_cmd_op        in     2      0 read, 1 write, 2 and 3 reserved
host_cmd_addr      in     28     Beat address of the first beat
host_cmd_beats     in     4      Number of beats minus one (1 to 16 beats)
host_cmd_tag       in     8      Host tag, returned with the response and
                                 used for nothing else, so tags may repeat
host_wdata_valid   in     1      Write data valid
host_wdata_ready   out    1      Write data ready
host_wdata_data    in     256    Write data beat
host_wdata_last    in     1      Last beat of a write
host_rdata_valid   out    1      Read data valid
host_rdata_ready   in     1      Read data ready
host_rdata_data    out    256    Read data beat
host_rdata_tag     out    8      Tag of the read command
host_rdata_last    out    1      Last beat of a read
host_rdata_err     out    1      The read failed (see Errors)
host_wresp_valid   out    1      Write response valid
host_wresp_ready   in     1      Write response ready
host_wresp_tag     out    8      Tag of the write command
host_wresp_err     out    1      The write failed (see Errors)
=================  =====  =====  ============================================

DRAM cache port
~~~~~~~~~~~~~~~

The DRAM cache port is an AXI4 master with 6-bit IDs, 34-bit byte addresses
and 256-bit data. The write address channel has the signals dram_awvalid,
dram_awready, dram_awid, dram_awaddr, dram_awlen, dram_awsize, dram_awburst,
dram_awlock, dram_awcache, dram_awprot and dram_awqos, and the read address
channel has the same fields (dram_ar...). The write data channel has
dram_wvalid, dram_wready, dram_wdata, dram_wstrb and dram_wlast, the write
response channel dram_bvalid, dram_bready, dram_bid and dram_bresp, and the
read data channel dram_rvalid, dram_rready, dram_rid, dram_rdata, dram_rresp
and dram_rlast. Widths are those of AXI4 with these parameters (awlen 8,
awsize 3, awburst 2, awcache 4, awprot 3, awqos 4).

================  ===========================================================
Field             Value driven by the engine
================  ===========================================================
awaddr, araddr    Data: {1'b0, beat address, 5'b0}. Command window: bit 33 set
awlen, arlen      Number of beats minus one (0 to 15)
awsize, arsize    5 (32 bytes)
awburst, arburst  1 (INCR)
awlock, arlock    0
awcache, arcache  4'b0011
awprot, arprot    3'b000
awqos, arqos      0
wstrb             All ones
awid              Extent bits [5:0] of the write's extent
arid              Index of the read in the engine's read table (0 to 31).
                  No two outstanding reads share an ID.
================  ===========================================================

Write data is sent in the order of the write addresses. The engine does not
send write data ahead of its address. Writes of one extent use one ID, so
they reach the cache memory controller and complete in issue order. The
engine places no order between reads and writes, nor between writes of
different IDs.

The engine keeps at most 32 writes and 32 reads outstanding, one for each
entry of its write table and of its read table. A write holds its entry for
5 cycles beyond the latency from its AW handshake to its B handshake, and a
read for 4 cycles beyond the latency from its AR handshake to its first R
beat and one cycle for each further beat. Single-beat writes and reads at one
a cycle therefore keep one beat a cycle on W and on R while the cache memory
controller answers a write within 27 cycles of its AW (32 - 5) and a read
within 28 cycles of its AR (32 - 4). At a latency of L cycles beyond that, the
rate of single-beat writes falls to 32 / (L + 5) beats a cycle, and that of
reads to 32 / (L + 4). 16-beat bursts keep one beat a cycle up to a latency of
about 500 cycles. These figures hold for host reads as for the partner's
while the host takes read data as it comes. dram_rready never waits for
host_rdata_ready. While host read data waits for host_rdata, because the
host holds it back or because host_rdata carries other read data (the
partner's RD_DATA, a read error), the engine drops the R beats of a host
read that finds no room in its read data queue and issues the read again
later, so a host read can be issued to DRAM twice even while
host_rdata_ready stays high (Specification, Host read data).

The first W beat of a write is driven no earlier than two cycles after its
AW handshake (cycle t + 2 for a handshake in cycle t). The cache memory
controller must therefore accept a write address without waiting for the
write's data. It must return a write response only for an ID that has a
write outstanding, because the engine does not check this.

Write responses of different IDs may come in any order and after any
latency. dram_bready can be low while the engine's handling of an earlier
response waits for room to send the WR_ACK of a forwarded write or for a
place in its directory bank's queue, but never for host_wresp_ready, a later
write or another write response, so neither the host nor the order and
latency of write responses stop the port. While the write table is full, up to 12
further write decisions wait inside the engine, and later host writes are
then held by host_cmd_ready (Specification, Write queue and credits).

The cache memory controller must return the beats of each read burst
contiguously (read data interleaving depth of one), and must give every beat
of a burst the same rresp. A response other than OKAY on B or R is taken as
an error (see Errors). The engine takes the error of a partner's read from
its first beat, because the RD_DATA header leaves before the later beats.

**Command window.** A single-beat write with awaddr bit 33 set is a command to
the cache memory controller. The engine writes exactly one command, the
invalidate:

===========  =================================================================
Field        Value
===========  =================================================================
awaddr       {1'b1, 15'b0, extent[12:0], 5'b0}
awlen        0
awid         extent[5:0]
wdata[31:0]  {8'h01, 11'b0, extent[12:0]}, with wdata[255:32] zero
===========  =================================================================

The invalidate command of an extent leaves on AW after every data write of
the extent that was decided before the grant. The cache memory controller
writes back every dirty line of the extent to the array's backing store,
drops every line of the extent from its cache, and then returns the write
response. A later read of the extent at either controller then reads the
backing store. An error response to the invalidate command is not reported,
and the ACK is sent as on OKAY.

Link port
~~~~~~~~~

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
link_tx_valid      out    1      A flit is sent in this cycle
link_tx_flit       out    256    Flit
link_tx_vc         out    1      Virtual channel: 0 request, 1 response
link_tx_credit     in     2      Credit return for the transmit direction,
                                 one pulse a credit, bit v for channel v
link_rx_valid      in     1      A flit is received in this cycle
link_rx_flit       in     256    Flit
link_rx_vc         in     1      Virtual channel of the received flit
link_rx_credit     out    2      Credit return for the receive direction
=================  =====  =====  ============================================

Each virtual channel has 32 credits (LINK_CREDITS). A credit is one flit of
the receiver's buffer for that channel. The sender spends one credit for each
flit and never sends a flit without a credit. The receiver returns a credit
with a pulse on bit v of its credit output once the flit has left its buffer.
The engine's transmit credit counters are zero after rst_n. The engine
returns its 32 receive credits of each channel after the enable bit
(CTRL.ENABLE) is set, one pulse a cycle on each channel. It does this only
at the first setting after rst_n, so clearing and setting CTRL.ENABLE again
returns no further credits. The link layer between the two controllers
delivers each channel in order and exactly once. It does not order the two
channels against each other. When one controller is reset, the link layer
discards the flits in flight towards it. The link layer never delivers part
of a message, and a message that a reset of either controller cut short is
discarded whole. The link
layer counts the flits and credits of each direction, so it knows how many
credits the partner is owed. After the reset it forwards the credits that the
reset controller returns only up to that number, so that the partner's
transmit credit counter never exceeds 32.

A message is one header flit, followed on the same channel by its data flits
where the message carries data. No flit of another message of the same
channel comes between the flits of one message. Idle cycles and flits of the
other channel may come between them, for example while an RD_DATA waits for
its next beat from DRAM. The engine sends a message only when it holds the
credits for all of its flits. When messages of both channels are ready to
start, the response message goes first, except that one request message
may start during each RD_DATA. A request message also starts in any cycle in
which the open RD_DATA has no flit ready, and while a WR_FWD is being sent
the two channels take turns flit by flit. On the response channel the
RD_DATA of a partner's read, whose credits were reserved before the DRAM
read, and the other response messages take turns, one message each, so that
a GNT or an ACK waits for at most one RD_DATA on that channel. The partner's
REQ and INV are taken in order behind its earlier requests, and each RD_REQ
among them waits for the response credits of its RD_DATA, so a stream of
partner reads delays a transfer by the RD_DATA of the reads received before
its REQ and INV. A message with data starts once its first data beat is available,
which for a WR_FWD is the first beat of the host write in the staging buffer
and for an RD_DATA the first R beat. When a later beat is not yet available,
the engine leaves an idle cycle on the link rather than send a wrong flit, so
a host that sends a write's beats with gaps leaves gaps in its WR_FWD. The
header flit holds these fields, and bits [255:61] are zero:

========  =======  ===========================================================
Bits      Field    Meaning
========  =======  ===========================================================
[3:0]     kind     Message type (table below)
[16:4]    extent   Extent number
[24:17]   epoch    Epoch of the transfer (REQ, GNT, INV, ACK)
[32:25]   tag      Sender's handle, echoed by the response (WR_FWD, RD_REQ)
[47:33]   offset   Beat offset of the first beat within the extent
[51:48]   beats    Number of beats minus one
[52]      err      The request failed (WR_ACK, RD_DATA)
[60:53]   credits  Number of context credits returned (CTX_CREDIT)
========  =======  ===========================================================

==============  ====  ========  =================================================
Message         kind  Channel   Function
==============  ====  ========  =================================================
REQ             1     request   Ask the owner for ownership of an extent at epoch
GNT             2     response  Grant, echoing the REQ's epoch
INV             3     request   New owner has committed at epoch + 1
ACK             4     response  Old owner has invalidated its cache
WR_FWD          5     request   Write forwarded to the owner, with beats + 1 data
                                flits
WR_ACK          6     response  Forwarded write done at the owner
RD_REQ          7     request   Read of the owner's data
RD_DATA         8     response  Read data, with beats + 1 data flits, or none if
                                err is set
CTX_CREDIT      9     response  Context credits returned to the receiver
LINK_RESET      10    request   The sender has left rst_n (see Link reset
                                exchange)
LINK_RESET_ACK  11    response  Every request received before the LINK_RESET
                                has been answered
==============  ====  ========  =================================================

A controller keeps at most FWD_LIMIT (8) WR_FWD messages without their
WR_ACK, and at most 24 RD_REQ messages without their RD_DATA. WR_FWD and
RD_REQ lie within one line, as host commands do.

AXI4-Lite registers
~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave is clocked by cfg_clk, which the engine divides by two
from core_clk. Its ports are csr_awvalid, csr_awready, csr_awaddr (12 bits),
csr_awprot, csr_wvalid, csr_wready, csr_wdata (32 bits), csr_wstrb,
csr_bvalid, csr_bready, csr_bresp, csr_arvalid, csr_arready, csr_araddr,
csr_arprot, csr_rvalid, csr_rready, csr_rdata and csr_rresp. The AXI4-Lite
master must sample and drive these ports on the rising edges of cfg_clk.

=============  =====  =====  ==============================================
Port           Dir    Width  Function
=============  =====  =====  ==============================================
csr_phase      out    1      High in the core_clk cycle that ends with a
                             rising edge of cfg_clk
csr_irq        out    1      Interrupt: IRQ_STATUS and IRQ_ENABLE have a
                             common bit set
=============  =====  =====  ==============================================

During rst_n, csr_phase is held low and cfg_clk rises at every core_clk
edge, so that the AXI4-Lite front is cleared. csr_aresetn alone leaves the
divider running. When rst_n ends, the divider restarts. Counting the core_clk
cycle that begins at the second core_clk edge after rst_n rises as cycle 0,
csr_phase is low in cycle 1 and high in cycles 2, 4, 6 and so on. The
cfg_clk period that spans the restart can therefore last three core_clk
cycles, and no later period is shorter than two. In a four-state simulation
from power-up, csr_phase is known from the third core_clk edge at which rst_n
is low.

Registers are 32 bits wide and word aligned. A read of an undefined address
returns zero with OKAY. A write to an undefined or read-only address is
ignored with OKAY. Write strobes are ignored, and every write writes the
whole register. csr_awprot and csr_arprot are not used. Address bits [1:0]
are ignored, and a read of a write-only register returns zero.

The slave handles one write and one read at a time, and the two channels
proceed independently. It raises csr_wready only after it has accepted the
write address. With csr_wvalid and csr_bready held high, the B handshake of
a write comes four cfg_clk edges after its AW handshake, and the next write
address is accepted at that edge. The read data is valid one cfg_clk edge
after the AR handshake at the earliest, and the next read address is
accepted one edge after the R handshake.

A write takes effect at the cfg_clk edge after csr_bvalid rises, which is
the earliest edge at which its B handshake can complete. A read whose AR
handshake comes before the B handshake of a write to the same register
returns the old or the new value. A read accepted at or after that B
handshake returns the new value.

While STATUS bit 2 is set, a write to the directory registers (0x030 to
0x040) waits with csr_wready low, and a read of them waits with csr_rvalid
low, until the bit clears. Neither is refused, so firmware need not poll
STATUS before it accesses them.

===========  =======================  ====  ====================================
Address      Register                 Type  Fields
===========  =======================  ====  ====================================
0x000        ID                       RO    32'h4D4F5445
0x004        CTRL                     RW    [0] ENABLE, [1] CONTROLLER_ID,
                                            [2] MIGRATE_ENABLE
0x008        STATUS                   RO    [0] enabled (CTRL.ENABLE),
                                            [1] init busy, [2] directory
                                            access busy
0x00C        MIGRATE_THRESHOLD        RW    [5:0] forwarded writes that start a
                                            pull; 0 never starts one
0x010        PULL_TIMEOUT             RW    [15:0] in units of 64 cycles;
                                            0 disables
0x014        GRANT_TIMEOUT            RW    [15:0] as PULL_TIMEOUT
0x018        REQUEST_TIMEOUT          RW    [15:0] as PULL_TIMEOUT, for WR_FWD
                                            and RD_REQ
0x020        INIT_PATTERN             RW    [1:0] owner of extent x after the
                                            sweep: 0 controller 0,
                                            1 controller 1, 2 x[0],
                                            3 not x[0]
0x024        INIT_START               WO    [0] write 1 to start the sweep,
                                            0 does nothing
0x030        DIR_ADDR                 RW    [12:0] extent
0x034        DIR_DATA                 RW    [25:0] entry data
0x038        DIR_CMD                  WO    [1:0] 0 nothing, 1 read entry,
                                            2 write DIR_DATA encoded,
                                            3 write DIR_RAW raw
0x03C        DIR_RAW                  RW    [31:0] codeword read by the last
                                            read, or to write by command 3
0x040        ERR_INJECT               WO    [31:0] mask XORed into the stored
                                            codeword of extent DIR_ADDR
0x044        ECC_STATUS               W1C   [0] corrected, [1] uncorrectable
0x048        ECC_EXTENT               RO    [12:0] extent of the last
                                            uncorrectable entry (of several
                                            met in one cycle, the lowest
                                            extent of the lowest bank)
0x04C        ECC_CORRECTED            RO    Corrected entries, wrapping count
0x050        IRQ_STATUS               W1C   [0] uncorrectable entry,
                                            [1] pull timeout, [2] grant
                                            timeout, [3] request timeout,
                                            [4] protocol error
0x054        IRQ_ENABLE               RW    [4:0] as IRQ_STATUS
0x060        CNT_HOST_CMDS            RO    Host commands accepted
0x064        CNT_WRITES_LOCAL         RO    Host writes sent to DRAM
0x068        CNT_WRITES_FORWARDED     RO    Host writes sent as WR_FWD
0x06C        CNT_READS_LOCAL          RO    Host reads answered from DRAM
0x070        CNT_READS_REMOTE         RO    Host reads sent as RD_REQ
0x074        CNT_PULLS                RO    Pull entries freed after their
                                            pull began (a handoff to a parked
                                            REQ and XFER_RESOLVE included)
0x078        CNT_GRANTS               RO    Grants completed (context freed)
0x07C        CNT_TIMEOUTS             RO    Timeouts of every kind
0x080        CNT_PROTOCOL_ERRORS      RO    Unexpected messages dropped
0x084        CNT_ERROR_RESPONSES      RO    Host responses with err set
0x090        XFER_FAILED              RO    [12:0] extent of a failed,
                                            unresolved transfer, [31] valid
0x094        XFER_RESOLVE             WO    [12:0] extent: release the fenced
                                            operations of its failed entry or
                                            context and free it
0x098        PARTNER_RESET            WO    Write 1 after the partner
                                            controller was reset alone (see
                                            Reset and initialization)
===========  =======================  ====  ====================================

Counters are 32 bits and wrap. They are cleared by rst_n only. A counter
counts an event when the engine handles it, which can be some cycles after
the ports show it.

A write of 1, 2 or 3 to DIR_CMD, and every write to ERR_INJECT (a zero mask
included), starts one access to the entry of DIR_ADDR. STATUS bit 2 is set
from the edge at which that write takes effect until the access has
finished. The access of DIR_CMD 1 writes the decoded entry data to DIR_DATA
and the codeword as read, before correction, to DIR_RAW. The other accesses
change neither register. DIR_CMD 2 and 3 replace the entry without counting
or reporting an error that it held. ERR_INJECT XORs its mask into the
codeword as stored, without correcting it first, and that access likewise
neither counts nor reports an error of the entry. The other entries of the
word are decoded as in every access.

ECC_STATUS bit 0 is set whenever ECC_CORRECTED counts a corrected entry, and
IRQ_STATUS bit 4 whenever CNT_PROTOCOL_ERRORS counts a dropped message. An
event that coincides with a write clearing its W1C bit leaves the bit set.
XFER_FAILED names the pull entry or grant context that failed last, and bit 31
is set while any failed transfer has not been resolved. Once a write to
XFER_RESOLVE names the extent shown, the register names another failed,
unresolved transfer, or reads with bit 31 clear when none is left.

Directory
---------

The directory holds one 32-bit entry for each extent. Extent bits [2:0]
select the bank, bits [4:3] the entry within a 128-bit word and bits [12:5]
the word. Entry k of a word occupies word bits [32k+31:32k].

An entry is a (32,26) SEC-DED codeword. Codeword bit i is Hamming position i
for i from 1 to 31. Positions 1, 2, 4, 8 and 16 are check bits, each the
even parity of the positions whose index has that bit set. The other 26
positions, in ascending order, hold data bits 0 to 25. Bit 0 is the even
parity of bits 1 to 31. An entry whose syndrome is zero and whose overall
parity holds is clean. A failed overall parity is a single-bit error at the
syndrome's position, or at bit 0 when the syndrome is zero, and is corrected.
A non-zero syndrome with holding overall parity is uncorrectable.

========  ==========  ========================================================
Data      Field       Meaning
========  ==========  ========================================================
[0]       owner       Controller identity of the owner
[3:1]     state       0 INVALID, 1 STABLE, 2 PULLING, 3 GRANTING,
                      4 INVALIDATING, 5 RELEASING, 6 FAILED
[11:4]    epoch       Completed transfers of the extent, modulo 256
[19:12]   inflight    At the owner: DRAM writes issued and not yet answered
[25:20]   fwd_count   At a non-owner: writes forwarded since the last
                      transfer, saturating at 63
========  ==========  ========================================================

An extent is OWNED here when its state is STABLE and its owner equals
CTRL.CONTROLLER_ID, and REMOTE when its state is STABLE and the owner is the
partner. The other states are transfer states. Every access to an entry is a
read-modify-write that decodes all four entries of the word. A corrected
entry is written back corrected and counted in ECC_CORRECTED. An
uncorrectable entry is written back as its raw 32 bits, its extent is written
to ECC_EXTENT and IRQ_STATUS bit 0 is set. An operation whose own entry is
uncorrectable changes nothing and completes with an error, so the entry
stays failed until firmware rewrites it by DIR_CMD 2 or 3. A GNT, INV or ACK
whose entry is uncorrectable is dropped and not counted, and its pull entry
or grant context fails at its PULL_TIMEOUT or GRANT_TIMEOUT deadline.

Reset and initialization
------------------------

rst_n resets the whole block, the registers included. csr_aresetn resets
only the AXI4-Lite interface. It drops a transfer in progress and keeps every
register's value. Both are asynchronous at the pins and are synchronized on
core_clk by two-stage synchronizers. csr_aresetn and the AXI4-Lite part of
rst_n take effect two core_clk edges after the assertion and end two edges
after the release. The rest of rst_n takes effect, and ends, one edge later,
so the core registers are cleared at edge 4 of rst_n, or edge 5 when the first
stage resolves late.

===========  ==================  ========================================
Reset        Minimum low time    Clock that must run during it
===========  ==================  ========================================
rst_n        16 core_clk cycles  core_clk
csr_aresetn  8 core_clk cycles   core_clk (cfg_clk is derived from it)
===========  ==================  ========================================

No port accepts a transfer while the logic behind it is in reset. Counting
the first core_clk edge at which rst_n is low as edge 1, host_cmd_ready and
host_wdata_ready are low, link_tx_valid is low and every DRAM valid is low
at every edge from edge 5 (edge 6 when the synchronizer's first stage
resolves late) until CTRL.ENABLE is set after the reset. link_rx_credit is
zero from that edge until the reset ends, and until CTRL.ENABLE is set it
returns only the credits of flits received since the reset. Counting the
first core_clk edge at which rst_n or csr_aresetn is low as
edge 1, csr_awready, csr_wready, csr_arready, csr_bvalid and csr_rvalid are
low at every edge from edge 5 until the reset ends, and at the first two
edges after it ends. When the synchronizer's first stage resolves late at
the assertion, edge 5 becomes edge 6. A CSR write whose address and
data have both been accepted before csr_aresetn is asserted takes effect, but
its response is dropped. A CSR write with only one of the two accepted is
dropped. The same holds for a write whose address and data are both held
when the reset takes effect inside the block. A handshake on a csr channel at
the first cfg_clk edge of the internal reset is dropped, although the master
has seen ready high at that edge.

host_cmd_ready and host_wdata_ready rise at the earliest one core_clk cycle
after CTRL.ENABLE is set, that is one cycle after the cfg_clk edge at which
the CTRL write takes effect, and fall one cycle after it is cleared. While
CTRL.ENABLE is clear no link message starts, but the flits of a message
already started are still sent.

After rst_n CTRL is zero and the directory content is undefined, because the
macros are not reset. The engine accepts no host command and no partner
request until CTRL.ENABLE is set, so firmware must write every entry first.
An uncorrectable entry met while the directory is filled sets ECC_STATUS and
IRQ_STATUS, which firmware clears before it sets the enable. Firmware
takes these steps:

1. It writes CTRL.CONTROLLER_ID, 0 on one controller and 1 on the other.
2. It fills the directory, either by the sweep or by a copy of the partner's
   entries. For the sweep it writes INIT_PATTERN and INIT_START and waits
   until STATUS bit 1 is low. The sweep writes every entry STABLE, with
   epoch 0, counts 0 and the pattern's owner, and takes 256 operations in each
   bank (about 520 cycles). The sweep uses the pattern that INIT_PATTERN
   holds when the sweep starts, and a write during a sweep applies to the next
   one. For the copy it writes each of the partner's entries through
   DIR_ADDR, DIR_DATA and DIR_CMD 2.
3. It writes the thresholds and timeouts, and sets CTRL.ENABLE.

An operation on an INVALID entry completes with an error. A controller that is
reset alone loses its directory, its fences and its outstanding operations, so
the WR_FWD and RD_REQ messages that its partner has sent towards it are never
answered. Firmware then writes PARTNER_RESET at the partner that was not
reset, once the link has delivered every flit that the reset controller sent
before its reset, and before the reset controller sets CTRL.ENABLE. Every
WR_FWD and RD_REQ of that controller whose header has left on link_tx and
whose answer has not arrived then completes to the host with an error, unless
its timeout has already done so, and frees its transfer-buffer slot or WR_FWD
table entry. This holds at every REQUEST_TIMEOUT setting, 0 included. Such a
completion sets no IRQ_STATUS bit and is not counted in CNT_TIMEOUTS. A WR_FWD
or RD_REQ whose header has not yet left keeps its slot or entry, and is held
as described below. The write also sets the context credits back to
TRACKER_ENTRIES, less one for a pull that begins in the cycle of the write,
and marks every open pull entry and grant context FAILED, a RELEASING pull
entry included. Each fails once the step that it is taking
has ended and is reported as a pull or grant timeout (IRQ_STATUS bit 1 or 2,
XFER_FAILED, CNT_TIMEOUTS), and the operations of its list not yet released
wait for XFER_RESOLVE. Firmware at the reset controller copies the partner's
entries once they are resolved, and then sets the enable.

From the write until the reset controller's LINK_RESET is received on the
request channel, no request message (REQ, INV, WR_FWD or RD_REQ) starts on
link_tx. The requests kept by the write and those decided after it keep their
slot or entry and are sent after that LINK_RESET, each under its own tag.
Response messages and the flits of a message already started are not held,
and neither is the LINK_RESET that the engine sends after its own rst_n.
While requests are held, the link port takes no request message from the
engine, so the timer of a held request (see Transfers) starts only after the
LINK_RESET has arrived. The exception is a request that the link port took
before the write and had not yet sent, at most two messages. Such a WR_FWD or
RD_REQ can reach REQUEST_TIMEOUT while held. It then completes to the host
with an error, and its slot or entry is freed once its header has left and
its answer has arrived. A request held in the engine does not time out, so
its host command waits for the partner's return.

The hold ends only at a LINK_RESET that arrives after the write. A LINK_RESET
received before it, which the order above rules out, leaves every request
towards the partner held until the partner's next LINK_RESET.

A REQ or INV that has not left at the write belongs to a pull entry that the
write fails, and it is never sent. The engine drops it from its request queue
and the link port from its own transmit queue as it reaches the head, while
the WR_FWDs and RD_REQs around it keep their order and are held as above. A
REQ or INV that such an entry reaches in the cycle of the write or the next
is not queued. Its entry fails once that step has ended, as for any other
open pull entry, and the context credits count no grant context for it.

Link reset exchange
~~~~~~~~~~~~~~~~~~~

A controller that is reset alone can still receive answers to the requests
that it sent before rst_n, because its partner goes on serving the requests
that had reached it. They would be taken under tags and extents that the
controller has since given to new requests. The two controllers therefore
exchange LINK_RESET and LINK_RESET_ACK after every rst_n. Both messages are a
header flit alone, with every field other than kind zero.

After rst_n the engine's first request message is LINK_RESET. It starts at the
first setting of CTRL.ENABLE, once a request credit is held, ahead of every
other request message, and the request messages that follow may start in the
next cycles. It is sent once for each rst_n, so clearing and setting
CTRL.ENABLE again sends no further LINK_RESET.

From rst_n until a LINK_RESET_ACK arrives, the engine drops every message
that it receives on the response channel, with the data flits of an RD_DATA.
A dropped message changes no state, writes nothing to the transfer buffer,
is not counted in CNT_PROTOCOL_ERRORS and sets no IRQ_STATUS bit. Its credits
are returned as for any other flit. The LINK_RESET_ACK itself is taken in the
same way, and the messages after it are received as usual. The request
channel is received as usual throughout. A write of 1 to PARTNER_RESET also
ends the wait, for the case in which the partner was reset before it sent
the LINK_RESET_ACK. A LINK_RESET_ACK that arrives while none is awaited is an
unexpected message (see Transfers).

A controller that receives LINK_RESET takes no request message that follows
it on the request channel until its LINK_RESET_ACK has been sent. It sends the
LINK_RESET_ACK once it has answered every request message received before the
LINK_RESET. An answer counts from the cycle in which its header flit is sent.

========  ==============================================================
Request   Answered by
========  ==============================================================
WR_FWD    Its WR_ACK
RD_REQ    Its RD_DATA
REQ       The CTX_CREDIT that returns its context credit
INV       Nothing further, because its ACK leaves before the CTX_CREDIT of
          its grant context
========  ==============================================================

The LINK_RESET_ACK is a response message and follows the transmit rules of
the link port, so it needs a response credit and CTRL.ENABLE. Each channel is
delivered in order, so every answer to a request sent before the reset
arrives ahead of the LINK_RESET_ACK, and every response after it answers a
request sent after the LINK_RESET. Apart from ending the hold of request
messages that PARTNER_RESET starts, LINK_RESET changes nothing else at the
controller that receives it: its directory, pull entries, grant contexts,
context credits, timers and counters are kept, and LINK_RESET is not counted
as a protocol error. Its own requests towards the reset partner are cleaned
up by their timeouts and PARTNER_RESET, as described above.

The engine holds TRACKER_ENTRIES context credits after rst_n. The partner has
returned the credit of every earlier REQ before the LINK_RESET_ACK, and the
CTX_CREDIT messages that carry them are dropped. A CTX_CREDIT taken after the
LINK_RESET_ACK therefore returns the credit of a REQ sent after rst_n, and the
count never exceeds TRACKER_ENTRIES.

When both controllers leave rst_n together, neither holds a request of the
other. Each sends its LINK_RESET_ACK as soon as the partner's LINK_RESET
reaches the head of its request queue, and no response message is dropped.
The exchange then costs one flit on each channel in each direction, and the
first requests after the LINK_RESET wait at the partner only until the
LINK_RESET_ACK has been sent.

After a reset of one controller alone, the partner can hold requests of the
reset controller that wait for a transfer that the reset broke: a WR_FWD,
RD_REQ or REQ parked behind a pull entry that waits for a lost GNT or ACK, or
a grant context that waits for a lost INV. The LINK_RESET_ACK then waits until
these entries have gone FAILED, by their timeouts or PARTNER_RESET, and
firmware has resolved them through XFER_RESOLVE. The requests of the reset
controller wait behind the LINK_RESET for that time, and their timers run,
so a WR_FWD or RD_REQ can complete with an error at REQUEST_TIMEOUT. Its
answer then arrives after the LINK_RESET_ACK and is discarded as a late
answer.

Operation
---------

Host commands
~~~~~~~~~~~~~

A host command must lie within one line, so addr[3:0] plus the number of
beats (host_cmd_beats + 1) must not pass 16. A command that does is not
acted on and completes with an error (a write still takes its data beats).
A command with a reserved op takes no write data beats and is answered on
host_rdata as a failed read. A write's data beats are sent on the write data channel in
the order of the write commands. The engine counts each write's beats from its
command. host_wdata_last marks the last beat for the fabric's own framing and
is not read by the engine. Beats may arrive with the command or later. The
header of a WR_FWD can leave once the write's first data beat has arrived,
and its data flits follow as the later beats arrive. The engine takes
at most 11 writes ahead of their first data beat, and further commands then
wait at host_cmd_ready. The fabric must therefore send a write's data
without waiting for a later command to be accepted.

=============  ==============  ==============================================
Command        Extent state    Action
=============  ==============  ==============================================
write          OWNED           inflight + 1, DRAM write with
                               awid = extent[5:0], write response after B
write          REMOTE          fwd_count + 1, WR_FWD to the partner, write
                               response after WR_ACK. When a forwarded write
                               leaves the count at MIGRATE_THRESHOLD or
                               above and MIGRATE_ENABLE is set, a pull of the
                               extent starts
read           OWNED           DRAM read, read data from R
read           REMOTE          Transfer-buffer slot reserved, RD_REQ, read
                               data from RD_DATA
read, write    transfer state  Fenced, which appends it to the extent's fence
                               list, and released in order (see Transfers)
read, write    INVALID, or     Error response, nothing changes
               uncorrectable
=============  ==============  ==============================================

The engine accepts a new host command every cycle when the commands go to
different banks. One bank accepts one operation every two cycles. The engine
holds at most 224 host commands (HOST_COMMAND_LIMIT), reads and writes
together, without their response. A command counts from its host_cmd
handshake to its host_wresp handshake, or for a read to the handshake of its
last host_rdata beat, both at the pins, and host_cmd_ready is low while 224
are outstanding. This keeps every inflight count at 232 or less (224 host
writes and 8 forwarded writes), below its maximum of 255, and lets every
fenced host command take a fence pointer.

Every command gets exactly one response: a write one beat on host_wresp, a
read its beats on host_rdata with host_rdata_last on the last one. The beats
of one read are consecutive on host_rdata. Responses of different commands
may come in any order. A read that fails before it reaches DRAM or the partner
(see Errors), or whose RD_DATA carries err, returns one beat with
host_rdata_err and host_rdata_last high and zero data. A read whose DRAM
burst returns an error returns all of its beats, each with host_rdata_err
high.

From the cycle in which host_cmd_valid and host_cmd_ready are both high
(cycle 0), the first beat of the resulting DRAM write (dram_wvalid), or the
header flit of the resulting WR_FWD (link_tx_valid), or the resulting DRAM
read address or RD_REQ, is at the pins by cycle 10 at the latest, when the
command meets no bank conflict, fence or back-pressure, and a write's first
data beat arrives with its command.

Ordering of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
Two host writes to one line, one host  Reach DRAM in command order (one AXI
                                       ID); the later value stays
Host read and host write to one line   Free: a read accepted before the
                                       write's response returns the old or
                                       the new data, beat by beat. A read
                                       accepted after the write's response
                                       returns the new data or a later one
Host writes to one line at both        Free between the two controllers; the
controllers                            final value is one of them
Write at the non-owner                 Forwarded; ordered behind every write
                                       of that controller to the extent
                                       issued before it
Read at the non-owner                  Forwarded; the same rule as a read and
                                       a write at the owner (free until the
                                       write's response)
Any operation during a transfer of     Fenced at whichever side has an open
its extent                             entry or context, released in order
Both controllers start transfers       Each controller pulls only extents that
                                       it does not own, so both pull different
                                       extents and neither waits for the other
Partner request (REQ, WR_FWD, RD_REQ)  Parked in the open entry or context's
on an extent with an open entry or     fence list and served when released
context here
=====================================  ======================================

Transfers
~~~~~~~~~

Each controller has TRACKER_ENTRIES pull entries and TRACKER_ENTRIES grant
contexts. Both controllers must be built with the same TRACKER_ENTRIES. A
pull entry or grant context is open from its allocation until it is freed. A
controller starts with TRACKER_ENTRIES context credits, spends one on each
REQ and gets them back by CTX_CREDIT, so a REQ always finds a free grant
context at the owner. Every REQ returns exactly one credit, also a REQ that
the owner refuses or drops as unexpected, which opens no grant context.

======  =========================================================  ===========
Step    Action                                                     State
======  =========================================================  ===========
A1      Requester A: pull entry and context credit taken; REQ(e)   PULLING
B1      Owner B: grant context taken; waits until no DRAM          GRANTING
        write of the extent is outstanding; GNT(e)
A2      A: owner A at epoch e + 1; INV(e + 1)                      INVALIDATING
B2      B: owner A at epoch e + 1; waits until every DRAM read of  RELEASING
        the extent issued before has returned its last beat;
        writes the invalidate command; ACK(e + 1) on its B
B3      B: releases its fenced operations in order (WR_FWD,        STABLE
        RD_REQ to A); when the list is empty, frees the context
        and sends CTX_CREDIT
A3      A on ACK: releases its fenced operations in order to       RELEASING
        DRAM
A4      A: when the list is empty, frees the pull entry            STABLE
======  =========================================================  ===========

While an entry or context is RELEASING, new operations on its extent join
the tail of its fence list. GNT echoes the REQ's epoch, and A writes e + 1
itself.

A pull entry that waits longer than PULL_TIMEOUT for GNT or ACK, or a grant
context that waits longer than GRANT_TIMEOUT for INV, goes FAILED. The entry
state is FAILED, IRQ_STATUS bit 1 or 2 is set, and XFER_FAILED can name the
extent until firmware has resolved it. Its fenced operations stay fenced until
firmware has rewritten the entry and written the extent to XFER_RESOLVE. They
are then released against the rewritten entry. Until that release has ended,
every new operation on the extent joins the tail of the fence list and no pull
of the extent starts, also after firmware has rewritten the entry. A host
operation on an entry that firmware has written in a transfer state, while no pull entry or grant context is open for its extent,
is fenced by the bank and handed back to it as released, in the order of the
bank's decisions, and is carried out at once by the entry's owner field, as
for an OWNED or REMOTE entry, but starts no pull. The same
holds while the only context open for the extent is one that a partner's REQ
opened and whose grant the bank has not yet decided or has refused, and the
close of such a refused context leaves the entry as written. A WR_FWD without WR_ACK, or an RD_REQ without RD_DATA,
for longer than REQUEST_TIMEOUT completes to the host with an error and sets
IRQ_STATUS bit 3. An answer that arrives after the timeout is discarded, also
while the error response still waits for the host. The transfer-buffer slot
of a timed-out RD_REQ stays reserved until its RD_DATA arrives. A timed-out
WR_FWD likewise counts against FWD_LIMIT until its WR_ACK arrives. PARTNER_RESET
ends both waits (see Reset and initialization). Timers count in
units of 64 cycles, so a timeout of T is reached after between 64T and
64(T + 1) cycles.

A timer starts when the link port takes the message from the engine: the REQ
for PULL_TIMEOUT while the pull waits for GNT, the INV while it waits for ACK,
the GNT for GRANT_TIMEOUT and the WR_FWD or RD_REQ for REQUEST_TIMEOUT. Each
timer covers only the wait that its own message starts, so a pull entry or
grant context fails no earlier than 64T cycles after that message was taken,
and never with a timeout of 0. A deadline that passes while the bank decides
on the GNT, ACK or INV fails the entry only if the bank refuses that step. A
pull whose GNT is committed can therefore fail only at the deadline of its
INV, and a grant context that takes over a parked REQ only at the deadline of
its own GNT. While the partner holds back credits, the message can wait in
the link port after its timer has started, so a request can time out before
its header leaves on link_tx. The deadline is fixed when the timer starts, and
a later write to a timeout register applies only to timers started after it.

A partner message that the state does not expect (GNT or ACK with no pull
entry for the extent, INV with no grant context, WR_ACK or RD_DATA with an
unknown tag, WR_FWD, RD_REQ or REQ for an extent that is not OWNED here and
has no open entry or context, or whose entry is uncorrectable, LINK_RESET_ACK
while none is awaited) is
dropped, counted in CNT_PROTOCOL_ERRORS and sets IRQ_STATUS bit 4. A dropped WR_FWD or
RD_REQ is answered by WR_ACK or RD_DATA with err set. A WR_FWD, RD_REQ or REQ
that is parked in an open entry or context is judged only when it is released,
against the entry as it is then, so a request parked in a failed grant context
is not counted.

Partner requests
~~~~~~~~~~~~~~~~

========  =============  ====================================================
Request   Extent state   Action
========  =============  ====================================================
WR_FWD    OWNED          Data into a transfer-buffer slot kept for WR_FWD;
                         inflight + 1; DRAM write; WR_ACK after B
RD_REQ    OWNED          Response credits for the whole RD_DATA reserved;
                         DRAM read; RD_DATA straight from R
REQ       OWNED          Grant (step B1)
any       open entry or  Parked (fenced) and served when released
          context
========  =============  ====================================================

Errors
------

============================================  ===============================
Cause                                         Response
============================================  ===============================
Reserved op, or a command that crosses a      err on the response, nothing
line                                          changes
INVALID or uncorrectable entry                err on the response, nothing
                                              changes
DRAM response other than OKAY                 err on the response
WR_ACK or RD_DATA with err                    err on the host response
REQUEST_TIMEOUT reached                       err on the host response
============================================  ===============================

A partner's read whose first R beat has an error is answered by an RD_DATA
with err set and no data flits. The later beats of its burst are taken from
R and dropped, and their rresp is not checked.
