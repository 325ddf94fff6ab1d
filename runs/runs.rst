Runs
====

==========================  ===============  ==========  =========  =====  ========  =====  ===============
Run                         Stage reached    WNS (ps)    TNS (ns)   Hold   Overflow  DRC    Area (um2)
==========================  ===============  ==========  =========  =====  ========  =====  ===============
placement_trial             legalized,       -2,018      -21,730    -5     not run   not    27,938 cells,
                            no repair        (unrepaired)                             run    28,090 macros
landing check, 4c22969      legalized,       not timed   not timed  not    not run   not    26,755 cells,
                            no repair                                  timed            run    28,090 macros
==========================  ===============  ==========  =========  =====  ========  =====  ===============

The landing check of commit 4c22969 ran .ci/run on a clean clone (43 min,
8 threads): 187,083 cells and 44,405 flops at TRACKER_ENTRIES 24, core
450.74 um by 225.45 um, early sign-off with lock, placement, exceptions,
constrained and sdc passing, and every floorplan check passing. Each decisive run has a record beside this table: placement_trial.rst. The
picture placed_trial.png shows that run's legalized database, drawn by
scripts/layout_picture.py.
