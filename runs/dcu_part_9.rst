===========================================================
dcu_part run 9: scan enable over 8 cycles in the trial tree
===========================================================

1. Setup
========

The first trial tree on the scanned placement, with the hold buffer limit at
8% of instances, stopped in hold repair::

    [INFO RSZ-0046] Found 2943 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1749 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup repair after the tree had also ended on the scan enable tree::

    final |  ... |  -30.411 |  ... | u_table.entry_tag\[4\]\[11\]$_DFFE_PP_/SE

The flow constraints timed ``scan_en`` at 1 GHz, although it changes only
while the capture controller holds every scanned clock off for 8 cycles. They
now carry a multicycle path of 8 from ``scan_en``. Placement and the trial
tree were repeated with it, with the hold buffer limit at 20% of instances as
the tree settings now give.

2. Results
==========

The placed and trial tree figures are listed below, at SS for setup and at FF
for hold, with the tree propagated after it is built.

==============================  ==============  ==============
Figure                          Placed          Trial tree
==============================  ==============  ==============
Func setup WNS, SS              +5.7 ps         +4.3 ps
Setup TNS, SS                   0 ps            0 ps
Shift setup WNS, SS             +3,102.0 ps     +2,871.5 ps
Hold WNS, all modes, FF         not timed       +13.1 ps
Hold buffers                    none            3,804
Hold buffer area                none            277.3 um2 (7.54%)
Clock skew at the flops, FF     ideal           29.5 ps
Utilization                     58.0%           not measured
==============================  ==============  ==============

The report lines of the trial tree::

    SS report: cts func setup WNS 4.3 ps TNS 0.0 ps, hold WNS 34.6 ps
    FF report: cts shift setup WNS 3660.5 ps TNS 0.0 ps, hold WNS 13.1 ps
    FF report: cts capture setup WNS 235.1 ps TNS 0.0 ps, hold WNS 13.1 ps
    hold buffers 3804  area 277.3 um2  7.54% of 3676.4 um2

Of the hold buffers, 3,248 feed a scan input and 368 a functional D pin. A
chain link is a flop output wired straight to its neighbour's SI, so with the
15 ps flow margin and 8 ps uncertainty nearly every link needs one buffer.

3. Open points
==============

The hold buffer area is within the 8% target with 0.46 points to spare, and
nearly all of it serves the chains. The trial was not routed, so hold after
extraction is not yet known.
