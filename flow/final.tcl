# Final database, DEF and netlist, then extraction and final timing
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
load_corners eco
read_built_constraints

# Extraction drops the router's patches, so the outputs are written first.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $cfg(FILL_CELLS) TAPCELL*] $level_dir/final.v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

lassign [report_stage_timing final] wns tns hold
report_metrics final $wns $tns $hold
report_clock_skew -digits 1 > $level_dir/reports/final_skew.txt
report_clock_latency -digits 1 > $level_dir/reports/final_latency.txt
