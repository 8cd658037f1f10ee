# -----------------------------------------------------------------------------
# congestion.tcl : global route and the bands beside the keep-out
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/3_place.odb

set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_ROUTE_ADJUST)
global_route -verbose -allow_congestion \
  -congestion_report_file $::env(TOP_REPORTS)/congestion_markers.rpt

# ------------------------------------------------------------------------------
# Keep-out and bands
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2"} break
}
set keep_x1 [$box xMin]
set keep_x2 [$box xMax]
set keep_y1 [$box yMin]
set keep_y2 [$box yMax]
set cut_x [expr {($keep_x1 + $keep_x2) / 2}]

set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcu_part"} continue
  set part [$inst getBBox]
  if {[$part yMax] <= $keep_y1} { set spine_low [expr {max($spine_low, [$part yMax])}] }
  if {[$part yMin] >= $keep_y2} { set spine_high [expr {min($spine_high, [$part yMin])}] }
}
set bands [dict create south [list $spine_low $keep_y1] north [list $keep_y2 $spine_high]]

# ------------------------------------------------------------------------------
# Nets through each band against its tracks
# ------------------------------------------------------------------------------

# A net counts once per band and layer when a guide of it crosses the vertical
# line through the centre of the keep-out inside that band
set layers {M2 M4 M6}
set report [open $::env(TOP_REPORTS)/congestion.rpt w]
puts $report [format "%-6s %-6s %8s %8s %8s" band layer tracks nets usage]
set total_nets 0
dict for {band span} $bands {
  lassign $span low high
  set band_nets {}
  set band_tracks 0
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $low && $y < $high} { incr tracks }
    }
    set nets {}
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set guide_box [$guide getBox]
        if {[[$guide getLayer] getName] ne $layer_name} continue
        if {[$guide_box xMin] < $cut_x && [$guide_box xMax] > $cut_x &&
            [$guide_box yMax] > $low && [$guide_box yMin] < $high} {
          lappend nets [$net getName]
          break
        }
      }
    }
    set count [llength $nets]
    lappend band_nets {*}$nets
    incr band_tracks $tracks
    puts $report [format "%-6s %-6s %8d %8d %7.1f%%" $band $layer_name $tracks $count [expr {100.0 * $count / max(1, $tracks)}]]
  }
  set unique [llength [lsort -unique $band_nets]]
  incr total_nets $unique
  puts $report [format "%-6s %-6s %8d %8d %7.1f%%" $band all $band_tracks $unique [expr {100.0 * $unique / max(1, $band_tracks)}]]
}
puts $report "nets through both bands: $total_nets"
close $report
