# -----------------------------------------------------------------------------
# cts_repair.tcl : dcu_top repair after the tree and restitch
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/4_2_restitched.odb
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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port delays count from the tree's mean arrival, and hold is repaired in a
# stage of its own
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
set out [open $::env(TOP_REPORTS)/cts_tree.txt a]
puts $out [format "slack over %s  setup %.1f ps  hold %.1f ps" $::env(TOP_CORNERS) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

write_db $::env(TOP_RESULTS)/4_cts.odb
