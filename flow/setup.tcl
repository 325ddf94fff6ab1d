source flow/settings.tcl
set_thread_count $flow_threads

# libraries
source $platform_dir/liberty_suppressions.tcl
# the fast corner's views of a few weak cells have arcs that the slow ones lack
suppress_message STA 1111
# A stage may load one corner alone, because with both loaded a divided clock takes the slow
# corner's latency up to its gate at the fast corner too, which hides or invents hold misses.
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_flavors {
    foreach library $cell_libraries {
      read_liberty -corner $corner $platform_dir/lib/NLDM/[format $library ${vt}VT $kit_corner]
    }
  }
  # the macro has a typical view only
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}

proc read_stage_input {} {
  global platform_dir vt_flavors macro_master design
  set input $::env(STAGE_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
    return
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_verilog $input
  link_design $design
}

proc set_flow_padding {} {
  global cell_padding
  set_placement_padding -global -left $cell_padding -right $cell_padding
}

# parasitics estimates
proc set_flow_rc {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # the platform leaves the chip grid's layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # On trial X9's route, RCX put 10 to 33% more capacitance on M4 to M7 than the platform's
  # figures give the global route's estimate, which read setup 120 ps optimistic at the slow corner.
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2273
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1888
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2290
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1691
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# loads of a net, through buffers and inverters
proc loads_through_buffers {net} {
  global buffer_masters
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![matches_any $buffer_masters $master]} {
      lappend loads $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    }
  }
  return $loads
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# mean clock arrival of the macros and of the registers of the units beside the row
proc report_macro_offset {stage} {
  global macro_units clock_gate_masters macro_master macro_clock_pin
  set unit_clock_pins {}
  set macro_clock_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[matches_any $macro_units $name] && ![string match *macro* $name] &&
        ![matches_any $clock_gate_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend unit_clock_pins $pin
    }
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend macro_clock_pins [get_pins [$inst getName]/$macro_clock_pin]
    }
  }
  foreach kind {max min} {
    set sums {}
    foreach pins [list $unit_clock_pins $macro_clock_pins] {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
      }
      lappend sums [expr {$sum / [llength $pins]}]
    }
    puts [format "%s: %s arrivals, registers %.1f ps, macros %.1f ps, offset %.1f ps" $stage $kind {*}$sums \
      [expr {[lindex $sums 0] - [lindex $sums 1]}]]
  }
}
