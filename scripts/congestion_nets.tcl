# usage: CONGESTION_INPUT=IN.odb CONGESTION_REPORT=IN.congestion.rpt [CONGESTION_WINDOW="x0 y0 x1 y1"]
#   openroad -exit scripts/congestion_nets.tcl
# Reads the global router's congestion report of a database and tells which nets cross its
# overflowed routing cells: by unit, by the kind of cell that drives them, and the nets that cross
# the most. A unit is the hierarchy of the named cells on a net, to two levels (u_dispatcher.u_read_data);
# cells that the flow added (buffers, clones, tree cells) carry no unit, so a net of those only is
# counted under the name stem of its driver. CONGESTION_WINDOW, in microns, keeps only the routing
# cells whose centre lies inside it. The script stops with an error on a report line it cannot
# read, on a net that the database does not hold, or on a report without overflow.
read_db $::env(CONGESTION_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set window {}
if {[info exists ::env(CONGESTION_WINDOW)] && $::env(CONGESTION_WINDOW) ne ""} {
  set window $::env(CONGESTION_WINDOW)
  if {[llength $window] != 4} {
    error "congestion_nets: CONGESTION_WINDOW needs four numbers, got '$window'"
  }
}

# The report has one entry per overflowed routing cell and layer:
#   violation type: Horizontal congestion
#     srcs: net:NAME net:NAME ...
#     comment: capacity:C usage:U overflow:O
#     bbox = (X0, Y0) - (X1, Y1) on Layer L
# The layer is '-' where the router reports its two-dimensional grid. The router writes a bounded
# number of entries, so on a heavily congested route the figures are those of the cells that it
# wrote, which the first line of the output counts.
set report [open $::env(CONGESTION_REPORT)]
set entries 0
set kept 0
set state none
set net_cells [dict create]
set net_overflow [dict create]
set layer_cells [dict create]
while {[gets $report line] >= 0} {
  set text [string trim $line]
  if {$text eq ""} continue
  if {[string match "violation type:*" $text]} {
    if {$state ne "none" && $state ne "bbox"} {
      error "congestion_nets: entry $entries ends before its bbox"
    }
    incr entries
    set srcs {}
    set overflow ""
    set state type
  } elseif {[string match "srcs:*" $text]} {
    set srcs {}
    foreach token [lrange [split $text " "] 1 end] {
      if {$token eq ""} continue
      if {![string match "net:*" $token]} {
        error "congestion_nets: source '$token' is not a net in entry $entries"
      }
      lappend srcs [string range $token 4 end]
    }
    set state srcs
  } elseif {[regexp {^comment: capacity:(\d+) usage:(\d+) overflow:(\d+)$} $text -> capacity usage overflow]} {
    set state info
  } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $text -> x0 y0 x1 y1 layer]} {
    if {$state ne "info" || $overflow eq ""} {
      error "congestion_nets: bbox without congestion information in entry $entries"
    }
    set state bbox
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$window ne ""} {
      lassign $window wx0 wy0 wx1 wy1
      if {$x < $wx0 || $x > $wx1 || $y < $wy0 || $y > $wy1} continue
    }
    incr kept
    dict incr layer_cells $layer
    foreach net $srcs {
      dict incr net_cells $net
      dict incr net_overflow $net $overflow
    }
  } else {
    error "congestion_nets: unread line '$text'"
  }
}
close $report
if {$entries == 0} {
  error "congestion_nets: the report holds no overflow"
}
if {$state ne "bbox"} {
  error "congestion_nets: the last entry ends before its bbox"
}
puts "congestion_nets: $entries overflowed cells in the report, $kept inside the window"
puts "by layer: [lsort -stride 2 $layer_cells]"

# unit of a cell name: two levels of hierarchy, without bit indices
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^(u_|g_)} $name]} {
    return ""
  }
  set parts [split $name .]
  set unit [join [lrange $parts 0 1] .]
  if {[llength $parts] <= 2} {
    set unit [lindex $parts 0]
  }
  regsub -all {\[\d+\]} $unit {[]} unit
  return $unit
}

proc stem_of {name} {
  regsub -all {\d+} [string map {\\ {}} $name] {N} stem
  return $stem
}

set by_unit [dict create]
set by_kind [dict create]
set rows {}
dict for {name cells} $net_cells {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "congestion_nets: net $name of the report is not in the database"
  }
  set driver ""
  set units [dict create]
  set pins 0
  set x0 ""
  foreach iterm [$net getITerms] {
    incr pins
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      dict incr units $unit
    }
    lassign [$inst getLocation] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$driver ne "" && [unit_of [$driver getName]] ne ""} {
    set unit [unit_of [$driver getName]]
  } elseif {[dict size $units] > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  } elseif {$driver ne ""} {
    set unit "([stem_of [$driver getName]])"
  } else {
    set unit "(port)"
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} master
    set kind "[$net getSigType] $master"
  } else {
    set kind "[$net getSigType] port"
  }
  dict incr by_unit $unit $cells
  dict incr by_kind $kind $cells
  set span [expr {$x0 eq "" ? 0 : ($x1 - $x0 + $y1 - $y0) / double($dbu)}]
  lappend rows [list $name $cells [dict get $net_overflow $name] $pins [format %.1f $span] $unit $kind]
}

set total [tcl::mathop::+ {*}[dict values $net_cells]]
puts "\nnet crossings of overflowed cells: $total, over [dict size $net_cells] nets"
puts "\nby unit (crossings, share)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "  %-48s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts "\nby driver kind (crossings, share), the first 30"
set index 0
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  if {[incr index] > 30} break
  puts [format "  %-48s %8d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts "\nnets that cross the most overflowed cells, the first 60"
puts [format "  %-60s %6s %6s %5s %8s  %s" net cells over pins span unit/kind]
foreach row [lrange [lsort -index 1 -integer -decreasing $rows] 0 59] {
  lassign $row name cells overflow pins span unit kind
  puts [format "  %-60s %6d %6d %5d %8s  %s / %s" $name $cells $overflow $pins $span $unit $kind]
}
