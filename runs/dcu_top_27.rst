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
first three iterations and ended at 22:41 with 0 violations and no
antenna violation: 2 h 28 min, against about 65 minutes on the machine of
run dcu_top_26 (the partition's sign-off and a CI run shared the cores for
part of it). The ECO started at 22:42; its route, the top's sign-off and
the own checks were not reached in this session.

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

5. The ECO's edit sessions on run dcu_top_27's routed layout
=============================================================

``make dcu_top-eco TOP_THREADS=12`` from 22:42; the edit sessions ended at
22:53 and the route session was still running at the stop. From the make
log and the ECO's report::

    partition registers 636.1 to 695.4 ps, top registers 641.3 / 674.4 / 716.7 ps, window 607.4 to 724.1 ps
    registers outside their window: 5
    late: 2 chain cells removed; early: 0 delay cells added
    predicted: 1 outside their window (from 5)
    spef_merge: 44994 nets routed, 2 with changed pins and 0 new nets estimated,
      2 routed nets not in the estimate (kept as routed)
    start  setup -14.8 ps  hold -261.7 ps over SS TT FF
    setup repair: setup 15.5 ps
    hold at FF in func   setup 70.2 ps  hold -6.5 ps -> 99 delay cells, 0 pins still short, hold -1.5 ps
    hold at FF in shift  setup 61.5 ps  hold 3.0 ps  -> 168 delay cells, 0 pins still short, hold 8.0 ps
    hold at SS in func   setup 14.3 ps  hold 12.0 ps -> no cell
    hold at TT in shift  setup 170.3 ps hold 19.1 ps -> no cell

The two nets the merge reports as changed are the nets ahead of the two
removed chain cells, which now drive their registers; the two not
estimated are the removed cells' output nets. Where run dcu_top_26's ECO
started at -0.2 ps of setup, this one starts at -14.8 ps: its port budgets
now hang on the register that the routed parasitics put nearest the mean.
The FF pass in func with scan_en free ends at -1.5 ps although no pin is
left short; its figure counts paths that its list skips (ports), and was
not read further.

After the passes, the edited layout timed at FF with sign-off's own
constraints (the same merged parasitics, ``report_checks``) reads worst
hold +1.5 ps in func, on four channel completion FIFO inputs of slice 0
(``g_completion[1].u_fifo.entries[30]`` and three more), and +8.0 ps in
shift. These are the ECO's predictions, on estimates for 487 nets (220 changed, 267 new) and on
the route that its route session replaces; sign-off has not judged them.

6. Other
========

Sign-off's shift power run of the top with the SRAM power line left out
was tried on the placed top: it ended in an error, since extraction needs
a routed layout. It was not repeated on a routed top.

CI (``bash .ci/run``) on a clean clone of commit ``3f8cf2b`` with an empty
HOME: ``ci: 9 passed, 0 failed`` in 19 min 9 s, beside the top's route and
ECO.

7. Not done
===========

The ECO's route, the top's sign-off, the own checks and the layout picture
of the ECO with the changes above. The routed layout before the ECO
(``5_route.odb``) is kept in the build folder, so the next session can
start at the ECO if the folder survives. The three slack misses of run dcu_top_26
stay in ``tb/pending``.
