set stage_corners slow
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_padding
# the constraints are read again with the tree in place, so that clocks and port budgets propagate
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
check_placement

suppress_message ODB 383
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
