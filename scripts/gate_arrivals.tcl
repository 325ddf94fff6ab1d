# Clock arrivals at every clock gate and at the registers below it, at the fast corner, run by hand:
#   STAGE_INPUT=DB STAGE_SDC=constraints/muskie_ote.func.sdc ARRIVALS_OUT=FILE \
#   openroad -exit -no_init -no_splash scripts/gate_arrivals.tcl
# Each line: gate, master, registers below it, buffer levels below it, arrival at its clock input
# and at its output, mean, least and greatest arrival at its registers, and its location.
set stage_corners fast
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]

proc registers_below {net depth} {
  global buffer_masters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[matches_any $buffer_masters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list [$inst getName] $depth]
    }
  }
  return $found
}

set out [open $::env(ARRIVALS_OUT) w]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![matches_any $clock_gate_masters $master]} continue
  set name [$inst getName]
  set arrivals {}
  set levels 0
  foreach entry [registers_below [[$inst findITerm GCLK] getNet] 0] {
    lassign $entry register depth
    set arrival [get_property [get_pins $register/CLK] arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
    set levels [expr {max($levels, $depth)}]
  }
  if {[llength $arrivals] == 0} continue
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [list $name $master [llength $arrivals] $levels \
    [get_property [get_pins $name/CLK] arrival_min_rise] [get_property [get_pins $name/GCLK] arrival_min_rise] \
    $mean [lindex $arrivals 0] [lindex $arrivals end] {*}[$inst getLocation]]
}
close $out
