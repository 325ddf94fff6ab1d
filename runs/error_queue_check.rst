Check stall_read_error: host reads answered with err behind a full error queue
==============================================================================

A host read that its bank answers with err (for an INVALID or an
uncorrectable directory entry, among others) leaves through the dispatcher's
two-place error queue and the host port's two-beat skid buffer to
host_rdata. The dispatcher sends such a read to the error queue only while
the queue has a place and no DRAM read waits in the engine (error_open in
the dispatcher); otherwise the read goes to the engine, which keeps it in
the host's DRAM read wait list and hands it back through held_read once the
error queue is empty (Specification, Virtual channels and parking). No run
of the bench before this check decided a host read with err while the
error queue was full, or while the engine held reads and the queue had a
place, so a copy of the RTL with error_open's AND made an OR passed every
run.

Check
-----

Case stall_read_error of run port_rules (``+case=stall_read_error`` runs it
alone). Firmware writes extent 7402 INVALID. With host_rdata_ready held low,
the host sends 8 single-beat reads of the extent; 300 cycles later it raises
host_rdata_ready and at once sends 8 more. Every one of the 16 reads must
get its err beat within 500 cycles of host_rdata_ready rising, and the run
must then drain. Firmware then writes back the entry that the extent had.

Results
-------

Each column is the Verilator bench of the sign-off configuration, built by
the same command as ``make function``'s bench, on the tree's RTL or on a
scratch copy of rtl/ with one line of rtl/ote_dispatcher.sv changed.

===============================  ===================  =====================================
RTL                              Case alone           Run port_rules
===============================  ===================  =====================================
this commit's RTL                passes: 16 reads     passes (``make function``: 15 of 15
                                 answered, the last   items, 60,491 cycles in port_rules)
                                 29 cycles after
                                 host_rdata_ready
                                 rose
error_open = ~read_held |        fails: reads 5 to 8  fails: reads 5 to 8 unanswered, run
error_room                       unanswered after     does not drain
                                 500 cycles, run
                                 does not drain
error_open = error_room          fails: read 9        not run
                                 unanswered after
                                 500 cycles, run
                                 does not drain
===============================  ===================  =====================================

With the OR, reads 5 to 8 find the error queue full while no read is held,
are taken from their bank and pushed into the full queue, which drops them.
Without the held-read term, read 9 goes to the error queue in the cycle in
which the engine hands back a held read with err, and the queue takes only
the held read's tag. The failing lines of the first copy, case alone::

  ERROR cycle 1925: stall_read_error: host read 5 of 16 to INVALID extent 7402 (       read tag 4 beat e750040 x1) got no err beat within 500 cycles of host_rdata_ready rising, after 8 such reads were decided while host_rdata_ready was low
  ERROR cycle 3925: bench: stall_read_error drained did not drain: host 1/4 partner 1/0 dram 1 link 1

and of the second::

  ERROR cycle 1925: stall_read_error: host read 9 of 16 to INVALID extent 7402 (       read tag 8 beat e750080 x1) got no err beat within 500 cycles of host_rdata_ready rising, after 8 such reads were decided while host_rdata_ready was low

The first phase needs more than four reads: two wait in the skid buffer and
two in the error queue, and a first version of the check with four reads
and no second phase passed on the copy with the OR as well.

Not covered
-----------

The check reads only that every read is answered once with err. Whether a
read took the engine's way or the error queue's is not visible at the
ports, and the bench may not look inside the design, so the check does not
show which way each read went.
