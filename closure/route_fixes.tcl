# Three fixes on the routed database, before the ECO stage
#
# Clock inverters off clock nets: timing repair before the route may put a
# kit clock inverter (CKINVDC) on a data path, and the hand-off's scan chain
# trace passes only plain buffers and inverters, so such a cell on a scan
# path stops it. Each is replaced in place by the strongest plain inverter
# of its Vt that fits its footprint, and its nets are routed again.
#
# Router markers at a macro's pin edge: the east macros have all their pins
# on one side edge, a pin on every M4 track, and their own M4 supply rails
# start 24 nm inside that edge. Where the detailed route reaches such a pin
# from an M5 wire that runs over the macro's edge, the via's M4 enclosure
# reaches the rail and breaks the spacing rules. For each macro with markers
# at its pin edge, an M5 routing obstruction over the edge makes the router
# reach the pins on M4 from outside, and the macro's pin nets are routed
# again.
#
# Slew on the scan_mode and scan_en trees: every mode's case analysis holds
# both inputs constant, so the layout's timer gives their nets no slew and
# its repair leaves them, while sign-off limits their slew as on any net. The
# design is repaired once more with that case analysis taken off, on
# extracted parasitics, and only the new and resized cells move.
#
# Other wires and every other cell stay as they are. The stage writes the
# routed database back under its own name, because the ECO stage after it
# opens that name; the router's own result is kept as route_detailed.odb.

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage route {slow fast} 1

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report $layout_dir/route.drc.rpt

# The obstruction covers the pins and the rail ends, and keeps off the M5
# tracks beside the edge that the M4 wires jog up to.
set outside [expr {round(0.06 * $dbu)}]
set inside [expr {round(0.2 * $dbu)}]

proc count_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*bbox = *" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# clock inverters off clock nets
# The incremental global route starts before the first edit.
global_route -start_incremental
set nets [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^CKINVDCx[0-9p]+_ASAP7_75t_(\w+)$} $master all vt]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set choice {}
  foreach drive {1 2 3 4 5 6 8 11 13} {
    set candidate [$db findMaster INVx${drive}_ASAP7_75t_$vt]
    if {$candidate ne "NULL" && [$candidate getWidth] <= $width} {
      set choice $candidate
    }
  }
  if {$choice eq {}} {
    error "route fixes: no plain inverter fits [$inst getName] ($master)"
  }
  $inst swapMaster $choice
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
puts "inverters: $swapped clock inverters on data nets replaced by plain inverters"

# marker windows
set windows {}
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x1 y1 x2 y2]} {
    lappend windows [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
}
close $file
puts "markers: [llength $windows] in the detailed route"

# macros with markers at their pin edge
# A macro's pin edge is the side edge that its pins lie on.
set macros {}
set matched 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set near 0
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {$x2 >= $edge - $dbu && $x1 <= $edge + $dbu && $y2 >= [$box yMin] && $y1 <= [$box yMax]} {
      incr near
    }
  }
  if {$near == 0} {
    continue
  }
  incr matched $near
  if {$pins_west} {
    set x1 [expr {$edge - $outside}]
    set x2 [expr {$edge + $inside}]
  } else {
    set x1 [expr {$edge - $inside}]
    set x2 [expr {$edge + $outside}]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
  lappend macros $inst
  puts "markers: $near at the pin edge of [$inst getName], M5 obstruction over x [expr {$x1 / double($dbu)}]\
    to [expr {$x2 / double($dbu)}] um"
}
if {$matched < [llength $windows]} {
  puts "markers: [expr {[llength $windows] - $matched}] lie at no macro pin edge and are left to the ECO stage"
}
file copy -force $layout_dir/route.odb $layout_dir/route_detailed.odb
file copy -force $report $layout_dir/route_detailed.drc.rpt

# nets routed again
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
proc route_again {nets report} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route fixes: [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  puts "markers: [count_markers $report] left"
}
if {[dict size $nets] > 0} {
  route_again [dict keys $nets] $report
} else {
  global_route -end_incremental
}

# slew on the scan_mode and scan_en trees
# Extraction needs every net closed, so markers left above stop the stage here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route_fixes.spef
read_parasitics $layout_dir/route_fixes.spef
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
puts "slew: $changed cells added or resized with the case analysis of scan_mode and scan_en off"
if {$changed > 0} {
  route_again [dict keys $touched] $report
} else {
  global_route -end_incremental
}
check_placement -verbose
save_stage route
