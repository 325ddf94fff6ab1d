source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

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

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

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
# core_clk and balanced it with 31 delay buffers in series. The repair stages read the
# constraints again.
delete_generated_clock [get_clocks cfg_clk]

# clock gates off the tree builder
# The tree is built for the registers alone, gated or not, and every gate is put back afterwards
# beside the leaf buffers that took its registers. The tree builder otherwise grows a tree of its
# own for the gates and balances the two with delay buffers (294 on trial X9, ten on its deepest
# path). The divider gate stays with its registers and nested gates, since cfg_clk is defined on
# its output.
set clock_net [[[block] findBTerm core_clk] getNet]
set gated [dict create]
set held_gates {}
foreach iterm [input_loads $clock_net] {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} continue
  $iterm disconnect
  if {[matches_any $clock_held_gates [$inst getName]]} {
    lappend held_gates $inst
    continue
  }
  set registers {}
  foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
    if {[is_clock_gate [$load getInst]]} continue
    lappend registers $load
    $load disconnect
    $load connect $clock_net
  }
  dict set gated [$inst getName] $registers
}
puts "cts: [dict size $gated] clock gates and [llength $held_gates] held gate taken off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args

# pin buffer
# The port's driver is weak. Without this buffer the first repeater, 75 um east, switched 77 ps
# after the port at the slow corner.
set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
set loads [input_loads $clock_net]
set trunk_net [new_buffer $clock_pin_buffer core_clk_pin $clock_net [expr {[$pin_box xMax] + [um 1.0]}] [$pin_box yMin]]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_limit

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc parent_net {net} {
  set inst [driver $net]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
    return $net
  }
  return [[$inst findITerm A] getNet]
}

# The fence pool's gates are held in their slots, so a resized gate is freed for legalization
# and held again afterwards.
set held_in_place {}
proc resize_gate {inst fanout} {
  global clock_gate_sizes held_in_place
  foreach {limit master} $clock_gate_sizes {
    if {$fanout <= $limit} break
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED}} {
    lappend held_in_place $inst $status
    $inst setPlacementStatus PLACED
  }
}

# the net that feeds most of the given registers' leaf buffers
proc largest_parent {registers} {
  set counts [dict create]
  foreach register $registers {
    dict incr counts [[parent_net [$register getNet]] getName]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# clock gates beside the leaf buffers
# Each gate takes its clock from the net that feeds the leaf buffers of its registers and drives
# them directly, so a gated register sees a gate where a free one sees a leaf buffer. A gate whose
# registers spread further than a leaf cluster is cloned for each such net, because gates spread
# over 260 um otherwise need trees of their own. A group larger than a gate can drive is split by
# leaf. A compact gate stays whole, or is cut into runs by position where it has more registers
# than a gate drives: split by leaf, the 52 registers of a fence pool row, 26 um across, took 3.4
# gates on average on trial X20.
set clones 0
set leaf_nets [dict create]
dict for {name registers} $gated {
  set gate [[block] findInst $name]
  set groups [dict create]
  foreach register $registers {
    set leaf [$register getNet]
    dict set leaf_nets [$leaf getName] $leaf
    dict lappend groups [[parent_net $leaf] getName] $register
  }
  set xs [lmap register $registers {lindex [[$register getInst] getLocation] 0}]
  set ys [lmap register $registers {lindex [[$register getInst] getLocation] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set split {}
  if {$span <= [um $clock_gate_span]} {
    # runs of equal size in order of rows, south to north, and of x along a row
    set ordered [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 [lmap register $registers {
      list $register {*}[[$register getInst] getLocation]
    }]]] {lindex $entry 0}]
    set count [llength $ordered]
    set runs [expr {($count + $clock_gate_fanout - 1) / $clock_gate_fanout}]
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $ordered [expr {$run * $count / $runs}] [expr {($run + 1) * $count / $runs - 1}]]
      lappend split [largest_parent $members] $members
    }
  } else {
    dict for {parent members} $groups {
      if {[llength $members] <= $clock_gate_fanout} {
        lappend split $parent $members
        continue
      }
      set by_leaf [dict create]
      foreach register $members {
        dict lappend by_leaf [[$register getNet] getName] $register
      }
      dict for {leaf part} $by_leaf {
        lappend split $parent $part
      }
    }
  }

  # the gate itself serves the group nearest to it
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance ""
  set index 0
  foreach {parent members} $split {
    lassign [centre $members] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }

  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach {parent members} $split {
    if {$index == $nearest} {
      set inst $gate
      set output [[$gate findITerm GCLK] getNet]
      if {[$gate getPlacementStatus] eq "PLACED"} {
        $gate setLocation {*}[centre $members]
      }
    } else {
      set inst [odb::dbInst_create [block] [$gate getMaster] ${name}_clone_$clones]
      set output [odb::dbNet_create [block] ${name}_clone_${clones}_clock]
      $output setSigType CLOCK
      [$inst findITerm ENA] connect $enable
      [$inst findITerm SE] connect $test_enable
      [$inst findITerm GCLK] connect $output
      lassign [centre $members] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr clones
    }
    resize_gate $inst [llength $members]
    foreach register $members {
      $register disconnect
      $register connect $output
    }
    [$inst findITerm CLK] connect [[block] findNet $parent]
    incr index
  }
}
puts "cts: [dict size $gated] clock gates put back beside their leaf buffers, $clones clones"

# leaf buffers left without registers
set removed 0
dict for {name leaf} $leaf_nets {
  if {[llength [input_loads $leaf]] > 0} continue
  set inst [driver $leaf]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $leaf
  incr removed
}
puts "cts: $removed empty leaf buffers removed"

# crowded leaf parents
# The gates crowd the nets that feed the leaf buffers, so a net over the fanout of the tree's
# own leaf parents is split among copies of its driver, by position from west to east.
set parents [dict create]
foreach inst [[block] getInsts] {
  if {[is_clock_gate $inst] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    dict set parents [$net getName] $net
  }
}
set copies 0
dict for {name net} $parents {
  set loads [input_loads $net]
  set count [llength $loads]
  if {$count <= $clock_parent_fanout} continue
  set source [driver $net]
  if {$source eq "NULL" || [$source findITerm A] eq "NULL"} continue
  set input [[$source findITerm A] getNet]
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set parts [expr {($count + $clock_parent_fanout - 1) / $clock_parent_fanout}]
  set size [expr {($count + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set members [lmap entry [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $entry 0}]
    set output [new_buffer [[$source getMaster] getName] clock_split_$copies $input {*}[centre $members]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    incr copies
  }
}
puts "cts: $copies copies of leaf parents"

# held gates
# The divider gate drives registers and further gates, so it hangs two levels above the leaf
# buffers nearest to it, and its own registers take a leaf buffer, like those behind the gates.
foreach gate $held_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set nearest_distance ""
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect [parent_net [parent_net [[$nearest findITerm A] getNet]]]
  set output [[$gate findITerm GCLK] getNet]
  set registers [lmap load [input_loads $output] {
    if {[is_clock_gate [$load getInst]]} continue
    set load
  }]
  set leaf [new_buffer $clock_leaf_buffer [$gate getName]_leaf $output {*}[centre $registers]]
  foreach register $registers {
    $register disconnect
    $register connect $leaf
  }
  resize_gate $gate [llength [input_loads $output]]

  # The nested gates move to their registers. On trial X11 one of them stood 64 um from its
  # farthest register, which it clocked at 126 ps of slew at TT.
  foreach load [input_loads $output] {
    set inst [$load getInst]
    if {[is_clock_gate $inst]} {
      set nested [input_loads [[$inst findITerm GCLK] getNet]]
      if {[$inst getPlacementStatus] eq "PLACED" && [llength $nested] > 0} {
        $inst setLocation {*}[centre $nested]
      }
      resize_gate $inst [llength $nested]
    }
  }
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
set tree_root [[block] findInst clkbuf_0_core_clk]
set trunk [new_buffer $macro_clock_buffer macro_clock_root [[$tree_root findITerm Y] getNet] $middle $root_y]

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

# The branch hangs from the tree's root until the next stage sizes its offset at both corners.
global_connect
detailed_placement -max_displacement $cts_displacement
foreach {inst status} $held_in_place {
  $inst setPlacementStatus $status
}
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
write_db $::env(STAGE_OUTPUT)
