# Picture of a placed level
source $::env(FLOW_DIR)/load.tcl
read_db $level_dir/place.odb
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -resolution $cfg(IMAGE_RESOLUTION) $level_dir/images/place.png
