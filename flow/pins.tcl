source flow/setup.tcl
read_stage_input

# port order of the rtl, as the netlist's module header keeps it
set netlist [open $::env(STAGE_NETLIST)]
set header ""
while {[gets $netlist line] >= 0} {
  if {$header ne "" || [regexp "^module $design\\y" $line]} {
    append header $line
    if {[string match {*);*} $line]} break
  }
}
close $netlist
regexp {\((.*)\)} $header -> port_list
set ports [lmap port [split $port_list ,] {string trim $port}]

# bits of each port, ascending
set bits [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend bits $base [list $bit $name]
}
proc port_pins {port} {
  global bits
  return [lmap entry [lsort -integer -index 0 [dict get $bits $port]] {lindex $entry 1}]
}

# nearest track of a layer, in um
proc on_track {layer value direction} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [to_um [lindex $lines 0]]
  set step [expr {[to_um [lindex $lines 1]] - $origin}]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set placed {}

# north edge
# The fabric's order, west to east: host, dram and link ports, each group in rtl port order and
# each port with its bits ascending. Neighbouring pins alternate between the two layers.
set north {}
foreach prefix $north_groups {
  foreach port $ports {
    if {[string match $prefix* $port]} {
      lappend north {*}[port_pins $port]
    }
  }
}
set x_min [to_um [$core xMin]]
set step [expr {[to_um [$core dx]] / [llength $north]}]
set y [expr {[to_um [$die yMax]] - $pin_depth / 2}]
set index 0
foreach pin $north {
  set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set x [on_track $layer [expr {$x_min + ($index + 0.5) * $step}] x]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary \
    -pin_size [list [to_um [$tech_layer getWidth]] $pin_depth]
  lappend placed $pin
  incr index
}
puts [format "north edge: %d pins, %.3f um apart, %.3f um on each layer" [llength $north] $step \
  [expr {$step * [llength $north_layers]}]]

# west edge
# The pins stand beside the logic band, above the macro row. Each chain's scan_in and scan_out
# take the slots nearest the middle of the band that the chain is stitched through, and the
# other pins fill the remaining slots from south to north.
set macro_top [expr {[to_um [$core yMin]] + [to_um [[[ord::get_db] findMaster $macro_master] getHeight]]}]
set west {}
foreach prefix $west_groups {
  foreach port $ports {
    if {[string match $prefix* $port]} {
      lappend west {*}[port_pins $port]
    }
  }
}
set scan_in [port_pins $scan_in_port]
set scan_out [port_pins $scan_out_port]
set slot_count [expr {[llength $west] + [llength $scan_in] + [llength $scan_out]}]
set y_min [expr {$macro_top + $macro_row_halo}]
set slot_step [expr {([to_um [$core yMax]] - $y_min) / $slot_count}]
set free [lsearch -all [lrepeat $slot_count 0] 0]
set slot_of [dict create]

# The clock takes the middle slot first, level with the centre of the logic band, where the
# clock tree's root stands. In the band's north-west corner it added 64 um of trunk, about
# 30 ps of insertion delay at the slow corner, to every register.
set middle [expr {$slot_count / 2}]
dict set slot_of core_clk $middle
set free [lsearch -all -inline -not -exact $free $middle]
set west [lsearch -all -inline -not -exact $west core_clk]
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
  set target [expr {($chain + 0.5) * $slot_count / [llength $scan_in]}]
  foreach pin [list [lindex $scan_in $chain] [lindex $scan_out $chain]] {
    set nearest [lindex [lsort -real -index 1 [lmap slot $free {list $slot [expr {abs($slot - $target)}]}]] 0 0]
    dict set slot_of $pin $nearest
    set free [lsearch -all -inline -not -exact $free $nearest]
  }
}
foreach pin $west slot $free {
  dict set slot_of $pin $slot
}
set x [expr {[to_um [$die xMin]] + $pin_depth / 2}]
dict for {pin slot} $slot_of {
  set layer [lindex $west_layers [expr {$slot % [llength $west_layers]}]]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set y [on_track $layer [expr {$y_min + ($slot + 0.5) * $slot_step}] y]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary \
    -pin_size [list $pin_depth [to_um [$tech_layer getWidth]]]
  lappend placed $pin
}
puts [format "west edge: %d pins, %.3f um apart" $slot_count $slot_step]

# every port has a side
foreach bterm [[block] getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no edge"
  }
}

write_db $::env(STAGE_OUTPUT)
