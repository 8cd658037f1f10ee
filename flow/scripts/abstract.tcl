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

# write_timing_model gives each output one clock-to-output arc an edge, from
# its latest path with the late derate, and the top derates that arc again
# and reads it for hold as well. Run dcu_top_29's sign-off so read hold from
# u_part7/xbar_req_addr[15] to a top queue register at +13.2 ps at FF where
# flat timing read -1.1 ps: the partition's earliest path to that output is
# 28 ps shorter than its latest derated one. Each output gets the arrivals
# of its latest path as written here and, once the derates are unset below,
# of its latest and earliest paths at nominal delay; the merge turns its arc
# into a nominal latest arc and adds a nominal earliest one, and the top's
# own derates then apply to both as to any cell.
proc output_arrivals {side} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path eq ""} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $start]]} {
        error "abstract: $name ($edge) is reached from the input $start; only clocked outputs are modelled"
      }
      set point [lindex [get_property $path points] end]
      dict set arrivals "$name $edge" [get_property $point arrival]
    }
  }
  return $arrivals
}
set late_arrivals [output_arrivals max]

# The view's setup and hold arcs are single values for the transition that
# its inputs see here, none. The top drove one input of run dcu_top_19 over
# a long wire with 183 ps of slew, and the view read that path 41 ps better
# than the flat netlist. A second view at the set transition gives each arc
# its slope, and the top must keep its inputs within it (ps).
set view_input_slew 120
set_input_transition $view_input_slew [all_inputs -no_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view.slewed

# write_timing_model leaves out set_timing_derate, so the views held every
# setup arc at nominal delays: 273.4 ps at drain_block[9] against 305.7 ps
# derated, and flat timing of run dcu_top_22 read that path 29 ps worse than
# the top's sign-off. Each setup and hold arc takes the slack that the
# derates cost the worst path from its pin and edge. The port budgets count
# from a register's clock pin, whose derated latency would enter that
# figure, so the inputs count from the clock edge here.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "abstract: [llength $clocks] clocks in the $abstract_mode constraints, one expected"
}
set_input_delay 0 -clock $clocks [all_inputs -no_clocks]
proc worst_slacks {pin} {
  set slacks {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -${edge}_from $pin -path_delay $side] 0]
      lappend slacks [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
  }
  return $slacks
}
set_input_transition 0 [all_inputs -no_clocks]
set derated {}
foreach pin [all_inputs -no_clocks] {
  dict set derated [get_full_name $pin] [worst_slacks $pin]
}
unset_timing_derate
set out [open $view.derates w]
foreach pin [all_inputs -no_clocks] {
  set name [get_full_name $pin]
  foreach {edge side} {rise setup rise hold fall setup fall hold} \
          nominal [worst_slacks $pin] slack [dict get $derated $name] {
    if {$nominal ne "none" && $slack ne "none"} {
      puts $out [format "%s %s %s %.5f" $name $edge $side [expr {$nominal - $slack}]]
    }
  }
}
close $out

set nominal_max [output_arrivals max]
set nominal_min [output_arrivals min]
set out [open $view.outputs w]
dict for {key late} $late_arrivals {
  if {![dict exists $nominal_max $key] || ![dict exists $nominal_min $key]} {
    error "abstract: no nominal arrival at $key"
  }
  puts $out [format "%s %.5f %.5f %.5f" $key $late [dict get $nominal_max $key] [dict get $nominal_min $key]]
}
close $out

exec python3 scripts/view_input_slew.py --ideal $view --slewed $view.slewed --slew $view_input_slew \
  --derates $view.derates --outputs $view.outputs --out $view
file delete $view.slewed $view.derates $view.outputs
