# Synthesis of the block at the slow corner
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since the first file sets the units, and the macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap needs DFFHQN for every chained flop.
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* DHLx* DLLx*}]

# Register names stay those of the RTL, so that equivalence and the scan stitch can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(DESIGN_PARAMS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit cells that the RTL places itself, such as the OCC clock gates and muxes, stay as written.
set kit_cells {}
foreach cell [get_cells *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend kit_cells $cell
  }
}
set_dont_touch $kit_cells
foreach name {u_occ_core.u_gate.u_icg u_occ_core.u_mux.u_ao u_occ_link.u_gate.u_icg u_occ_link.u_mux.u_ao u_cfg_clk_mux.u_ao} {
  if {[llength [get_cells $name]] != 1} {
    error "the clock cell $name is missing"
  }
}

# The higher effort takes about 1.5% off the cells' area, which keeps the outline that the
# floorplan sizes at 52% utilization within the specification's die area.
synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v

# Cell count by flavour and by unit
set total 0
set area 0.0
set flops 0
array set by_vt {L 0 R 0 SL 0 other 0}
array set unit_cells {}
array set unit_flops {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit]} {
    set unit logic
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
  } else {
    incr by_vt(other)
  }
  incr unit_cells($unit)
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    incr unit_flops($unit)
  }
}

set report [open $out/cells.rpt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report [format "area_um2 %.1f" $area]
foreach vt {L R SL other} {
  puts $report [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / $total}]]
}
foreach unit [lsort [array names unit_cells]] {
  set unit_flop_count [expr {[info exists unit_flops($unit)] ? $unit_flops($unit) : 0}]
  puts $report [format "unit %-16s cells %6d flops %6d" $unit $unit_cells($unit) $unit_flop_count]
}
close $report
