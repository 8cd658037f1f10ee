# ------------------------------------------------------------------------------
# dcu_part_func.sdc : partition constraints, functional mode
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

# Functional mode holds both test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set port_clock core_clk
source constraints/dcu_part_ports.sdc
