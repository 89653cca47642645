# Cell area and signal pins per routing tile of a placed or routed level
# DENSITY_DB, DENSITY_TILE (um), DENSITY_OUT (csv) and DENSITY_WINDOW: core,
# band (the top's core below its first row of banks) or x0 y0 x1 y1 in um
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "tile density: no block in $::env(DENSITY_DB)"
}
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(DENSITY_TILE) * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set window $::env(DENSITY_WINDOW)
if {$window eq "band"} {
  set first_row [$block findInst u_bank_w0]
  if {$first_row eq "NULL"} {
    error "tile density: no u_bank_w0 to bound the band"
  }
  set y1 [[$first_row getBBox] yMin]
} elseif {$window ne "core"} {
  lassign [lmap value $window {expr {round($value * $dbu)}}] x0 y0 x1 y1
}
set columns [expr {($x1 - $x0 + $tile - 1) / $tile}]
set rows [expr {($y1 - $y0 + $tile - 1) / $tile}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# free area per tile, the core less macros
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set tx0 [expr {$x0 + $i * $tile}]
    set ty0 [expr {$y0 + $j * $tile}]
    set tx1 [expr {min($tx0 + $tile, $x1)}]
    set ty1 [expr {min($ty0 + $tile, $y1)}]
    set free($i,$j) [expr {double($tx1 - $tx0) * ($ty1 - $ty0)}]
    set area($i,$j) 0.0
    set pins($i,$j) 0
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set ix0 [$box xMin]
  set iy0 [$box yMin]
  set ix1 [$box xMax]
  set iy1 [$box yMax]
  if {$ix1 <= $x0 || $ix0 >= $x1 || $iy1 <= $y0 || $iy0 >= $y1} continue
  set first_i [expr {max(0, ($ix0 - $x0) / $tile)}]
  set last_i [expr {min($columns - 1, ($ix1 - 1 - $x0) / $tile)}]
  set first_j [expr {max(0, ($iy0 - $y0) / $tile)}]
  set last_j [expr {min($rows - 1, ($iy1 - 1 - $y0) / $tile)}]
  set is_macro [$master isBlock]
  if {!$is_macro && [$master getType] ne "CORE"} continue
  if {!$is_macro && [string match FILLER* [$master getName]]} continue
  for {set i $first_i} {$i <= $last_i} {incr i} {
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set tx0 [expr {$x0 + $i * $tile}]
      set ty0 [expr {$y0 + $j * $tile}]
      set shared [expr {double([overlap $ix0 $ix1 $tx0 [expr {$tx0 + $tile}]]) * [overlap $iy0 $iy1 $ty0 [expr {$ty0 + $tile}]]}]
      if {$is_macro} {
        set free($i,$j) [expr {$free($i,$j) - $shared}]
      } else {
        set area($i,$j) [expr {$area($i,$j) + $shared}]
      }
    }
  }
  if {$is_macro} continue
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$px < $x0 || $px >= $x1 || $py < $y0 || $py >= $y1} continue
    incr pins([expr {($px - $x0) / $tile}],[expr {($py - $y0) / $tile}])
  }
}
if {$cells == 0} {
  error "tile density: no standard cells in the window"
}

# one row per tile with free area
set out [open $::env(DENSITY_OUT) w]
puts $out "x_um,y_um,free_um2,cell_um2,utilization,signal_pins"
set umsq [expr {double($dbu) * $dbu}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    if {$free($i,$j) < 0.25 * $tile * $tile} continue
    puts $out [format "%.1f,%.1f,%.1f,%.1f,%.3f,%d" [expr {($x0 + $i * $tile) / double($dbu)}] \
      [expr {($y0 + $j * $tile) / double($dbu)}] [expr {$free($i,$j) / $umsq}] \
      [expr {$area($i,$j) / $umsq}] [expr {$area($i,$j) / $free($i,$j)}] $pins($i,$j)]
  }
}
close $out
puts "tile density: $cells cells, $columns x $rows tiles of $::env(DENSITY_TILE) um"
