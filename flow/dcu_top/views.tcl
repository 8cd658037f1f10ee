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

# write_timing_model leaves out set_timing_derate, so each setup and hold arc
# takes the slack that the derates cost the worst path from its pin and edge,
# as in the partition's views. The port budgets count from a register's clock
# pin, whose derated latency would enter that figure, so each input counts
# from the edges of the clocks that its own input delays name instead.
set reader [interp create -safe]
$reader eval {
  proc get_clocks {names} {return $names}
  proc get_ports {names} {return $names}
  proc get_pins {names} {return $names}
  set edges {}
  proc set_input_delay {args} {
    global edges
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      set edge [expr {"-clock_fall" in $args ? "fall" : "rise"}]
      foreach port [lindex $args end] {
        dict lappend edges $port [list [lindex $args $at+1] $edge]
      }
    }
  }
}
foreach line [lsearch -all -inline -regexp $kept {^\s*set_input_delay\s}] {
  $reader eval $line
}
set input_edges [$reader eval {set edges}]
interp delete $reader

# A clock that no input port carries (the forwarded axi_clk_out) has no pin
# in the model, and write_timing_model gives its inputs no arc, so they get
# no margin either. Inputs without an input delay keep their own constraints.
proc model_clock {clock} {
  foreach source [get_property [get_clocks $clock] sources] {
    if {[get_property $source direction] eq "input"} {
      return 1
    }
  }
  return 0
}

# Each delay is set again on its own clock edge and never removed: OpenSTA
# keeps a removed input delay in the index of its reference pin, and the
# next timing update crashed on it (signal 11). An input on two clock edges
# would need one removed, so it stops the view.
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $input_edges $name]} {
    lappend timed_inputs $port
    continue
  }
  set pairs [lsort -unique [dict get $input_edges $name]]
  if {[llength $pairs] != 1} {
    error "views: $name has input delays on [llength $pairs] clock edges ([join $pairs {, }]), one expected"
  }
  lassign [lindex $pairs 0] clock edge
  if {[model_clock $clock]} {
    set_input_delay 0 -clock [get_clocks $clock] {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] $port
    lappend timed_inputs $port
  }
}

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
set derated {}
foreach port $timed_inputs {
  dict set derated [get_full_name $port] [worst_slacks $port]
}

unset_timing_derate
set out [open $view.derates w]
foreach port $timed_inputs {
  set name [get_full_name $port]
  foreach {edge side} {rise setup rise hold fall setup fall hold} \
          nominal [worst_slacks $port] slack [dict get $derated $name] {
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
    error "views: no nominal arrival at $key"
  }
  puts $out [format "%s %.5f %.5f %.5f" $key $late [dict get $nominal_max $key] [dict get $nominal_min $key]]
}
close $out

exec python3 scripts/view_input_slew.py --ideal $view.single --derates $view.derates --outputs $view.outputs \
  --clock core_clk,tck --out $view
file delete $view.single $view.derates $view.outputs
