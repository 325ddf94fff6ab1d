source flow/setup.tcl
read_stage_input
read_sdc $::env(STAGE_SDC)
set_flow_rc
set_dont_use $dont_use

# port buffers
buffer_ports -inputs -outputs
# buffer_ports passes over inputs under case analysis
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
insert_buffer -buffer_cell $port_buffer -net [get_nets [$scan_enable getName]] \
  -buffer_name ${scan_enable_port}_port_buffer -net_name ${scan_enable_port}_buffered

# high-fanout nets
# repair_design buffers a net of thousands of loads along its Steiner tree, which strung up to 35
# buffers in series on the unit reset copies (1 ns). Such a net first gets a buffer for each
# square of its loads, at their centre, so that repair_design sees short nets.
# The scan enable takes its squares too: repaired alone, its 42,000 loads were strung on a chain of
# BUFx24 buffers of 48 to 79 loads each, whose nets spanned up to 100 um, and R16's wires left
# 1.20 ns of slew at the fence pool's clock gates.
set fanout_skip_nets [lsearch -all -inline -not -exact $fanout_skip_nets scan_en*]
set fanout_side [um $fanout_square]
set fanout_trees 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [matches_any $fanout_skip_nets [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  if {[lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] CLK] >= 0} continue

  # The scan enable keeps its small squares. Elsewhere a square grows until its buffer has
  # fanout_square_loads loads on average: at 20 um, most of the 438 trees of trial X20 gave their
  # BUFx8 buffers 6 loads each, 7,898 buffers in all, the largest kind of cell that the repair added.
  set scan_enable [string match ${scan_enable_port}* [$net getName]]
  set side [expr {$scan_enable ? [um $scan_enable_square] : $fanout_side}]
  while 1 {
    set squares [dict create]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend squares "[expr {$x / $side}] [expr {$y / $side}]" $iterm
    }
    if {$scan_enable || $side >= [um $fanout_square_max]
        || [llength $loads] >= $fanout_square_loads * [dict size $squares]} break
    set side [expr {2 * $side}]
  }
  set name [$net getName]
  set index 0
  dict for {square members} $squares {
    if {[llength $members] < 2} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $members]
    set location [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell $fanout_buffer -net [get_nets $name] -load_pins $pins \
      -location $location -buffer_name fanout_${fanout_trees}_$index -net_name fanout_net_${fanout_trees}_$index
    incr index
  }
  incr fanout_trees
}
puts "fanout trees: $fanout_trees nets above $fanout_limit loads"

# Parasitics are estimated once the trees stand. Estimated ahead of them, every insert_buffer
# updated the estimate, and the loop ran for more than 40 minutes instead of seconds.
estimate_parasitics -placement

# The scan enable is held by case analysis in the constraints, which repair_design then passes
# over, and global routing met it as one net of 42,385 pins. It is left free for the repair.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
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
