# -----------------------------------------------------------------------------
# dcu_top_ports.sdc : dcu_top budgets, crossings, loads and derates
# -----------------------------------------------------------------------------

# ==============================================================================
# Clock uncertainty and on-chip variation
# ==============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ==============================================================================
# Host ports
# ==============================================================================

set host_inputs  [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]

set_input_delay  {*}$outside -max 400 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ==============================================================================
# Channel ports
# ==============================================================================

set channel_inputs  [get_ports -filter "direction == input" ch*]
set channel_outputs [get_ports -filter "direction == output" ch*]

set_input_delay  {*}$outside -max 500 $channel_inputs
set_input_delay  {*}$outside -min 0   $channel_inputs
set_output_delay {*}$outside -max 500 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# ==============================================================================
# AXI4-Lite and interrupt
# ==============================================================================

# AXI4-Lite is timed against the forwarded clock at its pin where the mode has
# one, and fm_irq against the mean arrival of the clock inside
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set axi_inside  [at_mean_arrival $axi_clock]
if {$axi_port ne ""} {
  set axi_outside [list -clock $axi_port]
} else {
  set axi_outside $axi_inside
}

set_input_delay  {*}$axi_outside -max 900 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs
set_output_delay {*}$axi_inside  -max 900 [get_ports fm_irq]
set_output_delay {*}$axi_inside  -min 0   [get_ports fm_irq]

# ==============================================================================
# Scan ports
# ==============================================================================

# The partitions take 500 ps of each scan path, which leaves 300 ps for the
# wire to the farthest column
set_input_delay  {*}$outside -max 200 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ==============================================================================
# JTAG
# ==============================================================================

set jtag [at_mean_arrival tck]
set_input_delay  {*}$jtag -max 5000 [get_ports {tms tdi}]
set_input_delay  {*}$jtag -min 0    [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 5000 [get_ports tdo]
set_output_delay {*}$jtag -min 0    [get_ports tdo]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# Each reset pin is asserted and released at any time and enters through a
# synchronizer (trst_n clears the TAP directly). The wire to the first stage is
# bounded to one core_clk period, and no hold check applies to an input with no
# clock.
set reset_inputs [get_ports {core_rst_n axi_rst_n trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ==============================================================================
# TCK crossings
# ==============================================================================

# BIST start bits cross from tck into core_clk and the done and fail bits back,
# each through a two-stage synchronizer. The start bits are launched on the
# falling tck edge of Update-DR, which -from the clock covers. The data path
# is bounded to one core_clk period, and hold is not checked between the
# unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clocks]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks tck]
