==============================================
dcu_part run 8: clock tree built from a plan
==============================================

1. Setup
========

Run 8 replaces the trial tree of runs 4 and 5. The trial tree had 191 ps of
setup skew in ``report_clock_skew`` against the 100 ps allowed, and needed
750 hold buffers at 64 table entries. The tree stage now follows this plan:

1. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
   whose resistance is 19 ohm/um against the platform's default of 51.
2. The tree uses BUFx12_ASAP7_75t_L alone, at the root, the trunk and the
   leaves, with sink clustering and ``-balance_levels``.
3. Both SRAM clock pins are disconnected before the tree is built, so that
   the builder makes no macro tree for them.
4. After the tree, each SRAM gets its own BUFx12 at its clock pin, fed from
   the ungated tree net two levels above the register leaf nearest that pin.
5. Each leaf whose earliest flop arrives more than 50 ps ahead of the
   latest flop at SS gets a BUFx12 between its driver and its flops
   (``insert_buffer -load_pins``), which holds the gated branches against
   the free ones.
6. The SDC is read again with ``::clock_tree_built`` set, so that port
   delays count from the tree's mean arrival, and setup and hold are then
   repaired at SS and FF in one session with a hold margin of 15 ps.

Skew and insertion delay are measured as sign-off measures them. Each flop
clock pin is taken midway between its early and late arrival, and clock
gates and SRAMs are left out. ``report_clock_skew`` does not serve here,
because its worst pair is a clock gate's own clock pin against a flop below
it, which are a gate delay and a subtree apart by design. On the tree of
section 3 it still reports 215 ps of setup skew, from clock gate
``_35374_`` (138 ps) to ``rst_stage`` (324 ps).

The plan was settled on the placed database of run 6, before scan, and then
run on the scan-stitched placement of run 7 (58.1% utilization, 16 chains,
+5.6 ps at SS).

2. Results on the scan placement
================================

The tree stage wrote these lines (``reports/cts_tree.txt``)::

    tree built    SS  sinks 4359  insertion 244.2 / 266.7 / 283.9 ps  skew 39.7 ps
    tree built    FF  sinks 4359  insertion 135.2 / 147.3 / 156.5 ps  skew 21.4 ps
    balance pass 1: 0 leaves more than 50 ps ahead of 283.9 ps
    tree balanced SS  sinks 4359  insertion 243.5 / 268.2 / 285.7 ps  skew 42.2 ps
    tree balanced FF  sinks 4359  insertion 134.7 / 147.9 / 157.2 ps  skew 22.5 ps
    tree balanced u_map_sram0.u_ram/clk  SS 251.9 ps  FF 140.4 ps
    tree balanced u_map_sram1.u_ram/clk  SS 256.2 ps  FF 144.7 ps

The builder's own latency balancing added 15 delay buffers at the clock
gates (CTS-0036), and no leaf fell outside the 50 ps window, so the balance
pass added none. The SRAMs are clocked 12 to 16 ps ahead of the register
mean at SS, which takes part of the 50 ps hold at their inputs.

Hold repair found 2,943 failing endpoints, mostly scan inputs (SI) fed
straight from the previous flop of the chain, and host and spine inputs,
whose minimum delay of 0 ps counts from the mean arrival while their flops
are clocked up to 20 ps later::

    [INFO RSZ-0046] Found 2943 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2276 hold buffers.
    hold buffers 3524  area 256.9 um2  7.02% of 3661.6 um2

The database holds 3,524 instances named ``hold*`` after the stage and none
before it, so the repair's own message undercounts. The figures below use
the database count. At the first setting of 8% the repair stopped with
RSZ-0060 (maximum buffer count) after 1,749 buffers and left hold at
+0.7 ps. The setting caps the count of buffers against the instance count,
so it was raised to 20%, and the area limit is read from the tree report.

The mode reports after repair, with placement parasitics, are listed below.

=========  ===========  ==========  ===========  ==========
Mode       Setup SS     Hold SS     Setup FF     Hold FF
=========  ===========  ==========  ===========  ==========
func       -2.7 ps      +32.0 ps    +232.3 ps    +14.6 ps
shift      +3869 ps     +32.0 ps    +4013 ps     +14.6 ps
capture    -2.7 ps      +32.0 ps    +232.3 ps    +14.6 ps
=========  ===========  ==========  ===========  ==========

The one setup miss runs from ``cfg_addr[2]`` into the window base registers.
Repair in this run chased 1,372 endpoints at the scan enable pins, which the
flow SDC then timed at 1 ns.

The trial tree and this one compare as follows. The trial figures are those
of run 5 at 64 entries, and its skew is the ``report_clock_skew`` figure.

===============================  ================  ==================
Figure                           Run 5, trial      Run 8, scan
===============================  ================  ==================
Table entries, flops             64, 3,236         96, 4,359 scan
Tree buffers                     BUFx4 to BUFx12   BUFx12 only
Flop skew SS                     191 ps (setup)    42.2 ps
Flop skew FF                     not measured      22.5 ps
Mean insertion SS, FF            not measured      268.2, 147.9 ps
SRAM clock SS                    macro tree        251.9, 256.2 ps
Hold buffers                     750               3,524
Hold buffer area                 not measured      256.9 um2, 7.02%
Func setup WNS SS                +6.2 ps           -2.7 ps
Hold WNS FF, every mode          +10.9 ps          +14.6 ps
===============================  ================  ==================

3. Variants before scan
=======================

The SRAM connection and the balance window were settled on the run 6
placement, in the runs listed below. Skew is at SS after balancing, and hold
buffers are counted after repair.

====================================  ======  =======  =========  ===============
SRAM clock and window                 Delay   Skew SS  Hold       SRAM clock SS
                                      bufs             buffers
====================================  ======  =======  =========  ===============
nearest register leaf, no window      0       59.6 ps  1,087      on the leaf
nearest register leaf, 35 ps          211     35.2 ps  1,108      on the leaf
own buffer at the trunk driver, 45    56      45.1 ps  1,040      291.4, 331.4 ps
own buffer at the pin, 50 ps (kept)   143     49.0 ps  841        279.1, 283.3 ps
====================================  ======  =======  =========  ===============

On a register leaf, the two SRAM pins and 56 um of wire made that leaf the
latest by 11 ps. The tighter window then added 211 buffers (51 um2) for
24 ps of skew and saved no hold buffers. A buffer beside the trunk driver
left 100 um of wire to the upper SRAM, which was clocked 56 ps late and cost
200 hold buffers more. The kept variant gave +25.0 ps setup at SS and
+13.8 ps hold at FF in every mode before scan, with 1.99% of the cell area
in hold buffers.

4. Open points
==============

Hold buffers take 7.02% of the cell area after scan, close to the 8% limit,
and most of them pad scan shift paths. A hold margin below 15 ps, or chains
ordered so that neighbours sit on different leaves, would cut them and were
not tried. The tree holds about 860 BUFx12 cells, because the leaves are
clustered at about eight flops. Larger clusters would save area and clock
power and were not tried. Paths through the SRAM rest on its typical view
and are estimates.
