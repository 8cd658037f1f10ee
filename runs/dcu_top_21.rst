==========================================================
dcu_top run 21: run 19 with the far registers buffered
==========================================================

1. Cause and fix
================

Run dcu_top_19 failed sign-off only on two clock pins at 126.9 and 122.8 ps
of slew at TT, the registers that the tree clocks from the root point and
that lie farthest from it, at the end of a 100 um wire from a delay chain
standing at the root point. Commit 1e8f17b gives each such register a BUFx12
beside it in place of its chain's last buffer, and commit 8d7d810 gives
every leaf whose registers arrive more than 22 ps before the target a delay
chain ahead of its buffer or gate. Run dcu_top_21 repeats run dcu_top_19
from the same placement with the flow of commit 8d7d810, without the ECO
(``TOP_FINISH_IN=5_route``).

The tree figures at SS on placement estimates::

    early leaves: 44 delay buffers
    registers clocked from the root point: 5 buffers beside them, 5 idle chain buffers removed
    tree balanced  SS  top registers 10094  insertion 634.6 / 666.7 / 701.4 ps  skew 66.8 ps

Global route had no overflow. Detailed routing took 1 h 33 min on 14
threads, with a CI run beside it, and ended with no violation, 529,423 um
of wire and 475,001 vias. The layout before fill is shown in
``dcu_top_21_final.png``.

2. Sign-off
===========

``signoff run signoff/dcu_top.toml -D top_out=build/dcu_top_21 --record``
ended SIGNOFF FAIL, 28 checks passed::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 27 pins over; worst _48067_/A 0.3337 ns (at most 0.32), _46858_/A 0.3335 ns (at most 0.32)
            fail slew/func/FF: 34 pins over; worst _48067_/A 0.346 ns (at most 0.32), _46858_/A 0.3459 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.015046 ns (at least 0), u_xbar.g_slice[0].u_slice.tail_valid$_SDFFE_PP0P_/QN to ch0_req_addr[20]$_DFFE_PP_/D; 4 of 21980 endpoints miss
    PASS  clocks       42 of 42 items passed
    SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: slack, electrical

The clock fix holds: clocks passes every item. Every slew miss is a load of
one net of 99 loads driven by a BUFx10 that the placement repair inserted
(``place6811``), whose routed wire sets a slew that depends little on the
corner, and the setup misses run through the same net. Run dcu_top_19 met
both with the same placement, so the net sat just under the bar there. The
placement repair left 30 such nets of 65 to 117 loads. The flow now gives
repair a fanout bar of 64 (commit 933bfcd). A bar of 32,
tried at placement first, split 425 nets and cost 34 ps of setup on
estimates; 64 split the 30 and cost none.

================================  ==================  ==================
Figure                            run dcu_top_19      run dcu_top_21
================================  ==================  ==================
Verdict                           FAIL, 27 pass       FAIL, 28 pass
Setup, worst at SS                +2.5 ps             -15.0 ps, 4
Hold, worst                       +1.5 ps at FF       +4.6 ps
Slew over 0.32 ns                 none                27 pins at SS
Clock pins over 60 ps at TT       2 (126.9 ps)        none
Cell area                         7,041.7 um2         7,051.5 um2
Traffic power                     149.3 mW            149.4 mW
================================  ==================  ==================

3. Not run or unchecked
=======================

The chain check and the scan shift simulation of the final netlist pass
(37 chains of 268 to 276 flops, 10,038 flops, 0 wrong). ``make checks`` on
this run is listed in the table of the README where it finished before this
record; ``make shift-ir-own`` was not run.
