read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# westmost macro upside down
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set inst [lindex [lsort -integer -index 1 $macros] 0 0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM

# first two host pins swapped
set pins {}
foreach name {host_cmd_valid host_cmd_ready} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$bpin getBBox]
  lappend pins [list $name [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] [$box xCenter] [$box yCenter]]
}
set units [$block getDbUnitsPerMicron]
foreach pin $pins other [lreverse $pins] {
  place_pin -pin_name [lindex $pin 0] -layer [lindex $other 1] -force_to_die_boundary \
    -location [list [expr {double([lindex $other 2]) / $units}] [expr {double([lindex $other 3]) / $units}]]
}

write_db $::env(STAGE_OUTPUT)
