# branch balance (trial X2 of the sixth route pass; not part of the flow)
# Sourced at the start of flow/macro_branch.tcl, after its estimate_parasitics, with these settings:
#   set balance_buffer BUFx4_ASAP7_75t_L
#   set balance_percentile 0.75
#   set balance_tolerance 8
#   set balance_rounds 6
# The tree builder treats every clock gate as a sink of its own tree and leaves their inputs spread
# over 75 ps at the fast corner (283 to 358 ps, 5th to 95th percentile), although the trees below
# most gates take the same 27 to 30 ps, so the registers spread from 332 to 400 ps. Here each
# branch is timed as a group: a clock gate with the registers below it, or the registers that one
# net of the free tree clocks directly. A group whose registers' mean arrival lies more than the
# tolerance below the target (a percentile of all groups' means, taken once) gets a clock buffer
# ahead of it, round by round. Buffers go ahead of the gate's clock input, or drive the group's
# register clock pins alone, so that no other branch moves. The session loads the fast corner
# alone, as sign-off times hold.

proc balance_is_register {iterm} {
  global clock_gate_masters
  if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  return [expr {![matches_any $clock_gate_masters [[[$iterm getInst] getMaster] getName]]}]
}

# register clock pins below a net, through buffers
proc balance_registers_below {net} {
  global buffer_masters
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[matches_any $buffer_masters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[balance_registers_below [$output getNet]]
        }
      }
    } elseif {[balance_is_register $iterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc balance_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc balance_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [balance_pin $iterm] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# groups: {kind load_iterms register_iterms}
# A clock gate is one group, moved at its clock input. Registers on a net of the free tree form one
# group, moved by a buffer that drives them alone. Nets below a clock gate belong to the gate.
proc balance_groups {} {
  global clock_gate_masters buffer_masters macro_master
  set below_gates [dict create]
  set groups {}
  foreach inst [[block] getInsts] {
    if {![matches_any $clock_gate_masters [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set registers [balance_registers_below [$output getNet]]
    if {[llength $registers] == 0} continue
    lappend groups [list gate [list [$inst findITerm CLK]] $registers]
    # every net under the gate
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      dict set below_gates [$net getName] 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [matches_any $buffer_masters [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $below_gates [$net getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [balance_is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      lappend groups [list leaf $registers $registers]
    }
  }
  return $groups
}

proc balance_target {means} {
  global balance_percentile
  set sorted [lsort -real $means]
  return [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
}

set balance_groups [balance_groups]
set balance_added 0
for {set round 0} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  set measured {}
  foreach group $balance_groups {
    set mean [balance_mean [lindex $group 2]]
    if {$mean eq ""} continue
    lappend means $mean
    lappend measured [list {*}$group $mean]
  }
  # The target is set once: buffers that overshoot it would otherwise raise the percentile round by
  # round.
  if {$round == 0} {
    set target [balance_target $means]
  }
  set sorted [lsort -real $means]
  set count [llength $sorted]
  set early 0
  foreach entry $measured {
    if {[lindex $entry 3] < $target - $balance_tolerance} {
      incr early
    }
  }
  puts [format "clock balance: round %d, %d groups, mean arrivals %.1f / %.1f / %.1f ps (5th / 50th / 95th), target %.1f ps, %d early" \
    $round $count [lindex $sorted [expr {int(0.05 * ($count - 1))}]] [lindex $sorted [expr {int(0.5 * ($count - 1))}]] \
    [lindex $sorted [expr {int(0.95 * ($count - 1))}]] $target $early]
  if {$round == $balance_rounds || $early == 0} break
  set new_groups {}
  foreach entry $measured {
    lassign $entry kind loads registers mean
    if {$mean < $target - $balance_tolerance} {
      set pins [lmap iterm $loads {balance_pin $iterm}]
      set name clock_balance_${round}_$balance_added
      insert_buffer -buffer_cell $balance_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net
      # the new buffer drives the group now; it is the next round's load, so that its chain grows
      # at the front
      set net [[lindex $loads 0] getNet]
      $net setSigType CLOCK
      set buffer [[$net getFirstOutput] getInst]
      set loads [list [$buffer findITerm A]]
      incr balance_added
      if {$kind eq "leaf"} {
        set kind gate
      }
    }
    lappend new_groups [list $kind $loads $registers]
  }
  set balance_groups $new_groups
  detailed_placement
}
puts "clock balance: $balance_added buffers"
