# Delay outside each bank instance at its spine-facing pins, flat, in one mode and corner
source scripts/flat_load.tcl
set reports $::env(FLAT_REPORTS)

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# budgets as the bank's SDC sets them in this mode
# The bank's file is evaluated in an interpreter of its own, in which
# get_ports returns its patterns and the delay and false-path commands are
# recorded. A command that the stubs do not know stops the run. get_fanout
# answers as on a routed bank, whose chains are stitched.
set rules {}
set false_setup {}
proc record_delay {direction args} {
  global rules
  set side both
  set value ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -max { set side max }
      -min { set side min }
      -clock - -reference_pin { incr index }
      -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
      default {
        if {![string is double -strict $word] || $value ne ""} {
          error "budgets: unexpected word '$word' in set_${direction}_delay"
        }
        set value $word
      }
    }
  }
  if {$value eq ""} {
    error "budgets: set_${direction}_delay without a value"
  }
  lappend rules [list $direction $side $value [lindex $args end]]
}
proc record_false_path {args} {
  global false_setup
  if {[lsearch -exact $args -setup] < 0} {
    return
  }
  foreach key {-from -to} {
    set index [lsearch -exact $args $key]
    if {$index >= 0} {
      lappend false_setup {*}[lindex $args [expr {$index + 1}]]
    }
  }
}
proc port_patterns {args} {
  lmap word [concat {*}$args] {if {[string match -* $word]} continue; set word}
}
proc stub {args} {
  return stub
}
proc clock_words {clock} {
  list -clock $clock
}
set sdc [interp create]
$sdc eval [list set ::SIGNOFF_MODE $timing_mode]
foreach command {create_clock set_clock_uncertainty get_clocks set_timing_derate get_lib_cells set_driving_cell
                 all_inputs all_outputs set_load set_case_analysis set_multicycle_path source} {
  $sdc alias $command stub
}
$sdc alias get_ports port_patterns
$sdc alias at_mean_arrival clock_words
$sdc alias get_fanout stub
$sdc alias set_input_delay record_delay input
$sdc alias set_output_delay record_delay output
$sdc alias set_false_path record_false_path
set handle [open constraints/xcm_bank.sdc]
$sdc eval [read $handle]
close $handle
interp delete $sdc

# The last -max rule that names the port sets its budget, as in the SDC.
proc budget {direction port} {
  global rules
  set found ""
  foreach rule $rules {
    lassign $rule kind side value patterns
    if {$kind ne $direction || $side eq "min"} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}
proc setup_false {port} {
  global false_setup
  foreach pattern $false_setup {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

# mean clock arrival at each bank's registers
# The same measure as at_mean_arrival in the bank's SDC: every register's
# latency midway between early and late, without the SRAMs, which the bank's
# OpenROAD sessions leave out as macros.
set latencies [::clock_arrival::latencies $sram_names]
if {![dict exists $latencies clk]} {
  error "budgets: no register clocked by clk"
}
foreach bank $bank_names {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    if {[string first $bank/ [get_full_name $pin]] != 0} continue
    if {[dict size $corners] != 1} {
      error "budgets: [get_full_name $pin] has latencies for [dict size $corners] corners"
    }
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
  if {$count == 0} {
    error "budgets: no register of $bank clocked by clk"
  }
  set mean($bank) [ps [expr {$sum / $count}]]
  puts "FLAT mean $bank $count $mean($bank)"
}

# capture edge and setup uncertainty of clk
# OpenSTA has no query for a clock's uncertainty, so the worst setup path
# into a clk register is reported and the script reads both from it.
puts "FLAT period [ps [[sta::find_clock clk] period]]"
report_checks -path_delay max -to [all_registers -clock clk -data_pins] -group_path_count 1 \
  -format full -digits 3 > $reports/capture.txt

# Pin properties are in ps, and an untimed pin gives an infinite value.
proc bounded {time} {
  expr {[string is double -strict $time] && abs($time) < 1e9}
}

# pins
# Inputs: the latest arrival at the first cells inside the bank, the nearest
# of them when the pin fans out. Outputs: the required time at the bank's
# driver for the loads outside it. Both count the short wire between the pin
# and the bank's own cell as outside, which errs on the safe side.
foreach bank $bank_names {
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    set direction [get_property $pin direction]
    set value [budget $direction $port]
    if {$value eq ""} {
      puts "FLAT pin $bank $port $direction none"
      continue
    }
    if {[setup_false $port]} {
      puts "FLAT pin $bank $port $direction $value false"
      continue
    }
    set outside [$pin net]
    set term [$pin term]
    if {$outside eq "NULL" || $term eq "NULL" || [$term net] eq "NULL"} {
      error "budgets: $bank/$port is not connected on both sides"
    }
    set inside [$term net]

    if {$direction eq "input"} {
      set best ""
      set through ""
      set pins [$inside pin_iterator]
      while {[$pins has_next]} {
        set load [$pins next]
        if {![$load is_leaf] || ![$load is_load]} continue
        set late [expr {max([get_property $load arrival_max_rise], [get_property $load arrival_max_fall])}]
        if {![bounded $late]} continue
        if {$best eq "" || $late < $best} {
          set best $late
          set through [get_full_name $load]
        }
      }
      $pins finish
      if {$best eq ""} {
        puts "FLAT pin $bank $port $direction $value untimed"
      } else {
        puts "FLAT pin $bank $port $direction $value [format %.1f [expr {$best - $mean($bank)}]] $through"
      }
      continue
    }

    set driver ""
    set pins [$inside pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_leaf] && [$candidate is_driver]} {
        if {$driver ne ""} {
          error "budgets: $bank/$port has two drivers inside"
        }
        set driver $candidate
      }
    }
    $pins finish
    if {$driver eq ""} {
      error "budgets: $bank/$port has no driver inside"
    }
    set best ""
    set through ""
    set pins [[$outside highest_connected_net] connected_pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {![$load is_leaf] || ![$load is_load]} continue
      if {[string first $bank/ [get_full_name $load]] == 0} continue
      foreach edge {rise fall} {
        set arrival [get_property $driver arrival_max_$edge]
        set slack [get_property $load slack_max_$edge]
        if {![bounded $arrival] || ![bounded $slack]} continue
        set required [expr {$arrival + $slack}]
        if {$best eq "" || $required < $best} {
          set best $required
          set through [get_full_name $load]
        }
      }
    }
    $pins finish
    if {$best eq ""} {
      puts "FLAT pin $bank $port $direction $value untimed"
    } else {
      puts "FLAT pin $bank $port $direction $value [format %.1f [expr {$mean($bank) - $best}]] $through"
    }
  }
}
puts "FLAT done"
