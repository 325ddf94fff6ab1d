source flow/settings.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $units}]
set y0 [expr {double([$core yMin]) / $units}]
set x1 [expr {double([$core xMax]) / $units}]
set y1 [expr {double([$core yMax]) / $units}]

set sources [open $::env(STAGE_OUTPUT) w]
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
          [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
  set points {}
  for {set x [expr {$x0 + $first_bump}]} {$x < $x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$y0 + $first_bump + $shift * $bump_pitch}]} {$y < $y1} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $bump_pad / 2} continue
        for {set point 0} {$point < $points_per_strap} {incr point} {
          set point_y [expr {$y - $bump_pad / 2 + ($point + 0.5) * $bump_pad / $points_per_strap}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $sources
