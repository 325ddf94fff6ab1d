set stage_corners slow
source flow/setup.tcl
set_thread_count $::env(VIEW_THREADS)
read_stage_input
set stem $::env(VIEW_STEM)

write_abstract_lef -bloat_occupied_layers $stem.lef

# pin order, as placed: edge, position along it, layer and port bit
set die [[block] getDieArea]
set rows {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$y >= [$die yMax] - [um 1]} {
      lappend rows [list north $x $layer [$bterm getName]]
    } elseif {$x <= [$die xMin] + [um 1]} {
      lappend rows [list west $y $layer [$bterm getName]]
    } else {
      lappend rows [list other $x $layer [$bterm getName]]
    }
  }
}
set out [open $stem.pins w]
foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
  lassign $row edge position layer name
  puts $out [format "%-6s %10.3f %-3s %s" $edge [to_um $position] $layer $name]
}
close $out
