# Scan links below 15 ps of hold slack at the fast corner, after the chains are stitched again by
# leaf clock net, run by hand:
#   STAGE_INPUT=DB STAGE_SDC=constraints/muskie_ote.func.sdc LINKS_OUT=FILE \
#   openroad -exit -no_init -no_splash scripts/scan_link_hold.tcl
# Each line: capturing flop, hold slack at its scan input, 1 if both flops share a leaf clock net,
# clock arrival at the capturing and at the launching flop, their distance in um, and both nets.
set stage_corners fast
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
source flow/scan_restitch.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
set out [open $::env(LINKS_OUT) w]
foreach inst [[block] getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set launch [[$net getFirstOutput] getInst]
  if {![string match $scan_flops [[$launch getMaster] getName]]} continue
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if {![string is double -strict $slack] || $slack >= 15} continue
  set capture_net [[[$inst findITerm CLK] getNet] getName]
  set launch_net [[[$launch findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x1 y1
  lassign [$launch getLocation] x2 y2
  puts $out [list [$inst getName] $slack [expr {$capture_net eq $launch_net}] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] \
    [get_property [get_pins [$launch getName]/CLK] arrival_max_rise] \
    [to_um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]] $capture_net $launch_net]
}
close $out
