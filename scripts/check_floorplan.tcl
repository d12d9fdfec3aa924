# Floorplan and scan check on the layout DEFs

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set def_file $::env(DEF)
set checks $::env(CHECKS)

set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_target 3.0
set strip_depth 11.88
set macro_halo 1.9
set channel_width 4.0
# A gap under one row height (0.27 um) holds no row, so it leaves no short
# row without taps; the FIFO rows stand 0.192 um apart.
set flush_gap 0.25
set chain_limit 400
set pin_layers {M3 M5 M7}
set top_signal_layer 7

set errors {}
proc fail {message} {
  lappend ::errors $message
  puts "FAIL: $message"
}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc load_def {file} {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34} {
    read_lef $::platform/lef/$macro.lef
  }
  read_def $file
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  set ::core_left [um [$core xMin]]
  set ::core_bottom [um [$core yMin]]
  set ::core_right [um [$core xMax]]
  set ::core_top [um [$core yMax]]
  set ::core_middle [expr {($::core_left + $::core_right) / 2.0}]
}

proc plain {name} { return [string map {\\ {}} $name] }
proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_macro {inst} { return [[$inst getMaster] isBlock] }
proc is_physical {inst} { return [regexp {^(TAPCELL|FILLER|DECAP)} [master_of $inst]] }
proc is_register {inst} { return [regexp {^(DFF|SDF|ASYNC)} [master_of $inst]] }
proc is_buffer {inst} { return [regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]] }
proc is_inverter {inst} { return [regexp {^(INV|CKINV)} [master_of $inst]] }
proc is_occ {inst} { return [regexp {^(u_occ_core|u_occ_link)\.} [plain [$inst getName]]] }
proc is_reset_sync {inst} { return [regexp {^u_rst_} [plain [$inst getName]]] }
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# utilization after the scan swap
proc check_utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($::dbu * $::dbu)}]
    if {[is_macro $inst]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set width [expr {$::core_right - $::core_left}]
  set height [expr {$::core_top - $::core_bottom}]
  set utilization [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  puts [format "utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    $utilization $cells $macros $width $height]
  if {abs($utilization - $::utilization_target) > $::utilization_tolerance} {
    fail [format "utilization %.2f%% is off the %.0f%% target" $utilization $::utilization_target]
  }
  if {abs($width / $height - $::aspect_target) > 0.02 * $::aspect_target} {
    fail [format "outline %.1f x %.1f um is not 3:1" $width $height]
  }
  foreach inst [$::block getInsts] {
    if {[regexp {^DFFHQN} [master_of $inst]] && ![is_occ $inst] && ![is_reset_sync $inst]} {
      fail "[$inst getName] is not swapped to a scan flop"
      break
    }
  }
}

# macros
proc check_macros {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    }
  }
  set expected {fakeregfile_64x64 18 fakeregfile_128x64 2 fakeram7_256x34 4}
  foreach {master count} $expected {
    set found 0
    foreach inst $macros {
      if {[master_of $inst] eq $master} {
        incr found
      }
    }
    if {$found != $count} {
      fail "$found $master macros, expected $count"
    }
  }

  foreach inst $macros {
    set name [plain [$inst getName]]
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] ni {R0 MY}} {
      fail "$name is [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is not fixed"
    }
    if {$x1 < $::core_left || $x2 > $::core_right || $y1 < $::core_bottom || $y2 > $::core_top} {
      fail "$name leaves the core"
    }
    if {$y1 < $::core_bottom + $::strip_depth} {
      fail "$name reaches into the port strip"
    }
    if {[master_of $inst] eq "fakeregfile_64x64"} {
      if {$x2 > $::core_middle} {
        fail "$name lies outside the west half"
      }
      if {[$inst getOrient] ne "R0"} {
        fail "$name does not face its pins west"
      }
    } elseif {$x1 < $::core_middle} {
      fail "$name lies outside the east half"
    }
  }

  # Flush: an edge on a core edge, or on a macro that is flush itself.
  set flush {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $macros {
      if {$inst in $flush} {
        continue
      }
      lassign [box_of $inst] x1 y1 x2 y2
      set edges [list [expr {$x1 - $::core_left}] [expr {$::core_right - $x2}] \
        [expr {$y1 - $::core_bottom}] [expr {$::core_top - $y2}]]
      foreach other $flush {
        lassign [box_of $other] ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $x2 > $ox1} {
          lappend edges [expr {abs($y1 - $oy2)}] [expr {abs($oy1 - $y2)}]
        }
        if {$y1 < $oy2 && $y2 > $oy1} {
          lappend edges [expr {abs($x1 - $ox2)}] [expr {abs($ox1 - $x2)}]
        }
      }
      foreach gap $edges {
        if {$gap >= 0 && $gap <= $::flush_gap} {
          lappend flush $inst
          set changed 1
          break
        }
      }
    }
  }
  foreach inst $macros {
    if {$inst ni $flush} {
      fail "[plain [$inst getName]] is not flush with a core edge"
    }
  }
}

# keep-outs: halos, FIFO pin channels
proc check_keepouts {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[is_macro $inst]} {
      lappend macros [list $inst {*}[box_of $inst]]
    }
  }
  foreach entry $macros {
    lassign $entry inst x1 y1 x2 y2
    foreach other $macros {
      lassign $other oinst ox1 oy1 ox2 oy2
      if {$oinst ne $inst && $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
        fail "[plain [$inst getName]] overlaps [plain [$oinst getName]]"
      }
    }
    if {[master_of $inst] ne "fakeregfile_64x64"} {
      continue
    }
    set room [expr {$x1 - $::core_left}]
    foreach other $macros {
      lassign $other oinst ox1 oy1 ox2 oy2
      if {$oinst ne $inst && $ox2 <= $x1 + 1e-6 && $y1 < $oy2 && $y2 > $oy1} {
        set room [expr {min($room, $x1 - $ox2)}]
      }
    }
    if {$room < $::channel_width - 0.005} {
      fail [format "%s has a %.2f um pin channel" [plain [$inst getName]] $room]
    }
  }
  set intruders 0
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    foreach entry $macros {
      lassign $entry macro mx1 my1 mx2 my2
      if {$x1 < $mx2 + $::macro_halo && $x2 > $mx1 - $::macro_halo && $y1 < $my2 + $::macro_halo && $y2 > $my1 - $::macro_halo} {
        if {[incr intruders] <= 10} {
          fail "[plain [$inst getName]] lies in the halo of [plain [$macro getName]]"
        }
      }
    }
  }
  if {$intruders > 10} {
    fail "$intruders cells in macro halos in all"
  }
}

# port strip: port registers, their buffers, the OCCs and taps only
# Port registers are found once from the ports, through buffers, inverters
# and at most three logic cells. A register reached from ports of both
# halves, such as a response register between the link and the fabric,
# belongs to both. A register in the strip must be one of its half, and any
# other cell there must share a net with one, or with a port.
proc port_registers {} {
  set registers [dict create]
  foreach bterm [$::block getBTerms] {
    switch -glob -- [$bterm getName] {
      lnk_* { set side link }
      fab_* { set side fabric }
      default { continue }
    }
    set queue [list [$bterm getNet] 0]
    set seen [dict create]
    for {set head 0} {$head < [llength $queue]} {incr head 2} {
      set net [lindex $queue $head]
      set depth [lindex $queue [expr {$head + 1}]]
      set cells {}
      if {[$net getFirstOutput] ne "NULL"} {
        lappend cells [[$net getFirstOutput] getInst]
      }
      if {[$net getITermCount] <= 16} {
        foreach iterm [$net getITerms] {
          lappend cells [$iterm getInst]
        }
      }
      foreach inst $cells {
        if {[dict exists $seen $inst] || [is_macro $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[is_register $inst]} {
          if {![dict exists $registers $inst] || $side ni [dict get $registers $inst]} {
            dict lappend registers $inst $side
          }
          continue
        }
        set next [expr {$depth + ![is_buffer $inst]}]
        if {$next > 3} {
          continue
        }
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net ne "NULL" && $pin_net ne $net && ([$pin isInputSignal] || [$pin isOutputSignal])} {
            lappend queue $pin_net $next
          }
        }
      }
    }
  }
  return $registers
}

proc shares_port_net {inst side registers} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || !([$pin isInputSignal] || [$pin isOutputSignal])} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match [expr {$side eq "link" ? "lnk_*" : "fab_*"}] [$bterm getName]]} {
        return 1
      }
    }
    if {[$net getITermCount] > 64} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[dict exists $registers $other] && $side in [dict get $registers $other]} {
        return 1
      }
    }
  }
  return 0
}

# A buffer or inverter may also sit in a chain or tree of them that starts
# at a port register or ends on one.
proc next_to_port {inst side registers} {
  if {[is_buffer $inst]} {
    foreach {kind load inversions} [loads_through_buffers [[$inst findITerm Y] getNet]] {
      if {$kind eq "pin" && [dict exists $registers [$load getInst]]
          && $side in [dict get $registers [$load getInst]]} {
        return 1
      }
    }
  }
  for {set step 0} {$step < 16} {incr step} {
    if {[shares_port_net $inst $side $registers]} {
      return 1
    }
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[$net getFirstOutput] getInst]
    if {[dict exists $registers $inst] && $side in [dict get $registers $inst]} {
      return 1
    }
  }
  return 0
}

proc check_strip {} {
  set registers [port_registers]
  set strip_top [expr {$::core_bottom + $::strip_depth}]
  set counts(link) 0
  set counts(fabric) 0
  set strangers 0
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] || [is_physical $inst] || ![$inst isPlaced] || [is_occ $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] >= $strip_top - 1e-6} {
      continue
    }
    set half [expr {[um [$box xMax]] <= $::core_middle ? "link" : "fabric"}]
    if {[is_register $inst]} {
      set fits [expr {[dict exists $registers $inst] && $half in [dict get $registers $inst]}]
    } else {
      set fits [next_to_port $inst $half $registers]
    }
    if {$fits} {
      incr counts($half)
    } elseif {[incr strangers] <= 10} {
      fail "[plain [$inst getName]] ([master_of $inst]) in the $half half of the port strip"
    }
  }
  if {$strangers > 10} {
    fail "$strangers cells in the port strip that do not belong there"
  }
  puts "strip: $counts(link) link and $counts(fabric) fabric port cells"
}

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

proc check_pins {} {
  set die [$::block getDieArea]
  set die_top [um [$die yMax]]
  set die_bottom [um [$die yMin]]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $name]
    if {$box eq ""} {
      fail "$name is not placed"
      continue
    }
    lassign $box x1 y1 x2 y2 layer
    set x [expr {($x1 + $x2) / 2.0}]
    set side [expr {$y1 <= $die_bottom + 1e-6 ? "south" : ($y2 >= $die_top - 1e-6 ? "north" : "other")}]
    if {$layer ni $::pin_layers} {
      fail "$name is on $layer"
    }
    switch -glob -- $name {
      lnk_* - link_clk - rst_link_n { set want "south west" }
      fab_* - core_clk - rst_core_n { set want "south east" }
      default { set want "north" }
    }
    if {[lindex $want 0] ne $side} {
      fail "$name is on the $side edge, not the [lindex $want 0]"
    } elseif {[lindex $want 1] eq "west" && $x > $::core_middle} {
      fail "$name is in the east half"
    } elseif {[lindex $want 1] eq "east" && $x < $::core_middle} {
      fail "$name is in the west half"
    }
  }

  set quarter [expr {($::core_left + $::core_middle) / 2.0}]
  foreach {name place reach} [list link_clk $quarter 10.0 core_clk $::core_middle 10.0] {
    set box [pin_box $name]
    if {$box ne "" && abs(([lindex $box 0] + [lindex $box 2]) / 2.0 - $place) > $reach} {
      fail [format "%s is %.1f um from its place" $name [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 - $place}]]
    }
  }
  foreach {reset clock} {rst_link_n link_clk rst_core_n core_clk} {
    set reset_box [pin_box $reset]
    set clock_box [pin_box $clock]
    if {$reset_box ne "" && $clock_box ne "" && abs([lindex $reset_box 0] - [lindex $clock_box 0]) > 2.0} {
      fail "$reset is not beside $clock"
    }
  }
}

# edge order of each neighbor, as the floorplan writes it
proc bus_bits {name} {
  set prefix "$name\["
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[string first $prefix $port] == 0} {
      set width [expr {max($width, [string range $port [string length $prefix] end-1] + 1)}]
    }
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$prefix$bit\]"
  }
  return $bits
}

proc check_order {} {
  source $::flow_dir/pins_link.tcl
  source $::flow_dir/pins_fabric.tcl
  foreach {edge pins} [list link $link_pins fabric $fabric_pins] {
    set last -1e9
    foreach pin $pins {
      set box [pin_box $pin]
      if {$box eq ""} {
        fail "$pin of the $edge order is not placed"
        continue
      }
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
      if {$x <= $last} {
        fail "$pin is out of the $edge order"
        break
      }
      set last $x
    }
  }
}

# scan chains
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
    }
    set source [$driver getInst]
    foreach root {u_occ_core u_occ_link u_cfg_clk_mux} {
      if {[string match $root.* [plain [$source getName]]]} {
        return $root
      }
    }
    set input [expr {[regexp {^ICG} [master_of $source]] ? "CLK" : "A"}]
    if {![is_buffer $source] && ![regexp {^ICG} [master_of $source]]} {
      return ""
    }
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set source [[$net getFirstOutput] getInst]
  return [expr {[is_register $source] && [clock_root $source] ne [clock_root $inst]}]
}

# Loads of a net through buffers and inverters: kind (port or pin), object
# and the inversions on the way.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set next {}
    foreach {hop inversions} $nets {
      foreach bterm [$hop getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads port $bterm $inversions
        }
      }
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$inversions + [is_inverter $inst]}]
          }
        } else {
          lappend loads pin $iterm $inversions
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc scan_inputs {net} {
  set found {}
  foreach {kind load inversions} [loads_through_buffers $net] {
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SI"} {
      lappend found [$load getInst]
    }
  }
  return $found
}

proc check_scan {} {
  set on_chain [dict create]
  set chains 0
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set members {}
    while {$net ne "NULL"} {
      set next [scan_inputs $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $index forks after [llength $members] flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain $inst]} {
        fail "[plain [$inst getName]] sits on chain $index and chain [dict get $on_chain $inst]"
        break
      }
      dict set on_chain $inst $index
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] == 0} {
      fail "scan_in\[$index\] starts no chain"
      continue
    }
    incr chains

    # The chain end reaches its port directly or through the AND gate that
    # holds the port low while scan_en is low.
    set reached 0
    if {$net ne "NULL"} {
      set ends [loads_through_buffers $net]
      foreach {kind load inversions} $ends {
        if {$kind eq "pin" && [regexp {^AND2} [master_of [$load getInst]]]
            && [string match scan_out*_gate [plain [[$load getInst] getName]]]} {
          lappend ends {*}[loads_through_buffers [[[$load getInst] findITerm Y] getNet]]
        }
      }
      foreach {kind load inversions} $ends {
        if {$kind eq "port" && [$load getName] eq "scan_out\[$index\]"} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      fail "chain $index does not end on scan_out\[$index\]"
    }

    if {[llength $members] > $::chain_limit} {
      fail "chain $index holds [llength $members] flops"
    }
    set roots {}
    foreach inst $members {
      lappend roots [clock_root $inst]
      if {[is_occ $inst]} {
        fail "chain $index holds OCC flop [plain [$inst getName]]"
      }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
      fail "chain $index crosses domains: $roots"
    }
    if {[first_stage [lindex $members end]]} {
      fail "chain $index ends on synchronizer stage [plain [[lindex $members end] getName]]"
    }
  }

  set missing 0
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[regexp {^SDF} [master_of $inst]] && ![is_occ $inst]} {
      incr scan_flops
      if {![dict exists $on_chain $inst]} {
        incr missing
      }
    }
  }
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  }

  # scan_en reaches every SE pin through buffers, with its own polarity
  set enabled 0
  foreach {kind load inversions} [loads_through_buffers [[$::block findBTerm scan_en] getNet]] {
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SE"} {
      if {$inversions % 2 == 0} {
        incr enabled
      }
    }
  }
  if {$enabled != $scan_flops} {
    fail "scan_en reaches $enabled of $scan_flops SE pins through buffers"
  }
  puts "scan: $chains chains, [dict size $on_chain] flops"
}

# routing layers, in the flow settings and the layout
proc check_layers {} {
  set settings 0
  foreach file [glob $::flow_dir/*.tcl] {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {![regexp {^\s*set_routing_layers} $line]} {
        continue
      }
      foreach {match kind low high} [regexp -all -inline -- {-(signal|clock)\s+M(\d)-M(\d)} $line] {
        incr settings
        if {$high > $::top_signal_layer} {
          fail "[file tail $file] routes $kind nets up to M$high"
        }
      }
    }
    close $in
  }
  if {$settings == 0} {
    fail "no set_routing_layers in the flow"
  }

  # signal wires, read from the NETS section of the DEF
  set in [open $::def_file]
  set section ""
  set high {}
  while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\s} $line -> keyword]} {
      set section $keyword
    }
    if {$section eq "NETS"} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+M(\d+)} $line] {
        if {$layer > $::top_signal_layer} {
          lappend high M$layer
        }
      }
    }
  }
  close $in
  if {[llength $high] > 0} {
    fail "[llength $high] signal wires above M$::top_signal_layer"
  }
}

# The floorplan DEF is judged on the outline as it was sized, the placed DEF
# on placement and scan; the make fragment runs the check once for each.
load_def $def_file
foreach check $checks {
  if {[info procs check_$check] eq ""} {
    fail "no check named $check"
    continue
  }
  check_$check
}

if {[llength $errors] > 0} {
  puts "floorplan check: [llength $errors] failures in $def_file"
  exit 1
}
puts "floorplan check: $checks passed on $def_file"
