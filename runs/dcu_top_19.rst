==========================================================
dcu_top run 19: late and far registers, long wires, axi hold
==========================================================

1. Cause
========

Run dcu_top_18 ended SIGNOFF OPEN on four classes of miss, each read from
its paths on the routed database:

- The axi-to-group-0 chain link (-45.3 ps hold at SS) and
  ``u_axi_slave.rst_stage`` (-12.2 ps at FF) were repaired by no hold pass.
  core_clk reaches the registers under the axi gate as well as axi_clk, so
  the FF ports pass, which leaves core_clk register paths to the core pass,
  took them out with ``all_registers -clock core_clk``, and the core pass
  leaves out every axi_clk path.
- ``u_clk_rst.top_rst_stage`` gates the ready of every port and is placed
  among the channel ports, 176 um east of the other direct core_clk
  registers. Its leaf took four wire repeaters (about 150 ps at SS) and it
  stayed 46 ps past the balance target: port skew 59.4 ps and flat skew
  103.5 ps at SS.
- ``u_scoreboard.result_valid`` hung on a leaf whose other loads lie 52 um
  away across the keep-out: 73.9 ps of clock slew at TT.
- Nine data pins over 0.32 ns at SS sat on single wires of about 200 um,
  scan ports and crossbar credits into partition pins, which placement
  estimates had read under the limit. The same kind of wire, 310 ps from the
  crossbar's completion register into partition 0, set the flat timing miss
  of -56.5 ps (run dcu_top_17).

2. Fix
======

Commit ccd3183 changed the top flow as below; run dcu_top_19
repeats run dcu_top_18 from the same placement.

- The FF ports pass leaves out only the core_clk registers that no axi clock
  reaches.
- After the balance, an ungated register more than 0.8 of a delay buffer
  past the target whose path from core_clk holds two wire repeaters or more
  is clocked from the root point, and a second round of the balance gives
  it its delay chain there (five registers).
- A register more than 40 um from its leaf buffer gets a BUFx12 beside it,
  fed from the leaf buffer's input so that it keeps its arrival (25
  registers). Hung below the leaf buffer in a first trial, these buffers
  added their delay and spread the top registers to 90.5 ps at SS.
- Electrical repair after the tree repeats signal wires over 100 um, and
  the repair at global route reads the routes first, then repairs setup
  with a 30 ps margin.

The tree figures at SS on placement estimates, against run dcu_top_18::

    tree balanced  SS  top registers 10094  insertion 617.9 / 661.0 / 703.2 ps  skew 85.3 ps   (run 18)
    tree balanced  SS  top registers 10094  insertion 621.0 / 666.1 / 701.6 ps  skew 80.6 ps   (run 19)

Global route had no overflow. Detailed routing took 1 h 8 min on 14 threads
and ended with no violation, 529,258 um of wire and 474,369 vias. The layout
before fill is shown in ``dcu_top_19_final.png``.

3. Sign-off
===========

``signoff run signoff/dcu_top.toml -D top_out=build/dcu_top_19`` ended
SIGNOFF FAIL, 27 checks passed. Setup, hold and electrical met every item,
so their pending rows failed as rows under which nothing fails, and the
record check failed against the figures recorded for run dcu_top_18::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*/SS: nothing fails under the pending row dcu_top:electrical:slew/*/SS: remove the row
    FAIL  slack        54 of 56 items passed
            fail pending/setup/*/SS: nothing fails under the pending row dcu_top:slack:setup/*/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row dcu_top:slack:hold/*: remove the row
    FAIL  clocks       39 of 43 items passed
            fail slew/func/TT: 126.91 ps (at most 60), u_tap.ctrl_seen[3]$_DFF_P_/CLK; 2 of 10179 pins over
    FAIL  record       29 of 31 items passed
    SIGNOFF FAIL dcu_top (not signed off): 27 passed; failed: slack, clocks, electrical, record

The one real miss is new: the two registers clocked from the root point that
lie farthest from it, ``u_tap.ctrl_seen[3]`` and ``mbist_start[3]``, hang at
the end of a 100 um wire from their delay chain, which stands at the root
point (126.9 and 122.8 ps at TT). The flow now gives each such register a
buffer beside it in place of its chain's last buffer (commit 1e8f17b).

The project's checks on this run (``make checks``) are listed below with
runs dcu_top_17 and dcu_top_18.

================================  ==================  ==================  ==================
Figure                            run dcu_top_17      run dcu_top_18      run dcu_top_19
================================  ==================  ==================  ==================
Verdict                           FAIL, 22 pass       OPEN, 27 pass       FAIL, 27 pass
Setup, worst at SS                -1.6 ps, 1          -14.2 ps, 16        +2.5 ps
Hold, worst                       -42.7 ps at SS      -45.3 ps at SS      +1.5 ps at FF
Slew over 0.32 ns at SS           8 pins              9 pins              none
Port registers, worst at SS       54.6 ps             59.4 ps             49.5 ps
Clock pins over 60 ps at TT       1 (74.4 ps)         1 (73.9 ps)         2 (126.9 ps)
Flat core_clk skew SS/TT/FF       103.5/77.8/62.1     not run             83.0/60.2/49.9 ps
Flat setup at SS, func            -56.5 ps            not run             -38.5 ps
Flat hold at FF, func             -28.1 ps            not run             +0.7 ps
Traffic IR, VDD / VSS             not measured        1.64% / 1.50%       1.64% / 1.50%
Traffic power                     not measured        148.8 mW            149.3 mW
Cell area                         6,775.9 um2         6,775.9 um2         7,041.7 um2
================================  ==================  ==================  ==================

The worst flat path now runs from ``drain_block[3]`` at the scoreboard
(clocked at 666.8 ps) to ``u_part7/drain_busy``: 458 ps of top wire and
repeaters to the partition pin, which it reaches with 183 ps of slew, and
452 ps inside. Sign-off at the top times the same path through the
partition's Liberty view at +2.5 ps, whose setup arc at ``drain_block[3]``
is 242.7 ps where the flat netlist gives 283.7 ps (internal data less
internal clock plus setup). The view was written from a session whose
inputs were driven by a BUFx2, and the top drives this pin over a long wire
into the partition's BUFx16f input buffer. Giving the view a maximum input
transition near that of its own closure, so that the top repeats such wires
at the pin, is the next fix; it is not made here.

4. ECO
======

The ECO (``eco.tcl`` with its hold cells in the three-corner session) found
1,169 hold misses from axi_clk into the event queue that sign-off does not
have, because the generated axi clocks mix their latencies across loaded
corners. With the hold cells timed one corner at a time (``eco_hold.tcl``,
commit 8d7d810) it made 83 changes: a BUFx4 at each of the two slow clock
pins, resized cells on the scoreboard paths (setup 2.5 to 19.9 ps in its own
view), one hold cell at FF and 73 at SS. Its route, with the nets of the
changed cells' row neighbours rerouted as well (522 nets), stopped in the
first iteration::

    [ERROR DRT-1231] Pin u_xbar.g_slice\[0\].u_slice.g_completion\[4\].u_fifo.entries\[30\]$_DFF_P_/SE does not have access point

The flop lies 12.5 um from the nearest change and its SE net was not
touched; a row neighbour of a new cell shares that net. Neighbour rerouting
had been tried and taken out after run dcu_top_16, and stays out. The ECO
remains off the path to the final layout.

5. Not run or unchecked
=======================

Of the flat timing sessions, shift passes (setup +7.2 ps at SS, hold
+6.3 ps at FF) and capture fails on the same path as func (-38.5 ps).
``make shift-ir-own`` was not run on this run. The tree database
``4_1_tree.odb`` of this folder was later rewritten by a stamp rebuild with
a copy of the same script differing in indentation only; its tree report
lines are equal to the original log's.
