# ------------------------------------------------------------------------------
# cts.tcl : dcu_part clock tree and post-tree repair settings
# ------------------------------------------------------------------------------

set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set hold_margin_ps    15
set hold_buffer_pct   8
