set slvt_limit_pct 28.0
set input $::env(VT_MIX_INPUT)

# cells by master, from a database or a netlist
set masters {}
if {[string match *.odb $input]} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
} else {
  set netlist [open $input]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $netlist
}

# taps, fill and decaps have no threshold voltage that matters
set cells 0
set slvt 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL vt_mix: no standard cells in $input"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}]
puts [format "%s vt_mix: %d of %d cells SLVT, %.2f%% against %.0f%% at most, in %s" \
  $verdict $slvt $cells $share $slvt_limit_pct $input]
exit [expr {$verdict eq "FAIL"}]
