# ------------------------------------------------------------------------------
# route_m7.tcl : placement settings that route above the partition limit
# ------------------------------------------------------------------------------

set max_routing_layer M7
