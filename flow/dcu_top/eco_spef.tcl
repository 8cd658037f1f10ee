# -----------------------------------------------------------------------------
# eco_spef.tcl : placement estimates of an ECO database, for the nets it changed
# -----------------------------------------------------------------------------

# The ECO's edits change the pins of some nets: a chain cell taken out hands
# its loads to the net ahead of it, a delay cell or a buffer splits a net, and
# each new cell makes a net. The routed parasitics of such a net reach pins
# that it no longer has and miss those it now drives, which the timer takes
# as no wire at all: on run dcu_top_26 the ECO's hold passes read +8.2 ps at
# FF where sign-off read -3.7 ps. This session writes placement estimates of
# the whole database, with the clock wire model of the tree, and
# scripts/spef_merge.py gives each changed or new net its estimate and keeps
# the routed parasitics of every other net.

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/$::env(TOP_ECO_DB).odb
# The clocks tell the estimator which nets take the clock wire model
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
set_top_rc
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
estimate_parasitics -placement -spef_file $::env(TOP_RESULTS)/$::env(TOP_ECO_DB)_estimate.spef
