source flow/setup.tcl
read_stage_input
read_sdc $::env(STAGE_SDC)
set_flow_rc
estimate_parasitics -placement

# slow corner, by clock, then between registers and macros
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1

# fast corner hold, before the clock tree
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
check_setup -verbose
