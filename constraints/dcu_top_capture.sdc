# -----------------------------------------------------------------------------
# dcu_top_capture.sdc : dcu_top constraints, at-speed capture
# -----------------------------------------------------------------------------

source constraints/dcu_top_gates.sdc

# ==============================================================================
# core_clk
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

# ==============================================================================
# axi_clk and its forwarded copy
# ==============================================================================

# The capture controller pulses the AXI gate two core cycles apart, so the
# AXI clock keeps its functional 2 ns period. It is defined as combinational
# on the gate output to keep the enable register out of its latency.
create_generated_clock -name axi_clk -combinational -source [get_ports core_clk] \
  -edges {1 2 5} [get_pins [get_full_name $axi_gate]/GCLK]

# Forwarded on port axi_clk, which the AXI4-Lite ports are timed against
create_generated_clock -name axi_clk_out -source [get_pins [get_full_name $axi_gate]/GCLK] \
  -master_clock axi_clk -divide_by 1 [get_ports axi_clk]

# ==============================================================================
# tck
# ==============================================================================

create_clock -name tck -period 20000 [get_ports tck]

# ==============================================================================
# Mode pins
# ==============================================================================

# Capture holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With test_mode high the reset synchronizers are bypassed, and the tester
# holds both resets released for the whole pattern
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]

set port_clock  core_clk
set axi_clock   axi_clk
set axi_port    axi_clk_out
set core_clocks {core_clk axi_clk}
source constraints/dcu_top_ports.sdc
