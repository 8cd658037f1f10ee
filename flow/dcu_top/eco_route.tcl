# -----------------------------------------------------------------------------
# eco_route.tcl : dcu_top placement and routing of the ECO
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_3_eco_edit.odb
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set cells [split [string trim [read [open $reports/eco_cells.txt]]] \n]
set nets [split [string trim [read [open $reports/eco_nets.txt]]] \n]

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

# A cell placed beside a routed one can leave a pin of its neighbour without
# an access point (DRT-1231 twenty minutes into the route, on a flop's SE pin
# whose net the ECO did not touch). The nets of every cell within 1 um of a
# new or resized cell, in its row and the rows above and below, are
# therefore routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbors 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry low high other
      if {$high < [$box xMin] - $reach || $low > [$box xMax] + $reach} continue
      incr neighbors
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
  }
}
set nets [lsort -unique $nets]
puts "eco_route: [llength $nets] nets, $neighbors cells beside the changed ones"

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
detailed_route -output_drc $reports/route_drc_eco.rpt -verbose 1
check_antennas -report_file $reports/route_antenna_eco.rpt

write_db $::env(TOP_RESULTS)/5_3_eco.odb
