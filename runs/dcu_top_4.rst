===============================================
dcu_top run 4: first run on the partition views
===============================================

1. Setup
========

The partition abstract (``dcu_part.lef`` and Liberty at SS, TT and FF) was
built during this run, and the flow took it in place of the estimate. The
partition is 86.184 x 86.400 um, smaller than the 93 um square of the plan,
so the outline shrank with it (section 2 of run 6 gives the derivation).

2. Supply grid
==============

A ``check_power_grid`` run on the floorplan, outside the flow, found floating
rail pieces::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (380.754um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_4762/VSS at location (274.482um, 0.000um).
    [WARNING PSM-0038] Unconnected shape on net VDD at (124.740um, 103.401um) - (124.848um, 103.419um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The first comes from the row at the south edge of the die, whose rail vias
pdngen had removed (``PDN-0195 Removing 10576 via(s) between M1 and M2``)
because they would cross the die edge. The rows now stop one row short of
the north and south edges. The second is a tap in the row just below the
keep-out. Its rail lies on the keep-out edge and was cut there, so rows that
touch the keep-out are now split like those that cross it. The grid stage
runs ``check_power_grid`` on both nets and stops if either is not in one
piece.

3. Bumps
========

The bump array had been sized as the die over the pitch, which gave four
rows and 26 bumps on the smaller die. It is now sized so that every pad lies
on the die, which gives eight columns, five rows and 39 bumps (one left out
at the keep-out).

The figures before and after the changes are listed below (after is run 5).

=====================================  ==========  ==========
Figure                                 Run 4       Run 5
=====================================  ==========  ==========
Bumps                                  26          39
Feed points, VDD and VSS               78 and 78   114 and 120
Supply nets in one piece               no          yes
Func setup WNS (SS, placed)            +19.3 ps    +5.4 ps
Capture setup WNS (SS, placed)         -89.9 ps    -82.2 ps
=====================================  ==========  ==========

Static IR drop was not analysed in either run.
