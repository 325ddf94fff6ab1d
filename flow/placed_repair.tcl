source flow/setup.tcl
read_stage_input
set_flow_padding
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use
estimate_parasitics -placement

# Legalization moves cells by up to a few microns at this density, which the repair before it
# could not see, so setup is repaired once more on the legal placement.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

suppress_message ODB 383
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
