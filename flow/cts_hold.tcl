set stage_corners fast
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
estimate_parasitics -placement

# shift paths are repaired for hold as well, so the scan enable is left free
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

suppress_message ODB 383
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_design_area
write_db $::env(STAGE_OUTPUT)
