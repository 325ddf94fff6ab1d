source flow/setup.tcl
read_stage_input
set_flow_padding

# Global placement keeps every cell in the logic band, but the repair stage puts its buffers on the
# macro pins' nets along their Steiner trees, over the macro row, where the nearest free row can be
# 85 um away and out of the legalizer's reach. Such cells are first lifted onto the lowest row.
set lowest_row [lindex [lsort -integer [lmap row [[block] getRows] {[$row getBBox] yMin}]] 0]
set lifted 0
set highest_lift 0
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y < $lowest_row} {
    $inst setLocation $x $lowest_row
    incr lifted
    set highest_lift [expr {max($highest_lift, $lowest_row - $y)}]
  }
}
puts [format "detail_place: %d cells lifted onto the lowest row, by up to %.1f um" $lifted [to_um $highest_lift]]
detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
# The block has no supply pins, because sign-off feeds the grid at the bumps.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUTPUT)
