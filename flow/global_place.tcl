source flow/setup.tcl
read_stage_input
set_flow_padding
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use

# Timing-driven mode reweights the critical nets once, at half overflow, because each reweight runs
# a virtual repair of the whole design. The landing check places without it (PLACE_WITHOUT_TIMING),
# since it judges constraints and the floorplan rather than slack, and the reweight takes two
# thirds of the stage's time.
set timing_args {-timing_driven -timing_driven_net_reweight_overflow {50} -keep_resize_below_overflow 0}
if {[info exists ::env(PLACE_WITHOUT_TIMING)]} {
  set timing_args {}
}
global_placement -density $place_density -bin_grid_count $place_bins -routability_driven {*}$timing_args \
  -pad_left $cell_padding -pad_right $cell_padding

proc fed_flops {net} {
  global scan_flops
  set flops {}
  foreach iterm [loads_through_buffers $net] {
    if {[string match $scan_flops [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# scan chains by location
# The flops are split into bands of equal count from south to north. Each chain runs east
# through the lower half of its band and back west through the upper half, so that it starts
# and ends beside its scan pins on the west edge.
set flops {}
foreach inst [[block] getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [lmap entry [concat $east $west] {lindex $entry 0}]
}

# synchronizers
# A first stage is followed by its own second stage, so that it drives no other flop and no
# chain ends on it.
foreach port $async_inputs {
  foreach first_stage [fed_flops [[[block] findBTerm $port] getNet]] {
    set second_stage [fed_flops [[$first_stage findITerm QN] getNet]]
    if {[llength $second_stage] != 1} {
      error "scan: [$first_stage getName] feeds [llength $second_stage] flops"
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set members [lsearch -all -inline -not -exact [lindex $chains $chain] $second_stage]
      set position [lsearch -exact $members $first_stage]
      if {$position >= 0} {
        set members [linsert $members [expr {$position + 1}] $second_stage]
      }
      lset chains $chain $members
    }
    puts "scan: [$first_stage getName] is followed by [$second_stage getName]"
  }
}

# stitching
set tie_masters {TIELO* TIEHI*}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [[block] findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The scan outputs are tied low in the rtl, through a buffer or straight from a tie cell.
  set scan_out [[block] findBTerm "$scan_out_port\[$chain\]"]
  set driver [[[$scan_out getNet] getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[matches_any $tie_masters $driver_master]} {
    $scan_out disconnect
    $scan_out connect $net
  } elseif {[matches_any $buffer_masters $driver_master]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  } else {
    error "scan: [$scan_out getName] is driven by [$driver getName]"
  }
  puts "scan: chain $chain, [llength [lindex $chains $chain]] flops"
}

# spare cells
# Inputs are tied low and the cells kept from repair. No spare flop is added, because a flop
# that the tree builder may not touch stops it.
set sites [dict create]
foreach inst [[block] getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $spare_sites {
    if {[regexp $pattern $name site]} {
      dict lappend sites $site [$inst getLocation]
      break
    }
  }
}
foreach pattern $spare_sites {
  if {[lsearch -regexp [dict keys $sites] $pattern] < 0} {
    error "spares: no register matches $pattern"
  }
}
set spare_insts {}
set spare_nets {}
dict for {site locations} $sites {
  set x 0
  set y 0
  foreach location $locations {
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set x [expr {$x / [llength $locations]}]
  set y [expr {$y / [llength $locations]}]
  set prefix spare_[string trim [regsub -all {[^A-Za-z0-9]+} $site _] _]
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $tie_low_master] ${prefix}_tie]
  set low [odb::dbNet_create [block] ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set spares [list $tie]
  set index 0
  foreach {master count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${prefix}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $spare
      incr index
    }
  }
  foreach spare $spares {
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
  }
  lappend spare_insts {*}$spares
  lappend spare_nets $low
  puts [format "spares: %d cells at %.1f %.1f for %s" $index [to_um $x] [to_um $y] $site]
}

# supplies first, because global_connect passes over cells that may not be touched
global_connect
foreach spare $spare_insts {
  $spare setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

write_db $::env(STAGE_OUTPUT)
