# Shared by the stages that place register arrays before global placement: the standard rows of
# the logic band, the fixed cells on each row, and the free positions between them.

# standard rows, south to north, each as {row y}
proc array_rows {} {
  return [lsort -integer -index 1 [lmap row [[block] getRows] {list $row [lindex [$row getOrigin] 1]}]]
}

# index of the first row at or above y, in database units
proc array_first_row {rows y} {
  set first [lsearch -exact -index 1 -sorted -integer -bisect $rows $y]
  if {[lindex $rows $first 1] < $y} {
    incr first
  }
  return $first
}

# fixed cells by row, taps among them, and fixed cells taller than a row
proc array_fixed_spans {row_height} {
  set row_spans [dict create]
  set tall_spans {}
  foreach inst [[block] getInsts] {
    if {![$inst isFixed]} continue
    set cell [$inst getBBox]
    if {[$cell getDY] <= $row_height} {
      dict lappend row_spans [$cell yMin] [list [$cell xMin] [$cell xMax] [$cell yMin] [$cell yMax]]
    } else {
      lappend tall_spans [list [$cell xMin] [$cell xMax] [$cell yMin] [$cell yMax]]
    }
  }
  return [list $row_spans $tall_spans]
}

proc array_row_obstacles {row fixed_spans} {
  lassign $fixed_spans row_spans tall_spans
  set box [$row getBBox]
  set spans {}
  if {[dict exists $row_spans [$box yMin]]} {
    set spans [dict get $row_spans [$box yMin]]
  }
  foreach span $tall_spans {
    if {[lindex $span 2] < [$box yMax] && [lindex $span 3] > [$box yMin]} {
      lappend spans $span
    }
  }
  return [lsort -integer -index 0 $spans]
}

# The first free x at or after x for a cell of this width, on the row's site grid, with its own
# padding and that of the fixed cell beside it.
proc array_free_x {row spans x width} {
  global cell_padding
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set pad [expr {$cell_padding * $site}]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  foreach span $spans {
    lassign $span low high
    if {$x - 2 * $pad < $high && $x + $width + 2 * $pad > $low} {
      set x [expr {$origin + (($high + 2 * $pad - $origin + $site - 1) / $site) * $site}]
    }
  }
  return $x
}

# places a cell at x on a row, held for global placement, and returns the x after it and its padding
proc array_place {inst row x} {
  global cell_padding
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  return [expr {$x + [[$inst getMaster] getWidth] + 2 * $cell_padding * $site}]
}
