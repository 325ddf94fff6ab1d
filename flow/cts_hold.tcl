source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

source flow/scan_restitch.tcl

# tie cells
# Synthesis leaves one tie cell of each kind, and their nets reached across the core with 1.5 ns of
# slew. Each load gets a tie cell of its own beside it.
foreach port $tie_ports {
  repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$port] 0]
}
detailed_placement -max_displacement $cts_displacement
estimate_parasitics -placement

# shift paths are repaired for hold as well, so the scan enable is left free
unset_case_analysis [get_ports $scan_enable_port]

# slew and capacitance of the new scan links, and of the scan enable's net, which had 520 ps at the
# pool's clock gates
repair_design -slew_margin $slew_margin
estimate_parasitics -placement

# hold buffers
# Scan links run straight from one flop's output into the next one's scan input, and where a link
# passes from one leaf clock net to another it can fall below the hold margin at the fast corner
# (2,564 links on the route pass's tree, worst -129 ps). Register inputs fall below it where the
# launching branch is early (13,454 on that tree, from the spread between gated and free
# branches). repair_timing over them did not finish a pass in 20 minutes, so each failing input
# gets a delay buffer in its own net, in rounds, where its setup slack at the slow corner covers the
# buffer. Inputs without that room are reported and left to the ECO stage.
# With both corners loaded, cfg_clk takes the slow corner's latency up to its divider at the fast
# corner as well, which overstates hold misses at its registers. Their buffers are still checked
# against setup, so the excess costs area only.
proc hold_buffer_for {pin} {
  global hold_buffers setup_margin
  set setup [get_property $pin slack_max]
  foreach entry $hold_buffers {
    lassign $entry master cost
    if {$setup > $cost + $setup_margin} {
      return $master
    }
  }
  return ""
}

for {set round 0} {$round < $hold_rounds} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend pins $pin
  }
  # A scan link within one leaf net has about 15 ps of hold slack with no skew at all, so it is held
  # to a margin of its own; the hold stage after global routing reads it again.
  set pins [lmap pin $pins {
    if {[string match */SI [get_full_name $pin]] && [get_property $pin slack_min] >= $hold_margin_scan} {
      continue
    }
    set pin
  }]
  set masters [lmap pin $pins {hold_buffer_for $pin}]
  set buffered 0
  set short 0
  foreach pin $pins master $masters {
    if {$master eq ""} {
      incr short
      continue
    }
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold_${round}_$buffered \
      -net_name hold_net_${round}_$buffered
    incr buffered
  }
  puts "cts_hold: round $round, [llength $pins] inputs below the margin, $buffered buffered, $short without setup room"
  detailed_placement -max_displacement $cts_displacement
  estimate_parasitics -placement
}
report_worst_slack -min
report_tns -min

# setup in the functional mode
# The new scan links load the flops' outputs, and with the hold buffers 236 endpoints of the route
# pass's tree fell below zero (worst -35 ps). They are repaired without removing buffers, so that
# the hold buffers stay.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns $repair_tns_percent
report_worst_slack -max
report_tns -max
detailed_placement -max_displacement $cts_displacement
check_placement

# early macro branch at the fast corner
# The offset is sized at the slow corner. Early arrivals, which the fast corner sets, give it here.
report_macro_offset cts_hold

suppress_message ODB 383
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_design_area
write_db $::env(STAGE_OUTPUT)
