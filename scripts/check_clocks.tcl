# Clock insertion delay and skew of the fast domains on a routed DEF

source $::env(FLOW_DIR)/setup.tcl
set corner_tag(typical) TT

set def_file $::env(DEF)
set spef_files $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_[string toupper $mode])
set insertion_limit 350.0
set skew_limit 80.0

set errors {}
proc fail {message} {
  lappend ::errors $message
  puts "FAIL: $message"
}

foreach file [list $def_file $sdc_file {*}$spef_files] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# One mode and corner a session: with the modes and corners loaded as
# scenes, no clock path reached a register.
read_kit_lefs
read_libraries [list $corner]
read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file

# In func the OCC gates are held open through scan_mode, and the timer passes
# no rising edge through a clock gate whose enable is constant. The mode's
# scan_mode case is therefore moved onto the select inputs of the three clock
# muxes, which keeps the same clock paths and leaves the gate enables free.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_mode]
  foreach mux {u_occ_core.u_mux u_occ_link.u_mux u_cfg_clk_mux} {
    set_case_analysis 0 [get_pins $mux.u_ao/A2]
    set_case_analysis 1 [get_pins $mux.u_ao/B2]
  }
}
set_propagated_clock [all_clocks]

# parasitics
if {[llength $spef_files] > 1} {
  puts "FAIL: more than one SPEF: $spef_files"
  exit 1
} elseif {[llength $spef_files] == 1} {
  read_spef [lindex $spef_files 0]
  puts "parasitics: [lindex $spef_files 0]"
} else {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "parasitics: extracted from the routed wires of $def_file"
}

# arrivals
# Each clock pin's late arrival of the rising clock edge, per clock.
# Only paths tagged as clock paths count, because scan_mode and scan_en also
# reach some clock pins as data. The slack report runs the timing update
# that the path queries need.
report_worst_slack -max -digits 1
set sinks [all_registers -clock_pins]
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set macro_pins 0
foreach pin [get_pins -quiet {*/clk */rclk */wclk}] {
  if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
    if {![dict exists $sink_names [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}
puts "sinks: [llength $sinks] clock pins, $macro_pins of them on macros"
set arrivals [dict create]
set reached [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![string match "*(clock prop)*" $tag]} {
        continue
      }
      if {![regexp {^\d+ \S+ \^max (\S+) \^ } $tag -> clock]} {
        puts "FAIL: unparsed path tag at $name: $tag"
        exit 1
      }
      dict lappend arrivals $clock [list [expr {1e12 * [$path arrival]}] $name]
      dict set reached $name 1
    }
    $paths finish
  }
}

# figures by corner, mode and domain
# The OCC control flops count for insertion delay but not for skew, since
# they run on the free fast clock ahead of the OCC. The cfg and scan_clk
# domains are reported but not judged.
proc domain_of {clock} {
  switch -- $clock {
    core_clk - core_clk_occ { return core }
    link_clk - link_clk_occ { return link }
    cfg_clk { return cfg }
    scan_clk { return scan }
  }
  return ""
}

puts [format "%-6s %-8s %-6s %6s %10s %8s  %s" corner mode domain sinks insertion skew "latest sink"]
set unclocked [expr {[llength $sinks] - [dict size $reached]}]
if {$unclocked > 0} {
  fail "$unclocked of [llength $sinks] clock pins see no clock"
}
set by_domain [dict create]
dict for {clock entries} $arrivals {
  set domain [domain_of $clock]
  if {$domain eq ""} {
    fail "clock $clock belongs to no domain"
    continue
  }
  foreach entry $entries {
    dict lappend by_domain $domain $entry
  }
}
foreach domain {core link cfg scan} {
  if {![dict exists $by_domain $domain]} {
    if {$domain in {core link}} {
      fail "no $domain sinks"
    }
    continue
  }
  set entries [lsort -real -index 0 [dict get $by_domain $domain]]
  lassign [lindex $entries end] latest latest_pin
  set skew_entries {}
  foreach entry $entries {
    if {![regexp {^u_occ_(core|link)\.} [lindex $entry 1]]} {
      lappend skew_entries $entry
    }
  }
  set judged [expr {$domain in {core link}}]
  if {[llength $skew_entries] == 0} {
    set skew 0.0
  } else {
    set skew [expr {[lindex $skew_entries end 0] - [lindex $skew_entries 0 0]}]
  }
  puts [format "%-6s %-8s %-6s %6d %8.1fps %6.1fps  %s%s" $corner $mode $domain [llength $entries] \
    $latest $skew $latest_pin [expr {$judged ? "" : " (not judged)"}]]
  if {[llength $skew_entries] > 0} {
    puts [format "       skew from %s (%.1f ps) to %s (%.1f ps)" [lindex $skew_entries 0 1] [lindex $skew_entries 0 0] \
      [lindex $skew_entries end 1] [lindex $skew_entries end 0]]
  }
  if {!$judged} {
    continue
  }
  if {$latest > $insertion_limit} {
    fail [format "%s %s %s: insertion delay %.1f ps at %s" $corner $mode $domain $latest $latest_pin]
  }
  if {$skew > $skew_limit} {
    fail [format "%s %s %s: skew %.1f ps, from %s to %s" $corner $mode $domain $skew \
      [lindex $skew_entries 0 1] [lindex $skew_entries end 1]]
  }
}

if {[llength $errors] > 0} {
  puts "clock check: [llength $errors] failures in $def_file"
  exit 1
}
puts "clock check: passed on $def_file"
