set stage_corners slow
source flow/setup.tcl
source flow/settings_route.tcl
set_thread_count [expr {min($route_threads, $::env(ECO_THREADS))}]
read_stage_input
source $::env(ECO_PORTS)
source $::env(ECO_CELLS)
set stem [file rootname $::env(STAGE_OUTPUT)]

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
        set name epoch_[string range $module 4 end]_$name
      }
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
      incr added
    }
    foreach {pin net} $pins {
      if {[dict exists $ports $net]} {
        set net_name [dict get $ports $net]
      } else {
        set net_name epoch_[string range $module 4 end]_[string trim [regsub -all {[^A-Za-z0-9]+} $net _] _]
      }
      set db_net [net_named $net_name]
      [$inst findITerm $pin] connect $db_net
      dict set touched [$db_net getName] 1
    }
    lappend created $inst
    dict set module_of [$inst getName] $module
  }
  lappend report $site $taken $added
}
set new_cells [dict create]
foreach inst $created {
  dict set new_cells [$inst getName] 1
}

# data inputs that the change takes over
foreach {name pin net} $eco_moves {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_epoch: no instance $name"
  }
  move_load [$inst findITerm $pin] [net_named $net]
}
puts "eco_epoch: [expr {[llength $eco_moves] / 3}] register inputs taken over"

# placement
# New cells start at the mean of the cells that they connect to, clock and high-fanout nets aside,
# and detailed placement then finds each a legal site. Cells of another module are not counted, so
# a bank's pulse register stays at its bank and the long wire is the one from its output.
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
        if {[dict exists $new_cells [$neighbour getName]]} {
          if {$round == 0 || [dict get $module_of [$neighbour getName]] ne [dict get $module_of [$inst getName]]} continue
        }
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

# New cells keep the flow's padding, which the ECO repair's placement check holds them to.
set_flow_padding
detailed_placement -max_displacement $cts_displacement

# sizes of the new cells
# The repair may only resize new cells, so every other cell is held dont_touch while it runs and
# then given back its own flag. It neither buffers nor clones, since that would edit frozen nets.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use
set masters [dict create]
foreach inst $created {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 3
set resized 0
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $created {
  if {[$inst getPlacementStatus] ne "LOCKED" && [[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    incr resized
  }
}
puts "eco_epoch: $resized new cells resized"
detailed_placement -max_displacement $cts_displacement
estimate_parasitics -placement
report_worst_slack -max
report_tns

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
  source flow/eco_route.tcl
  route_mended_nets $touched $stem.drc.rpt $end_iteration $eco_route_attempts
}
report_design_area
write_db $::env(STAGE_OUTPUT)
