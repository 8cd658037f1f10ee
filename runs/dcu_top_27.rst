=====================================================================
dcu_top run 27 and dcu_part run 15: rebuild on a new machine, ECO fix
=====================================================================

1. Run
======

The machine was replaced again, and the build folder of run dcu_top_26 was
lost with the old one. On the new machine, from commit ``39da492`` with an
empty build folder:

- ``make dcu_part-views dcu_part-scan-shift PART_THREADS=8``, then
  ``signoff run signoff/dcu_part.toml -j 3`` beside
  ``make dcu_top-route TOP_THREADS=12``. Started 18:03 UTC.
- ``make shift-ir-part`` on the partition's final layout, beside the top's
  flow.

The commit ``e17edd8`` (the ECO's timing, below) changes no stage before the
ECO, so the top's route belongs to it as well.

2. Partition (run dcu_part_15)
==============================

The partition took 1 h 32 min to its views on 8 threads (its detailed route
alone about 75 minutes), and repeats runs dcu_part_13 and dcu_part_14.
Sign-off::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    setup_slack_ns=0.019156 hold_slack_ns=0.009815 cell_area_um2=3679.5 power_mw=17.408

The partition's shift run (``make shift-ir-part``, ``--only power,ir``)::

    SIGNOFF PARTIAL dcu_part-shift: 2 passed
    power_mw=6.4385, drop VDD 0.117%, VSS 0.098% at workload power (0.5% share)

3. Top (run dcu_top_27)
=======================

Synthesis to global route took from about 19:35 to 20:13 UTC. The detailed route
started at 20:13 and had 17,798, 2,011 and 1,310 violations after its
first three iterations at 22:27; it was still running at 22:35, well over
the 65 minutes it took on the machine of run dcu_top_26 (the partition's
sign-off and the CI run shared the cores for part of it). The ECO, its
route and the top's sign-off were not reached in this session.

4. The ECO's timing (commit e17edd8)
====================================

Run dcu_top_26 missed hold at FF by 3.7 ps from request_id (axi_clk) to
response_id (core_clk) where the ECO's FF hold pass had read +8.2 ps or
better, and hold in shift by 12.0 ps from scan_in to the chain heads,
which no ECO pass timed. Three changes, read from the scripts, not yet
shown on a routed top:

- The clock trims take chain cells out and put delay cells in, which
  changes the pins of the nets concerned. The ECO's sessions read the
  routed parasitics of the layout before the trims, in which such a net
  either has no parasitics or a network that does not reach its new loads,
  and the timer takes those loads as having no wire. Now
  ``flow/dcu_top/eco_spef.tcl`` writes placement estimates of the edited
  layout (the clock wire model on M5) and ``scripts/spef_merge.py`` gives
  each net whose pins changed, and each new net, its estimate, keeping the
  routed parasitics of every other net. It runs before the setup session
  and before each hold pass.
- The port budgets hang on the register nearest the mean clock arrival,
  which the constraints choose when they are read. The ECO's sessions read
  them before the parasitics; now after, as sign-off does on its own
  extraction.
- Hold passes in shift at FF and TT, with the shift constraints, after
  those in func at FF and SS.

The merge was tried on the partition's final layout: the estimate of the
unchanged layout matched the routed file's pins on all 24,459 nets; after
one buffer was put into a net, the merge estimated that net and the new
one and kept the other 24,458 as routed, and OpenROAD read the result
(0.06 fF of wire on the new net, as estimated). Given a file whose only
line is a D_NET header without a value, it stops with an error.

5. Other
========

Sign-off's shift power run of the top with the SRAM power line left out
was tried on the placed top: it ended in an error, since extraction needs
a routed layout. It was not repeated on a routed top.

CI (``bash .ci/run``) on a clean clone with an empty HOME: see the closing lines
of this record.

6. Not done
===========

The ECO with the changes above, its route, the top's sign-off, the own
checks and the layout picture. The three slack misses of run dcu_top_26
stay in ``tb/pending``.
