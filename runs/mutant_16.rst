==============================================
Mutant proof: top mutant 16, register port
==============================================

1. Cause
========

Top mutant 16 holds ``start`` at 1 in the set term of
``u_cfg_bus.window_read_wait`` (``rtl/dcu_cfg_bus.sv``, line 118). The flag
then stays set while the slave holds a window read, one ``axi_clk`` cycle
longer than in the design, and ``response_data`` is loaded once more at the
next midpoint. The claim is that no functional input sequence tells the two
apart. It is claimed for func mode only, because the flag does differ when
capture pulses meet a pending window read.

The earlier proof built its miter of the whole top, all eight partitions in
both copies (1,905 inputs, 191,472 flops). Signal correspondence merged 15% of
the flops, and ``dprove`` gave no verdict within 1,500 s, nor within 9,000 s.
The partitions take no part in the claim, yet the prover had to relate both
copies of them.

2. Region
=========

The proof now takes only the part of the top that the claim is about. The
region holds three units:

=================  ====================================================
Unit               Reason
=================  ====================================================
``u_cfg_bus``      holds the mutant
``u_axi_slave``    drives every request input and reads the response
``u_clk_rst``      makes ``axi_clk`` and ``axi_midpoint``, whose order
                   the claim rests on, and the resets of both units
=================  ====================================================

Nets from the rest of the top enter the region as cut inputs. Each is a free
input in every step, shared by both copies, and no assumption is placed on
it. The cut inputs are listed below.

=========================================  ========================================
Source                                     Cut inputs
=========================================  ========================================
Partitions                                 ``cfg_rdata``, ``map_ready``, ``map_empty``
Event queue                                ``event_full``, ``event_level``
Scoreboard                                 ``ack_empty``, ``ack_head_kind``,
                                           ``ack_head_tag``, ``ack_head_block``,
                                           ``ack_level``, ``ack_pushed``,
                                           ``releases_pending``
Sequencer                                  ``sequencer_busy``, ``err_inject_arm``
Test access port                           ``mbist_done``, ``mbist_fail``
=========================================  ========================================

Every net that leaves the region is compared in every step. These are the
region's top outputs (``axi_clk``, the AXI4-Lite outputs and ``fm_irq``) and
the nets that the rest of the top reads: ``group_clk``, ``core_rst_n_sync``,
``top_rst_n``, ``axi_midpoint``, ``request_wdata``, ``new_event_index``,
``new_event_host``, ``new_event_kind``, ``new_event_writable``,
``event_push``, ``ack_pop``, ``err_inject_write``, ``cfg_valid``,
``cfg_write`` and ``cfg_addr``. The fields of ``request_wdata`` that reach
the event queue and the partitions are compared as part of it. Both copies
of the region must give the same outputs for every sequence at their inputs.
The rest of the top is the same cells in both copies and reads the region
only through compared nets, so the two tops are then equivalent as well.
``test_mode`` and ``scan_en`` are held low, and every clock is free, as in
the earlier proof.

The region is cut from the two designs that sign-off's mutants check writes.
The mutated netlist carries no net names, so the original (``rtl.json``)
first passes the same netlist writer (``pmuxtree``, ``bwmuxmap``,
``write_verilog -noattr``), and both are read back by Yosys.
``tests/mutants/region.py`` then takes the fan-in of the compared nets up to
the cut inputs in the original and finds each of its cells in the mutated
netlist, with every mutant switched off, from the ports and the named clock
gates. The script stops the proof when:

- a cell of the region has no counterpart with the same type, parameters and
  connections,
- a net leaves either copy's region without being compared, or enters the
  mutant's region other than as a cut input,
- a cut input is driven from inside the region, or
- the chosen mutant lies outside the region.

With one mutant switched on, each other mutant gate passes its input
through. The cells outside the region are therefore the original's in both
copies.

3. Run
======

The mutants folder came from
``signoff run signoff/dcu_top.toml --only mutants -j 2`` (1,112 s), which
drew the same 30 mutants with mutant 16 the only survivor. The proofs were
run with::

    make mutant-proof-top mutant-proof-top-test PROOF_OUT=build/mutant_proof_s15

Mutant 0 (``u_axi_slave.local_known`` stuck at 0), which the bench's latency
run catches, is the check that the same cut tells a real change apart. The
results are listed below.

======  =====================================  =================  ================  ===========
Mutant  Change                                 Flops, after scorr Verdict           Prover time
======  =====================================  =================  ================  ===========
16      ``u_cfg_bus.start`` stuck at 1         899, 755           equivalent        10.0 s
0       ``u_axi_slave.local_known`` stuck at 0 899, 127           not equivalent    0.14 s
======  =====================================  =================  ================  ===========

The lines for mutant 16 are::

    proof: region of 552 cells (57 flip-flop cells), 31 more in the mutant (30 mutant gates)
    proof: cells matched to the mutant 552, 0 among identical cells
    proof: miter of 393 inputs and 899 flops
    miter   : i/o =  393/    2  lat =  899  and =   5612  lev = 31
    miter   : i/o =  393/    2  lat =  755  and =   5289  lev = 31
    No output failed in 7 frames.  Time =     0.00 sec
    Verification of invariant with 1144 clauses was successful.  Time =     0.03 sec
    Networks are equivalent.  Time =    10.04 sec

For mutant 0 the prover reports ``Networks are NOT EQUIVALENT`` with the
miter output asserted in frame 17. The 57 flip-flop cells hold 214 bits in
each copy. The rest of the 899 flops are added by ``clk2fflogic``, which
keeps the last value of each clock, latch and register input. The region's
build takes 18 s (0.7 GB), and each proof takes under 30 s in all.

The table below compares the two scopes for mutant 16.

==============================  ==================  ======================
Figure                          Whole top           Register port region
==============================  ==================  ======================
Miter inputs                    1,905               393
Miter flops                     191,472             899
Flops after scorr               162,395             755
Miter build                     122 s, 6.7 GB       18 s, 0.7 GB
Verdict                         none at 1,500 s     equivalent, 10.0 s
==============================  ==================  ======================

The whole-top miter is kept as ``make mutant-proof-top-whole``, outside
every other target.

As a check of the func mode condition, the same region was proved once with
``test_mode`` and ``scan_en`` left free. The prover then found the
difference in frame 13 (``Networks are NOT EQUIVALENT``, 2.2 s). This run is
not kept as a target.

4. Limits
=========

The cut inputs may change in any step, which the partitions and the queues
cannot do, so the proof covers more than the design allows. The proof
starts from zeros in both copies, as sign-off's prover does, so a power-up
state in which the copies differ is not covered. Scan is inserted after the
RTL and is in neither copy, and test mode is not claimed. The original is
read through the netlist writer that produced the mutated netlist rather
than straight from ``rtl.json``. Sign-off still counts mutant 16 as a
survivor, since its draw does not take the project's proofs into account.
