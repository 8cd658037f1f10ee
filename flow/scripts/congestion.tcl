# ------------------------------------------------------------------------------
# congestion.tcl : trial global route of the placed partition
# ------------------------------------------------------------------------------

set stage_settings {place}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# The design is not routed for keeps, only measured
tee -file $out_dir/reports/congestion.rpt -quiet {global_route -allow_congestion -verbose \
    -congestion_report_file $out_dir/reports/congestion_markers.rpt}
