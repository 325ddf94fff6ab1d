DRAM port at a slow cache memory controller
===========================================

Run dram_latency of the testbench issues 1,200 single-beat writes and then
1,200 reads at one a cycle over 32 extents in every bank, while the bench's
DRAM model answers 40 cycles after each W beat or AR. It then issues 400
more writes with the write responses of different IDs returned in random
order, as AXI4 allows. The run is built from the sign-off bench by
``make dram-latency`` (scripts/signoff.mk) and runs as an own check.

Cause
-----

On the RTL of commit fafb8d9 the last part never drained::

    DRAM latency 40 cycles: W 66 beats per 100 cycles, R 71
    ERROR cycle 13280: bench: slow DRAM with B out of order did not drain: host 0/52 partner 1/0 dram 0 link 1
    ERROR cycle 13280: slow_dram_writes_complete: 52 host commands outstanding, dram_bvalid 1 dram_bready 0

A build of the same bench with a monitor bound into the design (kept under
build/, not in the tree) printed the state once dram_bvalid had waited 200
cycles, at cycle 5,582 of its own count. All 32 write table entries were
taken and the DRAM model held their responses. The completion queue's head
(extent 656) waited for the dispatcher's done queue. The done queue's head
was the OP_WRITE_DONE of extent 665 for bank 1, and bank 1's queue was full
behind a DRAM write decision for extent 665 that waited for a table entry::

    dram: free 0 offer_valid 0 retire_valid 1 compl_in_ready 0 compl_valid 1 compl_ready 0 bvalid 1 bready 0
    dispatcher: done_valid 1 done_ready 0 done_extent 665 (bank 1) done_room 0
    dispatcher: dram_write_valid 1 dram_write_ready 0 write_room 1 want_write 11111111
    router: queue_ready 01010001 bank_op_valid 11111110 host cmd_valid 1 cmd_ready 0 write_count 50
    banks: decision_valid 11111111 decision_ready 00000000

Every bank held a DRAM write decision, and three bank queues had room, but
the done queue serves its head first. This is review finding T14.

Fix
---

Commit 0d62a5c adds the write credits and the dispatcher's write queue
(Specification, Write queue and credits). A bank's write decision now always
leaves the bank, so the bank queue drains and the OP_WRITE_DONE behind it
reaches the bank without waiting for a write response.

Results
-------

The same run, with the latency set by ``+dram_latency``, on the RTL before
and after the change (W and R in beats per 100 cycles):

========  ================  =====  =====  =========================
Latency   W before          W      R      Last part, after
========  ================  =====  =====  =========================
20        100               100    100    400 writes complete
24        100               100    100    400 writes complete
25        96                96     100    400 writes complete
27        89                89     100    400 writes complete
30        50, stopped       84     91     400 writes complete
40        66, stopped       66     71     400 writes complete
60        0, stopped        46     50     400 writes complete
100       0, stopped        27     30     400 writes complete
========  ================  =====  =====  =========================

At 60 and 100 cycles the old RTL stopped with B in age order, after 70 of the
first 200 writes. With the change, at 40 cycles dram_bready was never low
while dram_bvalid was high (0 of 1,600 cycles), and the write queue held at
most 11 decisions. ``make dram-latency`` passes, and fails on a DRAM master
whose B input is tied off (``make dram-latency-test``).

The other 11 runs pass on the new RTL (``signoff run --only bench``), with
the workload's command, bank and port rates at 100% and a command latency of
10 cycles, and ``make latency-rtl`` gives local writes 9 cycles and remote
writes 10 as before. dram_bready waits for up to 555 cycles in run remote,
which stalls the host's write responses, and up to 347 in run dram, which
blocks each DRAM channel for 300 cycles at a time. Both are waits on other
ports, which the Interface specification (DRAM cache port) allows.
The write queue was full (12) in runs fence, dram, reset_alone and random.

Not checked: neither protocol model covers the DRAM master's tables, queues
or the credits. No synthesis or layout has run with the write queue.
