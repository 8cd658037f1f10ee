===========================================================
dcu_part run 2: delay mapping, spine budget, capture reset
===========================================================

1. Setup
========

Run 2 took the changes listed at the end of run 1 together, on RTL whose
outstanding table had been edited meanwhile. Timing is at SS with ideal
clocks and placement parasitics, and paths through the SRAM are estimates.

2. Results
==========

The delay script added about 900 cells (14,726 in all, 2,042 um2) and
brought SLVT to 14.6% after synthesis and 10.4% after placement. The
results of both runs are listed below.

======================  ===========  ===========
Figure (SS, placed)     Run 1        Run 2
======================  ===========  ===========
Func setup WNS          -69.6 ps     +23.1 ps
Func setup TNS          -69.6 ps     0 ps
Capture setup WNS       -129.9 ps    +23.1 ps
Capture setup TNS       -321.5 ps    0 ps
Shift setup WNS         +3870 ps     +3895 ps
Hold WNS, ideal clock   -10.3 ps     -13.5 ps
Utilization             43.9%        44.5%
Unconnected supplies    2,126        0
Global route overflow   not run      0
======================  ===========  ===========

Repair now found one failing endpoint and closed it::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    final |  0 |  41 |  10 |  0 |  1 | +0.0% |  21.678 | -8400.0 |  0.0 |  0 | drain_busy$_SDFF_PN0_/D

The worst path is still the drain query, now with 570 ps inside the
partition. Its comparator tree is four gates shorter. The find-first chain
left the list of worst paths.

3. Layout
=========

The trial global route had no overflow, with 24% of M2 and 27% of M3 in
use. The cells kept 3 to 8 um away from the upper SRAM and left a band of
about 12 um under the north edge. Both bands follow from a core that the
SRAM stack holds at 88 um while the logic needs about 80 um.

4. Not checked
==============

Hold was not repaired, as no clock tree was built. The abstract views were
not written for this run.
