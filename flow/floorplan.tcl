source flow/setup.tcl
read_stage_input

# areas from synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core was sized at RTL freeze to hold the cells and macros at the planned utilization and
# aspect ratio, and is kept since. The figures printed compare the current netlist with it.
lassign $core_outline core_width core_height
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUTPUT)
