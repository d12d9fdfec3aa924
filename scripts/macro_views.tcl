# Run-time copies of the SRAM macros' Liberty without internal or leakage power.
# Sign-off adds the specification's power for each macro on top of what its Liberty states, so these copies state none.
# Usage: tclsh scripts/macro_views.tcl OUT_DIR LIB..
set out [lindex $argv 0]
file mkdir $out

foreach source [lrange $argv 1 end] {
  set file [open $source]
  set text [read $file]
  close $file

  # Each internal_power group, with its nested groups, up to its closing brace
  set removed 0
  while {[regexp -indices {internal_power\s*\(\s*\)\s*\{} $text group]} {
    set depth 1
    set at [expr {[lindex $group 1] + 1}]
    while {$depth > 0} {
      if {$at >= [string length $text]} {
        error "$source: an internal_power group has no closing brace"
      }
      switch -- [string index $text $at] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
      }
      incr at
    }
    set text [string replace $text [lindex $group 0] [expr {$at - 1}]]
    incr removed
  }
  set leakage [regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0;} text]

  if {$removed == 0 || $leakage != 1} {
    error "$source: expected internal_power groups and one cell_leakage_power, found $removed and $leakage"
  }
  if {[regexp {internal_power|leakage_power\s*\(} $text]} {
    error "$source: power is left after the edit"
  }

  set target [file join $out [file tail $source]]
  set file [open $target w]
  puts $file "/* Copy of [file tail $source] without internal and leakage power, written by scripts/macro_views.tcl */"
  puts -nonewline $file $text
  close $file
  puts "$target: $removed internal_power groups removed"
}
