# Repeater planning at the top: repair buffers that global placement left
# behind, and the planned repeater stations of the banks' spine-facing nets.
# Sourced by place.tcl.

# Timing-driven global placement keeps the repeaters of its virtual repair,
# named by the resizer (place12693, u_rdma_rob/place12690, wire15553).
proc is_repair_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  return [regexp {^(place|wire|max_length|load_slew|max_cap|fanout|split|rebuffer)[0-9]+$} \
    [lindex [split [$inst getName] /] end]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The repair buffers downstream of a net, through chains and trees of them.
proc repair_tree {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repair_buffer $inst] && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
        lappend nets [buffer_output_net $inst]
      }
    }
  }
  return $found
}

# The net upstream of a pin past any repair buffers, that is, the net of the
# logic's own driver.
proc root_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repair_buffer [$driver getInst]]} {
      return $net
    }
    set net [buffer_input_net [$driver getInst]]
  }
  return NULL
}

proc remove_repair_buffers {insts what} {
  if {[llength $insts] == 0} {
    puts "place: no repair buffers on $what"
    return
  }
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  # remove_buffers with no argument, or one that matches nothing, strips
  # every buffer of the design
  if {[llength [get_cells -quiet $names]] != [llength $names]} {
    utl::error FLW 52 "place: not every repair buffer found in the timing graph"
  }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  puts "place: $removed of [llength $insts] repair buffers removed from $what"
}

# Global placement put the repeaters of a module's nets where the module's
# cells stood then. When the module's cells start legalization elsewhere
# (PLACE_BAND_MODULES, PLACE_MODULE_AT), those repeaters stay behind: R0's
# answer slots climbed 230 um up the strip and back to the reorder buffers
# beside R0 (run 023, trial R: -639.9 ps at SS). They are removed, so that
# repair buffers the nets from where their cells now stand.
proc remove_moved_repair_buffers {modules} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] ni $modules || [is_repair_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend nets [root_net $net]
    }
  }
  foreach net [lsort -unique $nets] {
    foreach inst [repair_tree $net] {
      lappend found $inst
    }
  }
  remove_repair_buffers [lsort -unique $found] "the nets of $modules"
}

# Planned repeater stations (STATION_PINS, STATION_BUFFER). Each bank's
# spine-facing pins that match STATION_PINS are reached through a chain of
# stations beside the strip, one on each side at its foot (the channel under
# row 0, or the band's top rows) and one where each row channel crosses it,
# STRIP_SHOULDER + 2 um from the strip. A bank pin in row r > 0 hangs on the
# station of the channel under row r; row 0's pins below FIRST_ROW_SPLIT on
# the foot's, the rest on channel 0/1's. Between stations the wire is one
# row's height, about 110 um. They are neither fixed nor dont_touch: repair
# may resize them, which a fixed cell's neighbours cannot make room for, and
# may not buffer a net that loads a dont_touch cell (RSZ-3006).
# The top does not use them. In three trials the first global route
# overflowed more at the channel 0/1 crossing than with repair alone, and the
# lanes detoured round it (run 025).
proc station_sites {} {
  global cfg
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[$block findInst u_bank_w0] getBBox]
  set east [[$block findInst u_bank_e0] getBBox]
  set offset [expr {$cfg(STRIP_SHOULDER) + 2.0}]
  set sites [dict create]
  dict set sites x w [expr {[$west xMax] / double($dbu) - $offset}]
  dict set sites x e [expr {[$east xMin] / double($dbu) + $offset}]
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] / double($dbu) + $cfg(BAND_HEIGHT)}]
  if {[$west yMin] / double($dbu) - $band_top > 6} {
    # the channel under row 0
    dict set sites y 0 [list [expr {$band_top + 1}] [expr {[$west yMin] / double($dbu) - 1}]]
  } else {
    dict set sites y 0 [list [expr {$band_top - 10}] [expr {$band_top - 1}]]
  }
  foreach row {1 2 3} {
    set low [expr {[[[$block findInst u_bank_w[expr {$row - 1}]] getBBox] yMax] / double($dbu) + 1}]
    set high [expr {[[[$block findInst u_bank_w$row] getBBox] yMin] / double($dbu) - 1}]
    dict set sites y $row [list $low $high]
  }
  return $sites
}

# A net keeps one slot on each side, the same at every level, so that its
# wire runs straight from station to station. Each slot stands STATION_PITCH
# um further from the strip than the one before, on the next row of the
# site, so that no two nets' vertical wires start in the same column.
proc station_location {sites side level slot} {
  global cfg
  lassign [dict get $sites y $level] low high
  set pitch_y 0.54
  set rows [expr {int(($high - $low) / $pitch_y)}]
  set y [expr {$low + ($slot % $rows) * $pitch_y}]
  set pitch [expr {[info exists cfg(STATION_PITCH)] ? $cfg(STATION_PITCH) : 0.2}]
  set dx [expr {$slot * $pitch}]
  if {$side eq "w"} {
    set x [expr {[dict get $sites x w] - $dx}]
  } else {
    set x [expr {[dict get $sites x e] + $dx}]
  }
  return [list $x $y]
}

# Inserts a station that drives the given pins (odb iterms on one net) and
# returns its instance.
proc insert_station {sites side level slot iterms} {
  global cfg station_insts
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -load_pins $pins -buffer_cell $cfg(STATION_BUFFER) \
    -location [station_location $sites $side $level $slot] -buffer_name station_$side$level
  set inst [[net_driver [[lindex $iterms 0] getNet]] getInst]
  lappend station_insts $inst
  return $inst
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc bank_pin_level {iterm split} {
  set bank [$iterm getInst]
  set row [string index [$bank getName] end]
  if {$row > 0} {
    return $row
  }
  set box [$iterm getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - [[$bank getBBox] yMin]) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$offset < $split ? 0 : 1}]
}

proc lane_stations {patterns} {
  global cfg station_insts
  set station_insts {}
  set block [ord::get_db_block]
  set split [expr {[info exists cfg(FIRST_ROW_SPLIT)] ? $cfg(FIRST_ROW_SPLIT) : 0}]
  set banks {}
  foreach side {w e} {
    foreach row {0 1 2 3} {
      lappend banks [$block findInst u_bank_$side$row]
    }
  }
  # the bank pins, and the repair buffers between them and their logic
  set pins {}
  set buffers {}
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
      set net [root_net [$iterm getNet]]
      foreach inst [repair_tree $net] {
        lappend buffers $inst
      }
    }
  }
  remove_repair_buffers [lsort -unique $buffers] "the banks' station nets"
  set nets [dict create]
  foreach iterm $pins {
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set sites [station_sites]
  set slots [dict create w 0 e 0]
  set skipped 0
  # nets that climb highest first, so that they take the slots next to the strip
  set order {}
  dict for {name bank_pins} $nets {
    set top 0
    foreach iterm $bank_pins {
      set top [expr {max($top, [bank_pin_level $iterm $split])}]
    }
    lappend order [list $name $top]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $order]] {
    set name [lindex $entry 0]
    set bank_pins [dict get $nets $name]
    set net [$block findNet $name]
    set driver [net_driver $net]
    set others {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [lsearch -exact $bank_pins $iterm] < 0} {
        lappend others $iterm
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      incr skipped
      continue
    }
    if {[lsearch -exact $bank_pins $driver] >= 0} {
      # a bank's output: a chain from the bank's own station down to the foot
      set blocks 0
      foreach iterm $others {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set blocks 1
        }
      }
      if {$blocks || [llength $others] == 0} {
        incr skipped
        continue
      }
      set side [string index [[$driver getInst] getName] end-1]
      set slot [dict get $slots $side]
      dict incr slots $side
      set top [bank_pin_level $driver $split]
      set loads $others
      for {set level 0} {$level <= $top} {incr level} {
        set station [insert_station $sites $side $level $slot $loads]
        set loads [list [buffer_input $station]]
      }
    } else {
      # a bank input: on each side a chain up to the highest level it serves
      foreach side {w e} {
        set at [dict create]
        set top -1
        foreach iterm $bank_pins {
          if {[string index [[$iterm getInst] getName] end-1] ne $side} continue
          set level [bank_pin_level $iterm $split]
          dict lappend at $level $iterm
          set top [expr {max($top, $level)}]
        }
        if {$top < 0} continue
        set slot [dict get $slots $side]
        dict incr slots $side
        set above {}
        for {set level $top} {$level >= 0} {incr level -1} {
          set loads $above
          if {[dict exists $at $level]} {
            set loads [concat [dict get $at $level] $loads]
          }
          set station [insert_station $sites $side $level $slot $loads]
          set above [list [buffer_input $station]]
        }
      }
    }
  }
  foreach inst $station_insts {
    odb::dbIntProperty_create $inst station 1
  }
  puts "place: [llength $station_insts] repeater stations on [expr {[dict size $nets] - $skipped}] nets, [dict get $slots w] slots west and [dict get $slots e] east ($skipped nets left to repair)"
}

proc is_station {inst} {
  return [expr {[odb::dbIntProperty_find $inst station] ne "NULL"}]
}
