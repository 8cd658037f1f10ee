=======================================
dcu_top run 5: slew on the scan_en net
=======================================

1. Cause
========

Timing in func was met (5.4 ps of setup slack, 5.2 ps of hold slack at SS),
but the electrical section of the report listed 368 slew violations, every
one of them on an ``SE`` pin of a clock gate::

    u_xbar.g_slice[0].u_slice.g_completion[2].u_fifo.g_entry[1].u_gate.u_icg/SE  320.00 7439.81 -7119.81 (VIOLATED)

``scan_en`` reaches about 300 clock gates and the eight partitions. The port
buffer drove all of them, because the resizer leaves a net alone while case
analysis holds it, and every mode holds ``scan_en`` and ``test_mode``.
Runs 3 and 4 had the same fault, unnoticed (383 and 327 violations).

2. Fix
======

The placement stage now releases the case analysis on the two test pins for
port buffering and electrical repair, and sets it again before setup
repair. Run 6 has the result.
