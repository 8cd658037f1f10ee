# -----------------------------------------------------------------------------
# views.tcl : dcu_top abstract, constraints and timing model
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
source flow/scripts/sdc_writer.tcl
read_db $::env(TOP_RESULTS)/final.odb

set view     $::env(TOP_VIEW)
set view_dir $::env(TOP_VIEW_DIR)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dcu_top.lef
  exit
}

# ------------------------------------------------------------------------------
# Extracted wires and the built tree
# ------------------------------------------------------------------------------

# The parasitics go in ahead of the constraints, so that the port budgets
# count from the mean arrival that sign-off measures
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

if {$view eq "sdc"} {
  set mode $::env(TOP_MODE)
  read_sdc constraints/dcu_top_$mode.sdc
  set_propagated_clock [all_clocks]
  write_handoff_sdc $view_dir/dcu_top_$mode.sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the model
# is timed from the hand-off constraints without set_driving_cell
set in [open $::env(TOP_VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set model_sdc $::env(TOP_VIEW_WORK)/dcu_top_model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept "\n"]
close $out

read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min

# write_timing_model gives each output one clock-to-output arc an edge, from
# its latest path with the late derate, which a reader derates again and
# reads for hold as well. Each output gets the arrivals of its latest path
# as written, then of its latest and earliest paths at nominal delay, and
# the merge turns its arc into a nominal latest arc and adds a nominal
# earliest one, as in the partition's views. Outputs launched on axi_clk
# get no arc from write_timing_model, which cannot express the forwarded
# clock, so they are left out here too.
proc output_arrivals {side} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path eq ""} {
        continue
      }
      set clock [get_name [get_property $path startpoint_clock]]
      if {$clock ni {core_clk tck}} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $start]]} {
        error "views: $name ($edge) is reached from the input $start; only clocked outputs are modelled"
      }
      set point [lindex [get_property $path points] end]
      dict set arrivals "$name $edge" [get_property $point arrival]
    }
  }
  return $arrivals
}
set late_arrivals [output_arrivals max]

set view $view_dir/dcu_top_$corner.lib
write_timing_model -library_name dcu_top_$corner -cell_name dcu_top $view.single

unset_timing_derate
set nominal_max [output_arrivals max]
set nominal_min [output_arrivals min]
set out [open $view.outputs w]
dict for {key late} $late_arrivals {
  if {![dict exists $nominal_max $key] || ![dict exists $nominal_min $key]} {
    error "views: no nominal arrival at $key"
  }
  puts $out [format "%s %.5f %.5f %.5f" $key $late [dict get $nominal_max $key] [dict get $nominal_min $key]]
}
close $out

exec python3 scripts/view_input_slew.py --ideal $view.single --outputs $view.outputs --clock core_clk,tck --out $view
file delete $view.single $view.outputs
