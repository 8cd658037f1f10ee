=========================================================
IR maps of release 1.0: runs dcu_part_13 and dcu_top_22
=========================================================

1. Run
======

The hand-off IR maps of both levels were written by ``scripts/ir_maps.py``
with ``make ir-maps IR_PART_RUN=dcu_part_13 IR_TOP_RUN=dcu_top_22`` in the
release 1.0 build of commit ``21085b6``, after its ``make signoff``. The
four pictures below are copies of the pictures that it wrote into the views
folders, and the CSV maps stay in those folders. Each source was held to the
final.odb of its level by hash (``45b6b0b0`` for the partition, ``e0820aa7``
for the top).

=========  ========  ================================================  ==========
Level      Workload  Source                                            Power
=========  ========  ================================================  ==========
dcu_part   traffic   sign-off ir check of run dcu_part_13              17.41 mW
dcu_part   shift     own shift IR analysis, partition u_part0          5.19 mW
dcu_top    traffic   sign-off ir check of run dcu_top_22               149.64 mW
dcu_top    shift     own shift IR analysis of the routed top           54.08 mW
=========  ========  ================================================  ==========

The top's own logic draws 12.5 mW in shift and each partition 5.19 mW, from
the same simulated window of 330 shifts.

2. Results
==========

The worst instance of each level, workload and rail is listed below, at
workload power and at 1.25 times, against the level's share at 1.25 times.
The CSV maps hold the drop at 1.25 times.

========  ========  ====  =======  ======  =======  =======  ================================
Level     Workload  Rail  Drop mV  Drop %  x1.25 %  Share %  Worst at
========  ========  ====  =======  ======  =======  =======  ================================
dcu_part  traffic   VDD   2.674    0.382   0.477    0.625    clkbuf_sram_12955 (20.36, 85.05)
dcu_part  traffic   VSS   2.524    0.361   0.451    0.625    clkbuf_sram_12955 (20.36, 84.78)
dcu_part  shift     VDD   0.862    0.123   0.154    0.625    output2891 (20.11, 4.05)
dcu_part  shift     VSS   0.741    0.106   0.132    0.625    input2800 (20.11, 4.32)
dcu_top   traffic   VDD   11.485   1.641   2.051    2.375    u_part7 (355.43, 51.48)
dcu_top   traffic   VSS   10.493   1.499   1.874    2.375    u_part5 (148.93, 51.87)
dcu_top   shift     VDD   5.117    0.731   0.914    2.375    wire9867 (113.29, 132.30)
dcu_top   shift     VSS   4.917    0.702   0.878    2.375    wire9867 (113.29, 132.57)
========  ========  ====  =======  ======  =======  =======  ================================

The sum of both levels for each rail, as ``make ir-maps`` prints it::

    Both levels at 1.25 times the power, dcu_part_13 and dcu_top_22
    Workload  Rail   dcu_part %  dcu_top %   Sum %  Limit %
    traffic   VDD         0.477      2.051   2.528      3.0  within
    traffic   VSS         0.451      1.874   2.325      3.0  within
    shift     VDD         0.154      0.914   1.068      3.0  within
    shift     VSS         0.132      0.878   1.010      3.0  within

Every sum is within 3%, and each level is within its own share. The top's
shift drop at 1.25 times was 2.818% on VSS on run dcu_top_15, before the
grid change of review row C5, and 1.51% on VDD and 1.33% on VSS on run
dcu_top_17. The cause of the further fall to 0.914% and 0.878% on run
dcu_top_22, whose placement is new, was not traced.

.. image:: dcu_part_13_ir_traffic.png

.. image:: dcu_part_13_ir_shift.png

.. image:: dcu_top_22_ir_traffic.png

.. image:: dcu_top_22_ir_shift.png

3. Bad inputs
=============

``make ir-maps-test`` runs the partition's maps on three bad copies of its
sign-off folder: a voltage file cut in mid-line, a missing voltage file and
a sign-off folder whose ir check ended in an error. Each stopped the
generator on the release build::

    ir_maps: cannot read build/ir_maps/test/missing/ir/VDD.voltage.csv (No such file or directory)
    ir_maps: build/ir_maps/test/ir_error/report.json: check ir is error, power.macro_mw:
      fakeram_256x64 must be a macro of the layout, with a power above zero
    ir-maps-test: the cut line, the missing voltage file and the ir error all failed

4. Not checked
==============

The grid was not solved at 1.25 times the power. Every map is the solved
drop multiplied by 1.25. At the top each partition is one instance at its
centre, and the maps do not show how the solver spreads a partition's
current over its pins. The shift maps rest on the own analysis, whose
activity window the shift IR report checks and the generator does not.
In the release build, sign-off's own shift run of the top ended in an error
(``power.macro_mw: fakeram_256x64 must be a macro of the layout``), because
its configuration gave the SRAMs a shift power although the top's layout
holds them only inside the partitions. With that line removed, the same
run on the release layout passed its power check at 12.73 mW, which counts
the top's own logic and no partition power, so the configuration also needs
the partitions' shift power before its drop means anything. It was left as
it is, and the own analysis stands for the top in shift, as before.
