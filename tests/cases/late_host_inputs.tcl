lassign $argv netlist_file late_file

# the netlist's top becomes muskie_ote_inner, behind three registers on every host input
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist

if {![regexp -indices {module\s+muskie_ote\s*\(} $text header]} {
  puts "no module muskie_ote in $netlist_file"
  exit 1
}
set body_end [string first "endmodule" $text [lindex $header 1]]
set ports [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} \
  [string range $text [lindex $header 0] $body_end]]
set text [string replace $text {*}$header "module muskie_ote_inner("]

set names {}
set declarations {}
set stages {}
set connections {}
foreach {match direction range name} $ports {
  if {$range ne ""} {
    append range " "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  if {$direction eq "input" && [string match host_* $name]} {
    lappend declarations "  reg $range${name}_stage1, ${name}_stage2, ${name}_stage3;"
    lappend stages "    ${name}_stage1 <= $name;" "    ${name}_stage2 <= ${name}_stage1;" \
      "    ${name}_stage3 <= ${name}_stage2;"
    lappend connections "    .$name\(${name}_stage3\)"
  } else {
    lappend connections "    .$name\($name\)"
  }
}
if {[llength $stages] == 0} {
  puts "no host inputs in the ports of muskie_ote"
  exit 1
}
puts "[expr {[llength $stages] / 3}] host inputs delayed by three cycles"

set late [open $late_file w]
puts $late $text
puts $late "module muskie_ote([join $names ", "]);"
puts $late [join $declarations \n]
puts $late "  always @(posedge core_clk) begin"
puts $late [join $stages \n]
puts $late "  end"
puts $late "  muskie_ote_inner u_inner (\n[join $connections ",\n"]\n  );"
puts $late "endmodule"
close $late
