# Trial X5b of the seventh route pass (runs/route_pass_7.rst); no stage of the flow sources it.
# Sourced by global placement after global_placement, it sets the fence pool's clock gates of each
# pattern on a lattice over the box of their registers and frees them again. In X5b an
# incremental global_placement followed with the gates held in place, but placed nothing, since
# every cell was placed; the gates' enable logic stayed where placement had put it.
set spread_gate_patterns {*u_pool.g_row*.u_payload_gate.u_icg *u_pool.g_row*.u_next_gate.u_icg}
# share of the registers, at each end, left out of the box in x and in y
set spread_gate_trim 0.05

# clock gates on a lattice
# A gate's registers are the loads of its output. The gates of one pattern are laid in name
# order on a lattice of the box that holds their registers, snapped to the rows and sites, and
# held fixed until they are freed below.
proc percentile {values share} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}
proc spread_gates {pattern} {
  global spread_gate_trim
  set named {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set gates [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  if {[llength $gates] < 2} {
    error "spread gates: [llength $gates] instances match $pattern"
  }
  set xs {}
  set ys {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x0 [percentile $xs $spread_gate_trim]
  set x1 [percentile $xs [expr {1 - $spread_gate_trim}]]
  set y0 [percentile $ys $spread_gate_trim]
  set y1 [percentile $ys [expr {1 - $spread_gate_trim}]]
  set count [llength $gates]
  set columns [expr {max(1, round(sqrt($count * double($x1 - $x0) / max(1, $y1 - $y0))))}]
  set lines [expr {($count + $columns - 1) / $columns}]
  set rows [[block] getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
    set row NULL
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {$x < [$box xMin] || $x >= [$box xMax]} continue
      if {$row eq "NULL" || abs([$box yMin] - $y) < abs([[$row getBBox] yMin] - $y)} {
        set row $candidate
      }
    }
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    incr index
  }
  puts [format "spread gates: %d of %s on %d x %d over %.1f-%.1f x %.1f-%.1f um" $count $pattern \
    $columns $lines [to_um $x0] [to_um $x1] [to_um $y0] [to_um $y1]]
  return $gates
}
set spread {}
foreach pattern $spread_gate_patterns {
  lappend spread {*}[spread_gates $pattern]
}
foreach gate $spread {
  $gate setPlacementStatus PLACED
}
