set stage_corners slow
source flow/setup.tcl
source flow/settings_route.tcl
set_thread_count [expr {min($route_threads, $::env(ECO_THREADS))}]
read_stage_input
source $::env(ECO_PORTS)
source $::env(ECO_CELLS)
set stem [file rootname $::env(STAGE_OUTPUT)]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc net_named {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc move_load {iterm net} {
  global touched
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
}

# spare cells by site and master
set spares [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(.+)_\d+$} [$inst getName] -> site]} {
    dict lappend spares $site,[[$inst getMaster] getName] $inst
  }
}

# Fill comes out so that new cells can be placed, and goes in again at the final stage. Every
# placed cell is locked, so that only new cells move.
remove_fillers
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set touched [dict create]

# cells of the change
# Each module's cells take a spare of the same master at the module's site, or else a new cell.
# New flops are named after the registers of the patched RTL, so that the equivalence checks pair
# them.
set created {}
set report {}
dict for {module cells} $eco_cells {
  if {[regexp {^eco_bank_(\d+)$} $module -> bank]} {
    set site g_dir_bank_$bank
  } else {
    set site u_csr
  }
  set ports [dict get $eco_ports $module]
  set taken 0
  set added 0
  foreach cell $cells {
    lassign $cell name master pins register
    set key $site,$master
    if {[dict exists $spares $key] && [llength [dict get $spares $key]] > 0} {
      set inst [lindex [dict get $spares $key] 0]
      dict set spares $key [lrange [dict get $spares $key] 1 end]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 0
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
      }
      incr taken
    } else {
      if {$register ne ""} {
        set name $register
      } else {
        set name eco_${module}_$name
      }
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
      incr added
    }
    foreach {pin net} $pins {
      if {[dict exists $ports $net]} {
        set net_name [dict get $ports $net]
      } else {
        set net_name eco_${module}_[string trim [regsub -all {[^A-Za-z0-9]+} $net _] _]
      }
      set db_net [net_named $net_name]
      [$inst findITerm $pin] connect $db_net
      dict set touched [$db_net getName] 1
    }
    lappend created $inst
  }
  lappend report $site $taken $added
}
set new_cells [dict create]
foreach inst $created {
  dict set new_cells [$inst getName] 1
}

# held operation kind, bit 0
# The decide logic reads the turned kind from eco_kind_n_*, which takes every load of the flop's
# QN but the scan chain. Copies of the kind in flops further down its buffer tree take the
# original value from eco_kind_copy_* (or from QN itself, if inverted an even number of times).
dict for {module ports} $eco_ports {
  if {![regexp {^eco_bank_(\d+)$} $module -> bank]} continue
  set qn [[block] findNet [dict get $ports kind_0_n]]
  set turned [net_named [dict get $ports kind_0_eco_n]]
  set copy [net_named [dict get $ports kind_0_copy]]
  set tree [list $qn 0]
  set moves {}
  for {set index 0} {$index < [llength $tree]} {incr index 2} {
    set net [lindex $tree $index]
    set inverted [lindex $tree [expr {$index + 1}]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $new_cells [$inst getName]]} continue
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend tree [$output getNet] [expr {$inverted ^ $flip}]
          }
        }
      }
      if {$net eq $qn} {
        if {![is_flop $inst]} {
          lappend moves $iterm $turned
        }
      } elseif {[is_flop $inst]} {
        lappend moves $iterm [expr {$inverted ? $copy : $qn}]
      }
    }
  }
  foreach {iterm net} $moves {
    move_load $iterm $net
  }
  puts "eco_epoch: bank $bank kind bit 0 with [llength $moves] loads moved, [expr {[llength $tree] / 2}] nets in its tree"
}

# read data of CNT_STALE_GRANTS
set ports [dict get $eco_ports eco_csr]
for {set bit 0} {$bit < 32} {incr bit} {
  set old [[block] findNet [dict get $ports rdata_d\[$bit\]]]
  set moved 0
  foreach iterm [$old getITerms] {
    if {[string match "u_csr.csr_rdata\\\[$bit\\\]*" [string map {\\ {}} [[$iterm getInst] getName]]] &&
        [[$iterm getMTerm] getName] eq "D"} {
      move_load $iterm [net_named [dict get $ports rdata_d_eco\[$bit\]]]
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco_epoch: csr_rdata\[$bit\] has $moved data pins on [$old getName]"
  }
}

# placement
# New cells start at the mean of the cells that they connect to, clock and high-fanout nets aside,
# and detailed placement then finds each a legal site.
set origin [dict create]
foreach inst $created {
  dict set origin [$inst getName] [$inst getLocation]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $created {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {$round == 0 && [dict exists $new_cells [$neighbour getName]]} continue
        lassign [$neighbour getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach {site taken added} $report {
  puts "eco_epoch: $site took $taken spare cells and $added new cells"
}

# routing
# Every net of a new or reused cell and every net that lost or gained a load loses its wires and
# is routed again.
suppress_message ODB 383
global_connect
set destroyed 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_epoch: [dict size $touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $stem.congestion.rpt

if {$::env(ECO_ROUTE) eq "detailed"} {
  set end_iteration $route_end_iteration
  if {$::env(ECO_ROUTE_END_ITERATION) ne ""} {
    set end_iteration $::env(ECO_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $stem.drc.rpt -droute_end_iter $end_iteration -verbose 1
}
report_design_area
write_db $::env(STAGE_OUTPUT)
