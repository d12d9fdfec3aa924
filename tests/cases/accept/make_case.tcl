# Bad hand-off views for the acceptance run, one case at a time
# Usage: tclsh tests/cases/accept/make_case.tcl CASE GOOD_VIEWS CASE_VIEWS
# Every view is linked from the good set, and the one that the case spoils
# is copied and changed.

lassign $argv case good_dir case_dir
set good_dir [file normalize $good_dir]
file delete -force $case_dir
file mkdir $case_dir
foreach view [glob -directory $good_dir -tails bayberry_bwp*] {
  file link -symbolic $case_dir/$view $good_dir/$view
}

proc spoil {view body} {
  set file $::case_dir/$view
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set lines [apply [list lines $body] $lines]
  file delete $file
  set out [open $file w]
  puts -nonewline $out [join $lines \n]
  close $out
}

# Moves the first rectangle of a pin by dx and dy um.
proc move_pin {lines name dx dy} {
  set inside 0
  set moved 0
  set result {}
  foreach line $lines {
    if {[string trim $line] eq "PIN $name"} {
      set inside 1
    } elseif {$inside && !$moved && [regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> head x0 y0 x1 y1]} {
      set line [format "%s  %.3f %.3f %.3f %.3f ;" $head [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
        [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
      set moved 1
    }
    lappend result $line
  }
  if {!$moved} {
    error "make_case: no pin $name in the abstract"
  }
  return $result
}

# The lower edge of a pin's first rectangle, in um.
proc pin_bottom {lines name} {
  set inside 0
  foreach line $lines {
    if {[string trim $line] eq "PIN $name"} {
      set inside 1
    } elseif {$inside && [regexp {^\s*RECT\s+\S+ (\S+) \S+ \S+ ;} $line -> y0]} {
      return $y0
    }
  }
  error "make_case: no pin $name in the abstract"
}

switch $case {
  moved_pin {
    # one link bit 1 um to the east, past its neighbours
    spoil bayberry_bwp.lef {
      move_pin $lines {lnk_rx_data[100]} 1.0 0.0
    }
  }
  wrong_edge {
    # the register port's acknowledge from the north edge down to the south edge
    spoil bayberry_bwp.lef {
      set north [pin_bottom $lines cfg_ack]
      move_pin $lines cfg_ack 0.0 [expr {-$north}]
    }
  }
  changed_outline {
    # the outline 4 um taller than the layout
    spoil bayberry_bwp.lef {
      lmap line $lines {
        if {[regexp {^(\s*SIZE \S+ BY) (\S+) ;} $line -> head height]} {
          set line [format "%s %.3f ;" $head [expr {$height + 4.0}]]
        }
        set line
      }
    }
  }
  missing_pin {
    # the last scan output left out of the abstract
    spoil bayberry_bwp.lef {
      set result {}
      set skip 0
      foreach line $lines {
        if {[string trim $line] eq {PIN scan_out[47]}} {
          set skip 1
        }
        if {!$skip} {
          lappend result $line
        }
        if {[string trim $line] eq {END scan_out[47]}} {
          set skip 0
        }
      }
      set result
    }
  }
  slow_arc {
    # 20 ps more setup on one fabric input in the slow model
    spoil bayberry_bwp_SS.lib {
      set result {}
      set state outside
      foreach line $lines {
        if {[string match {*pin("fab_wdata\[73\]")*} $line]} {
          set state pin
        } elseif {$state ne "outside" && [string match {*pin(*} $line]} {
          set state outside
        } elseif {$state eq "pin" && [string match {*timing_type : setup_rising*} $line]} {
          set state setup
        } elseif {$state eq "setup" && [string match {*timing()*} $line]} {
          set state pin
        } elseif {$state eq "setup" && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
          set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + 20.0}]}] ,]
          set line "$head\"$numbers\"$tail"
        }
        lappend result $line
      }
      set result
    }
  }
  default {
    error "make_case: no case $case"
  }
}
puts "make_case: $case written to $case_dir"
