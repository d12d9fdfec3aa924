# Scan flop D checks in shift, read after the shift mode's own constraints

# SE pins on the scan_en net, through its buffers and inverter pairs
set scan_d_pins {}
set level [dict create]
set nets [get_nets scan_en]
dict set level [get_full_name $nets] 1
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set value [dict get $level [get_full_name $net]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        dict set level [get_full_name $out] [expr {[string match INV* $master] ? 1 - $value : $value}]
        lappend next $out
      } elseif {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "SE" && $value} {
        lappend scan_d_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
  }
  set nets $next
}

# The shift holds scan_en at 1, so every scan flop takes SI and never samples D. The kit's SDFH view keeps an unconditional hold check on D beside the ones under !SE, which the case analysis turns off, and the tester's input changes 0 ps after scan_clk bind that check alone. Only the hold check on D is dropped, and only in shift.
set_false_path -hold -to $scan_d_pins
