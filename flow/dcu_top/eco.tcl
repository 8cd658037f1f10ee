# -----------------------------------------------------------------------------
# eco.tcl : dcu_top timing ECO on the routed database
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
# The clock trims of eco_clock.tcl come first
read_db $::env(TOP_RESULTS)/5_3_eco_clock.odb
set_top_rc
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use

set block [ord::get_db_block]
set corners $::env(TOP_CORNERS)
set report $::env(TOP_REPORTS)/eco.txt
file delete $report
set setup_target $::env(TOP_ECO_SETUP_TARGET)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)

proc note {line} {
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
}

# Pin properties come in the SDC's unit (ps), the worst slack in seconds
proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The resizer times its edits on extracted parasitics through the global
# router's incremental mode, which needs a global route in this session: the
# first threshold swap of run dcu_top_25's second ECO, without one, stopped
# with a segmentation fault in GlobalRouter::addDirtyNet, three times. The
# route session draws every guide afresh after the edits. It is drawn before
# the parasitics are read, as on run dcu_top_26, so that they stand as read.
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_ROUTE_ADJUST)
global_route
# Routed parasitics, with estimates for the nets that the clock trims changed
# (eco_spef.tcl). The constraints come after them, since each port budget is
# taken from the register nearest the mean clock arrival when they are read,
# and sign-off chooses it on its own extraction.
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_RESULTS)/5_3_eco_clock.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
note [format "start  setup %.1f ps  hold %.1f ps over %s" [worst max] [worst min] $corners]

# Nets whose wires must be rerouted, and cells that may move
set touched_nets {}
set changed_cells {}

# insert_buffer may add a number to the name it is given
proc driver_of {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

proc master_of {name} {
  return [get_property [get_lib_cells -of_objects [get_cells $name]] name]
}

proc touch_cell {name} {
  set inst [$::block findInst $name]
  lappend ::changed_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::touched_nets [$net getName]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# A few leaf nets of the tree reach registers far from their buffer, and the
# wire alone breaks the 60 ps clock slew limit at TT. The slow pins of such a
# net, as the TT session listed them, get a buffer of their own at their
# centre.
set clock_buffer $::env(TOP_ECO_CLOCK_BUFFER)
set clock_slew $::env(TOP_ECO_CLOCK_SLEW)
set slow_nets {}
set in [open $::env(TOP_REPORTS)/eco_clock_pins.txt]
foreach {net pin slew} [read $in] {
  dict lappend slow_nets $net $pin
}
close $in
# Pins within 30 um of a group's first pin share its buffer
set split 0
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $slow_nets {
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) < 30.0} {
        lset groups $index [list $first_x $first_y [concat $members [list [list $pin $x $y]]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $pin $x $y]]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set group_pins [lmap member $members {lindex $member 0}]
    set center_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $group_pins] \
      -location [list $center_x $center_y] -buffer_name eco_clock_$split -net_name eco_clock_net
    set name [driver_of [lindex $group_pins 0]]
    touch_cell $name
    note [format "clock net %s: %d pins over %.0f ps at (%.1f, %.1f) get %s" $net [llength $group_pins] \
      $clock_slew $center_x $center_y $name]
    incr split
  }
}

# ------------------------------------------------------------------------------
# Data slew
# ------------------------------------------------------------------------------

# Sign-off bars 320 ps of slew at the slow corner, below the Liberty limits.
# The driver of a pin over the bar steps up to the next larger cell of its
# kind and flavor.
set max_slew $::env(TOP_ECO_MAX_SLEW)

proc larger {master} {
  if {![regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_.*)$} $master -> kind flavor]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set best ""
  foreach cell [get_lib_cells ${kind}x*${flavor}] {
    set name [get_property $cell name]
    if {[get_property $cell dont_use] || ![regexp "^${kind}x\[0-9p\]+f?${flavor}$" $name]} continue
    set size [get_property $cell area]
    if {$size > $area && ($best eq "" || $size < [lindex $best 1])} {
      set best [list $name $size]
    }
  }
  return [lindex $best 0]
}

set upsized 0
foreach net [get_nets *] {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  if {[get_property [lindex $drivers 0] slew_max] <= $max_slew} continue
  set pin_name [get_full_name [lindex $drivers 0]]
  set inst [get_cells -of_objects [lindex $drivers 0]]
  set name [get_full_name $inst]
  set db_name [[sta::sta_to_db_inst $inst] getName]
  set master [master_of $name]
  while {[get_property [get_pins $pin_name] slew_max] > $max_slew} {
    set next [larger $master]
    if {$next eq ""} break
    replace_cell $name $next
    set master $next
    incr upsized
  }
  touch_cell $db_name
  note [format "slew: %s now %s, %.1f ps" $name $master [get_property [get_pins $pin_name] slew_max]]
}
note "slew: $upsized size steps"

# ------------------------------------------------------------------------------
# Hold cells on failing setup paths
# ------------------------------------------------------------------------------

# Hold was repaired at the fast corner alone, on placement estimates, where the
# tree spread its registers by 155 ps. On the routed tree the channel
# completion FIFOs sit at the mean arrival, and the delay cells ahead of them
# cost up to 360 ps at the slow corner. Each cell on a failing setup path steps
# down one size at a time, to a plain buffer at the end, while hold keeps its
# margin at every corner.
set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
set start_masters {}
foreach inst [get_cells -filter "ref_name =~ HB*xp67*"] {
  dict set start_masters [get_full_name $inst] [get_property [get_lib_cells -of_objects $inst] name]
}

proc smaller {master} {
  global ladder
  regexp {^(.+?)(_ASAP7_75t_.*)$} $master -> size flavor
  set index [lsearch $ladder $size]
  if {$index == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]$flavor
}

set resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  foreach inst [get_cells -filter "ref_name =~ HB*xp67*"] {
    set name [get_full_name $inst]
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack < $setup_target} {
      lappend candidates [list $slack $name]
    }
  }
  set changes 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set output [get_pins $name/Y]
    while {[get_property $output slack_max] < $setup_target} {
      set master [master_of $name]
      set next [smaller $master]
      if {$next eq ""} {
        break
      }
      replace_cell $name $next
      if {[get_property $output slack_min] < $hold_margin} {
        replace_cell $name $master
        break
      }
      incr resized
      incr changes
    }
  }

  note [format "pass %d: %d hold cells on failing setup paths, %d changes  setup %.1f ps  hold %.1f ps" \
    $pass [llength $candidates] $changes [worst max] [worst min]]
  if {!$changes} break
}
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    touch_cell $name
  }
}
note "hold cells stepped down $resized times"

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# What the smaller hold cells leave is repaired by sizing and threshold swaps.
# Buffer removal would take the hold cells out again.
set start_count [llength [$block getInsts]]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_target -skip_buffer_removal -skip_gate_cloning -repair_tns 100
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    touch_cell $name
  }
}
note [format "setup repair: %d cells added  setup %.1f ps  hold %.1f ps" \
  [expr {[llength [$block getInsts]] - $start_count}] [worst max] [worst min]]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

note [format "edited  setup %.1f ps  hold %.1f ps over %s" [worst max] [worst min] $corners]

set out [open $::env(TOP_REPORTS)/eco_nets.txt w]
puts $out [join [lsort -unique $touched_nets] \n]
close $out
set out [open $::env(TOP_REPORTS)/eco_cells.txt w]
puts $out [join [lsort -unique $changed_cells] \n]
close $out

write_db $::env(TOP_RESULTS)/5_3_eco_edit.odb
