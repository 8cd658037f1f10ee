# -----------------------------------------------------------------------------
# global_route.tcl : dcu_top global route and repair on its parasitics
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/4_hold.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
set_top_rc
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_ROUTE_ADJUST)

set reports $::env(TOP_REPORTS)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Setup repair, then the final global route
# ------------------------------------------------------------------------------

# Electrical repair reads the routes, which detour round the keep-out and
# the partitions where placement estimates run straight
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE)

# The incremental router stopped with GRT-0228 (an edge usage of 65535) in
# this repair, so the repair sees placement estimates and the design is
# routed again in full after it
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE)
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -congestion_report_file $reports/route_congestion_repair.rpt -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(TOP_RESULTS)/5_1_global_route.odb
