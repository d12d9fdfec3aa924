# Paths from each OCC's mode synchronizer to its clock gate enable and pulse counter, one corner and mode a session

source $::env(FLOW_DIR)/setup.tcl

set def_file $::env(DEF)
set spef_file $::env(SPEF)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC_[string toupper $mode])
set out_dir $::env(OUT_DIR)
set run ${corner}_$mode

set errors {}
proc fail {message} {
  lappend ::errors $message
  puts "FAIL: $::run: $message"
}

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
file mkdir $out_dir

read_kit_lefs
read_libraries [list $corner]
read_def $def_file
read_spef $spef_file
set clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max -digits 1

# Setup is judged at SS and hold at FF, as in sign-off. The other check of
# each corner is reported for the record.
set judged [expr {$corner eq "slow" ? "max" : "min"}]
set tag $corner_tag($corner)
set scan_mode_case [dict get {func 0 shift 1 capture 1} $mode]

proc ps {value} {
  return [format %.1f $value]
}

# scan_mode keeps its case value of the mode, and nothing is set on the
# synchronizer's output, so the paths behind it stay timed.
set value [sta::pin_case_logic_value [sta::find_pin scan_mode]]
if {$value ne $scan_mode_case} {
  fail "scan_mode has case value '$value', not $scan_mode_case"
}

set report [open $out_dir/$run.rpt w]
set table [open $out_dir/$run.txt w]
puts $table "corner mode occ target check slack_ps from to"
set found 0
foreach domain {core link} {
  set sources [get_cells -quiet u_occ_$domain.u_mode_sync.q*]
  if {[llength $sources] != 1} {
    fail "[llength $sources] output flops of the mode synchronizer in u_occ_$domain"
    continue
  }
  set source_name [get_full_name $sources]
  set clock_pin [get_pins -of_objects $sources -filter "name == CLK"]
  foreach pin [get_pins -of_objects $sources -filter "direction == output"] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      fail "[get_full_name $pin] is held at $value"
    }
  }

  set targets [list gate_enable [get_pins -quiet u_occ_$domain.u_gate.u_icg/ENA]]
  set counters [get_cells -quiet u_occ_$domain.pulse_count*]
  if {[llength $counters] != 2} {
    fail "[llength $counters] pulse counter flops in u_occ_$domain"
  }
  foreach counter $counters {
    lappend targets counter_clear [get_pins -quiet -of_objects $counter -filter "name == D"]
  }

  foreach {target pin} $targets {
    if {[llength $pin] != 1} {
      fail "no pin for the $target path in u_occ_$domain"
      continue
    }
    set pin_name [get_full_name $pin]
    foreach check {max min} {
      set paths [find_timing_paths -from $clock_pin -to $pin -path_delay $check -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        fail "no timed $check path from $source_name to $pin_name"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$check path from $source_name to $pin_name has no slack ($slack)"
        continue
      }
      incr found
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      puts $table [format "%s %s %s %s %s %s %s %s" $tag $mode $domain $target $name [ps $slack] $source_name $pin_name]
      puts [format "%-2s %-7s %-4s %-13s %-5s %8s ps  %s%s" $tag $mode $domain $target $name [ps $slack] $pin_name \
        [expr {$check eq $judged ? "" : " (not judged)"}]]
      if {$check eq $judged && $slack < 0.0} {
        fail "$name slack [ps $slack] ps from $source_name to $pin_name"
      }
      with_output_to_variable text [list report_checks -from $clock_pin -to $pin -path_delay $check \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      puts $report $text
    }
  }
}
close $table
close $report

if {[llength $errors] > 0} {
  puts "occ paths: [llength $errors] failures at $tag in $mode on $def_file"
  exit 1
}
puts "occ paths: passed, $found paths at $tag in $mode on $def_file"
