# ------------------------------------------------------------------------------
# floorplan.tcl : dcu_part core, macro and pin settings
# ------------------------------------------------------------------------------

# Core
set core_utilization  0.53
set core_aspect       1.0
set core_margin_um    1.08
set site_name         asap7sc7p5t

# The core is held at 89.208 x 89.370 um, which the cells and SRAMs of the
# RTL at its freeze took at 53% utilization, because the top's floorplan and
# the outline goal are built on it
set core_width_um     89.208
set core_height_um    89.370

# Block map SRAMs, stacked from the south end of the west edge
set macro_master      fakeram_256x64
set macro_order       {u_map_sram0 u_map_sram1}
set macro_edge        west
set macro_orient      MY
set macro_halo_um     2.0

# Pins, listed west to east along each edge
set pin_layer         M5
set pin_width_um      0.024
set pin_length_um     0.192
set north_pins        {host_req_valid host_req_ready host_req_opcode* host_req_tag* host_req_addr* host_cpl_valid host_cpl_ready host_cpl_status* host_cpl_tag*}
set south_pins        {scan_in* scan_out* test_mode scan_en mbist_* map_wr_* map_ready map_empty cfg_* drain_* clk rst_n xbar_cpl_* xbar_credit* xbar_req_*}
set east_pins         {}
set west_pins         {}

# Taps
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance_um   25

# Keep-out, none at this level
set keepout_um        {}
