source flow/setup.tcl
read_stage_input

detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
# The block has no supply pins, because sign-off feeds the grid at the bumps.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUTPUT)
