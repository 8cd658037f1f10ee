=======================================================================
dcu_top run 30: partition views with earliest clock-to-output arcs
=======================================================================

1. Run
======

The build folder of run dcu_top_29 survived on the same machine (15 cores,
47 GB). In this order:

- ``signoff run --release`` at both levels on the signed-off layouts of
  run dcu_top_29 (commit ``2fddfc2``) and run dcu_part_15, with the views
  of that commit (section 2).
- The cause of run dcu_top_29's flat hold miss traced in the partition's
  views, and the views written again with a latest and an earliest
  clock-to-output arc (section 3, commit ``48a9f0c``).
- Run dcu_top_29's routed ECO layout (``5_3_eco.odb``) copied to a folder
  of its own, and the stages after the ECO run again on it with the new
  views: ``make dcu_top-path`` (the threshold swap stage, then the clock
  flavour stage with its new hold pass, section 4) and ``make
  dcu_top-final dcu_top-chains TOP_THREADS=12``, all at commit
  ``48a9f0c`` with make told to keep the copied ECO layout as it stands
  (``make -o .../5_3_eco.odb``).
- ``signoff run signoff/dcu_top.toml -j 11 --record -D top_out=...`` on the
  result (section 5), and ``make -k checks`` on it (section 6).

What this run is and is not: its placement, tree and wires are run
dcu_top_28's, whose stages up to the ECO route were built on the views of
commit ``2fddfc2``, before this change. The views now feed every top stage
from synthesis on, so ``make`` at commit ``48a9f0c`` builds the whole top
again and will not give this layout; that full run had not been made when
this record was written. The partition is run dcu_part_15's layout (SIGNOFF PASS,
30 passed), unchanged; only its Liberty views were written again. No
placement or wire changed after run dcu_top_28's ECO route, so its layout
picture (``runs/dcu_top_28_final.png``) stands for this run.

2. Release runs of run dcu_top_29
=================================

``signoff run signoff/dcu_part.toml --release -j 4`` and ``signoff run
signoff/dcu_top.toml --release -j 10``, side by side (12:40 to 13:55 UTC)::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dcu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's figures equal run dcu_top_29's (setup +6.3 ps at SS, hold
+3.2 ps at FF). These runs judge the views of commit ``2fddfc2``, whose
fault section 3 describes.

3. The views' clock-to-output arcs
==================================

Run dcu_top_29's flat timing missed hold by 1.1 ps at FF on
``u_part7/xbar_req_addr[15]`` to the top queue register
``u_xbar.g_slice[1].u_slice.g_queue[7].u_queue.entries[174]``, which
sign-off read at +13.2 ps through the partition's view. The partition
timed alone at FF (func constraints, no driver, routed parasitics) gives
that output's paths as::

    latest path, late derate     196.5 ps   (fall; one register, INVx1, BUFx4 output buffer)
    latest path, nominal         187.2 ps
    earliest path, nominal       177.5 ps   (rise)
    earliest path, early derate  168.6 ps
    the view's arc at 10.1 fF    195.5 ps   (fall)

OpenSTA's ``write_timing_model`` gives each output one clock-to-output arc
an edge, from the arrival of its latest path with the late derate
(``findClkedOutputPaths`` reads the model's max side only). The top then
derates that arc again, by 1.05 for setup and 0.95 for hold, and reads
the same arc for hold: 0.95 x 192 ps = 182.9 ps in the top's session,
where the flat path is 167.7 ps. The view was thus about 5% pessimistic
for setup and about 15 ps optimistic for hold on every partition output.

Fix (``flow/scripts/abstract.tcl``, ``scripts/view_input_slew.py``): the
view session records, for each output and edge, the arrival that the arc
was written from and, once the derates are unset, the nominal arrivals of
the latest and the earliest path. The merge moves the arc to the latest
nominal arrival and adds a copy at the earliest nominal arrival, so the
top's own derates apply to both as to any cell. OpenSTA keeps only the
last of two arcs that differ in their tables alone (a copy with other
values was read as one arc), so the copy carries the SDF condition label
``earliest_path``, with no ``when`` condition: both arcs hold in every
mode, and the top takes the later for setup and the earlier for hold
(checked in a top session: min path through the copy, max path through
the first arc). ``make dcu_part-view-slew-test`` now also checks the two
arcs and fails, as it should, on arrivals out of order, on an output
without a clock-to-output arc and on an arc without its edge's arrival.
The new views of run dcu_part_15's layout: 126 outputs with both arcs at
each corner; ``u_part7/xbar_req_addr[15]`` at FF reads 165.8 ps as the
top's earliest arc (flat 167.7 ps) and 201.6 ps latest.

Run dcu_top_29's layout (sign-off's netlist and parasitics) timed with
the new views, one corner and mode to a session::

    hold at FF   func/capture  -3.9 ps on u_part7/xbar_req_addr[15] -> entries[174]
                               (8 more ends from partition outputs under 3 ps, the least +0.5 ps)
    hold at FF   shift         +3.2 ps
    hold at TT   func          +2.5 ps (the same end; +14.4 ps with the old views)
    setup at SS  func          +6.3 ps (unchanged worst, drain_block[12] into u_part7)

So the top's sign-off of run dcu_top_29 rested on views that hid a hold
miss; the flat check had read it (-1.1 ps). The views are 2.8 ps more
pessimistic than flat timing here, since the partition's clock pin is
ideal (no slew) when the view is written.

4. Stages after the ECO with the new views
==========================================

The threshold swap stage (``make dcu_top-vt``) made the same 102 swaps as
in run dcu_top_29: its hold passes step data cells, and the miss above has
none, since the partition output is wired straight to the register's D
pin::

    hold at FF in func: 38 ends under 5.0 ps, 4 swaps, 33 ends still short  hold -3.9 ps
    report on 5_4_vt   SS setup -11.5 / -11.5 / +28.3 ps   FF hold -3.9 / -3.9 / +3.4 ps
                       TT hold +2.5 / +2.5 / +7.3 ps  (func / capture / shift)

The clock flavour stage of commit ``2fddfc2`` then stopped on its own
hold check (``check on 5_5_path at FF in func hold -3.9 ps against 3.0 ps``).
A hold pass at FF now runs before its edits (``eco_path.tcl``, action
``hold``):

- first, the capture register's clock comes earlier, by faster flavours of
  its leaf buffer and of the clock cells above it that clock at most 64
  registers and no partition, while the registers below keep the hold of
  the paths they launch over 3 ps;
- then an end still short that a partition launches has that partition's
  clock come later, by slower flavours of the clock buffers that clock
  only partitions, while each moved partition's inputs keep their hold
  over 3 ps in every mode (guard sessions at FF in func, capture and shift
  read each partition's input hold beforehand);
- the edit session at SS applies the list first and stops if a register
  below a swap loses its captured setup target (5 ps) or a moved partition
  its launched setup target.

Tried in the other order first, the partition lever alone reached -0.8 ps:
``u_part7``'s private clock buffer L -> R took its outputs 3.1 ps later at
FF, and every buffer above it was refused by the input-hold guard, since
``u_part7``'s inputs held only 6.1 ps in shift, less than the outputs
needed. The capture side has margin: the queue entries' leaves launch
paths with 14 ps of hold. The stage's notes on the final form::

    hold on 5_4_vt at FF in func  hold -3.9 ps against 3.0 ps
    hold: 9 ends under 3.0 ps
    hold: clkbuf_2_2__f_..g_queue[7]..g_entry[0].entry_clk BUFx12 L -> SL: 1.2 ps earlier on 14 registers, end -3.9 -> -2.4 ps
    hold: clkbuf_0_..g_queue[7]..g_entry[0].entry_clk      BUFx12 L -> SL: 0.8 ps earlier on 50 registers, end -2.4 -> -1.3 ps
    hold: ..g_queue[7]..g_entry[0].u_gate.u_icg             ICGx1 R -> L:   2.2 ps earlier on 50 registers, end -1.3 -> +1.4 ps
    hold: ..g_queue[7]..g_entry[0].u_gate.u_icg             ICGx1 L -> SL:  1.4 ps earlier on 50 registers, end +1.4 -> +3.1 ps
    ... 9 more leaf and branch buffers (L -> SL, 0.8 to 1.3 ps earlier each) for 6 more queue entry ends
    hold: 0 partitions launch ends still under 3.0 ps, 0 other ends
    hold on 5_4_vt done: 13 swaps  hold 3.1 ps
    edit: captured setup at SS below the 13 swaps 493.7 to 711.0 ps
    skew: clkreach_310001 L -> SL, spread 100.2 -> 93.0 ps
    setup: clkbuf_1_0__f__32945_ L -> SL, clkbuf_0__32945_ L -> SL, _56980_ R -> L: drain_block[12] -11.5 -> +6.7 ps
    swaps: 13 for hold, 1 for the skew, 3 for setup
    check on 5_5_path at FF in func / capture / shift  hold 3.1 / 3.1 / 3.2 ps against 3.0 ps
    report on 5_5_path at SS  setup +5.8 / +5.8 / +40.3 ps
    report on 5_5_path at TT  hold +10.3 / +10.3 / +8.3 ps

Each new guard was seen to stop the edit session once on a bad input, on
this layout: a hold list whose old flavour of the clock gate was wrong
(``is ICGx1_ASAP7_75t_R, not ICGx1_ASAP7_75t_SL as the hold list says``),
the final list with a setup target of 620 ps (``leaves captured setup at
613.1 ps, under 620.0 ps``), and a list with ``u_part7``'s clock buffer
slowed and a target of 60 ps (``leave u_part7's launched setup at 55.8
ps, under 60.0 ps``). The check at FF stopped the stage twice on real
misses (-3.9 and -0.8 ps) while the pass was being written.

The finish repeats: chain check 10 passed, 0 failed; scan shift
simulation of the final netlist, 37 chains of 268 to 276 flops, 0 wrong.

5. Sign-off
===========

``signoff run signoff/dcu_top.toml -j 11 --record -D
top_out=<copy of the build folder>`` on the final layout of commit
``48a9f0c``, with the partition's new views (15:16 to 16:25 UTC)::

    PASS  slack        54 of 54 items passed
    PASS  corners 14 of 14 (the new views at each corner), clocks 42 of 42, electrical 19 of 19
    PASS  drc, lvs, routing, ir, power, mutants, gatesim, bench and the rest
    SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: setup_slack_ns=0.005801 hold_slack_ns=0.003058 cell_area_um2=7075.1 power_mw=149.6

Worst slack of its reports (``timing/MODE/CORNER``), equal to the stage's
own reports::

    setup at SS   func  +5.8   capture  +5.8   shift +40.3 ps
    hold at FF    func  +3.1   capture  +3.1   shift  +3.2 ps
    hold at TT    func +10.3   capture +10.3   shift  +8.3 ps
    hold at SS    func +19.1   capture +19.1   shift  +9.7 ps

``--record`` wrote the run's figures to ``runs/signoff.csv``. The
partition is run dcu_part_15's, SIGNOFF PASS. ``--release`` was not run on
this layout.

6. Own checks
=============

``make -k checks CHECK_TOP_RUN=build/signoff/dcu_top_30`` (the flat checks
read sign-off's netlists and parasitics of this run and of run
dcu_part_15):

- flat timing: PASS (16:05 to 16:46 UTC)::

      func     SS  setup   +9.7 ps   0 failing of 92,936 ends
      func     FF  hold    +3.2 ps   0 failing
      shift    SS  setup  +40.3 ps   0 failing
      shift    FF  hold    +1.5 ps   0 failing
      capture  SS  setup   +9.7 ps   0 failing
      capture  FF  hold    +3.2 ps   0 failing

  Sign-off with the new views reads hold +3.1 ps at FF in func and
  capture where flat timing reads +3.2 ps. In shift, sign-off reads
  +3.2 ps and flat timing +1.5 ps, as on run dcu_top_29; that difference
  was not traced, so the views may still read some shift hold path up to
  1.7 ps better than the flat netlist.
- flat core_clk skew 93.1 / 74.1 / 64.7 ps at SS / TT / FF against 100
  ps: PASS (the 13 hold swaps moved registers between the spread's ends).
- SLVT share 5.63% at the top, 7.68% with the partitions (PASS); hold
  buffers 3.58% of the top's cell area (2,986 cells, 253.1 um2, PASS).
- chains: ``check_chains`` 10 passed, 0 failed; scan shift simulation of
  the final netlist, 0 wrong.

Four-state reset runs on the synthesis netlists, which did not change
(PASS at both levels on run dcu_top_28). The shift IR run of the top was
not repeated on this layout; run dcu_top_28's figures (VDD 0.733%, VSS
0.569%) come from the same wires with 17 clock cells of another flavour.

7. Next: the top from synthesis on the new views
================================================

``make dcu_top-final dcu_top-chains TOP_THREADS=12`` started at 16:25 UTC
at commit ``48a9f0c`` in the project's build folder, to build the whole
top on the new views (run dcu_top_31). It had not reached the detailed
route when this record was written; about 8 hours are expected on this
machine.
