=========================================================
Release 1.0: runs dcu_part_13 and dcu_top_22
=========================================================

1. Build
========

Release 1.0 was built by one ``make signoff THREADS=12`` in a clean clone of
commit ``21085b6``, with an empty build folder, from 22:39 to 02:02 UTC
(3 h 23 min). The target ended with exit status 2, because flat core_clk
skew, flat timing and the shift IR target failed. The
partition is built on 8 threads, the count of its signed-off run
dcu_part_12, and the top on 12. The partition's layout is run dcu_part_13
and the top's run dcu_top_22.

The stages took the times below, read from the logs of the build.

==============================================  ==========  =============
Stage                                           Start       Wall time
==============================================  ==========  =============
partition, synthesis to views and scan shift    22:39       38 min
partition sign-off, beside the top flow         23:17       37 min
top synthesis to placement                      23:18       5 min
top tree, restitch and hold passes              23:23       9 min
top global route and its hold passes            23:32       7 min
top detailed route (12 threads)                 23:39       1 h 16 min
top finish, chain check and scan shift          00:56       2 min
top sign-off (12 jobs)                          00:58       21 min
own checks, four-state reset, shift IR          01:19       43 min
==============================================  ==========  =============

2. Partition
============

Run dcu_part_13 repeats run dcu_part_12 exactly: the tree report reads the
same SRAM clock arrivals (251.0 and 255.3 ps at SS), and sign-off reads the
same slack (setup +19.2 ps at SS, hold +9.8 ps at FF), 24,561 placed cells
and 3,679.5 um2 of cell area. Its views now carry setup and hold tables at 0
and 120 ps of input transition, and its GDS is written by the stream script
that fails on its own checks.

::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/dcu_part.toml --release`` on the same layout also
ended SIGNOFF PASS, 30 passed.

3. Top
======

Run dcu_top_22 is the first top built from synthesis with the partition's
tabled views and the fanout bar of 64. Placement met setup by 28.8 ps on
estimates. The tree figures at SS on placement estimates::

    registers beyond 40 um of their leaf buffer: 26, each with a buffer beside it
    early leaves: 71 delay buffers
    tree balanced  SS  top registers 10094  insertion 674.4 / 697.7 / 760.6 ps  skew 86.1 ps
    tree balanced  SS  partition pins 492.3 to 498.9 ps, partition registers at 688.2 to 694.7 ps

The hold passes added 2,717 cells after the tree and 282 after global route
(3.50% and 0.25% of the cell area). Global route had no overflow. Detailed
routing took 1 h 16 min on 12 threads and ended with no violation, 530,364
um of wire and 482,442 vias.

``signoff run signoff/dcu_top.toml`` ended SIGNOFF FAIL, 28 checks passed::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row dcu_top:electrical:slew/*: remove the row
    FAIL  slack        50 of 54 items passed
            fail setup/func/SS: -0.00538 ns (at least 0), drain_block[9]$_DFFE_PP_/QN to u_part7/drain_block[9]; 2 of 21980 endpoints miss
            fail hold/func/FF: -0.000499 ns (at least 0), scan_in[128] to u_axi_slave.rdata_q[21]$_DFFE_PP_/SI; 1 of 21951 endpoints miss
    FAIL  clocks       37 of 42 items passed
            fail port_skew/func/SS/core_clk: 0.054585 ns (at most 0.05), part_credit[22]$_SDFF_PN0_/CLK at 0.7352, mean 0.6806
            fail slew/func/TT: 87.47 ps (at most 60), mbist_start[6]$_DFF_P_/CLK; 1 of 10179 pins over
    SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: slack, clocks, electrical

The same items fail in capture mode, and the clock slew item in shift mode.
The electrical item fails only because the data slew misses of run
dcu_top_21 are gone: the fanout bar of 64 cleared them, and no data pin is
over 0.32 ns (worst 0.3154 ns at SS). ``signoff run signoff/dcu_top.toml
--release`` on the same layout, run beside the own checks, ended SIGNOFF
FAIL with the same 28 checks passed and the same items failed.

4. Own checks
=============

``make checks``, ``make four-state`` and ``make shift-ir`` ran on the final
netlists of both sign-off runs.

==============================  ===========================================
Check                           Result
==============================  ===========================================
SLVT share                      partition 8.14%, top 5.48%, both levels 7.66% of 240,326 cells, pass
Hold-buffer area                partition 7.12%, top 3.72% (2,999 cells, 263.1 um2), pass
Flat core_clk skew              120.6 ps at SS (fail), 89.6 ps at TT, 73.7 ps at FF
Flat timing, func and capture   setup -34.6 ps at SS on 2 endpoints (fail), hold +0.5 ps at FF
Flat timing, shift              setup -18.0 ps at SS on 1 endpoint (fail), hold +4.2 ps at FF
Four-state reset                10 of 10 partition and 36 of 36 top control outputs known after reset, pass
Shift IR                        own analysis at 1.25 times: partition 0.154% and 0.132%, top 0.914% and 0.878%, both levels 1.068% and 1.011%, pass; the sign-off source of the top ended in an error (section 7)
Chains                          37 top chains of 268 to 276 flops (97.1%), pass
Scan shift simulation           10,038 flops, 0 wrong, pass
==============================  ===========================================

5. Diagnosis
============

Every miss of the top comes from the clock tree or from the partition's
view, and none from the data paths that the top's repair sees.

- The delay chains of the balance are legalized up to 45 um from where they
  are inserted, in the crowded rows around the keep-out. The chain of
  ``mbist_start[6]`` runs from (113.0, 132.3) to (129.5, 148.8) and back,
  and its last buffer, a BUFx4, drives 45 um of wire to the register: 87.5
  ps of slew at TT and the latest sink at SS. The reach buffers of 40 um
  are placed before the balance adds the chains, so they miss this case.
- The branch of the configuration bus clock gate runs from the gate at
  x = 207 um east to x = 288 um and back west to the registers at x = 92
  to 161 um over five wire repeaters. Its registers (the scoreboard's
  result registers, the sequencer state and the map write strobes) are
  clocked 15 to 30 ps after the bulk once routed, so the launch of
  ``drain_block[9]`` is 36 ps after the mean and the flat skew reaches
  120.6 ps at SS.
- The port register ``part_credit[22]`` took two delay buffers at its leaf
  on estimates and lies 54.6 ps after the mean once routed.
- ``write_timing_model`` leaves out the 5% derates that the partition's
  constraints set. Timed alone from ``drain_block[9]`` with an ideal clock
  port, the partition gives a setup arc of 273.4 ps at nominal delays and
  305.7 ps derated. The view holds 273.4 ps, and flat timing reads 305.6 ps,
  so the view reads the path into ``u_part7/drain_busy`` 29 ps better than
  the flat netlist (-5.4 against -34.6 ps). Each arc of the views must take
  the difference that the derates make on its paths.
- The hold miss at ``u_axi_slave.rdata_q[21]/SI`` (-0.5 ps at FF) is a port
  path whose pin still read 12 ps short of the 15 ps margin after its one
  HB4xp67 on estimates; the ports pass gives each pin one cell only.

None of these was fixed in this release. The fixes need a new tree and a
new route of the top, and the view derate a new partition view and so a
top from synthesis.

6. Hand-off
===========

``make dcu_part-views`` ran inside ``make signoff`` and ``make
dcu_top-views`` after it, in 7 min on 2 threads. Every view was read back
and passed::

    PASS  LEF build/dcu_top/views/dcu_top.lef: 1480 signal pins, 401.1 x 257.3 um
    PASS  Liberty build/dcu_top/views/dcu_top_SS.lib: 1480 pins, 2185 arc sets
    chain_definitions: 165 chains of 268 to 276 flops, 44910 flops, groups group0 45, group1 40, group2 40, group3 40
    PASS  instances: 43846 netlist instances of 151 cells, 0 cells with another count
    PASS  read on build/dcu_top/views/dcu_top.v: 0 warnings
    PASS  LEF build/dcu_part/views/dcu_part.lef: 318 signal pins, 91.4 x 91.5 um
    PASS  instances: 24563 netlist instances of 144 cells, 0 cells with another count

The three SDC files of each level stand alone and read with no warning.
``make ir-maps`` then wrote the IR maps of both workloads into both views
folders (run record ``ir_maps``), and ``make gatesim-both`` passed the
mbist, tap and mbist_sram runs from four starts each on both final netlists
together (run record "Memory BIST and TAP on the final netlists", section
6). The layout picture ``dcu_top_22_final.png`` was drawn from the routed
database with ``scripts/top_picture.py``.

7. Not run or unchecked
=======================

- The top's sign-off shift IR source (``signoff run
  signoff/dcu_top_shift.toml --only power,ir``) ended in an error, because
  that configuration gives the SRAMs a shift power although the top's
  layout holds them only inside the partitions. The own analysis stands in,
  as before, and ``make shift-ir`` therefore failed.
- ``make dcu_top-views-test`` and ``make ir-maps-test`` ran on this build
  after the release records and passed: each bad input failed its check.
  The other bad-input targets were not run on it.
- The timing ECO was not run: it is not on the path to the final layout
  (review row C6).
- None of the misses of section 5 was fixed or tried on a routed top.
