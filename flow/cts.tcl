source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# macro clock pins off the register tree
# The macros are clocked from an early branch of their own, so they leave the tree builder's
# balancing. Their pins are joined again below, once the register tree is built.
set macro_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# cfg_clk off the tree builder
# With cfg_clk defined on the divider gate's output, the tree builder takes the gate for a sink of
# core_clk and balanced it with 31 delay buffers in series (cfg_clk registers 700 ps after the
# core_clk ones). Without the definition it treats the gate like any other clock gate and
# balances the registers behind it with the rest. The repair stages read the constraints again.
delete_generated_clock [get_clocks cfg_clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
repair_clock_nets -max_wire_length $clock_wire_limit

proc new_buffer {master name input_net x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create [block] ${name}_clock]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# early macro branch
# A root buffer above the middle of the row feeds two buffers at its quarter points, and each
# of those a buffer above the channel of five macro pairs.
set pairs [dict create]
foreach pin $macro_pins {
  set inst [$pin getInst]
  set box [$inst getBBox]
  # the pin edges face the channel, which lies east of a mirrored macro
  if {[$inst getOrient] eq "MY"} {
    set channel [$box xMax]
  } else {
    set channel [$box xMin]
  }
  dict lappend pairs $channel $pin
}
set channels [lsort -integer [dict keys $pairs]]
set row_top [[[[lindex $macro_pins 0] getInst] getBBox] yMax]
set pair_y [expr {$row_top + [um [expr {2 * $row_height}]]}]
set half_y [expr {$row_top + [um [expr {6 * $row_height}]]}]
set root_y [expr {$row_top + [um [expr {10 * $row_height}]]}]
set middle [expr {([lindex $channels 0] + [lindex $channels end]) / 2}]
set clock_net [[[block] findBTerm core_clk] getNet]
set trunk [new_buffer $macro_clock_buffer macro_clock_root $clock_net $middle $root_y]

set half_size [expr {([llength $channels] + 1) / 2}]
set halves [list [lrange $channels 0 [expr {$half_size - 1}]] [lrange $channels $half_size end]]
set index 0
foreach half $halves side {0 1} {
  set x [expr {([lindex $half 0] + [lindex $half end]) / 2}]
  set half_net [new_buffer $macro_half_buffer macro_clock_half_$side $trunk $x $half_y]
  foreach channel $half {
    set leaf [new_buffer $macro_pair_buffer macro_clock_pair_$index $half_net [expr {$channel - [um 1]}] $pair_y]
    foreach pin [dict get $pairs $channel] {
      $pin connect $leaf
    }
    incr index
  }
}
puts "cts: $index macro pair buffers"

# tap of the branch
# The branch is hung from the point of the register tree whose arrival, plus the branch's own
# delay, puts the macros the offset ahead of the registers beside them. Only buffers ahead of
# every clock gate qualify.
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set unit_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[matches_any $macro_units $name] && ![string match *macro* $name]} {
    lappend unit_clock_pins $pin
  }
}
set register_arrival [mean_arrival $unit_clock_pins]
set macro_sta_pins [lmap pin $macro_pins {get_pins [[$pin getInst] getName]/$macro_clock_pin}]
set root_input [get_pins macro_clock_root/A]
set taps {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] && [regexp {_core_clk(_regs)?$} $name]} {
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $middle) + abs([lindex $location 1] - $root_y)}]
    if {$distance <= [um $macro_tap_distance]} {
      lappend taps [get_pins $name/Y]
    }
  }
}
puts "cts: [llength $taps] tree buffers within $macro_tap_distance um of the branch root"

proc hang_branch {tap_net} {
  set root [[block] findInst macro_clock_root]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  estimate_parasitics -placement
}

# Each round measures the offset and moves the tap by the error. The best tap measured is kept.
set tap_net $clock_net
set best_tap $clock_net
set best_error ""
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
  set macro_arrival [mean_arrival $macro_sta_pins]
  set offset [expr {$register_arrival - $macro_arrival}]
  set error [expr {abs($offset - $macro_offset)}]
  puts [format "cts: round %d, tap %s, registers %.1f ps, macros %.1f ps, offset %.1f ps" \
    $round [$tap_net getName] $register_arrival $macro_arrival $offset]
  if {$best_error eq "" || $error < $best_error} {
    set best_tap $tap_net
    set best_error $error
  }
  if {$error <= $macro_offset_tolerance} break

  set branch_delay [expr {$macro_arrival - [pin_arrival $root_input]}]
  set target [expr {$register_arrival - $macro_offset - $branch_delay}]
  set candidate ""
  foreach tap $taps {
    set distance [expr {abs([pin_arrival $tap] - $target)}]
    if {$candidate eq "" || $distance < $candidate_distance} {
      set candidate $tap
      set candidate_distance $distance
    }
  }
  set tap_net [[[[block] findInst [get_full_name [get_cells -of_objects $candidate]]] findITerm Y] getNet]
  hang_branch $tap_net
}
if {$tap_net ne $best_tap} {
  hang_branch $best_tap
}
puts [format "cts: branch hung from %s, %.1f ps from the offset" [$best_tap getName] $best_error]
global_connect

# the branch's own long wires get repeaters
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_limit
detailed_placement
check_placement

estimate_parasitics -placement
foreach pin $macro_sta_pins {
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [pin_arrival $pin]]
}
report_clock_skew
report_worst_slack -max
write_db $::env(STAGE_OUTPUT)
