==============================================
dcu_part run 10: route, fill and GDS stages
==============================================

1. Setup
========

Run 10 takes the tree databases of run 8 through the new route and finish
stages. The route stage runs global route on M2 to M6 (clock nets on M4 to
M6, 25% layer adjustment), repairs setup and hold at SS and FF on global
route parasitics inside an incremental global route, and then runs detailed
route and the antenna check. The kit's technology LEF has no antenna rules,
so that check can only confirm a count of zero. The finish stage places
fill, writes the final database, DEF, netlist and SPEF in that order, and
streams the GDS with KLayout. The stream gives every LEF by its full path,
because the platform's technology file names them relative to the DEF's
folder, and keeps the library cells as instances.

Two databases were routed. One is the pre-scan placement of run 6 with the
kept tree of run 8, section 3. The other is the scan placement of run 7 with
the tree of run 8, section 2, from before ``scan_en`` was given 8 cycles
(run 9).

2. Global route
===============

Both databases routed globally without overflow::

    Total           933233        195202           20.92%             0 /  0 /  0
    Total           910172        218007           23.95%             0 /  0 /  0

The first line is the pre-scan database and the second the scan database.
The slacks below are the worst over both corners, with the flow SDC of
the time.

================================  ==============  ==============
Figure                            Pre-scan        Scan
================================  ==============  ==============
Overflow                          0               0
Usage                             20.92%          23.95%
Global wire length                144,746 um      166,237 um
Setup WNS before repair           -8.88 ps        -36.76 ps
Hold WNS before repair            +11.68 ps       +8.04 ps
Setup, hold endpoints repaired    82, 9           1,303, 93
Buffers added, setup and hold     21, 12          24, 90
Setup WNS after repair            +19.54 ps       -36.43 ps
Hold WNS after repair             +15.03 ps       +15.03 ps
================================  ==============  ==============

The scan database kept -36 ps after repair because that flow SDC timed the
``scan_en`` fanout to 4,359 scan enable pins at 1 ns. Run 9 gives those
paths 8 cycles.

3. Detailed route
=================

The pre-scan database routed clean in five passes and 78 minutes, on 4
threads of a machine that other jobs held at a load of 14 to 19 on 15
cores::

    [INFO DRT-0199]   Number of violations = 5301.
    [INFO DRT-0199]   Number of violations = 730.
    [INFO DRT-0199]   Number of violations = 477.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The signal wiring totals 111,753 um with 216,925 vias, mostly on M2
(32,025 um) and M3 (58,158 um), with 7,292 um on M5 and 145 um on M6. The
finish stage placed 116,500 fill cells around the taps, and the stream wrote
187 cells with the die at 91.638 x 91.8 um. The layout is shown in
``dcu_part_10_final.png``.

The scan database was stopped at 60% of the first pass, 55 minutes after
the stage started, with 2,458 violations counted so far, so that the
pre-scan route could finish.

4. Finish and stream check
==========================

The finish stage and the stream were first run on the trial route database
of run 5 to check the scripts. KLayout warns that the DEF's 1000 units per
micron differ from the reader's, which is the expected scaling to the
library GDS unit of 0.25 nm. A sign-off timing run on that database, made
only to check the configuration, failed ``port_buffers`` on 58 ports and
setup at SS by 18.8 ps from ``cfg_addr[2]``.

5. Sign-off timing
==================

``signoff run --only timing`` on the final pre-scan database, with
extracted parasitics, passed slack, clocks, sdc, constrained, exceptions,
parasitics and corners, and failed electrical::

    figures: period_ns=1 setup_slack_ns=0.014881 hold_slack_ns=0.003171 timed_endpoints=14177
    fail slew/func/SS: 112 pins over; worst _31094_/A 0.3851 ns (at most 0.32)
    fail port_buffers: 51 ports meet logic with no buffer or pad between: cfg_addr[0], ...

Its figures against those of the tree stage (run 8, section 3), which used
placement parasitics, are listed below.

==========================  =================  =================
Figure                      Tree stage         Sign-off, routed
==========================  =================  =================
Setup WNS, func SS          +25.0 ps           +14.9 ps
Hold WNS FF, every mode     +13.8 ps           +3.2 ps
Hold WNS SS, every mode     +26.9 ps           +14.4 ps
Flop skew                   49.0 ps (SS)       48.4 ps
Mean insertion SS           279.8 ps           252.2 ps
Port register skew          not measured       27.1 ps
Clock slew, TT              not measured       38.4 ps
Hold buffers                841                853
Cell area                   3,079.7 um2        3,082.5 um2
==========================  =================  =================

6. Open points
==============

The routed database is the pre-scan placement, so it is not the hand-off
database. The scan database of run 9 has to be routed, which takes over an
hour on a shared machine. No stage of the flow buffers the ports, so every
routed database will fail ``port_buffers`` until ``buffer_ports``, with
``insert_buffer`` for the inputs under case analysis, runs before the tree.
The 112 slew misses after extraction were not traced. Hold at FF kept only
3.2 ps of the 15 ps repair margin after extraction. The KLayout DRC deck,
the routing check and LVS were not run.
