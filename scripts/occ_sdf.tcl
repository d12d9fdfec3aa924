# Routed delays of one corner as SDF, with the OCC arrivals that the gate-level bench needs

source $::env(FLOW_DIR)/setup.tcl

set def_file $::env(DEF)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC_CAPTURE)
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

# The SDF carries no derate, so the leaf arrivals are taken without one, for
# the bench to compare with its own.
unset_timing_derate
read_spef $spef_file
report_worst_slack -max -digits 1

# Arrival at a pin from the rising edge of a clock, in ps: of the clock
# itself, or of data launched by it (either transition). It is empty where
# that clock does not reach.
proc arrival {pin clock min_max kind} {
  set found ""
  set transitions [expr {$kind eq "clock" ? "rise" : "rise fall"}]
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock prop)*" $tag] != ($kind eq "clock")} {
          continue
        }
        if {![regexp "^\\d+ \\S+ \[\\^v\]$min_max (\\S+) (\[\\^v\]) " $tag -> path_clock edge]} {
          puts "FAIL: unparsed path tag at [get_full_name $pin]: $tag"
          exit 1
        }
        if {$path_clock ne $clock || $edge ne "^"} {
          continue
        }
        set value [expr {1e12 * [$path arrival]}]
        if {$found eq "" || ($min_max eq "max" ? $value > $found : $value < $found)} {
          set found $value
        }
      }
      $paths finish
    }
  }
  return $found
}

set timing [open $out_dir/occ_timing.txt w]

# latest leaf
# Capture mode defines core_clk_occ and link_clk_occ at the mux outputs, so
# a clock pin tagged with one of them is a leaf of that OCC's tree. Macro
# clock pins are left out because the bench watches a flop.
foreach {domain clock} {core core_clk_occ link link_clk_occ} {
  set latest ""
  set latest_arrival -1.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set value [arrival $pin $clock max clock]
    if {$value eq ""} {
      continue
    }
    incr count
    if {$value > $latest_arrival} {
      set latest_arrival $value
      set latest $pin
    }
  }
  if {$latest eq ""} {
    puts "FAIL: no flop clock pin sees $clock"
    exit 1
  }
  set earliest_arrival [arrival $latest $clock min clock]
  set leaf [get_full_name [get_cells -of_objects $latest]]
  puts $timing [format "leaf %s %s %.2f %.2f" $domain $leaf $latest_arrival $earliest_arrival]
  puts [format "leaf %s: %s at %.1f ps late and %.1f ps early, latest of %d flop clock pins on %s" $domain $leaf \
    $latest_arrival $earliest_arrival $count $clock]
}

# trigger synchronizer
# The bench sets each fast clock's phase at the first synchronizer stage of
# the trigger, from the fast clock's arrival at its clock pin and the
# trigger's arrival at its data pin, both counted from the clock ports.
foreach {domain clock} {core core_clk link link_clk} {
  set flops [get_cells -quiet u_occ_$domain.u_trigger_sync.meta*]
  if {[llength $flops] != 1} {
    puts "FAIL: [llength $flops] first trigger synchronizer stages in u_occ_$domain"
    exit 1
  }
  set flop [get_full_name $flops]
  set clock_pin [get_pins -of_objects $flops -filter "name == CLK"]
  set data_pin [get_pins -of_objects $flops -filter "name == D"]
  set values {}
  foreach {pin from kind} [list $clock_pin $clock clock $data_pin scan_clk data] {
    foreach min_max {max min} {
      set value [arrival $pin $from $min_max $kind]
      if {$value eq ""} {
        puts "FAIL: no $kind arrival from $from at [get_full_name $pin]"
        exit 1
      }
      lappend values $value
    }
  }
  lassign $values clock_late clock_early data_late data_early
  puts $timing [format "trigger_clock %s %s %.2f %.2f" $domain $flop $clock_late $clock_early]
  puts $timing [format "trigger_data %s %s %.2f %.2f" $domain $flop $data_late $data_early]
  puts [format "trigger %s: %s, fast clock at %.1f ps late and %.1f ps early, trigger at %.1f ps late and %.1f ps early" \
    $domain $flop $clock_late $clock_early $data_late $data_early]
}
close $timing

# delays
# The case values of capture mode stay set. The timer still writes the arcs
# that they disable (the scan_clk arm of each mux), which the bench needs in
# shift.
write_sdf -divider . -digits 2 -no_timestamp -no_version $out_dir/routed.sdf.part
file rename -force $out_dir/routed.sdf.part $out_dir/routed.sdf
puts "sdf: $out_dir/routed.sdf"
