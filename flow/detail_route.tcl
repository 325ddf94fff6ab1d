source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input

set report_stem [file rootname $::env(STAGE_OUTPUT)]
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_end_iter $route_end_iteration -verbose 1
check_antennas

write_db $::env(STAGE_OUTPUT)
