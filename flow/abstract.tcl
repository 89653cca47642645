# Abstract LEF and slow-corner timing view of the placed bank, for the top
source $::env(FLOW_DIR)/load.tcl
load_stage place

# The views leave out the clock pin's driving cell, which would otherwise be
# counted into every arc.
set ::env(XCM_TIMING_VIEWS) 1
read_constraints
set_layer_parasitics
estimate_parasitics -placement

write_timing_model -library_name xcm_bank_ss $level_dir/xcm_bank.lib
write_abstract_lef -bloat_occupied_layers $level_dir/xcm_bank.lef
