=====================================================================
dcu_top run 28: the ECO of commit e17edd8 and threshold swaps, routed
=====================================================================

1. Run
======

The build folder of run dcu_top_27 survived on the same machine (15 cores,
47 GB). From its routed layout (``5_route.odb``, the build of commit
``39da492``, whose stages up to the route commit ``e17edd8`` leaves
unchanged), in this order:

- ``make dcu_top-eco TOP_THREADS=12`` at commit ``125c610`` from 23:51 UTC:
  the ECO's edit sessions and its full route.
- Beside it, the threshold swap stage (``flow/dcu_top/eco_vt.tcl``, commits
  ``415afbe`` and ``d676ef7``) was written and tried on a copy of run
  dcu_top_27's routed layout without the ECO (section 4), and the shift
  power runs of both levels were made to work with sign-off (section 5).
- ``make dcu_top-final dcu_top-chains TOP_THREADS=12`` at commit
  ``d676ef7`` on the ECO's routed layout: the threshold swaps, fill, GDS,
  chain check and scan shift simulation.
- ``signoff run signoff/dcu_top.toml -j 12`` on the result.

The partition is run dcu_part_15's (SIGNOFF PASS, 30 passed), unchanged.

2. The ECO
==========

The edit sessions repeat run dcu_top_27's exactly (same figures, section 5
of that record): 2 chain cells out, setup -14.8 to +15.5 ps over three
corners, 99 hold cells at FF in func, 168 at FF in shift, none at SS in
func or TT in shift. Its route: the full global route took 59 minutes on
one thread (00:01 to 01:00 UTC) and ended with no overflow (17.67% of the
resources used, 607,941 um). The detailed route on 12 threads had 18,101,
1,946, 1,349, 75 and 40 violations after its first five iterations (the
first two took 41 and 56 minutes) and ended at 03:55 UTC with 0
violations and no antenna violation after 2 h 58 min (the stage's tries,
two sign-off runs and a CI run shared the cores for part of it): 527,651
um of wire and 485,438 vias.

3. Threshold swaps on the routed layout (make dcu_top-vt)
=========================================================

The ECO's route replaces every wire and takes over two hours here, so a
miss of a few picoseconds found after it cannot take another cell in the
same session. The kit's three threshold flavours of a cell have one
footprint: their abstracts differ in the threshold layers of the
obstruction alone (compared over all 212 cells of the three LEF files), so
a swap keeps every pin and every wire and the routed parasitics stay exact.
The stage extracts the routed layout once, then, one corner and one mode to
a session with sign-off's constraints:

- setup guards at SS in func, shift and capture (slack of every cell output
  within 60 ps);
- hold passes at FF in func, capture and shift: cells on the data path of
  each end under 5 ps, from the end back to the startpoint, stepped to a
  slower flavour while the end gains, the own mode's setup with late data
  scaled 1.75 keeps 80 ps, and every mode's setup guard keeps 5 ps after
  the swap's cost;
- hold guards at FF in every mode, then setup passes at SS in every mode,
  stepped to a faster flavour, twice, each time on a new reading;
- the swapped database, and reports at SS, TT and FF in every mode, each in
  a new session.

Tried on run dcu_top_27's routed layout without the ECO (a copy), the
stage's timing agreed with sign-off to the picosecond: sign-off's slack
check on that layout after a first version of the stage read setup
-2.976 ps at SS in shift at a clock gate enable of slice 0, completion
channel 7, where the stage's report read -3.0 ps, and no hold miss at FF
or TT. The miss came from the stage's own hold swaps: two cells of that
path, stepped from SLVT to RVT for a channel completion input's hold at FF
in func, took its setup from 53.6 to -3.0 ps at SS in shift, a mode the
hold pass did not time. The setup guards of every mode were added for it.
Two more faults of the first version were found on that copy: a setup
pass at SS in func read -808 ps at its end where a new session on the same
swaps read -4.3 ps (cause not found; the setup passes now run twice, each
on a new reading, and every figure below is from a new session), and a
walk that stopped before the launch register, which left
``u_part7/drain_block[12]`` at -4.3 ps (its launch register, swapped to
SLVT, gives +10.3 ps).

On the ECO's routed layout (``make dcu_top-final``, 04:00 to 04:10 UTC on
12 threads), from ``build/dcu_top/reports/eco_vt.txt``::

    guard of setup at SS: 692 cell outputs within 60 ps in func and capture, 19 in shift
    hold at FF in func      hold -3.8 ps -> 4 swaps, hold 5.0 ps (ack_pushed/D at 5.0 ps)
    hold at FF in capture   hold 5.0 ps  -> no swap
    hold at FF in shift     hold 0.3 ps  -> 60 swaps, hold 3.4 ps (7 ends between 3.4 and 4.5 ps, none refused)
    setup at SS in func     setup -27.0 ps -> 1 swap (the launch register of u_part7/drain_block[12]), -11.5 ps
    setup at SS in capture, shift and the second round: no swap
    61 swaps in all: 49 to RVT, 11 to LVT, 1 to SLVT

    report on 5_4_vt at SS in func     setup -11.5 ps  hold 19.8 ps
    report on 5_4_vt at SS in capture  setup -11.5 ps  hold 19.8 ps
    report on 5_4_vt at SS in shift    setup 40.3 ps   hold 29.3 ps
    report on 5_4_vt at FF in func     setup 212.0 ps  hold 5.0 ps
    report on 5_4_vt at FF in capture  setup 212.0 ps  hold 5.0 ps
    report on 5_4_vt at FF in shift    setup 243.4 ps  hold 3.4 ps
    report on 5_4_vt at TT in func     setup 147.9 ps  hold 14.8 ps
    report on 5_4_vt at TT in capture  setup 147.9 ps  hold 14.8 ps
    report on 5_4_vt at TT in shift    setup 175.9 ps  hold 13.9 ps

The ECO's route missed its predictions: hold at FF in func read -3.8 ps on
the routed layout where the edit sessions predicted +1.5 ps, and the one
setup miss is new. The path from ``drain_block[12]`` at the top to
``u_part7/drain_block[12]`` read -27.0 ps at SS in func on the routed ECO
layout before any swap, where the edit sessions read +14.3 ps worst on
their estimates for the nets they changed: the path crosses the spine
through six repeaters, all SLVT already, with 123.6 ps on the first
(``place7210``, BUFx6f) and its wires routed anew by the ECO's full route.
The swap of its launch register to SLVT gains 15.5 ps; no flavour is left
on the path, so the stage cannot close it. The same partition pin missed
by 5.4 ps at SS on run dcu_top_22 (release 1.0).

4. Sign-off
===========

``signoff run signoff/dcu_top.toml -j 8`` on the final layout, from 04:11
UTC (beside the chain check, the shift power runs and a CI run). Its slack
check, as it came::

    FAIL  slack        51 of 55 items passed, 1177 s
      fail pending/hold/shift/TT: nothing fails under the pending row dcu_top:slack:hold/shift/TT: remove the row
      fail setup/func/SS: -0.011468 ns, drain_block[12]$_DFFE_PP_/QN to u_part7/drain_block[12]; 1 of 21980 endpoints miss
      fail hold/shift/FF: -0.005321 ns, ch0_cpl_tag[1] to
           u_xbar.g_slice[0].u_slice.g_completion[1].u_fifo.entries[3]$_DFF_P_/D; 37 of 21953 endpoints miss, by 0.08788 ns in all
      fail setup/capture/SS: -0.011468 ns, the same path; 1 of 21977 endpoints miss
    PASS  clocks       42 of 42 items passed
    PASS  lock, size, structure, design, equiv, bench, crossings, coverage, rtl, placement, gatesim,
          lvs, grid, macros, parasitics, electrical, power, corners, exceptions, constrained, sdc,
          routing, mutants

    PASS  drc, goals, faults, record

    SIGNOFF FAIL dcu_top (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, rebuilt

The setup miss is the stage's own figure (section 3). The hold miss in
shift is not: the stage read +3.4 ps at FF in shift. Sign-off times the D
input of every scan flop in shift as well as its scan input, while the
kit's Liberty makes the D checks conditional on scan_en low, which the
shift constraints hold high, so the stage's sessions (and the ECO's shift
hold pass) never saw those paths. A report session with scan_en left free
in shift read the same -5.3 ps on the stage's layout. ``eco_vt.tcl`` now
frees scan_en in its shift sessions; run again on the ECO's routed layout
(``make dcu_top-vt``, not signed off) it reads::

    hold at FF in shift     hold -5.3 ps -> 94 swaps, hold 3.4 ps (189 ends under 5 ps, 7 left between 3.4 and 4.5 ps)
    report on 5_4_vt at SS in func/capture/shift   setup -11.5 / -11.5 / 28.3 ps
    report on 5_4_vt at FF in func/capture/shift   hold 5.0 / 5.0 / 3.4 ps
    report on 5_4_vt at TT in func/capture/shift   hold 17.7 / 17.7 / 7.3 ps

In all 102 swaps (83 to RVT, 18 to LVT, 1 to SLVT). It leaves the setup miss alone; this layout was not
finished or signed off in the session, and the final layout in the build
folder is still the one judged above.

Own checks on this layout (``make checks``, ``make four-state``,
``make dcu_top-chains``, ``make shift-ir``):

- chains: ``check_chains`` 10 passed, 0 failed; scan shift simulation of
  the final netlist, 37 chains of 268 to 276 flops, 10,038 flops compared,
  0 wrong (SCAN SHIFT PASS);
- four-state reset: FOUR STATE PASS at both levels (36 control outputs at
  the top over 1,122 cycles);
- SLVT share 5.60% at the top, 7.68% with the partitions (PASS); hold
  buffers 3.58% of the top's cell area (2,986 cells, 253.1 um2, PASS);
- flat core_clk skew 100.2 / 79.1 / 67.8 ps at SS / TT / FF against 100 ps:
  FAIL at SS by 0.2 ps (92.7 ps on run dcu_top_26, whose ECO route was
  another full route of the same kind);
- flat timing: FAIL; setup -7.9 ps at SS in func on 1 endpoint (the path of the
  setup miss into ``u_part7``), hold -1.1 ps at FF in func on 1 endpoint
  (a path that the top's sign-off, timing the partition by its view, does
  not fail), setup +30.4 ps at SS in shift, hold -5.3 ps at FF in shift on
  37 endpoints (sign-off's shift miss); the capture sessions were still
  running when this record was written.

5. Shift power and drop at both levels
======================================

The partition's shift configuration now carries the port budgets and
allowances of the functional one, so that run whole it judges the same
layout and can say PASS: the top counts a partition's power only from a
run that says PASS (sign-off's check levels). ``make shift-ir-part`` runs
it whole::

    SIGNOFF PASS dcu_part-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    power_mw=6.4385 ir_drop_pct=0.11671

(The first whole run recorded the configuration's row in
``runs/signoff.csv`` with ``--record``.) The top's shift configuration no
longer has an SRAM power line: the SRAMs sit inside the partitions, whose
run counts them at 0.2 mW, and sign-off stopped with an error on the line.
On the routed layout of run dcu_top_27 with the stage's swaps (the copy of
section 3), ``signoff run signoff/dcu_top_shift.toml --only power,ir,levels``
without that line read::

    PASS  power   64.28 mW on the run test=shift +shift_cycles=2000, mode func, corner TT;
                  each dcu_part counts with the 6.438 mW of its own run
    PASS  ir      drop/VDD 0.753% (at most 1.9), drop/VSS 0.581% (at most 1.9)
    PASS  levels  the partition's shift run says PASS

which is 0.941% and 0.727% at 1.25 times against the top's 2.375% share.

On run dcu_top_28's final layout, ``make shift-ir-top`` (the same run
through the project's report)::

    sign-off  dcu_top  VDD  64.286 mW  5.13 mV  0.733%  (1.9% share)  0.916% at 1.25 times  pass
    sign-off  dcu_top  VSS  64.286 mW  3.98 mV  0.569%  (1.9% share)  0.711% at 1.25 times  pass
    SIGNOFF PARTIAL dcu_top-shift (not signed off): 3 passed (power, ir, levels)

``make shift-ir-own`` was not run again in this session.
