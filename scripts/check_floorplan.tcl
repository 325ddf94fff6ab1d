source flow/settings.tcl

# targets of the specification
set target_utilization 54.0
set target_aspect {1.8 2.3}
set target_macros {8 8 4}
set target_chains 16
set signal_metals {M1 M2 M3 M4 M5 M6 M7}
set target_slvt_pct 28.0

set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um {db value} {
  return [expr {double($value) / [[$db getTech] getDbUnitsPerMicron]}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_PLACED)
set block [[$placed_db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization at the floorplan, cells and macros over the core
set fp_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um $floorplan_db [$master getWidth]] * [um $floorplan_db [$master getHeight]]}]
}
set fp_core [$fp_block getCoreArea]
set core_area [expr {[um $floorplan_db [$fp_core dx]] * [um $floorplan_db [$fp_core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
# The outline was fixed at RTL freeze from 54%, and a later netlist is placed in it at whatever
# utilization its area gives, up to the placement density.
lassign $core_outline frozen_width frozen_height
set fp_width [um $floorplan_db [$fp_core dx]]
set fp_height [um $floorplan_db [$fp_core dy]]
verdict utilization [expr {abs(100 * $core_utilization - $target_utilization) < 1e-9 &&
    abs($fp_width - $frozen_width) < 1e-6 && abs($fp_height - $frozen_height) < 1e-6 &&
    $utilization <= 100 * $place_density}] \
  [format "core %.3f x %.3f um, the outline fixed at %.0f%% at RTL freeze; %.2f%% at the floorplan, at most %.0f%%" \
    $fp_width $fp_height $target_utilization $utilization [expr {100 * $place_density}]]

# outline
set width [um $placed_db [$core dx]]
set height [um $placed_db [$core dy]]
lassign $target_aspect aspect_min aspect_max
verdict outline [expr {$width > $height && $width / $height >= $aspect_min && $width / $height <= $aspect_max}] \
  [format "core %.2f x %.2f um, %.2f:1, long edge north" $width $height [expr {$width / $height}]]

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst [[$inst getBBox] xMin]]
  }
}
set macros [lsort -integer -index 2 $macros]
set misplaced {}
set groups {}
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misplaced "[$inst getName] [$inst getOrient]"
  }
  set group none
  foreach pattern $macro_groups {
    if {[string match $pattern [$inst getName]]} {
      set group $pattern
      break
    }
  }
  lappend groups $group
}
set runs {}
foreach group $groups {
  if {[lindex $runs end-1] ne $group} {
    lappend runs $group 0
  }
  lset runs end [expr {[lindex $runs end] + 1}]
}
set wanted_runs {}
foreach pattern $macro_groups count $target_macros {
  lappend wanted_runs $pattern $count
}
verdict macro_row [expr {$misplaced eq {} && $runs eq $wanted_runs}] \
  "[llength $macros] macros, west to east $runs, off the south edge or not upright: [join [concat [llength $misplaced] $misplaced] {, }]"

# pairs and channels
set bad_channels {}
set channel_widths {}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach {west east} [lmap entry $macros {lindex $entry 1}] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [expr {[$east_box xMin] - [$west_box xMax]}]
  lappend channel_widths [format %.2f [um $placed_db $gap]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $gap <= 0} {
    lappend bad_channels [llength $channel_widths]
    continue
  }
  set covered 0
  foreach box $blockages {
    if {[$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] &&
        [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
      set covered 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] && [$box yMin] < [$west_box yMax]} {
      set covered 0
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] &&
        [$box yMin] < [$west_box yMax]} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend bad_channels [llength $channel_widths]
  }
}
verdict channels [expr {$bad_channels eq {} && [llength $channel_widths] == [llength $macros] / 2}] \
  "pairs with pin edges facing across channels of $channel_widths um, blocked and free of rows and cells, except pairs: [llength $bad_channels] $bad_channels"

# pin sides and north order
set netlist [open $::env(CHECK_NETLIST)]
set header ""
while {[gets $netlist line] >= 0} {
  if {$header ne "" || [regexp "^module $design\\y" $line]} {
    append header $line
    if {[string match {*);*} $line]} break
  }
}
close $netlist
regexp {\((.*)\)} $header -> port_list
set ports [lmap port [split $port_list ,] {string trim $port}]

set north {}
set sides_ok 1
set layers_ok 1
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set name [$bterm getName]
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  if {$layer ni $signal_metals} {
    set layers_ok 0
  }
  set on_north [expr {[$box yMax] == [$die yMax]}]
  set on_west [expr {[$box xMin] == [$die xMin]}]
  set wants_north 0
  foreach prefix $north_groups {
    if {[string match $prefix* $base]} {
      set wants_north 1
    }
  }
  if {$wants_north} {
    lappend north [list $name [$box xMin] $layer [lsearch -exact $ports $base] $bit]
    if {!$on_north} {
      set sides_ok 0
    }
  } elseif {!$on_west} {
    set sides_ok 0
  }
}
verdict pin_sides $sides_ok "host_, dram_ and link_ on the north edge, every other port on the west edge"

set expected {}
foreach prefix $north_groups {
  foreach entry [lsort -integer -index 3 [lsort -integer -index 4 $north]] {
    if {[string match $prefix* [lindex $entry 0]]} {
      lappend expected [lindex $entry 0]
    }
  }
}
set by_x [lsort -integer -index 1 $north]
set order [lmap entry $by_x {lindex $entry 0}]
set first_wrong none
foreach found $order wanted $expected {
  if {$found ne $wanted} {
    set first_wrong "$found where $wanted belongs"
    break
  }
}
set alternate_ok 1
set index 0
foreach entry $by_x {
  if {[lindex $entry 2] ne [lindex $north_layers [expr {$index % [llength $north_layers]}]]} {
    set alternate_ok 0
  }
  incr index
}
verdict north_order [expr {$first_wrong eq "none" && $alternate_ok}] \
  "[llength $north] pins west to east in rtl port order, bits ascending, first out of order: $first_wrong, layers alternating $north_layers: $alternate_ok"

# routing layers
set top_signal [lindex $signal_layers end]
set bottom_signal [lindex $signal_layers 0]
verdict routing_layers [expr {$top_signal eq [lindex $signal_metals end] && $bottom_signal in $signal_metals && $layers_ok}] \
  "signals routed on [join $signal_layers { to }], every pin on M7 or below"

# scan chains
# fanout of a net through buffers and inverters: flop pins and ports
proc fanout {net} {
  global buffer_masters
  set pins {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set buffer 0
    foreach pattern $buffer_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set buffer 1
      }
    }
    if {!$buffer} {
      lappend pins $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [fanout [$output getNet]] more_pins more_ports
        lappend pins {*}$more_pins
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $pins $ports]
}

proc flops_on {pins pin_name} {
  set flops {}
  foreach iterm $pins {
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

set first_stages {}
foreach port $async_inputs {
  lassign [fanout [[$block findBTerm $port] getNet]] pins
  foreach flop [flops_on $pins D] {
    lappend first_stages [$flop getName]
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set chained 0
set complete 0
set bad_ends 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set last ""
  set length 0
  while {$length <= $flop_count} {
    lassign [fanout $net] pins ports
    if {"$scan_out_port\[$chain\]" in $ports} {
      incr complete
      break
    }
    set next [flops_on $pins SI]
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
    incr length
  }
  incr chained $length
  if {$last ne "" && [$last getName] in $first_stages} {
    incr bad_ends
  }
}
verdict scan_chains [expr {$complete == $target_chains && $scan_chains == $target_chains &&
    $chained == $flop_count && $bad_ends == 0}] \
  "$complete of $scan_chains chains from scan_in to scan_out, $chained of $flop_count scan flops, $bad_ends ending on a synchronizer's first stage"

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
verdict slvt_share [expr {100.0 * $slvt / $cells <= $target_slvt_pct}] [format "%d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
