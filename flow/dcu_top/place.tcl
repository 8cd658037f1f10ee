# -----------------------------------------------------------------------------
# place.tcl : dcu_top placement with timing repair
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/2_floorplan.odb
read_sdc constraints/dcu_top_func.sdc
set_top_rc

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The resizer leaves nets under case analysis alone, so the test pins would keep
# one unbuffered net to every clock gate. They are released for port buffering
# and electrical repair, and held again before timing repair.
set test_pins [get_ports {test_mode scan_en}]
unset_case_analysis $test_pins

# Synthesis buffers go, repair rebuilds them from placement
remove_buffers [get_cells -quiet -filter "ref_name =~ BUF*" *]
buffer_ports -inputs -outputs

# Synthesis leaves one tie cell for the whole design, and the resizer does not
# buffer a constant, so every tied pin gets a tie cell of its own
source $::env(TOP_FLOW)/synth.tcl
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [get_lib_pins [join $tie /]]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement

set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_design -slew_margin 10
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
