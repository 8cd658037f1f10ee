# ------------------------------------------------------------------------------
# dcu_part_ports.sdc : partition port budgets, loads and derates
# ------------------------------------------------------------------------------

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The block map SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Port drive and load
# ==============================================================================

set_load 10 [all_outputs]

# Timing views for the top are written without a driver, because
# write_timing_model would fold its delay into every arc
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ==============================================================================
# Host interface
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

set host_inputs  [get_ports {host_req_valid host_req_addr* host_req_tag* host_req_opcode* host_cpl_ready}]
set host_outputs [get_ports {host_req_ready host_cpl_valid host_cpl_tag* host_cpl_status*}]

set_input_delay  {*}$outside -max 400 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ==============================================================================
# Spine interfaces: crossbar, map update, drain, configuration, BIST
# ==============================================================================

# The top needs about 270 ps of each spine path, 60 ps clock-to-output and
# 350 um of repeated wire to the farthest column at 60 ps per 100 um. It gets
# 400 ps, as the host ports do, and the partition keeps 570 ps.
set spine_inputs  [get_ports {xbar_credit* xbar_cpl_* map_wr_valid map_wr_index* map_wr_block* map_wr_enable map_wr_writable map_wr_bad_parity drain_valid drain_block* cfg_valid cfg_write cfg_addr* cfg_wdata* mbist_start}]
set spine_outputs [get_ports {xbar_req_* map_wr_ready map_wr_done map_ready map_empty drain_busy cfg_rdata* mbist_done mbist_fail}]

set_input_delay  {*}$outside -max 400 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# ==============================================================================
# Reset, test and scan
# ==============================================================================

# rst_n leaves the top's reset synchronizer on the same clock, so it is timed
# like a spine input
set test_inputs  [get_ports {rst_n test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 400 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
