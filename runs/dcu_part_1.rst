==========================================================
dcu_part run 1: first synthesis and placement of the RTL
==========================================================

1. Setup
========

The partition RTL was synthesized at SS with ``OT_DEPTH`` 64, LVT, RVT and
SLVT cells, DFFHQx4 excluded and Yosys clock gating onto ICGx1_ASAP7_75t_R.
Logic was mapped with the default ABC script of ``abc -D 1000``. Spine ports
had 500 ps outside the partition, and capture mode left ``rst_n`` free. The
core was square, held by the SRAM stack plus a 2 um halo above and below.
Timing is at SS with ideal clocks and placement parasitics. The SRAM has a
typical view only, so every path through it is an estimate.

2. Results
==========

The first synthesis gave the cell count below.

==========================  ===========
Item                        Value
==========================  ===========
Cells, SRAMs included       13,716
Flops                       3,153
Clock gates                 77
Cell area                   1,958 um2
SLVT share                  9.8%
==========================  ===========

This is about half of the planned 26,000 cells. At 53% the logic and SRAMs
would fill a core of 80 um, shorter than the 84 um SRAM stack, so the stack
set the side at 88 um and the placed utilization was 43.9%.

Placement repair left three failing endpoints::

    final |  0 |  170 |  7 |  0 |  0 | +0.0% | -133.124 | -10783.2 | -331.8 |  3 | map_wr_ready
    [WARNING RSZ-0062] Unable to repair all setup violations.

3. Diagnosis
============

In capture, ``test_mode`` bypasses the reset stage, so ``rst_n`` reaches
``map_wr_ready`` and ``host_req_ready`` through three gates. With 500 ps on
each side the path had 0 ps to spend::

    500.0  500.0 ^ input external delay
     35.0  535.0 ^ rst_n (in)
     ...
           599.9 ^ map_wr_ready (out)
    -500.0 470.0   output external delay
                -129.9   slack (VIOLATED)

In func the worst path ran from ``drain_block`` through the 64 table
comparisons to ``drain_busy`` (-69.6 ps). Four buffer levels fan the query
out to 832 comparator inputs before any logic. Below it, the picker's
find-first from ``done[0]`` to ``release_index[3]`` had 16 gates in a row of
AND2 to AND5, although the RTL writes a log-depth prefix OR. The default
ABC script had rebuilt it as a chain.

The floorplan check also failed on 2,126 supply pins of 1,063 repair
buffers, which the placement script never joined to VDD and VSS.

4. Changes for run 2
====================

The changes below were made together.

* Logic is mapped with the flow's own delay script (``&syn2``, ``&if -g``,
  ``&synch2``, then buffering and sizing), which balances AND and OR trees.
* The spine budget was derived again. The top needs 60 ps clock-to-output
  and about 350 um of repeated wire at 60 ps per 100 um, so 270 ps. Spine
  ports now get 400 ps outside, as the host ports do, and the partition
  keeps 570 ps after uncertainty.
* Capture holds ``rst_n`` high by case analysis, because the tester keeps
  it static through the capture pulses. Func still times the reset input.
* ``global_connect`` follows global placement and repair.

5. Not checked
==============

No clock tree was built, so hold (-10.3 ps, ideal clocks) was not repaired
and port budgets count from an ideal clock. No global route was run.
