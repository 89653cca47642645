# Timing ECO on the routed database, repaired on extracted parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
load_corners route
read_built_constraints

# Extraction rewrites every wire in order and drops the router's patches (on
# the routed bank it halved the wire data), so a database that is repaired and
# routed again must not have been extracted in the same session. The stage
# therefore runs in two passes. The check pass extracts, reports and, on a
# clean level, copies route.odb. The repair pass reads route.odb again with
# the check pass's SPEF.
set pass $::env(ECO_PASS)
set route_spef $level_dir/eco_route.spef
if {$pass eq "check"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $route_spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $route_spef
}

proc count_electrical {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set rows [regexp -all -line {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $text]
  set violated [regexp -all -line {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $text]
  if {$rows != $violated} {
    utl::error FLW 60 "report_check_types $check: $rows rows, of which $violated are read as violations"
  }
  return $violated
}

# Endpoints under the level's target slack in ps (ECO_SETUP_SLACK,
# ECO_HOLD_SLACK, zero unless set) and pins over their slew or load limit
proc count_violations {} {
  global cfg
  set setup_target [expr {[info exists cfg(ECO_SETUP_SLACK)] ? $cfg(ECO_SETUP_SLACK) : 0}]
  set hold_target [expr {[info exists cfg(ECO_HOLD_SLACK)] ? $cfg(ECO_HOLD_SLACK) : 0}]
  set setup 0
  set hold 0
  foreach pin [sta::endpoints] {
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
      utl::error FLW 64 "endpoint [get_full_name $pin] has slack '$setup_slack' and '$hold_slack'"
    }
    if {$setup_slack < $setup_target} {
      incr setup
    }
    if {$hold_slack < $hold_target} {
      incr hold
    }
  }
  return [dict create setup $setup hold $hold \
    slew [count_electrical -max_slew] capacitance [count_electrical -max_capacitance]]
}

proc write_summary {action before after changes} {
  global level_dir
  set lines [list [format "%-36s %s" action $action] [format "%-36s %10s %10s" "" before after]]
  foreach {key label} {wns "worst setup slack, ps" hold "worst hold slack, ps"} {
    lappend lines [format "%-36s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
  }
  foreach {key label} {setup "setup endpoints under target" hold "hold endpoints under target"
      slew "pins over the slew limit" capacitance "pins over the load limit"} {
    lappend lines [format "%-36s %10d %10d" $label [dict get $before violations $key] [dict get $after violations $key]]
  }
  foreach {key label} {added "cells added" resized "cells resized" removed "cells removed"
      moved "cells moved" nets "nets changed" wires "nets routed again"
      drc "route violations"} {
    lappend lines [format "%-36s %10d" $label [dict get $changes $key]]
  }
  set handle [open $level_dir/reports/eco_summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "eco: $line"
  }
}

proc judge {stage} {
  lassign [report_stage_timing $stage] wns tns hold
  set violations [count_violations]
  return [dict create wns $wns tns $tns hold $hold violations $violations]
}

# The copy keeps route.odb's time, which would leave it older than its stamp.
proc keep_routed_database {action before} {
  global level_dir
  file copy -force $level_dir/route.odb $level_dir/eco.odb
  file mtime $level_dir/eco.odb [clock seconds]
  set after [judge eco]
  report_metrics eco [dict get $after wns] [dict get $after tns] [dict get $after hold]
  write_summary $action $before $after [dict create added 0 resized 0 removed 0 moved 0 nets 0 wires 0 drc 0]
}

# check pass: timing of the routed level
if {$pass eq "check"} {
  set before [judge eco_before]
  set found 0
  dict for {key count} [dict get $before violations] {
    incr found $count
  }
  set enabled [expr {![info exists cfg(ECO)] || $cfg(ECO) != 0}]
  if {$found > 0 && $enabled} {
    puts "eco: $found violations, repair follows"
    exit
  }

  keep_routed_database [expr {$found > 0 ? "none, ECO = 0 for this level" : "none, no violations"}] $before
  exit
}

# repair pass
set before [judge eco_before]
set_layer_parasitics
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER) \
  -clock $cfg(MIN_CLOCK_LAYER)-$cfg(MAX_ROUTING_LAYER)
set_dont_use [concat $dont_use_cells $synth_dont_use_cells]
foreach {layers adjustment} $cfg(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set level_route_tcl $::env(FLOW_DIR)/route_$cfg(DESIGN_NAME).tcl
if {[file exists $level_route_tcl]} {
  source $level_route_tcl
}

# cells and connections before the repair
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
  }
}

# Repair on the extracted parasitics, by default with the global-route
# stage's margins. A level can set smaller ones (ECO_SLEW_MARGIN in percent,
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in ps), so that fewer nets are routed
# again. The resizer has no estimate of its own (EST-0027), so the nets it
# makes are timed without wire until the stage extracts again.
proc eco_setting {key default} {
  global cfg
  return [expr {[info exists cfg($key)] ? $cfg($key) : $default}]
}
global_route -start_incremental
repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN 25] -cap_margin 10
repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN 15] -repair_tns 100
repair_timing -hold -hold_margin [eco_setting ECO_HOLD_MARGIN [expr {$cfg(HOLD_MARGIN) + 5}]] \
  -max_buffer_percent 20

# Unchanged cells are locked while legalization runs, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cells($name)] && [lindex $cells($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells and the nets to route again
set changes [dict create added 0 resized 0 removed 0 moved 0 nets 0 wires 0 drc 0]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells($name)]} {
    dict incr changes added
  } elseif {[lindex $cells($name) 0] ne [[$inst getMaster] getName]} {
    dict incr changes resized
  } elseif {[lrange $cells($name) 1 2] ne [list [$inst getOrigin] [$inst getOrient]]} {
    dict incr changes moved
  } else {
    continue
  }
  lappend changed $inst
}
dict set changes removed [expr {[array size cells] + [dict get $changes added] - [llength [$block getInsts]]}]
if {[llength $changed] == 0 && [dict get $changes removed] == 0} {
  keep_routed_database "none, the repair changed no cell" $before
  exit
}

set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict set changes nets [dict size $reroute]
puts "eco: [dict get $changes added] cells added, [dict get $changes resized] resized,\
  [dict get $changes removed] removed, [dict size $reroute] nets changed"
global_route -end_incremental -congestion_report_file $level_dir/reports/eco_congestion.rpt

# The detailed route starts again from the guides on every net. Routed
# incrementally over the router's own wires, the first pass read the
# untouched clock wires at the bank's clock gates as too close to the rails on
# M1 and M2 and left 230 violations (run 033: 41 nets changed; run 025: 955).
# The guides of the unchanged nets stay as the level's global route left
# them, so only the changed nets' paths move.
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
dict set changes wires $wired
puts "eco: every net's wire removed ($wired), detailed route from the guides"

# obstructions that a level set for the global route alone
if {[info exists route_obstructions]} {
  foreach obstruction $route_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# detailed route of every net, on the level's own layers
# The top's global-route settings open the guard layer above M7, and with
# them the ECO's detailed route on trial Y2 put signal wires on M8 beside
# the supply mesh (run 026).
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER) \
  -clock $cfg(MIN_CLOCK_LAYER)-$cfg(MAX_ROUTING_LAYER)
set route_args [list -output_drc $level_dir/reports/eco_drc.rpt -verbose 1]
if {[info exists cfg(ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $cfg(ROUTE_ITERATIONS)
}

detailed_route {*}$route_args

# Each antenna repair reroutes the nets it touched.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $level_dir/reports/eco_antennas.txt

filler_placement $cfg(FILL_CELLS)
check_placement
global_connect

set handle [open $level_dir/reports/eco_drc.rpt]
dict set changes drc [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {![design_is_routed]} {
  utl::error FLW 63 "nets are left unrouted"
}
write_db $level_dir/eco.odb

# timing after the ECO, on a new extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco.spef
}
set after [judge eco]
report_metrics eco [dict get $after wns] [dict get $after tns] [dict get $after hold]
write_summary repaired $before $after $changes
