# Bit-sliced placement of the reorder buffers' entry registers
#
# Every answer bit fans out to the same bit of all 16 entries, and global
# placement spread each buffer over 170 um of the band, so about 880 of its
# nets crossed the band horizontally at its middle (run 026). Here each entry
# gets a strip of rows across the buffer's columns, one over the other, and
# each bit the same column in every strip. The answer and key buses then run
# up and down the columns on the vertical layers, and the head read's
# selection of a bit stays in its column. Only the registers are placed, and
# held for global placement, which then places their logic around them.

# Registers of one entry: fields with their width, in column order, then the
# one-bit-per-entry registers
proc datapath_registers {unit fields singles} {
  set block [ord::get_db_block]
  set offsets [dict create]
  set width 0
  foreach {field bits} $fields {
    dict set offsets $field [list $width $bits]
    incr width $bits
  }
  foreach single $singles {
    dict set offsets $single [list $width 0]
    incr width
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $unit/* $name]} continue
    set local [string range $name [string length $unit/] end]
    regsub -all {\\} $local {} local
    if {[regexp {^(\w+)\[(\d+)\]_reg$} $local -> field index] && [dict exists $offsets $field]} {
      lassign [dict get $offsets $field] offset bits
      if {$bits == 0} {
        set entry $index
        set bit $offset
      } else {
        set entry [expr {$index / $bits}]
        set bit [expr {$offset + $index % $bits}]
      }
    } elseif {[regexp {^g_entry\[(\d+)\]\.(\w+)_reg$} $local -> entry field] && [dict exists $offsets g_entry.$field]} {
      set bit [lindex [dict get $offsets g_entry.$field] 0]
    } else {
      continue
    }
    dict lappend placed $entry [list $bit $inst]
  }
  return [list $width $placed]
}

# Places the registers of unit in columns from x_near (the side toward the
# strip) to x_far, um, with entry 0 at the band's bottom
proc place_datapath {unit x_near x_far entries fields singles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [datapath_registers $unit $fields $singles] width placed
  if {[dict size $placed] != $entries} {
    utl::error FLW 66 "datapath: $unit has registers of [dict size $placed] entries, not $entries"
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set band_rows [expr {(round($::cfg(BAND_HEIGHT) * $dbu) - [$core yMin]) / $row_height}]
  set strip_rows [expr {$band_rows / $entries}]
  set register_rows [expr {max(1, $strip_rows / 3)}]
  set columns [expr {int(ceil(double($width) / $register_rows))}]
  set pitch [expr {($x_far - $x_near) * $dbu / double($columns)}]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set count 0
  dict for {entry registers} $placed {
    foreach item $registers {
      lassign $item bit inst
      set column [expr {$bit % $columns}]
      set level [expr {$bit / $columns}]
      set x [expr {round($x_near * $dbu + ($column + 0.5) * $pitch)}]
      set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
      set x [expr {$x / $site * $site}]
      set row [expr {$entry * $strip_rows + 1 + $level * 3}]
      set y [expr {[$core yMin] + $row * $row_height}]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts [format "datapath: %d registers of %s in %d entries of %d rows, %d columns %.2f um apart" \
    $count $unit $entries $strip_rows $columns [expr {$pitch / $dbu}]]
  return $count
}

proc release_datapath {units} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    if {[lindex [split [$inst getName] /] 0] in $units} {
      $inst setPlacementStatus PLACED
    }
  }
}
