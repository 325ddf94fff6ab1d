source flow/setup.tcl
read_stage_input
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs
# buffer_ports passes over inputs under case analysis
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $port_buffer -net [get_nets [$scan_enable getName]] \
  -buffer_name ${scan_enable_port}_port_buffer -net_name ${scan_enable_port}_buffered

# The scan enable is held by case analysis in the constraints, which repair_design then passes
# over, and global routing met it as one net of 42,385 pins. It is left free for the repair.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

# supplies of the new buffers
# The spares, which may not be touched, were connected when they were placed.
suppress_message ODB 383
global_connect

report_worst_slack -max
report_tns
report_design_area
write_db $::env(STAGE_OUTPUT)
