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

# The ECO's nets and every signal net of a new or resized cell lose their
# wires and guides, and only they are routed globally, round the kept wires.
# A full global route of the routed layout took an untouched net round the
# keep-out on run dcu_top_31 (slew 0.46 ns against 0.32 ns), so every other
# net keeps the guides that its first route followed.
set reroute {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $name $net
  }
}
foreach name [lsort -unique $cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
puts "eco_route: [dict size $reroute] nets to route again, $destroyed wires destroyed"

global_route -congestion_report_file $reports/route_congestion_eco.rpt -verbose

# Every other wire is destroyed too and the detailed router starts from the
# guides alone. Routing only the changed nets among the kept wires stopped on
# run dcu_top_34 in its third pass with DRT-1231 on the pins of two untouched
# registers, after two passes of 2,451 spacing markers on M1 and M2 all over
# the die, which the first route of the same guides had not left.
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr others
  }
}
puts "eco_route: $others more wires destroyed, their guides kept"

# Every net with a load has a guide, or the detailed router leaves it open
# without a word (17 such nets on run dcu_top_25)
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

# Every net with a load is routed
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco_route: [$net getName] has no wire"
    incr open
  }
}
if {$open} {
  error "eco_route: $open nets left without a wire"
}

write_db $::env(TOP_RESULTS)/5_3_eco.odb
