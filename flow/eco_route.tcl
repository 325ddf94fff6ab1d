# detailed route of mended nets on a routed database

# Every net keeps its guides, so the router takes the whole design again. With the guides of the
# untouched nets cleared, the router drops their wiring: the epoch check's route on X11 kept
# 16 mm of the 2.56 m of wire.

# A route can stop (DRT-1231) at a pin without an access point on a net that the edits never
# touched. That net's wires are taken off and the route runs again.
proc route_mended_nets {touched drc_report end_iteration attempts} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iteration \
      -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= $attempts || $pins eq ""} {
      error $message
    }
    global_route -start_incremental
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "route attempt $attempt stopped at $pin, whose net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  check_wiring
}

# signal and clock nets of two pins or more without a wire
proc unwired_nets {} {
  set names {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc check_wiring {} {
  set names [unwired_nets]
  if {[llength $names] > 0} {
    error "[llength $names] nets of two pins or more have no wire, among them [lrange $names 0 4]"
  }
  puts "wiring: every net of two pins or more has a wire"
}
