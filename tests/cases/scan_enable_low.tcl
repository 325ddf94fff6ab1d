lassign $argv netlist_file broken_file

# the first scan flop of the netlist loses its scan enable, so it loads D in every shift cycle
set netlist [open $netlist_file]
set text [read $netlist]
close $netlist

if {![regexp -indices {\n\s*SDFH\w+\s+(\S+)\s*\([^;]*?\.SE\(\s*([^()]*?)\s*\)} $text -> flop enable]} {
  puts "no scan flop with a scan enable in $netlist_file"
  exit 1
}
puts "scan enable of [string range $text {*}$flop] tied low"
set text [string replace $text {*}$enable "1'b0"]

set broken [open $broken_file w]
puts -nonewline $broken $text
close $broken
