Runs
====

================================  ================  ==========  =========  ========  ==========  =====  ===============
Run                               Stage reached     WNS (ps)    TNS (ns)   Hold      Overflow    DRC    Area (um2)
================================  ================  ==========  =========  ========  ==========  =====  ===============
placement_trial                   legalized,        -2,018      -21,730    -5        not run     not    27,938 cells,
(RTL before 4c22969)              no repair         unrepaired                                   run    28,090 macros
landing check, 4c22969            legalized,        not timed   not timed  not       not run     not    26,755 cells,
                                  no repair                                timed                 run    28,090 macros
placement_repair (8fc192e)        placed,           -266        -687       not       not run     not    60,088 placed
                                  repaired twice                           timed                 run    (61%)
routing_trial (ba4c609)           clock tree,       -1,147      not read   not       not known   not    57,898 placed
                                  global route                             read      (stopped)   run    (61%) at 3_2
clock_tree, cfg_clk fix           clock tree        -398        -1,223     not       not run     not    as above
(8fc192e placement)                                                        read                  run
landing check, 210fa34            placed,           -314        -545       not       not run     not    23,515 cells,
                                  repaired twice                           timed                 run    28,090 macros
placement_closure, 210fa34        placed,           -212        -162       not       not run     not    58,058 placed
(timing-driven, fanout 200)       repaired once                            timed                 run    (61%)
placement_closure, 8a22a65        placed,           +12.7       0          +0.47     not run     not    57,585 placed
(flow of 2e16d41, 4 threads)      repaired twice                           (fast)                run    (60%)
route_pass, 8a22a65               clock tree,       -22.5       -0.02      -100      not known,  not    62,786 placed
(flow of 5128b34, 12 threads)     global route                             (fast)    stopped     run    (66%)
route_pass, bounded global        global route,     not read    not read   not       20,157      not    59,358 placed
route of its repaired tree        5 extra                                  read                  run    (62%)
(3 threads)                       iterations
route_pass_2, first tree          hold stage        +3.3        0          -147.9    not run     not    60,969 placed
(a66e2cc, placement of 428b110)                                            (fast,                run    (64%)
                                                                           two
                                                                           corners)
route_pass_2 (a66e2cc, flow of    global route      -1,194      -409       -21.9     27,525      not    60,516 placed
this record, 8 and 12 threads)    (15 extra                                (fast,                run    (63%) at the
                                  iterations)                              hold                         hold stage
                                                                           stage)
route_pass_2, stock adjustment    global route      not read    not read   not       8,406       not    as above
(3 threads)                                                                read                  run
route_pass_3, global route        global route,     -16.6       -0.05      -87       0           not    60,754 placed
(tree of route_pass_2, flow of    repaired on the                          (fast,                run    (64%)
this record, 4 and 12 threads)    estimate                                 1,977
                                                                           inputs)
route_pass_3, hold stage          hold stage        not read    not read   not       0 after     not    60,971 placed
(12 threads)                                                               read      rerouting   run    (64%)
route_pass_3, detailed route      first pass of     not read    not read   not       0           see    as above
(12 threads)                      the detailed                             read                  text
                                  router
route_pass_3, bounded route,      final, GDS,       -134.2      -55.7      -39.9     0           see    60,971 placed
final and sign-off (flow of       sign-off                                 (FF)                  text   (64%), 905,498
7c95a19, 12 and 4 threads)        (extracted)                                                           fillers
route_pass_4, placement (flow     placed,           +19.6       0          not       not run     not    57,751 placed
of 839cbcf, 8 threads)            repaired twice                           timed                 run    (60%)
route_pass_4, tree (12 threads)   hold stage        +12.2       0          -29.2     not run     not    60,953 placed
                                  after the tree                           (FF,                  run    (64%)
                                                                           alone)
route_pass_4, global route and    hold stage        -401.9      -91.6      not       0           not    61,500 placed
hold stage (12 threads)           after global                             read      (10 min)    run    (64%)
                                  routing                                  after
route_pass_5, R11C (tree of       hold stage        -188.4      -41.0      not       0           not    61,399 placed
route_pass_4, clock instances     after global                             read      (10 min)    run    (64%)
locked, 12 threads)               routing                                  after
route_pass_5, R12 (flow of        global route,     -268.8      -59.1      not       1,921       not    60,965 placed
ed4ae0d from synthesis, 8 and     first route                              read      (15         run    (64%) after
12 threads)                                                                          rounds)            the tree
synthesis_cells, R13 (weight      placed,           -48.4       -1.55      not       not run     not    57,861 placed
0.05, 8 threads)                  repaired twice                           timed                 run    (61%)
route_pass_6, R15 (flow of        global route,     -268.8      -59.1      not       1,921       not    60,965 placed
57b7b63 from synthesis, 8 and     first route;                             read      (15         run    (64%)
12 threads)                       repair stopped                                     rounds)
                                  after 66 min
route_pass_6, R16 (global         hold stage,       -268.8      -59.1      -205.9    1,921       see    61,410 placed
route of b9cb7f2 on R15's tree,   first pass of     (route)     (route)    (FF,                  text   (64%)
12 threads)                       the detailed                             route)
                                  router, final
route_pass_6, X2 (balanced        global route,     -703.0      -216.9     not       2,531       not    not read
branches on R15's tree,           first route                              read      (15         run
4 threads; not adopted)                                                              rounds)
route_pass_6, X3 (scan links      global route,     -244.7      -61.5      not       1,838       not    not read
held to 5 ps in the tree's hold   first route                              read      (15         run
stage, 4 threads)                                                                    rounds)
route_pass_7, X5b (pool clock     global route,     -271.8      -70.8      not       0 (3 cells  not    60,633 placed
gates on a lattice, scan enable   first route                              read      of the 2-D  run    (63%)
by squares, 4 threads; not                                                           route
adopted)                                                                             over)
route_pass_7, X6 (flow of         hold stage,       -223.6      -39.9      -290.9    0 (5 cells  see    60,653 placed
51854eb on R15's placement, 6     first pass of     (route)     (route)    (FF,      of the 2-D  text   (63%) at
threads to global route, 12       the detailed                             route)    route              global route
after)                            router                                             over)
route_pass_8, X7 (pool array on   global            not read    not read   not       not run     not    not read
R15's netlist, 8 threads;         placement,                               read                  run
stopped)                          stopped at
                                  overflow 0.33
route_pass_8, X7c (channels of    global route      not read    not read   not       1,560       not    not read
10 um, density 0.70, 128 bins,                                             read                  run
pool left to the placer, 8 and
12 threads)
route_pass_8, X8 (pool split      global route,     -113.07     -17.0      -61.94    0 (no cell  not    60,931 placed
7833702 and its array, 8 and 12   repaired on the   (route)     (route)    (SS,      over)       run    (64%)
threads; macro branch at the      estimate                                 route)
fast corner)
route_pass_8, X9 (X8 with the     global route,     -35.05      -0.62      see       0 (no cell  see    60,748 placed
macro branch at both corners)     repaired on the   (route)     (route)    text      over)       text   (64%)
                                  estimate;
                                  detailed route
                                  to its end (5
                                  violations after
                                  30 passes)
placement_macro_row (X9's         placed,           -100.10     -5.24      not       not run     not    58,428 placed
floorplan, core cut to the band   repaired twice                           timed                 run    (61%)
in global placement, 2 threads;
not adopted)
clock_tree_2, T6 (X9's            hold stage        +20.01      0          -65.23    not run     not    59,048 placed
placement, pin moved, 3                                                    (two                  run    (62%)
threads)                                                                   corners)
route_pass_9, X9 sign-off         final database    -158.7      -31.04     -23.8     0           pass   32,529 cells
(final from the detailed route,   and GDS from the  (SS)        (SS)       (FF)                         (sign-off)
without the ECO stage; whole      detailed route;
signoff run, 10 threads)          SIGNOFF FAIL
route_pass_9, X10 (new tree,      hold stage after  +12.58      0          see       0           not    59,664 placed
write credits RTL 0d62a5c; tree   global route      (route)     (route)    text                  run    (62%)
stages on 4 threads)
route_pass_9, X11 (RTL with the   hold stage after  -37.91      -0.17      see       0           not    see text
forward wait list; tree stages    global route;     (route)     (route)    text                  run
on 4 threads)                     detailed route
                                  running
eco_epoch, third version (the     epoch check on    -98.3       -3.13      not       not read    not    61,155 placed
epoch check on X6's final         X6, global        (place-     (place-    read                  run    (64%), 996
database, 4 threads)              route             ment)       ment)                                   new cells
route_pass_10, X11 sign-off       detailed route    -137.8      -17.93     -2.1      0           pass   33,298 cells
(detailed route on 12 threads,    with no           (SS)        (SS)       (FF)                         (sign-off)
final from it without the ECO     violation, final
stage; whole signoff run, 12      and GDS; SIGNOFF
threads)                          FAIL
route_pass_10, epoch check ECO    epoch check       not read    not read   not       not read    not    359 new cells,
on X11's final database (4        placed; route                            read                  run    48 spares
threads; not usable)              lost the other
                                  nets' wiring
estimate_correlation (X9's hold   timing sessions   -99.79      -15.58     not       not run     not    as X9
stage, estimate with this         only, slow        (route)     (route)    read                  run
commit's RC; 2 threads)           corner
route_pass_11, X12 (RTL of        hold stage after  -39.32      -0.53      see       0           not    see text
5350599, flow of ff9f91a, 4       global route      (route)     (route)    text                  run
threads)
route_pass_11, X13 (RTL of        hold stage after  -57.25      -0.67      see       0           not    see text
6575888, clock gates of 32,       global route;     (route)     (route)    text                  run
scan flops sized; 6 and 8         detailed route
threads)                          queued
route_pass_12 and 13, X14 (RTL    detailed route,   -83.83      -9.04      -3.76     0           0      62,159 placed
and flow of c75bd94 from an       22 passes; ECO    (extract)   (extract)  (FF,                         (65%)
empty build folder; 8 threads,    stage stopped                            extract)
route on 12)                      (out of memory)
route_pass_12, X15 (RTL of        placed repair     -75.38      -0.67      not       not run     not    64,044 placed
a5bd715, the first port fault                                              read                  run    (67%)
mends; 6 threads)
route_pass_13, X16 (RTL of        first repair;     not read    not read   not       not run     not    188,787 cells
a6e29a2, pool read address        stopped with its                         read                  run
select shortened; 6 threads)      session
route_pass_13, X17 (RTL of        first repair;     not read    not read   not       not run     not    215,822 cells
3daae45, both port fault          stopped with its                         read                  run
passes; 6 threads)                session
route_pass_14, X18 (RTL of        global route      -103.24     -14.85     -68.17    155,429     not    71,730 placed
084e73d, the first two port       with overflow;    (tree       (tree      (FF,      (61.1%      run    (75%)
fault passes with flag_any        stopped           hold        hold       tree      used)
shortened; 8 threads)                               stage)      stage)     est.)
route_pass_14, X19 (RTL of        tree hold stage   -46.02      -0.56      -61.54    not run     not    72,099 placed
5fe6fe4, the third port fault     (placed +13.45,                          (FF,                  run    (75%)
pass; 8 threads)                  TNS 0)                                   tree
                                                                           est.)
route_pass_15, X20 (X19 again:    global route      -46.02      -0.56      -61.54    254,679     not    72,099 placed
RTL of 5fe6fe4, flow of           with overflow     (tree       (tree      (FF,      (60.6%      run    (75%)
2121c86; 8 threads)               (placed +13.45,   hold        hold       tree      used)
                                  TNS 0)            stage)      stage)     est.)
route_pass_15, X21 (RTL of        placed repair;    -176.40     -52.99     not       not run     not    69,420 placed
5fe6fe4, flow of 21da09a: read    tree stage        (placed)    (placed)   read      (tree:      run    (73%)
data queue array; 8 threads)      started                                            60,707 at
                                                                                     first
                                                                                     pass)
route_pass_16, X22 (RTL of        tree hold stage   -147.34     -51.67     -72.43    134,759     not    70,994 placed
5fe6fe4, flow of 60d9e2c: read    (placed -113.79,  (tree       (tree      (FF,      (first      run    (74%)
data queue array in the           TNS -4.02)        hold        hold       tree      pass, read
north-east; 8 threads)                              stage)      stage)     est.)     only)
route_pass_16, X23 (X22 with      placed repair     -146.20     -117.53    not       not run     not    69,190 placed
the array above the pool's                          (placed)    (placed)   read                  run    (72%)
west part, not committed; 8
threads)
eco_route, epoch check routed     route of the      -131.2      -18.54     -2.7      not read    7      363 new cells,
on X11's final database (8        whole design,     (SS)        (SS)       (FF)                  left   49 spares
threads; sign-off by group)       final and GDS;
                                  equiv fails in
                                  bank 7
================================  ================  ==========  =========  ========  ==========  =====  ===============

Each decisive run has a record beside this table: placement_trial.rst,
placement_repair.rst, clock_tree.rst, routing_trial.rst,
placement_closure.rst, route_pass.rst, route_pass_2.rst, route_pass_3.rst,
route_pass_4.rst, route_pass_5.rst, route_pass_6.rst, route_pass_7.rst, route_pass_8.rst,
route_pass_9.rst, route_pass_10.rst, clock_tree_2.rst, synthesis_cells.rst, hand_off_views.rst,
eco_epoch.rst, placement_macro_row.rst, dram_latency.rst, link_pair.rst,
reissue_loop.rst, estimate_correlation.rst, route_pass_11.rst,
eco_route.rst, port_faults.rst, route_pass_12.rst, port_faults_2.rst,
route_pass_13.rst, port_faults_3.rst, route_pass_14.rst,
error_queue_check.rst, route_pass_15.rst and route_pass_16.rst. The landing
check of commit 210fa34 ran `make -j4 ci placed-timing` on a clean checkout
(8 threads per stage): the bench, coverage and the mutant draw, synthesis
(154,972 cells), early sign-off and every floorplan check passed, and the
mutant draw stayed open at 19 of 30. The picture placed_trial.png shows the
first run's legalized database, drawn by scripts/layout_picture.py.
