# Print one field of design.json, a list one item a line
# Usage: tclsh scripts/design_field.tcl design.json bench.files [optional]
package require json

lassign $argv path key optional
if {![file exists $path]} {
  puts stderr "$path is missing"
  exit 1
}
set file [open $path]
set value [json::json2dict [read $file]]
close $file

foreach part [split $key .] {
  if {[string is integer -strict $part]} {
    if {$part >= [llength $value]} {
      puts stderr "$key: no item $part in $path"
      exit 1
    }
    set value [lindex $value $part]
  } elseif {[catch {dict get $value $part} value]} {
    if {$optional eq "optional"} {
      exit 0
    }
    puts stderr "$key: no field $part in $path"
    exit 1
  }
}

if {$value eq "null"} {
  exit 0
}
if {[regexp {^(files|inc|plusargs|data)$} [lindex [split $key .] end]]} {
  foreach item $value {
    puts $item
  }
} else {
  puts $value
}
