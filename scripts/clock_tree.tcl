set corner $::env(CLOCK_TREE_CORNER)
set stage_corners [list $corner]
set threads [ord::thread_count]
source flow/setup.tcl
source flow/settings_route.tcl
# the route settings raise the thread count for their stages, and a measurement keeps its own
set_thread_count $threads

read_stage_input
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
} else {
  estimate_parasitics -placement
}

set report_file ""
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
  set report_file [open $::env(CLOCK_TREE_REPORT) w]
}
proc report {key value} {
  global report_file
  puts "$key $value"
  if {$report_file ne ""} {
    puts $report_file "$key $value"
  }
}
report corner $corner
report input $::env(STAGE_INPUT)

# limits
proc limit {variable name} {
  global $name
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {[info exists $name]} {
    return [set $name]
  }
  return ""
}
set insertion_limit [limit CLOCK_INSERTION_LIMIT clock_insertion_limit_$corner]
set spread_limit [limit CLOCK_BRANCH_SPREAD_LIMIT clock_branch_spread_limit]

# cell kinds
proc repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc register {inst} {
  global macro_master
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
    [$master getName] ne $macro_master}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk from the clock port
# Each entry holds a net, the repeaters and gates above it, the innermost gate, the net's driver and
# that driver's own driver.
set clock_net [[[block] findBTerm core_clk] getNet]
set stack [list [list $clock_net 0 0 "" core_clk ""]]
set sinks {}
set macro_sinks {}
set other_loads 0
while {[llength $stack]} {
  lassign [lindex $stack end] net levels gate_levels gate driver parent
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[repeater $master]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend stack [list $output [expr {$levels + 1}] $gate_levels $gate $name $driver]
      }
    } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend stack [list $output $levels [expr {$gate_levels + 1}] $name $name $driver]
      }
    } elseif {[$master getName] eq $macro_master} {
      lappend macro_sinks $name
    } elseif {[register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$gate ne ""} {
        set branch $gate
      } elseif {$parent ne ""} {
        set branch $parent
      } else {
        set branch $driver
      }
      dict set sinks $name [list $levels $gate_levels $branch]
    } else {
      incr other_loads
    }
  }
}

# tree structure
set problems {}
set registers 0
set off_tree 0
foreach inst [[block] getInsts] {
  if {![register $inst]} continue
  incr registers
  if {![dict exists $sinks [$inst getName]]} {
    incr off_tree
  }
}
set bare 0
dict for {name sink} $sinks {
  if {[lindex $sink 0] == 0} {
    incr bare
  }
}
report registers $registers
report registers_on_tree [dict size $sinks]
report registers_off_tree $off_tree
report registers_without_buffer $bare
report clock_loads_other $other_loads
if {$registers == 0} {
  lappend problems "no register in the database"
}
if {$off_tree > 0} {
  lappend problems "$off_tree register clock pins are not reached from core_clk through buffers and clock gates"
}
if {$bare > 0} {
  lappend problems "no clock tree, $bare register clock pins have no buffer between them and core_clk"
}

# arrivals
# These are late arrivals with the constraints' derates, as the macro branch stage reads them.
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}
proc percentile {sorted share} {
  set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc ps {value} {
  return [format %.1f $value]
}

set arrivals [dict create]
set unclocked 0
if {![llength $problems]} {
  dict for {name sink} $sinks {
    set value [arrival $name/CLK]
    if {$value eq ""} {
      incr unclocked
    } else {
      dict set arrivals $name $value
    }
  }
  report registers_without_arrival $unclocked
  if {$unclocked > 0} {
    lappend problems "$unclocked register clock pins have no arrival of core_clk"
  }
}

# insertion delay
set insertion ""
if {![llength $problems]} {
  set sorted [lsort -real [dict values $arrivals]]
  set insertion [percentile $sorted 0.95]
  report insertion_p5_ps [ps [percentile $sorted 0.05]]
  report insertion_p50_ps [ps [percentile $sorted 0.5]]
  report insertion_p95_ps [ps $insertion]
  report insertion_max_ps [ps [lindex $sorted end]]
  report insertion_min_ps [ps [lindex $sorted 0]]

  set deepest ""
  set latest ""
  dict for {name sink} $sinks {
    if {$deepest eq "" || [lindex $sink 0] > [lindex [dict get $sinks $deepest] 0]} {
      set deepest $name
    }
    if {$latest eq "" || [dict get $arrivals $name] > [dict get $arrivals $latest]} {
      set latest $name
    }
  }
  report buffer_levels_max [lindex [dict get $sinks $deepest] 0]
  report buffer_levels_max_register $deepest
  report buffer_levels_latest [lindex [dict get $sinks $latest] 0]
  report latest_register $latest
  report gate_levels_max [tcl::mathfunc::max {*}[lmap sink [dict values $sinks] {lindex $sink 1}]]
}

# branches
# Registers behind a clock gate form that gate's branch. Ungated registers are grouped by the driver
# of their leaf net's driver, which gathers the tree builder's leaf clusters by their common parent.
set spread ""
if {![llength $problems]} {
  set members [dict create]
  set first [dict create]
  dict for {name sink} $sinks {
    set branch [lindex $sink 2]
    dict lappend members $branch [dict get $arrivals $name]
    if {![dict exists $first $branch]} {
      dict set first $branch $name
    }
  }
  set branches {}
  set gated 0
  dict for {branch values} $members {
    set inst [[block] findInst $branch]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      incr gated
    }
    lappend branches [list $branch [mean $values] [llength $values] [dict get $first $branch]]
  }
  set branches [lsort -real -index 1 $branches]
  set spread [expr {[lindex $branches end 1] - [lindex $branches 0 1]}]
  report ungated_grouping leaf_driver_parent
  report branches [llength $branches]
  report branches_gated $gated
  report branches_ungated [expr {[llength $branches] - $gated}]
  report branch_spread_ps [ps $spread]
  set means [lmap branch $branches {lindex $branch 1}]
  report branch_mean_p5_ps [ps [percentile $means 0.05]]
  report branch_mean_p95_ps [ps [percentile $means 0.95]]
  set worst [expr {min(3, [llength $branches])}]
  for {set rank 1} {$rank <= $worst} {incr rank} {
    foreach side {early late} index [list [expr {$rank - 1}] end-[expr {$rank - 1}]] {
      lassign [lindex $branches $index] branch value count register
      report branch_${side}_${rank}_name $branch
      report branch_${side}_${rank}_ps [ps $value]
      report branch_${side}_${rank}_registers $count
      report branch_${side}_${rank}_register $register
    }
  }
}

# port registers
# A port register's D or Q reaches a block port directly or through one repeater. The clock and the
# asynchronous resets are left out, because their registers have no port budget.
set port_depth 1
proc port_side {net pins direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[register $inst] && [[$iterm getMTerm] getName] in $pins} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [repeater [$inst getMaster]] &&
        (($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction ne "INPUT" && [$iterm isOutputSignal]))} {
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next getNet] ne $net && ([$next isInputSignal] || [$next isOutputSignal])} {
          lappend found {*}[port_side [$next getNet] $pins $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set port_registers {}
set missing {}
if {![llength $problems]} {
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $async_inputs} continue
    set direction [$bterm getIoType]
    set pins [expr {$direction eq "INPUT" ? "D" : "Q QN"}]
    lappend port_registers {*}[port_side $net $pins $direction $port_depth]
  }
  set port_registers [lsort -unique $port_registers]
  report port_registers [llength $port_registers]
  if {[llength $port_registers]} {
    set sorted [lsort -real [lmap name $port_registers {dict get $arrivals $name}]]
    report port_arrival_min_ps [ps [lindex $sorted 0]]
    report port_arrival_p5_ps [ps [percentile $sorted 0.05]]
    report port_arrival_p95_ps [ps [percentile $sorted 0.95]]
    report port_arrival_max_ps [ps [lindex $sorted end]]
    report port_spread_ps [ps [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  } else {
    lappend missing "no register reaches a port through one buffer or less"
  }
}

# early macro branch
if {![llength $problems]} {
  set macro_arrivals {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      set value [arrival [$inst getName]/$macro_clock_pin]
      if {$value ne ""} {
        lappend macro_arrivals $value
      }
    }
  }
  set unit_arrivals {}
  dict for {name value} $arrivals {
    if {[matches_any $macro_units $name] && ![string match *macro* $name]} {
      lappend unit_arrivals $value
    }
  }
  report macro_pins [llength $macro_sinks]
  report macro_pins_with_arrival [llength $macro_arrivals]
  report macro_unit_registers [llength $unit_arrivals]
  if {[llength $macro_arrivals] && [llength $unit_arrivals]} {
    set macro_mean [mean $macro_arrivals]
    set unit_mean [mean $unit_arrivals]
    report macro_arrival_mean_ps [ps $macro_mean]
    report macro_arrival_min_ps [ps [tcl::mathfunc::min {*}$macro_arrivals]]
    report macro_arrival_max_ps [ps [tcl::mathfunc::max {*}$macro_arrivals]]
    report macro_unit_arrival_mean_ps [ps $unit_mean]
    report macro_offset_ps [ps [expr {$unit_mean - $macro_mean}]]
  } else {
    lappend missing "no macro clock pin or unit register has an arrival"
  }
}

# verdicts
set failed 0
proc verdict {state name detail} {
  global report_file failed
  puts "$state $name: $detail"
  if {$report_file ne ""} {
    puts $report_file "$state $name: $detail"
  }
  if {$state eq "FAIL"} {
    set failed 1
  }
}
proc judge {name figure limit text} {
  global problems corner
  if {[llength $problems]} {
    verdict FAIL $name "cannot be computed at the $corner corner, [join $problems {, and }]"
  } elseif {$limit eq ""} {
    verdict N/A $name "$text [ps $figure] ps at the $corner corner, which has no limit"
  } elseif {![string is double -strict $limit]} {
    verdict FAIL $name "limit '$limit' is not a number"
  } elseif {$figure > $limit} {
    verdict FAIL $name "$text [ps $figure] ps at the $corner corner, over $limit ps"
  } else {
    verdict PASS $name "$text [ps $figure] ps at the $corner corner, within $limit ps"
  }
}
report insertion_limit_ps [expr {$insertion_limit eq "" ? "none" : $insertion_limit}]
report branch_spread_limit_ps [expr {$spread_limit eq "" ? "none" : $spread_limit}]
judge clock_insertion $insertion $insertion_limit "95th percentile"
judge clock_branch_spread $spread $spread_limit "branch spread"
foreach item $missing {
  verdict FAIL clock_tree "$item at the $corner corner"
}
if {$report_file ne ""} {
  close $report_file
}
exit $failed
