# Setup slack of the grant loop and of the token buckets, one corner and mode a session

source $::env(FLOW_DIR)/setup.tcl

set def_file $::env(DEF)
set spef_file $::env(SPEF)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC_[string toupper $mode])

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_kit_lefs
read_libraries [list $corner]
read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file

# In 1.0 the timer passes no rising edge through an OCC gate whose enable the
# func case makes constant, so the case moves onto the mux selects, as in the
# clock check, and scan_mode, which is static in func, starts no path. With
# the ECO the enables come from a register either way.
# The reset synchronizers' bypass keeps scan_mode's func value on its select
# pins, or each reset pin would time as a path past its synchronizer (1.0's
# mux, and 1.1's AND-OR gate, whose cell the ECO renames). The two copies
# that cross into the other fast domain have an OR-AND gate, whose A2 takes
# the inverted mode.
proc move_func_case {} {
  if {$::mode eq "func"} {
    unset_case_analysis [get_ports scan_mode]
    set_false_path -from [get_ports scan_mode]
    foreach mux {u_occ_core.u_mux u_occ_link.u_mux u_cfg_clk_mux} {
      set_case_analysis 0 [get_pins $mux.u_ao/A2]
      set_case_analysis 1 [get_pins $mux.u_ao/B2]
    }
    set bypass [get_pins -quiet {u_rst_*.u_bypass_ao/A2 eco1_u_rst_*_u_bypass_ao/A2}]
    set cross_functional [get_pins -quiet u_rst_*.u_bypass_oa/A2]
    set cross_test [get_pins -quiet u_rst_*.u_bypass_oa/B2]
    set found [expr {[llength $bypass] + [llength $cross_functional]}]
    if {$found != 5 || [llength $cross_test] != [llength $cross_functional]} {
      puts "FAIL: $found reset bypass select pins, expected 5"
      exit 1
    }
    set_case_analysis 0 $bypass
    if {[llength $cross_functional] > 0} {
      set_case_analysis 1 $cross_functional
      set_case_analysis 0 $cross_test
    }
  }
}
move_func_case
set_propagated_clock [all_clocks]
read_spef $spef_file
read_sdc $sdc_file
move_func_case
read_spef $spef_file

# endpoint groups: the registered grant closes the loop, and the buckets and
# token flags take the grant back as their charge
set groups {
  grant {u_sched.gnt_* u_sched.loop_onehot* u_sched.pointer_mask* u_sched.deficit*}
  bucket {u_quota.bucket*}
  token_flags {u_quota.token_ge1* u_quota.token_ge2*}
}
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $inst]/D]
      if {[llength $pin] > 0} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL: no endpoint of $group"
    exit 1
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "FAIL: no timed endpoint of $group"
    exit 1
  }
  set end [lindex $ends 0]
  set worst_pin [[$end vertex] pin]
  puts [format "paths %s %s %s: %d endpoints, worst setup slack %.1f ps at %s" $corner $mode $group \
    [llength $pins] [expr {1e12 * [$end slack]}] [get_full_name $worst_pin]]
  report_checks -to $worst_pin -path_delay max -format full_clock_expanded -digits 1
}
