===================================================
dcu_top run 12: placement on the 96-entry partition
===================================================

1. Setup
========

The partition grew to 91.64 x 91.80 um with ``OT_DEPTH`` at 96 (run
dcu_part_6), so the outline, the partition positions and the bumps were
derived again from its abstract. The bump feed points in the top's sign-off
configuration were rewritten from the new floorplan
(``make dcu_top-bump-sources``). Flow and constraints were those of run 11.

2. Results
==========

The outline came out as below, close to the planned 408 x 260 um::

    outline 401.382 x 257.850 um from a 91.638 x 91.800 um partition, channels 11.610 um

Timing at SS with placement parasitics and ideal clocks, and the other
figures, are listed below against run 11.

=========================  ==============  ==============
Figure                     Run 11          Run 12
=========================  ==============  ==============
Die                        380.4 x 247.1   401.4 x 257.9 um
Synthesized cells          33,455          34,549
Placed cells, SLVT share   not counted     36,191, 5.3%
Func setup WNS             +79.5 ps        +61.4 ps
Shift setup WNS            +97.2 ps        +72.7 ps
Capture setup WNS          +79.5 ps        +72.7 ps
Setup TNS, every mode      0 ps            0 ps
Hold WNS, ideal clocks     +5.3 ps         +5.2 ps
Nets past the keep-out     517             520
Band usage, south / north  36.3% / 32.8%   32.9% / 36.6%
Floorplan check            19 of 19        19 of 19
=========================  ==============  ==============

The band usage counted on the global-route guides::

    south  all         739      243    32.9%
    north  all         757      277    36.6%
    nets through both bands: 520

The layout picture is ``dcu_top_12.png``.

3. Open points
==============

The top is about twice its planned 16,000 cells. Its request queues and
completion FIFOs hold about 9,900 flops against the planned 7,500, and each
queue entry has its own clock gate. Clock trees, hold at the fast corner,
scan and routing are not run. The partition views come from the placed
partition with ideal clocks, so its clock-to-output figures leave out the
tree.
