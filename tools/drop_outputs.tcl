# Copy a flat netlist with some output ports turned into plain wires
# Usage: tclsh tools/drop_outputs.tcl IN.v OUT.v PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the module header
set open [string first "(" $text [string first "module " $text]]
set close [string first ");" $text $open]
set names [lmap name [split [string range $text $open+1 $close-1] ,] { string trim $name }]

foreach port $ports {
  set at [lsearch -exact $names $port]
  if {$at < 0} {
    error "$port is not in the port list of $source"
  }
  set names [lreplace $names $at $at]
  set pattern [format {(\n\s*)output(\s+\[[^\]]*\])?\s+%s\s*;} $port]
  if {![regsub $pattern $text "\\1wire\\2 $port;" text]} {
    error "no output declaration of $port in $source"
  }
}
set text [string replace $text $open+1 $close-1 [join $names ", "]]

set file [open $target w]
puts -nonewline $file $text
close $file
