set view_corner $::env(VIEW_CORNER)
set stage_corners [dict get {SS slow TT typical FF fast} $view_corner]
source flow/setup.tcl
set_thread_count $::env(VIEW_THREADS)
read_stage_input
set stem $::env(VIEW_STEM)

# parasitics of this corner
set_flow_rc
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef ${stem}_$view_corner.spef
read_spef ${stem}_$view_corner.spef
report_parasitic_annotation -report_unannotated

# timing model
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name muskie_ote_$view_corner -cell_name muskie_ote ${stem}_$view_corner.lib

# mean register clock arrival, from which the port budgets count
source /opt/signoff/sdc.tcl
puts [format "core_clk mean arrival %.1f ps" [mean_clock_arrival core_clk]]
