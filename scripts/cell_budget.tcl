# Cells of each layout stage by the step that added them
#
# LAYOUT_DIR holds the stage DEFs and logs of one layout. STAGE_DEFS may name
# more stages, made by ECOs on top of that layout's final stage, as
# "NAME=PATH ...", in order; each is read after the layout's own stages, and
# its new cells are sorted as eco/eco.tcl makes them (NAME is the prefix that
# the ECO gives its cells, eco1 for release 1.1). STAGE_LOGS may name their
# logs as "NAME=PATH ...", for the hold repair that they report.
# BUDGET_DETAIL=1 adds the hold buffers by path, in the groups of R15's
# record, and the last stage's cells by threshold voltage and area.

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set stages {floorplan place cts_tree cts groute route eco final}
set repair_logs {cts groute eco}
set synthesis_report [file join [file dirname $layout_dir] synth cells.rpt]
if {[info exists ::env(SYNTH_CELLS)]} {
  set synthesis_report $::env(SYNTH_CELLS)
}
foreach stage $stages {
  set stage_def($stage) [file join $layout_dir $stage.def]
}
foreach stage $repair_logs {
  set repair_log($stage) [file join $layout_dir $stage.log]
}
proc stage_list {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  set entries {}
  foreach entry [regexp -all -inline {\S+} $::env($variable)] {
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)=(\S+)$} $entry -> stage path]} {
      puts "FAIL: $variable: \"$entry\" is not NAME=PATH"
      exit 1
    }
    lappend entries $stage $path
  }
  return $entries
}
set extra_stages {}
foreach {stage path} [stage_list STAGE_DEFS] {
  if {$stage in $stages} {
    puts "FAIL: STAGE_DEFS: the stage $stage is there already"
    exit 1
  }
  lappend stages $stage
  lappend extra_stages $stage
  set stage_def($stage) $path
}
foreach {stage path} [stage_list STAGE_LOGS] {
  if {$stage ni $extra_stages || $stage in $repair_logs} {
    puts "FAIL: STAGE_LOGS: $stage is not a stage of STAGE_DEFS, or is named twice"
    exit 1
  }
  lappend repair_logs $stage
  set repair_log($stage) $path
}
set last [lindex $stages end]
set detail [expr {[info exists ::env(BUDGET_DETAIL)] && $::env(BUDGET_DETAIL) ni {"" 0}}]

set missing 0
foreach file [concat [lmap stage $stages { set stage_def($stage) }] \
    [lmap stage $repair_logs { set repair_log($stage) }] [list $synthesis_report]] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# causes, in table order
set causes {
  synthesis       "synthesis cells (scan flops swapped in place)"
  port_buffer     "port buffers"
  scan_gate       "scan output gates"
  tie             "tie cells, one per pin"
  tie_buffer      "buffers behind tie cells"
  placement_fix   "repair in timing-driven global placement"
  slew_fix        "slew and capacitance repair"
  setup_place     "setup repair, placement"
  setup_cts       "setup repair, clock tree stage"
  setup_groute    "setup repair, global route stage"
  logic_rebuilt   "logic rebuilt by setup repair"
  clock_tree      "clock tree buffers"
  macro_clock     "SRAM clock pin buffers"
  hold_cts        "hold buffers, clock tree stage"
  hold_groute     "hold buffers, global route stage"
  hold_eco        "hold buffers, ECO stage"
  unexplained     "new cells of no known step"
  macro           "SRAM macros"
  tap             "taps and end caps"
  fill            "fill"
  decap           "decaps"
}
set physical {macro tap fill decap}

# The causes of an ECO stage's new cells, before the unexplained ones
foreach stage $extra_stages {
  set added [list \
    ${stage}_cone     "$stage: cone gates of the patched netlist" \
    ${stage}_register "$stage: registers of the patched netlist" \
    ${stage}_tie      "$stage: tie cells" \
    ${stage}_bypass   "$stage: reset bypass cells" \
    ${stage}_patch    "$stage: buffers of the patch" \
    ${stage}_slew     "$stage: slew and capacitance repair" \
    ${stage}_hold     "$stage: hold buffers" \
    ${stage}_setup    "$stage: setup repair"]
  set at [lsearch -exact $causes unexplained]
  set causes [linsert $causes $at {*}$added]
}

proc is_buffer {master} { return [regexp {^(BUF|INV|CKINV|HB)} $master] }
proc is_register {master} { return [regexp {^(DFF|SDF|ASYNC)} $master] }
proc plain {name} { return [string map {\\ {}} $name] }

# The resizer numbers its new cells in one sequence per session, so in the
# placement stage a rebuffer numbered below the first slew repair buffer was
# made inside timing-driven global placement, and one above it by the setup
# repair that follows.
proc cause_of {inst stage} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -regexp -- $master {
    {^TAPCELL} { return tap }
    {^FILLER} { return fill }
    {^DECAP} { return decap }
  }
  if {$::origin($name) in $::extra_stages} {
    return [eco_cause $name $master $::origin($name)]
  }
  switch -regexp -matchvar match -- $name {
    {^(input|output|port_buffer_)\d+$} { return port_buffer }
    {^scan_out_\d+_gate$} { return scan_gate }
    {^clkbuf_} { return clock_tree }
    {^macro_clock_\d+_buffer\d*$} { return macro_clock }
    {^load_slew\d+$} { return slew_fix }
    {^remap\d+$} { return logic_rebuilt }
    {^hold\d+$} { return hold_$::origin($name) }
    {^rebuffer(\d+)$} {
      switch $::origin($name) {
        place {
          if {$::first_slew_buffer ne "" && [lindex $match 1] < $::first_slew_buffer} {
            return placement_fix
          }
          return setup_place
        }
        default { return setup_$::origin($name) }
      }
    }
  }
  if {$::origin($name) eq "floorplan"} {
    return synthesis
  }
  if {[regexp {^TIE} $master]} {
    return tie
  }
  if {[is_buffer $master]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [regexp {^TIE} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      return tie_buffer
    }
  }
  dict set ::unexplained_names $name 1
  return unexplained
}

# A new cell of an ECO stage, by the names that eco/eco.tcl gives: its cone
# gates are STAGE_<number of the patched netlist's gate> (STAGE_inv_<n> for
# an inverter on an inverted 1.0 net), its reset bypass cells
# STAGE_u_rst_<domain>_u_bypass_ao, the buffers that the patch itself puts in
# (at the mode synchronizers' inputs) STAGE_<name>_buf<n>; its registers keep
# the patched netlist's names, and its repair names its cells as in the layout.
proc eco_cause {name master stage} {
  switch -regexp -- $name {
    {^hold\d+$} { return ${stage}_hold }
    {^load_slew\d+$} { return ${stage}_slew }
    {^rebuffer\d+$} { return ${stage}_setup }
  }
  if {[regexp "^${stage}_(inv_)?\\d+\$" $name]} {
    return ${stage}_cone
  }
  if {[regexp "^${stage}_u_rst_\[a-z_\]+_u_bypass_ao\$" $name]} {
    return ${stage}_bypass
  }
  if {[regexp "^${stage}_\\S+_buf\\d*\$" $name] && [is_buffer $master]} {
    return ${stage}_patch
  }
  if {[is_register $master]} {
    return ${stage}_register
  }
  if {[regexp {^TIE} $master]} {
    return ${stage}_tie
  }
  dict set ::unexplained_names $name 1
  return unexplained
}

# clock source of a net: a clock port, an OCC or the register port's clock mux
proc clock_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [plain [$inst getName]] {
      u_occ_core.* { return core }
      u_occ_link.* { return link }
      u_cfg_clk_mux.* { return cfg }
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc register_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return "?"
  }
  set domain [clock_source [$clock getNet]]
  return [expr {$domain eq "" ? "?" : $domain}]
}

proc port_group {name} {
  switch -glob -- $name {
    lnk_* { return link }
    fab_* { return fabric }
    cfg_* { return register_port }
    scan_* { return scan }
    rst_* { return reset }
  }
  return other
}

# Where a hold buffer's signal comes from: back through buffers and at most
# three levels of logic to the ports, registers and macros that start it.
proc hold_source {inst} {
  set starts {}
  set through_logic 0
  set nets [list [[$inst findITerm A] getNet]]
  set seen {}
  for {set level 0} {$level <= 3 && [llength $nets] > 0} {} {
    set next {}
    set logic_nets {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          lappend starts "port [port_group [$bterm getName]]"
        }
        continue
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[[$source getMaster] isBlock]} {
        lappend starts macro
      } elseif {[is_register $master]} {
        lappend starts "register [register_domain $source]"
      } elseif {[regexp {^TIE} $master]} {
        lappend starts tie
      } elseif {[is_buffer $master]} {
        lappend next [[$source findITerm A] getNet]
      } else {
        set through_logic 1
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend logic_nets [$iterm getNet]
          }
        }
      }
    }
    set nets [concat $next $logic_nets]
    if {[llength $logic_nets] > 0} {
      incr level
    }
    if {[dict size $seen] > 400} {
      break
    }
  }
  set starts [lsort -unique $starts]
  if {[llength $starts] == 0} {
    set starts {"deeper logic"}
  }
  return "[expr {$through_logic ? {logic from } : {}}][join $starts { + }]"
}

# What it feeds: forward through buffers and inverters to the pins that take
# the signal. A hold buffer usually sits on one endpoint's net.
proc hold_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lappend sinks [list "output port" [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set endpoint "[plain [$load getName]]/$pin"
        if {[[$load getMaster] isBlock]} {
          lappend sinks [list macro $endpoint]
        } elseif {[is_register $master]} {
          switch -regexp -- $pin {
            {^SI$} { set kind SI }
            {^(D)$} { set kind D }
            {^(RESETN|SETN)$} { set kind reset }
            default { set kind $pin }
          }
          lappend sinks [list "[register_domain $load] $kind" $endpoint]
        } elseif {[is_buffer $master]} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend sinks [list logic $endpoint]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# hold chain length: hold buffers in series, counted once from the chain head
proc chain_next {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
      && [regexp {^hold\d+$} [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# first driver that is not a buffer or inverter, for the repair buffers
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 256 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "undriven"
    }
    set source [$driver getInst]
    if {![is_buffer [[$source getMaster] getName]]} {
      return "[plain [$source getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$source findITerm A] getNet]
  }
  return "undriven"
}

proc read_stage {stage} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $::stage_def($stage)
  return [ord::get_db_block]
}

proc number {value} {
  set sign [expr {$value < 0 ? "-" : ""}]
  set digits [expr {abs($value)}]
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $sign$digits
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}

# Stage of origin: the first stage whose DEF holds the name.
set unexplained_names {}
set first_slew_buffer ""
set before_cause {}
foreach stage $stages {
  set start [clock milliseconds]
  set block [read_stage $stage]
  foreach cause [dict keys $causes] {
    set count($stage,$cause) 0
  }
  set extra [expr {$stage in $extra_stages}]
  set reused($stage) 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists origin($name)]} {
      set origin($name) $stage
      if {$stage eq "place" && [regexp {^load_slew(\d+)$} $name -> serial]
          && ($first_slew_buffer eq "" || $serial < $first_slew_buffer)} {
        set first_slew_buffer $serial
      }
    } elseif {$extra && ![dict exists $before_cause $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      # an ECO's new cell under the name of a cell that an earlier stage removed
      set origin($name) $stage
      incr reused($stage)
    }
  }
  if {$stage eq "floorplan"} {
    set scan_out_drivers {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[string match scan_out* [$bterm getName]] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend scan_out_drivers [[[$net getFirstOutput] getInst] getName]
      }
    }
  }
  set stage_cause {}
  set next_extra [expr {[lindex $stages [expr {[lsearch -exact $stages $stage] + 1}]] in $extra_stages}]
  foreach inst [$block getInsts] {
    set cause [cause_of $inst $stage]
    incr count($stage,$cause)
    if {$stage eq $last} {
      set final_cause([$inst getName]) $cause
    }
    if {($extra || $next_extra) && $cause ni {tap fill decap}} {
      dict set stage_cause [$inst getName] $cause
    }
  }
  if {$stage eq "final"} {
    set replaced 0
    foreach name [lsort -unique $scan_out_drivers] {
      if {[$block findInst $name] eq "NULL"} {
        incr replaced
      }
    }
  }
  # cells of the stage before that an ECO stage removed, by their cause there
  if {$extra} {
    set removed_by($stage) {}
    dict for {name cause} $before_cause {
      if {![dict exists $stage_cause $name]} {
        dict incr removed_by($stage) $cause
      }
    }
  }
  set before_cause {}
  if {$next_extra} {
    set before_cause $stage_cause
  }
  set seconds($stage) [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "cell budget: %s read in %.1f s" $stage $seconds($stage)]
}
if {$first_slew_buffer eq ""} {
  puts "cell budget: no slew repair buffer in the placement stage, so its repair and setup buffers are counted as repair"
}

# cells by stage and cause
puts ""
puts "Cells by stage, as each stage's DEF holds them"
set header [format "%-46s" cause]
foreach stage $stages {
  append header [format " %9s" $stage]
}
puts $header
foreach {cause label} $causes {
  set line [format "%-46s" $label]
  set used 0
  foreach stage $stages {
    append line [format " %9s" [number $count($stage,$cause)]]
    incr used $count($stage,$cause)
  }
  if {$used > 0 || $cause in {unexplained}} {
    puts $line
  }
}
foreach stage $stages {
  set cells($stage) 0
  foreach cause [dict keys $causes] {
    if {$cause ni $physical} {
      incr cells($stage) $count($stage,$cause)
    }
  }
}
set line [format "%-46s" "cells, without macros, taps, fill and decaps"]
foreach stage $stages {
  append line [format " %9s" [number $cells($stage)]]
}
puts $line

# difference to synthesis
set in [open $synthesis_report]
set report [read $in]
close $in
if {![regexp -line {^cells\s+(\d+)} $report -> synthesis_cells]} {
  puts "FAIL: no cell count in $synthesis_report"
  exit 1
}
set synthesis_macros $count(floorplan,macro)
set synthesis_logic [expr {$synthesis_cells - $synthesis_macros}]
set final_cells $cells($last)
# synthesis cells that the layout's own stages removed; ECO stages follow
set removed [expr {$synthesis_logic - $count(final,synthesis)}]

puts ""
puts "From synthesis to the final layout"
puts [format "%-46s %9s" "synthesis report, macros included" [number $synthesis_cells]]
puts [format "%-46s %9s" "  of which SRAM macros" [number $synthesis_macros]]
puts [format "%-46s %9s" "final cells, without macros, taps and fill" [number $final_cells]]
puts [format "%-46s %9s" "difference" [number [expr {$final_cells - $synthesis_logic}]]]
set total 0
foreach {cause label} $causes {
  if {$cause in $physical || $cause eq "synthesis"} {
    continue
  }
  if {$count($last,$cause) == 0 && $cause ne "unexplained"} {
    continue
  }
  puts [format "  %-44s %9s" $label [number $count($last,$cause)]]
  incr total $count($last,$cause)
}
puts [format "  %-44s %9s" "scan output drivers the gates replaced" [number [expr {-$replaced}]]]
puts [format "  %-44s %9s" "synthesis cells removed by repair" [number [expr {$replaced - $removed}]]]
incr total [expr {-$removed}]
set previous final
foreach stage $extra_stages {
  set gone [expr {$count($previous,synthesis) - $count($stage,synthesis)}]
  puts [format "  %-44s %9s" "synthesis cells removed by $stage" [number [expr {-$gone}]]]
  incr total [expr {-$gone}]
  set previous $stage
}
puts [format "  %-44s %9s" "sum" [number $total]]
puts [format "%-46s %9s" "taps and end caps (not counted as cells)" [number $count($last,tap)]]
puts [format "%-46s %9s" "fill (not counted as cells)" [number $count($last,fill)]]
if {$total != $final_cells - $synthesis_logic} {
  puts "FAIL: the causes add up to [number $total], not [number [expr {$final_cells - $synthesis_logic}]]"
  exit 1
}

# what each ECO stage added and removed, against the stage before it
set previous final
foreach stage $extra_stages {
  puts ""
  puts "The $stage stage against the $previous stage ($stage_def($stage))"
  set added 0
  foreach {cause label} $causes {
    if {[string match ${stage}_* $cause] || ($cause eq "unexplained" && $count($stage,$cause) > 0)} {
      puts [format "  added: %-37s %9s" $label [number $count($stage,$cause)]]
      incr added $count($stage,$cause)
    }
  }
  puts [format "  %-44s %9s" "added in all" [number $added]]
  set gone 0
  foreach {cause label} $causes {
    if {[dict exists $removed_by($stage) $cause]} {
      puts [format "  removed: %-35s %9s" $label [number [dict get $removed_by($stage) $cause]]]
      incr gone [dict get $removed_by($stage) $cause]
    }
  }
  puts [format "  %-44s %9s" "removed in all" [number $gone]]
  puts [format "  %-44s %9s" "new cells under a removed cell's name" [number $reused($stage)]]
  if {$cells($previous) + $added - $gone != $cells($stage)} {
    puts "FAIL: $previous's [number $cells($previous)] cells, [number $added] added and [number $gone] removed\
      do not make $stage's [number $cells($stage)]"
    exit 1
  }
  set previous $stage
}

# clock tree of the final layout by the clock that drives it
set block [ord::get_db_block]
set trees {}
foreach inst [$block getInsts] {
  set cause $final_cause([$inst getName])
  if {$cause ni {clock_tree macro_clock}} {
    continue
  }
  set source [clock_source [[$inst findITerm A] getNet]]
  switch -- $source {
    core { set tree "core_clk behind OCC A" }
    link { set tree "link_clk behind OCC B" }
    cfg { set tree "register port clock behind its mux" }
    "" { set tree "no clock source found" }
    default { set tree "$source port to its muxes or sinks" }
  }
  set master [[$inst getMaster] getName]
  set kind [expr {[regexp {^(INV|CKINV)} $master] ? "inverters" : "buffers"}]
  if {$cause eq "macro_clock"} {
    set tree "$tree, SRAM clock pins"
  }
  dict incr trees "$tree|$kind"
}
puts ""
puts "Clock tree cells of the final layout by clock"
foreach key [lsort [dict keys $trees]] {
  lassign [split $key |] tree kind
  puts [format "  %-52s %-9s %6s" $tree $kind [number [dict get $trees $key]]]
}

# hold buffers of the final layout by what they sit on
# HOLD_LIST names a file for one line a buffer, with the pins it feeds.
set hold_classes {}
set hold_stages {}
set hold_master {}
set chains {}
set list ""
if {[info exists ::env(HOLD_LIST)]} {
  set list [open $::env(HOLD_LIST) w]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set stage $origin($name)
  set source [hold_source $inst]
  set loads [hold_sinks $inst]
  set sinks [lsort -unique [lmap load $loads { lindex $load 0 }]]
  set domains [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  set kinds [lsort -unique [lmap sink $sinks { lindex $sink end }]]
  set class "$source -> [join $sinks {, }]"
  if {[llength $sinks] > 2} {
    set class "$source -> [join $domains /] [join $kinds /]"
  }
  dict incr hold_classes $class|$stage
  dict incr hold_stages $stage
  dict set hold_master $name [[$inst getMaster] getName]
  if {$list ne ""} {
    puts $list [join [list $name $stage [[$inst getMaster] getName] $class [lmap load $loads { lindex $load 1 }]] \t]
  }
}
if {$list ne ""} {
  close $list
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set previous [[$inst findITerm A] getNet]
  set driver [expr {$previous eq "NULL" ? "NULL" : [$previous getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]
      && [chain_next [$driver getInst]] eq $inst} {
    continue
  }
  set length 1
  for {set next [chain_next $inst]} {$next ne ""} {set next [chain_next $next]} {
    incr length
  }
  dict incr chains $length
}

# A table of hold buffers by a key and by the stage that added them, the
# largest row first: KEYS is a dict of key|stage to a count.
set hold_columns [concat {cts groute eco} $extra_stages]
proc hold_table {title keys order} {
  puts ""
  puts $title
  puts "[format "  %-64s" [lindex $order 0]][join [lmap stage [concat $::hold_columns total] { format " %7s" $stage }] {}]"
  set rows {}
  foreach key [lsort -unique [lmap key [dict keys $keys] { lindex [split $key |] 0 }]] {
    set row [list $key]
    set sum 0
    foreach stage $::hold_columns {
      set value [expr {[dict exists $keys $key|$stage] ? [dict get $keys $key|$stage] : 0}]
      lappend row $value
      incr sum $value
    }
    lappend row $sum
    lappend rows $row
  }
  if {[llength $order] > 1} {
    set rows [lmap key [lrange $order 1 end] {
      set found [lsearch -exact -index 0 -inline $rows $key]
      if {$found eq ""} {
        set found [list $key {*}[lrepeat [expr {[llength $::hold_columns] + 1}] 0]]
      }
      set found
    }]
  } else {
    set rows [lsort -integer -decreasing -index end $rows]
  }
  foreach row $rows {
    puts "[format "  %-64s" [lindex $row 0]][join [lmap value [lrange $row 1 end] { format " %7s" [number $value] }] {}]"
  }
  set line [format "  %-64s" total]
  set sum 0
  foreach stage $::hold_columns {
    set value 0
    dict for {key count} $keys {
      if {[lindex [split $key |] 1] eq $stage} {
        incr value $count
      }
    }
    append line [format " %7s" [number $value]]
    incr sum $value
  }
  puts "$line [format %7s [number $sum]]"
}

hold_table "Hold buffers of the final layout by source and load, and by the stage that added them" \
  $hold_classes [list "source -> load (domain pin)"]

# The same in the groups of R15's record: by the ports that start the path
# first, then by what the registers feed
set hold_groups {
  link     "link input ports to link registers"
  fabric   "fabric input ports to core registers"
  register "register-port inputs to cfg registers"
  scan     "scan and reset inputs"
  fifo     "link registers to FIFO macros"
  macro    "core registers to macros"
  output   "core registers to output ports"
  chain    "scan chains, register to scan input"
  other    "other"
}
proc hold_group {class} {
  set at [string first " -> " $class]
  set starts [split [regsub {^logic from } [string range $class 0 [expr {$at - 1}]] {}] +]
  set starts [lmap start $starts { string trim $start }]
  set loads [string range $class [expr {$at + 4}] end]
  if {"port link" in $starts} { return link }
  if {"port fabric" in $starts} { return fabric }
  if {"port register_port" in $starts} { return register }
  if {"port scan" in $starts || "port reset" in $starts} { return scan }
  if {[string match *macro* $loads]} {
    if {"register link" in $starts} { return fifo }
    if {"register core" in $starts} { return macro }
  }
  if {[string match "*output port*" $loads] && "register core" in $starts} { return output }
  if {[regexp {\mSI\M} $loads]} { return chain }
  return other
}
if {$detail} {
  set grouped {}
  dict for {key value} $hold_classes {
    lassign [split $key |] class stage
    dict incr grouped "[dict get $hold_groups [hold_group $class]]|$stage" $value
  }
  hold_table "Hold buffers of the final layout by path, and by the stage that added them" \
    $grouped [list path {*}[dict values $hold_groups]]
}

puts ""
puts "Hold buffer chains (buffers in series on one net) by length"
foreach length [lsort -integer [dict keys $chains]] {
  puts [format "  %2d buffers: %6s chains" $length [number [dict get $chains $length]]]
}
set masters {}
dict for {name master} $hold_master {
  dict incr masters $master
}
puts "Hold buffer cells: [join [lmap {master value} $masters { format "%s %s" $master [number $value] }] {, }]"

# Mode and corner are in neither the database nor the stage logs: the
# resizer reports its hold repair once over every scene.
puts ""
puts "Hold repair as the stage logs report it (mode and corner are not reported)"
foreach stage $repair_logs {
  set in [open $repair_log($stage)]
  set log [read $in]
  close $in
  set found [regexp -all -inline -line {RSZ-0046\] Found (\d+) endpoints with hold} $log]
  set inserted [regexp -all -inline -line {RSZ-0032\] Inserted (\d+) hold buffers} $log]
  if {[llength $inserted] == 0} {
    puts "FAIL: $stage.log reports no hold repair"
    exit 1
  }
  puts [format "  %-7s endpoints below the margin: %s; buffers inserted: %s" $stage \
    [join [lmap {all value} $found { number $value }] " + "] \
    [join [lmap {all value} $inserted { number $value }] " + "]]
}

# largest trees of the repair buffers in timing-driven global placement
set roots {}
foreach inst [$block getInsts] {
  if {$final_cause([$inst getName]) eq "placement_fix"} {
    dict incr roots [tree_root $inst]
  }
}
puts ""
puts "Repair buffers of timing-driven global placement: the nets with the most"
set listed 0
foreach {root value} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
  puts [format "  %6s  %s" [number $value] $root]
  if {[incr listed] == 12} {
    break
  }
}
puts [format "  %6s  on %s nets in all" [number $count($last,placement_fix)] [number [dict size $roots]]]

# cells of the last stage by cause and threshold voltage, with their area
if {$detail} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_cause {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cause $final_cause([$inst getName])
    if {[$master isBlock]} {
      set vt macro
    } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      puts "FAIL: [$inst getName] is a [$master getName], of no known threshold voltage"
      exit 1
    }
    dict incr by_cause $cause|$vt
    dict incr by_cause $cause|area [expr {[$master getWidth] * [$master getHeight]}]
  }
  proc area_of {value} {
    return [format "%.2f" [expr {double($value) / $::dbu / $::dbu}]]
  }
  puts ""
  puts "Cells of the $last stage by cause and threshold voltage, and their area in um2"
  puts [format "  %-44s %7s %7s %7s %7s %10s" cause LVT RVT SLVT cells area]
  foreach vt {L R SL area} {
    set sum($vt) 0
  }
  foreach {cause label} $causes {
    if {$cause in $physical || $count($last,$cause) == 0} {
      continue
    }
    set line [format "  %-44s" $label]
    foreach vt {L R SL} {
      set value [expr {[dict exists $by_cause $cause|$vt] ? [dict get $by_cause $cause|$vt] : 0}]
      append line [format " %7s" [number $value]]
      incr sum($vt) $value
    }
    set area [dict get $by_cause $cause|area]
    incr sum(area) $area
    puts "$line [format "%7s %10s" [number $count($last,$cause)] [area_of $area]]"
  }
  set cells_vt [expr {$sum(L) + $sum(R) + $sum(SL)}]
  puts [format "  %-44s %7s %7s %7s %7s %10s" "cells, without macros, taps, fill and decaps" \
    [number $sum(L)] [number $sum(R)] [number $sum(SL)] [number $cells_vt] [area_of $sum(area)]]
  puts [format "  %-44s %6.1f%% %6.1f%% %6.1f%%" "share of the cells" [expr {100.0 * $sum(L) / $cells_vt}] \
    [expr {100.0 * $sum(R) / $cells_vt}] [expr {100.0 * $sum(SL) / $cells_vt}]]
  foreach cause $physical {
    if {$count($last,$cause) > 0} {
      puts [format "  %-44s %31s %10s" "[dict get $causes $cause] (not counted)" [number $count($last,$cause)] \
        [area_of [dict get $by_cause $cause|area]]]
    }
  }
  if {$cells_vt != $cells($last)} {
    puts "FAIL: [number $cells_vt] cells by threshold voltage, not [number $cells($last)]"
    exit 1
  }
}

if {[dict size $unexplained_names] > 0} {
  puts "FAIL: [dict size $unexplained_names] cells were added by no known step, such as [lrange [dict keys $unexplained_names] 0 4]"
  exit 1
}
