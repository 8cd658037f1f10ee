# ------------------------------------------------------------------------------
# floorplan.tcl : netlist to sized core with tracks
# ------------------------------------------------------------------------------

set stage_settings {floorplan}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_verilog $out_dir/synth.v
link_design $::env(DESIGN)

# ==============================================================================
# Core size
# ==============================================================================

# The core is square at the set utilization, and never shorter than the SRAM
# stack. The stack may touch the core's north and south edges, where no row
# needs a halo.
set cell_area 0.0
set macro_heights {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macro_heights [ord::dbu_to_microns [$master getHeight]]
    }
}
set stack_height [tcl::mathop::+ 0 {*}$macro_heights]
set side [expr {max(sqrt($cell_area / $core_utilization), $stack_height)}]

set row_height 0.27
set site_width 0.054
set core_width  [expr {ceil($side * $core_aspect / $site_width) * $site_width}]
set core_height [expr {ceil($side / $core_aspect / $row_height) * $row_height}]

# A held outline must still fit the cells at the set utilization, within
# the floorplan check's margin
if {[info exists core_width_um]} {
    set held_utilization [expr {$cell_area / ($core_width_um * $core_height_um)}]
    if {$held_utilization > $core_utilization + 0.01 || $core_height_um < $stack_height} {
        error [format "floorplan: held core %.3f x %.3f um takes the cells at %.1f%%" \
            $core_width_um $core_height_um [expr {100 * $held_utilization}]]
    }
    set core_width  $core_width_um
    set core_height $core_height_um
}
set core_llx $core_margin_um
set core_lly $core_margin_um
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin_um}]
set die_ury  [expr {$core_ury + $core_margin_um}]

puts [format "floorplan: cell and macro area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# Synthesis buffers go, repair rebuilds them from placement
remove_buffers

write_db $out_dir/floorplan_init.odb
