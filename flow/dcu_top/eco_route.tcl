# -----------------------------------------------------------------------------
# eco_route.tcl : dcu_top placement and routing of the ECO
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_3_eco_edit.odb
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set cells {}
set nets {}
foreach stage {eco_clock eco} {
  lappend cells {*}[split [string trim [read [open $reports/${stage}_cells.txt]]] \n]
  lappend nets {*}[split [string trim [read [open $reports/${stage}_nets.txt]]] \n]
}

global_route -start_incremental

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

# Each touched net loses its wires, and a reconnection of one pin marks it for
# the incremental global route
set rerouted 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "eco_route: $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt

# An incremental detailed route on the routed layout visited the whole die
# and stopped in its third iteration with DRT-1231 (a pin without access
# point) on flop pins that the ECO had not touched, three times on run
# dcu_top_16 and once on run dcu_top_19. Every signal wire goes, and the
# router starts afresh from the guides, which the incremental global route
# kept for untouched nets and redrew for touched ones: the same detailed
# route as the flow's, on the edited placement.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets destroyed, routed again from their guides"

detailed_route -output_drc $reports/route_drc_eco.rpt -verbose 1
check_antennas -report_file $reports/route_antenna_eco.rpt

write_db $::env(TOP_RESULTS)/5_3_eco.odb
