===================================
dcu_top run 7: tie cells per pin
===================================

1. Result
=========

``repair_tie_fanout`` placed 69 ``TIELOx1`` and 20 ``TIEHIx1`` cells::

    [INFO RSZ-0042] Inserted 69 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 20 tie TIEHIx1_ASAP7_75t_L instances.

The slew violations on tied pins are gone. Two remain, each under 10 ps::

    _32081_/Y                             320.00  329.42   -9.42 (VIOLATED)

They appear once case analysis holds the test pins again after electrical
repair, so a second ``repair_design`` now follows it.

2. Outline
==========

This run also showed that the east channel was 12.258 um wide, because the
first three columns were snapped down to the 0.432 um column grid and the
fourth sat flush with the east edge. The column pitch is now the largest
multiple of 0.432 um within one partition and 12 um, and the die width
follows from it, which gives three channels of 11.880 um (run 8).

The figures before and after are listed below.

==================================  ==========  ==========
Figure (SS, placed)                 Run 6       Run 7
==================================  ==========  ==========
Electrical violations               42          2
Func setup WNS                      +54.4 ps    +86.4 ps
Shift setup WNS                     +93.1 ps    +100.2 ps
Capture setup WNS                   -86.0 ps    -76.2 ps
Hold WNS, every mode                +5.1 ps     +5.3 ps
==================================  ==========  ==========
