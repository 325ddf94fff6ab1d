# usage: STAGE_INPUT=DB [WIRING_BREAK=1] openroad -exit scripts/check_wiring.tcl
# With WIRING_BREAK=1 one routed net loses its wire first, and the check must fail.
set stage_corners slow
source flow/setup.tcl
source flow/eco_route.tcl
read_db $::env(STAGE_INPUT)

if {[info exists ::env(WIRING_BREAK)] && $::env(WIRING_BREAK) eq "1"} {
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
      puts "wiring: [$net getName] loses its wire"
      odb::dbWire_destroy [$net getWire]
      break
    }
  }
}
check_wiring
