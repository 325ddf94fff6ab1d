source flow/setup.tcl
source flow/array.tcl
read_stage_input

# The dispatcher's read data queue is placed as an array before global placement. Left to the
# placer, its 32 places were spread bit by bit over the east third of the core, beside the fence
# pool: each place's clock gate then reached 266 registers over 150 um, and the tree stage cloned
# the 32 gates into 1,720 gates of about five registers each, whose new cells the tree's
# legalization could place only by moving 14,565 cells by 5 um or more, most of them in that
# third, where cells then filled 91 to 98% of the area with padding.
#
# Here each place is a slot of registers in bit order, and a bit stands at the same x in every
# slot, so that a bit's write data and the and-or that reads it run down one column. The array
# stands where flow/settings.tcl puts it. Each slot's gate is split into runs of registers of its
# own, at most clock_gate_fanout each and within clock_gate_span, which the tree stage keeps whole.

# places of the queue, by query
set places [dict create]
foreach inst [[block] getInsts] {
  if {[regexp $read_array_register_pattern [$inst getName] -> place bit]} {
    dict set places $place $bit $inst
  }
}
if {[dict size $places] != $read_array_places} {
  error "read array: [dict size $places] places found, $read_array_places expected"
}
dict for {place bits} $places {
  if {[dict size $bits] != $read_array_bits} {
    error "read array: place $place has [dict size $bits] registers, $read_array_bits expected"
  }
}

# the clock gate of each place: the single driver of its registers' clock net
proc gate_of {registers} {
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
    error "read array: [[lindex $registers 0] getName] is not clocked by a clock gate"
  }
  foreach register $registers {
    if {[[$register findITerm CLK] getNet] ne $net} {
      error "read array: [$register getName] is not clocked with its place"
    }
  }
  if {[llength [$net getITerms]] != [llength $registers] + 1} {
    error "read array: the gate of [[lindex $registers 0] getName] clocks cells outside its place"
  }
  return [$driver getInst]
}

set rows [array_rows]
set first_row [array_first_row $rows [um [lindex $read_array_origin 1]]]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set fixed_spans [array_fixed_spans $row_height]
set columns [expr {($read_array_bits + $read_array_rows - 1) / $read_array_rows}]
set runs_per_pair [expr {(2 * $columns + $clock_gate_fanout - 1) / $clock_gate_fanout}]

set obstacles [dict create]
set placed 0
set gates 0
set widest 0
for {set place 0} {$place < $read_array_places} {incr place} {
  set bits [dict get $places $place]
  set registers [lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}]
  set gate [gate_of $registers]

  # registers on every other standard row of the slot, bit b on line b / columns at column
  # b % columns, the rows between left to the read logic
  set base [expr {$first_row + $place * 2 * $read_array_rows}]
  set column_of [dict create]
  for {set line 0} {$line < $read_array_rows} {incr line} {
    set std_row [lindex $rows [expr {$base + 2 * $line}] 0]
    if {$std_row eq ""} {
      error "read array: place $place runs past the last row"
    }
    if {![dict exists $obstacles $std_row]} {
      dict set obstacles $std_row [array_row_obstacles $std_row $fixed_spans]
    }
    set x [um [lindex $read_array_origin 0]]
    set column 0
    foreach register [lrange $registers [expr {$line * $columns}] [expr {($line + 1) * $columns - 1}]] {
      set x [array_free_x $std_row [dict get $obstacles $std_row] $x [[$register getMaster] getWidth]]
      set x [array_place $register $std_row $x]
      dict set column_of $register [list $line $column]
      incr column
      incr placed
    }
    set widest [expr {max($widest, $x - [um [lindex $read_array_origin 0]])}]
  }

  # gate runs: each pair of lines is cut into runs of columns, and each run takes a gate, the
  # place's own gate the first and copies of it the others
  set runs [dict create]
  foreach register $registers {
    lassign [dict get $column_of $register] line column
    set run [expr {($line / 2) * $runs_per_pair + $column * $runs_per_pair / $columns}]
    dict lappend runs $run $register
  }
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  dict for {run members} $runs {
    if {[llength $members] > $clock_gate_fanout} {
      error "read array: run $run of place $place has [llength $members] registers"
    }
    if {$run == 0} {
      set inst $gate
      set output $gated
    } else {
      set inst [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_run_$run]
      set output [odb::dbNet_create [block] [$gate getName]_run_${run}_clock]
      $output setSigType [$gated getSigType]
      [$inst findITerm ENA] connect $enable
      [$inst findITerm SE] connect $test_enable
      [$inst findITerm CLK] connect $clock
      [$inst findITerm GCLK] connect $output
      foreach register $members {
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $output
      }
    }
    # the gate starts at the middle of its run, free for placement
    set sum_x 0
    set sum_y 0
    foreach register $members {
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
    incr gates
  }
}
if {$widest > [um $read_array_width]} {
  error [format "read array: a line runs %.2f um, past the %.1f um of the array" [to_um $widest] $read_array_width]
}
puts [format "read array: %d registers of %d places, %d clock gates, %.1f um wide" $placed $read_array_places \
  $gates [to_um $widest]]

global_connect
write_db $::env(STAGE_OUTPUT)
