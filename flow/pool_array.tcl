source flow/setup.tcl
source flow/array.tcl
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

# standard rows of the logic band, south to north, and the fixed cells on them
set rows [array_rows]
set first_row [array_first_row $rows [um [lindex $pool_array_origin 1]]]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set fixed_spans [array_fixed_spans $row_height]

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
      dict set obstacles $std_row [array_row_obstacles $std_row $fixed_spans]
    }
    set x $x0
    foreach inst [lrange $cells [expr {$line * $per_row}] [expr {($line + 1) * $per_row - 1}]] {
      set x [array_free_x $std_row [dict get $obstacles $std_row] $x [[$inst getMaster] getWidth]]
      set x [array_place $inst $std_row $x]
      incr placed
    }
    if {$x > $x0 + [um $pool_group_pitch]} {
      error [format "pool array: row %d runs %.2f um past its group" $row [to_um [expr {$x - $x0 - [um $pool_group_pitch]}]]]
    }
  }
}
puts "pool array: $placed cells of $row_count rows in $pool_groups groups"

write_db $::env(STAGE_OUTPUT)
