# ------------------------------------------------------------------------------
# dcu_part_shift.sdc : partition constraints, scan shift
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ==============================================================================
# shift_clk
# ==============================================================================

# The top pulses clk once every five core cycles in shift
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold  8  [get_clocks shift_clk]

# ==============================================================================
# Mode pins
# ==============================================================================

# Shift holds both test pins high, but only test_mode is fixed here. Every
# clock gate takes scan_en on its test enable, and OpenSTA passes no clock edge
# through a gate whose test enable is held at 1, so that case would leave the
# gated flops untimed. Functional paths are then timed at the shift period as
# well, which adds paths and hides none.
set_case_analysis 1 [get_ports test_mode]

set port_clock shift_clk
source constraints/dcu_part_ports.sdc
