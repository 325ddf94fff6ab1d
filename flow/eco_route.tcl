# detailed route of mended nets on a routed database

# The detailed router routes every net that has guides, so the guides of the nets left alone are
# cleared. With them, X9's ECO route assigned tracks to 1.94 million wires and began its first pass
# again; without them, six nets gave it 512.
proc clear_other_guides {touched} {
  foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
}

# A route can stop (DRT-1231) at a pin without an access point on a net that the edits never
# touched. That net's wires are taken off and the route runs again.
proc route_mended_nets {touched drc_report end_iteration attempts} {
  clear_other_guides $touched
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
      dict set touched [$net getName] 1
    }
    global_route -end_incremental
    clear_other_guides $touched
  }
}
