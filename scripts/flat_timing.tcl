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
# A driver whose net has no other pin (an unused SRAM read bit, a dummy clock
# load of the tree, an unread input port) has no parasitics and is counted
# apart. Every other driver that OpenSTA lists is a gap and fails the run.

# Pins besides the driver on its net. A top-level port (a name without a
# hierarchy) is not among its net's pins.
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
if {$::env(FLAT_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set handle [open $reports/annotation.txt]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set counts [dict create unannotated -1 partial -1]
  set listed [dict create]
  set gaps {}
  set no_load 0
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
      continue
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict set listed $name 1
      if {$section eq "unannotated" && [other_pin_count $name] == 0} {
        incr no_load
      } else {
        lappend gaps $name
      }
    } elseif {[string trim $line] ne ""} {
      error "annotation: unexpected line '$line'"
    }
  }
  if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
    error "no count of unannotated drivers in $reports/annotation.txt"
  }
  if {$no_load + [llength $gaps] != [dict get $counts unannotated] + [dict get $counts partial]} {
    error "annotation: [expr {$no_load + [llength $gaps]}] drivers read, the report counts [expr {[dict get $counts unannotated] + [dict get $counts partial]}]"
  }
  puts "FLAT unannotated_drivers [llength $gaps]"
  puts "FLAT unloaded_drivers $no_load"
  foreach name [lrange $gaps 0 4] {
    puts "FLAT unannotated_example $name"
  }

  # nets across a bank's edge
  # Each is found from the outside of a bank pin and counted once, by its
  # highest net. It passes when none of its drivers is listed above.
  set crossing [dict create]
  foreach bank $bank_names {
    foreach pin [get_pins $bank/*] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        error "annotation: bank pin [get_full_name $pin] has no net outside"
      }
      set top [$net highest_connected_net]
      dict set crossing [get_full_name $top] $top
    }
  }
  set crossing_open 0
  dict for {name net} $crossing {
    set drivers 0
    set open 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr drivers
        if {[dict exists $listed [get_full_name $pin]]} {
          set open 1
        }
      }
    }
    $pins finish
    if {$drivers == 0} {
      error "annotation: crossing net $name has no driver"
    }
    if {$open} {
      incr crossing_open
      if {$crossing_open <= 5} {
        puts "FLAT crossing_example $name"
      }
    }
  }
  puts "FLAT crossing_nets [dict size $crossing]"
  puts "FLAT crossing_unannotated $crossing_open"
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
