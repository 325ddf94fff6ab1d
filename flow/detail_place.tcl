source flow/setup.tcl
read_stage_input

# Global placement ends at about 25% overflow (it diverges and goes back to its best snapshot),
# and leaves some cells over the macro row beside the pins that they drive. The nearest free
# rows lie north of the row, up to 85 um away, so the legalizer may move cells that far.
set legalizer_reach {60 90}
detailed_placement -max_displacement $legalizer_reach
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
# The block has no supply pins, because sign-off feeds the grid at the bumps.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUTPUT)
