=================================================
dcu_top run 10: placed top on the partition views
=================================================

1. Outline
==========

The outline is derived from the partition abstract (86.184 x 86.400 um).
Four partitions and three channels set the width. The column pitch is the
largest multiple of 0.432 um (eight sites, and nine M5 tracks) within one
partition and a 12 um channel, so every partition pin lies on a track of the
top. Two partitions, the spine and the two edge strips set the height, which
is rounded up to whole rows. The sizes are listed below.

=========================  ==========================================  ==========
Quantity                   Derivation                                  Value (um)
=========================  ==========================================  ==========
Column pitch               floor((86.184 + 12) / 0.432) x 0.432        98.064
Channel                    98.064 - 86.184                             11.880
Die width                  3 x 98.064 + 86.184                         380.376
Die height                 2 x 86.400 + 64 + 2 x 5, up to 0.27 rows    247.050
Edge strips                19 rows                                     5.130
Spine                      155.520 - 91.530                            63.990
Keep-out                   40 x 40, centred at x = 126.8, y = 123.4    40.000
Routing bands              south and north of the keep-out             11.880, 12.110
=========================  ==========================================  ==========

The plan's 408 x 260 um outline assumed a 93 um partition. Partitions 0 to 3
sit in the north row and 4 to 7 in the south row, mirrored about the x axis.
Rows stop one row short of the north and south edges and are split at the
keep-out. The supply grid passes ``check_power_grid`` on both nets, with no
strap, via or bump over the keep-out. The 39 bumps (eight columns and five
rows at 50 um, one left out) give 114 VDD and 120 VSS feed points.

2. Placed timing
================

The top holds 33,455 cells after synthesis and 5,328 um2 of its own cells
after placement, against 16,000 cells planned. Timing at SS, with placement
parasitics and ideal clocks, is listed below for each mode.

=======  ==========  ============  ========  =====================
Mode     Setup WNS   Setup TNS     Hold WNS  Slew, cap and fanout
=======  ==========  ============  ========  =====================
func     +79.5 ps    0             +5.3 ps   0
shift    +97.2 ps    0             +5.3 ps   0
capture  -75.2 ps    -3,265.8 ps   +5.3 ps   0
=======  ==========  ============  ========  =====================

All 54 failing endpoints in capture pass through an ``s_axi_*`` port or end
at ``fm_irq``::

    s_axi_wready (output)                  70.00  145.25  -75.25 (VIOLATED)

In capture the AXI gate passes two consecutive ``core_clk`` pulses, so
``axi_clk`` runs at 1.0 ns and the 900 ps AXI4-Lite budget leaves 70 ps.
The specification keeps that budget and a 2.0 ns ``axi_clk`` in capture, so
either the capture controller must pulse the AXI gate every second cycle or
the budget must change. This is open.

3. Routing bands
================

Global routing finished with no overflow (432,282 um of wire). The nets
that cross the line through the centre of the keep-out are counted on their
route guides against the horizontal tracks of each band.

======  =====  ======  ====  =====
Band    Layer  Tracks  Nets  Usage
======  =====  ======  ====  =====
south   M2     307     119   38.8%
south   M4     248     99    39.9%
south   M6     186     53    28.5%
north   M2     314     129   41.1%
north   M4     252     83    32.9%
north   M6     189     39    20.6%
both    all    1,496   517   34.6%
======  =====  ======  ====  =====

4. Early sign-off
=================

``make dcu_top-early`` on ``3_place.odb`` with the partition views::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    SIGNOFF PARTIAL dcu_top (not signed off): 5 passed

5. Not checked
==============

No clock tree was built, so hold was judged with ideal clocks at SS only,
and the FF corner was not timed. Static IR drop was not analysed. Scan is
not inserted, so the top's own chains and their ports are not judged. The
``[[crossing]]`` and ``[[allow]]`` entries of the sign-off configuration were
not run, since the crossings and structure checks need the final netlist.
The layout picture is ``dcu_top_10.png``.
