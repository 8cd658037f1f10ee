# ------------------------------------------------------------------------------
# design.tcl : dcu_part libraries, corners and constraints
# ------------------------------------------------------------------------------

# Cell flavors, the first gives flops, clock buffers, taps and ties
set vt_flavors        {L R SL}
set slvt_max_share    0.32

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Macros and corners
set macro_cells       {fakeram_256x64}
set corners           {SS TT FF}
set slow_corner       SS

# Constraints
set flow_sdc          flow/dcu_part/flow.sdc
set mode_sdcs         {func constraints/dcu_part_func.sdc shift constraints/dcu_part_shift.sdc capture constraints/dcu_part_capture.sdc}
set abstract_mode     func
