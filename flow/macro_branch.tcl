# The offset is sized at the fast corner alone, in a session of its own, because the tree stage's
# own reading was up to 90 ps more than a fresh session read on the same database.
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
puts "macro branch: [llength $taps] taps within $macro_tap_distance um of the branch root"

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

# Each round measures the offset and moves the tap by the error. The best tap measured is kept.
# The registers are timed again each round, because the branch's wire on the clock pin's net
# slowed the whole tree by 56 ps.
set tap_net [[$root findITerm A] getNet]
set best_tap $tap_net
set best_error ""
set tried {}
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
  set register_arrival [mean_arrival $register_pins]
  set macro_arrival [mean_arrival $macro_pins]
  set offset [expr {$register_arrival - $macro_arrival}]
  set error [expr {abs($offset - $macro_fast_offset)}]
  puts [format "macro branch: round %d, tap %s, registers %.1f ps, macros %.1f ps, offset %.1f ps" \
    $round [$tap_net getName] $register_arrival $macro_arrival $offset]
  if {$best_error eq "" || $error < $best_error} {
    set best_tap $tap_net
    set best_error $error
  }
  if {$error <= $macro_fast_tolerance} break

  set branch_delay [expr {$macro_arrival - [pin_arrival $root_input]}]
  set target [expr {$register_arrival - $macro_fast_offset - $branch_delay}]
  set candidate ""
  lappend tried $tap_net
  foreach tap $taps {
    if {[lsearch -exact $tried $tap] >= 0} continue
    set distance [expr {abs([net_arrival $tap] - $target)}]
    if {$candidate eq "" || $distance < $candidate_distance} {
      set candidate $tap
      set candidate_distance $distance
    }
  }
  set tap_net $candidate
  hang_branch $tap_net
}
if {$tap_net ne $best_tap} {
  hang_branch $best_tap
}
puts [format "macro branch: hung from %s, %.1f ps from the offset" [$best_tap getName] $best_error]

# The wire from the tap takes no repeaters, which added 17 ps to the branch after the offset was
# measured. It is 150 um long at most.
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_macro_offset "macro branch"
write_db $::env(STAGE_OUTPUT)
