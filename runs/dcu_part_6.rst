===============================================
dcu_part run 6: table depth set to 96 entries
===============================================

1. Setup
========

The first synthesis (run 1) gave 13,716 partition cells with a table of 64
entries, about half the planned 26,000. ``OT_DEPTH`` is the sizing parameter
and may lie between 32 and 96, so it was set to 96, the depth nearest the
plan. The flow, constraints and settings were those of run 5. The core is
sized from the cell area at 53% when that exceeds the SRAM stack, as it now
does.

2. Results
==========

The two depths are compared below. Timing is at SS with ideal clocks and
placement parasitics, and paths through the SRAM rest on its typical view.

========================  ===============  ===============
Figure                    Run 5 (64)       Run 6 (96)
========================  ===============  ===============
Synthesized cells         15,434           20,260
Flops                     3,236            4,359
Clock gates               77               109
Cell area                 2,141 um2        2,837 um2
Core                      84.02 x 84.24    89.48 x 89.64 um
Utilization               49.9%            52.7%
SLVT share, placed        8.8%             8.9%
Placed func setup WNS     +22.6 ps         +18.4 ps
Placed shift setup WNS    +3886 ps         +3884 ps
Placed setup TNS          0 ps             0 ps
Placed hold WNS, ideal    -10.3 ps         -10.4 ps
Global route overflow     0                0
========================  ===============  ===============

The report lines of run 6::

    report: place func setup WNS 18.4 ps TNS 0.0 ps, hold WNS -10.4 ps
    report: place shift setup WNS 3883.8 ps TNS 0.0 ps, hold WNS -10.4 ps
    report: place capture setup WNS 18.4 ps TNS 0.0 ps, hold WNS -10.4 ps
    Total           933294        168869           18.09%             0 /  0 /  0

The layout picture is ``dcu_part_6_place.png``.

3. Open points
==============

The partition stays 22% under the planned 26,000 cells at the largest
allowed depth. No logic was added to reach the planned size. The flop count,
4,359, is near the planned 4,500, so the gap is in combinational cells that
the estimate counted and ASAP7 maps more compactly. Hold is repaired only
once the clock tree is built, and the trial tree and route of run 5 were not
repeated at 96 entries.
