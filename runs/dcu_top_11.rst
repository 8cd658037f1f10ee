===========================================================
dcu_top run 11: capture timing with a 2 ns AXI clock, CI
===========================================================

1. Capture timing
=================

Run 10 failed setup in capture at 54 endpoints, every one an ``s_axi_*``
port or ``fm_irq``, because the AXI gate passed two consecutive
``core_clk`` pulses and ``axi_clk`` ran at 1.0 ns against a 900 ps port
budget. The capture controller now pulses the AXI gate two core cycles
apart, so ``dcu_top_capture.sdc`` defines ``axi_clk`` on the gate output
with ``-edges {1 2 5}``, as in func. The netlist was already built from the
changed RTL, so the placed database of run 10 was timed again in all three
modes and was not placed again. The clocks in capture now read::

    core_clk               1000.00        0.00    500.00
    axi_clk                2000.00        0.00    500.00 (generated)
    axi_clk_out            2000.00        0.00    500.00 (generated)

The worst AXI4-Lite port of run 10 now meets with most of its cycle left::

    s_axi_wready (output)                1070.00  145.25  924.75 (MET)

Timing at SS, with placement parasitics and ideal clocks, is listed below
before and after the change.

=======  ===================  ===================  ==========  ==========
Mode     Setup WNS (run 10)   Setup TNS (run 10)   Setup WNS   Setup TNS
=======  ===================  ===================  ==========  ==========
func     +79.5 ps             0                    +79.5 ps    0
shift    +97.2 ps             0                    +97.2 ps    0
capture  -75.2 ps             -3,265.8 ps          +79.5 ps    0
=======  ===================  ===================  ==========  ==========

Hold is +5.3 ps in every mode, as before. Capture now has the same worst
setup slack as func, and no endpoint of any mode fails setup or hold.

2. Flow changes
===============

Every stage of the top now reruns on content. Each stage writes one stamp
under ``hash/`` that holds the SHA-256 of each input file and the value of
each setting it reads, and the stamp is rewritten only when that text
changes. The inputs include the RTL file list, the partition LEF and slow
Liberty view, and the settings of ``config.mk``. The partition abstract is
hashed as it stands and is never rebuilt by the top flow.

``make dcu_top-ci`` empties its folder and runs synthesis, the floorplan
with its power grid and bumps, the early sign-off on the floorplan, the
floorplan check and the check's own test. It takes the partition abstract
when the build folder holds one and the estimated views otherwise. The
step times from an empty build folder (estimated views, 4 threads) are
listed below. The early sign-off took 4 min 10 s in the first try on a
busier machine, which still leaves the target well inside 15 minutes.

=====================================  ==========
Step                                   Time
=====================================  ==========
Synthesis                              36 s
Floorplan, power grid and bumps        2 min 4 s
Early sign-off on the floorplan        1 min 54 s
Floorplan check                        2 s
Check test, three bad cases            10 s
Whole target                           4 min 46 s
=====================================  ==========

The early sign-off on the estimated floorplan ends as required::

    PASS  placement    1 of 1 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 109 s
    PASS  constrained  26 of 26 items passed, 110 s
    PASS  sdc          30 of 30 items passed, 112 s
    SIGNOFF PARTIAL dcu_top (not signed off): 5 passed; not run: ...

3. Floorplan check
==================

``scripts/top_check_floorplan.py`` holds the database and the flow settings
to the floorplan targets: a 40 x 40 um keep-out with its centre a third of
the way from the west edge and in the middle of the spine, a hard blockage
and an obstruction on every routing and cut layer, and no cell, row,
signal wire, supply shape, pin or bump pad overlapping it. The partitions
must form two rows, the south row mirrored (MX), with channels of at most
12 um. Host 0 to 3 pins must be on the north edge, host 4 to 7 on the
south edge, channel ports on the east edge and every other port on the
west edge. Signals must stay at or below M7 and supply at or below M9,
as the locked limits state. The floorplan of this run passes all 19
items. The bad cases of ``make dcu_top-check-test`` each fail on their own
item alone, as listed below.

=================  =============================================  =====================
Case               Change                                         Failing item
=================  =============================================  =====================
cell_in_keepout    one tap cell moved to the keep-out centre      keep-out cells
host_pin_west      ``host1_req_valid`` moved to the west edge     pin sides
route_m8           ``TOP_ROUTE_LAYERS=M2-M8``                     signal layers
=================  =============================================  =====================

A wire drawn across the keep-out on M3 and on M8 in a scratch copy was
also caught (keep-out signal wires, and signal wires for M8), but that case
is not kept, because the top is not routed yet.

4. Bump sources
===============

The sign-off configuration cannot include a file from the build folder,
because the configuration must be read on a clean checkout. The
``[power]`` sources therefore stay in ``signoff/dcu_top.toml``, and
``make dcu_top-bump-sources`` rewrites them from the floorplan's bump
report. ``make dcu_top`` stops at ``dcu_top-bump-check`` while the two
differ, so the file must be regenerated and committed after every floorplan
change that moves a bump. The current list equals the report of this run
(114 VDD and 120 VSS feed points). CI does not hold the list to its own
floorplan, because CI may use the estimated views and a wider outline.

5. Not checked
==============

The stamped flow was run from an empty folder only through the floorplan.
Placement, placed timing, congestion and the picture were not rerun under
it, so those stages of the new make file are untested. A second pass over
the CI folder ran no tool, a changed file date ran none either, and a
changed ``TOP_BUMP_PAD`` reran the bump stage alone. The CI runs were made
on a working tree whose package had ``OT_DEPTH`` at 96, while the timing
of section 1 is on the netlist with 64. Global route was
not rerun, since the placement is that of run 10. Hold was judged with
ideal clocks at SS only, and IR drop was not analysed.
