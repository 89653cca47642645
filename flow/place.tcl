# Electrical repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/stations.tcl
load_stage gplace
read_constraints
set_layer_parasitics
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)
set_dont_use [concat $dont_use_cells $synth_dont_use_cells]

# Global placement treats the soft blockages over the strip and the row
# channels as full, but still leaves some of the spine's logic in them. In the
# strip those cells take the crossbar's tracks (run 011), and fencing every
# cell into the band instead put all the spine's wiring there and tripled the
# overflow (run 013). So the strip alone is closed by a hard blockage for one
# legalization, which moves its cells into the band and the row channels, and
# opened again for the repeaters that repair adds. With STRIP_SHOULDER every
# legalization keeps the strip closed (load.tcl).
proc clear_strip {} {
  global cfg
  set block [ord::get_db_block]
  set west [[$block findInst u_bank_w0] getBBox]
  set east [[$block findInst u_bank_e0] getBBox]
  set strip [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [[$block getCoreArea] yMax]]
  # the channel under row 0 (BAND_CHANNEL) is cleared with the strip
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] + round($cfg(BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
  set foot {}
  if {[$west yMin] > $band_top} {
    set foot [odb::dbBlockage_create $block [$core xMin] $band_top [$core xMax] [$west yMin]]
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin]} {
      incr inside
    }
  }
  detailed_placement
  odb::dbBlockage_destroy $strip
  if {$foot ne {}} {
    odb::dbBlockage_destroy $foot
  }
  puts "place: $inside cells moved out of the strip"
}

# Global placement puts most of the timeout unit's per-bank registers in
# channel 0/1 beside the strip, between the banks' expiry pins and its
# arbiter in the band (run 019). They start the first legalization in the
# band's top 20 um instead, in their old order. With the strip's shoulders
# kept clear as well, the first global route overflowed by 1,210 instead of
# 2,482; either change alone made it worse (run 019).
proc move_into_band {modules} {
  global cfg
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[$core yMin] + round($cfg(BAND_HEIGHT) * $dbu)}]
  set spread [expr {round(20 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set top [$core yMax]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[lindex [split [$inst getName] /] 0] ni $modules} continue
    lassign [$inst getLocation] x y
    if {$y <= $band_top - $row_height} continue
    set y [expr {$band_top - $spread + round(double($y - $band_top) / ($top - $band_top) * ($spread - $row_height))}]
    $inst setLocation $x [expr {min($y, $band_top - $row_height)}]
    incr count
  }
  puts "place: $count cells of $modules moved into the band"
}
if {[info exists cfg(PLACE_BAND_MODULES)]} {
  move_into_band $cfg(PLACE_BAND_MODULES)
}
# The core's reset synchronizer drives every register of the spine and the
# banks' reset registers. Global placement leaves it beside its pin at the
# west end, 200 um from rdma_ev_ready's gate, which missed its output budget
# by 31.5 ps through the reset's buffer tree (run 020). It starts legalization
# at the strip's foot instead; its input is an asynchronous reset.
proc move_cells {module x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $module/* [$inst getName]]} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 51 "place: no cells of $module"
  }
  puts "place: $count cells of $module moved to ($x, $y)"
}
if {[info exists cfg(PLACE_MODULE_AT)]} {
  foreach {module x y} $cfg(PLACE_MODULE_AT) {
    move_cells $module $x $y
  }
}

# A unit, or a unit's registers, can start legalization in a box of the
# core (PLACE_BOXES: instance pattern and x0 y0 x1 y1 in um). The cells keep
# their order from global placement, scaled into the box. A moved register
# takes with it the inverters and buffers of its unit that it drives
# directly, so that its output leaves from the box, and the gate of its unit
# that drives its input alone (such as a synchronous reset's AND), so that
# the input net does not run back to where global placement left that gate.
proc move_into_box {pattern x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set module [lindex [split $pattern /] 0]
  set insts {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    utl::error FLW 52 "place: no cells match $pattern"
  }
  set followers [dict create]
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst || ![$load isInputSignal]} continue
        if {[lindex [split [$cell getName] /] 0] ne $module} continue
        if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
        if {[lsearch -exact $insts $cell] >= 0} continue
        dict set followers $cell $inst
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {$cell eq $inst || ![$driver isOutputSignal]} continue
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
        if {[lindex [split [$cell getName] /] 0] ne $module} continue
        if {[lsearch -exact $insts $cell] >= 0} continue
        dict set followers $cell $inst
      }
    }
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xlo [tcl::mathfunc::min {*}$xs]
  set xhi [tcl::mathfunc::max {*}$xs]
  set ylo [tcl::mathfunc::min {*}$ys]
  set yhi [tcl::mathfunc::max {*}$ys]
  set bx0 [expr {round($x0 * $dbu)}]
  set by0 [expr {round($y0 * $dbu)}]
  set bw [expr {round(($x1 - $x0) * $dbu)}]
  set bh [expr {round(($y1 - $y0) * $dbu)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set nx [expr {$bx0 + ($xhi > $xlo ? round(double($x - $xlo) / ($xhi - $xlo) * $bw) : $bw / 2)}]
    set ny [expr {$by0 + ($yhi > $ylo ? round(double($y - $ylo) / ($yhi - $ylo) * $bh) : $bh / 2)}]
    $inst setLocation $nx $ny
  }
  dict for {cell reg} $followers {
    $cell setLocation {*}[$reg getLocation]
  }
  puts "place: [llength $insts] cells matching $pattern and [dict size $followers] of their\
    inverters, buffers and input gates moved into ($x0, $y0) - ($x1, $y1)"
}
set boxed {}
if {[info exists cfg(PLACE_BOXES)]} {
  foreach {pattern x0 y0 x1 y1} $cfg(PLACE_BOXES) {
    move_into_box $pattern $x0 $y0 $x1 $y1
    lappend boxed [lindex [split $pattern /] 0]
  }
}

set moved {}
if {[llength $boxed] > 0} {
  lappend moved {*}[lsort -unique $boxed]
}
if {[info exists cfg(PLACE_BAND_MODULES)]} {
  lappend moved {*}$cfg(PLACE_BAND_MODULES)
}
if {[info exists cfg(PLACE_MODULE_AT)]} {
  foreach {module x y} $cfg(PLACE_MODULE_AT) {
    lappend moved $module
  }
}
if {[llength $moved] > 0} {
  remove_moved_repair_buffers [lsort -unique $moved]
}

if {[info exists cfg(PLACE_CLEAR_STRIP)]} {
  clear_strip
}

if {[info exists cfg(BUFFER_PORTS)]} {
  buffer_ports
}

# Row 0's pins above FIRST_ROW_SPLIT um are reached from channel 0/1, down the
# strip, through a buffer there. From the band, all of row 0's wires climbed
# the strip's foot, about 390 nets against its 700 vertical tracks (run 019).
proc row0_upper_entry {split buffer} {
  global cfg
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[$block findInst u_bank_w0] getBBox]
  set east [[$block findInst u_bank_e0] getBBox]
  set above [[$block findInst u_bank_w1] getBBox]
  set channel_y [expr {([$west yMax] + [$above yMin]) / 2.0 / $dbu}]
  set offset [expr {$cfg(STRIP_SHOULDER) + 2.0}]
  set limit [expr {[$west yMin] + round($split * $dbu)}]
  set nets {}
  foreach bank {u_bank_w0 u_bank_e0} {
    foreach iterm [[$block findInst $bank] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set box [$iterm getBBox]
      if {([$box yMin] + [$box yMax]) / 2 <= $limit} continue
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  set count 0
  foreach net $nets {
    set planned 0
    foreach iterm [$net getITerms] {
      if {[is_station [$iterm getInst]]} {
        set planned 1
      }
    }
    if {$planned} continue
    set bank_pins {}
    set other_pins {}
    set driver ""
    set side w
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $name
      }
      if {[[$iterm getInst] getName] in {u_bank_w0 u_bank_e0}} {
        lappend bank_pins $name
        if {[[$iterm getInst] getName] eq "u_bank_e0" && [llength $bank_pins] == 1} {
          set side e
        }
      } elseif {![$iterm isOutputSignal]} {
        lappend other_pins $name
      }
    }
    if {$side eq "w"} {
      set x [expr {[$west xMax] / double($dbu) - $offset}]
    } else {
      set x [expr {[$east xMin] / double($dbu) + $offset}]
    }
    if {$driver in $bank_pins} {
      if {[llength $other_pins] == 0 || [llength [$net getBTerms]] > 0} continue
      set loads $other_pins
    } else {
      set loads $bank_pins
    }
    set load_pins {}
    foreach name $loads {
      lappend load_pins [sta::find_pin $name]
    }
    insert_buffer -load_pins $load_pins -buffer_cell $buffer -location [list $x $channel_y] \
      -buffer_name row0_entry
    incr count
  }
  puts "place: $count of row 0's upper nets enter from channel 0/1"
}
if {[info exists cfg(STATION_PINS)]} {
  lane_stations $cfg(STATION_PINS)
}

if {[info exists cfg(FIRST_ROW_SPLIT)]} {
  row0_upper_entry $cfg(FIRST_ROW_SPLIT) $cfg(FIRST_ROW_BUFFER)
}
estimate_parasitics -placement
# A bound on fanout for repair alone (MAX_FANOUT), not for sign-off: repair
# then builds a placed tree for each wide net. Without it, one BUFx24 drove
# R0's answer status to 148 registers of the TCP reorder buffer over its
# whole width, the worst setup path of the routed top at -97.3 ps (run 029).
# At 32 the top's global route ended at -63.2 ps on the tick into the far
# banks against -38.7 ps without it (run 030, trials N3 and N4), so the top
# leaves it unset until a route shows what it does to that path.
if {[info exists cfg(MAX_FANOUT)]} {
  set_max_fanout $cfg(MAX_FANOUT) [current_design]
}
set wire_args {}
if {[info exists cfg(MAX_WIRE_LENGTH)]} {
  set wire_args [list -max_wire_length $cfg(MAX_WIRE_LENGTH)]
}
repair_design {*}$wire_args

# Repair's repeaters for the rows' long nets land beside the strip, where
# legalization piled about 600 a side into 18 um of channel 0/1 (trial L).
# Padded, they spread along the channels.
# A unit boxed into a channel (CHANNEL_PADDING_SKIP) keeps its own spread.
proc pad_channel_cells {sites} {
  global cfg
  set skip {}
  if {[info exists cfg(CHANNEL_PADDING_SKIP)]} {
    set skip $cfg(CHANNEL_PADDING_SKIP)
  }
  set block [ord::get_db_block]
  set low [[[$block findInst u_bank_w0] getBBox] yMin]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[is_station $inst]} continue
    if {[lindex [split [$inst getName] /] 0] in $skip} continue
    if {[lindex [$inst getLocation] 1] >= $low} {
      dpl::set_padding_inst $inst $sites $sites
      incr count
    }
  }
  puts "place: $count channel cells padded by $sites sites"
}
if {[info exists cfg(CHANNEL_PADDING)]} {
  pad_channel_cells $cfg(CHANNEL_PADDING)
}
repair_tie_fanout -separation 2 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 [lindex $tie_hi 0]/[lindex $tie_hi 1]

detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement

utl::teeStringBegin
set failed [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 10 "check_placement: $message"
}
global_connect
check_constraints
check_macros
check_supplies
lassign [report_placed_timing place] wns tns
report_metrics place $wns $tns

write_db $level_dir/place.odb
