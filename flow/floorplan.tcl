# Outline of the level, derived from the netlist and the bank abstract
source $::env(FLOW_DIR)/load.tcl
read_views
read_verilog $level_dir/synth.v
link_design $cfg(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Cell area as at the first placement with scan: each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
puts [format "floorplan: %d cells of %.1f um2 with scan flops, macros %.1f um2" $cell_count $cell_area $macro_area]

set margin_x [snap_up $cfg(CORE_MARGIN) $site_width]
set margin_y [snap_up $cfg(CORE_MARGIN) $row_height]

if {$cfg(DESIGN_NAME) eq "xcm_bank"} {
  # Height: the SRAM cluster (as tall as the tag SRAM) plus logic rows above it.
  set cluster_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set cluster_height [expr {max($cluster_height, [$master getHeight] / double($dbu))}]
    }
  }
  set core_height [snap_up [expr {$cluster_height + $cfg(LOGIC_ABOVE_CLUSTER)}] $row_height]

  # Width: 53% utilization of cells, taps and macros. Each row gets an end
  # cap at both ends and, over the checkerboard, a tap every 50 um.
  set rows [expr {round($core_height / $row_height)}]
  set tap_area [master_area [$db findMaster $tap_cell]]
  set utilization $cfg(CORE_UTILIZATION)
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set taps [expr {$rows * ($core_width / 50.0 + 2)}]
  set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $core_height}]
  set core_width [snap_up $core_width $site_width]
  puts [format "floorplan: core %.3f x %.3f um, %d rows, about %d taps" $core_width $core_height $rows [expr {int($taps)}]]
  if {[info exists cfg(CORE_WIDTH)]} {
    puts [format "floorplan: core width held at %.3f um (%.1f%% utilization)" $cfg(CORE_WIDTH) \
      [expr {100.0 * $utilization * $core_width / $cfg(CORE_WIDTH)}]]
    set core_width $cfg(CORE_WIDTH)
  }
} else {
  # Die from the bank outline: two columns about the spine strip, four rows
  # with channels between them, and the south band.
  set bank [$db findMaster xcm_bank]
  set bank_width [expr {[$bank getWidth] / double($dbu)}]
  set bank_height [expr {[$bank getHeight] / double($dbu)}]
  set core_width [snap_up [expr {2 * $bank_width + $cfg(CHANNEL)}] $site_width]
  # One more micron keeps the north row inside the core once the banks are
  # moved onto the pin track grid.
  set band_channel 0
  if {[info exists cfg(BAND_CHANNEL)]} {
    set band_channel $cfg(BAND_CHANNEL)
  }
  set core_height [snap_up [expr {$cfg(BAND_HEIGHT) + $band_channel + 4 * $bank_height + 3 * $cfg(CHANNEL) + 1.0}] $row_height]
  puts [format "floorplan: bank %.3f x %.3f um, core %.3f x %.3f um" $bank_width $bank_height $core_width $core_height]
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

write_db $level_dir/floorplan_init.odb
