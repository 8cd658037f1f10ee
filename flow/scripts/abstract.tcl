# ------------------------------------------------------------------------------
# abstract.tcl : LEF and one-corner Liberty view for the top
# ------------------------------------------------------------------------------

set stage_settings {}
source [file dirname [info script]]/load.tcl

set out_dir  $::env(STAGE_OUT)
set view_dir $::env(VIEW_DIR)
set stage    $::env(STAGE)

read_db $out_dir/$stage.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
    exit
}

source $platform_dir/setRC.tcl

# A routed block is timed on its extracted wires and its built tree, so the
# view carries the tree's insertion delay
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdcs $abstract_mode]
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
} else {
    read_sdc [dict get $mode_sdcs $abstract_mode]
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

set view $view_dir/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view

# The view's setup and hold arcs are single values for the transition that
# its inputs see here, none. The top drove one input of run dcu_top_19 over
# a long wire with 183 ps of slew, and the view read that path 41 ps better
# than the flat netlist. A second view at the set transition gives each arc
# its slope, and the top must keep its inputs within it (ps).
set view_input_slew 120
set_input_transition $view_input_slew [all_inputs -no_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view.slewed
exec python3 scripts/view_input_slew.py --ideal $view --slewed $view.slewed --slew $view_input_slew --out $view
file delete $view.slewed
