====================================================
Mutant proofs: partition mutant 27 and top mutant 16
====================================================

1. Cause
========

Mutant 27 of the partition's draw inverts bit 8 of ``u_map_port.entry_q``
at the flop output (``rtl/dcu_map_port.sv``, line 105). The inverted bit
also feeds the flop's own hold path, so the stored bit flips in every cycle
after an update is accepted and is back at its true value in the write
slot. The testbench does not catch it, and sign-off's own prover does not
clear it, because that prover cuts the SRAMs out and compares their input
pins in every cycle. The write data differ in the read slot of an update,
where the SRAM is enabled, so the rule that sets aside changes on idle RAM
pins does not apply either::

    Networks are NOT EQUIVALENT.  Time =     8.82 sec
    Output 0 of miter "proof_proof_miter" was asserted in frame 256.
    Output 0 of miter "spread" was asserted in frame 258.  Time =     0.42 sec

An earlier proof of the claim was made on a hand-edited copy of
``dcu_map_port`` alone and was not kept.

2. Proof
========

``make mutant-proof`` builds a miter of the two designs that sign-off's
mutants check writes: the original RTL as it reads it (``rtl.json``) and
the mutated netlist (``mutated.v``) with mutant 27 fixed on in place of its
plusarg. The script ``tests/mutants/miter.tcl`` stops when the number no
longer names this change in ``mutants.csv``. Both SRAMs of each copy are
cut out at their pins (``tests/mutants/sram_pins.v``). Address, enable and
write strobe are compared in every cycle, and write data only when the SRAM
is enabled and written. The read data come back as free inputs that both
copies share. Every partition output is compared in every cycle. Both copies
start from zeros, as in sign-off's prover, and the miter is proved with the
same ABC command (signal correspondence by induction, then ``dprove``).

A read returns a function of the addresses, enables, write strobes and
written data that came before it, in the project's SRAM model as in any
other. The proof therefore shows that no input sequence tells the mutant
apart at the partition's pins.

The run reused the folder of
``signoff run signoff/dcu_part.toml --only mutants -j 3`` (334 s), which
gave the same draw and the same single survivor::

    make mutant-proof mutant-proof-test PROOF_RUN_dcu_part=build/so_mut

3. Result
=========

The two proofs are listed below. Mutant 1, which the bench's latency run
catches, is the check that the same miter tells a real change apart.

======  ==========================================  ====================  ==================  ===============
Mutant  Change                                      Flops, after scorr    Verdict             Prover time
======  ==========================================  ====================  ==================  ===============
27      ``u_map_port.entry_q[8]`` inverted          8,732, 2,177          equivalent          6.5 s
1       ``u_lookup.check_offset[22]`` inverted      8,732, 2,297          not equivalent      21.9 s
======  ==========================================  ====================  ==================  ===============

The prover's lines for mutant 27::

    proof: miter of 316 inputs and 8732 flops
    miter   : i/o =  316/    2  lat = 8732  and =  79899  lev = 35
    miter   : i/o =  316/    2  lat = 2177  and =  23515  lev = 35
    No output failed in 7 frames.  Time =     0.00 sec
    Networks are equivalent.  Time =     6.46 sec

Building each miter takes about 20 s (1.0 GB), and both proofs 1 min 16 s
together.

4. Limits
=========

The proof starts from zeros, so a power-up state in which the two copies
differ is not covered. Scan is inserted after the RTL and is not in either
copy. Sign-off still counts mutant 27 as a survivor (29 of 30), since the
proof is the project's own and sign-off's draw does not replace it.

5. Top mutant 16
================

Top mutant 16 holds ``start`` at 1 in the set term of
``u_cfg_bus.window_read_wait`` (``rtl/dcu_cfg_bus.sv``, line 118). It is
claimed equivalent in func mode only, so ``make mutant-proof-top`` builds
the same miter on the top's mutants folder with ``test_mode`` and
``scan_en`` held low in both copies. The top's 293 clock gates are given a
latch model (``tests/mutants/clock_gate.v``), and Yosys ``clk2fflogic``
turns ``core_clk`` and ``tck`` into inputs that may rise in any step. The
attempt used the mutants folder of the top's last full sign-off run::

    make mutant-proof-top-whole PROOF_RUN_dcu_top=build/signoff/dcu_top PROOF_LIMIT=1500

Its figures are listed below.

==========================================  =========================================
Figure                                      Value
==========================================  =========================================
Miter build                                 122 s, 6.7 GB
Miter inputs and flops                      1,905 and 191,472
Flops after signal correspondence           162,395
Prover                                      no verdict, stopped at 1,500 s
==========================================  =========================================

Signal correspondence merged only 15% of the flops here, against 75% in the
partition, and ``dprove`` gave no verdict before the limit::

    miter   : i/o = 1905/    2  lat =191472  and = 970781  lev = 44
    miter   : i/o = 1905/    2  lat =162395  and = 927685  lev = 43
    No output failed in 7 frames.  Time =     0.03 sec
    Reached limit on the number of timeframes (8).
    dcu_top_16: prover failed or ran out of time

This whole-top attempt is kept as ``make mutant-proof-top-whole``. The
proof that closes takes only the register port region of the top (run
record ``mutant_16``), and ``make mutant-proof-top`` now runs that one.
