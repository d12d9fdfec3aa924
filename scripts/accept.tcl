# Acceptance of the block's hand-off views at a small top, one corner a session

set platform $::env(PLATFORM_DIR)
set views $::env(ACCEPT_VIEWS)
set flat_dir $::env(ACCEPT_FLAT)
set corner $::env(ACCEPT_CORNER)
set out_dir $::env(ACCEPT_DIR)
file mkdir $out_dir
set design bayberry_bwp

# The model may differ from the flat block by at most this much on any port's
# setup or hold slack. The reasons and the figure are given in the
# integration notes (Acceptance run).
set tolerance_ps 5.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "accept: FAIL $message"
}

# kit and block views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $views/${design}_$corner.lib
read_verilog $::env(ACCEPT_TOP)
link_design accept_top

# small die, block at a fixed offset
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site asap7sc7p5t
set instance [$db_block findInst u_block]
$instance setOrient R0
$instance setLocation [expr {$margin * $dbu}] [expr {$margin * $dbu}]
$instance setPlacementStatus FIRM
puts "accept: $design placed at ($margin, $margin) um in a die of [expr {$width + 2 * $margin}] by [expr {$height + 2 * $margin}] um"

proc um {value} {
  format %.4f [expr {$value / double($::dbu)}]
}

# abstract as read, in the block's own coordinates
set abstract [open $out_dir/abstract_$corner.txt w]
puts $abstract "outline [um [$master getWidth]] [um [$master getHeight]]"
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins $name [string tolower [$mterm getIoType]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $abstract "pin $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend obstruction_layers [$layer getName]
  }
}
foreach layer [lsort -unique $obstruction_layers] {
  puts $abstract "obstruction $layer"
}
close $abstract

# ports: abstract, timing model and netlist
# The Liberty lists each bus both whole and bit by bit: the bits are kept.
set lib_pins {}
foreach pin [get_lib_pins */$design/*] {
  dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}
foreach name [dict keys $lib_pins] {
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus] && [dict exists $lib_pins $bus]} {
    dict unset lib_pins $bus
  }
}
set netlist_pins {}
set netlist [open $views/$design.v]
set text [read $netlist]
close $netlist
set header [string range $text [string first "module $design" $text] [string first endmodule $text]]
foreach {- direction range names} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);} $header] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    } else {
      dict set netlist_pins $name $direction
    }
  }
}
foreach {label pins} [list "timing model" $lib_pins netlist $netlist_pins] {
  foreach name [dict keys $lef_pins] {
    if {![dict exists $pins $name]} {
      fail "port $name of the abstract is missing from the $label"
    } elseif {[dict get $pins $name] ne [dict get $lef_pins $name]} {
      fail "port $name is [dict get $lef_pins $name] in the abstract and [dict get $pins $name] in the $label"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $lef_pins $name]} {
      fail "port $name of the $label is missing from the abstract"
    }
  }
}
puts "accept: [dict size $lef_pins] signal ports in the abstract, [dict size $lib_pins] in the timing model,\
  [dict size $netlist_pins] in the netlist"

# edges and orders
# Each pin must lie where the pin tables that the neighbors abut to put it,
# in their order, on its edge and layer.
proc edge_words {edge} {
  expr {$edge eq "none" ? "inside the outline" : "on the $edge edge"}
}

proc placed_pin {name} {
  set mterm [$::master findMTerm $name]
  if {$mterm eq "NULL"} {
    return {}
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set width [$::master getWidth]
  set height [$::master getHeight]
  if {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } else {
    set edge none
  }
  list $edge [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

set tabled {}
set half [expr {$width / 2}]
foreach {table edge low high} [list link south 0 $half fabric south $half $width north north 0 $width] {
  set in [open $views/${design}_pins_$table.txt]
  set previous -1
  set rows 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#" || [string match "port *" $line]} {
      continue
    }
    lassign $line port bit row_edge layer position
    set name [expr {$bit eq "-" ? $port : "$port\[$bit\]"}]
    incr rows
    lappend tabled $name
    set placed [placed_pin $name]
    if {$placed eq ""} {
      fail "$name of the $table table has no pin in the abstract"
      continue
    }
    lassign $placed pin_edge pin_layer pin_position
    if {$pin_edge ne $edge || $row_edge ne $edge} {
      fail "$name of the $table table lies [edge_words $pin_edge], not on the $edge edge"
    }
    if {$pin_layer ne $layer} {
      fail "$name is on $pin_layer in the abstract and on $layer in the $table table"
    }
    if {abs($pin_position - $position) > 0.0005} {
      fail "$name lies at [format %.3f $pin_position] um in the abstract and at $position um in the $table table"
    }
    if {$pin_position < $low || $pin_position > $high} {
      fail "$name at [format %.3f $pin_position] um lies outside the $table part of the $edge edge"
    }
    if {$pin_position <= $previous} {
      fail "$name at [format %.3f $pin_position] um breaks the $table order"
    }
    set previous $pin_position
  }
  close $in
  puts "accept: $rows pins of the $table table checked"
}
foreach name [dict keys $lef_pins] {
  if {$name ni $tabled} {
    fail "$name is in no pin table"
  }
}
foreach pattern {cfg_* scan_*} {
  foreach name [dict keys $lef_pins] {
    if {[string match $pattern $name] && [lindex [placed_pin $name] 0] ne "north"} {
      fail "$name lies [edge_words [lindex [placed_pin $name] 0]], not on the north edge"
    }
  }
}
foreach pattern {lnk_* fab_*} {
  foreach name [dict keys $lef_pins] {
    if {[string match $pattern $name] && [lindex [placed_pin $name] 0] ne "south"} {
      fail "$name lies [edge_words [lindex [placed_pin $name] 0]], not on the south edge"
    }
  }
}

# top constraints from the functional hand-off constraints
# The clocks, drivers, loads and port delays apply at the top, whose ports
# carry the block's names. Derates and exceptions stay out, because the model
# already holds them. Each port delay counted from a reference register in
# the block, so it moves by that register's arrival: launch by the late one
# and capture by the early one for setup, the other way round for hold.
set reference_early {}
set reference_late {}
set in [open $views/${design}_timing_$corner.txt]
set section ""
while {[gets $in line] >= 0} {
  if {[regexp {^mode (\w+) corner} $line -> section]} {
    continue
  }
  if {$section eq "func" && [llength $line] == 11 && [string match */* [lindex $line 8]]} {
    dict set reference_early [lindex $line 8] [lindex $line 9]
    dict set reference_late [lindex $line 8] [lindex $line 10]
  }
}
close $in

set sdc [interp create]
foreach command {get_ports get_clocks get_pins} {
  $sdc eval [list proc $command {names} {return $names}]
}
$sdc eval {
  set kept {}
  proc unknown {args} {}
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load \
      set_case_analysis set_input_delay set_output_delay} {
    proc $command {args} "lappend ::kept \[list $command \$args\]"
  }
}
$sdc eval [list source $views/${design}_func_$corner.sdc]
foreach entry [$sdc eval {set kept}] {
  lassign $entry command arguments
  switch $command {
    create_clock - set_driving_cell - set_load {
      set objects [lindex $arguments end]
      $command {*}[lrange $arguments 0 end-1] [get_ports $objects]
    }
    set_clock_uncertainty {
      $command {*}[lrange $arguments 0 end-1] [get_clocks [lindex $arguments end]]
    }
    set_propagated_clock {
      $command [get_clocks [lindex $arguments end]]
    }
    set_case_analysis {
      lassign $arguments value objects
      if {[llength [get_ports -quiet $objects]]} {
        set_case_analysis $value [get_ports $objects]
      }
    }
    set_input_delay - set_output_delay {
      set value [lindex $arguments 0]
      set side [expr {"-max" in $arguments ? "max" : "min"}]
      set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
      set reference [lindex $arguments [expr {[lsearch $arguments -reference_pin] + 1}]]
      set launch_late [expr {($command eq "set_input_delay") == ($side eq "max")}]
      set arrival [dict get [expr {$launch_late ? $reference_late : $reference_early}] $reference]
      set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
      $command [expr {$value + $shift}] -clock [get_clocks $clock] -$side -add_delay [get_ports [lindex $arguments end]]
    }
  }
}
interp delete $sdc

# The model's clock-to-output delays leave out the block's on-chip variation,
# which its setup and hold values include, so its delay arcs are derated here
# as the block's constraints derate its cells.
set_timing_derate -cell_delay -early 0.95 [get_lib_cells */$design]
set_timing_derate -cell_delay -late 1.05 [get_lib_cells */$design]

# interface timing against the flat block
# The flat figures without the credit for the clock path that an output
# register shares with the reference register are the ones that the model
# can give. The credit is reported as the abstract's pessimism.
set flat {}
set in [open $flat_dir/func_$corner.ports.tsv]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] port direction clock - - setup hold setup_without hold_without
  dict set flat $port [list $setup_without $hold_without $setup $hold]
}
close $in

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set buses {link lnk_* fabric fab_* register {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}}
set report [open $out_dir/timing_$corner.txt w]
puts $report "bus direction ports flat_setup_ps model_setup_ps flat_hold_ps model_hold_ps largest_difference_ps at_port largest_credit_ps"
set largest_overall 0.0
foreach {bus patterns} $buses {
  foreach direction {input output} {
    set ports [lsort -dictionary [lmap port [get_ports -filter "direction == $direction" $patterns] {get_full_name $port}]]
    set worst {flat_setup "" model_setup "" flat_hold "" model_hold ""}
    set largest 0.0
    set largest_port -
    set credit 0.0
    foreach port $ports {
      lassign [dict get $flat $port] flat_setup flat_hold setup_credited hold_credited
      foreach without [list $flat_setup $flat_hold] with [list $setup_credited $hold_credited] {
        if {[finite $without] && [finite $with]} {
          set credit [expr {max($credit, $with - $without)}]
        }
      }
      set model_setup [get_property [get_ports $port] slack_max]
      set model_hold [get_property [get_ports $port] slack_min]
      foreach side {setup hold} {
        set flat_value [set flat_$side]
        set model_value [set model_$side]
        if {[finite $flat_value] != [finite $model_value]} {
          fail "$port has [expr {[finite $flat_value] ? "a" : "no"}] $side check in the flat block and\
            [expr {[finite $model_value] ? "one" : "none"}] in the model"
          continue
        }
        if {![finite $flat_value]} {
          continue
        }
        set difference [expr {$model_value - $flat_value}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_port "$port $side"
        }
        foreach kind {flat model} {
          set key ${kind}_$side
          set value [set ${kind}_value]
          if {[dict get $worst $key] eq "" || $value < [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
      }
    }
    set figures [lmap key {flat_setup model_setup flat_hold model_hold} {
      set value [dict get $worst $key]
      expr {$value eq "" ? "none" : [format %.1f $value]}
    }]
    puts $report [join [list $bus $direction [llength $ports] {*}$figures [format %.1f $largest] $largest_port \
      [format %.1f $credit]]]
    if {abs($largest) > $tolerance_ps} {
      fail "$bus ${direction}s: the model's slack differs from the flat block's by [format %.1f $largest] ps\
        at $largest_port, more than $tolerance_ps ps"
    }
  }
}
close $report
puts [exec cat $out_dir/timing_$corner.txt]

if {$failures > 0} {
  puts "accept: $failures checks failed at $corner"
  exit 1
}
puts "accept: every check passed at $corner"
