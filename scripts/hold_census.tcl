# Hold census of a database after the clock tree, run by hand:
#   STAGE_INPUT=DB STAGE_SDC=constraints/muskie_ote.func.sdc CENSUS_CORNER=fast CENSUS_OUT=FILE \
#   [CENSUS_RESTITCH=1] openroad -exit -no_init -no_splash scripts/hold_census.tcl
# One corner is loaded alone, as sign-off times hold, with the placement's estimate and the scan
# enable free. With CENSUS_RESTITCH the scan chains are first stitched again by leaf clock net, as
# the tree's hold stage does. Every input below 15 ps of hold slack is counted by kind (D, SI, clock
# gate, macro, port) and bin (below 0, 5, 10 and 15 ps) and listed in CENSUS_OUT with its slack and
# the clock arrival at its register. CENSUS_OUT.arrivals lists every register clock pin with its
# arrival and whether a clock gate lies on its clock path.
set stage_corners $::env(CENSUS_CORNER)
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement
if {[info exists ::env(CENSUS_RESTITCH)]} {
  source flow/scan_restitch.tcl
  estimate_parasitics -placement
}
unset_case_analysis [get_ports $scan_enable_port]
report_worst_slack -min

# The endpoints are collected first: querying pins while the path list is held crashed the timer.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 15] {
  lappend endpoints [get_property $path endpoint]
}
set bins {0 5 10 15}
set counts [dict create]
set out [open $::env(CENSUS_OUT) w]
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  set arrival ""
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $cell] ref_name]
    if {[string match $macro_master $master]} {
      set kind macro
    } elseif {[matches_any $clock_gate_masters $master]} {
      set kind gate
    } else {
      set kind [lindex [split [get_full_name $pin] /] end]
    }
    foreach name {CLK clk} {
      set clock_pin [get_pins -quiet $cell/$name]
      if {$clock_pin ne ""} {
        set arrival [get_property $clock_pin arrival_min_rise]
        break
      }
    }
  }
  set bin 15
  foreach limit $bins {
    if {$slack < $limit} {
      set bin $limit
      break
    }
  }
  dict incr counts "$kind below $bin ps"
  puts $out [list [get_full_name $pin] $kind $slack $arrival]
}
close $out
foreach key [lsort [dict keys $counts]] {
  puts "census: $key: [dict get $counts $key]"
}

set out [open $::env(CENSUS_OUT).arrivals w]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[matches_any $clock_gate_masters $master]} continue
  # back through the clock buffers, to a clock gate or the root
  set gated 0
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[matches_any $clock_gate_masters $driver_master]} {
      set gated 1
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  puts $out [list [get_full_name $pin] $master $gated [get_property $pin arrival_min_rise]]
}
close $out
