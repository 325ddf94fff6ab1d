Runs
====

==========================  ===============  ==========  =========  =====  ========  =====  ===============
Run                         Stage reached    WNS (ps)    TNS (ns)   Hold   Overflow  DRC    Area (um2)
==========================  ===============  ==========  =========  =====  ========  =====  ===============
placement_trial             legalized,       -2,018      -21,730    -5     not run   not    27,938 cells,
                            no repair        (unrepaired)                             run    28,090 macros
==========================  ===============  ==========  =========  =====  ========  =====  ===============

Each decisive run has a record beside this table: placement_trial.rst. The
picture placed_trial.png shows that run's legalized database, drawn by
scripts/layout_picture.py.
