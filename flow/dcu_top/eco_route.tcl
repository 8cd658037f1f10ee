# -----------------------------------------------------------------------------
# eco_route.tcl : dcu_top placement and routing of the ECO
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_3_eco_edit.odb

# The clock is defined as in the flow's global route, so that the router
# keeps the clock nets on the clock layers. Without it the global route of
# run dcu_top_29's ECO found no clock net and routed the tree as signal
# wires on M2 to M7.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_ROUTE_ADJUST)

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set cells {}
set nets {}
foreach stage {eco_clock eco} {
  lappend cells {*}[split [string trim [read [open $reports/${stage}_cells.txt]]] \n]
  lappend nets {*}[split [string trim [read [open $reports/${stage}_nets.txt]]] \n]
}


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every signal wire goes, and the design is routed again from a full global
# route, as the flow routes it. The incremental router of run dcu_top_25
# left 17 of the ECO's new two-pin nets, each within one routing cell, with
# no guide, and the detailed router skipped them without a word (sign-off
# lvs found them open). Before that, an incremental detailed route on the
# routed layout visited the whole die and stopped in its third iteration
# with DRT-1231 (a pin without access point) on flop pins that the ECO had
# not touched, three times on run dcu_top_16 and once on run dcu_top_19.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets destroyed, [llength [lsort -unique $nets]] nets changed by the ECO"

# A full global route of the routed layout ran 199 extra iterations against
# overflow in run dcu_top_31 (38 min, where the same nets took 35 s before
# the detailed route) and dropped the spacing rule of four clock branch nets
# (GRT-0273). The incremental router, started in this session from the
# flow's guides, left the changed nets with their old guides, and the
# detailed route ended with three shorts of one of them against obstructions.
global_route -congestion_report_file $reports/route_congestion_eco.rpt -verbose

# Every net with a load gets a guide, or the detailed router leaves it open
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    puts "eco_route: no guide for [$net getName]"
    incr unguided
  }
}
if {$unguided} {
  error "eco_route: $unguided nets have no guide"
}

detailed_route -output_drc $reports/route_drc_eco.rpt -verbose 1
check_antennas -report_file $reports/route_antenna_eco.rpt

write_db $::env(TOP_RESULTS)/5_3_eco.odb
