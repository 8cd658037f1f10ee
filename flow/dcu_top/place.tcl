# -----------------------------------------------------------------------------
# place.tcl : dcu_top repair and legal placement of the stitched design
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/3_2_stitched.odb
read_sdc constraints/dcu_top_func.sdc
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
set_top_rc

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop, so it is buffered with the case analysis
# released, and held again before timing repair
set test_pins [get_ports {test_mode scan_en}]
unset_case_analysis $test_pins
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
detailed_placement

set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_RESULTS)/3_place.odb
