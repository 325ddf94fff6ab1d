# usage: DENSITY_INPUT=IN.odb openroad -exit scripts/density_squares.tcl
# Cell area of each 20 um square of the logic band, with one site of padding on either side of
# every cell, in per cent of the square, rows north to south, and the mean of the squares from
# y = 100 um north over thirds of the core (x below 140 um, 140 to 300 um, from 300 um).
# Macros and tap cells are left out; a cell counts in the square of its origin.
read_db $::env(DENSITY_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {20 * $dbu}]
set pad [[[lindex [$block getRows] 0] getSite] getWidth]
set area [dict create]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  dict incr area "[expr {$x / $square}] [expr {$y / $square}]" [expr {([$master getWidth] + 2 * $pad) * [$master getHeight]}]
  incr count
}
if {$count == 0} {
  error "density_squares: no cells in [set ::env(DENSITY_INPUT)]"
}
set die [$block getDieArea]
set columns [expr {[$die xMax] / $square}]
set top [expr {[$die yMax] / $square}]
set full [expr {double($square) * $square}]
set thirds [dict create]
for {set row $top} {$row >= 4} {incr row -1} {
  set line [format "y %3d um:" [expr {$row * 20}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column $row"
    set percent [expr {[dict exists $area $key] ? 100.0 * [dict get $area $key] / $full : 0.0}]
    append line [format " %3.0f" $percent]
    if {$row >= 5 && $row < $top} {
      set third [expr {$column < 7 ? "west" : $column < 15 ? "middle" : "east"}]
      dict lappend thirds $third $percent
    }
  }
  puts $line
}
foreach third {west middle east} {
  set values [dict get $thirds $third]
  puts [format "%s: mean %.0f%%, fullest %.0f%%" $third [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
