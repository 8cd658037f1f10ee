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

5 Port timing budgets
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
ready at the ports comes from a register, so no port has a combinational path
from input to output.

6 Scan ports and chains
=======================

The block has 165 scan chains on ``scan_in[164:0]`` and ``scan_out[164:0]``,
all on the west edge. Bits 16p to 16p+15 are the 16 chains of partition p and
bits 128 to 164 are the 37 chains of the top. A chain holds at most 320 flops,
all chains are within 5% of one length, and each lies in one clock group. The
chain definitions delivered with the netlist give the order of every chain.
The sizes and the split by group are derived in the Adzen-DCU Specification,
section 6.

7 Hand-off views
================

The views delivered for each level are listed below. All are built by ``make``
from a clean checkout.

===================  ======================================================
View                 Contents
===================  ======================================================
GDS                  partition and top layout
LEF                  abstract of the partition and of the top
Liberty              timing model of each level at the SS, TT and FF corners
netlist              final Verilog netlist of each level, with scan
SPEF                 extracted parasitics of each level
SDC                  constraints by mode (func, shift, capture)
chain definitions    order of the flops in every scan chain
IR maps              static drop of both workloads at both levels
===================  ======================================================

Figures that rest on the abstract SRAM view, including its power, are marked
as estimates in the run records under ``runs/``.

8 Power and keep-out
====================

The block draws about 1.2 W/mm2 over its 408 x 260 um outline. Power comes from
bumps at a 50 um pitch, VDD and VSS alternating, onto an M8 and M9 mesh. The top
routes signals on M2 to M7 and carries supply on M7 to M9.

The process and thermal monitor sits in a 40 x 40 um keep-out centred a third of
the way from the west edge (x = 116 to 156 um, y = 110 to 150 um). The block
puts no cell, wire, via or supply metal there on any layer and no bump over it.

9 IR budget share
=================

The static IR limit is 3% per rail at 1.25 times the power of each workload,
which is 2.4% at the workload's own power. The block's share is split as
follows:

* partition, from its M6 pins to its cells: 0.5%
* top, from the bumps to the partition pins: 1.9%

The chip's bump and package drop comes on top of this budget. The two
workloads are full-rate traffic from all hosts during an add event, and a
shift of random data, in which each shift edge clocks about a quarter of the
flops.
