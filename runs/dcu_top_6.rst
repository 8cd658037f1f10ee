===================================
dcu_top run 6: tie cells on SE pins
===================================

1. Result of the scan_en fix
============================

With the test pins released for electrical repair, the ``scan_en`` tree was
buffered and the slew violations fell from 368 to 42. Setup slack in func
rose to 54.4 ps at SS.

2. Cause of the rest
====================

Every remaining violation is on the ``SE`` pin of a clock gate whose test
enable is tied low, either in the RTL (``test_enable (1'b0)``) or by the
synthesis clock-gate mapping::

    u_clk_rst.u_axi_gate.u_icg/SE         320.00 4324.54 -4004.54 (VIOLATED)
    _55099_/SE                            320.00 5099.41 -4779.41 (VIOLATED)

Synthesis maps constants to a single tie cell per value, and the resizer
does not buffer a constant net, so one ``TIELOx1`` drove pins across the
whole spine.

3. Fix
======

The placement stage now runs ``repair_tie_fanout`` for both tie cells
before global placement, which gives each tied pin a tie cell of its own.
Run 7 has the result.

The figures before and after are listed below.

==================================  =========  =========
Figure (SS, placed)                 Run 5      Run 6
==================================  =========  =========
Slew violations                     368        42
Func setup WNS                      +5.4 ps    +54.4 ps
Shift setup WNS                     +82.5 ps   +93.1 ps
Capture setup WNS                   -82.2 ps   -86.0 ps
Hold WNS, every mode                +5.2 ps    +5.1 ps
==================================  =========  =========
