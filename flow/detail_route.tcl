source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input
set_flow_rc

# a bound on the router's passes, if the make variable gives one
set bound_file [file dirname $::env(STAGE_OUTPUT)]/route_end_iteration
if {[file exists $bound_file]} {
  set channel [open $bound_file]
  set bound [string trim [read $channel]]
  close $channel
  if {$bound ne ""} {
    set route_end_iteration $bound
  }
}

set report_stem [file rootname $::env(STAGE_OUTPUT)]
detailed_route -output_drc $report_stem.drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
check_antennas

write_db $::env(STAGE_OUTPUT)
