# ------------------------------------------------------------------------------
# report.tcl : constraint checks and timing of one mode
# ------------------------------------------------------------------------------

set stage_settings {cts}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)
set stage $::env(STAGE)
set mode $::env(MODE)
set report $out_dir/reports/${stage}_${mode}
if {[info exists ::env(CORNER)]} {
    append report _$corner
}

read_db $out_dir/$stage.odb
source $platform_dir/setRC.tcl

# From the tree on, clocks are propagated and port delays count from the
# tree's mean arrival
set ::clock_tree_built [expr {$stage ni {global_place place}}]
if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
}

# Every warning while reading the SDC is a constraint that matched nothing
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [dict get $mode_sdcs $mode]}]
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
tee -variable setup_log -quiet {check_setup -verbose}

estimate_parasitics -placement

# Report groups by path kind, the SRAM read path on its own
set sram_cells [get_cells u_map_sram*]
group_path -name sram_read -from $sram_cells
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]

tee -file $report.rpt -quiet {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -file $report.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $report.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

set summary [open $report.txt w]
puts $summary [format "mode %s stage %s corner %s" $mode $stage $corner]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]]
close $summary

set failures {}
if {[string trim $sdc_log] ne ""} {
    lappend failures "SDC:\n$sdc_log"
}
if {[string trim $setup_log] ne ""} {
    lappend failures "check_setup:\n$setup_log"
}
if {[llength $failures]} {
    puts [join $failures \n]
    error "report: $mode constraints are incomplete"
}
puts [format "report: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
