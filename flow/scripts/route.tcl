# ------------------------------------------------------------------------------
# route.tcl : global and detailed route of the trial tree database
# ------------------------------------------------------------------------------

set stage_settings {place cts}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

global_route -congestion_report_file $out_dir/reports/route_congestion.rpt
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1

write_db $out_dir/route.odb
