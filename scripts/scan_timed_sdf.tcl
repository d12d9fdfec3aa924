# Routed delays of one corner in shift mode as SDF, for the timed scan shift
# (make scan-shift-timed), with the register that the tester's port timing
# counts from.
#
# The SDF is the whole design's, as scripts/occ_sdf.tcl writes it (the two
# agree line for line but for rounding: case analysis and disabled arcs do not
# change what write_sdf writes, and the SI checks are there in both). This
# script reads the shift constraints instead of capture's, needs none of the
# OCC check's cells, and gives the register clock pin that the shift
# constraints count the tester's port delays from (at_mean_arrival), where
# the bench moves scan_in.
#
# Environment: DEF, SPEF, SDC_SHIFT, CORNER (slow or fast), OUT_DIR, and
# FLOW_DIR, PLATFORM_DIR, LAYOUT_DIR, TOOL_THREADS for flow/setup.tcl.
# Writes OUT_DIR/shift.sdf and OUT_DIR/reference.txt.

source $::env(FLOW_DIR)/setup.tcl

set def_file $::env(DEF)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC_SHIFT)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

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
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SDF carries no derate.
unset_timing_derate
read_spef $spef_file
puts "parasitics: $spef_file"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tester's inputs change at the block's mean scan_clk arrival: the
# constraints count their port delays from the register clock pin nearest
# the mean (at_mean_arrival). It is picked again here with the parasitics.
set words [at_mean_arrival scan_clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  puts "FAIL: at_mean_arrival gave no reference pin for scan_clk: $words"
  exit 1
}
set pin [lindex $words $at+1]
set values {}
foreach min_max {min max} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]] || ![string match "* scan_clk ^ *" [$path tag]]} {
        continue
      }
      set value [expr {1e12 * [$path arrival]}]
      if {$found eq "" || ($min_max eq "max" ? $value > $found : $value < $found)} {
        set found $value
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    puts "FAIL: no scan_clk arrival at [get_full_name $pin]"
    exit 1
  }
  lappend values $found
}
set instance [get_full_name [get_cells -of_objects $pin]]
set out [open $out_dir/reference.txt w]
puts $out [format "reference %s %s %.2f %.2f" $instance [get_property $pin lib_pin_name] {*}$values]
close $out
puts [format "reference: %s, scan_clk at %.1f ps early and %.1f ps late" [get_full_name $pin] {*}$values]

write_sdf -divider . -digits 2 -no_timestamp -no_version $out_dir/shift.sdf.part
file rename -force $out_dir/shift.sdf.part $out_dir/shift.sdf
puts "sdf: $out_dir/shift.sdf"
