Epoch check on the routed database
==================================

The epoch check (the requirements' ECO) was put into the final database of
trial X6 of the seventh route pass by ``make eco ECO_ROUTE=global`` with
``ECO_START`` set to a hard link of that database and its netlist. X6 was
routed for the detailed router's first pass only and keeps 226,926 router
violations, so this trial shows the netlist change, its placement and its
global route on a real layout, not a sign-off layout. The start database was
only read. Every OpenROAD session ran on 4 threads; flow/final.tcl, which
sets the route stages' 12, was started by hand with its thread count held
at 4.

How the change goes in
----------------------

The frozen netlist has no named net for the entry that a bank decides on.
``scripts/eco_epoch_map.py`` therefore simulates each bank's decide logic
from its registers with 2,048 random values and looks for nets that equal
each bit of the entry (``current``), or the bit before the own-entry bypass
(``stored``), in either polarity. The change is then written as one small
module a bank and one for ote_csr, whose inputs are nets of the frozen
netlist, and Yosys maps it alone with the flow's Vt and don't-use rules.
flow/eco_epoch.tcl takes a spare cell of the same master at the module's
site for each mapped cell, creates the rest, and moves the data pins of the
registers that the change alters onto the module's outputs:

* the 26 bits of the decided entry and bits 0, 1 and 3 of the outcome in
  every bank, which take the entry as it was read, PULLING, and DO_REFUSED
  when the grant is stale;
* the 32 data pins of csr_rdata, which gain CNT_STALE_GRANTS at word 0x22.

New flops carry the names of the patched RTL's registers
(``stale_grant$_SDFF_PP0_``, ``counter[11][n]$_SDFF_PP0_``). Only new cells
move in detailed placement, and only they are resized in a setup repair that
neither buffers nor clones.

=====  ===========  ===========  ============  ===============  ==========  =========
Site   Entry bits   Selected by  Rebuilt from  Uncorrectable    Spare       New
       found        the change   registers     flag             cells used  cells
=====  ===========  ===========  ============  ===============  ==========  =========
0      21 of 26     5            0             rebuilt          7           95
1      20           6            0             rebuilt          9           92
2      19           7            0             found            8           112
3      20           6            0             rebuilt          11          97
4      23           0            3             rebuilt          8           103
5      21           5            0             found            8           77
6      21           5            0             rebuilt          7           92
7      19           6            1             rebuilt          10          115
CSR                                                             12          213
All                                                             80          996
=====  ===========  ===========  ============  ===============  ==========  =========

The 996 new cells hold 40 flops (one pulse register a bank and the 32-bit
counter) and 147 SLVT cells. Each bank site has 24 spares, and its module
used 7 to 11 of them. Yosys maps most of the change to AO21, INV, OA211 and
AND2, while the spares are NAND2, NOR2, XNOR2x1, AOI22, OAI21, INV and BUF.

Three versions
--------------

The first version turned a stale grant into OP_INV_APPLY by setting bit 0 of
the held kind for the decide logic, which then refuses it unchanged. It used
527 new cells. Its first equivalence run failed with loops, because the net
chosen for "grant at a PULLING entry" was itself in the fanout of that kind
bit::

    FAIL  equiv        4 of 7 items passed, 148 s
            fail loops: only in the final netlist: the loop through eco_kind_n_4, ...

With the condition built from the kind flops and the entry's state, equiv
passed, but the compare then sat ahead of the whole decide logic, and the
banks' loops read -526 to -686 ps with placement estimates against -2.1 ps
before.

The second version leaves the kind alone and takes over the data pins of
the registers that differ, so the compare meets the loop at its end. Its
counter missed by 610 ps with a ripple carry, and by 404 ps with the carry
built as a Kogge-Stone prefix. Resizing the new cells brought every ECO path
to -134 ps, the worst at bank 7's pulse register, which read the frozen
outcome at the end of the loop.

The third version takes the uncorrectable and error conditions from
registers. It is the one described above.

============================  ================  ============  ============  ============
Slow corner, func, placement  Start (X6 final)  First         Second        Third
estimate                                        version       version       version
============================  ================  ============  ============  ============
WNS (ps)                      -98.3             -686.3        -133.8        -98.3
TNS (ns)                      -2.37             -391.3        -4.52         -3.13
Worst bank endpoint (ps)      -2.1              -686.3        -133.8        -78.6
Stale-grant counter (ps)                        -610.5        -93.8         -93.8
New cells                                       527           878           996
equiv                                           PASS          PASS          PASS
============================  ================  ============  ============  ============

The -98.3 ps WNS of the start and the third version is a staging macro's
write data, which the change does not touch. The paths into fence_count of
banks 1 and 7, which the change does not alter, read -2.1 ps and no miss
before and -39 and -46 ps after, because the new cells load frozen nets and
no frozen cell may be resized.

Results of the third version
----------------------------

======================================  =============================================
Step                                    Result
======================================  =============================================
Finding and mapping the change          7 s and 2 s
flow/eco_epoch.tcl to global route      208 s, 5.2 GB; 264 register inputs taken
                                        over, 153 new cells resized, 1,843 nets
                                        touched and 767 wires destroyed
flow/final.tcl (fill, views, SPEF)      308 s, 4.4 GB
GDS, the flow's merge step              44 s, 2.1 GB
Frozen cells moved, resized or removed  0 of 201,887 (start and final DEF and netlist
                                        compared by script)
``signoff ... --only equiv,rtl``        equiv PASS, 6 of 6 items in 171 s, against the
                                        synthesized patched copy (``make eco-synth``,
                                        273 s, 1.1 GB); rtl PASS, 7 of 7 items in
                                        1,060 s, against the patched RTL, with 13 of
                                        127,646 compare points in the transfer
                                        engine's reissue_op on 20,000 random cycles,
                                        as in the frozen design; 1,073 s and 6.0 GB
                                        in all
======================================  =============================================

What failed or did not run
--------------------------

* The detailed route. On the first version, ``detailed_route
  -droute_end_iter 0`` held 9.8 GB after its data preparation, reported
  ``[ERROR DRT-1231] Pin g_dir_bank\[0\].u_bank.held\[70\]$_DFFE_PP_/D does
  not have access point`` on two untouched pins, and passed the 11.8 GB that
  the run was allowed at the start of its first pass, where it was stopped. The ECO nets therefore carry
  a global route only, and the SPEF and GDS have no wire for them. The
  flow's ECO repair (flow/eco.tcl) was not run.
* ``signoff ... --only frozen,goals`` passed the same 11.8 GB while
  comparing the two DEFs and was stopped, so signoff's cells_added was not measured. The 996
  new cells, counted by comparing the netlists, miss the goal of 400, which
  the specification derived from about 311.
* Timing rests on placement estimates of a database whose route is not
  clean. The final stage's own report on extracted wires reads ``worst
  slack max 80.37`` and ``worst slack min -98.49``, the same as X6's, since
  the ECO nets have no wires to extract. Hold was not read, and the counter's path into csr_rdata has none
  of the hold buffers that the frozen read path has.
* The 40 new flops are not on a scan chain.

Smaller change
--------------

The third version needed 996 new cells because it rebuilt a stale grant's
result in the data path. Each bank's module took over the 26 data inputs of
write_own_data, which both the macro write and the update bypass read, and
had to select the entry as it was read. The frozen netlist has no net for 5
to 7 of those bits in each bank, so each cost a multiplexer, and banks 4 and
7 rebuilt bits from the registers of both words. Six banks also rebuilt the
own entry's uncorrectable flag, and the 32-bit counter with its prefix carry
took 213 cells.

The check now stops a stale grant at the write. The decide logic still
commits the grant into the write register, and the bank clears write_pending
and ecc_valid in the same cycle. The macro is therefore not written, the next
operation takes the unchanged word from the macro instead of the bypass, and
the next access to the word corrects and reports its ECC errors. The module
reads only the 8 epoch bits of the entry. The frozen netlist has a net for an
OP_GRANT_COMMIT at a PULLING entry in every bank, in bank 7 one for the whole
commit condition, and for a grant the data input of write_own_encode is low
exactly when the own entry is uncorrectable, so no bank rebuilds that flag.
The banks' modules are mapped for area. CNT_STALE_GRANTS is a 16-bit counter
that wraps. The patched interface text, RTL and bench changed together
(Interface specification of the patched copy, Stale grants).

``make eco-cells ECO_START=<X6 final.odb>`` finds, maps and counts the change
on the netlist without opening the database. Its ``count`` step takes spare
cells as flow/eco_epoch.tcl does, and on the third version's script it gives
the table above exactly (996 new, 80 spare). On this version::

    eco_epoch_map: bank 4: condition found grant_pulling, own entry's uncorrectable flag from write_own_encode; state and epoch bits found 8 of 11, selected here 0, rebuilt from registers 3
    eco_epoch_map: bank 7: condition found commit, own entry's uncorrectable flag from write_own_encode; state and epoch bits found 5 of 11, selected here 6, rebuilt from registers 0
    eco_epoch_map: u_csr: 122 cells, 16 flops, 10 spare, 112 new
    eco_epoch_map: all: 387 cells, 24 flops, 59 spare, 328 new

=====  ======================  ======================
Site   Third version            This version
       new cells (spare)        new cells (spare)
=====  ======================  ======================
0      95 (7)                   23 (4)
1      92 (9)                   25 (8)
2      112 (8)                  25 (5)
3      97 (11)                  25 (8)
4      103 (8)                  44 (8)
5      77 (8)                   26 (4)
6      92 (7)                   23 (4)
7      115 (10)                 25 (8)
CSR    213 (12)                 112 (10)
All    996 (80)                 328 (59)
=====  ======================  ======================

The new flops drop from 40 to 24. With the flow's delay-driven mapping the
same modules give 467 new cells (28 to 65 a bank). The mapper's own estimate
from the modules' inputs to the register inputs that they drive is 205 to
277 ps with the area mapping and 171 to 213 ps with the delay-driven one,
without wires.

Each unit synthesized whole with the flow's settings:

============================  ========  ==============  ============
Unit                          Frozen    Third version   This version
============================  ========  ==============  ============
ote_dir_bank, cells           4,144     4,260           4,220
ote_csr, flip-flops           669       701             685
ote_csr, cells                3,407     3,269           3,212
============================  ========  ==============  ============

The whole-unit cell counts move with the mapper's restructuring of the
surrounding logic, which is larger than the change (ote_csr comes out smaller
than the frozen unit), so the ECO figures above are the ones that count.

``make eco-function`` passes on this version: 14 of 14 bench items, the 11
runs among them, the errors run in 30,137 cycles with 378 stale grants counted
and 7 GNTs refused, and 100% command, bank and port rates with a latency of
10 cycles in the workload run. The same bench on the third version's RTL
fails the errors run alone::

    ERROR cycle 25483: stale_neighbour_corrected: register 04c reads 00000025, expected 00000024

What did not run on this version:

* The layout stage (``make eco``) on a routed database, and with it
  placement, routing, the setup repair and every timing figure of the change.
  The ECO paths are therefore unplaced and their slack is not known.
* The equivalence of the changed netlist to the patched RTL (``make
  eco-equiv``). The nets that the modules read were matched only by the
  finder's 2,048 random values on each bank's logic.
* Signoff's frozen and goals checks, so signoff's own cells_added was not
  measured. The figure of 328 is the netlist count of ``make eco-cells``.
* The protocol model (``make eco-model``), because the rule for a GNT is
  unchanged, and the patched copy's mutant draw and coverage.

Bank 7 on X11
-------------

The layout stage was run on the routed database of trial X11 (RTL of
7b63132). Its sign-off equivalence check failed in bank 7 alone::

    fail registers: 6 of 44366 registers' next states differ from the synthesised netlist:
      g_dir_bank[7].u_bank.decision_outcome[0], decision_outcome[1], decision_outcome[3],
      ecc_valid, stale_grant, write_pending
    error macros: 14 of 2780 macro inputs are undecided

The six registers are exactly the ones that the stale condition drives, so
one wrong condition explains all of them. The mapper had reported::

    eco_epoch_map: bank 7: condition found commit, own entry's uncorrectable flag from write_own_encode; ...

The net that it took as the commit condition, ``_055899_``, is not that
condition. Its cone reads bank_controller_id, held.released, the entry's owner
and its in-flight count, none of which the patched RTL's stale check reads
(an OP_GRANT_COMMIT at a PULLING entry with no uncorrectable flag and no
held.error). With the operation held at OP_GRANT_COMMIT and held.error low
on 2,048 draws, the condition is high in 124 draws and the net in 2. On
uniform draws the condition is true in about one draw of 1,000 (a grant in
32, PULLING in 8, a clean entry in 2, no held.error in 2), so a net can equal
it on all 2,048 by chance. The draws also followed the iteration order of a set of net
names, which Python's string hashing changes from run to run. Over 12 hash
seeds the same finder took a whole commit net in bank 7 three times (two
different nets) and the right grant_pulling net nine times. It took commit
nets in banks 0 and 2 to 6 as well, one to three times each. The commit net
of bank 7 that the third version reports on X6 was found in the same way and
was never proved.

The undecided points are a separate matter. They are wd_in bits of banks 0,
2, 3 and 6, decision_raw[0] of banks 2 and 3, and write_word bits 0, 32, 64
and 96 of bank 2, in logic that the change does not touch. The proof below
finds every wd_in bit and decision_raw[0] equal to the patched RTL in every
bank with this fix, and in banks 0 to 6 with the failed run's mapping. It
leaves write_word out (see below), and sign-off's own check was not run
again.

The finder now draws three rounds of 2,048 values. The second round holds the
operation at OP_GRANT_COMMIT with held.error low, and the third also holds
every source of the entry's state at PULLING. A net is taken only if its cone
ends at registers that the wanted function reads, and leaves and cells are
visited in sorted order, so the result no longer depends on the hash seed. On
X11 it takes grant_pulling, the data input of write_own_encode and held.error
in bank 7, as in the other banks. The cell counts do not change.

``make eco-cells`` on X11's start netlist::

    eco_epoch_map: bank 7: condition found grant_pulling, own entry's uncorrectable flag from write_own_encode; state and epoch bits found 3 of 11, selected here 8, rebuilt from registers 0
    eco_epoch_map: all: 412 cells, 24 flops, 49 spare, 363 new

=====  =====  =====  =====
Site   Cells  Spare  New
=====  =====  =====  =====
0      29     4      25
1      44     4      40
2      40     6      34
3      28     4      24
4      58     5      53
5      33     8      25
6      28     4      24
7      30     4      26
CSR    122    10     112
All    412    49     363
=====  =====  =====  =====

The failed run's mapping gives the same counts in every site. Bank 7's
module read one net for the whole condition there, and now reads three.

Proof without the layout
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-proof`` (scripts/eco_epoch_proof.py) puts the mapped cells and
the moved register inputs into the start netlist as flow/eco_epoch.tcl does,
cuts each bank at its registers and its macro, and proves with a Yosys SAT
miter that the next state of every paired register, and every macro input,
equals the patched RTL of ote_dir_bank. Clock gates are taken as enables and
scan enables as low. A point whose cone reaches a net outside the bank that
the script does not pair with a bank port is left out. These are held,
held_valid, reading, the fence count, decision_valid, write_word and the
decided entry, which read the router's valid, dir_value and init_pattern, the
fence lists or decision_ready. The patched RTL of X11 is 9b23e2a with
``eco/*.patch`` applied (``ECO_PROOF_RTL``).

==========================================  ==========  ==========  ==========
Mapping on X11's start netlist              Points a    Banks 0-6   Bank 7
                                            bank
==========================================  ==========  ==========  ==========
Failed ECO run (commit net ``_055899_``)    423 to 424  PASS        FAIL
This fix                                    423 to 424  PASS        PASS
This fix with epoch bits 0 and 1 crossed    424                     FAIL
==========================================  ==========  ==========  ==========

The last row is ``make eco-proof-test``, which passes only when the proof
fails on that copy of bank 7's mapping.

::

    eco_epoch_proof: bank 7: 523 registers paired, 424 compare points (7 of the change), 238 left out, 4306 cells, 237 nets outside the bank
    eco_epoch_proof: bank 7: PASS, every compare point equals the RTL

On the failed run's mapping, decision_outcome bits 0, 1 and 3 of bank 7
differ in the counterexample. With no change in the netlist, against the
frozen RTL, the miter finds no difference in the 423 points of bank 2 or of
bank 7. When
the router's dir_value and init_pattern registers were paired with the bank's
ports by name, bits 0 to 3 of every entry of write_word differed on the
frozen netlist as well. That pairing is therefore wrong, and those points
are left out. Each bank takes 14 to 25 s and 0.7 GB.

Not run: the layout stage with the fixed mapping, sign-off's equiv and rtl
checks on such a database, and the proof of ote_csr's counter, which this
fault did not touch.
