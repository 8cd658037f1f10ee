===================================================================
dcu_top run 25: tree judged by its late registers, and the ECO routed
===================================================================

1. Run
======

Run 25 starts from the placement of run dcu_top_24 (synthesis to placement
with the flow of commit ``1652a44`` and the derated partition views of
commit ``cbcf6ca``) and builds the tree, global route, detailed route and
the timing ECO again on 12 threads in ``/work/main``'s build folder. The
partition is the layout of run dcu_part_13; its sign-off was run again
beside it on that build (``signoff run signoff/dcu_part.toml -j 3``,
SIGNOFF PASS, 30 passed, 45 min), since the top's check ``levels`` needs a
passing partition run on the same GDS.

Three changes against run dcu_top_24:

- the tree's equalize pass judges each load by the arrival below which nine
  tenths of its registers lie, not by their mean (commit ``99d33e8``);
- the ECO gets clock trims on the routed tree at SS (``eco_clock.tcl``) and
  a detailed route from fresh guides with every signal wire destroyed
  (commit ``d9d872a``, then the fixes of section 5);
- the final layout is the ECO's (``TOP_FINISH_IN`` defaults to ``5_3_eco``).

2. Tree
=======

The tree figures at SS on placement estimates, against run dcu_top_24 on the
same placement::

    run 24  tree balanced  SS  top registers 10094  insertion 644.8 / 680.8 / 738.7 ps  skew 93.9 ps
    run 25  tree balanced  SS  top registers 10094  insertion 665.1 / 689.9 / 733.9 ps  skew 68.9 ps
    run 25  tree balanced  SS  partition pins 485.9 to 493.6 ps, partition registers at 681.7 to 689.5 ps

Judged by the mean, a load whose registers spread widely took delay for its
early part, and the pass below it raised that part again, so its late
registers ended 30 to 40 ps past the target (the scoreboard's FIFO entry
trees at 710 to 717 ps against a target of 678 ps in run 24). The run also
needed 307 delay buffers in place of 450. A first try that placed each chain
along the line from its driver to its load instead made the estimate worse
(110.6 ps) and was not kept.

3. Global route and detailed route
==================================

Global route had no overflow. The repair on placement estimates ended at
+12.5 ps (its target is 30 ps), and the global-route estimate of the worst
path read -38.5 ps at SS, ``drain_block[12]`` into ``u_part7``: the launch
register is clocked 805 ps late-derated, the path crosses the spine over
eight repeaters, and the partition's setup arc is 295.8 ps derated. The
hold passes after global route left no pin short (+7.6 ps at SS, +12.8 ps
at FF on estimates) with 2,990 hold buffers in all.

The detailed route took 1 h 16 min on 12 threads and ended with 0
violations, 527,682 um of wire and 479,913 vias. Extracted, the routed
layout met setup at SS to within 0.2 ps: 38 ps better than the global-route
estimate, as the flow's notes for this kit lead one to expect.

4. ECO, first try
=================

On the routed layout at SS, before any change::

    partition registers 633.4 to 695.9 ps, top registers 636.9 / 671.2 / 722.8 ps, window 607.9 to 721.4 ps
    clock core_clk: 9950 registers, mean 671.1 ps, 2 port registers beyond 38.0 ps
    registers outside their window: 24
    late: 4 chain cells removed
    early: 5 delay cells added
    predicted: top registers 635.9 / 670.7 / 717.1 ps, 13 outside their window (from 24)

No register clock pin was over 55 ps of slew at TT. The edits then read::

    start  setup -0.2 ps  hold -261.6 ps over SS TT FF
    setup repair: 0 cells added  setup 18.7 ps
    hold at FF  setup 67.2 ps  hold -7.9 ps  -> 18 delay cells, hold 8.2 ps
    hold at SS  setup 21.5 ps  hold -5.0 ps  -> 16 delay cells, hold 7.6 ps

(The hold figure over three corners is the mixed latency of the generated
axi clocks and is not used.) Its detailed route, from guides of an
incremental global route, ended with 0 violations in 1 h 14 min. Sign-off
of that layout ended SIGNOFF FAIL:

=================  ==================================================================
Check              Result
=================  ==================================================================
routing, lvs       17 of 45,084 nets open: the ECO's new two-pin nets (16 hold cells
                   and one delay cell) had no guide, and the router left them
parasitics         the same 17 nets without parasitics, at every corner
slack              setup +10.1 ps at SS (func, capture), +31.7 ps (shift); hold
                   +0.014 ps at FF (func, capture), -4.2 ps at FF in shift on 13
                   channel input paths into completion FIFO entries; the pending
                   row of setup at SS emptied
clocks             port registers within 31.7 ps of the mean, clock slew 35.2 ps at
                   TT; only the emptied pending rows of both fail
electrical, ir,    pass; ir 1.64% on VDD at 149.6 mW
drc, and the rest
=================  ==================================================================

Two causes: the incremental global router gives no guide to a new net that
lies within one routing cell, and the detailed router skips a net without a
guide without a message; and the five leaves delayed for the setup of the
paths they capture are the completion FIFO entries behind the channel
inputs, whose hold in shift the ECO's hold passes (func with scan_en free)
do not time.

5. ECO, second try
==================

Fixes: the route session runs a full global route after destroying the
wires and stops if any net with two pins or more has no guide (the check
finds none on the flow's own global route of this run); a register short on
the paths it captures is no longer delayed for them, and may not come
earlier. The second try stopped in its setup repair with a segmentation fault in
``GlobalRouter::addDirtyNet`` under a threshold swap, three times. Setting
placement estimates as the parasitic source before reading the extracted
parasitics, or clearing the guides, did not help; the ECO session now draws
a global route of its own before it reads the extracted parasitics
(commit ``494f72f``), and the route session draws all guides afresh after
the edits.

6. ECO, third try
=================

The third try made its edits: 4 chain cells out and no early delay cell,
with 7 registers outside their window predicted down to 1; setup repair to
+18.7 ps over SS, TT and FF on its own timing; hold at FF with 18 cells
(+8.2 ps) and at SS with 18 cells (+6.6 ps). The route session's full
global route had no overflow and its guide check passed. The detailed route
reported 1,406 violations after its first iteration, 1 h 20 min in, and was
still running when the machine was shut down; its layout and logs were lost
with the build folder. No sign-off ran on it.

The next result of this flow is the clean ``make signoff`` from synthesis
at commit ``494f72f``, recorded as run dcu_top_26.
