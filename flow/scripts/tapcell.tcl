# ------------------------------------------------------------------------------
# tapcell.tcl : macro halos, taps and floorplan report
# ------------------------------------------------------------------------------

set stage_settings {floorplan}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/floorplan_objects.odb

# Rows within the halo are cut, so no cell lands against an SRAM edge
tapcell -distance $tap_distance_um \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um \
    -halo_width_y $macro_halo_um

report_design_area
write_db $out_dir/floorplan.odb
