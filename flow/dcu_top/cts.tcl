# -----------------------------------------------------------------------------
# cts.tcl : dcu_top clock tree, partition branches and repair
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc $::env(TOP_FLOW)/flow.sdc
set_top_rc

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# One corner: the axi clocks are generated on the tree, and with two corners
# loaded their latency mixes them, which put the axi registers 65 ps off
# where the slow corner alone has them
set corners [list $::env(TOP_CORNER)]
set slow [lindex $corners 0]
set tree_buffer $::env(TOP_CTS_BUFFER)
set report $::env(TOP_REPORTS)/cts_tree.txt
file delete $report

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc note {line} {
  puts $line
  set out [open $::report a]
  puts $out $line
  close $out
}

# The partition's tree insertion at each corner, midway between its earliest
# and latest register as its Liberty view gives them. Views written from the
# routed partition carry its tree, so this is the mean that its own tree
# report gives within a few ps.
foreach corner $corners {
  set text [read [open $::env(TOP_PART_VIEWS)/dcu_part_$corner.lib]]
  set arcs {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in dcu_part_$corner.lib"
    }
    lappend arcs $value
  }
  set part_insertion($corner) [mean $arcs]
  note [format "partition tree at %s: %.1f to %.1f ps, %.1f ps taken" $corner {*}$arcs $part_insertion($corner)]
}

# ------------------------------------------------------------------------------
# Tree measurement
# ------------------------------------------------------------------------------

# A session with one corner names it default
proc corner_time {times corner} {
  if {[dict exists $times $corner]} {
    return [dict get $times $corner]
  }
  return [lindex [dict values $times] 0]
}

# Top register clock pins in ps at one corner, midway between early and late,
# as sign-off measures them
proc register_arrivals {corner} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock eq "tck"} continue
    dict for {pin times} $pins {
      dict set arrivals [get_full_name $pin] [expr {[corner_time $times $corner] * 1e12}]
    }
  }
  return $arrivals
}

proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set best {}
  dict for {clock by_corner} $times {
    lappend best [expr {[corner_time $by_corner $corner] * 1e12}]
  }
  return [tcl::mathfunc::max {*}$best]
}

proc report_tree {label} {
  global corners part_insertion part_pins
  foreach corner $corners {
    set times [dict values [register_arrivals $corner]]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    note [format "tree %-9s %s  top registers %d  insertion %.1f / %.1f / %.1f ps  skew %.1f ps" \
      $label $corner [llength $times] $least [mean $times] $most [expr {$most - $least}]]
    if {![info exists ::part_branches]} continue
    set pins {}
    foreach name $part_pins {
      lappend pins [pin_arrival $name $corner]
    }
    set early [tcl::mathfunc::min {*}$pins]
    set late [tcl::mathfunc::max {*}$pins]
    note [format "tree %-9s %s  partition pins %.1f to %.1f ps, partition registers at %.1f to %.1f ps" \
      $label $corner $early $late [expr {$early + $part_insertion($corner)}] [expr {$late + $part_insertion($corner)}]]
  }
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# OpenDB escapes the brackets of a bus bit in a name, the timer does not
proc pin_key {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------

# The builder would put the partitions on a macro tree of their own, balanced
# only coarsely against the registers. Their pins come off the gate nets here
# and are hung back on the gate outputs once the register trees exist.
set part_pins {}
set part_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcu_part"} continue
  set iterm [$inst findITerm clk]
  lappend part_pins [$inst getName]/clk
  lappend part_nets [$iterm getNet]
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Root gates at the spine centre
# ------------------------------------------------------------------------------

# The group and axi gates stand together at one point of the spine, midway
# between the partition columns and between the two rows, so that every
# branch below them starts from the same place and core_clk reaches them on
# one trunk.
set columns {}
set rows {}
foreach name $part_pins {
  lassign [location [$block findITerm $name]] pin_x pin_y
  lappend columns $pin_x
  lappend rows $pin_y
}
set root_x [mean [lsort -unique -real $columns]]
set root_y [expr {([tcl::mathfunc::min {*}$rows] + [tcl::mathfunc::max {*}$rows]) / 2.0}]
note [format "root point %.1f %.1f um" $root_x $root_y]

set root_gate_names [list [get_full_name $axi_gate]]
foreach group {0 1 2 3} {
  lappend root_gate_names [get_full_name $group_gate($group)]
}
set offset 0
foreach name $root_gate_names {
  set inst [$block findInst $name]
  $inst setLocation [expr {int(($root_x - 3.0 + $offset) * $dbu)}] [expr {int($root_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 1.5}]
}
detailed_placement

# The builder moves clock gates towards their registers, which would undo
# the common root point, so the root gates stay locked until the tree is done
foreach name $root_gate_names {
  [$block findInst $name] setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The builder balances each tree at its registers, taking the trees below the
# RTL clock gates as sinks with their own insertion, unless told otherwise
set cts_options [list -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable]
if {!$::env(TOP_CTS_GATE_INSERTION)} {
  lappend cts_options -no_insertion_delay
}
if {$::env(TOP_CTS_BALANCE_LEVELS)} {
  lappend cts_options -balance_levels
}
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# The builder left single wires of 200 um and more between tree levels where
# a gate's registers lie along the spine, and those do not shrink at the fast
# corner as buffers do
set unrepaired {}
foreach inst [$block getInsts] {
  dict set unrepaired [$inst getName] 1
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_MAX_WIRE)
estimate_parasitics -placement
set wire_repeaters {}
foreach inst [$block getInsts] {
  if {![dict exists $unrepaired [$inst getName]]} {
    lappend wire_repeaters [$inst getName]
  }
}

report_tree built

# The builder delays a whole gate's tree ahead of the gate where that tree is
# shallow. Those chains come out, so that every root gate is clocked from the
# same level of the core_clk tree and the partition branches below the group
# gates start together. The balance below adds delay under the gates instead.
set root_gate_cells [list [get_full_name $axi_gate]]
foreach group {0 1 2 3} {
  lappend root_gate_cells [get_full_name $group_gate($group)]
}
set ahead {}
foreach name $root_gate_cells {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    lappend ahead [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
}
foreach name $ahead {
  set cell [$block findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
note "delay buffers ahead of the root gates removed: [llength $ahead]"

# The root gates still hung on different levels of the trunk, 46 ps apart at
# SS, so they move to the net of the group 0 gate and one BUFx12 at the root
# point clocks all five. Trunk buffers left without a load go.
set trunk [[[$block findInst [lindex $root_gate_cells 1]] findITerm CLK] getNet]
set gate_pins {}
foreach name $root_gate_cells {
  set iterm [[$block findInst $name] findITerm CLK]
  if {[$iterm getNet] ne $trunk} {
    $iterm disconnect
    $iterm connect $trunk
  }
  lappend gate_pins [pin_key $iterm]
}
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$output getBTerms]]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  note "idle trunk buffers removed: [llength $idle]"
}
estimate_parasitics -placement
insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins $gate_pins] -location [list $root_x $root_y] \
  -buffer_name clkroot -net_name clkroot_net
estimate_parasitics -placement

report_tree unchained

# ------------------------------------------------------------------------------
# Partition branches
# ------------------------------------------------------------------------------

# Each group gate feeds its two partitions, which sit side by side in one
# row, through a branch of equal length and buffer count: a repeater beside
# the gate, one halfway to the pair's split point in the routing band next to
# the row, the split buffer there, and one buffer in the band below each pin.
# Every partition pin is then the same wire length and four buffers from the
# root point, at every corner.
set branch_cells {}
set branch_roots {}
set band_offset $::env(TOP_BRANCH_BAND)
proc branch_buffer {loads x y name} {
  global block
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(TOP_PART_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set iterm [$block findITerm [lindex [get_full_name [lindex $loads 0]] 0]]
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  lappend ::branch_cells [$cell getName]
  return $cell
}
foreach group {0 1 2 3} {
  set pair [list u_part[expr {2 * $group}]/clk u_part[expr {2 * $group + 1}]/clk]
  set net [[[$block findInst [get_full_name $group_gate($group)]] findITerm GCLK] getNet]
  set pin_points {}
  foreach name $pair {
    set iterm [$block findITerm $name]
    $iterm connect $net
    lappend pin_points [location $iterm]
  }
  lassign [lindex $pin_points 0] first_x pin_y
  lassign [lindex $pin_points 1] second_x
  set band_y [expr {$pin_y > $root_y ? $pin_y - $band_offset : $pin_y + $band_offset}]
  set split_x [expr {($first_x + $second_x) / 2.0}]

  set column_inputs {}
  foreach name $pair {
    lassign [location [$block findITerm $name]] pin_x
    set column [branch_buffer [get_pins $name] $pin_x $band_y clkbranch_${group}_[string range $name 6 6]]
    lappend column_inputs [$column getName]/A
  }
  set split [branch_buffer [get_pins $column_inputs] $split_x $band_y clkbranch_${group}_split]
  set middle [branch_buffer [get_pins [$split getName]/A] [expr {($root_x + $split_x) / 2.0}] \
    [expr {($root_y + $band_y) / 2.0}] clkbranch_${group}_middle]
  set root [branch_buffer [get_pins [$middle getName]/A] $root_x $root_y clkbranch_${group}_root]
  lappend branch_roots [$root getName]
  note [format "branch group %d: split at %.1f %.1f um, %.1f um from the root point to each pin" \
    $group $split_x $band_y [expr {abs($split_x - $root_x) + abs($band_y - $root_y) + abs($first_x - $split_x) + abs($pin_y - $band_y)}]]
}
set part_branches 1

# An ICGx1 drives its register trees through one BUFx12 beside it, and the
# partition branch's first repeater beside it, so that no gate's weak output
# carries a tree root's wire and every branch leaves its gate alike
set index 0
foreach name $root_gate_cells {
  set cell [$block findInst $name]
  set loads {}
  foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branch_cells} {
      lappend loads [pin_key $iterm]
    }
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(TOP_PART_BUFFER) -load_pins [get_pins $loads] \
    -location [location [$cell findITerm GCLK]] -buffer_name clkgate_drive_$index -net_name clkgate_drive_net
  incr index
}
estimate_parasitics -placement

report_tree hung

# ------------------------------------------------------------------------------
# Registers far from their leaf
# ------------------------------------------------------------------------------

# A leaf net that reaches one register far from the rest, across the
# keep-out in run dcu_top_18, gave that register 74 ps of clock slew at TT
# against 60. A register farther than the reach from its leaf buffer gets a
# buffer of its own beside it, fed from the leaf buffer's input, so that the
# register keeps its arrival. Hung below the leaf buffer in a first trial,
# these buffers added their delay and spread the top registers from 85.3 to
# 90.5 ps at SS.
set root_net [[[$block findInst [lindex $root_gate_cells 0]] findITerm CLK] getNet]
set reach $::env(TOP_CLOCK_LEAF_REACH)
set reach_index 0
proc reach_buffer {iterm} {
  global block tree_buffer reach_index
  set driver [[$iterm getNet] getFirstOutput]
  lassign [location $iterm] pin_x pin_y
  lassign [location $driver] driver_x driver_y
  set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set step [expr {2.0 / $distance}]
  set x [expr {$pin_x + $step * ($driver_x - $pin_x)}]
  set y [expr {$pin_y + $step * ($driver_y - $pin_y)}]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins [pin_key $iterm]] -location [list $x $y] \
    -buffer_name clkreach_$reach_index -net_name clkreach_net
  set leaf_input [[$driver getInst] findITerm A]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] && $leaf_input ne "NULL"} {
    set reach_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    $reach_input disconnect
    $reach_input connect [$leaf_input getNet]
  }
  incr reach_index
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $root_net} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [location $iterm] pin_x pin_y
  lassign [location $driver] driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $reach} {
    reach_buffer $iterm
  }
}
note "registers beyond $reach um of their leaf buffer: $reach_index, each with a buffer beside it"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance against the partitions
# ------------------------------------------------------------------------------

# Every register of the chip, top and partition alike, must share one target
# arrival. The partitions clock theirs a tree insertion after the pin, so the
# target is the later of that and the latest mean of a top subtree. A subtree
# is a load of core_clk or of a root gate output, and an early one takes a
# chain of delay buffers at its driver, so the gate's output wire stays short.
# Early partition branches take theirs ahead of the first repeater.
set root_gates [list [get_full_name $axi_gate]]
foreach group {0 1 2 3} {
  lappend root_gates [get_full_name $group_gate($group)]
}
set root_nets [list [$block findNet core_clk]]
foreach gate $root_gates {
  lappend root_nets [[[$block findInst $gate] findITerm GCLK] getNet]
}


# The output net of a clock buffer or gate, empty for any other load
proc clock_output {iterm} {
  set inst [$iterm getInst]
  if {![string match {[BI]*} [[$inst getMaster] getName]]} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

# Register times below a load pin
proc below {iterm times} {
  set key [pin_key $iterm]
  if {[dict exists $times $key]} {
    return [list [dict get $times $key]]
  }
  set output [clock_output $iterm]
  if {$output eq ""} {
    return {}
  }
  set found {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[below $load $times]
    }
  }
  return $found
}

# A chain of delay buffers between a net's driver and one of its loads
proc delay_load {iterm count} {
  global delay_index
  set driver [[$iterm getNet] getFirstOutput]
  set at [location [expr {$driver eq "NULL" ? $iterm : $driver}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -load_pins [get_pins [pin_key $iterm]] \
      -location $at -buffer_name clkdelay_$delay_index -net_name clkdelay_net
    incr delay_index
  }
}

# Two thirds of the way in the first pass, since a buffer often adds more
# than its chain delay, and the whole way once the next passes measure again
proc delay_count {time} {
  global target buffer_delay pass
  set share [expr {$pass == 1 ? 0.67 : 1.0}]
  return [expr {int(round($share * ($target - $time) / $buffer_delay))}]
}

# Loads below a net whose subtrees hold registers only, with the mean time of
# their registers. A load that leads to a root gate or a partition branch is
# passed through to its own loads.
proc subtrees {net times} {
  global root_gates branch_cells
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {$name in $root_gates || $name in $branch_cells} continue
    set output [clock_output $iterm]
    if {$output ne "" && [leads_to_fixed $output]} {
      lappend found {*}[subtrees $output $times]
      continue
    }
    set below [below $iterm $times]
    if {[llength $below]} {
      lappend found $iterm [mean $below]
    }
  }
  return $found
}

proc leads_to_fixed {net} {
  global root_gates branch_cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {$name in $root_gates || $name in $branch_cells} {
      return 1
    }
    set output [clock_output $iterm]
    if {$output ne "" && ![string match ICG* [[[$iterm getInst] getMaster] getName]] && [leads_to_fixed $output]} {
      return 1
    }
  }
  return 0
}

# A load is judged by the arrival below which nine tenths of its registers
# lie. Judged by their mean, loads whose registers spread widely took delay
# for their early part, and the pass below them raised that part again, so
# their late registers ended 30 to 40 ps past the target: the scoreboard's
# FIFO entry trees at 710 to 717 ps against 678 ps on run dcu_top_24's
# estimates, 93.9 ps of skew. Judged so, the same placement gave 68.9 ps with
# 307 delay buffers in place of 450.
proc late_share {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor(0.9 * ([llength $sorted] - 1)))}]]
}

# Inside a subtree, loads of one net whose registers come more than 0.8 of a
# buffer ahead of their latest sibling take delay up to that sibling.
# The tree builder balances clock gate pins, not the registers behind them,
# and the gates' fanouts run from 1 to over 300.
proc equalize {net times} {
  global buffer_delay
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set found [below $iterm $times]
    if {[llength $found]} {
      lappend loads $iterm [late_share $found]
    }
  }
  if {![llength $loads]} {
    return 0
  }
  set latest [tcl::mathfunc::max {*}[dict values $loads]]
  set added 0
  foreach {iterm time} $loads {
    if {$latest - $time > 0.8 * $buffer_delay} {
      set count [expr {max(1, int(round(0.67 * ($latest - $time) / $buffer_delay)))}]
      delay_load $iterm $count
      incr added $count
    }
    set output [clock_output $iterm]
    if {$output ne ""} {
      incr added [equalize $output $times]
    }
  }
  return $added
}

set buffer_delay $::env(TOP_DELAY_BUFFER_PS)
set delay_index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set times [register_arrivals $slow]
  set added 0
  foreach net $root_nets {
    foreach {iterm time} [subtrees $net $times] {
      set output [clock_output $iterm]
      if {$output ne ""} {
        incr added [equalize $output $times]
      }
    }
  }
  note "equalize pass $pass: $added delay buffers"
  if {!$added} break
}

# A clock buffer whose loads left it goes, and so on up its tree
proc remove_idle_buffers {} {
  global block
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[$inst getName] ni $::wire_repeaters && ![string match clk* [$inst getName]] \
            && ![string match delaybuf_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set loads [llength [$output getBTerms]]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    incr removed [llength $idle]
  }
  return $removed
}

# Wire repeaters between a clock pin and core_clk, or -1 where a clock gate
# or anything but a buffer stands between them
proc wire_repeaters_to_root {iterm} {
  global root_net wire_repeaters
  set net [$iterm getNet]
  set repeaters 0
  while {1} {
    if {$net eq $root_net || [$net getName] eq "core_clk"} {
      return $repeaters
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {![string match BUF* [[$cell getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return -1
    }
    if {[$cell getName] in $wire_repeaters} {
      incr repeaters
    }
    set net [$input getNet]
  }
}

# The core reset stage gates the ready of every port, so it is placed among
# the channel ports, 180 um east of the other core_clk registers at the reset
# unit. Its leaf took four wire repeaters and stayed 46 ps past the target
# at SS after the balance (run dcu_top_18). An ungated register whose path from core_clk holds
# two wire repeaters or more, and that ends later than the target by more
# than the balance's threshold, is clocked from the root point instead, and
# a second round of the balance gives it its delay chain there.
set moved_pins {}
for {set round 1} {$round <= 2} {incr round} {
  if {$round == 2} {
    estimate_parasitics -placement
    set times [register_arrivals $slow]
    set moved 0
    foreach {key time} $times {
      if {$time <= $target + 0.8 * $buffer_delay} continue
      set iterm [sta::sta_to_db_pin [get_pins $key]]
      if {$iterm eq "NULL" || [wire_repeaters_to_root $iterm] < 2} continue
      $iterm disconnect
      $iterm connect $root_net
      lappend moved_pins $iterm
      incr moved
      note [format "%s: %.1f ps at %s past a target of %.1f, clocked from the root point" \
        [[$iterm getInst] getName] $time $slow $target]
    }
    if {!$moved} break
    note "idle wire repeaters removed: [remove_idle_buffers]"
  }
  for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set times [register_arrivals $slow]

    set subtrees {}
    foreach net $root_nets {
      lappend subtrees {*}[subtrees $net $times]
    }
    set branches {}
    foreach group {0 1 2 3} root $branch_roots {
      set latest 0
      foreach name [list u_part[expr {2 * $group}]/clk u_part[expr {2 * $group + 1}]/clk] {
        set latest [expr {max($latest, [pin_arrival $name $slow] + $part_insertion($slow))}]
      }
      lappend branches $root $latest
    }
    if {$pass == 1 && $round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $subtrees] {*}[dict values $branches]]
    }

    set added 0
    foreach {iterm time} $subtrees {
      set count [delay_count $time]
      if {$count >= 1} {
        delay_load $iterm $count
        incr added $count
      }
    }
    foreach {root time} $branches {
      set count [delay_count $time]
      if {$count >= 1} {
        delay_load [[$block findInst $root] findITerm A] $count
        incr added $count
      }
    }
    note [format "pass %d: target %.1f ps at %s, %d subtrees from %.1f to %.1f ps, %d delay buffers" \
      $pass $target $slow [expr {[llength $subtrees] / 2}] [tcl::mathfunc::min {*}[dict values $subtrees]] \
      [tcl::mathfunc::max {*}[dict values $subtrees]] $added]
    if {!$added} break
  }
}
# Leaves come out of the balance within about a buffer of the target, and
# the earliest set the port skew: cfg_valid's leaf at 36 ps before the target
# put cfg_valid[0] 49.5 ps from the mean of the port registers at SS in run
# dcu_top_19, against 50. A leaf whose registers' mean arrives more than 0.8
# of a buffer before the target takes delay ahead of its buffer or gate.
estimate_parasitics -placement
set times [register_arrivals $slow]
set leaves {}
foreach {key time} $times {
  set iterm [sta::sta_to_db_pin [get_pins $key]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict lappend leaves [[$iterm getNet] getName] $time
}
set trimmed 0
dict for {name leaf_times} $leaves {
  set early [expr {$target - [mean $leaf_times]}]
  if {$early <= 0.8 * $buffer_delay} continue
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match BUF* $master]} {
    set input [$cell findITerm A]
  } elseif {[string match ICG* $master]} {
    set input [$cell findITerm CLK]
  } else {
    continue
  }
  set count [expr {int(round($early / $buffer_delay))}]
  delay_load $input $count
  incr trimmed $count
}
note "early leaves: $trimmed delay buffers"

note "delay buffers $delay_index"

# The chain of a register clocked from the root point stands at the root
# point, and its last wire reached 127 ps of slew at TT in run dcu_top_19.
# The chain's last buffer gives way to one beside the register.
set reached $reach_index
foreach iterm $moved_pins {
  reach_buffer $iterm
}
if {[llength $moved_pins]} {
  note "registers clocked from the root point: [expr {$reach_index - $reached}] buffers beside them,\
    [remove_idle_buffers] idle chain buffers removed"
}

# The reach pass above ran before the chains existed, and the last BUFx4 of
# one chain drove mbist_start[6] over 45 um, 87.5 ps of clock slew at TT in
# run dcu_top_22. Every register gets the same test again on placed chains.
detailed_placement
set reached $reach_index
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $root_net} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [location $iterm] pin_x pin_y
  lassign [location $driver] driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $reach} {
    reach_buffer $iterm
  }
}
note "registers beyond $reach um of their placed clock driver: [expr {$reach_index - $reached}],\
  [remove_idle_buffers] idle buffers removed"

detailed_placement
estimate_parasitics -placement
report_tree balanced

# ------------------------------------------------------------------------------
# Clock arrivals for the scan order
# ------------------------------------------------------------------------------

# Chains are reordered along the built tree, so each scan flop's arrival at
# the slow corner and its leaf net go to the stitch that follows
set slow_times [register_arrivals $slow]
set out [open $::env(TOP_RESULTS)/4_1_arrivals.txt w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set key [pin_key [$inst findITerm CLK]]
  if {![dict exists $slow_times $key]} continue
  puts $out [format "%s %.2f %s" [string map {\\ ""} [$inst getName]] [dict get $slow_times $key] \
    [[[$inst findITerm CLK] getNet] getName]]
}
close $out

foreach name $root_gate_names {
  [$block findInst $name] setPlacementStatus PLACED
}
write_db $::env(TOP_RESULTS)/4_1_tree.odb
