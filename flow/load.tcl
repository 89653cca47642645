# Shared setup of every OpenROAD stage
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(FLOW_THREADS)
set level_dir $cfg(LEVEL_DIR)

# The platform's Liberty has timing groups on output pins, reported once per cell.
suppress_message STA 1212

proc read_views {} {
  global tech_lef cell_lefs sram_lefs slow_libs sram_libs cfg
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
  }
  if {$cfg(DESIGN_NAME) eq "xcm"} {
    read_lef build/xcm_bank/xcm_bank.lef
    read_liberty build/xcm_bank/xcm_bank_slow.lib
  }
}

proc load_stage {stage} {
  global slow_libs sram_libs cfg level_dir
  foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
  }
  if {$cfg(DESIGN_NAME) eq "xcm"} {
    read_liberty build/xcm_bank/xcm_bank_slow.lib
  }
  read_db $level_dir/$stage.odb
}

# Read the SDC and stop on any warning, so a constraint that matches nothing
# never passes silently.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $::env(SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $text]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "$::env(SDC_FILE) has [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# From the clock tree on, every stage times the slow and the fast corner.
# The SRAMs have one typical view, which serves both under the SDC's derates.
proc load_corners {stage} {
  global slow_libs fast_libs sram_libs cfg level_dir
  define_corners slow fast
  foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $sram_libs] {
    read_liberty -corner fast $lib
  }
  if {$cfg(DESIGN_NAME) eq "xcm"} {
    read_liberty -corner slow build/xcm_bank/xcm_bank_slow.lib
    read_liberty -corner fast build/xcm_bank/xcm_bank_fast.lib
  }
  read_db $level_dir/$stage.odb
}

# After the tree the SDC's port budgets count from the propagated arrivals.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Cells that repair and the clock tree add next to fenced cells join the
# fence's group. Only cells marked when the fence was made stay in it, so
# that legalization leaves the new repeaters where repair put them.
proc release_unfenced_cells {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} return
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {[odb::dbIntProperty_find $inst fenced] eq "NULL"} {
        $group removeInst $inst
        incr released
      }
    }
  }
  if {$released > 0} {
    puts "place: $released new cells released from the fence"
  }
}
# A level may widen legalization's reach (DPL_MAX_DISPLACEMENT, x and y in
# um): at the top, repair puts buffers of long nets over the banks, up to
# half a bank from the nearest row.
# At the top, legalization also keeps cells out of the strip and out of the
# row channels within STRIP_SHOULDER um of it.
rename detailed_placement dpl_detailed_placement
proc detailed_placement {args} {
  global cfg
  release_unfenced_cells
  if {[info exists cfg(DPL_MAX_DISPLACEMENT)] && "-max_displacement" ni $args} {
    lappend args -max_displacement $cfg(DPL_MAX_DISPLACEMENT)
  }
  set keepouts [strip_keepouts]
  dpl_detailed_placement {*}$args
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells in the strip or in a row channel beside it draw their wires down the
# strip, whose foot the row-0 banks' own pins already fill: 255 of the 667
# nets at the foot led to such cells (run 018). The blockages stand only
# while legalization runs, so that the checks see the strip's rows, taps and
# trunk buffers as usual. Global placement ignores them.
proc strip_keepouts {} {
  global cfg
  set block [ord::get_db_block]
  if {![info exists cfg(STRIP_SHOULDER)] || $block eq "NULL" || [$block findInst u_bank_w0] eq "NULL"} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set shoulder [expr {round($cfg(STRIP_SHOULDER) * $dbu)}]
  set west [[$block findInst u_bank_w0] getBBox]
  set east [[$block findInst u_bank_e0] getBBox]
  set top [[$block getCoreArea] yMax]
  set keepouts [list [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] $top]]
  foreach row {0 1 2} {
    set low [[[$block findInst u_bank_w$row] getBBox] yMax]
    set high [[[$block findInst u_bank_w[expr {$row + 1}]] getBBox] yMin]
    lappend keepouts [odb::dbBlockage_create $block [expr {[$west xMax] - $shoulder}] $low \
      [expr {[$east xMin] + $shoulder}] $high]
  }
  return $keepouts
}
