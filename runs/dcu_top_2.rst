===============================================
dcu_top run 2: placed timing in the three modes
===============================================

1. Setup
========

The RTL had moved on (33,399 cells after synthesis with the speed script).
Partition views were still the estimate. Placement met setup in func with
6.2 ps to spare, and the three modes were then timed on the placed database
at SS with ideal clocks.

2. Resets in the test modes
===========================

Shift and capture showed outputs failing in the path-delay group::

    s_axi_wready (output)     100.00  313.85  -213.85 (VIOLATED)
    ch3_cpl_ready (output)    500.00  656.79  -156.79 (VIOLATED)

With ``test_mode`` high the reset synchronizers are bypassed, so
``axi_rst_n`` and ``core_rst_n`` reach the ready outputs through gates. The
1000 ps bound on the reset inputs then left 100 ps after the 900 ps output
delay. The tester holds both resets released for a whole scan pattern, so
shift and capture now set case analysis on them. In func they remain
asynchronous inputs bounded by ``set_max_delay``.

3. AXI4-Lite in capture
=======================

In capture the AXI gate passes the same two consecutive ``core_clk`` pulses
as the group gates, so ``axi_clk`` is defined there at 1.0 ns. The AXI4-Lite
port budget of 900 ps then leaves 70 ps, and every path through an
``s_axi_*`` port fails::

    s_axi_awready (output)       70.00  150.78  -80.78 (VIOLATED)
    u_axi_slave.wready_q/D      951.70 1024.97  -73.27 (VIOLATED)

This is a conflict between the capture controller, which pulses the AXI gate
on consecutive cycles, and the port table, which keeps the 0.9 ns AXI4-Lite
budget and a 2.0 ns ``axi_clk`` in capture. It was left open, with the
constraints stating the clock that the hardware produces.

4. Bands beside the keep-out
============================

Counted on the global-route guides, 571 nets cross the keep-out, 276 in the
south band and 295 in the north band, against 732 and 749 horizontal tracks
on M2, M4 and M6 (38% and 39%).

The table below compares run 2 with run 3, which has the reset case
analysis.

======================  ==========  ==========
Figure (SS, placed)     Run 2       Run 3
======================  ==========  ==========
Shift setup WNS         -213.9 ps   +71.7 ps
Capture setup WNS       -213.9 ps   -80.8 ps
Func setup WNS          +6.2 ps     +38.5 ps
======================  ==========  ==========
