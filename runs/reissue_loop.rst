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

The monitor watches the engine's bank port (u_op_skid), the reissue register
(reissue_valid), the decision lane's register and input skid, the router's
bank queues and the banks' decisions. The case of design review T16 is
reached when the port is full and its head, a handed-back operation, waits
for its bank's full queue, while the reissue register is taken and the lane
holds a fence decision of another bank that finds no open entry (d2_fence
without d2_any). This is the loop's stimulus, and it reads the same on the
RTL before and after the reissue list: before it the fence waits for the
register, and with it the fence joins the list. The monitor counts the
cycles in which the case holds, the times it begins, and the cycles in which
the lane is stopped there. The loop is closed when the port is full of
handed-back operations, its head's queue is full and its head's bank holds a
decision that waits for the lane, while the lane stops on a fence with its
input full. A round fails when its 24 commands are not all answered within
2,000 cycles, and the check fails when a round fails or the monitor never
saw the case.

Result
------

Only rtl/ote_xfer_engine.sv differs between the RTL of commit 6e4f385,
before the reissue list, and that of commit 5350599, which is unchanged at
the head of this branch. Every engine signal that the monitor reads exists
in both, so the same monitor is bound into each. The earlier RTL is checked
out into a scratch copy and the check is pointed at it::

    mkdir -p build/rtl_6e4f385
    git archive 6e4f385 rtl | tar -x -C build/rtl_6e4f385
    make reissue-loop REISSUE_LOOP_BUILD=build/checks/reissue_loop_6e4f385 \
      REISSUE_LOOP_RTL="$(jq -r '.files[]' design.json | sed 's#^rtl/#build/rtl_6e4f385/rtl/#')"

Before the reissue list
~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 6e4f385 the 24 rounds towards the partner complete,
though the case is reached in them from cycle 2,448 on. Towards this
controller six rounds complete, and the seventh (runs of two, two cycles
late) stops. The check fails on the unanswered writes::

    T16 loop closed at cycle 6711:
    T16   bank port: OP_HOST_WRITE extent 2 (bank 2) handed back, then OP_HOST_WRITE extent 2 (bank 2) handed back
    T16   reissue register: OP_HOST_WRITE extent 4 (bank 4) handed back
    T16   decision lane: OP_HOST_WRITE of extent 4 (bank 4) fenced with no open entry, stopped, lane input full
    T16   bank 2 queue full, decision OP_HOST_WRITE DO_FENCE of extent 2 waits for the engine
    T16   bank 4 queue full
    T16   write credits 2, last host answer at cycle 6711
    ERROR cycle 8648: reissue_loop_commands_complete: towards this controller, round 6, runs of 2, 2 cycles late: 10 of 24 host commands answered, 14 accepted and unanswered, 0 not accepted; no answer since cycle 6711
    T16 monitor: case reached in 1958 cycles, 16 times (first 2448), lane stopped in 1958 of them, loop closed in 1938 cycles (first 6711), held from cycle 6711
    30 of 48 rounds complete
    FAIL reissue_loop: ERROR cycle 8648: reissue_loop_commands_complete: towards this controller, round 6, ...

Every link of the loop waits for the next one. The port's head, a
handed-back write of extent 2, waits for a place in bank 2's queue. Bank 2
takes no operation from it, because its fence decision of extent 2 waits
for the engine's route, whose way in, the lane's input skid, is full. The
lane's register holds a fence of extent 4, which waits while the reissue
register holds a write of extent 4, and that write waits for a place in the
full port. The loop still holds 1,000 cycles later, and no host command is
answered after cycle 6,711. Two write credits are left, the DRAM model holds
no write, and no write waits for a credit, so the loop involves none, as the
review row worked out on paper. The RTL of commit 7b63132 gave the same
stop at the same cycle.

With the reissue list
~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 5350599 the stimulus reaches the same situation five
times, one cycle each, all towards this controller. In each the lane moves
on, the fence joining the reissue list, and bank 2's queue drains. Every
command of the 48 rounds is answered within the run's 9,388 cycles::

    T16 case reached at cycle 5620:
    T16   bank port: OP_HOST_WRITE extent 2 (bank 2) handed back, then OP_HOST_WRITE extent 4 (bank 4) handed back
    T16   reissue register: OP_HOST_WRITE extent 2 (bank 2) handed back
    T16   decision lane: OP_HOST_WRITE of extent 4 (bank 4) fenced with no open entry, moving
    T16   bank 2 queue full
    T16   bank 4 queue full
    T16   write credits 2, last host answer at cycle 5619
    T16 monitor: case reached in 5 cycles, 5 times (first 5620), lane stopped in 0 of them, loop closed in 0 cycles (first -1)
    48 of 48 rounds complete
    PASS reissue_loop

The first form of the monitor also required the lane to be stopped on the
fence with its input full, and both places of the port to hold handed-back
operations of one bank. The first is the fault itself, and with the reissue
list the second held in none of the cycles above. That monitor saw the case
in no cycle of the run on commit 5350599, so the check reported FAIL although
every round was answered. With the lane's stop and full input taken out and
the port's two operations kept, it still saw the case in no cycle, so the
present condition requires only the port's head to be handed back.

======================  ============  ================  =============  ===============  ==============
RTL and monitor         Rounds        Case reached      Lane stopped   Loop closed      make
                        answered      (cycles, times)   (cycles)                        reissue-loop
======================  ============  ================  =============  ===============  ==============
6e4f385                 30 of 48      1,958, 16         1,958          cycle 6,711,     FAIL, 14
                                                                       held to the end  writes
                                                                                        unanswered
5350599, first monitor  48 of 48      0                 not counted    no               FAIL, case
                                                                                        never seen
5350599                 48 of 48      5, 5              0              no               PASS
======================  ============  ================  =============  ===============  ==============

Earlier exploration
~~~~~~~~~~~~~~~~~~~

On the RTL before the reissue list, rounds of three and of one write to each
extent never closed the loop in this run, and rounds of two closed it only
when they started in one of the two bank phases. A build of the bench with
more knobs (kept under build/, not in the tree) gave the following on the
RTL of commit 7b63132. With 20 randomized rounds a seed (8 to 80 reads and
writes, host command gaps, DRAM and partner latencies of 3 to 40 cycles,
holds of the request credits and host read stalls), the loop closed in 46 of
150 seeds towards this controller and in 6 of 150 towards the partner, and
each of the 52 stops was this loop. In one of the six (seed 42, round 10) no
credit was held and no read stalled, and there the port held one
handed-back operation of each bank, and the decision of the port's bank that
waited for the lane was the WR_FWD of a handed-back write rather than a
fence. The lines below come from the first form of the monitor::

    T16 loop closed at cycle 4446:
    T16   bank port: OP_HOST_READ extent 5 (bank 5) handed back, then OP_HOST_WRITE extent 3 (bank 3) handed back
    T16   handed-back operation: OP_HOST_READ extent 5 (bank 5) handed back
    T16   decision lane: OP_HOST_READ of extent 3 (bank 3) fenced stopped, lane input full
    T16   bank 3 queue full
    T16   bank 5 queue full, decision OP_HOST_WRITE DO_WR_FWD of extent 5 waits for the engine
    T16   write credits 7, last host answer at cycle 4446

Directed rounds of 32 commands in runs of one to four, with no reads or
every second to fifth command a read, and with or without host gaps, closed
it in 8 of 160 variants towards this controller and in none of 320 towards
the partner. None of these variants has been run on the RTL with the
reissue list.

Check and limits
~~~~~~~~~~~~~~~~

The run takes about 8 minutes to build on 2 threads and under a second to
run. ``make reissue-loop-test`` runs it with one extent of each pair in a
transfer state, where every handed-back operation and fence is of one bank.
On commit 5350599 its 48 rounds complete, the monitor reports the case
reached in 0 cycles, and the check fails with "the monitor never saw the
case of review row T16", as the test requires. The monitor reads the
engine's port, reissue register and lane registers by name, so a change that
renames or removes them must change the monitor with it.

With the reissue list the case holds for only five single cycles of this
run. A change of the engine's timing can take it to none, and the check then
fails until the rounds are made to reach it again.

Not checked: the loop with partner requests passed to the bank (u_pass_queue)
or engine actions in the port, and between two controllers. The run's own
rounds hold no reads, and its rounds towards the partner do not close the
loop.
