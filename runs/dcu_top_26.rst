=====================================================================
dcu_top run 26 and dcu_part run 14: make signoff from a clean clone
=====================================================================

1. Run
======

``make signoff THREADS=12`` on a fresh clone of commit ``494f72f`` with an
empty build folder, on a new machine (the build folder of run dcu_top_25
was lost with the old one). Started 11:47 UTC, ended 16:55 UTC (5 h 8 min),
exit status 1. The log excerpts below are from the make log and
``build/signoff_levels``.

2. Partition (run dcu_part_14)
==============================

The partition was rebuilt on 8 threads and repeats run dcu_part_13:
setup +19.2 ps, hold +9.8 ps, 20,000 cells synthesized, 3,679.5 um2 of
cells. ``signoff run signoff/dcu_part.toml -j 3``: SIGNOFF PASS, 30 passed;
not applicable: frozen, antenna, rebuilt, levels.

3. Top (run dcu_top_26)
=======================

Synthesis to global route took 20 min. The tree repeats run dcu_top_25
exactly (SS on placement estimates: insertion 665.1 / 689.9 / 733.9 ps,
skew 68.9 ps). The detailed route ended with 0 violations, and extracted
setup read -0.2 ps at SS, as in run 25.

The ECO (its third try, the code of commit ``494f72f``), from its logs::

    start  setup -0.2 ps  hold -261.6 ps over SS TT FF
    setup repair: 0 cells added  setup 18.7 ps  hold -261.6 ps
    registers outside their window: 7
    predicted: top registers 635.9 / 670.7 / 717.1 ps, 1 outside their window (from 7)
    hold at FF  setup 67.2 ps  hold -7.9 ps
    hold: 18 delay cells at register inputs, 0 pins still short  setup 67.2 ps  hold 8.2 ps
    hold at SS  setup 21.5 ps  hold -5.8 ps
    hold: 18 delay cells at register inputs, 0 pins still short  setup 21.5 ps  hold 6.6 ps

(The ECO's "hold" figure before its hold passes covers the axi clocks and
ports timed across corners together; its hold passes time one corner at a
time.) Its route (full global route, guide check passed, detailed route on
12 threads) took 1 h 11 min in the detailed router and ended with 0
violations and 486,747 vias.

Sign-off of the final layout, ``signoff run signoff/dcu_top.toml -j 12``::

    SIGNOFF FAIL dcu_top (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt
    fail setup/func/SS: -0.001906 ns, u_xbar.g_slice[2].u_slice.g_queue[5].u_queue.read_pointer[1] to ch2_req_addr[31]/D; 1 endpoint
    fail setup/capture/SS: the same path
    fail hold/func/FF: -0.003711 ns, request_id to response_id/D; 5 endpoints, 0.0137 ns in all
    fail hold/capture/FF: the same
    fail hold/shift/FF: -0.012005 ns, scan_in[133] to u_scoreboard.u_ack_fifo.read_pointer[0]/SI; 97 endpoints, 0.2952 ns in all
    fail hold/shift/TT: -0.002043 ns, the same path; 2 endpoints
    fail pending/port_skew/*/SS/core_clk: nothing fails under the pending row: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row: remove the row
    PASS lvs, parasitics, electrical, ir (149.6 mW), routing, drc and the rest

So the release's port register and clock slew misses are met, and the
routing of the ECO is clean in sign-off's lvs and routing checks (the 17
open nets of run dcu_top_25's first try are gone). The clocks check fails
only on the two pending rows, which are removed after this run.

4. Own checks
=============

``make checks``, ``make four-state`` and ``make shift-ir`` ran after
sign-off, from the same make::

    core_clk skew dcu_top SS 92.7 ps, TT 73.0 ps, FF 68.1 ps, limit 100.0 ps, PASS
    SLVT share: dcu_top 5.77%, with 8 dcu_part 7.71%, PASS
    hold buffers: dcu_top 2,990 cells, 253.3 um2, 3.58%, PASS
    flat timing: func SS setup -1.9 ps (1 endpoint), func FF hold -3.7 ps (7),
      shift SS setup +35.7 ps, shift FF hold -12.0 ps (126), capture as func: FAIL
    FOUR STATE PASS (both levels)
    shift IR own: dcu_top VDD 0.859%, VSS 0.655% at 1.25 times against 2.375%;
      both levels 1.014% and 0.789% against 3.0%; IR DROP FAIL because
      sign-off's shift run of the top ends in error on its SRAM power line,
      as on every run since release 1.0

The flat core_clk skew passes at every corner for the first time (release
1.0: 120.6 ps at SS).

5. Not done
===========

The three slack misses were not read on the routed layout in this session:
no path report beyond sign-off's worst path of each item, and no layout
picture was drawn. The shift hold miss has the same class as the first ECO
try's (-4.2 ps on 13 endpoints): the ECO's hold passes time func with
scan_en free, so a shift hold path that its edits or its reroute worsen is
not seen before sign-off. ``signoff run --record`` was not run, so
``runs/signoff.csv`` still holds the release's figures.
