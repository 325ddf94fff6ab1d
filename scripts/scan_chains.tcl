source flow/settings.tcl
lassign $argv netlist_file plusargs_file

# scan inputs and buffers of every net
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist

set scan_loads [dict create]
set buffer_loads [dict create]
set scan_outputs [dict create]
set flop_count 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
    dict lappend buffer_loads $source [list $target 0]
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master inst pins]} continue
  set nets [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
    dict set nets $pin $net
  }
  if {[string match $scan_flops $master]} {
    incr flop_count
    if {[dict exists $nets SI]} {
      dict lappend scan_loads [dict get $nets SI] $inst
    }
    if {[dict exists $nets QN]} {
      dict set scan_outputs $inst [dict get $nets QN]
    }
    continue
  }
  foreach pattern $buffer_masters {
    if {[string match $pattern $master] && [dict exists $nets A] && [dict exists $nets Y]} {
      dict lappend buffer_loads [dict get $nets A] [list [dict get $nets Y] [string match INV* $master]]
    }
  }
}

# scan flops and ports reached from a net through buffers and inverters
proc reached {net inverted depth} {
  global scan_loads buffer_loads scan_out_port
  set found {}
  if {[regexp "^$scan_out_port\\\[\\d+\\\]\$" $net]} {
    lappend found [list port $net $inverted]
  }
  if {[dict exists $scan_loads $net]} {
    foreach flop [dict get $scan_loads $net] {
      lappend found [list flop $flop $inverted]
    }
  }
  if {[dict exists $buffer_loads $net] && $depth < 32} {
    foreach load [dict get $buffer_loads $net] {
      lassign $load output inverting
      lappend found {*}[reached $output [expr {$inverted ^ $inverting}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# walk each chain from scan_in to scan_out
set plusargs {}
set chained 0
set failures 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net "$scan_in_port\[$chain\]"
  set length 0
  set inverted 0
  set end ""
  while {$end eq ""} {
    set found [reached $net $inverted 0]
    if {[llength $found] != 1} {
      set end "[llength $found] scan inputs or ports on net $net after $length flops"
      break
    }
    lassign [lindex $found 0] kind name inverted
    if {$kind eq "port"} {
      if {$name ne "$scan_out_port\[$chain\]"} {
        set end "reaches $name after $length flops"
      }
      break
    }
    incr length
    set inverted [expr {!$inverted}]
    if {![dict exists $scan_outputs $name]} {
      set end "$name has no output after $length flops"
    } elseif {$length > $flop_count} {
      set end "loops after $length flops"
    } else {
      set net [dict get $scan_outputs $name]
    }
  }
  if {$end ne ""} {
    puts "FAIL scan chain $chain: $end"
    incr failures
    continue
  }
  puts "scan chain $chain: $length flops, [expr {$inverted ? "inverted" : "not inverted"}] at $scan_out_port\[$chain\]"
  incr chained $length
  lappend plusargs +length$chain=$length +inverted$chain=$inverted
}
puts "scan chains: $chained of $flop_count scan flops on $scan_chains chains"

set output [open $plusargs_file w]
puts $output [join $plusargs]
close $output
exit [expr {$failures > 0}]
