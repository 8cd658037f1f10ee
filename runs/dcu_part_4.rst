==================================================
dcu_part run 4: register names and a trial tree
==================================================

1. Setup
========

Yosys extracted and recoded state machines in run 3, so 11 flops lost the
names of their RTL registers. Run 4 synthesizes with ``-nofsm`` and takes the
RTL updates to memory BIST and the find-first encoder. It also adds a trial
clock tree stage, repaired at SS and FF in one session, to see the hold cost
before the tree stage is designed. Placement figures use ideal clocks.
Paths through the SRAM rest on its typical view and are estimates.

2. Results
==========

Synthesis gave 15,343 cells (2,127 um2), 3,246 flops and 77 clock gates.
Nine flops still carry generated names. The placed results are listed
below, against run 3.

======================  ===========  ===========
Figure (SS, placed)     Run 3        Run 4
======================  ===========  ===========
Func setup WNS          +21.1 ps     +27.4 ps
Capture setup WNS       +21.1 ps     +27.4 ps
Shift setup WNS         +3866 ps     +3902 ps
Setup TNS, every mode   0 ps         0 ps
Hold WNS, ideal clock   -11.7 ps     -10.4 ps
Utilization             48.7%        49.6%
SLVT share, placed      10.3%        10.8%
Global route overflow   0            0
======================  ===========  ===========

The trial tree stage gave the slacks below, with placement parasitics and
propagated clocks.

=========  ============  ============  ============  ============
Mode       Setup SS      Hold SS       Setup FF      Hold FF
=========  ============  ============  ============  ============
func       +24.1 ps      +32.1 ps      +282.9 ps     +0.4 ps
capture    +24.1 ps      +32.1 ps      +282.9 ps     +0.4 ps
shift      +3902 ps      +32.1 ps      +4031 ps      +0.4 ps
=========  ============  ============  ============  ============

Hold repair found 1,010 failing endpoints and inserted 887 buffers
(64.7 um2, 2.8% of cell area). The tree itself is not balanced::

    Clock core_clk
     310.96 source latency u_issue.g_credit[1].count[0]$_SDFFE_PN0P_/CLK ^
    -139.55 target latency _26812_/CLK ^
      30.00 clock uncertainty
     201.41 setup skew

The placed layout is shown in ``dcu_part_4_place.png``. The SRAMs fill the
west edge. At 49.6% the placer leaves open areas beside the upper SRAM and
under the north edge, and the trial route found no overflow.

3. Diagnosis
============

The 77 clock gates split the tree, and the builder balances gated and free
branches only coarsely. With 170 ps between the earliest and latest flops,
port inputs with a minimum delay of 0 ps, counted from the mean arrival, need
hold buffers at the late flops, which is where most of the 887 went. The
specification allows 100 ps of core_clk skew.

4. Open points
==============

The tree stage is a trial. It needs balancing across the clock gates, and
the SRAM clock pins belong on the register tree, before its figures count.
The nine flops with generated names have not been traced to their RTL
registers. No detailed route was run, so no DRC count exists.
