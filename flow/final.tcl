# the slack report below is for the slow corner alone
set stage_corners slow
source flow/setup.tcl
source flow/settings_route.tcl
read_stage_input

filler_placement $fill_cells
check_placement
global_connect

# Verilog allows no net named as an instance, which insert_buffer gives a net when both names are
# the same.
foreach net [[block] getNets] {
  if {[[block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

set stem [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd $stem.pwr.v

# timing at the slow corner with extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_flow_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
# The timer does not take the parasitics of an extraction in the same session, so they are read
# back: without this the report read +87.02 ps of setup slack on X11, where sign-off read -137.83.
read_spef $stem.spef
report_worst_slack -max
report_worst_slack -min
report_tns
write_sdc $stem.sdc
