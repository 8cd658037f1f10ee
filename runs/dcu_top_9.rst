=========================================
dcu_top run 9: outline on the column grid
=========================================

1. Cause and fix
================

Run 8 did not rebuild the floorplan, because the grid stage of run 7 had
written its database after the outline script changed, and so make took it
as current. The partition views were also rebuilt while run 8 placed, and
its timing then read the new setup times on the partition pins::

    u_part3/cfg_addr[2] (dcu_part)        534.74  598.20  -63.46 (VIOLATED)

Run 9 rebuilt the floorplan on the column grid and placed against the
current views. The outline is 380.376 x 247.050 um with three channels of
11.880 um, and the configuration bus to the east column now meets setup.

2. Result
=========

One slew violation is left, on the ``map_wr_valid`` wire from the sequencer,
west of the keep-out, to ``u_part3``::

    _32081_/Y                             320.00  329.51   -9.51 (VIOLATED)

Electrical repair now runs with a 10% slew margin (run 10).

The figures before and after are listed below.

==================================  ==========  ==========
Figure (SS, placed)                 Run 8       Run 9
==================================  ==========  ==========
Die width (um)                      380.754     380.376
Widest channel (um)                 12.258      11.880
Func setup WNS                      -63.5 ps    +79.5 ps
Shift setup WNS                     -63.5 ps    +97.2 ps
Capture setup WNS                   -76.2 ps    -75.2 ps
Electrical violations               4           1
==================================  ==========  ==========
