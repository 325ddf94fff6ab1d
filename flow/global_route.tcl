set stage_corners slow
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_stem [file rootname $::env(STAGE_OUTPUT)]
file delete -force $report_stem.congestion.rpt
global_route -congestion_report_file $report_stem.congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# clock sinks stay put
# Legalization after a repair moved flops aside for the new buffers, and the router then routed
# their leaf clock nets again through the crowded fence pool, one of them at five times its span
# (811 ps of slew at a pool row on the fourth route pass). Every instance on a clock net is locked
# while the new cells are legalized, except one that a repair has resized, since a flop sized up
# in place and held there overlapped its neighbours on trial X13.
set ::clock_sink_masters [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set ::clock_sink_masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc legalize_beside_clocks {} {
  set locked {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $::clock_sink_masters $name]
          && [dict get $::clock_sink_masters $name] ne [[$inst getMaster] getName]} {
        continue
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement -max_displacement $cts_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# repair on the routed estimate
# Nets that the router takes round the crowded cells come out several times their placed length,
# so slew and setup are repaired again here, and the router follows each change.
# Where the router has kept overflow, each repeater that a repair adds reroutes its nets through
# the congestion left: this flow's first repair_design from synthesis ran for over an hour on
# 1,921 units of overflow. Read on the placement's estimate instead, the same repair found 3
# slew violations, and the router then crashed in its net update while legalizing. So a
# congested route is not repaired here; the hold stage and the ECO stage follow it as they are.
set congested [expr {[file exists $report_stem.congestion.rpt] && [file size $report_stem.congestion.rpt] > 0}]
if {$congested} {
  puts "global route: overflow left, so no repair on the router's estimate"
} else {
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  legalize_beside_clocks
  global_route -end_incremental -congestion_report_file $report_stem.repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns $repair_tns_percent
  global_route -start_incremental
  legalize_beside_clocks
  global_route -end_incremental -congestion_report_file $report_stem.repair_timing.rpt

  # scan enable
  # The constraints hold scan_en by case analysis, and repair_design passes over its net, which
  # reached 496 ps of slew at the fence pool's clock gates on the routed estimate. It is repaired
  # with the case analysis lifted.
  unset_case_analysis [get_ports $scan_enable_port]
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  legalize_beside_clocks
  global_route -end_incremental -congestion_report_file $report_stem.scan_enable.rpt
  set_case_analysis 0 [get_ports $scan_enable_port]
}
check_placement

suppress_message ODB 383
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $::env(STAGE_OUTPUT)
