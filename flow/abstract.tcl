# Abstract LEF and one timing view of a routed level. Each corner is written
# in a session of its own, since with several loaded the fast view took the
# slow corner's clock-to-output.
source $::env(FLOW_DIR)/load.tcl

set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [corner_libs $corner_tag] $sram_libs] {
  read_liberty $lib
}
if {$cfg(DESIGN_NAME) eq "xcm"} {
  read_liberty build/xcm_bank/xcm_bank_$corner.lib
}
read_db $level_dir/final.odb
read_spef $level_dir/final.spef

# The views leave out the clock pin's driving cell, which would otherwise be
# counted into every arc, and the inputs' drivers, which the parent supplies.
set ::env(XCM_TIMING_VIEWS) 1
read_built_constraints
set_drive 0 [all_inputs]

# The abstract blocks every layer that the level uses over its whole outline,
# except the open layers, which keep the level's own shapes (merged by
# write_abstract_lef), so that the parent can route between them. The bank
# leaves M6 open: about half of it is free over the bank's logic, and the top
# needs horizontal tracks there to spread the crossbar from the strip onto the
# M7 tracks over the banks (run 017).
set abstract_open_layers {xcm_bank M6 xcm {}}
proc open_abstract_layers {lef layers} {
  set exact [file rootname $lef]_exact.lef
  write_abstract_lef $exact
  set shapes [dict create]
  set handle [open $exact]
  set in_obs 0
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer in $layers && [regexp {^\s*RECT\s} $line]} {
      dict lappend shapes $layer $line
    }
  }
  close $handle
  set handle [open $lef]
  set text [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set skip 0
  foreach line $text {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $layers}]
      lappend out $line
      if {$skip} {
        if {![dict exists $shapes $layer]} {
          utl::error FLW 40 "abstract: the level has no shapes on $layer"
        }
        lappend out {*}[dict get $shapes $layer]
      }
      continue
    }
    if {$skip && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set skip 0
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  file delete $exact
  foreach layer $layers {
    puts "abstract: $layer keeps [llength [dict get $shapes $layer]] shapes of the level"
  }
}

set design $cfg(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $level_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  set open_layers [dict get $abstract_open_layers $design]
  if {[llength $open_layers]} {
    open_abstract_layers $level_dir/$design.lef $open_layers
  }
}
