# ------------------------------------------------------------------------------
# pdn.tcl : dcu_part power grid settings
# ------------------------------------------------------------------------------

set supply_pin_layer  M6
set rail_width_um     0.018
set rail_pitch_um     0.54
set m5_width_um       0.12
set m5_spacing_um     0.072
set m5_pitch_um       5.4
set m5_offset_um      0.3
set m6_width_um       0.288
set m6_spacing_um     0.096
set m6_pitch_um       5.4
set m6_offset_um      0.513
