# ------------------------------------------------------------------------------
# abstract.tcl : LEF and one-corner Liberty view for the top
# ------------------------------------------------------------------------------

set stage_settings {}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)
set abstract_dir $out_dir/abstract

read_db $out_dir/place.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN).lef
    exit
}

source $platform_dir/setRC.tcl
read_sdc [dict get $mode_sdcs $abstract_mode]
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $abstract_dir/$::env(DESIGN)_$corner.lib
