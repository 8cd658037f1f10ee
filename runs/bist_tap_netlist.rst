==========================================================
Memory BIST and TAP on the final netlists
==========================================================

1. Setup
========

Memory BIST and the TAP were simulated on the final netlists of runs
dcu_part_12 and dcu_top_15, with the testbench of commit ``4c81dca`` and the
make target of commit ``92005c6``. The netlists are the ones that each
level's sign-off run exports from its final database, and they are listed
below.

=========  ===========  ==========================  ==================
Level      Run          Netlist                     SHA-256, first 16
=========  ===========  ==========================  ==================
dcu_part   dcu_part_12  ``build/dcu_part/final.v``  565e1daa14055828
dcu_top    dcu_top_15   ``build/dcu_top/final.v``   9d98397b1160fc9b
=========  ===========  ==========================  ==================

The partition's netlist was simulated with the top's RTL by
``signoff run signoff/dcu_part.toml --only gatesim``, and the top's netlist
with the partition's RTL by the same check of ``signoff/dcu_top.toml``. Both
netlists together were simulated by ``make gatesim-both``, which reads the
top's netlist with the partition's netlist in all eight slots, the cell
functions from the TT Liberty files and the clock gates from
``tests/gatesim/clock_gates.v``. Every simulation is zero-delay. The
SRAMs are the project's own model, ``tb/fakeram_256x64.v``.

2. Runs
=======

The testbench runs that cover memory BIST and the TAP are listed below. The
two new runs take 1.9 s of the 7.2 s that all 11 runs take on the RTL in
the top's bench check.

==========  ==================================================================
Run         Content
==========  ==================================================================
mbist       BIST through the TAP in mid-traffic, a stuck cell in every SRAM,
            a start during the map clear (existing run)
tap         IDCODE after ``trst_n``, the data register length of all 16
            instruction codes, ``trst_n`` with tck stopped low in Shift-DR,
            high in Pause-IR and low in Run-Test/Idle during BIST, each
            partition started by its own Update-DR edge, MBIST_STATUS
            captured at the third tck edge after the last BIST ended
mbist_sram  five rounds of BIST in all eight partitions, with a stuck-at-1
            cell in SRAM 0 of each partition in one round and in SRAM 1 in
            another, and the cell's SRAM found by lookups of its word
==========  ==================================================================

The SRAM model plants a cell in one instance when the bench sets its bit in
``fakeram_256x64_fault::planted``, indexed 2 x partition + SRAM. Each
instance reads its own number from its instance path, which holds
``u_part<p>`` and ``sram<s>`` in the RTL and in both netlists. The BIST
fail bit is per partition, so the SRAM is found at the host port. The cell
stays stuck through the map clear, and a lookup of its entry completes with
STATUS_PARITY in the SRAM that holds it and with STATUS_DECODE in the other.
No two partitions hold their cells in the same pair of rounds, so the fail
bits of the five rounds tell all eight partitions apart.

3. Results
==========

Every run passed in every configuration below, and a count of 4 of 4 is
the three random starts and the all-ones start that sign-off uses. With
this testbench the errors run still fails from the all-ones start at both
levels, as ``tb/pending`` records at the same commit, and is the only
failing item of either gatesim check.

====================================  ======  ======  ==========  =====================
Configuration                         mbist   tap     mbist_sram  Time
====================================  ======  ======  ==========  =====================
RTL, sign-off bench check             pass    pass    pass        72 s, 11 runs
partition synthesized, top RTL        4 of 4  4 of 4  4 of 4
partition final netlist, top RTL      4 of 4  4 of 4  4 of 4      470 s for both rows
top synthesized, partition RTL        4 of 4  4 of 4  4 of 4
top final netlist, partition RTL      4 of 4  4 of 4  4 of 4      361 s for both rows
both final netlists                   4 of 4  4 of 4  4 of 4      18 min build, 7.5 min
====================================  ======  ======  ==========  =====================

Sign-off's summary lines for the two new runs read, at both levels::

    pass final/test=tap: passes from seed1, seed2, seed3, ones
    pass final/test=mbist_sram: passes from seed1, seed2, seed3, ones

and ``make gatesim-both`` ends with::

    tap ones pass walltime 32.135 s
    mbist_sram seed1 pass walltime 32.759 s
    FIGURE mbist_cells_found 16
    FIGURE mbist_srams_passed 16

4. Figures
==========

The figures below are the same on the RTL and in every netlist
configuration, from every start.

=====================================  ================  ==============================
Figure                                 Value             Limit or expected
=====================================  ================  ==============================
IDCODE read after ``trst_n``           32'h1DC0_1001     32'h1DC0_1001
IDCODE register                        32 bits           32
MBIST_CTRL register                    8 bits            8
MBIST_STATUS register                  16 bits           16
BYPASS length                          1 bit             1
Codes that select BYPASS               13 of 16          13
IDCODE after ``trst_n`` with tck       3 of 3 cases      3
stopped
MBIST_CTRL after ``trst_n`` in BIST    8'h00             8'h00
Start, Update-DR edge to port closed   4 core edges      at most 4
MBIST_STATUS after the last BIST       16'h00FF at the   done within three tck edges
ended                                  third tck edge
Port closed for drain, March C- and    2,817 cycles      more than 2,560 + 256
map clear
SRAMs passing March C-                 16 of 16          16
Planted cells failing their partition  16 of 16          16
Planted cells found in their SRAM      16 of 16          16
Parity errors outside a cell's entry   0                 0
=====================================  ================  ==============================

The rounds of the mbist_sram run are listed below. The entry is the 11-bit
map index of the lookup that completed with STATUS_PARITY, and in every
round it is the entry that holds the planted bit.

=====  ==============================================  =============  ==========================================
Round  Cells (partition, SRAM, bit)                    MBIST_STATUS   STATUS_PARITY from (partition, SRAM, entry)
=====  ==============================================  =============  ==========================================
0      (0, 0, 0), (1, 0, 9), (2, 0, 18), (3, 0, 27)    16'h0FFF       (0, 0, 000), (1, 0, 094), (2, 0, 129),
                                                                      (3, 0, 1BD)
1      (0, 1, 37), (4, 0, 36), (5, 0, 45), (6, 0, 54)  16'h71FF       (0, 1, 402), (4, 0, 252), (5, 0, 2E6),
                                                                      (6, 0, 37B)
2      (1, 1, 46), (4, 1, 9), (7, 0, 63)               16'h92FF       (1, 1, 496), (4, 1, 650), (7, 0, 3FF)
3      (2, 1, 55), (5, 1, 18), (7, 1, 36)              16'hA4FF       (2, 1, 52B), (5, 1, 6E5), (7, 1, 7FE)
4      (3, 1, 0), (6, 1, 27)                           16'h48FF       (3, 1, 5BC), (6, 1, 779)
=====  ==============================================  =============  ==========================================

The cell of partition p lies in word 37p of its SRAMs (word 255 for
partition 7), so the first and last words are among them, and the bits
cover every entry of a word and every bit of an entry, the parity bit
included.

5. Not run and open
===================

The items below were not run or remain open.

* Sign-off's mutants and coverage checks were not run. The mutants are
  drawn from the RTL alone, and the two runs are added to the nine that
  caught them, which still pass unchanged. The counts of 29 of 30 and 20 of
  20 at each level can therefore only stay or rise, but this was not
  measured.
* With the stuck cell of ``tests/faults/fakeram_stuck_bit.patch`` in every
  SRAM, the tap and mbist_sram runs fail on the RTL, with the testbench of
  commit ``e80b423``, which differs only in how mbist_sram counts its
  lookups. Their first errors were::

      ERROR at cycle 20220: MBIST_STATUS ffff three tck edges after the last BIST ended, expected 00ff
      ERROR at cycle 4650: round 0: MBIST_STATUS ffff, expected 0fff

  Sign-off's faults check, which applies the same patch, was not run.
* ``make gatesim-both-test`` shows that a failing run fails the target, with
  a run name that the bench does not know. No faulty netlist was simulated,
  because each build of both netlists takes 18 minutes.
* The simulations are zero-delay, so the crossings are checked for their
  cycle counts and not for metastability or the timing of the synchronizers.
  The status capture is checked at the third tck edge only. An earlier
  capture would also meet the specification, and was not measured.
* ``trst_n`` was pulsed with tck stopped in three TAP states, and with tck
  stopped high in Pause-IR only.
* A stuck-at-0 cell is found by BIST (March C- writes and reads ones) but
  not by the lookups, because the cleared entry reads zero either way. The
  SRAM of a stuck-at-0 cell is therefore not shown.
* An SRAM instance whose path holds no ``u_part<p>`` or ``sram<s>`` plants
  nothing. The mbist_sram run then fails on the missing fail bits, so a
  renamed instance stops the run rather than passing it.

6. Release 1.0 netlists
=======================

The release 1.0 build of commit ``21085b6`` repeated the simulations on its
own final netlists, those of runs dcu_part_13 and dcu_top_22, with the
testbench of that commit.

=========  ===========  ==================================  ==================
Level      Run          Netlist                             SHA-256, first 16
=========  ===========  ==================================  ==================
dcu_part   dcu_part_13  ``build/signoff/dcu_part/layout/    565e1daa14055828
                        final.v``
dcu_top    dcu_top_22   ``build/signoff/dcu_top/layout/     a6b4cce116e7852e
                        final.v``
=========  ===========  ==================================  ==================

The partition's netlist is the same file as that of run dcu_part_12. Both
sign-off runs passed their gatesim check (22 of 22 items at each level,
the errors run included, from every start), and ``make gatesim-both``
passed every run from every start in 20 min, 12 min of it the build::

    mbist ones pass walltime 48.384 s
    tap ones pass walltime 32.967 s
    mbist_sram ones pass walltime 32.373 s
    FIGURE mbist_start_core_edges 4
    FIGURE mbist_port_closed_cycles 2817
    FIGURE mbist_cells_found 16
    FIGURE mbist_srams_failed 16
    FIGURE mbist_srams_passed 16

The figures of section 4 are unchanged. Sign-off's faults check passed at
both levels in this build.
