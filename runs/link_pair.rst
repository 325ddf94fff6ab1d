Two controllers joined by the link
==================================

``make link-pair`` builds two copies of the RTL into one testbench
(tb/ote_pair_tb.sv) and joins their link ports back to back. The link model
delivers every flit and every credit pulse 10 cycles after it was sent, in
order and exactly once. Each controller has its own host driver, its own
DRAM model in front of the shared backing store and the sign-off bench's
AXI4-Lite master. Both controllers sweep the directory to owner B, and
firmware then writes extent 1 as owner A on both sides through DIR_DATA and
DIR_CMD 2. MIGRATE_ENABLE, MIGRATE_THRESHOLD and every timeout are 0, so no
pull starts and a stopped request shows as a command that is never
answered, not as an error.

Each host writes 1,200 single beats, as fast as host_cmd_ready takes them.
Three in four go to the partner's bank-1 extents and one in four to its own
bank-1 extent: A writes extents 9 to 129 (every eighth) and extent 1, and B
writes extent 1 and extents 9 to 129. The DRAM models answer a write 40
cycles after its last W beat, in age order. The run fails when a host
command is not answered within 5,000 cycles of its handshake or with err,
when no command of either host is answered for 2,000 cycles, when a write
response waits 1,000 cycles for dram_bready, when a DRAM beat holds data
of another address, when a flit is sent without a credit, and when the two
directories differ at the end (state STABLE on both sides, one owner and
epoch, in-flight count zero at the owner).

Result
------

On the RTL of commit fc54219 the run stops at once::

    ERROR cycle 2886: commands_complete: no host command answered for 2000 cycles, A 2 of 1200, B 2 of 1200
    host A: 17 accepted, 2 completed, 15 outstanding, 1183 not yet issued, host_cmd_ready 0 for 2032 cycles, oldest       write tag 0 beat 0048000 x1 accepted in cycle 818
    host B: 17 accepted, 2 completed, 15 outstanding, 1183 not yet issued, host_cmd_ready 0 for 2032 cycles, oldest       write tag 0 beat 0008080 x1 accepted in cycle 818
    DRAM A: 0 writes without B, 6 done, dram_bvalid 0 dram_bready 1, longest B wait 0 cycles
    DRAM B: 0 writes without B, 6 done, dram_bvalid 0 dram_bready 1, longest B wait 0 cycles
    link: A sent 8 WR_FWD 1 LINK_RESET 1 LINK_RESET_ACK; B sent 8 WR_FWD 1 LINK_RESET 1 LINK_RESET_ACK; WR_FWD without WR_ACK A 8 B 8

Each side sends FWD_LIMIT (8) WR_FWD messages and never a WR_ACK, although
each DRAM model has answered every write that it was given. Both hosts stop
after 17 commands, with host_cmd_ready low from about cycle 850 on. The
directories were not compared, because the controllers did not drain, and
the run counts that as a failure. dram_bready was never held low, so the
stop lies inside the engines, between the write response of a forwarded
write and its WR_ACK, while each engine's ninth WR_FWD waits under
FWD_LIMIT. The pins do not show more, and the RTL was not inspected.

The same bench with the writes of host A alone (a change made for this run
and not kept) passes: 1,200 commands complete, 900 WR_FWD and 900 WR_ACK,
the longest command 179 cycles, and both directories agree.
``make link-pair-test`` builds the pair with a DRAM master that never takes a
write response and requires the check to fail.

With the forward wait list (commit 7b63132, design review T15) the run
passes on the RTL of commit 0f6119c::

    link: A sent 900 WR_FWD 900 WR_ACK 1 LINK_RESET 1 LINK_RESET_ACK; B sent 900 WR_FWD 900 WR_ACK 1 LINK_RESET 1 LINK_RESET_ACK; WR_FWD without WR_ACK A 0 B 0
    SUMMARY run link_pair: 13095 cycles, 37585 checks held, 0 errors; A 1200 of 1200 commands complete, B 1200 of 1200, longest 2918 and 2918 cycles
    PASS link_pair

Every command of both hosts completes, 900 WR_FWD each way are answered by
900 WR_ACK, and the longest command waits 2,918 cycles, behind forwarded
writes that leave the wait list as WR_ACKs free their entries.

Not checked: read traffic, pulls and resets between the two engines, and a
link that delays the two channels differently.
