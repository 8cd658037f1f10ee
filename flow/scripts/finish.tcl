# ------------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF, netlist and SPEF
# ------------------------------------------------------------------------------

set stage_settings {floorplan place cts}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)

read_db $out_dir/route.odb

# ==============================================================================
# Fill
# ==============================================================================

set fill_cells {}
foreach flavor $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Views
# ==============================================================================

# Extraction drops the router's patches, so the database and DEF go first
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $out_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
