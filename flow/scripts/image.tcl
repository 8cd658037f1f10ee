# ------------------------------------------------------------------------------
# image.tcl : placement and congestion pictures of the placed partition
# ------------------------------------------------------------------------------

source $::env(DESIGN_SETTINGS)/design.tcl
source $::env(DESIGN_SETTINGS)/place.tcl

read_db $::env(STAGE_OUT)/place.odb

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Supply nets hide the cells at this scale
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.25 $::env(IMAGE_DIR)/place.png

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution 0.25 $::env(IMAGE_DIR)/congestion.png

exit
