==================================================
dcu_top run 16: timing ECO on the routed top
==================================================

1. Cause
========

Run dcu_top_15 failed setup by 244.7 ps at SS on the channel completion
ports. Its hold repair ran after the tree and after global route, at FF
alone and on estimated wires, where the tree spread the top registers by
155 ps. The routed tree spreads them by 101 ps at FF (695.2 to 820.9 ps at
SS, 401.6 to 502.7 ps at FF), and the completion FIFO registers sit near
the mean arrival at both corners. The three HB4xp67 cells ahead of a FIFO
register therefore bought hold that the routed design no longer needed,
and cost about 120 ps each at SS::

    803.8  clock network delay (propagated), reference register
    500.0  1303.8 v input external delay
    122.2  1466.1 v hold18164/Y (HB4xp67_ASAP7_75t_R)
    134.9  1690.0 v hold18155/Y (HB4xp67_ASAP7_75t_R)
    103.4  1917.3 v hold18156/Y (HB4xp67_ASAP7_75t_R)
    -247.9 slack (VIOLATED)

The routed top's own extraction, timed at SS, TT and FF in one session,
gave -239.6 ps of setup on this path, within 5 ps of sign-off. Its hold
figures for core_clk are about 11 ps more pessimistic than sign-off's (-21.0
against -10.1 ps on the event queue), and those of the axi clocks are not
usable there, because their generated latencies mix the corners.

2. Fix
======

The ECO stage (``flow/dcu_top/eco.tcl`` and ``eco_route.tcl``, described in
the specification, section 8.3) edits the routed database of run dcu_top_15
and routes again the nets that it touched. Its edits are listed below.

==========================================  ========================================
Edit                                        Count
==========================================  ========================================
Clock pins over 55 ps at TT, buffered       5 groups on 4 leaf nets
Drivers over 300 ps of slew at SS, upsized  10 cells, 10 size steps
Hold cells stepped down on failing setup    100 steps on 60 cells
Setup repair                                13 upsized, 17 threshold swaps, 1 buffer
Delay cells at core_clk data pins           479 cells, 34.9 um2
==========================================  ========================================

The ECO's own timing after the edits was +15.1 ps of setup over all three
corners. Hold stayed at -8.8 to -1.7 ps on 33 event queue pins, where a
larger delay cell would have cost setup; the ECO's view of these paths is
about 11 ps more pessimistic than sign-off's. The hold cells stepped down alone had left
-22.5 ps on the channel 0 completion path, where both remaining cells were
already BUFx2, and ``repair_timing`` closed it with 13 upsized cells, 17
threshold swaps, 2 pin swaps and one buffer that splits a load.

3. Routing
==========

The route session legalized 555 new and resized cells (at most 4.6 um of
displacement) and rerouted their nets. The attempts are listed below.

=======  ====================================  ==============================================
Attempt  Nets rerouted                         Result
=======  ====================================  ==============================================
1        674, edits without setup repair       stopped by hand in iteration 1 (2,767
                                               violations after iteration 0), to free the
                                               cores for attempt 2
2        724                                   2,880 violations after iteration 0, 2,307
                                               after iteration 1, then DRT-1231 in
                                               iteration 2
3        4,335, with the nets of 5,414         6,205 violations after iteration 0, 2,342
         neighbouring cells                    after iteration 1, then the same DRT-1231
                                               in iteration 2
=======  ====================================  ==============================================

Attempts 2 and 3 stopped on the same pin, which the ECO had not touched::

    [ERROR DRT-1231] Pin u_xbar.g_slice\[0\].u_slice.g_completion\[2\].u_fifo.entries\[1\]$_DFF_P_/SE
    does not have access point

Each attempt's iteration 0 takes about half an hour on 11 or 12 threads,
because the router visits the whole die. After legalization no new or
resized cell lies within 1 um of the flop, and its SE net (54 pins, driven
by ``place7649``) is not among the touched nets. Rerouting the nets of every
cell beside a changed one (attempt 3) more than doubled the violations after
iteration 0 and did not move the failure, so that rule was taken out of the
route session again. A fourth attempt, from an uncommitted copy of the route
session that also destroyed the failing pin's own net (the remedy that
``signoff help closing`` gives for this error on untouched nets), passed
that pin and stopped in iteration 2 on the next one (2,905 and 2,314
violations after iterations 0 and 1)::

    [ERROR DRT-1231] Pin u_xbar.g_slice\[2\].u_slice.g_completion\[1\].u_fifo.entries\[22\]$_DFF_P_/D
    does not have access point

Each such round costs about 45 minutes, so the cause of the lost access
points in iteration 2 must be found before the next attempt.

4. Open points
==============

The ECO stage is not in the path to the final layout until one attempt ends
with 0 violations, so run dcu_top_15 stays the top's sign-off database. Its
setup, hold, clock slew and data slew misses stand in ``tb/pending``. The
edit stage's figures above come from the ECO's own timing and are not
sign-off figures, and no sign-off check has run on an ECO layout. Port
register skew (6 registers up to 57 ps from the mean, on a leaf fed by a
230 um unbuffered wire in the group 0 tree), the traffic IR drop and the
shift IR drop are not addressed by the ECO.
