source flow/setup.tcl
read_stage_input
set_flow_padding

# Global placement leaves about 950 cells of the read multiplexers over the macro row, drawn by the
# rd_out pins, and the repair stage adds buffers on the macro pins' nets there. The nearest free
# row can be 85 um away, out of the legalizer's reach, so such cells are first lifted onto the
# lowest row.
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
