# -----------------------------------------------------------------------------
# dcu_top_func.sdc : dcu_top constraints, functional mode
# -----------------------------------------------------------------------------

source constraints/dcu_top_gates.sdc

# ==============================================================================
# core_clk
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

# ==============================================================================
# axi_clk and its forwarded copy
# ==============================================================================

# The AXI gate passes every second core_clk pulse. Its clock is defined on the
# gate output as combinational, because OpenSTA would otherwise trace the late
# latency through the enable register.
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

# Functional mode holds both test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set port_clock  core_clk
set axi_clock   axi_clk
set axi_port    axi_clk_out
set core_clocks {core_clk axi_clk}
source constraints/dcu_top_ports.sdc
