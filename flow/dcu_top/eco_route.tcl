# -----------------------------------------------------------------------------
# eco_route.tcl : dcu_top placement and routing of the ECO
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_3_eco_edit.odb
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

# The incremental router starts from the guides of the flow's global route,
# which the routed database keeps, and follows every change after this point
global_route -start_incremental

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
# Global route of the changed nets
# ------------------------------------------------------------------------------

# A full global route of the routed database ran 199 extra iterations
# against overflow in run dcu_top_31 (38 min, against under a minute for the
# same nets before the detailed route) and dropped the spacing rule of four
# clock branch nets (GRT-0273). Only the nets that the ECO changed, and every
# net of a cell that it added, resized or moved, are routed again here. The
# edits were made in earlier sessions, so each such net is shown to the
# router by taking its pins off and on again.
set changed [lsort -unique $nets]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt

# The incremental router gives no guide to a net whose pins lie in one
# routing cell (17 such nets of run dcu_top_25's ECO were left open), so each
# gets the guides that the full router gives such a net: M1, M2 and M3 over
# the cells that hold its pins
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc cell_edge {edges value upper} {
  set low [lindex $edges 0]
  foreach edge $edges {
    if {$edge > $value} {
      return [expr {$upper ? $edge : $low}]
    }
    set low $edge
  }
  return $low
}
set layer_pairs [list M1 M2 M2 M1 M2 M3 M3 M2]
set local 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [odb::new_Rect [cell_edge $grid_x [lindex $xs 0] 0] [cell_edge $grid_y [lindex $ys 0] 0] \
             [cell_edge $grid_x [lindex $xs end] 1] [cell_edge $grid_y [lindex $ys end] 1]]
  foreach {layer via} $layer_pairs {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
  incr local
}
puts "eco_route: [llength $changed] nets routed again, $local of them given guides within their routing cells"

# Every net with a load has a guide, or the detailed router leaves it open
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

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Every signal wire goes, and the detailed router routes the whole design
# from the guides, as in the flow. On a routed layout it visits the whole die
# anyway and, from the wires it reads back, finds hundreds of violations
# (run dcu_top_29, and a test of forty delay cells on run dcu_top_31) and
# DRT-1231 on untouched pins (runs dcu_top_16 and dcu_top_19).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets destroyed"

detailed_route -output_drc $reports/route_drc_eco.rpt -verbose 1
check_antennas -report_file $reports/route_antenna_eco.rpt

write_db $::env(TOP_RESULTS)/5_3_eco.odb
