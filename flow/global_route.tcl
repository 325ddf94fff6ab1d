source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_stem [file rootname $::env(STAGE_OUTPUT)]
global_route -congestion_report_file $report_stem.congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
write_db $::env(STAGE_OUTPUT)
