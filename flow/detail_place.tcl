source flow/setup.tcl
read_stage_input
set_flow_padding

# Global placement ends at about 25% overflow (it diverges and goes back to its best snapshot),
# and leaves some cells over the macro row beside the pins that they drive, where the nearest free
# row can be 85 um away. Such cells are first lifted onto the lowest row, above the macro row.
set lowest_row [lindex [lsort -integer [lmap row [[block] getRows] {[$row getBBox] yMin}]] 0]
set lifted 0
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y < $lowest_row} {
    $inst setLocation $x $lowest_row
    incr lifted
  }
}
puts "detail_place: $lifted cells lifted onto the lowest row"
detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
# The block has no supply pins, because sign-off feeds the grid at the bumps.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUTPUT)
