# -----------------------------------------------------------------------------
# eco_extract.tcl : routed parasitics and clock pin slew at TT
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
set_top_rc

# One extraction serves every corner, since the kit has one set of RC rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_route.spef
read_spef $::env(TOP_RESULTS)/5_route.spef

# Sign-off bars clock pin slew at the typical corner, where a long leaf wire
# shows most
set out [open $::env(TOP_REPORTS)/eco_clock_pins.txt w]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(TOP_ECO_CLOCK_SLEW)} {
    puts $out [format "%s %s %.1f" [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $slew]
  }
}
close $out
puts [read [open $::env(TOP_REPORTS)/eco_clock_pins.txt]]
