# -----------------------------------------------------------------------------
# design.tcl : dcu_top libraries and corners
# -----------------------------------------------------------------------------

# The first flavor gives flops, clock buffers, taps and ties, as in the partition
set vt_flavors        {L R SL}
set slvt_max_share    0.32

# Flops map to DFFHQN so that scan can swap them to SDFH. DFFASRHQN stays in
# use for the TAP registers that trst_n clears asynchronously.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# The block map SRAMs sit inside the partitions
set macro_cells       {}
set corners           {SS TT FF}
set slow_corner       SS
