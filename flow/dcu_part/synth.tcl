# ------------------------------------------------------------------------------
# synth.tcl : dcu_part synthesis settings
# ------------------------------------------------------------------------------

set top_module        dcu_part
set clock_period_ps   1000
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set pass_buffer       {BUFx2_ASAP7_75t_L A Y}
set abc_script        abc_speed.script
set abc_driver_cell   BUFx2_ASAP7_75t_L
set abc_load_ff       3.898

# Clock gates only where a register group shares one enable
set clock_gate_cell   ICGx1_ASAP7_75t_R
set clock_gate_pins   ENA:CLK:GCLK
set clock_gate_tie    SE
set clock_gate_min    8
