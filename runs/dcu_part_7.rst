=================================================
dcu_part run 7: mux-D scan in 16 stitched chains
=================================================

1. Setup
========

Scan is added to the partition flow as two steps. After the floorplan,
``scripts/scan_replace.py`` makes every DFFHQN flop again as the SDFH flop of
the same Vt and drive, with SE on ``scan_en``, and moves the test enable of
every clock gate from the synthesis tie cell to ``scan_en``. After global
placement, ``scripts/scan_stitch.py`` cuts the flops into 16 vertical strips
of equal count, west to east, and orders each strip north through its west
half and south through its east half, so both ends of a chain lie near the
scan pins on the south edge. Detailed placement and repair follow in the
placement stage as before. The RTL and the rest of the flow are those of
commit f9dede9. The comparison run repeats the same flow without the scan
steps.

The first stitch stopped on its own trace of the new chains::

    scan_stitch: chain 1 does not trace back as stitched: ends after 273 flops at ['scan_out[1]', 'cfg_rdata[11]']

The last flop of chain 1 is the ``cfg_rdata[11]`` register, which also drives
its output port. The trace now takes the one ``scan_out`` port among the ports
that a chain's last net reaches.

The first shift report then listed every gated flop as unconstrained::

    check_setup:
    Warning: There are 6547 unconstrained endpoints.
      scan_out[10]
      mbist_done$_SDFFE_PP0P_/SI

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
and the shift constraints held ``scan_en`` at 1. ``constraints/dcu_part_shift.sdc``
now holds only ``test_mode``, so functional paths are also timed at the 5 ns
shift period. The shift report then gave 3,150.6 ps of setup slack at global
placement with no unconstrained endpoint.

2. Results
==========

The table below compares the placed partition with and without scan. Timing
is at SS with ideal clocks and placement parasitics, and paths through the
SRAM rest on its typical view.

==============================  ==============  ==============
Figure                          Without scan    With scan
==============================  ==============  ==============
Placed cells, taps excluded     19,198          19,613
Flops                           4,359 DFFHQN    4,359 SDFH
Cell area                       2,799 um2       3,224 um2
Utilization                     52.7%           58.1%
SLVT share, placed              11.5%           12.3%
Global place func setup WNS     -117.9 ps       -306.5 ps
Placed func setup WNS           +20.8 ps        +5.6 ps
Placed setup TNS                0 ps            0 ps
Placed shift setup WNS          +3,888.8 ps     +3,869.8 ps
Placed hold WNS, ideal          -9.2 ps         -3.5 ps
Global route overflow           not run         0 (20.97% used)
Chains                          none            16 of 272 to 273
==============================  ==============  ==============

The report lines with scan::

    report: place func setup WNS 5.6 ps TNS 0.0 ps, hold WNS -3.5 ps
    report: place shift setup WNS 3869.8 ps TNS 0.0 ps, hold WNS -3.5 ps
    report: place capture setup WNS 5.6 ps TNS 0.0 ps, hold WNS -3.5 ps

The worst path at global placement runs from ``drain_block[8]`` through seven
timing-driven buffers to ``drain_busy``. Repair in the placement stage closes
it, and the placed margin fell from 20.8 to 5.6 ps.

The floorplan check holds the placed database to the scan targets and to the
chain definition file::

    PASS  scan chain length                16 chains of 272 to 273 flops, limit 320
    PASS  scan chain balance               shortest 272 is 99.6% of the longest, limit 95%
    PASS  scan flops in chains             4359 of 4359 scan flops, 0 twice
    PASS  scan chain clocks                one clock domain per chain
    PASS  scan chain file                  build/dft/dcu_part/dcu_part_chains.json matches the netlist

Each bad case of ``make dcu_part-scan-test`` fails on its own item, as listed
below.

=============  ====================================  ==========================================
Case           Change to the stitched database       Failed item
=============  ====================================  ==========================================
unbalanced     20 flops of chain 15 moved to 14      balance, 252 is 86.3% of 292
long_chain     60 flops of chain 15 moved to 14      length, 332 flops against 320
second_clock   one flop of chain 3 on a new clock    clocks, chain 3 on clk and other_clk
sync_end       last flop of chain 2 renamed stage1   ends, chain 2 ends on u_test_sync.stage1_reg
=============  ====================================  ==========================================

The shift simulation (Icarus, Liberty functions for the combinational cells,
own models of the flops and clock gates) shifts random data through all 16
chains for 562 cycles. Every bit at ``scan_out`` and every flop after the first
fill matched, with the parity of the chain file::

    flops: 4359 compared after the fill, 0 wrong
    SCAN SHIFT PASS

With two scan inputs of chain 5 crossed, the same simulation failed::

    chain 5: 290 bits compared at scan_out, 155 wrong
    flops: 4359 compared after the fill, 169 wrong
    SCAN SHIFT FAIL

3. Open points
==============

The core is sized from the synthesized area before the swap, so scan raises
utilization from 52.7% to 58.1%, against the 53% start that the plan gives.
The clock tree, hold repair and route were not repeated with scan in this
run. The chains leave the SDFH outputs as they are, so a chain inverts at
every flop and the chain file gives each flop's parity. The top has no scan
yet.
