====================================================
dcu_part run 5: SRAM pins on track, full flop names
====================================================

1. Setup
========

The first trial route of run 4 stopped at pin access on the lower SRAM::

    [WARNING DRT-0418] Term u_map_sram0.u_ram/rd_out[0] has no pins on routing grid
    [WARNING DRT-0418] Term u_map_sram0.u_ram/rd_out[1] has no pins on routing grid

Its pins are M4 bars 0.288 um apart, whose centres lie 0.060 um above the
macro's lower edge. Placed on the first row boundary (y = 1.080 um) they sat
0.024 um off the 0.048 um M4 track grid. The upper SRAM, at 43.200 um,
happened to be on it. The macro script now raises each SRAM by up to one M4
pitch until its pins sit on tracks, and the floorplan check tests every
SRAM pin against the grid. Run 4's database fails that item::

    FAIL  u_map_sram0.u_ram pins on M4 tracks 139 off track; rd_out[0], rd_out[1], rd_out[2], rd_out[3]

The nine flops without RTL names in run 4 were memory read registers, which
Yosys had merged into the read ports of the table, host port, lookup and
completion buffer arrays. Synthesis now runs with ``-nordff`` as well as
``-nofsm``, and every one of the 3,236 flops keeps its register name.

2. Results
==========

Synthesis gave 15,434 cells (2,141 um2). The placed and trial tree results
are listed below against run 4. Placement uses ideal clocks, and paths
through the SRAM rest on its typical view.

========================  ===========  ===========
Figure (SS)               Run 4        Run 5
========================  ===========  ===========
Placed func setup WNS     +27.4 ps     +22.6 ps
Placed capture setup WNS  +27.4 ps     +22.6 ps
Placed shift setup WNS    +3902 ps     +3886 ps
Placed setup TNS          0 ps         0 ps
Placed hold, ideal clock  -10.4 ps     -10.3 ps
Utilization               49.6%        49.9%
SLVT share, placed        10.8%        8.8%
Global route overflow     0            0
Tree func setup WNS       +24.1 ps     +6.2 ps
Tree hold WNS, FF         +0.4 ps      +10.9 ps
Hold buffers              887          750
Tree setup skew           201 ps       191 ps
========================  ===========  ===========

The worst placed path is still the drain query (+22.6 ps). After the tree
the func margin falls to +6.2 ps at SS, because the unbalanced tree adds its
skew to the port paths.

After the tree the worst path runs from ``cfg_addr[2]`` into the window
registers (+6.2 ps). Its input delay counts from the mean clock arrival
(293.8 ps), and that register's clock arrives 31 ps earlier.

3. Trial route
==============

With the lower SRAM on track the router reached every pin and cleared its
markers in six iterations, in 43 minutes on 4 threads::

    [INFO DRT-0195] Start 0th optimization iteration.    Number of violations = 3996.
    [INFO DRT-0195] Start 3rd optimization iteration.    Number of violations = 1.
    [INFO DRT-0195] Start 5th stubborn tiles iteration.  Number of violations = 0.

The signal wiring totals 80,424 um, mostly on M2 (23,958 um) and M3
(42,676 um), with 115 um on M6 and none above. The floorplan check passes
on the routed database, 16,285 routed nets included.

4. Not checked
==============

The routed database was not extracted or timed, and the KLayout DRC deck
was not run, so the router's count of 0 is the only DRC figure. The tree
stage is still a trial with 191 ps of skew against the 100 ps allowed.
The abstract for the top comes from the placed database with ideal clocks.
