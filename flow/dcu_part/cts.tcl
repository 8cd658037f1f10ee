# ------------------------------------------------------------------------------
# cts.tcl : dcu_part clock tree and post-tree repair settings
# ------------------------------------------------------------------------------

# Tree
set cts_buffers       {BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_delay_buffer  BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set clock_gate_cell   ICGx1_ASAP7_75t_R
set sram_clock_pin    clk

# SRAMs hang two tree levels above their nearest register leaf, where the
# wire to them brings their clock to the register mean
set sram_levels_up    2

# Leaves that arrive more than this ahead of the latest at SS get one delay
# buffer per pass
set skew_window_ps    50
set balance_passes    3

# Repair. The buffer share caps the count of hold buffers against the
# instance count. Scan shift paths took 1,749 at 8% and still missed, and
# the area limit of 8% is read from the tree report instead.
set hold_margin_ps    15
set hold_buffer_pct   20
