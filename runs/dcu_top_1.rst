=========================================================
dcu_top run 1: first floorplan, early sign-off, placement
=========================================================

1. Setup
========

The top was synthesized with the partition as a Liberty black box (29,094
cells). The partition views were the flow's estimate of a 93 x 93 um block
(``make dcu_top-estimate``), so every figure below that involves a partition
pin is an estimate. The outline came out at 408.024 x 260.010 um.

2. Early sign-off on the floorplan
==================================

``signoff run --early`` on ``2_floorplan.odb`` failed two checks::

    FAIL  constrained  24 of 26 items passed
            fail output_delay/shift: 1 outputs have no set_output_delay: axi_clk
    FAIL  sdc          24 of 30 items passed
            fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 125 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

In shift the AXI gate output reached port ``axi_clk`` with no clock defined
on it. The port now carries ``shift_clk_axi_out``, generated from
``shift_clk_axi``. The specification's port table gives budgets for host,
channel and AXI4-Lite ports in func and capture only, so the scan ports,
the JTAG pins, ``fm_irq`` and all functional ports in shift had delays
that no limit covered. Entries for them were added to ``dcu_top.toml``.
The first version set ``against = "pin"`` in two of them, which the lock
check refuses outside the locked file::

    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets

``fm_irq``, and the AXI4-Lite ports in shift, are therefore timed from the
mean arrival of the AXI clock inside the block.

3. Placement
============

Placement repair stopped with 32 setup failures in func, all of them
``scan_out`` ports of the partitions east of the keep-out::

    final |  0 |  185 |  0 |  0 |  0 | +0.0% | -59.151 | -16600.0 | -1113.8 | 32 | scan_out[127]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The scan ports had a 500 ps budget, the same as the partition gives itself
for its scan pins. With 260 ps of estimated clock-to-output in the partition
and about 350 um of wire to the west edge nothing was left. The pins now get
200 ps, which leaves 300 ps for the wire to the farthest column.

The results before and after the change are listed below (after is run 2,
on newer RTL).

=====================  =========  =========
Figure (func, SS)      Run 1      Run 2
=====================  =========  =========
Setup WNS              -57.5 ps   +6.2 ps
Setup TNS              -1046 ps   0 ps
Failing endpoints      32         0
=====================  =========  =========

Shift and capture were not timed in this run, and no global route was made.
