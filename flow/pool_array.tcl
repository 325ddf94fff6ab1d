source flow/setup.tcl
read_stage_input

# The fence pool is placed as an array before global placement. Left to the placer, each row's
# registers were spread bit by bit over the whole pool, so every row's clock gate drove a tree
# across it and the 512 gates stacked on one spot, where global routing overflowed. Here each row
# of the pool gets a slot of its own, with its two gates among its registers, and a bit stands at
# the same x in every slot of a group, beside the and-or of the read port that selects it.

# rows of the pool, by query
set slots [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp $pool_register_pattern $name -> row kind bit]} {
    dict set slots $row $kind $bit $inst
  } elseif {[regexp $pool_gate_pattern $name -> row kind]} {
    dict set slots $row ${kind}_gate $inst
  }
}
set row_count [dict size $slots]
if {$row_count != $pool_rows} {
  error "pool array: $row_count rows found, $pool_rows expected"
}

# cells of a slot in their order along its register rows
proc slot_cells {slot} {
  set payload [dict get $slot payload_row]
  set cells {}
  set half [expr {[dict size $payload] / 2}]
  for {set bit 0} {$bit < [dict size $payload]} {incr bit} {
    if {$bit == $half} {
      lappend cells [dict get $slot payload_gate]
    }
    lappend cells [dict get $payload $bit]
  }
  lappend cells [dict get $slot next_gate]
  set next [dict get $slot next_row]
  for {set bit 0} {$bit < [dict size $next]} {incr bit} {
    lappend cells [dict get $next $bit]
  }
  return $cells
}

# standard rows of the logic band, south to north
set rows [lsort -integer -index 1 [lmap row [[block] getRows] {list $row [lindex [$row getOrigin] 1]}]]
set first_row [lsearch -exact -index 1 -sorted -integer -bisect $rows [um [lindex $pool_array_origin 1]]]
if {[lindex $rows $first_row 1] < [um [lindex $pool_array_origin 1]]} {
  incr first_row
}

# fixed cells by row, taps among them
set row_height [[[lindex $rows 0 0] getSite] getHeight]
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

proc row_obstacles {row} {
  global row_spans tall_spans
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
proc free_x {row spans x width} {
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

set site [[[lindex $rows 0 0] getSite] getWidth]
set per_row [expr {([llength [slot_cells [dict get $slots 0]]] + $pool_slot_rows - 1) / $pool_slot_rows}]
set group_rows [expr {$pool_rows / $pool_groups}]
set obstacles [dict create]
set placed 0
for {set row 0} {$row < $pool_rows} {incr row} {
  set group [expr {$row / $group_rows}]
  set column [expr {$group % $pool_group_columns}]
  set tier [expr {$group / $pool_group_columns}]
  set index [expr {$row % $group_rows}]
  set x0 [um [expr {[lindex $pool_array_origin 0] + $column * $pool_group_pitch}]]
  set base [expr {$first_row + $tier * ($group_rows * 2 * $pool_slot_rows + $pool_tier_gap) + $index * 2 * $pool_slot_rows}]

  # registers on every other standard row of the slot, the rows between left to the read logic
  set cells [slot_cells [dict get $slots $row]]
  for {set line 0} {$line < $pool_slot_rows} {incr line} {
    set std_row [lindex $rows [expr {$base + 2 * $line}] 0]
    if {![dict exists $obstacles $std_row]} {
      dict set obstacles $std_row [row_obstacles $std_row]
    }
    set x $x0
    foreach inst [lrange $cells [expr {$line * $per_row}] [expr {($line + 1) * $per_row - 1}]] {
      set width [[$inst getMaster] getWidth]
      set x [free_x $std_row [dict get $obstacles $std_row] $x $width]
      $inst setOrient [$std_row getOrient]
      $inst setLocation $x [lindex [$std_row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + 2 * $cell_padding * $site}]
      incr placed
    }
    if {$x > $x0 + [um $pool_group_pitch]} {
      error [format "pool array: row %d runs %.2f um past its group" $row [to_um [expr {$x - $x0 - [um $pool_group_pitch]}]]]
    }
  }
}
puts "pool array: $placed cells of $row_count rows in $pool_groups groups"

write_db $::env(STAGE_OUTPUT)
