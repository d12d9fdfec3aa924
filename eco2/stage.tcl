# Release 1.2: area and power recovery on the routed and filled 1.1 database

source [file join $::env(FLOW_DIR) setup.tcl]
set stage_dir [file dirname [file normalize [info script]]]
set start_db [file normalize $::env(STAGE_START)]
set start_spef [file normalize $::env(STAGE_START_SPEF)]

# Each step saves a database, and STAGE_FROM names the one that a rerun
# starts from.
set steps {open opened holds held delays delayed ties tied power powered route routed finish final}
set resume [expr {[info exists ::env(STAGE_FROM)] ? $::env(STAGE_FROM) : ""}]

# Margins, in the library's unit (ps)
set hold_margin 10.0
# allowance for the rerouted wire of a removed buffer
set hold_guard 4.0
# setup slack that a buffer's driver must keep before its load grows
set setup_guard 80.0
# Vt changes only on paths with this much setup slack at SS
set power_setup_slack 150.0
# setup targets of each mode: 1.1's worst slack at SS
array set setup_target {func 58.8 shift 337.4 capture 69.7}
# tie sharing: loads of one tie cell, and their distance from it in um
set tie_fanout 24
set tie_distance 30.0
# delay cells for hold chains, shortest delay first. The platform bars them
# from every tool with the other low-drive cells, and the list stays so: only
# the delay step of this stage places them, by name.
set delay_slew_guard 200.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc fail {message} {
  puts "stage: $message"
  error "stage: $message"
}

proc state_file {name} {
  return [file join $::layout_dir $name]
}

proc write_lines {name lines} {
  set file [open [state_file $name] w]
  puts -nonewline $file [join [concat $lines {{}}] \n]
  close $file
}

proc read_lines {name} {
  set file [open [state_file $name]]
  set text [string trimright [read $file] \n]
  close $file
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

proc append_lines {name lines} {
  write_lines $name [concat [read_lines $name] $lines]
}

proc runs {step} {
  return [expr {$::resume eq "" || [lsearch $::steps $step] > [lsearch $::steps $::resume]}]
}

proc step_done {step started} {
  set seconds [expr {round(([clock milliseconds] - $started) / 1000.0)}]
  set file [open [state_file stage_times.tsv] a]
  puts $file "$step\t$seconds"
  close $file
  puts "stage: step $step took $seconds s"
}

proc is_filler {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Cells of the synchronizer, clock-gate, reset synchronizer, OCC and clock
# mux wrappers, by their instance path, and of the clock network. They keep
# their 1.1 masters.
set wrapper_pattern {^(u_occ_(core|link)|u_rst_[a-z_]+|u_cfg_clk_mux|eco1_u_rst_[a-z_]+|eco1_u_occ_(core|link))[._]|(^|\.)u_[a-z_]+_sync\.}

proc is_kept_master {name} {
  return [expr {[regexp $::wrapper_pattern $name] || [regexp {^(clkbuf_|macro_clock_)} $name]}]
}

proc net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc live_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc marker_count {report} {
  if {![file exists $report]} {
    fail "the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets at the router's markers, and every net with a pin within a micron of one
proc marked_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set x1 [expr {round(($x1 - 1.0) * $dbu)}]
    set y1 [expr {round(($y1 - 1.0) * $dbu)}]
    set x2 [expr {round(($x2 + 1.0) * $dbu)}]
    set y2 [expr {round(($y2 + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        if {$net ne "NULL" && ![$net isSpecial]
            && [$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# The wires of the given nets are taken out and the nets routed again, the
# nets at markers up to twice more. Returns the markers left and the names
# of the nets routed.
proc route_nets {names report} {
  set nets [live_nets $names]
  set routed [lmap net $nets {$net getName}]
  for {set round 0} {1} {incr round} {
    global_route -start_incremental
    set count 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "stage: [llength $nets] nets to route, $count of them with wires taken out"
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [marker_count $report]
    if {$markers == 0 || $round == 2} {
      break
    }
    set nets [marked_nets $report]
    lappend routed {*}[lmap net $nets {$net getName}]
  }
  puts "stage: $markers router markers"
  return [list $markers [lsort -unique $routed]]
}

# One set of extraction rules serves both corners, as at sign-off.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
  read_parasitics $::layout_dir/$name.spef
}

# Worst setup and hold of each mode and corner
proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [sta::get_scenes] {
    dict set slacks [get_name $scene] [list [ps [sta::worst_slack_scene $scene max]] [ps [sta::worst_slack_scene $scene min]]]
  }
  return $slacks
}

proc write_slacks {name} {
  set lines {}
  dict for {scene values} [scene_slacks] {
    lappend lines [join [list $scene {*}$values] \t]
  }
  write_lines $name $lines
}

proc cell_table {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler [$inst getMaster]]} {
      continue
    }
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  }
  return $lines
}

proc read_table {name} {
  set table [dict create]
  foreach line [read_lines $name] {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  return $table
}

# Worst hold slack through a pin over every scene, and the delay of a buffer
# taken as the larger of its early and late arrival steps, in ps
proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

proc buffer_delay {name} {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  return [expr {max([get_property $out arrival_max] - [get_property $in arrival_max],
                    [get_property $out arrival_min] - [get_property $in arrival_min])}]
}

# A buffer comes out: its loads move to its input net, and its own output
# net goes. A buffer that drives a port keeps its place.
proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach net [list $in_net $out_net] {
    $net setDoNotTouch 0
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# Endpoints behind a pin
proc endpoints_of {pin} {
  return [lmap end [get_fanout -from $pin -endpoints_only -flat] {get_full_name $end}]
}

# One round of hold buffer removal. A buffer comes out where the worst hold
# path through it, less its own delay and less the delay of every other
# buffer that this round takes off the same endpoints, keeps the margin and
# the guard, and where its driver has setup slack to spare for the added
# load.
proc hold_round {round} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]
        || [dict exists $::wrapper_cells $name]} {
      continue
    }
    set out [get_pins $name/Y]
    set slack [hold_slack $out]
    set delay [buffer_delay $name]
    set spare [expr {$slack - $delay - $::hold_margin - $::hold_guard}]
    if {$spare < 0} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$in_net getITerms]] > 2} {
      set driver_slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
      if {$driver_slack < $::setup_guard} {
        continue
      }
    }
    lappend candidates [list $name $spare $delay $slack]
  }
  set used [dict create]
  set chosen {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name spare delay slack
    set ends [endpoints_of [get_pins $name/Y]]
    set taken 0.0
    foreach end $ends {
      if {[dict exists $used $end]} {
        set taken [expr {max($taken, [dict get $used $end])}]
      }
    }
    if {$spare - $taken < 0} {
      continue
    }
    foreach end $ends {
      dict set used $end [expr {([dict exists $used $end] ? [dict get $used $end] : 0.0) + $delay}]
    }
    lappend chosen [list $name $slack $delay]
  }
  set removed {}
  set touched {}
  foreach entry $chosen {
    lassign $entry name slack delay
    set net [remove_buffer [$block findInst $name]]
    if {$net ne ""} {
      lappend removed [format "%s\t%d\t%.1f\t%.1f" $name $round $slack $delay]
      lappend touched $net
    }
  }
  puts "stage: hold round $round, [llength $candidates] candidates, [llength $removed] buffers removed"
  return [list $removed $touched]
}

# Tie cells of one kind are shared: a kept tie cell takes the loads of the
# tie cells of the same kind around it, up to the fanout, where every load
# lies within the distance of the kept cell.
proc share_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::tie_distance * $dbu)}]
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> kind]} {
      continue
    }
    set out [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    set at_macro 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_macro 1
      }
    }
    # A tie cell at SRAM pins keeps them alone: shared, its net runs along
    # the macro's pin edge on M4 and breaks the spacing rules there.
    if {$at_macro || [llength $loads] == 0 || [is_kept_master [$inst getName]]
        || [dict exists $::wrapper_cells [$inst getName]]
        || [llength [lsearch -all -regexp [lmap iterm $loads {[$iterm getInst] getName}] $::wrapper_pattern]] > 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list [$inst getName] $kind $x $y $out $loads]
  }
  set ties [lsort -integer -index 2 [lsort -integer -index 3 $ties]]
  set taken [dict create]
  set removed {}
  set kept {}
  foreach keeper $ties {
    lassign $keeper name kind x y net loads
    if {[dict exists $taken $name]} {
      continue
    }
    dict set taken $name 1
    set count [llength $loads]
    set members {}
    foreach other $ties {
      lassign $other other_name other_kind other_x other_y other_net other_loads
      if {[dict exists $taken $other_name] || $other_kind ne $kind} {
        continue
      }
      if {abs($other_x - $x) > $reach || $count + [llength $other_loads] > $::tie_fanout} {
        continue
      }
      set near 1
      foreach iterm $other_loads {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {abs($pin_x - $x) + abs($pin_y - $y) > $reach} {
          set near 0
          break
        }
      }
      if {!$near} {
        continue
      }
      dict set taken $other_name 1
      incr count [llength $other_loads]
      lappend members $other
    }
    if {[llength $members] == 0} {
      continue
    }
    $net setDoNotTouch 0
    foreach member $members {
      lassign $member other_name other_kind other_x other_y other_net other_loads
      foreach iterm $other_loads {
        $iterm disconnect
        $iterm connect $net
      }
      set inst [$block findInst $other_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
      lappend removed $other_name
    }
    lappend kept [$net getName]
  }
  puts "stage: [llength $ties] tie cells, [llength $removed] removed, [llength $kept] now shared"
  return [list $removed $kept]
}

# The wrappers' registers and every cell in their fan-in, which no step
# changes or removes
proc write_wrapper_cells {} {
  set wrapper_cells [dict create]
  set wrapper_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::wrapper_pattern [$inst getName]] && [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      lappend wrapper_registers [$inst getName]
    }
  }
  foreach cell [get_cells [get_fanin -to [get_pins -quiet [lmap name $wrapper_registers {string cat $name /D}]] -flat -only_cells]] {
    dict set wrapper_cells [get_full_name $cell] 1
  }
  puts "stage: [llength $wrapper_registers] wrapper registers, [dict size $wrapper_cells] cells in their fan-in kept"
  write_lines wrapper_fanin.txt [lsort [dict keys $wrapper_cells]]
  set ::wrapper_cells $wrapper_cells
}

# Hold chains: buffers in a row, each the only load of the one before
proc hold_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$in_net getITerms]] == 2
        && [regexp {^hold\d+$} [[$driver getInst] getName]] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set out_net [[[lindex $chain end] findITerm Y] getNet]
      set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![regexp {^hold\d+$} [$next getName]] || ![regexp {^BUF} [[$next getMaster] getName]]} {
        break
      }
      lappend chain $next
    }
    if {[llength [lmap inst $chain {expr {[dict exists $::wrapper_cells [$inst getName]] ? 1 : [continue]}}]] == 0} {
      lappend chains $chain
    }
  }
  return $chains
}

# A chain becomes fewer cells: its last buffers, in place, take the longest
# delay cell that fits each one's width, and the buffers before them go,
# with as few kept as still hold the margin and the guard. A chain that no
# such arrangement serves stays as it is.
proc delay_cell_for {inst} {
  set db [ord::get_db]
  set best ""
  foreach cell $::delay_cells {
    set master [$db findMaster $cell]
    if {[$master getWidth] <= [[$inst getMaster] getWidth]} {
      set best $master
    }
  }
  return $best
}

proc chain_slack {chain kept} {
  set first_name [[lindex $chain 0] getName]
  set prefix 0.0
  if {$kept < [llength $chain]} {
    set before [get_pins [[lindex $chain end-$kept] getName]/Y]
    set prefix [expr {max([get_property $before arrival_max] - [get_property [get_pins $first_name/A] arrival_max],
                          [get_property $before arrival_min] - [get_property [get_pins $first_name/A] arrival_min])}]
  }
  return [expr {[get_property [get_pins [[lindex $chain end] getName]/Y] slack_min] - $prefix}]
}

# Setup slack at the chain's end with the delay cells in, and the buffers
# ahead of them still there, which only lowers it. Delay cells are slow at
# SS, and a hold chain can sit on a path that binds setup in func.
proc chain_setup {chain} {
  return [get_property [get_pins [[lindex $chain end] getName]/Y] slack_max]
}

# The delay cells drive weakly: each kept cell's output slew must stay
# under the guard, below the constraints' 320 ps limit at SS, and its load
# under the cell's own capacitance limit (R38 found 15 pins over the slew
# limit and one over the capacitance limit without this).
proc chain_drive_ok {keepers} {
  foreach inst $keepers {
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slew_max] > $::delay_slew_guard} {
      return 0
    }
    set net [[$inst findITerm Y] getNet]
    set load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr load
      }
    }
    if {$load > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc rebuild_chain {chain} {
  set db [ord::get_db]
  set count [llength $chain]
  set last [lindex $chain end]
  set masters [lmap inst $chain {$inst getMaster}]
  set limit [expr {$::hold_margin + $::hold_guard}]
  set chosen 0
  for {set kept 1} {$kept <= $count} {incr kept} {
    set keepers [lrange $chain end-[expr {$kept - 1}] end]
    if {"" in [lmap inst $keepers {delay_cell_for $inst}]} {
      continue
    }
    foreach inst $keepers {
      $inst swapMaster [delay_cell_for $inst]
    }
    if {[chain_slack $chain $kept] >= $limit && [chain_setup $chain] >= $::setup_guard && [chain_drive_ok $keepers]} {
      set chosen $kept
      break
    }
    foreach inst $chain master $masters {
      $inst swapMaster $master
    }
  }
  if {$chosen == 0} {
    return {}
  }

  # the last cell takes the shortest delay cell that still serves
  foreach cell $::delay_cells {
    set master [$db findMaster $cell]
    if {[$master getWidth] > [[lindex $masters end] getWidth]} {
      continue
    }
    $last swapMaster $master
    if {[chain_slack $chain $chosen] >= $limit && [chain_setup $chain] >= $::setup_guard
        && [chain_drive_ok [lrange $chain end-[expr {$chosen - 1}] end]]} {
      break
    }
  }
  if {[chain_slack $chain $chosen] < $limit || [chain_setup $chain] < $::setup_guard
      || ![chain_drive_ok [lrange $chain end-[expr {$chosen - 1}] end]]
      || ($chosen == $count && [[$last getMaster] getWidth] >= [[lindex $masters end] getWidth])} {
    foreach inst $chain master $masters {
      $inst swapMaster $master
    }
    return {}
  }

  # the buffers ahead of the kept ones go
  set keepers [lrange $chain end-[expr {$chosen - 1}] end]
  set gone [lrange $chain 0 end-$chosen]
  set in_net [[[lindex $chain 0] findITerm A] getNet]
  set touched [list [$in_net getName]]
  set removed {}
  if {[llength $gone] > 0} {
    set head [lindex $keepers 0]
    set dead [lmap inst $gone {[$inst findITerm Y] getNet}]
    $in_net setDoNotTouch 0
    foreach inst $gone {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          $iterm disconnect
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    [$head findITerm A] disconnect
    foreach net $dead {
      odb::dbNet_destroy $net
    }
    [$head findITerm A] connect $in_net
  }
  foreach inst $keepers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  return [list [lmap inst $keepers {$inst getName}] [lmap inst $keepers {[$inst getMaster] getName}] $removed $touched]
}

# The same cell in RVT, where the kit has one
proc rvt_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# the 1.1 database as sign-off sees it, with its extracted parasitics, or a
# saved step of this stage
read_libraries {slow fast}
if {$resume eq ""} {
  read_db $start_db
  file delete [state_file stage_times.tsv]
} elseif {$resume in [lmap {step saved} $steps {set saved}] && $resume ne "final"} {
  read_db [state_file $resume.odb]
} else {
  fail "STAGE_FROM must name a saved step"
}
set ::clock_tree_built 1
read_constraints {slow fast}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
if {$resume eq ""} {
  read_parasitics $start_spef
} elseif {[file exists [state_file $resume.spef]]} {
  read_parasitics [state_file $resume.spef]
} else {
  read_parasitics $start_spef
}

set wrapper_cells [dict create]
if {$resume ne "" && [file exists [state_file wrapper_fanin.txt]]} {
  foreach name [read_lines wrapper_fanin.txt] {
    dict set wrapper_cells $name 1
  }
}

# open: fill out, the start's cells and timing written down
if {[runs open]} {
  set started [clock milliseconds]
  remove_fillers
  write_lines start_cells.tsv [cell_table]
  write_wrapper_cells
  write_slacks start_slacks.tsv
  report_modes stage_start
  report_cells stage_start
  write_lines removed_cells.txt {}
  write_lines touched_nets.txt {}
  save_stage opened
  step_done open $started
}

# holds: hold buffers out, in rounds, each on the timing of the last
if {[runs holds]} {
  set started [clock milliseconds]
  set removed_rows {}
  set touched {}
  for {set round 1} {$round <= 6} {incr round} {
    lassign [hold_round $round] removed nets
    lappend removed_rows {*}$removed
    lappend touched {*}$nets
    if {[llength $removed] == 0} {
      break
    }
  }
  write_lines hold_removed.tsv $removed_rows
  append_lines removed_cells.txt [lmap row $removed_rows {lindex [split $row \t] 0}]
  append_lines touched_nets.txt $touched
  write_slacks held_slacks.tsv
  save_stage held
  step_done holds $started
}

# delays: the remaining hold chains rebuilt with delay cells
if {[runs delays]} {
  set started [clock milliseconds]
  set rows {}
  set removed {}
  set touched {}
  set chains [hold_chains]
  foreach chain $chains {
    set result [rebuild_chain $chain]
    if {$result eq ""} {
      continue
    }
    lassign $result keepers masters gone nets
    foreach keeper $keepers master $masters {
      lappend rows [join [list $keeper $master [llength $gone]] \t]
    }
    lappend removed {*}$gone
    lappend touched {*}$nets
  }
  puts "stage: [llength $chains] hold chains, [llength $rows] rebuilt with delay cells, [llength $removed] buffers removed"
  write_lines delay_cells.tsv $rows
  append_lines removed_cells.txt $removed
  append_lines touched_nets.txt $touched
  write_slacks delayed_slacks.tsv
  save_stage delayed
  step_done delays $started
}

# ties: tie cells shared
if {[runs ties]} {
  set started [clock milliseconds]
  lassign [share_ties] removed kept
  write_lines tie_removed.txt $removed
  append_lines removed_cells.txt $removed
  append_lines touched_nets.txt $kept
  save_stage tied
  step_done ties $started
}

# power: LVT and SLVT cells back to RVT where the paths through them have
# setup slack to spare. Hold buffers, the wrappers' cells and the clock
# network keep their masters. A change of Vt keeps the footprint and the
# pins, so no wire changes.
if {[runs power]} {
  set started [clock milliseconds]
  write_slacks power_before_slacks.tsv
  set wrapper_cells [dict create]
  foreach name [read_lines wrapper_fanin.txt] {
    dict set wrapper_cells $name 1
  }
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [regexp {^hold\d+$} $name] || [is_kept_master $name]
        || [dict exists $wrapper_cells $name]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|HB)} [$master getName]]} {
      continue
    }
    set rvt [rvt_master [$master getName]]
    if {$rvt eq ""} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst >= $power_setup_slack} {
      lappend swapped [list $name [$master getName]]
      $inst swapMaster $rvt
    }
  }
  puts "stage: [llength $swapped] cells to RVT"

  # Any cell on a path that now misses a mode's setup target or the hold
  # margin goes back, in up to three passes.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set back [dict create]
    foreach scene [sta::get_scenes] {
      set mode [lindex [split [get_name $scene] _] end]
      foreach {side limit} [list max [expr {$setup_target($mode) * 1e-12}] min [expr {$hold_margin * 1e-12}]] {
        if {[sta::worst_slack_scene $scene $side] >= $limit} {
          continue
        }
        foreach path_end [find_timing_paths -scenes [get_name $scene] -path_delay $side -slack_max [expr {$limit * 1e12}] \
            -group_path_count 1000 -endpoint_path_count 1] {
          foreach point [[$path_end path] pins] {
            dict set back [get_full_name [$point instance]] 1
          }
        }
      }
    }
    set reverted 0
    set kept_swaps {}
    foreach entry $swapped {
      lassign $entry name old
      if {[dict exists $back $name]} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
        incr reverted
      } else {
        lappend kept_swaps $entry
      }
    }
    set swapped $kept_swaps
    puts "stage: power pass $pass, $reverted cells back to their 1.1 master"
    if {$reverted == 0} {
      break
    }
  }
  write_lines power_swapped.tsv [lmap entry $swapped {join $entry \t}]
  write_slacks power_after_slacks.tsv
  save_stage powered
  step_done power $started
}

# route: the touched nets routed, extracted, and hold put back with repair
# buffers where a removal left an endpoint under the margin
if {[runs route]} {
  set started [clock milliseconds]
  set touched [read_lines touched_nets.txt]
  lassign [route_nets $touched $layout_dir/stage.drc.rpt] markers routed
  write_lines routed_nets.txt $routed
  if {$markers > 0} {
    fail "$markers router markers left"
  }
  extract_routed stage_routed
  write_slacks routed_slacks.tsv
  report_modes stage_routed

  # Repair may change only the nets that this stage rerouted.
  set changed [dict create]
  foreach name $routed {
    dict set changed $name 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $changed [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![is_filler [$inst getMaster]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "stage: repair added [llength $added] cells"
  if {[llength $added] > 0} {
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set repaired {}
    foreach inst $added {
      lappend repaired {*}[net_names $inst]
    }
    lassign [route_nets $repaired $layout_dir/stage.drc.rpt] markers more
    write_lines routed_nets.txt [lsort -unique [concat $routed $more]]
    if {$markers > 0} {
      fail "$markers router markers left after the repair"
    }
  } else {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  write_lines repair_added.txt [lmap inst $added {$inst getName}]
  save_stage routed
  step_done route $started
}

# finish: extraction and reports, fill, the netlist, and the change record
if {[runs finish]} {
  set started [clock milliseconds]
  extract_routed eco
  report_modes stage
  report_cells stage
  write_slacks end_slacks.tsv

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  save_stage final
  write_verilog $layout_dir/final.v
  step_done finish $started

  # change record
  set start_cells [read_table start_cells.tsv]
  set fanin [dict create]
  foreach name [read_lines wrapper_fanin.txt] {
    dict set fanin $name 1
  }
  set removed [read_lines removed_cells.txt]
  set delay_keepers [dict create]
  foreach row [read_lines delay_cells.tsv] {
    dict set delay_keepers [lindex [split $row \t] 0] 1
  }
  set delay_swapped {}
  set gone [dict create]
  foreach name $removed {
    dict set gone $name 1
  }
  set moved {}
  set resized {}
  set faster_or_slower {}
  set wrapper_changed {}
  set wrapper_rows {}
  set added {}
  set end_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_filler [$inst getMaster]]} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      incr end_count
    }
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
    if {$master ne $start_master} {
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $start_master {}]} {
        lappend faster_or_slower $name
      } elseif {[dict exists $delay_keepers $name] && [regexp {^HB} $master]} {
        lappend delay_swapped $name
      } else {
        lappend resized $name
      }
    }
    if {[is_kept_master $name] || [dict exists $fanin $name]} {
      lappend wrapper_rows "$name\t$start_master\t$master"
      if {$master ne $start_master} {
        lappend wrapper_changed $name
      }
    }
  }
  set start_count 0
  dict for {name fields} $start_cells {
    if {![[[ord::get_db] findMaster [lindex $fields 0]] isBlock]} {
      incr start_count
    }
  }
  set lost 0
  dict for {name fields} $start_cells {
    if {![dict exists $gone $name] && [$block findInst $name] eq "NULL"} {
      incr lost
    }
  }
  write_lines kept_masters.tsv $wrapper_rows
  set hold_rows [read_lines hold_removed.tsv]
  set markers [marker_count $layout_dir/stage.drc.rpt]
  set routed [read_lines routed_nets.txt]

  set out [open [state_file stage_changes.txt] w]
  puts $out "Release 1.2 area and power recovery"
  puts $out "start database   $start_db"
  puts $out ""
  foreach {label value} [list \
      "cells at the start" $start_count \
      "cells at the end" $end_count \
      "removed: hold buffers" [llength $hold_rows] \
      "removed: buffers of delay chains" [expr {[llength $removed] - [llength $hold_rows] - [llength [read_lines tie_removed.txt]]}] \
      "hold buffers made delay cells" [llength $delay_swapped] \
      "removed: tie cells" [llength [read_lines tie_removed.txt]] \
      "removed in all" [llength $removed] \
      "added: hold repair" [llength $added] \
      "1.1 cells lost otherwise" $lost \
      "1.1 cells moved" [llength $moved] \
      "1.1 cells resized" [llength $resized] \
      "1.1 cells to RVT, in place" [llength $faster_or_slower] \
      "wrapper and clock cells" [llength $wrapper_rows] \
      "wrapper and clock cells changed" [llength $wrapper_changed] \
      "nets routed" [llength $routed] \
      "router markers" $markers] {
    puts $out [format "%-32s %7d" $label $value]
  }
  foreach round {1 2 3 4 5 6} {
    set count [llength [lsearch -all -regexp $hold_rows "^\\S+\t$round\t"]]
    if {$count > 0} {
      puts $out [format "%-32s %7d" "hold buffers removed, round $round" $count]
    }
  }
  set vt_lines [lrange [split [exec cat $layout_dir/stage.cells.rpt] \n] 0 4]
  puts $out "end cells by Vt: [join $vt_lines {, }]"
  foreach name [concat [lrange $moved 0 19] [lrange $resized 0 19] [lrange $wrapper_changed 0 19]] {
    puts $out "changed: $name"
  }
  puts $out ""
  puts $out "Worst setup and hold of each scene, ps"
  puts $out [format "%-14s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" scene "setup" "" "" "" "" "hold" "" "" "" ""]
  puts $out [format "%-14s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" "" start removal delay power end start removal delay power end]
  set tables [lmap name {start_slacks held_slacks delayed_slacks power_after_slacks end_slacks} {read_table $name.tsv}]
  foreach scene [dict keys [lindex $tables 0]] {
    set setup {}
    set hold {}
    foreach table $tables {
      lappend setup [lindex [dict get $table $scene] 0]
      lappend hold [lindex [dict get $table $scene] 1]
    }
    puts $out [format "%-14s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" $scene {*}$setup {*}$hold]
  }
  puts $out ""
  puts $out "Step times, s"
  foreach line [read_lines stage_times.tsv] {
    puts $out [format "%-8s %6s" {*}[split $line \t]]
  }
  close $out
  puts [exec cat [state_file stage_changes.txt]]

  if {[llength $moved] > 0 || [llength $resized] > 0 || $lost != 0 || $markers > 0 || [llength $wrapper_changed] > 0} {
    fail "1.1 cells moved, resized, lost or wrapper cells changed, or router markers left (stage_changes.txt)"
  }
}
