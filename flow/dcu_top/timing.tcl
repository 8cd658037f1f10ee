# -----------------------------------------------------------------------------
# timing.tcl : placed timing of one mode at the slow corner
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/3_place.odb
set mode $::env(TOP_MODE)
read_sdc constraints/dcu_top_$mode.sdc
set_top_rc
estimate_parasitics -placement

set report $::env(TOP_REPORTS)/timing_$mode.rpt
set out [open $report w]
puts $out "mode $mode, corner SS, placement parasitics, ideal clocks"
foreach {label side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $out [format "%-5s wns %8.1f ps  tns %10.1f ps" $label $worst $total]
}
close $out

report_clock_properties                                               >> $report
report_checks -path_delay max -group_path_count 10 -format end       >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1    >> $report
report_checks -path_delay min -group_path_count 5 -format end        >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose                                                  >> $report
