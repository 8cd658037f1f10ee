# ------------------------------------------------------------------------------
# flow.sdc : dcu_part constraints for placement and repair
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Capture differs from the functional mode only by the reset bypass, which
# the tester holds static, so test_mode is held low here as in func. scan_en
# stays free, so that shift paths get hold repair once chains exist.
set_case_analysis 0 [get_ports test_mode]

set port_clock core_clk
source constraints/dcu_part_ports.sdc

# scan_en changes only while the capture controller holds every scanned clock
# off for 8 core cycles, so its tree to the SE pins is timed over 8 cycles
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold  7 -from [get_ports scan_en]
