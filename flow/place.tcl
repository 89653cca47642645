# Electrical repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage gplace
read_constraints
set_layer_parasitics
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)
set_dont_use [concat $dont_use_cells $synth_dont_use_cells]

estimate_parasitics -placement
repair_design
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
