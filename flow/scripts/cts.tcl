# ------------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ------------------------------------------------------------------------------

set stage_settings {place cts}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_list
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# ==============================================================================
# Clock tree
# ==============================================================================

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port delays count from the tree's mean arrival once it exists
set ::clock_tree_built 1
read_sdc $flow_sdc

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_pct
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement
global_connect
check_placement -verbose

report_clock_skew
write_db $out_dir/cts.odb
