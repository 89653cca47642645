# Global placement, timing driven
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage pdn
read_constraints
set_layer_parasitics
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)
set_dont_use [concat $dont_use_cells $synth_dont_use_cells]

set bins {}
if {[info exists cfg(PLACE_BINS)]} {
  set bins [list -bin_grid_count $cfg(PLACE_BINS)]
}
if {[info exists cfg(DATAPATH_UNITS)]} {
  source $::env(FLOW_DIR)/datapath.tcl
  foreach {unit near far} $cfg(DATAPATH_UNITS) {
    place_datapath $unit $near $far $cfg(DATAPATH_ENTRIES) $cfg(DATAPATH_FIELDS) $cfg(DATAPATH_SINGLES)
  }
}
global_placement -timing_driven -density $cfg(PLACE_DENSITY) {*}$bins
if {[info exists cfg(DATAPATH_UNITS)]} {
  release_datapath [lmap {unit near far} $cfg(DATAPATH_UNITS) {set unit}]
}

# Buffers that timing-driven placement kept need their supplies.
global_connect

write_db $level_dir/gplace_raw.odb
