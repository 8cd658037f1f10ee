====================================================
dcu_top run 13: top flops do not fit 26 scan chains
====================================================

1. Setup
========

The partition's scan scripts were run on the top with ``flow/dcu_top/scan.tcl``,
outside ``make``, on the floorplan of run 12. The TAP, the clock unit and the
MBIST start edge registers are excluded, because they run on tck or on the
free-running core_clk. The group and axi gates keep their test enable low. The
axi gate's flops are counted with group 0, which pulses on the same edge. The
swap was followed by the top's placement script unchanged, and the stitch ran
on the placed database, since that script places and legalizes in one step
and the stitch adds no cell.

2. Results
==========

The swap and the stitch report::

    scan_replace: 10038 SDFHx1_ASAP7_75t_L, 34 clock gates with SE on scan_en
    scan_stitch: 26 chains of 358 to 449 flops, 10038 in all, 4 clock domain(s)

The other 288 clock gates of the top already take ``scan_en`` from the RTL.
The scanned flops fall into the shift domains listed below.

=======================================  ========  ==============  ==================
Domain                                   Flops     Chains as set   Flops per chain
=======================================  ========  ==============  ==================
group 0 (with the axi gate, 144 flops)   3,588     8               448 to 449
group 1, 2 or 3                          2,150     6 each          358 to 359
=======================================  ========  ==============  ==================

The chain check fails on both targets::

    FAIL  scan chain length                26 chains of 358 to 449 flops, limit 320
    FAIL  scan chain balance               shortest 358 is 79.7% of the longest, limit 95%
    PASS  scan chain clocks                one clock domain per chain

The planned 7,500 top flops have become 10,038 scanned flops, so 26 chains
cannot hold them within 320. With the partition chains at 272 to 273 flops,
every top chain must hold 260 to 287 flops for all 154 to stay within 5%.
Group 0 then needs 13 chains (276 flops) and groups 1 to 3 need 8 each (268 to
269), 37 chains in all, whose shortest is 97.1% of the longest. That takes
``TOP_SCAN_CHAINS`` from 26 to 37 and the scan ports from 2 x 154 to 2 x 165
pins on the west edge.

The scanned top placed with a setup WNS of +38.7 ps in func at SS (run 12,
+61.4 ps). Cell area, taps included, rose from 5,513 to 6,253 um2.

3. Open points
==============

The chain count and the scan ports are declared in the RTL and must change
before the top flow takes the scan steps. The top's shift simulation needs a
model of the partitions' chains and was not run.
