source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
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

# The branch hangs from the clock pin until the next stage sizes its offset in a session of the
# fast corner alone.
global_connect
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
write_db $::env(STAGE_OUTPUT)
