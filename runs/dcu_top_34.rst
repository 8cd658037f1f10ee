=============================================================
dcu_top run 34: the top of the mended RTL, route, ECO, sign-off
=============================================================

1. Run
======

The top was built by ``make dcu_top-final dcu_top-chains TOP_THREADS=12``
at commit ``1996999`` from 22:38 UTC, on the partition views of run
dcu_part_18. Synthesis, floorplan, placement and the tree (to
``4_cts.odb``) were taken from the build folder, where make had built them
from the same inputs for the restarted run dcu_top_33 (commit
``370861f``); every stage from the tree's hold passes on was run again,
because the shift constraints changed (section 2). The partition's
``signoff run --release`` ran beside it at commit ``64677bd``.

2. Shift constraints
====================

Commit ``fc3203b`` had left ``scan_en`` free in the top's shift
constraints, so that the hold passes time the registers behind the FIFO
clock gates, and commit ``8373904`` gave it the scan inputs' budget. The
global route of the restarted run dcu_top_33 then read shift setup at
-2,344 ps at FF, on paths from ``scan_en`` to the scan enables of the
FIFO registers::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: ch0_req_addr[38]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk0)
     4000.0 4000.0   clock core_clk (rise edge)
      200.0 4693.8 v input external delay
        6.8 7694.1 v ch0_req_addr[38]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
     5000.0 5000.0   clock shift_clk0 (rise edge)
                     -2344.0   slack (VIOLATED)

The net runs through 40 placement buffers in series, which no stage
times, since func holds ``scan_en`` low and the flow's repair constraints
give it no budget. The ``scan_en`` network changes only inside the
capture controller's 8-cycle settle (Specification, section 4.3), so
commit ``1996999`` holds it at 1 again in the shift constraints, as
sign-off reads them, and each flow pass that repairs shift hold unsets
that case. Sign-off's shift mode then times what it timed on run
dcu_top_31, and the repair passes time the gated registers as well.

The tree-stage shift pass read hold 7.0 ps before its repair and 12.2 ps
after it, with 18 hold cells.

3. Top to the detailed route
============================

The figures of the stages are listed below, from the stage reports.

==============================  =============================================
Stage                           Figure
==============================  =============================================
Synthesis                       5,175 um2 of top cells (57.4% sequential)
Tree                            10,097 top registers
Tree, hold passes               3,502 hold cells, 4.31% of 7,136 um2;
                                guard setup +5.3 ps at SS
Global route                    0 overflow, 17.60% of the resources,
                                604,233 um; setup -39.8 ps after repair
Global route, hold passes       127 hold cells; ports pass hold -16.2 to
                                13.1 ps at FF, shift pass 15.0 ps at FF,
                                setup +12.0 ps at SS (guard)
==============================  =============================================

4. Detailed route
=================

The detailed route took 3 h 32 min on 12 threads (22:58 to 02:31 UTC) and
ended with no violation and no antenna violation, 520,369 um of wire and
483,281 vias. The router's count after each pass is listed below.

=========================  ==========  ==============
Pass                       Violations  Time
=========================  ==========  ==============
0                          18,219      44 min
1                          2,166       1 h 15 min
2                          1,286       56 min
3                          75          26 min
4 to 6 (guide tiles)       43, 39, 39  4 min in all
7 (stubborn tiles)         0           7 min
=========================  ==========  ==============

The passes ran at about twice the times of run dcu_top_31 (1 h 23 min in
all) on this machine of 15 cores at 2.0 GHz.

5. ECO
======

The ECO's extraction and edits ran on the routed layout (02:31 to 02:45
UTC). The clock stage removed 3 chain cells, predicting 9 top registers
outside their window where 11 were, and the edits added a buffer on each
of two clock leaf nets with pins over 55 ps of slew. The stage report
(``eco.txt``) gives::

    start  setup -9.6 ps  hold -262.9 ps over SS TT FF
    setup repair: 0 cells added  setup 15.0 ps  hold -262.9 ps
    hold at FF in func  setup 60.0 ps  hold -8.2 ps
    hold: 71 delay cells at register inputs, 0 pins still short  setup 60.0 ps  hold 5.8 ps
    hold at FF in shift  setup 66.0 ps  hold 8.3 ps
    hold at SS in func  setup 15.4 ps  hold 10.2 ps
    hold at TT in shift  setup 128.7 ps  hold 16.6 ps

(The three-corner session reads hold with every corner loaded, which mixes
the generated clocks' latencies; the hold passes time one corner each.)

The ECO's route of commit ``64677bd`` keeps every wire except those of the
changed nets. It took 144 nets, of which 71 had wires, and its global route
took a few seconds with no overflow. A first attempt was stopped at 60% of
the detailed route's first pass so that the sign-off run had the cores. It
ran again in full from the edited database at commit ``6ded57a`` (05:07 to
07:39 UTC, 12 threads), and the router's counts after each pass were these:

=========================  ==========  ==========================================
Pass                       Violations  Time, markers
=========================  ==========  ==========================================
0                          3,186       1 h 10 min; metal spacing 1,044 on M1 and
                                       1,425 on M2, 118 M2 and 122 M4 shorts
1                          2,451       1 h 08 min; metal spacing 1,042 on M1 and
                                       1,396 on M2
2                          stopped     DRT-1231 after 7 min
=========================  ==========  ==========================================

The first pass counted markers all over the die (601 at 20%, 1,835 at 60%),
where the ECO moved 84 cells by 1.3 um at most, and the second pass cleared
almost none of those on M1 and M2. The third pass stopped with::

    [ERROR DRT-1231] Pin u_xbar.g_slice\[2\].u_slice.g_queue\[1\].u_queue.entries\[67\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_xbar.g_slice\[1\].u_slice.g_completion\[5\].u_fifo.entries\[31\]$_DFF_P_/D does not have access point

Neither register is on a changed net, and the nearest ECO cells are 53 um
and 10.9 um away. The router's own checker, run afterwards over the whole
die on the stored layouts (``drt::check_drc -box`` in a session that reads
the database and the routing layers, 3 threads, about 14 min each), finds
markers in both:

=======================  =======  ============================================
Database                 Markers  Kinds
=======================  =======  ============================================
``5_route`` (routed)     640      EOL keep-out 431, metal spacing 118, corner
                                  spacing 40, end of line 38, min width 13;
                                  365 on M2, 206 on M3
``5_3_eco_edit``         976      the same kinds, and 127 shorts and 81 min
                                  area, mostly on nets that the ECO changed
=======================  =======  ============================================

The detailed route that wrote ``5_route`` ended with none, and sign-off's
DRC of that layout passes, so the router reads back from the database
shapes that it did not count when it wrote them. Kept wires carry these
markers into an incremental route, whose passes then try to mend them all
over the die. Which stored shapes differ was not traced. The stored guides of nine sampled untouched nets begin with the same
shapes in the edited database as in the route's, and no more were compared. Commit
``a8abaed`` keeps the global route of the changed nets among the kept
wires, then destroys every other wire, and the detailed router starts from
the guides alone, as the first route did. That route started at 07:49 UTC
on 15 threads, beside a CI run for most of its first pass. The global route
of the 144 changed nets ended as before, 45,945 more wires were destroyed,
and the first pass ended with 18,270 markers after 58 min, against 18,219
in the first route of the same guides. The route was stopped at 08:53 in
its second pass, since at the first route's pace (section 4) it could not
end before the session stopped. It ran again in full in the next session
(section 8).

6. Sign-off of the route's layout
=================================

The routed layout before its ECO was finished in a folder of its own
(``TOP_FINISH_IN=5_route``) and signed off with the project's
configuration::

    signoff run signoff/dcu_top.toml -D top_out=build/dcu_top_route -j 6 --out build/signoff/dcu_top_34_route

It took 1 h 28 min beside the ECO and ended::

    SIGNOFF FAIL dcu_top (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt
    setup_slack_ns=-0.013572 hold_slack_ns=-0.008217 cell_area_um2=7190.4 power_mw=150.25 excepted_endpoints=254

The failed items are listed below.

================================  ===================================================================
Item                              Finding
================================  ===================================================================
setup/func/SS, setup/capture/SS   -13.6 ps, 4 endpoints, ``u_xbar.g_slice[3].u_slice.tail_valid``
                                  to ``ch3_req_addr[38]``
setup/shift/SS                    -9.6 ps, 1 endpoint, ``drain_block[0]`` to ``u_part3/drain_block[0]``
hold/func/FF, hold/capture/FF     -8.2 ps, 9 endpoints, ``u_part5/xbar_req_addr[24]`` to a request
                                  queue entry of slice 0 (-0.2 ps at TT on the same path)
clocks slew/func/TT (shift,        96.0 ps against 60 ps at ``u_tap.mbist_ctrl[6]``, 19 of 10,182 clock
capture)                          pins; net ``_10414_``, the inverted TCK of the falling-edge TAP
                                  registers, has no tree buffer
electrical, pending row           no slew miss is left under the ``tb/pending`` row of run
                                  dcu_top_31, so the row was removed
record excepted_endpoints         254 against the 250 recorded in ``runs/signoff.csv`` for run
                                  dcu_top_31 (within 0.02 allowed); the record is written from the
                                  final layout's sign-off
================================  ===================================================================

DRC, LVS, IR drop, routing, gate-level simulation (22 of 22) and mutants
pass. Shift hold passes at every corner, so the shift hold repair now reaches
every path that sign-off times in shift. The setup and hold misses are
those that the ECO's edits address (section 5). The clock slew miss is new
with the falling-edge TAP registers of commit ``e2a464d``: the tree stage
builds no tree below the TCK inverter. The ECO's slew step found the same
net (13 pins over 55 ps) and put a buffer on it, and sign-off of the final
layout reads clock pin slew at 50.2 ps (section 10); the tree stage itself
should buffer that net.

7. Partition release run
========================

``signoff run signoff/dcu_part.toml --release -j 3`` on run dcu_part_18's
layout, at commit ``64677bd`` beside the top's detailed route, took 1 h
(23:49 to 00:49 UTC)::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    setup_slack_ns=0.020177 hold_slack_ns=0.007004 die_area_um2=8362.9 cell_area_um2=3619.2

The same run at commit ``f5d133b`` (the bench's checks of review rows V1,
V3 and V4) and at commit ``932463e`` (the capture rounds of commit
``8b7260c``; 11:16 to 12:29 UTC, ``-j 3`` beside the ECO route) ended the
same way, with gate-level simulation 22 of 22 and mutants 29 of 30 and 20
of 20. At commit ``932463e`` sign-off's gate-level simulation of this
run's routed netlist before the ECO (``--only gatesim -D
top_out=build/dcu_top_route``) passed 22 of 22 with the same bench.

8. ECO route from the guides
============================

``make dcu_top-final dcu_top-chains TOP_THREADS=15`` started at commit
``932463e`` at 11:12 UTC from the ECO's edited database, with nothing else
on the machine for most of the route. The ECO route (commit ``a8abaed``)
took 144 nets again, destroyed 71 of their wires and then 45,945 more, and
its detailed route took 3 h 27 min on 15 threads and ended with no
violation and no antenna violation, 520,245 um of wire and 483,955 vias.

=========================  ==========  ==============
Pass                       Violations  Time
=========================  ==========  ==============
0                          18,270      56 min
1                          2,060       1 h 06 min
2                          1,220       42 min
3                          91          24 min
4 to 6 (guide tiles)       44, 40, 40  13 min in all
7 (stubborn tiles)         0           6 min
=========================  ==========  ==============

The ECO route's marker report (``route_drc_eco.rpt``) is empty, so stage
5.6 wrote a database identical in every byte to the clock flavour stage's,
and commit ``aae4945`` takes that stage out of the build.

9. Threshold and clock flavour stages, final layout
===================================================

From 14:43 to 15:07 UTC. The threshold stage swapped one cell
(``_53432_`` to ``AO221x1_ASAP7_75t_L``, for hold at FF in func, 3.8 to
6.7 ps); the clock flavour stage found no hold end under 3 ps, no setup
end under 5 ps and a flat core_clk spread of 81.1 ps, and swapped nothing.
Its reports on the final database (``eco_path.txt``)::

    report on 5_5_path at SS in func     setup 15.2 ps  hold 10.6 ps
    report on 5_5_path at SS in shift    setup 15.2 ps  hold 23.6 ps
    report on 5_5_path at FF in func     setup 196.1 ps  hold 6.7 ps
    report on 5_5_path at FF in shift    setup 191.2 ps  hold 7.0 ps
    report on 5_5_path at TT in func     setup 134.8 ps  hold 11.2 ps

The chain check passed (37 chains of 268 to 276 flops, 10,038 scan flops)
and the scan shift simulation of the final netlist compared 10,038 flops
after the fill with none wrong (``SCAN SHIFT PASS``).

10. Sign-off of the final layout
================================

::

    signoff run signoff/dcu_top.toml -j 12 --out build/signoff/dcu_top_34

at commit ``e395125`` (15:07 to 16:00 UTC, beside the own checks and a CI
run) ended::

    SIGNOFF FAIL dcu_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
    setup_slack_ns=0.015168 hold_slack_ns=0.006663 cell_area_um2=7194.8 power_mw=150.25 excepted_endpoints=254

The record check compared the figures with those recorded for run
dcu_top_31 (254 excepted endpoints against 250); commit ``f82ba76`` writes
the top's rows of ``runs/signoff.csv`` from this run. Every other check
passed:

================================  ===================================================================
Item                              Figure
================================  ===================================================================
setup, SS, every mode             +15.2 ps, ``drain_block[5]`` to ``u_part3/drain_block[5]``
hold, FF, func and capture        +6.7 ps, ``ch0_cpl_tag[2]`` to a completion FIFO entry of slice 0
hold, FF, shift                   +7.0 ps, ``u_part1/xbar_req_addr[11]`` to a request queue entry
clock pin slew, TT                50.2 ps against 60 ps, 0 of 10,182 pins over (the TCK inverter's
                                  net is buffered by the ECO)
core_clk port registers, SS       46.9 ps from the mean against 50 ps, 0 of 1,600 over
data pin slew, SS                 0 pins over their limits; worst against its limit
                                  ``u_part5/cfg_wdata[8]`` 0.108 ns of 0.12 ns
IR drop, traffic                  VDD 1.64% at u_part7, VSS 1.50% at u_part5 (limit 1.9%), 150.3 mW
gate-level simulation             22 of 22, with the bench of commit ``932463e``
coverage, mutants                 100% lines and branches; 29 of 30 and 20 of 20
DRC, LVS, routing                 pass; 0 opens and 0 shorts over 46,109 signal nets
================================  ===================================================================

11. Own checks
==============

On run dcu_part_18's layout and this run's final layout, with sign-off's
parasitics of run dcu_top_34 (``make checks`` targets one by one with
``CHECK_OUT=build/checks_34``, and ``make four-state`` and
``make shift-ir-own`` with ``POWER_OUT=build/power_35``):

================================  ===================================================================
Check                             Figure
================================  ===================================================================
SLVT share                        partition 9.92%, top 6.74%, with the partitions 9.33% (limit 32%)
hold-buffer share                 partition 7.59% (3,769 cells), top 4.46% (3,699 cells, 320.8 um2:
                                  3,502 of the tree stage, 127 of global route, 71 of the ECO; the
                                  global route stage's repair removed one, ``hold13590``)
core_clk skew, flat               top 81.1 / 64.6 / 60.7 ps at SS / TT / FF; partition alone
                                  35.8 / 27.4 / 22.8 ps (limit 100 ps)
flat timing                       setup at SS +16.9 ps in func and capture (at the
                                  partition boundary), +15.3 ps in shift; hold at FF +7.6 ps in func
                                  and capture, +8.0 ps in shift: PASS
four-state reset                  partition 10 of 10 control outputs over 3,132 cycles, top 36 of
                                  36 over 1,122 cycles, on both synthesis netlists
shift IR drop at 1.25 times,      partition VDD 0.136%, VSS 0.142%; top VDD 0.852%, VSS 0.821%;
own analysis                      both levels 0.988% and 0.964% against 3%
================================  ===================================================================

The hold-buffer check first stopped on this run: its tolerance of 0.1 um2
between the buffers a stage adds by name and its report did not allow for
the tree stage's total, which adds the rounded areas of its passes
(307.94 um2 by name, 307.8 reported). Commit ``6634d11`` allows 0.05 um2
per report line and 0.15 um2 more, keeps the count exact, and adds a bad
input (a report 0.3 um2 off) that stops the check.

12. Release run
===============

::

    signoff run signoff/dcu_top.toml --release -j 13 --out build/signoff/dcu_top_34_release

at commit ``f82ba76`` (16:01 to 16:58 UTC, beside a CI run) ended::

    SIGNOFF PASS dcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

with the same figures as section 10 and the record check passing (31 of
31 items).

13. Not run
===========

Sign-off's shift-mode power and IR runs of both levels (``make
shift-ir-part``, ``make shift-ir-top``) and ``make dcu_top-views`` were not
run on this layout. ``make gatesim-both`` (the bench's mbist, tap and
mbist_sram runs on both final netlists together) was not run either.
