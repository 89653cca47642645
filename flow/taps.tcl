# Well taps and row ends
source $::env(FLOW_DIR)/load.tcl
read_db $level_dir/floorplan_macros.odb

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $cfg(MACRO_HALO) -halo_width_y $cfg(MACRO_HALO)

write_db $level_dir/floorplan.odb
