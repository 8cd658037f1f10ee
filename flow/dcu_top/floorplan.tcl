# -----------------------------------------------------------------------------
# floorplan.tcl : dcu_top outline, rows and tracks
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl

read_verilog $::env(TOP_RESULTS)/synth.v
link_design dcu_top

# ------------------------------------------------------------------------------
# Outline from the partition abstract
# ------------------------------------------------------------------------------

set part [[ord::get_db] findMaster dcu_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(TOP_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Four partitions and three channels across. Columns step on 0.432 um, a common
# multiple of the site width and the M5 pitch, so that partition pins stay on
# the top's tracks, and the channel is the widest one within its limit.
set column_grid [expr {8 * $site_width}]
set column_pitch [expr {floor(($part_width + $::env(TOP_CHANNEL)) / $column_grid + 1e-6) * $column_grid}]
set die_width [expr {3 * $column_pitch + $part_width}]

# Two partitions, the spine and two edge strips high
set die_height [snap_up [expr {2 * $part_height + $::env(TOP_SPINE) + 2 * $::env(TOP_EDGE_STRIP)}] $row_height]

# Rows stop one row short of the north and south edges, because pdngen drops
# the rail vias that would cross the die edge and leaves those rails floating
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
  -site $::env(TOP_SITE)

source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um from a %.3f x %.3f um partition, channels %.3f um" \
  $die_width $die_height $part_width $part_height [expr {$column_pitch - $part_width}]]

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $::env(TOP_RESULTS)/2_1_outline.odb
