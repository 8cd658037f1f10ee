=====================================================================
dcu_top run 31 and dcu_part run 16: the top from synthesis on new views
=====================================================================

1. Run
======

The machine was replaced, and the build folder of runs dcu_top_29 and
dcu_top_30 was lost with the old one. On the new machine (15 cores, 47 GB),
from commit ``bb37d05`` with an empty build folder:

- ``make dcu_part-views dcu_part-scan-shift PART_THREADS=8`` from 19:27 UTC,
  then ``signoff run signoff/dcu_part.toml -j 3`` beside
  ``make dcu_top-final dcu_top-chains TOP_THREADS=12`` from 20:16 UTC.
- At the detailed route the make was restarted on commit ``032a52a``, whose
  ECO and swap stages have targets of their own for their extractions and
  edits, so that a stopped stage starts again after its last finished step
  (the route itself ran on in the meantime and was kept).
- At the ECO's route the make was stopped and started again on commit
  ``4ec493b``, whose ECO route takes the flow's own guides (section 5).

This is the first top built from synthesis on the partition views of
commit ``48a9f0c`` (a latest and an earliest clock-to-output arc for each
output). The machine is faster than the last one: the partition took about
50 min to its views (1 h 32 min before) and the top's detailed route
1 h 23 min (2 h 28 min), on the same thread counts.

2. Partition (run dcu_part_16)
==============================

The partition repeats runs dcu_part_13 to dcu_part_15 exactly::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    setup_slack_ns=0.019156 hold_slack_ns=0.009815 cell_area_um2=3679.5 power_mw=17.408

3. Top to the detailed route
============================

Synthesis to global route took from 20:16 to 20:38 UTC. The figures of the
stages are listed below, from the stage reports.

==============================  =============================================
Stage                           Figure
==============================  =============================================
Synthesis                       34,560 cells, 5,138 um2
Tree, hold passes               3,297 hold cells, 4.28% of 7,068 um2
Global route                    0 overflow, 17.76% of the resources
Global route, hold passes       127 hold cells; ports pass hold 7.3 to
                                8.6 ps at FF, setup +19.7 ps at SS (guard)
Detailed route                  0 violations, 0 antenna violations,
                                530,145 um, 481,872 vias, 1 h 23 min
==============================  =============================================

The detailed router read 17,154, 2,026, 1,242 and 60 violations after its
first four passes and 0 after its eighth (20:38 to 22:02 UTC).

The routed layout (``runs/dcu_top_31_route.png``, drawn from ``5_route.odb``
by ``scripts/top_picture.py``) shows the partitions, the M7 straps, the
top's cells in the spine and the keep-out, as in the runs before.

4. The ECO's edits
==================

The extraction and the edit sessions took from 22:02 to 22:11 UTC (the
extraction about a minute, where it took about 70 minutes in runs dcu_top_28 and dcu_top_29 on
the old machine). From the ECO's reports::

    clock core_clk: 9950 registers, mean 667.4 ps, 31 port registers beyond 38.0 ps
    registers outside their window: 32
    late: 4 chain cells removed
    predicted: top registers 624.1 / 663.1 / 703.1 ps, 1 outside their window (from 32)
    start  setup 8.2 ps  hold -238.2 ps over SS TT FF
    setup repair: 0 cells added  setup 17.8 ps
    hold at FF in func   setup 39.8 ps  hold -11.8 ps -> 11 delay cells, hold 8.7 ps
    hold at FF in shift  setup 34.3 ps  hold 11.9 ps  -> no cell
    hold at SS in func   setup 17.0 ps  hold 21.1 ps  -> no cell
    hold at TT in shift  setup 163.8 ps hold 22.3 ps  -> no cell

The ECO changes 14 cells and 35 nets, against 487 nets in run dcu_top_27.

5. The ECO's route
==================

The first ECO route (commit ``032a52a``) ran the full global route of the
routed layout, now with the flow's clock definitions read::

    [INFO GRT-0019] Found 2385 clock nets.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbranch_0_1_net9945
    ... three more clock branch nets
    [INFO GRT-0303] Global routing runtime = 00:37:51

It ran 199 extra iterations against overflow, where the flow's own global
route of the same nets took 3 (under a minute) and dropped no rule. The
SDC made the router see the clock nets but did not change that. The cause
was sought with global routes of the same layouts in sessions of their own
(4 threads):

==========================================================  ====================================
Database                                                    Global route
==========================================================  ====================================
``5_2_hold.odb``, before the detailed route                 35 s, 3 extra iterations
``5_route.odb``, every signal wire destroyed                39 extra iterations after 8 min,
                                                            stopped
the same, with the router's preferred access points         22 extra iterations after 3 min,
destroyed                                                   stopped
==========================================================  ====================================

Both databases have the same nets, clock nets, blockages, resources and
422,975 guides, so the detailed route leaves something in the database that
the global router reads; it was not found.

The routed database keeps the guides of the flow's own global route, and
the incremental router starts from them in a new session: on
``5_route.odb`` ``global_route -start_incremental`` took 4 to 8 s, and
forty delay cells put at register inputs in the same session were routed
in under a second, all with guides. Commit ``4ec493b`` used that for the
ECO: the edits of the earlier sessions were shown to the router by taking
each changed net's pins off and on again, and the nets whose pins lie in
one routing cell, which got no guide (6 of the 35), got the full router's
guides on M1, M2 and M3 by script. The route session reached the detailed
route in 30 s::

    eco_route: 35 nets routed again, 6 of them given guides within their routing cells
    eco_route: wires of 45513 nets destroyed

Its detailed route (23:01 to 00:36 UTC) ended with 3 violations, shorts
of ``clknet_1_0_1_u_cfg_bus.clk`` against obstructions on M3, V3 and M4
near (146.9, 144.6) um, after 50 passes that read 17,597, 2,102, 1,228, 65 and
45 violations first and 3 to 45 in the last 45. That net is one of the clock
trim's: it now drives ``wire9945`` at (142.1, 148.9) um, but its guides in
the routed ECO were still the old ones, around (154, 144.5) um. Read
again, the incremental router had kept the old guides of most changed nets
(``clknet_1_0_1_u_cfg_bus.clk`` 7 before and after), and with their guides
cleared first it gave 24 of the 35 no guide at all: a fresh session's
router does not take the pin changes of earlier sessions for edits. The
full global route is back in the ECO's route (commit
``ea23b14``), and the threshold swap stage, which had started on the
layout with the shorts, was stopped.

The router skips a net without a guide without a word (run dcu_top_25),
so the swap stage's extraction now first stops if any net of two pins or
more has no wire (commit ``dc82b9f``). Run on the ECO's unrouted edit
database it stopped as it should (``15 nets of 5_3_eco have no wire``), and
on the routed ``5_route.odb`` it passed.

The detailed route is still a full one. A detailed route of the forty delay
cells on the routed layout, wires kept, visited the whole die, as in run
dcu_top_29, and read 305 violations after 20% and 895 after 40% of its first
pass (19 min on 4 threads); it was stopped.

6. The ECO's route, the stages after it and sign-off
=====================================================

In the next session the build folder was kept, and ``make dcu_top-final
dcu_top-chains TOP_THREADS=12`` from commit ``f77feff`` started at the
ECO's route (01:16 UTC). The full global route took 35 min with the same
four rounds of 50 extra iterations and the same four clock branch nets
without their spacing rule. The detailed route took 1 h 33 min and ended
with one marker after its stubborn passes::

    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: obstruction: ... net:net7901
        bbox = (113.6030, 124.2240) - (113.6700, 124.2480) on Layer M4

The net runs on M5 along the keep-out's west edge (x = 113.58 um, from
y = 108.49 to 124.24 um) and drops to M4 jogs at either end. The M4
enclosure of the upper via comes 0.067 um from the keep-out, which the
router's checker holds to the wide-metal spacing of a 40 um obstruction.
The threshold swap stage then made 7 swaps and the clock flavour stage
none, with setup +6.1 ps at SS and hold +5.1 ps at FF in every mode in
their own reports, and a flat spread of the top's registers of 73.3 ps.

The scan shift simulation of the final netlist failed on chain 4::

    chain 4 cycle 278: scan_out x, expected 1
    chain 4: 293 bits compared at scan_out, 141 wrong
    flops: 10038 compared after the fill, 0 wrong
    SCAN SHIFT FAIL

The scan restitch at the tree stage had moved ``scan_out[132]`` to the new
last flop of the chain and left the old port net, which still feeds a
functional load, under the name ``scan_out[132]``. The Verilog writer
prints that name as a bit of the port bus, so the netlist had two drivers
on the port. The partition has no such net.

Both faults are repaired by a new stage after the clock flavour stage
(commit ``919a0c7``, ``make dcu_top-repair``). It renames every internal
net that carries a port bit's name, and it moves the M5 run of a net that
has one spacing marker against the keep-out to the nearest free M5 track
away from it, with its two M4 jogs, checked by the router's checker over
the moved wire in a new session. Any other marker stops the stage.
``make dcu_top-repair-test`` finds the clash and the marker on the stage's
input (``eco_wire_check: box 0 (...): 1 markers``)::

    port_net_names: scan_out[132] renamed scan_out_132__internal
    wire_off_obstruction: track x 113.532 is taken
    wire_off_obstruction: track x 113.484 is taken
    wire_off_obstruction: net7901 moved to x 113.436, 1 markers in the box before
    eco_wire_check: box 0 (113436 108492 113670 124236): 0 markers

The final layout from that stage passes the chain check and the scan
shift simulation (0 wrong of 10,038 flops and at every scan_out).

7. Sign-off
===========

``signoff run signoff/dcu_top.toml -j 9`` on that layout took 38 min::

    PASS  slack        54 of 54 items passed
    FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 1 pins over; worst wire10659/A 0.4625 ns (at most 0.32)
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL dcu_top (not signed off): 30 passed; failed: electrical

Setup is +6.1 ps at SS and hold +5.1 ps at FF in every mode. The one
electrical miss is a detour of the ECO's global route: ``net10623``, from
``wire10660`` west of the keep-out to ``wire10659`` east of it, is 376 um
long on the ECO's route and 114 um on the flow's route of the same
placement, and it is the only unchanged net that grew by more than 50 um
(the next grew by 46 um). A faster flavour of its driver was tried on the
routed parasitics and gives 0.455 ns at SS, so the net has to be routed
again. The item stands in ``tb/pending`` with its figure.

The own checks on the sign-off run's layout and parasitics (``make -k
checks CHECK_PART_RUN=build/signoff/dcu_part_16
CHECK_TOP_RUN=build/signoff/dcu_top_31``) are listed below.

==========================  ==============================  ===========
Check                       Figure                          Result
==========================  ==============================  ===========
Flat core_clk skew          71.6 / 54.3 / 48.0 ps at        PASS
                            SS / TT / FF (93.1 / 74.1 /
                            64.7 ps on run dcu_top_30)
SLVT share                  5.55% at the top, 7.67% with    PASS
                            the partitions
Hold buffers                4.35% (3,424 cells, 310.6 um2)  PASS
Flat timing                 setup +0.5 ps at SS (across     PASS
                            the partition boundary), +27.1
                            ps in shift; hold +5.1 ps at FF
                            in every mode
==========================  ==============================  ===========

The four-state reset simulation passes on this run's synthesis netlists
(36 of 36 control outputs known over 1,122 cycles at the top, 10 of 10
over 3,132 cycles in the partition), and ``signoff run
signoff/dcu_part.toml --release`` passes on run dcu_part_16 (30 passed).

8. Not run
==========

A route of the detoured net alone was tried on a copy of the repaired
layout: every other signal wire made FIXED, the net given its guides from
the flow's global route (``5_2_hold.odb``), and the detailed router run on
6 threads. Its first pass took 43 min and ended with 4 M2 shorts, and the
total wire length fell from 530,647 to 530,022 um. Its second pass still
read 4 after its first tenth, at about 20 min a pass, and was stopped. A
second try on 8 threads repeated the first pass (4 shorts) and read 3
after 60% of its second pass (about 30 min a pass beside other runs); it
was stopped at the session's end. Where the shorts lie was not read. It
is not a stage of the flow yet.

``make shift-ir`` on this layout passes: sign-off's shift run of the top
reads VDD 0.777% and VSS 0.561% at 64.3 mW (workload power, against
1.9%), and the own analysis at 1.25 times reads 0.871% and 0.682% at the
top and 1.028% and 0.818% for both levels against 3%. ``make
dcu_top-views`` wrote the hand-off views with the input margins of commit
``95383d2`` at SS, TT and FF, and every view check passes.
``signoff run --release`` on the top was not run, since its electrical
item is open.
