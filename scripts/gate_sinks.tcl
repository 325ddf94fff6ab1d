# Where the clock gates of a pattern stand against the registers that they clock.
# usage: STAGE_INPUT=IN.odb GATE_SINKS_PATTERNS='PATTERN ...' openroad -exit scripts/gate_sinks.tcl
# For each pattern: the gates' spread in x and y (5th, 50th and 95th percentile, um), and for the
# registers below each gate, through the tree's buffers, the width and height of their box and the
# gate's distance from its centre (5th, 50th and 95th percentile over the gates, um).
source flow/setup.tcl
read_stage_input
set block [block]
set unit [$block getDbUnitsPerMicron]

proc percentiles {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [lmap share {0.05 0.5 0.95} {format %.1f [lindex $values [expr {int($share * ($count - 1))}]]}]
}

foreach pattern $::env(GATE_SINKS_PATTERNS) {
  set gate_x {}
  set gate_y {}
  set widths {}
  set heights {}
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    lappend gate_x $x
    lappend gate_y $y
    set xs {}
    set ys {}
    foreach sink [lmap iterm [loads_through_buffers [[$inst findITerm GCLK] getNet]] {$iterm getInst}] {
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
    if {![llength $xs]} {
      error "gate sinks: [$inst getName] clocks no register"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    lappend widths $width
    lappend heights $height
    lappend distances [expr {abs($x - ([lindex $xs 0] + $width / 2)) + abs($y - ([lindex $ys 0] + $height / 2))}]
  }
  if {![llength $gate_x]} {
    error "gate sinks: no instance matches $pattern"
  }
  puts "$pattern: [llength $gate_x] gates"
  puts "  gate x [percentiles $gate_x], y [percentiles $gate_y]"
  puts "  register box width [percentiles $widths], height [percentiles $heights]"
  puts "  gate to box centre [percentiles $distances]"
}
