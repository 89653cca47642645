# Pictures of a placed level, supplies and fill hidden
source $::env(FLOW_DIR)/load.tcl
read_db $level_dir/place.odb
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Instances/Physical/* false}}

# Cells are drawn only where a row is at least a few pixels tall.
save_image -resolution $cfg(IMAGE_RESOLUTION) {*}$hidden $level_dir/images/place.png
if {[info exists cfg(IMAGE_DETAIL)]} {
  save_image -resolution 0.1 -area $cfg(IMAGE_DETAIL) {*}$hidden $level_dir/images/detail.png
}
