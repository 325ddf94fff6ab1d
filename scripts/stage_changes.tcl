# usage: CHANGES_BEFORE=A.odb CHANGES_AFTER=B.odb openroad -exit scripts/stage_changes.tcl
# What the stages between two databases of one flow did to the cells: how far the cells of A
# moved in B, by distance and by the 50 um square that they came from; the area of B's new cells
# by master family and name stem, and the area that resizing added; and B's clock gates counted
# by the unit of the registers that they clock, with those registers.
read_db $::env(CHANGES_BEFORE)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(CHANGES_AFTER)
set block [[$after_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[dict size $before] == 0 || [llength [$block getInsts]] == 0} {
  error "stage_changes: a database without cells"
}

proc family {master} {
  regsub {_ASAP7_75t_\w+$} $master {} master
  regsub {x\d+(p\d+)?f?$} $master {} master
  return $master
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^(u_|g_)[^.]*(\.[^.$\[]*)?} $name unit]} {
    return ""
  }
  regsub -all {\[\d+\]} $unit {[]} unit
  return $unit
}

set moved [dict create 0 0 below_1 0 1_to_5 0 5_to_20 0 20_or_more 0]
set far [dict create]
set total_move 0.0
set kept 0
set added [dict create]
set added_area 0.0
set resized_area 0.0
set new_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![dict exists $before $name]} {
    if {[$master isBlock]} continue
    regsub -all {\d+} $name N stem
    set key "[family [$master getName]] $stem"
    dict set added $key [expr {[dict exists $added $key] ? [dict get $added $key] + $area : $area}]
    set added_area [expr {$added_area + $area}]
    incr new_cells
    continue
  }
  lassign [dict get $before $name] x0 y0 old_master
  lassign [$inst getLocation] x y
  set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  set total_move [expr {$total_move + $distance}]
  incr kept
  set bin [expr {$distance == 0 ? "0" : $distance < 1 ? "below_1" : $distance < 5 ? "1_to_5" :
    $distance < 20 ? "5_to_20" : "20_or_more"}]
  dict incr moved $bin
  if {$distance >= 5} {
    dict incr far "[expr {$x0 / (50 * $dbu) * 50}] [expr {$y0 / (50 * $dbu) * 50}]"
  }
  if {$old_master ne [$master getName]} {
    set old [$after_db findMaster $old_master]
    set resized_area [expr {$resized_area + double([$master getWidth] - [$old getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "moves: %d cells kept, mean %.2f um" $kept [expr {$total_move / $kept}]]
dict for {bin count} $moved {
  puts [format "  %-12s %8d" $bin $count]
}
puts "cells moved 5 um or more, by the 50 um square that they came from (x y of its south-west corner, um), the first 10"
foreach {square count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $far] 0 19] {
  puts [format "  %-12s %8d" $square $count]
}
puts [format "new cells: %d, %.0f um2; resizing added %.0f um2" $new_cells $added_area $resized_area]
foreach {key area} [lrange [lsort -stride 2 -index 1 -real -decreasing $added] 0 29] {
  puts [format "  %-40s %8.0f um2" $key $area]
}

set gates [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set unit "(none)"
  set count 0
  foreach iterm [[$gclk getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr count
    set load_unit [unit_of [[$iterm getInst] getName]]
    if {$load_unit ne ""} {
      set unit $load_unit
    }
  }
  dict incr gates $unit
  dict incr registers $unit $count
}
puts "clock gates by the unit of their loads, the first 10"
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $gates] 0 19] {
  puts [format "  %-40s %6d gates %7d loads" $unit $count [dict get $registers $unit]]
}
