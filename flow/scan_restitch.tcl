# scan chains by leaf clock net
# Chains stitched by location at placement pass from one branch of the tree to another at almost
# every link, and after the tree 40,741 of their links were below the hold margin. Here each chain
# is stitched again from whole groups of flops that share a leaf clock net, so that a link crosses
# branches only where a group ends. Chains keep their scan ports, their count of flops to within
# one group, and their path east through the south half of their band and back west.

proc is_buffer {inst} {
  global buffer_masters
  return [matches_any $buffer_masters [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# driver of a net, back through buffers and inverters: an instance or a port name
proc source_of {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

set flops {}
foreach inst [[block] getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# synchronizers: each second stage follows its own first stage
set first_stages [dict create]
set second_stage_of [dict create]
foreach flop $flops {
  set source [source_of [[$flop findITerm D] getNet]]
  if {[lsearch -exact $async_inputs $source] >= 0} {
    dict set first_stages $flop $source
  }
}
foreach flop $flops {
  set source [source_of [[$flop findITerm D] getNet]]
  if {[dict exists $first_stages $source]} {
    if {[dict exists $second_stage_of $source]} {
      error "scan: [$source getName] feeds more than one flop"
    }
    dict set second_stage_of $source $flop
  }
}
if {[dict size $second_stage_of] != [dict size $first_stages]} {
  error "scan: [dict size $first_stages] first stages but [dict size $second_stage_of] second stages"
}
set second_stages [dict values $second_stage_of]

# groups by leaf clock net, at their centres
set groups [dict create]
foreach flop $flops {
  if {[lsearch -exact $second_stages $flop] >= 0} continue
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set centres {}
dict for {name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set centres [lsort -integer -index 2 [lsort -integer -index 1 $centres]]

# bands of whole groups, south to north
set total [expr {[llength $flops] - [llength $second_stages]}]
set chains {}
set band {}
set placed 0
foreach centre $centres {
  lappend band $centre
  incr placed [lindex $centre 3]
  if {[llength $chains] < $scan_chains - 1 && $placed >= ([llength $chains] + 1) * $total / $scan_chains} {
    lappend chains $band
    set band {}
  }
}
lappend chains $band
if {[llength $chains] != $scan_chains} {
  error "scan: [llength $chains] bands for $scan_chains chains"
}

# Within a group the chain goes each time to the nearest flop not yet taken, starting from the
# last flop of the group before. Sorted by x alone, a group's links zigzagged across its height and
# added 15% to the design's wire length.
proc group_tour {members x y} {
  set left [lmap flop $members {list $flop {*}[$flop getLocation]}]
  set tour {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend tour $flop
    set left [lreplace $left $best $best]
  }
  return [list $tour $x $y]
}

proc ordered_flops {band} {
  global groups second_stage_of
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set x [[[block] getCoreArea] xMin]
  set y [lindex $band 0 2]
  set order {}
  foreach centre [concat $east $west] {
    lassign [group_tour [dict get $groups [lindex $centre 0]] $x $y] tour x y
    lappend order {*}$tour
  }
  set chain {}
  foreach flop $order {
    lappend chain $flop
    if {[dict exists $second_stage_of $flop]} {
      lappend chain [dict get $second_stage_of $flop]
    }
  }
  return $chain
}

# old links
# Every scan input is taken off its net, and buffers left without loads go, with their nets. A
# port buffer stays.
set loose {}
foreach flop $flops {
  set si [$flop findITerm SI]
  set net [$si getNet]
  $si disconnect
  if {$net ne "NULL"} {
    lappend loose [$net getName]
  }
}
set removed_buffers 0
while {[llength $loose] > 0} {
  set net [[block] findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  if {[llength [loads_of $net]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![is_buffer $inst]} continue
    set input_net [[input_of $inst] getNet]
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    incr removed_buffers
    if {$input_net ne "NULL"} {
      lappend loose [$input_net getName]
    }
  }
  odb::dbNet_destroy $net
}
puts "scan: $removed_buffers buffers of the old links removed"

# the net that a port reaches through its port buffer
proc port_net {bterm} {
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# new links
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [ordered_flops [lindex $chains $chain]]
  set net [port_net [[block] findBTerm "$scan_in_port\[$chain\]"]]
  set length 0
  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      lassign [$previous getLocation] previous_x previous_y
      lassign [$flop getLocation] x y
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $flop
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # the scan output's port buffer, or the port itself, takes the last flop's output
  set scan_out [[block] findBTerm "$scan_out_port\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer_input [input_of [$driver getInst]]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  puts [format "scan: chain %d, %d flops, links %.0f um" $chain [llength $members] [to_um $length]]
}
