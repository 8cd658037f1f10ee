.. -----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. -----------------------------------------------------------------------------

=============================
Adzen-DCU Integration Notes
=============================

1 Clocks
========

The block takes one clock, ``core_clk`` at 1.0 GHz, the quarter-rate clock of
the DDR5-8000 channels. Every internal clock is ``core_clk`` through an
integrated clock gate, so the block has no divider or PLL. The clocks seen at
the boundary are listed below.

==============  =====  =========  ============================================================
Clock           Dir    Period     Relation
==============  =====  =========  ============================================================
core_clk        in     1.0 ns     reference for host and channel ports
axi_clk         out    2.0 ns     gated core_clk, rising on every second core_clk edge
tck             in     20.0 ns    asynchronous to core_clk
==============  =====  =========  ============================================================

The insertion delay of ``core_clk`` from the port to the registers is about
681 ps at SS, 506 ps at TT and 407 ps at FF, the mean arrival at the top's
port registers in the sign-off run of the routed top of run dcu_top_22
(release 1.0)
(Adzen-DCU Specification, section 8.2). The clock enters on the west edge and reaches
one root point in the spine on a trunk that every register shares.

The AXI4-Lite master must be clocked by the forwarded ``axi_clk``, because its
phase against ``core_clk`` is set inside the block. Skew within ``core_clk`` is
held to 100 ps at the block level. TCK is synchronized inside the block and
needs no relation to ``core_clk``.

2 Modes and static pins
=======================

The modes are set by ``test_mode`` and ``scan_en``: func (0, 0), shift (1, 1) and
capture (1, 0). Both pins are static within a mode and are tied low in the
mission configuration. In shift the block makes four shift clocks of 5.0 ns,
one per pair of partitions, offset by one core cycle each, so ``core_clk`` must
run at 1.0 GHz during shift as well.

3 Capture protocol
==================

A capture is made by lowering ``scan_en`` after the last shift bit and holding it
low for at least 16 core_clk cycles. The capture controller synchronizes the
change, waits 8 cycles, gives every scanned flop exactly two capture edges and
stops the clocks. Raising ``scan_en`` again starts shift after 8 quiet cycles.
The exact edges, and the cycle in which scan data is driven and strobed, are
given in the Adzen-DCU Interface document, section 10. The pattern generator
models the capture as two at-speed core_clk pulses for the partitions and the
crossbar, and two pulses 2.0 ns apart for the AXI4-Lite slave.

4 Resets
========

The block has three resets, all active low. ``core_rst_n`` and ``axi_rst_n``
are synchronized inside for both assertion and release and must be held for
at least 8 core_clk cycles with core_clk running. ``trst_n`` resets the TAP
without a clock and may be held low in mission mode. Each reset may be used
alone, with the effects given in the Adzen-DCU Interface document, section 11.

The DDR5 channel controllers must be reset with ``core_rst_n`` and must discard
every accepted request and pending completion before ``core_rst_n`` is
released. The block reuses its channel tags from zero after a reset, so a late
completion would be matched to a new request. The hosts must also treat a core
reset as the loss of every outstanding request.

5 Pins
======

The top's signal pins are listed below by interface, as placed by the
floorplan of run dcu_top_17. The horizontal pin layer is M4 and the
vertical one M5. Every host port sits on the edge of its own partition's
column.

========================  =====  =====  ======  =====================================
Interface                 Pins   Edge   Layer   Notes
========================  =====  =====  ======  =====================================
host0_* to host3_*        94     north  M5      one group a partition, 0 to 3 west to east
host4_* to host7_*        94     south  M5      one group a partition, 4 to 7 west to east
ch0_* to ch3_*            71     east   M4      one group a channel
AXI4-Lite                 105    west   M4      ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, ``fm_irq``
test                      7      west   M4      ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                                                ``test_mode``, ``scan_en``
scan                      330    west   M4      ``scan_in[164:0]``, ``scan_out[164:0]``
clock and reset           2      west   M4      ``core_clk``, ``core_rst_n``
========================  =====  =====  ======  =====================================

6 Port timing budgets
=====================

The budgets at the block's ports are listed below. Each is the external delay
allowed for the path outside the block, at the SS corner (0.63 V, 100 C) with
5% OCV, 30 ps setup and 8 ps hold uncertainty.

==================  =============  ==============  ==============  ====================
Ports               Clock          Input delay     Output delay    Inside the block
==================  =============  ==============  ==============  ====================
host<n>_*           core_clk       400 ps          400 ps          570 ps
ch<m>_*             core_clk       500 ps          500 ps          470 ps
s_axi_*, fm_irq     ``axi_clk``    900 ps          900 ps          1,070 ps
==================  =============  ==============  ==============  ====================

The last column is the period less the budget and the setup uncertainty. The
AXI4-Lite budgets are timed against the forwarded clock at the ``axi_clk`` pin,
so the integrator times the master from the same pin. Ports are driven by a
BUFx2 cell and loaded with 10 fF in the block's own analysis. Every valid and
ready at the ports comes from a register, so with ``test_mode`` low no port has
a combinational path from input to output.

7 Scan ports and chains
=======================

The block has 165 scan chains on ``scan_in[164:0]`` and ``scan_out[164:0]``,
all on the west edge. Bits 16p to 16p+15 are the 16 chains of partition p and
bits 128 to 164 are the 37 chains of the top. A chain holds at most 320 flops,
all chains are within 5% of one length, and each lies in one clock group. The
chain file of section 8.4 gives the order of every chain.
The sizes and the split by group are derived in the Adzen-DCU Specification,
section 6.

8 Hand-off views
================

8.1 Views
---------

Each level's views are written from its final database by ``make
dcu_part-views`` into ``build/dcu_part/views`` and by ``make dcu_top-views``
into ``build/dcu_top/views``. The files are listed below.

=================  ================================  ==========================================
View               Partition                         Top
=================  ================================  ==========================================
GDS                ``dcu_part.gds``                  ``dcu_top.gds``, the partition's GDS in
                                                     each of the eight instances
LEF                ``dcu_part.lef``                  ``dcu_top.lef``
Liberty            ``dcu_part_<corner>.lib``         ``dcu_top_<corner>.lib``
netlist            ``dcu_part.v``                    ``dcu_top.v``, partitions as ``dcu_part``
                                                     instances
SPEF               ``dcu_part.spef``                 ``dcu_top_<corner>.spef``
SDC                ``dcu_part_<mode>.sdc``           ``dcu_top_<mode>.sdc``
chain definitions  ``dcu_part_chains.json``          ``dcu_top_chains.json``, all 165 chains
IR maps            ``dcu_part_ir_*.csv``, ``.png``   ``dcu_top_ir_*.csv``, ``.png`` (section 11)
=================  ================================  ==========================================

The corners are SS, TT and FF and the modes func, shift and capture. The kit's
extraction rules hold a single corner, so the three SPEF files of the top come
from identical extractions. The flow's extraction takes no via resistance from
the kit's technology LEF, while sign-off sets one for each cut layer, so the
SPEF files carry slightly less resistance than the sign-off runs' own.

8.2 Constraints and timing models
---------------------------------

Each SDC is written by ``write_sdc`` from a session that reads the final
database, its extracted parasitics and the project's constraints of the mode,
with clocks propagated. It is plain SDC and sources no other file. Times are in
ps and capacitances in fF, as its ``set_units`` line states. Port delays name
the register clock pin nearest the mean clock arrival at SS (``-reference_pin``),
so they keep the budgets of section 6 when the SDC is read with the netlist and
SPEF. On the routed top of run dcu_top_15, timed in OpenROAD with the SS
extraction, the func and shift files give the same slack as the project's
constraints (setup -244.7 ps and -241.8 ps). This comparison was run once and
is not part of ``make``.

Each Liberty view is written by ``write_timing_model`` in a session that loads
its corner alone, from the func SDC without its ``set_driving_cell`` lines.
With several corners loaded every view would take the slow corner's delays,
and a driving cell would be counted into every arc. The models therefore hold
the func mode only. Paths into the SRAMs rest on their typical view and are
estimates at SS and FF. The forwarded ``axi_clk`` output has no arc from
``core_clk`` in the top's models, because ``write_timing_model`` relates it to
itself and readers drop that group with a warning (STA-1212).

``write_timing_model`` leaves out ``set_timing_derate``, so the partition
views of release 1.0 hold their setup and hold arcs at nominal delays. The
top then reads a path into a partition up to about 30 ps better than flat
timing does (29 ps at ``u_part7/drain_busy`` on run dcu_top_22).
From commit ``cbcf6ca`` on, each setup and hold arc carries the slack that
the 5% derates cost the worst path from its pin and edge.

Its clock-to-output arcs come from the output's latest path with the late
derate, one arc an edge, and a reader derates them again and reads the same
arc for hold: the partition views before commit ``48a9f0c`` read every
partition output about 15 ps too late for hold at FF (182.9 ps against a
flat 167.7 ps at ``u_part7/xbar_req_addr[15]``, run dcu_top_30). From that
commit on, each partition output has two clock-to-output arcs at nominal
delay, from its latest and its earliest path, so that the reader's own
derates apply to both. The second arc carries ``sdf_cond :
"earliest_path"`` and no ``when`` condition: OpenSTA keeps only one of two
arcs that differ in their tables alone, and the label keeps both, which
then hold in every mode. A reader that merges or drops arcs with an SDF
condition must be told. The top's own views (``dcu_top_<corner>.lib``) get
the same two arcs on every output launched on core_clk or tck, from
commit ``7c7ea51`` on (544 outputs on core_clk and ``tdo`` on tck, in
a trial on run dcu_top_31's routed layout at FF). The AXI4-Lite outputs,
launched on axi_clk and constrained against the forwarded ``axi_clk``, have
no arc in the top's views at all, because ``write_timing_model`` does not
express the forwarded clock; they must be timed from the netlist and the
hand-off SDC.

From commit ``95383d2`` on, the setup and hold arcs of the top's inputs
carry the derate margin too, found as for the partition. Each input is timed
from the edge of the clock that its input delay in the func SDC names, at
delay 0 and without the reference pin, and each arc takes the difference
between the nominal and the derated slack of the worst path from its pin
and edge. The resets have no input delay and are timed on their own maximum
delay. The AXI4-Lite inputs are timed against the forwarded ``axi_clk``,
which no input port carries. ``write_timing_model`` gives them no arc, so
they get no margin and must be timed from the netlist and the hand-off SDC,
as the AXI4-Lite outputs are. The view is not written when an input has
delays on more than one clock edge, because OpenSTA crashes once a delay
with a reference pin has been removed. The merge stops on a margin for an
arc that the view does not have and on an arc without a margin.

The margins were tried on a copy of run dcu_top_31's routed layout, which
is not a final layout, with that run's routed SPEF in place of the
per-corner extraction, at FF and at SS in a session each. The margins added
to the 3,265 setup and hold arcs are listed below (ps, least and greatest
over the interface's arcs).

====================================  ===========  ============  ============
Inputs                                Arcs         FF            SS
====================================  ===========  ============  ============
host ports (``host<n>_*``)            2,368        15.2 to 17.8  25.2 to 30.8
channel ports (``ch<n>_*``)           224          19.1 to 28.2  32.4 to 48.3
scan inputs (``scan_in``)             660          15.1 to 29.4  24.4 to 50.1
``core_rst_n``, ``axi_rst_n``         4 (setup)    0.9 to 1.6    1.3 to 3.0
``tdi``, ``tms``                      8            6.0 to 9.3    10.1 to 17.1
``trst_n``                            1 (setup)    2.0           3.5
AXI4-Lite (``s_axi_*``)               none         none          none
====================================  ===========  ============  ============

At SS the setup arc of ``host0_req_addr[7]`` (data rising) moves from
-397.7 to -371.2 ps and its hold arc from 480.4 to 507.6 ps. Only the setup
and hold values change. The clock-to-output arcs and every other line are
the same as in the views written without the margins, and both views read
back in OpenSTA with the same two STA-1212 warnings as before. Run
dcu_top_31's final layout then had its views written with the margins at
SS, TT and FF, and the view checks of section 8.3 pass on them. No timing
of a chip level has read them. Each view now
takes about 9.5 min instead of 30 s, for the eight path searches of every
input.

8.3 Read-back
-------------

Every view is read back once before the target ends, and any failure stops
``make``. The checks are listed below.

=================  ==============================  ==============================================
View               Read by                         Passes when
=================  ==============================  ==============================================
LEF, Liberty       OpenROAD ``read_lef``,          each file reads, and each Liberty cell has
                   ``read_liberty``                exactly the LEF's signal pins and some arcs
SDC                OpenSTA on the view netlist     no line sources or names another file, and
                                                   the read gives no warning
GDS                KLayout                         one top cell of the level's name with shapes
                                                   of its own, and every netlist cell placed as
                                                   often as the netlist has it
chain definitions  the generator itself            traced chains match both stitches' files
=================  ==============================  ==============================================

``make dcu_top-views-test`` runs each check on a bad input, which must fail on
its own item: a chain file with two flops swapped, a partition netlist with two
scan links crossed, an SDC with unmatched objects, the project's unresolved SDC,
a Liberty view without a pin and the partition's GDS in place of the top's.

8.4 Chain file
--------------

``dcu_top_chains.json`` is a JSON file written by
``scripts/chain_definitions.py``. It traces every chain from its ``scan_in``
port through the top's and the partition's final netlists to its
``scan_out`` port, through buffers and inverters. The trace must match the
chain files of both stitches, and the shift simulation's order, in which entry
i of a stitch's file is driven on scan bit i of its level (bit 128 + i at the
top). The file is not written otherwise. The fields of a chain are listed below.

===================  ========================================================
Field                Contents
===================  ========================================================
``chain``            scan port bit, 0 to 164, equal to the entry's position
``scan_in``          top input port, ``scan_in[<chain>]``
``scan_out``         top output port, ``scan_out[<chain>]``
``clock``            shift clock group, ``group0`` to ``group3``
``length``           number of flops
``scan_out_parity``  1 when ``scan_out`` shows the inverse of the bit applied
                     at ``scan_in``
``partition``        for a partition chain, its instance, chain number and
                     boundary pins, else null
``flops``            flops from ``scan_in`` to ``scan_out``, each as its
                     instance path and parity
===================  ========================================================

Instance paths use ``/`` between the partition instance and the flop (for
example ``u_part0/done[48]$_SDFFE_PN0P_``). The parity of a flop is 1 when it
holds the inverse of the bit applied at ``scan_in``, because the chain passes
the QN output of each flop. Group g is shifted by ``shift_clk<g>``, one
``core_clk`` pulse in five in cycle g of each frame, and holds partitions 2g
and 2g+1 and crossbar slice g. Group 0 also holds the control units and the
AXI4-Lite slave. Shift needs ``test_mode`` and ``scan_en`` high, and
``core_rst_n`` and ``axi_rst_n`` held released.

9 Power and keep-out
====================

The block draws about 1.2 W/mm2 over its 401.112 x 257.310 um outline. Power
comes from bumps at a 50 um pitch, VDD and VSS alternating, onto an M8 and M9
mesh. The top routes signals on M2 to M7 and carries supply on M7 to M9.

The process and thermal monitor sits in a 40 x 40 um keep-out centred a third of
the way from the west edge (x = 113.67 to 153.67 um, y = 108.54 to 148.54 um).
The block puts no cell, wire, via or supply metal there on any layer and no bump
over it.

10 IR budget share
==================

The static IR limit is 3% per rail at 1.25 times the power of each workload,
which is 2.4% at the workload's own power. The block's share is split as
follows:

* partition, from its M6 pins to its cells: 0.5%
* top, from the bumps to the partition pins: 1.9%

The chip's bump and package drop comes on top of this budget. The two
workloads are full-rate traffic from all hosts during an add event, and a
shift of random data, in which each shift edge clocks about a quarter of the
flops.

11 IR maps
==========

11.1 Files
----------

Each level's views folder holds a map of the static drop on each rail for
each of the two workloads of section 10, and a picture of both rails for each
workload. The maps are written by ``make dcu_part-ir-maps`` and ``make
dcu_top-ir-maps`` with ``scripts/ir_maps.py``, from the voltage files that the
two analyses leave for every instance. The files are listed below, with
``<level>`` standing for ``dcu_part`` or ``dcu_top``.

====================================  ==================================================
File                                  Contents
====================================  ==================================================
``<level>_ir_<workload>_<rail>.csv``  map of one rail, workload ``traffic`` or ``shift``,
                                      rail ``VDD`` or ``VSS``
``<level>_ir_<workload>.png``         both rails side by side with the die outline, the
                                      macro outlines, the keep-out at the top, the worst
                                      point and a scale in mV and percent
``<level>_ir_summary.txt``            worst pin of each workload and rail
====================================  ==================================================

The analyses behind the two workloads are listed below.

========  ================================================  ==========================================
Workload  Analysis                                          Activity
========  ================================================  ==========================================
traffic   the level's sign-off ir check, at the power of    the testbench's workload run over its
          its power check                                   measured window, which holds an add event
shift     the own shift IR analysis, ``make shift-ir-own``  random data shifted in Icarus until every
                                                            chain is full
========  ================================================  ==========================================

Both analyses solve the grid with OpenROAD at TT and 0.7 V from the
workload's own power. The grid is not solved again at 1.25 times that power.
Static drop scales linearly with current, so every drop in a map is the
solved drop multiplied by 1.25.

11.2 Format
-----------

A map is a CSV file. Its first line is a comment (``#``) that names the
level, workload, rail, supply voltage, power scale with the analysed power,
grid pitch and source run. The second line names the columns, which are
listed below.

================  ===========================================================
Column            Contents
================  ===========================================================
``x_um``          centre of the grid cell, from the lower left die corner
``y_um``          centre of the grid cell, from the lower left die corner
``drop_mV``       largest drop of any instance in the cell at 1.25 times the
                  power, the supply less the pin voltage on VDD and the pin
                  voltage on VSS
``drop_percent``  ``drop_mV`` as a share of the 0.7 V supply
================  ===========================================================

The grid pitch is 2 um in the partition (46 x 46 cells) and 5 um at the top
(81 x 52 cells). The solver gives one supply pin voltage for each instance,
at the instance's place, and a cell holds the largest drop among the
instances in it. A cell without an instance of its level is left out of the
file and drawn grey. At the top these are the keep-out and the partitions,
and each partition is one instance at its centre.

11.3 Assumptions
----------------

The maps rest on the models below.

=====================  ==========================================================
Item                   Model
=====================  ==========================================================
supply                 0.7 V at TT, ideal at every feed point
top feed points        bumps at a 50 um pitch, VDD and VSS alternating, none over
                       the keep-out, each modelled as its 20 um pad by three feed
                       points on each M9 strap of its net below it, which the own
                       shift analysis takes as 1.6 um squares
partition feed         the 17 M6 pin shapes of each rail
partitions at the top  each draws the power of the partition's own analysis of
                       the same workload
SRAMs                  3.5 mW each in traffic, as if read every cycle, and 0.2 mW
                       in shift, both estimates
M8 and M9              no resistance in the kit, which stops the solver, so the
                       own shift analysis gives both a small one with
                       ``set_layer_rc``
=====================  ==========================================================

11.4 Share between the levels
-----------------------------

The drops of the two levels add. At workload power the limit of section 10 is
shared as 0.5% in the partition and 1.9% at the top, which is 0.625% and
2.375% at 1.25 times the power. The worst cell of each map at 1.25 times the
power is listed below for the partition of run dcu_part_13 and the top of run
dcu_top_22 (release 1.0), with the sum of both levels for each rail.

========  ====  ===========  =====  =====  =======
Workload  Rail  Partition %  Top %  Sum %  Limit %
========  ====  ===========  =====  =====  =======
traffic   VDD   0.477        2.051  2.528  3.0
traffic   VSS   0.451        1.874  2.325  3.0
shift     VDD   0.154        0.914  1.068  3.0
shift     VSS   0.132        0.878  1.010  3.0
========  ====  ===========  =====  =====  =======

Each sum adds the worst cell of each level wherever it lies, so it bounds the
drop at any cell of a partition from above. Every sum is within 3%, and each
level is within its own share. The worst top cell in traffic is the
south-east partition ``u_part7`` on VDD and ``u_part5`` on VSS, and in shift
a clock repeater of the spine at (113.3, 132.3).

12 Known weaknesses
===================

The open items and weaknesses of the current layouts, with their figures,
are listed in the README and in ``tb/pending``. Paths through the SRAMs and
the SRAM power figures rest on the SRAM's typical-only abstract model and
are estimates.
