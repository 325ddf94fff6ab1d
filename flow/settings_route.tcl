# threads
# The stages from the clock tree on run alone on the machine, so they take more threads than
# placement does.
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

# clock tree
# Buffers and clock gates are SLVT, the fastest flavour, which takes the SLVT share to 5.0% of the
# cells on trial X9's placement. The wires are estimated on M5, where the router puts the trunks.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_pin_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
# The tree's nets take no non-default rule. Global routing dropped the rule from the fence pool's
# row clocks one net at a time to relieve the pool, and spent 99 minutes doing so. A buffer every
# 50 um splits the wide levels of the tree, whose buffers drove up to 16 others at 100 um.
# Dummy loads are left out: the gates put back below the leaf buffers undo the balance that they
# buy, and on trial X18 their 1,039 cells went into the densest third of the core.
set cts_args {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60
  -distance_between_buffers 50 -apply_ndr none -dont_use_dummy_load}
# Every legalization from the tree on is not bounded (1,000 um by 200 um covers the core). At
# the default window the tree stage left 159 cells unplaced on X18, and its hold stage 64, in the
# dispatcher's read data queue and the transfer buffer at 85% of cell area before padding. The
# largest move in the tree stage was then 44.6 um.
set cts_displacement {1000 200}
set clock_wire_limit 80
# clock gates
# Each gate drives its registers directly and is sized by their number. A gate whose registers
# spread over more than a leaf cluster is cloned, and a net that feeds more leaf drivers than the
# tree's own leaf parents is split. An ICGx5 drives at most 32 registers, because every gate over
# the 60 ps clock slew limit at TT on trial X11 was an ICGx5 with 38 to 48 of them, and none of
# 471 ICGx4 gates with up to 28 was over. A gate whose registers lie within clock_gate_span but
# number more than clock_gate_fanout is cut into runs by position. Both figures are set with the
# placement settings, because the read data queue's array cuts its gates to them.
set clock_held_gates {*u_cfg_clock_gate*}
set clock_parent_fanout 12
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_gate_sizes {2 ICGx1_ASAP7_75t_SL 6 ICGx2_ASAP7_75t_SL 14 ICGx3_ASAP7_75t_SL 28 ICGx4_ASAP7_75t_SL
  32 ICGx5_ASAP7_75t_SL}
# the specification's Clock tree targets, for scripts/clock_tree.tcl: insertion delay at the 95th
# percentile of the register clock pins at the slow corner, and the spread of the branches' mean
# arrivals at every corner
set clock_insertion_limit_slow 350
set clock_branch_spread_limit 40

# early macro branch
# The macros need 50 ps of hold at their inputs, 58 ps with the hold uncertainty, so their mean
# clock arrival leads that of the registers of the units beside the row by 58 ps at the fast
# corner at least. The tree's buffers are 1.85 times slower at the slow corner, where the macros'
# view does not change, and a lead of 206 ps there (trial X8, branch on the clock pin's net) cost
# the staging macros' address paths 130 ps of setup, so the lead is held to 120 ps at the slow
# corner. Each corner is read in a session of that corner alone.
set macro_clock_pin clk
# The branch is SLVT like the tree. In LVT the earliest tap within reach of the SLVT tree left the
# lead at 57.2 ps at the fast corner.
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set macro_half_buffer BUFx12_ASAP7_75t_SL
set macro_pair_buffer BUFx8_ASAP7_75t_SL
set macro_units {*dir_bank* *u_staging* *u_transfer*}
set macro_fast_min 58
set macro_slow_max 120
set macro_tap_distance 150
set macro_tap_rounds 6
set macro_trim_buffers {BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# repair after the tree
# At this size a repair of every failing endpoint after the tree ran past 50 minutes without
# finishing a pass, so it works on the worst fifth of them.
set tie_ports {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set tie_separation 0.5
set hold_margin 15
# Scan inputs take less: on trial X2's tree 548 links within one leaf net sat between 13.4 and
# 15.0 ps, and on R15's tree 5 ps took 2,117 buffers out of the tree's hold stage (trial X3 of the
# sixth route pass).
set hold_margin_scan 5
set hold_rounds 4
# hold buffers, each with its delay at the slow and at the fast corner as timed after the tree
set hold_buffers {{HB4xp67_ASAP7_75t_R 120 35} {BUFx2_ASAP7_75t_R 35 13}}
set repair_tns_percent 20

# global route
# The placement leaves the upper layers free enough to give them most of their tracks. With the
# stock 0.25 on every layer the route pass's tree kept 8,406 units of overflow, mostly one track
# short on M4 and M6 in the fence pool's west half, and with 0.1 there none.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.1 M5 0.15 M6 0.1 M7 0.1}
# The overflow removal is bounded, so that a congested run ends with its congestion report and
# database to read, in place of running on for an hour (see the global routing trial).
set congestion_iterations 15

# detailed route
set route_end_iteration 30

# eco
set eco_hold_margin 5
set eco_hold_chain 4
set eco_route_attempts 6

# fill
# Decap cells carry M1 obstructions, which can break spacing to wires placed before them, so the
# routed rows take plain fillers only, in each Vt, since a gap takes a filler of its neighbours'
# implant.
set fill_cells {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
