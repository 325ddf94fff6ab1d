# usage: UNIT_MAP_INPUT=IN.odb UNIT_MAP_OUTPUT=OUT.txt openroad -exit scripts/unit_map.tcl
read_db $::env(UNIT_MAP_INPUT)
set block [ord::get_db_block]
set out [open $::env(UNIT_MAP_OUTPUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
