# SLVT share of the cells in a netlist or DEF
# Usage: tclsh scripts/check_vt.tcl FILE
# Taps, fill and decaps are left out, as are the macros, as the layout's cell
# report counts them.

set file [lindex $argv 0]
set slvt_limit 25.0

if {![file exists $file]} {
  puts "FAIL: $file is missing"
  exit 1
}

array set count {L 0 R 0 SL 0}
set cells 0
set others {}
set in [open $file]
set def [string match *.def $file]
set section ""
while {[gets $in line] >= 0} {
  if {$def} {
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> keyword]} {
      set section $keyword
      continue
    }
    if {$section ne "COMPONENTS" || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
  } elseif {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $line -> master]} {
    continue
  }
  if {$master in {module input output wire assign}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr count($vt)
    incr cells
  } elseif {![regexp {^fake(ram|regfile)} $master]} {
    lappend others $master
  }
}
close $in

if {[llength $others] > 0} {
  puts "FAIL: [llength $others] cells of no known Vt flavour, first [lindex $others 0]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL: no cells found in $file"
  exit 1
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "cells %d: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $cells \
  $count(L) [expr {100.0 * $count(L) / $cells}] $count(R) [expr {100.0 * $count(R) / $cells}] $count(SL) $share]
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT is %.1f%% of cells, over %.0f%%" $share $slvt_limit]
  exit 1
}
puts "vt check: passed on $file"
