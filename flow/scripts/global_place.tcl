# ------------------------------------------------------------------------------
# global_place.tcl : timing and routability driven global placement
# ------------------------------------------------------------------------------

set stage_settings {place}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/pdn.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

set_dont_use $dont_use_list
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

global_placement -density $place_density -timing_driven -routability_driven

# Buffers kept from the timing-driven passes need their supplies
global_connect

write_db $out_dir/global_place.odb
