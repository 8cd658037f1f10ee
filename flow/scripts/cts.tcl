# ------------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ------------------------------------------------------------------------------

set stage_settings {place cts}
source [file dirname [info script]]/load.tcl

set out_dir $::env(STAGE_OUT)
set block_report $out_dir/reports/cts_tree.txt

read_db $out_dir/place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_list
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set block [ord::get_db_block]

# ==============================================================================
# Tree measurement
# ==============================================================================

# Register clock pins by leaf net, in ps at one corner, as sign-off measures
# them: midway between early and late, clock gates and SRAMs left out
proc leaf_arrivals {corner} {
    set leaves {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend leaves $net [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return $leaves
}

proc report_tree {label} {
    global block_report
    set summary [open $block_report a]
    foreach corner $::env(CORNERS) {
        set times [concat {*}[dict values [leaf_arrivals $corner]]]
        set least [tcl::mathfunc::min {*}$times]
        set most  [tcl::mathfunc::max {*}$times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "tree %-8s %s  sinks %d  insertion %.1f / %.1f / %.1f ps  skew %.1f ps" \
            $label $corner [llength $times] $least $mean $most [expr {$most - $least}]]
        puts $line
        puts $summary $line
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [lindex $::macro_cells 0]" *] -filter "name == $::sram_clock_pin"] {
        dict for {clock arrivals} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            set line [format "tree %-8s %s" $label [get_full_name $pin]]
            dict for {corner time} $arrivals {
                append line [format "  %s %.1f ps" $corner [expr {$time * 1e12}]]
            }
            puts $line
            puts $summary $line
        }
    }
    close $summary
}

proc cell_area {} {
    global block
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

file delete $block_report

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The builder puts macros on a tree of their own, which clocked SRAMs well
# ahead of the flops. Their clock pins are taken off the net here and joined
# to a register leaf once the tree exists.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_cells} {
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ==============================================================================
# Clock tree
# ==============================================================================

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tree built

# ==============================================================================
# SRAMs on the register tree
# ==============================================================================

# Nets from a register leaf back to the clock port, empty when a clock gate
# lies on the way
proc ungated_path {net} {
    global clock_gate_cell
    set path {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            return {}
        }
        lappend path $net
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return {}
        }
    }
    return $path
}

set ungated_leaves {}
foreach name [dict keys [leaf_arrivals $slow_corner]] {
    set path [ungated_path [$block findNet $name]]
    if {[llength $path] > $sram_levels_up} {
        lappend ungated_leaves $path
    }
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the tree net
# that lies the set number of levels above the ungated register leaf nearest
# that pin. A shared register leaf had slowed its flops by 11 ps, and a
# buffer beside the trunk driver clocked the far SRAM 56 ps late through its
# 100 um of wire.
set sram_index 0
foreach {iterm old_net} $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach path $ungated_leaves {
        lassign [[[lindex $path 0] getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $path $sram_levels_up]
            set best_distance $distance
        }
    }
    $iterm connect $best
    estimate_parasitics -placement
    set sram_name [[$iterm getInst] getName]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [get_pins $sram_name/$sram_clock_pin] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
    set line [format "sram %s/%s fed from %s" $sram_name $sram_clock_pin [$best getName]]
    puts $line
    set summary [open $block_report a]
    puts $summary $line
    close $summary
    incr sram_index
}

# ==============================================================================
# Gated branch balance
# ==============================================================================

# The builder balances gated against free branches only coarsely. Each leaf
# whose earliest sink is more than the window ahead of the latest sink gets a
# delay buffer between its driver and its sinks.
set delay_buffers 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $slow_corner]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set early {}
    dict for {name times} $leaves {
        if {$latest - [tcl::mathfunc::min {*}$times] > $skew_window_ps} {
            lappend early $name
        }
    }
    puts "balance pass $pass: [llength $early] leaves more than $skew_window_ps ps ahead of $latest ps"
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set net [$block findNet $name]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        insert_buffer -buffer_cell $cts_delay_buffer -net $name -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkdelay_$delay_buffers -net_name clkdelay_net
        incr delay_buffers
    }
}
set summary [open $block_report a]
puts $summary "delay buffers $delay_buffers"
close $summary

detailed_placement
estimate_parasitics -placement

report_tree balanced

# ==============================================================================
# Constraints after the tree
# ==============================================================================

# Port delays count from the tree's mean arrival once it exists
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_pct

set count_before_hold [llength [$block getInsts]]
set area_before_hold [cell_area]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct

# Hold buffers as a share of the cell area after repair
set hold_count [expr {[llength [$block getInsts]] - $count_before_hold}]
set area_after_hold [cell_area]
set line [format "hold buffers %d  area %.1f um2  %.2f%% of %.1f um2" $hold_count \
    [expr {$area_after_hold - $area_before_hold}] \
    [expr {100.0 * ($area_after_hold - $area_before_hold) / $area_after_hold}] $area_after_hold]
puts $line
set summary [open $block_report a]
puts $summary $line
close $summary

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_tree repaired
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/cts.odb
