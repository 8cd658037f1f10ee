==============================================================
dcu_top run 23: tree and hold stages on the release placement
==============================================================

1. Purpose
==========

Run dcu_top_22 (release 1.0) failed sign-off on one clock pin at 87.5 ps
of slew at TT and one port pin 0.5 ps short of hold at FF, and its flat
skew was set by late registers at the end of delay chains (run record
``release_1_0``, section 5). Run 23 repeats the tree and hold stages of the
top from the placement of run dcu_top_22 (``3_place.odb`` of the release
build) with three changes, one at a time, and judges them on placement
estimates. It was not routed.

2. Balance on legalized chains (not kept)
=========================================

Each balance pass legalized the placement before it measured, so that the
passes saw the delay chains where the legalizer puts them and not stacked
at their drivers. The tree came out worse on estimates, because chains that
the legalizer spread now measured late, and the balance can only add delay::

    registers clocked from the root point: 14 buffers beside them, 14 idle chain buffers removed
    tree balanced  SS  top registers 10094  insertion 674.6 / 708.9 / 802.3 ps  skew 127.6 ps

against 674.4 / 697.7 / 760.6 ps and 86.1 ps on run dcu_top_22. The change
was taken out. It shows that the estimates of run 22 hid part of its late
tail, and that the chains need places near their loads or fewer, slower
cells, which is still open.

3. Reach pass on placed chains (kept)
=====================================

After the balance and a legalization, every register whose clock driver
stands more than 40 um away gets a BUFx12 beside it, fed from the driver's
input, as the first reach pass does before the chains exist. It found three
registers::

    registers beyond 40 um of their placed clock driver: 3, 3 idle buffers removed
    tree balanced  SS  top registers 10094  insertion 674.4 / 697.7 / 760.6 ps  skew 86.1 ps

The tree figures are unchanged, and the two registers of run 22's clock
slew miss and latest sinks are now driven from beside them.

========================  ===================================  ===================================
Register                  run dcu_top_22                       run dcu_top_23
========================  ===================================  ===================================
``mbist_start[6]``        BUFx4 ``clkdelay_3210001``, 46.2 um  BUFx12 ``clkreach_2910341``, 2.1 um
``u_tap.ctrl_seen[6]``    BUFx4 ``clkdelay_3110000``, 44.0 um  BUFx12 ``clkreach_3110343``, 1.9 um
========================  ===================================  ===================================

4. Up to three cells at a hold pin (kept)
=========================================

The ports and shift passes give a pin that one HB4xp67 leaves short a
second cell and a third, each under the same setup margin.

==============================  ====================  ====================
Figure after the tree stage     run dcu_top_22        run dcu_top_23
==============================  ====================  ====================
ports pass, cells               1,697                 2,374
ports pass, pins still short    659                   0
ports pass, hold after          -33.6 ps at FF        +8.8 ps at FF
guard pass at SS, hold          -43.8 ps              -3.3 ps
guard pass at SS, setup         +12.8 ps              +9.2 ps
hold buffers of the stage       2,717, 3.50%          3,390, 4.16%
==============================  ====================  ====================

5. Not run
==========

Global route, detailed route and sign-off were not run on these stages, so
none of the misses of run dcu_top_22 is shown fixed. The partition views
with derate margins (commit ``cbcf6ca``) were not used here: the stages read
the views of the release build.
