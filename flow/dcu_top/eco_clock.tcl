# -----------------------------------------------------------------------------
# eco_clock.tcl : dcu_top clock arrivals trimmed on the routed tree, at SS
# -----------------------------------------------------------------------------

# The tree is balanced on placement estimates, and its routed wires move the
# registers at the ends of its spread. Here the routed arrivals at SS decide
# two trims, each made at the delay chains that the balance itself added
# (clkdelay_* cells) or by one delay cell more at a leaf:
#   - flat skew: every top register within a window that keeps it within the
#     limit of every partition register, the partition registers taken as
#     their pin's arrival plus the view's earliest and latest tree path;
#   - port registers: within the sign-off bar of the mean arrival of their
#     clock's top registers;
#   - setup: a register that launches a path short of the ECO's setup goal
#     comes earlier, as far as the paths that it captures keep the goal. This is the fix for the paths
#     from the scoreboard into the partition pins, whose capture clock is
#     the partition's and cannot move.
# A late register loses a chain cell above it when no register below that
# cell then falls out of its window; an early leaf gains a delay cell when
# none of its registers then leaves its window. Changes are predicted from
# the routed delays of the cells concerned, not timed again here.

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/5_route.odb
set_top_rc
# The constraints come after the parasitics, so that each port budget hangs
# on the register nearest the routed mean arrival, as in sign-off
read_spef $::env(TOP_RESULTS)/5_route.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(TOP_REPORTS)/eco_clock.txt
file delete $report
set skew_limit $::env(TOP_ECO_SKEW_LIMIT)
set port_bar $::env(TOP_ECO_PORT_BAR)
set margin $::env(TOP_ECO_CLOCK_MARGIN)
set delay_cell $::env(TOP_DELAY_BUFFER)
set delay_ps $::env(TOP_DELAY_BUFFER_PS)
set touched_nets {}

proc note {line} {
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# OpenDB escapes the brackets of a bus bit in a name, the timer does not
proc pin_key {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc vertex_time {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set best {}
  dict for {clock by_corner} $times {
    lappend best [expr {[lindex [dict values $by_corner] 0] * 1e12}]
  }
  if {![llength $best]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$best]
}

# ------------------------------------------------------------------------------
# Routed arrivals
# ------------------------------------------------------------------------------

# Top registers by clock, midway between early and late as sign-off takes
# them; tck is a clock of its own and out of both checks
set by_clock {}
set times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock eq "tck"} continue
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict set by_clock $clock [get_full_name $pin] $time
    dict set times [get_full_name $pin] $time
  }
}
note [format "top registers: %d" [dict size $times]]

# Partition registers from the views' tree paths
set text [read [open $::env(TOP_PART_VIEWS)/dcu_part_SS.lib]]
set arcs {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "eco_clock: no ${kind}_clock_tree_path in dcu_part_SS.lib"
  }
  lappend arcs $value
}
lassign $arcs tree_min tree_max
set part_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcu_part"} continue
  set time [vertex_time [get_pins [$inst getName]/clk]]
  if {$time eq ""} {
    error "eco_clock: core_clk does not reach [$inst getName]/clk"
  }
  lappend part_times $time
}
set part_low [expr {[tcl::mathfunc::min {*}$part_times] + $tree_min}]
set part_high [expr {[tcl::mathfunc::max {*}$part_times] + $tree_max}]

# Window of the top registers for the flat skew
set window_low [expr {$part_high - $skew_limit + $margin}]
set window_high [expr {$part_low + $skew_limit - $margin}]
set top_values [dict values $times]
note [format "partition registers %.1f to %.1f ps, top registers %.1f / %.1f / %.1f ps, window %.1f to %.1f ps" \
  $part_low $part_high [tcl::mathfunc::min {*}$top_values] [mean $top_values] [tcl::mathfunc::max {*}$top_values] \
  $window_low $window_high]
if {$window_high - $window_low < 2 * $delay_ps} {
  error "eco_clock: window of [format %.1f [expr {$window_high - $window_low}]] ps is too narrow to trim in"
}

# Port registers as sign-off finds them: capture registers of paths from data
# inputs, and launch registers of paths to outputs
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {[llength $clock_pin] && [dict exists $times [get_full_name $clock_pin]]} {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[dict exists $times [get_full_name $pin]]} {
    dict set port_pins [get_full_name $pin] 1
  }
}

# Setup slack at SS of the paths that a register launches and of those that
# it captures. Moved earlier by some delay, a register gains that much on
# the first and loses it on the second, and later the other way round.
proc pin_slack {cell direction} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each register's own window: the flat skew's, narrowed for a port register
# to its clock's mean and the bar, and by the setup goal on both sides. A
# register whose launched paths miss the goal must come earlier, unless
# another bound forbids it.
set low {}
set high {}
set goal $::env(TOP_ECO_SETUP_TARGET)
set launch_short 0
set capture_short 0
dict for {clock pins} $by_clock {
  set clock_mean [mean [dict values $pins]]
  set over 0
  dict for {pin time} $pins {
    set lo $window_low
    set hi $window_high
    if {[dict exists $port_pins $pin]} {
      set lo [expr {max($lo, $clock_mean - $port_bar + $margin)}]
      set hi [expr {min($hi, $clock_mean + $port_bar - $margin)}]
      if {abs($time - $clock_mean) > $port_bar - $margin} {
        incr over
      }
    }
    set cell [get_cells -of_objects [get_pins $pin]]
    set launched [pin_slack $cell output]
    set captured [pin_slack $cell input]
    set hi [expr {min($hi, $time + $launched - $goal)}]
    # A register short on the paths it captures is not delayed for them,
    # because a later clock costs hold on every path it captures; setup
    # repair takes those paths instead. Its captured paths still bound how
    # far it may come earlier.
    set lo [expr {max($lo, $time - max($captured - $goal, 0))}]
    incr launch_short [expr {$launched < $goal}]
    incr capture_short [expr {$captured < $goal}]
    dict set low $pin $lo
    dict set high $pin $hi
  }
  note [format "clock %s: %d registers, mean %.1f ps, %d port registers beyond %.1f ps" $clock \
    [dict size $pins] $clock_mean $over [expr {$port_bar - $margin}]]
}
note [format "registers short of %.1f ps of setup at SS: %d on paths they launch, %d on paths they capture" \
  $goal $launch_short $capture_short]

proc outside {pin time} {
  return [expr {$time < [dict get $::low $pin] || $time > [dict get $::high $pin]}]
}
set start_out 0
dict for {pin time} $times {
  incr start_out [outside $pin $time]
}
note "registers outside their window: $start_out"

# ------------------------------------------------------------------------------
# Clock tree below a cell
# ------------------------------------------------------------------------------

# Register clock pins below a net, and the word partition for each partition
# clock pin below it
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set key [pin_key $iterm]
    if {[dict exists $::times $key]} {
      lappend found $key
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dcu_part"} {
      lappend found partition
      continue
    }
    if {![string match {[BI]*} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[registers_below [$output getNet]]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Late registers: chain cells out
# ------------------------------------------------------------------------------

# A chain cell's delay is its output's arrival over its input's, so its
# removal moves every register below it that much earlier
set removed 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkdelay_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set below [registers_below $output]
    # A chain ahead of a partition branch moves the partition's registers too
    if {![llength $below] || "partition" in $below} continue
    set late 0
    foreach pin $below {
      if {[dict get $::times $pin] > [dict get $::high $pin]} {
        incr late
      }
    }
    if {!$late} continue
    set name [get_full_name [get_cells [string map {\\ ""} [$inst getName]]]]
    set step [expr {[vertex_time [get_pins $name/Y]] - [vertex_time [get_pins $name/A]]}]
    set fits 1
    foreach pin $below {
      if {[dict get $::times $pin] - $step < [dict get $::low $pin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend candidates [list $late $step [$inst getName] $below]
    }
  }
  if {![llength $candidates]} break
  # The cell with most late registers below it goes first, and a cell below
  # or above it waits for the next round
  set taken {}
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate late step name below
    set shared 0
    foreach pin $below {
      if {[dict exists $taken $pin]} {
        set shared 1
        break
      }
    }
    if {$shared} continue
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend ::touched_nets [$input getName]
    foreach pin $below {
      dict set times $pin [expr {[dict get $times $pin] - $step}]
      dict set taken $pin 1
    }
    incr removed
    note [format "late: %s out, %.1f ps earlier for %d registers, %d of them late" $name $step [llength $below] $late]
  }
}
note "late: $removed chain cells removed"

# ------------------------------------------------------------------------------
# Early registers: a delay cell at the leaf
# ------------------------------------------------------------------------------

# An early register's leaf net takes a delay cell ahead of all its loads,
# placed at the leaf's driver, when every register on the leaf stays within
# its window; the cell's delay is taken as the chain cell's at SS
set added 0
set leaves {}
dict for {pin time} $times {
  if {$time >= [dict get $low $pin]} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set leaves [[$iterm getNet] getName] 1
}
set index 0
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set loads {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [pin_key $iterm]
    if {[dict exists $times [pin_key $iterm]]} {
      lappend below [pin_key $iterm]
    } else {
      set below {}
      break
    }
  }
  if {![llength $below]} continue
  set need 0
  foreach pin $below {
    set need [expr {max($need, [dict get $low $pin] - [dict get $times $pin])}]
  }
  set count [expr {int(ceil($need / $delay_ps))}]
  set fits 1
  foreach pin $below {
    if {[dict get $times $pin] + $count * $delay_ps > [dict get $high $pin]} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    note "early: leaf $name left as it is, $count delay cells would push a register past its window"
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clkdelay_$index -net_name eco_clkdelay_net
    incr index
  }
  foreach pin $below {
    dict set times $pin [expr {[dict get $times $pin] + $count * $delay_ps}]
  }
  lappend ::touched_nets $name
  incr added $count
  note [format "early: leaf %s, %d registers, %d delay cells" $name [llength $below] $count]
}
note "early: $added delay cells added"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set end_out 0
dict for {pin time} $times {
  incr end_out [outside $pin $time]
}
set top_values [dict values $times]
note [format "predicted: top registers %.1f / %.1f / %.1f ps, %d outside their window (from %d)" \
  [tcl::mathfunc::min {*}$top_values] [mean $top_values] [tcl::mathfunc::max {*}$top_values] $end_out $start_out]

# New cells move in the route session, and the nets of removed and added
# cells are rerouted
set cells {}
foreach inst [$block getInsts] {
  if {[string match eco_clkdelay_* [$inst getName]]} {
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ::touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
set out [open $::env(TOP_REPORTS)/eco_clock_nets.txt w]
puts $out [join [lsort -unique $::touched_nets] \n]
close $out
set out [open $::env(TOP_REPORTS)/eco_clock_cells.txt w]
puts $out [join $cells \n]
close $out

write_db $::env(TOP_RESULTS)/5_3_eco_clock.odb
