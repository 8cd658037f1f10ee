# ------------------------------------------------------------------------------
# dcu_part_capture.sdc : partition constraints, at-speed capture
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ==============================================================================
# core_clk
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==============================================================================
# Mode pins
# ==============================================================================

# Capture holds test_mode high, which bypasses the reset stage, and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n high through the capture pulses. With the reset stage
# bypassed, its paths to the ready outputs carry no at-speed transition.
set_case_analysis 1 [get_ports rst_n]

set port_clock core_clk
source constraints/dcu_part_ports.sdc
