# -----------------------------------------------------------------------------
# timing.tcl : timing of one stage, mode and corner
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_place"}]
set mode $::env(TOP_MODE)
read_db $::env(TOP_RESULTS)/$stage.odb

# Port delays count from the tree's mean arrival once it exists
set placed [expr {$stage eq "3_place"}]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc constraints/dcu_top_$mode.sdc
set_top_rc

# Routed stages are extracted, the others estimated from placement
if {$placed} {
  set parasitics "placement parasitics, ideal clocks"
  estimate_parasitics -placement
} elseif {[string match {[45]_*} $stage]} {
  set parasitics "placement parasitics, propagated clocks"
  set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set parasitics "extracted parasitics, propagated clocks"
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Extraction alone leaves the timer without wires
  set spef $::env(TOP_RESULTS)/timing_${stage}_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
}

set suffix [expr {$placed ? $mode : "${stage}_${mode}_$corner"}]
set report $::env(TOP_REPORTS)/timing_$suffix.rpt
set out [open $report w]
puts $out "stage $stage, mode $mode, corner $corner, $parasitics"
foreach {label side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $out [format "%-5s wns %8.1f ps  tns %10.1f ps" $label $worst $total]
}
close $out

report_clock_properties                                               >> $report
report_checks -path_delay max -group_path_count 10 -format end       >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1    >> $report
report_checks -path_delay min -group_path_count 10 -format end       >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1    >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose                                                  >> $report
