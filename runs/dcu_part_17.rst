=====================================================================
dcu_part runs 17 and 18 and dcu_top run 32: the mended RTL laid out
=====================================================================

1. Run
======

Three port-level defects were mended in the RTL (commits ``4784101``,
``e2a464d`` and ``81f1ce7``): a partition that waits to drain for BIST now
keeps taking map updates, the TAP's instruction and BIST control registers
latch on the falling TCK edge, and the axi_clk divider is no longer forced
on while both resets are held. The top's shift constraints leave ``scan_en``
free (commit ``fc3203b``). Both levels are laid out again from synthesis,
on a new machine (15 cores of a 2.0 GHz Xeon, 47 GB) with an empty build
folder:

- ``make dcu_part-views dcu_part-scan-shift PART_THREADS=8`` from 15:24 UTC
  (run dcu_part_17), then ``signoff run signoff/dcu_part.toml -j 3``
  beside ``make dcu_top-final dcu_top-chains TOP_THREADS=12`` (run
  dcu_top_32) from 16:55 UTC.

The partition took 1 h 31 min to its views, against about 50 min for run
dcu_part_16 on the machine before. Its detailed route alone took 47 min,
with passes of 15 to 21 min on 8 threads, where the violation counts after
each pass (6,749, 826, ..., 3, 0) were like those of runs dcu_part_12 and
dcu_part_16.

2. Partition run 17
===================

The mended RTL synthesizes to 20,174 cells, against 20,000 at the freeze.
Sign-off failed three checks::

    FAIL  gatesim      20 of 22 items passed
        fail synth/test=capture: fails from seed3: ... channel 3 port did not
        change at edge T, so group 3 was not clocked there
    FAIL  goals        0 of 1 items passed
        fail die_area_um2: 8377.7 (at most 8371)
    FAIL  record       29 of 30 items passed
        fail bench_mbist_start_core_edges: 1, recorded as 4 (within 0.08)
    SIGNOFF FAIL dcu_part (not signed off): 27 passed; failed: gatesim, goals, record

The floorplan sizes the core from the synthesized area at 53% utilization.
The cells and SRAMs now take 4,232.6 um2, 15 um2 more than at the freeze,
so the core grew from 89.208 to 89.370 um across (three sites) and the die
past the outline goal of the limits. The outline is now held at the
freeze's core of 89.208 x 89.370 um, which takes the new cells at 53.1%
(commit ``b8c119a``). The floorplan stops if a held core would take the
cells at more than a point over the set utilization; with a core of
80.028 x 80.190 um it stopped as it should::

    Error: floorplan.tcl, 48 floorplan: held core 80.028 x 80.190 um takes the cells at 66.0%

The record item's figure is the bench's count of core edges from the TAP
update to the BIST start. The bench counted it from the rising TCK edge that
leaves Update-DR, and the update's move to the falling edge shortened it;
the tap run now counts from the falling edge (commit ``d7ce57b``) and reads
4 again. The capture run's failure from seed 3 is section 4's.

Setup was +12.1 ps at SS and hold +10.8 ps at FF in every mode, and the
other 27 checks passed.

3. Top run 32
=============

Synthesis, floorplan, placement and the tree stage ran as in run
dcu_top_31 (10,097 top registers, tree skew 83.6 ps at SS on estimates).
The hold stage's core pass added 2,757 delay cells, the ports pass 46, and
the shift pass, which now times the registers behind the FIFO clock gates
(hold 10.1 ps before and 14.2 ps after at FF), the rest. Its setup guard
then stopped::

    setup guard: 90 endpoints, 23 hold cells stepped down, 4 removed
    [ERROR EST-0104] inconsistent parasitics state
    Error: hold.tcl, 263 EST-0104

The guard removed hold cells by destroying them through the database, and
one of them had been stepped down by ``replace_cell`` in an earlier round.
A removal through the resizer stopped the same way until the parasitics
were estimated again first. Commit ``21fe7b6`` does both; the guard pass
then ran on the same input (3,712 hold cells, 4.74% of 7,126 um2, setup
-16.7 ps at SS on placement estimates). Run dcu_top_32 was not continued,
because the partition's outline changed under it. A copy of it on run
dcu_part_17's views ran on to the global route (setup +0.5 ps at SS after
the guard, on estimates) and into the detailed route, and was stopped after
27 min to free the cores for the partition.

4. Partition run 18
===================

``make dcu_part-views dcu_part-scan-shift PART_THREADS=8`` from commit
``b8c119a`` (17:41 to 19:05 UTC, the detailed route beside the copy of run
dcu_top_32 for its first half), then ``signoff run signoff/dcu_part.toml -j
6`` from commit ``338adc1`` (19:31 to 20:05 UTC). The die is 91.368 x 91.530
um again::

    FAIL  gatesim      19 of 22 items passed
        fail synth/test=capture: fails from seed3: ... channel 3 port did not change at edge T
        fail final/test=shift: fails from seed3: ... channel 3 port did not change at edge T
        fail final/test=capture: fails from seed3: ...
    PASS  goals        1 of 1 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF FAIL dcu_part (not signed off): 29 passed; failed: gatesim

=================================  ==============  ==============
Figure                             dcu_part_16     dcu_part_18
=================================  ==============  ==============
Synthesized cells                  20,000          20,174
Die area                           8,362.9 um2     8,362.9 um2
Cell area                          3,679.5 um2     3,619.2 um2
Setup slack, SS                    +19.2 ps        +20.2 ps
Hold slack, FF                     +9.8 ps         +7.0 ps
Power (sign-off workload)          17.41 mW        17.42 mW
Scan shift, final netlist          0 wrong         0 wrong of 4,359
=================================  ==============  ==============

The gate-level capture and shift runs from seed 3 read channel 3's output
stage unchanged at the test-mode entry edge, at both layouts of the mended
RTL. Group 3's gate was clocked at that edge (``group_clk[3]`` rose and the
host 3 queue of slice 3 took a push there), but channel 3's output stage was
empty, so its port could not change. The divider change had moved the entry
edge from 2314 to 2318, onto a gap in channel 3's random traffic, and the
RTL bench with the same random start fails the same way. The bench's entry
now waits for an edge after which every output stage holds a request and
makes the channels ready at the entry edge alone (commit ``69efcb9``); with
a group gate's enable forced low at that edge it fails as it should, for
each group. ``signoff run --only gatesim`` then passed every run (22 of 22),
and a new full sign-off at commit ``4bc214d`` (21:38 to 22:05 UTC, -j 8)
ended::

    SIGNOFF PASS dcu_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two RTL commits on the top followed the first
partition's sign-off start (``370861f`` and the documents after it); they
touch the AXI slave and the four-state bench and not the partition.

5. Top after the mended RTL
===========================

The top from synthesis on run dcu_part_18's views (run dcu_top_33, 10
threads and then 6 at low priority beside the sign-off) read -255.4 ps of
setup at SS after the tree stage's guard pass, where the copy of run
dcu_top_32 read -16.7 ps::

    Startpoint: u_clk_rst.held_q[1]$_DFF_P_
    Endpoint: fm_irq (output port clocked by axi_clk)
                -150.5   slack (VIOLATED)

Commit ``338adc1`` had ANDed the synchronized AXI reset, a core_clk
register, into the slave's outputs, so that they were known in the
four-state simulation before the slave's own reset stage had an axi_clk edge
of known phase. A core_clk edge between two axi_clk edges leaves the AXI
output budget no time. Commit ``370861f`` gates the outputs by the reset
stage alone again and keeps the synchronized reset on the registers; the
four-state bench watches axi_clk and the AXI4-Lite outputs from the sixth
edge after the release, the edge from which the Interface now defines them.
Four-state passes at both levels (10 of 10 over 3,132 cycles, 36 of 36 over
1,122) and the RTL bench passes (15 of 15). The ideal-clock timing of the
synthesized top reads fm_irq at +840.4 ps and the AXI4-Lite outputs at
+797.4 ps or more at SS. The top was started again from synthesis on that
commit at low priority and had not reached its detailed route when the
session ended; no top layout of the mended RTL was routed or signed off.

6. Not run
==========

Sign-off of a top on the mended RTL, the own checks on it (flat timing,
skew, SLVT, hold buffers, shift IR, scan shift), ``make checks-hold-buffers-test``
with its new ECO-named case (it needs a partition sign-off database; the
check's pattern was changed and its test written, but the test was not run),
and the ECO route probe of the global router on a routed layout with every
access point cleared, which needs a routed top.
