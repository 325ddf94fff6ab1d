# Each corner is timed in a session of its own, as sign-off times it, because with both corners
# loaded cfg_clk takes the slow corner's latency up to its divider at the fast corner too. The
# extract step writes the parasitics, each measure step writes what it finds, and the edit step
# reads the lists. The same steps fix hold on the global route's estimate ahead of detailed
# routing, where the edit ends with the global route.
set step $::env(ECO_STEP)
set routed [expr {$::env(ECO_PARASITICS) eq "extracted"}]
if {$step eq "measure"} {
  set stage_corners $::env(ECO_CORNER)
} else {
  set stage_corners slow
}
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use
set lists [file rootname $::env(STAGE_OUTPUT)]

proc read_list {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

proc write_list {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

if {$step eq "extract"} {
  file delete {*}[glob -nocomplain $lists.hold.* $lists.setup $lists.drivers $lists.limits.rpt]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $lists.spef
  exit
}

# hold misses at each corner, then the setup room at those inputs and the limit misses at the slow
# corner, which is timed last
# Hold is read with the scan enable free, so that scan inputs are timed with the functional ones. In
# the shift mode's constraints the enable holds every clock gate's SE at 1, and OpenSTA then passes
# no clock through the gates, which put cfg_clk 250 ps early and left the fence pool's rows untimed.
if {$step eq "measure"} {
  if {$routed} {
    read_spef $lists.spef
  } else {
    estimate_parasitics -global_routing
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_macro_offset "eco, $stage_corners corner"
  unset_case_analysis [get_ports $scan_enable_port]
  # An output port below the margin is mended at the input of the buffer that drives it, whose
  # slack is the port's. On the third route pass four to six scan_out ports missed output hold at
  # sign-off.
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      set driver [[[[block] findBTerm [get_full_name $pin]] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [get_cells [[$driver getInst] getName]]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    dict set misses [get_full_name $pin] 1
  }
  set names [dict keys $misses]
  write_list $lists.hold.$stage_corners [lmap name $names {list $name [get_property [get_pins $name] slack_min]}]
  puts "eco: [llength $names] inputs below the hold margin at the $stage_corners corner"

  if {$stage_corners eq "slow"} {
    set worst [dict create]
    foreach list [glob $lists.hold.*] {
      foreach line [read_list $list] {
        lassign $line name slack
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    write_list $lists.setup [lmap name [dict keys $worst] \
      {list $name [get_property [get_pins $name] slack_max] [dict get $worst $name]}]
    unset_case_analysis [get_ports $scan_enable_port]

    # drivers of nets over their slew or capacitance limit
    report_check_types -max_slew -max_capacitance -violators > $lists.limits.rpt
    set drivers [dict create]
    foreach line [read_list $lists.limits.rpt] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver [get_cells -of_objects $pin]
      } else {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      }
      # a net driven from an input port has no driver cell to size
      if {$driver eq ""} {
        puts "eco: $name lies on a net driven from a port, and is left"
        continue
      }
      dict set drivers [get_full_name $driver] 1
    }
    write_list $lists.drivers [dict keys $drivers]
    puts "eco: [dict size $drivers] drivers of nets over their slew or capacitance limit"
  }
  exit
}

set report_stem [file rootname $::env(STAGE_OUTPUT)]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set touched [dict create]

# hold buffers
# Each input below the margin at any corner gets delay buffers in series until their delay at the
# fast corner covers its worst miss, each the largest that its remaining setup room at the slow
# corner allows.
set buffered 0
set short 0
foreach line [read_list $lists.setup] {
  lassign $line name room hold
  # an input that the functional mode does not time, such as a scan input, has room enough
  if {![string is double -strict $room]} {
    set room 1e30
  }
  set needed [expr {$eco_hold_margin - $hold}]
  set pin [get_pins $name]
  set count 0
  while {$needed > 0 && $count < $eco_hold_chain} {
    set master ""
    foreach entry $hold_buffers {
      lassign $entry candidate cost gain
      if {$room > $cost + $setup_margin} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} break
    dict set touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_hold_$buffered \
      -net_name eco_hold_net_$buffered
    dict set touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    set room [expr {$room - $cost}]
    set needed [expr {$needed - $gain}]
    incr buffered
    incr count
  }
  if {$needed > 0} {
    puts [format "eco: %s keeps %.1f ps of its hold miss, with %.1f ps of setup room left" $name $needed $room]
    incr short
  }
}
puts "eco: $buffered hold buffers, $short inputs not fully covered"

# drivers over their limits
# A driver takes the next size of its kind. Its nets are routed again, since its pins move.
set resized 0
foreach name [read_list $lists.drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[A-Za-z0-9]*?x)(\d+)(f?)(_ASAP7_75t_[LRS]+)$} $master -> stem size suffix flavour]} {
    puts "eco: $name ($master) has no larger size here"
    continue
  }
  set larger ""
  for {set increase 1} {$increase <= 12} {incr increase} {
    set candidate [[ord::get_db] findMaster $stem[expr {$size + $increase}]$suffix$flavour]
    if {$candidate ne "NULL"} {
      set larger $candidate
      break
    }
  }
  if {$larger eq ""} {
    puts "eco: $name ($master) has no larger size here"
    continue
  }
  $inst swapMaster $larger
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "eco: $name from $master to [$larger getName]"
  incr resized
}
puts "eco: $resized drivers resized"

# nets at the detailed router's leftover violations
set leftover 0
set route_report [file rootname $::env(STAGE_INPUT)].drc.rpt
if {$routed && [file exists $route_report]} {
  set file [open $route_report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $name 1
        incr leftover
      }
    }
  }
  close $file
}
puts "eco: $leftover nets at the route's leftover violations"

# A routed database with nothing to mend is passed on as it is.
if {$routed && $buffered == 0 && $resized == 0 && $leftover == 0} {
  write_db $::env(STAGE_OUTPUT)
  exit
}

detailed_placement -max_displacement $cts_displacement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
suppress_message ODB 383
global_connect

if {$routed} {
  source flow/eco_route.tcl
  route_mended_nets $touched $report_stem.drc.rpt $route_end_iteration $eco_route_attempts
}
report_design_area
write_db $::env(STAGE_OUTPUT)
