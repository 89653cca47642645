# Checks of the globally placed, stitched level
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage gplace_stitched
read_constraints
set_layer_parasitics

check_constraints
check_macros
check_supplies global
lassign [report_placed_timing gplace] wns tns
report_metrics gplace $wns $tns

write_db $level_dir/gplace.odb
