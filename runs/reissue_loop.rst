Handed-back operations of two banks at the engine's bank port
=============================================================

Run reissue_loop of the testbench resets the engine alone, and firmware then
sweeps the directory, copies the partner's entries and writes four extents
RELEASING with no pull entry open, before it sets CTRL.ENABLE: extents 3 and
5 towards the partner, which owns them, and extents 2 and 4 towards this
controller. The bank fences every host operation on these extents, and the
engine hands each one back to its bank as released, where it is forwarded
or written to DRAM. For each pair of extents the host then writes 24 single
beats in each of 24 rounds, in runs of two, three or one writes to one extent
and then the other, each round started zero to three cycles after the last
one drained. The DRAM model answers every write 6 cycles after W and the
link returns every credit, so nothing outside the engine holds a write.
``make reissue-loop`` (scripts/signoff.mk) builds the run from the sign-off
bench with tb/ote_bank_port_monitor.sv bound into the design, and runs it as
an own check.

The monitor watches the engine's bank port (u_op_skid), its handed-back
operation (reissue_valid), the decision lane's register and input skid,
the router's bank queues and the banks' decisions. The case of design
review T16 is reached when the port holds two handed-back operations of one
bank with that bank's queue full, while the lane stops on a fence behind the
pending handed-back operation with its input full, and either of those two
belongs to another bank. The loop is closed when the port is full of
handed-back operations, its head's queue is full and its head's bank holds a
decision that waits for the lane, while the lane stops in the same way,
whichever banks the other operations belong to. A round fails when its 24
commands are not all answered within 2,000 cycles, and the check fails when
the monitor never saw the case.

Result
------

On the RTL of commit 7b63132, which is unchanged at commit 8e5bec5, the 24
rounds towards the partner complete. The case was reached for 4 cycles in
the fourth of them, at cycle 2,464, but bank 3 took its next operation and
the port drained. Towards this controller, six rounds complete, and the
seventh (runs of two, two cycles late) stops::

    T16 loop closed at cycle 6711:
    T16   bank port: OP_HOST_WRITE extent 2 (bank 2) handed back, then OP_HOST_WRITE extent 2 (bank 2) handed back
    T16   handed-back operation: OP_HOST_WRITE extent 4 (bank 4) handed back
    T16   decision lane: OP_HOST_WRITE of extent 4 (bank 4) fenced stopped, lane input full
    T16   bank 2 queue full, decision OP_HOST_WRITE DO_FENCE of extent 2 waits for the engine
    T16   bank 4 queue full
    T16   write credits 2, last host answer at cycle 6711
    ERROR cycle 8648: reissue_loop_commands_complete: towards this controller, round 6, runs of 2, 2 cycles late: 10 of 24 host commands answered, 14 accepted and unanswered, 0 not accepted; no answer since cycle 6711
    T16 monitor: case reached in 1942 cycles (first 2464), loop closed in 1938 cycles (first 6711), held from cycle 6711

Every link of the loop waits for the next one. The port's head, a
handed-back write of extent 2, waits for a place in bank 2's queue. Bank 2
takes no operation from it, because its fence decision of extent 2 waits
for the engine's route, whose way in, the lane's input skid, is full. The
lane's register holds a fence of extent 4, which waits while the engine's
one handed-back operation, a write of extent 4, is pending, and that
operation waits for a place in the full port. The loop is unchanged 1,000
cycles later, and no host command is answered after cycle 6,711. Two write
credits are left, the DRAM model holds no write, and no write waits for a
credit, so the loop involves none, as the review row worked out on paper.

=====================  ===============  ===============  ===============
Extents written        Rounds complete  Case reached     Loop closed
RELEASING                               (cycles)
=====================  ===============  ===============  ===============
3 and 5, towards the   24 of 24         4                no
partner
2 and 4, towards this  6 of 24, the     1,938            at cycle 6,711,
controller             seventh stops                     held to the end
=====================  ===============  ===============  ===============

Rounds of three and of one write to each extent never closed the loop in
this run, and rounds of two closed it only when they started in one of the
two bank phases. A build of the bench with more knobs (kept under build/, not
in the tree) gave the following. With 20 randomized rounds a seed (8 to
80 reads and writes, host command gaps, DRAM and partner latencies of 3 to
40 cycles, holds of the request credits and host read stalls), the loop
closed in 46 of 150 seeds towards this controller and in 6 of 150 towards
the partner, and each of the 52 stops was this loop. In one of the six
(seed 42, round 10) no credit was held and no read stalled, and there the
port held one handed-back operation of each bank, and the decision of the
port's bank that waited for the lane was the WR_FWD of a handed-back write
rather than a fence::

    T16 loop closed at cycle 4446:
    T16   bank port: OP_HOST_READ extent 5 (bank 5) handed back, then OP_HOST_WRITE extent 3 (bank 3) handed back
    T16   handed-back operation: OP_HOST_READ extent 5 (bank 5) handed back
    T16   decision lane: OP_HOST_READ of extent 3 (bank 3) fenced stopped, lane input full
    T16   bank 3 queue full
    T16   bank 5 queue full, decision OP_HOST_WRITE DO_WR_FWD of extent 5 waits for the engine
    T16   write credits 7, last host answer at cycle 4446

Directed rounds of 32 commands in runs of one to four, with no reads or
every second to fifth command a read, and with or without host gaps, closed it in 8 of 160 variants towards
this controller and in none of 320 towards the partner.

The run takes about 8 minutes to build on 2 threads and under a second to
run. ``make reissue-loop-test`` runs it with one extent of each pair in a
transfer state, where only the port's own bank sends decisions to the lane:
its 48 rounds complete and the check fails with "the monitor never saw the
case of review row T16". The check stays in signoff/pending until the RTL
removes the loop, for example by a list of handed-back operations in the
fence pool. The monitor reads the engine's port, handed-back operation and
lane registers by name, so a change that renames or removes them must
change the monitor with it.

Not checked: the loop with partner requests passed to the bank (u_pass_queue)
or engine actions in the port, and between two controllers. The run's own
rounds hold no reads, and its rounds towards the partner do not close the
loop.
