# The offset is budgeted at the fast and at the slow corner, each read in a session of that corner
# alone, because the tree stage's own reading was up to 90 ps more than a fresh session read on the
# same database. This session times the fast corner and hangs the branch. For each tap it runs the
# same script at the slow corner on a copy of the database, with MACRO_BRANCH_MEASURE naming the
# file for its arrivals.
set measure_only [info exists ::env(MACRO_BRANCH_MEASURE)]
if {$measure_only} {
  set stage_corners slow
} else {
  set stage_corners fast
}
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# registers of the units beside the row, and the macros
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[matches_any $macro_units $name] && ![string match *macro* $name] &&
      ![matches_any $clock_gate_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_pins [get_pins [$inst getName]/$macro_clock_pin]
  }
}
set root [[block] findInst macro_clock_root]
set root_input [get_pins macro_clock_root/A]
lassign [$root getLocation] root_x root_y

# taps ahead of every clock gate, near the branch root
# The repeaters between the clock pin and the tree's first buffer count too, because the earliest
# tree buffer alone left the offset at 52 ps.
proc near_root {inst} {
  global root_x root_y macro_tap_distance
  lassign [$inst getLocation] x y
  return [expr {abs($x - $root_x) + abs($y - $root_y) <= [um $macro_tap_distance]}]
}
set clock_net [[[block] findBTerm core_clk] getNet]
set taps [list $clock_net]
set net $clock_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [matches_any $buffer_masters [[$inst getMaster] getName]] &&
        ![string match clkbuf_* [$inst getName]] && $inst ne $root} {
      set next [[$inst findITerm Y] getNet]
      if {[near_root $inst]} {
        lappend taps $next
      }
    }
  }
  if {$next eq ""} break
  set net $next
}
foreach inst [[block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [regexp {_core_clk(_regs)?$} [$inst getName]] &&
      [near_root $inst]} {
    lappend taps [[$inst findITerm Y] getNet]
  }
}

proc net_arrival {net} {
  if {[$net getName] eq "core_clk"} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
}

# arrivals of this corner: registers, macros, the branch's input and every tap
proc measure {} {
  global register_pins macro_pins root_input taps
  set arrivals [dict create registers [mean_arrival $register_pins] macros [mean_arrival $macro_pins] \
    root [pin_arrival $root_input]]
  foreach tap $taps {
    dict set arrivals tap [$tap getName] [net_arrival $tap]
  }
  return $arrivals
}

if {$measure_only} {
  set channel [open $::env(MACRO_BRANCH_MEASURE) w]
  puts $channel [measure]
  close $channel
  exit
}
puts "macro branch: [llength $taps] taps within $macro_tap_distance um of the branch root"

proc measure_slow {} {
  set copy [file rootname $::env(STAGE_OUTPUT)].measure.odb
  set report [file rootname $::env(STAGE_OUTPUT)].measure.slow
  write_db $copy
  exec env STAGE_INPUT=$copy MACRO_BRANCH_MEASURE=$report openroad -exit -no_init -no_splash \
    [info script] >$report.log 2>@1
  set channel [open $report]
  set arrivals [read $channel]
  close $channel
  file delete $copy
  return $arrivals
}

proc hang_branch {tap_net} {
  global root
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  estimate_parasitics -placement
}

# how far a pair of offsets lies outside the budget, in ps
proc budget_miss {fast slow} {
  global macro_fast_min macro_slow_max
  return [expr {max(0.0, $macro_fast_min - $fast) + max(0.0, $slow - $macro_slow_max)}]
}

# Each round measures both corners, and then predicts each untried tap's offsets from its arrival
# and the branch's own delay at each corner. The branch wire on a tap's net slows the registers
# below it, so every tap is measured again once it is hung, and the best tap measured is kept.
set tap_net [[$root findITerm A] getNet]
set best_tap $tap_net
set best_miss ""
set tried {}
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
  set fast [measure]
  set slow [measure_slow]
  set offsets {}
  foreach corner {fast slow} {
    set arrivals [set $corner]
    lappend offsets [expr {[dict get $arrivals registers] - [dict get $arrivals macros]}]
  }
  set miss [budget_miss {*}$offsets]
  puts [format "macro branch: round %d, tap %s, offset %.1f ps fast, %.1f ps slow" \
    $round [$tap_net getName] {*}$offsets]
  if {$best_miss eq "" || $miss < $best_miss} {
    set best_tap $tap_net
    set best_miss $miss
  }
  if {$miss == 0.0} break

  lappend tried [$tap_net getName]
  set candidate ""
  foreach tap $taps {
    set name [$tap getName]
    if {[lsearch -exact $tried $name] >= 0} continue
    set predicted {}
    foreach corner {fast slow} {
      set arrivals [set $corner]
      set branch_delay [expr {[dict get $arrivals macros] - [dict get $arrivals root]}]
      lappend predicted [expr {[dict get $arrivals registers] - [dict get $arrivals tap $name] - $branch_delay}]
    }
    set score [list [budget_miss {*}$predicted] [lindex $predicted 1]]
    if {$candidate eq "" || [lindex $score 0] < [lindex $candidate_score 0] ||
        ([lindex $score 0] == [lindex $candidate_score 0] && [lindex $score 1] < [lindex $candidate_score 1])} {
      set candidate $tap
      set candidate_score $score
    }
  }
  if {$candidate eq ""} break
  set tap_net $candidate
  hang_branch $tap_net
}
if {$tap_net ne $best_tap} {
  hang_branch $best_tap
}
puts [format "macro branch: hung from %s, %.1f ps outside the budget" [$best_tap getName] $best_miss]

# trim
# The taps come in steps of about 28 ps at the fast corner, so a lead still outside its budget is
# trimmed by a weaker root buffer, which delays the branch at both corners.
set best_master [$root getMaster]
foreach name $macro_trim_buffers {
  if {$best_miss == 0.0} break
  $root swapMaster [[ord::get_db] findMaster $name]
  estimate_parasitics -placement
  set fast [measure]
  set slow [measure_slow]
  set offsets {}
  foreach corner {fast slow} {
    set arrivals [set $corner]
    lappend offsets [expr {[dict get $arrivals registers] - [dict get $arrivals macros]}]
  }
  set miss [budget_miss {*}$offsets]
  puts [format "macro branch: root %s, offset %.1f ps fast, %.1f ps slow" $name {*}$offsets]
  if {$miss < $best_miss} {
    set best_master [$root getMaster]
    set best_miss $miss
  }
}
if {[$root getMaster] ne $best_master} {
  $root swapMaster $best_master
  estimate_parasitics -placement
}
puts [format "macro branch: root %s, %.1f ps outside the budget" [$best_master getName] $best_miss]

# The wire from the tap takes no repeaters, which added 17 ps to the branch after the offset was
# measured. It is 150 um long at most.
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_macro_offset "macro branch"
write_db $::env(STAGE_OUTPUT)
