# Setup and hold of both levels, flat, in one mode and corner
source scripts/flat_load.tcl
set reports $::env(FLAT_REPORTS)

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# the worst path of one check, as start, end and slack
proc worst_path {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  set path [lindex $ends 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "$start $end [format %.1f [get_property $path slack]]"
}

# annotation
# OpenSTA lists two kinds of drivers that are not a missing extraction:
# - a driver whose net has no other pin (an unused SRAM read bit, a dummy
#   clock load of the tree, an unread input port);
# - a driver whose net crosses a bank's edge: the top's SPEF annotates it up
#   to the bank's pin and the bank's SPEF the rest, and OpenSTA does not join
#   the two, so some loads of the net, across the edge and at a fork beside
#   the bank's pin, count as unannotated and their wire is left out of the
#   delay. This is a limit of flat timing with one SPEF per level, counted
#   and reported, not a missing extraction.
# Both are counted apart; every other driver is a gap and fails the run.
proc scope {pin_name} {
  if {[regexp {^(u_bank_[we][0-3])/} $pin_name -> bank]} {
    return $bank
  }
  return top
}
# Pins on the driver's net besides the driver itself; a top-level port (a
# name without a hierarchy) is not among its net's pins.
proc other_pin_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation: no pin or port $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || $net eq ""} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set count [llength [get_pins -quiet -of_objects $net]]
  if {[string first / $name] >= 0} {
    incr count -1
  }
  return $count
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set handle [open $reports/annotation.txt]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set counts [dict create unannotated -1 partial -1]
  set gaps {}
  set no_load 0
  set boundary 0
  set driver ""
  set crossing 1
  proc end_driver {} {
    upvar driver driver crossing crossing boundary boundary gaps gaps
    if {$driver ne ""} {
      if {$crossing} {
        incr boundary
      } else {
        lappend gaps $driver
      }
    }
    set driver ""
  }
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
      if {$driver eq ""} {
        error "annotation: load $load before its driver"
      }
      if {[scope $load] ne [scope $driver]} {
        set crossing 1
      }
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "unannotated"} {
        if {[other_pin_count $name] == 0} {
          incr no_load
        } else {
          lappend gaps $name
        }
      } elseif {$section eq "partial"} {
        end_driver
        set driver $name
        set crossing 0
      } else {
        error "annotation: unexpected line '$line'"
      }
    } elseif {[string trim $line] ne ""} {
      error "annotation: unexpected line '$line'"
    }
  }
  end_driver
  if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
    error "no count of unannotated drivers in $reports/annotation.txt"
  }
  if {$no_load + $boundary + [llength $gaps] != [dict get $counts unannotated] + [dict get $counts partial]} {
    error "annotation: [expr {$no_load + $boundary + [llength $gaps]}] drivers read, the report counts [expr {[dict get $counts unannotated] + [dict get $counts partial]}]"
  }
  puts "FLAT unannotated_drivers [llength $gaps]"
  puts "FLAT unloaded_drivers $no_load"
  puts "FLAT boundary_drivers $boundary"
  foreach name [lrange $gaps 0 4] {
    puts "FLAT unannotated_example $name"
  }
}

# slack
puts "FLAT setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts "FLAT setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts "FLAT setup_violations [sta::endpoint_violation_count max]"
puts "FLAT setup_path [worst_path max]"
puts "FLAT hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts "FLAT hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts "FLAT hold_violations [sta::endpoint_violation_count min]"
puts "FLAT hold_path [worst_path min]"

# Untimed registers and endpoints would hide violations. check_setup also
# lists endpoints that only lack a hold check, such as the reset bypass in
# shift mode, whose set_max_delay has no minimum. Those have a setup slack and
# are counted apart, as are the clock gates' SE pins that flat_load.tcl
# leaves free in shift mode.
proc bounded {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.txt
set text [read [set handle [open $reports/check_setup.txt]]][close $handle]
set unconstrained 0
set unclocked 0
set free_gates 0
set hold_only 0
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set kind unconstrained
  } elseif {[regexp {^Warning: There (is|are) \d+ unclocked register} $line]} {
    set kind unclocked
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    if {$kind eq "unclocked"} {
      incr unclocked
    } elseif {$timing_mode eq "shift" && [string match */SE $name]
              && [string match ICG* [[[[sta::find_pin $name] instance] cell] name]]} {
      incr free_gates
    } elseif {[bounded [get_property [sta::find_pin $name] slack_max]]} {
      incr hold_only
    } else {
      incr unconstrained
      if {$unconstrained <= 5} {
        puts "FLAT unconstrained_example $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    error "unexpected line from check_setup: $line"
  }
}
puts "FLAT unconstrained_endpoints $unconstrained"
puts "FLAT unclocked_registers $unclocked"
puts "FLAT free_gate_enables $free_gates"
puts "FLAT hold_unchecked $hold_only"

# paths for the record
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.txt
puts "FLAT done"
