source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_rc

set report_stem [file rootname $::env(STAGE_OUTPUT)]
detailed_route -output_drc $report_stem.drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas

write_db $::env(STAGE_OUTPUT)
