.. -----------------------------------------------------------------------------
.. spec.rst : Adzen-DCU specification
.. -----------------------------------------------------------------------------

=========================
Adzen-DCU Specification
=========================

1 Design
========

Adzen-DCU is the CXL memory pooling and dynamic capacity unit of an eight-host
memory expander, built in ASAP7 for a 1.0 GHz core clock. It is built at two
levels. The partition ``dcu_part`` is hardened once and placed eight times
(``u_part0`` to ``u_part7``), one per host port. The top ``dcu_top`` holds the
shared logic in a spine between two rows of four partitions.

A partition checks each host request against the host's four windows, reads its
block map, checks the entry, records the access in its outstanding table and
sends the request to the crossbar with the device address. The crossbar routes
requests to four DDR5 channel ports and routes completions back by host
number. A request that fails a check is completed by the partition with an
error status and never reaches a channel.

The fabric manager reaches the block over AXI4-Lite. Add and release events
are written into an event queue, the sequencer writes them into the block maps,
and the scoreboard holds each release's acknowledgment until no partition has
an access to that device block in flight.

The planned size is 26,000 cells per partition and 16,000 at the top, 224,000
in all, with two ``fakeram_256x64`` SRAMs in every partition. Ports, registers
and handshakes are specified in the Adzen-DCU Interface document. Figures
measured on the design are recorded under ``runs/``.

The RTL is frozen at commit ``a670cea``. It synthesizes to 20,000 standard
cells per partition (2,813 um2, 4,366 registers) and 34,552 at the top
(5,138 um2, with 10,038 scanned flops). A later change to it is made as an
ECO, with its own sign-off configuration.

2 Partition
===========

2.1 Request pipeline
--------------------

A request moves one stage per core_clk edge when nothing stalls. The stages
are listed below, counted from the edge at which the host port accepts the
request (edge 0).

====  =======  ====================================================================
Edge  Stage    Work
====  =======  ====================================================================
0     P0       request captured in the two-entry skid buffer of the host port
1     P1       HPA[51:28] compared with the four windows, entry index formed
2     P2       SRAM address and enable driven from P1 registers, read issued
3     P3       word of the enabled SRAM captured in a two-entry buffer
4     P4       entry select, parity, valid and writable against opcode class
5     P5       table entry allocated, device address formed, crossbar request
               registered (or an error entry written already done)
6     T6       request written into the crossbar queue of its channel
7     T7       channel arbiter winner registered in the channel output stage
8              channel handshake
====  =======  ====================================================================

The SRAM drives unknown data in a cycle without enable, so its word is captured
at the edge after the read and only the SRAM select mux lies before the P3
registers. P3 is a two-entry buffer, so a read issues on registered state alone
and P2 never has to predict a stall one cycle ahead. A read issues when P1
holds a request, no map update holds the slot and the P3 occupancy plus the
read in flight minus the entry leaving P3 at this edge is at most 1. A window
miss issues no read but keeps its place in the pipeline.

P5 stalls when the table is full or when an OK request finds no credit for its
channel. An error request needs a table entry but no credit. Every valid and
ready on a port of either level comes from a register, or from a register
ANDed with the reset stage.

2.2 Block map
-------------

The block map has 2,048 entries of 16 bits, four to a 64-bit word, in two
``dcu_map_sram`` instances (``u_map_sram0``, ``u_map_sram1``). Index bit 10
selects the SRAM, bits 9:2 the word and bits 1:0 the entry, which lies in word
bits 16e+15 to 16e. Only the addressed SRAM is enabled on a lookup. The entry
format is given in the Interface document, section 4.

The SRAM powers up with random contents, and an all-ones entry passes every
check. After every core reset, and after memory BIST, the partition therefore
writes zero to all 256 words of both SRAMs with the BIST address counter
(both enabled, 256 cycles) before ``host_req_ready`` and ``map_wr_ready`` can
rise. The simulation model ``tb/fakeram_256x64.v`` replaces the word on a write
(the platform model ORs it in) and returns unknown data after a cycle without
enable.

The SRAM has no write mask, so a map update is a read of the word in the slot
after its acceptance, a merge of the entry with new parity straight from the
SRAM output, and a write of the word in the following slot. Lookups issue no
read in either slot. ``map_wr_done`` pulses once the write slot has passed,
whether or not P5 is stalled at that time.

At the edge at which the write slot writes the SRAM, every lookup that holds
the same 11-bit entry index and has read the map but not yet allocated its
table entry is marked stale. These are the window hits in the P3 buffer and in
P4, so both carry the full index. The entry that moves from P3 into P4 at that
edge must take the mark with it, and a request that P5 allocates at that edge
is not marked. A stale lookup allocates a table entry that is already done with
STATUS_DECODE and sends no crossbar request. A lookup of another entry of the
same word keeps its translation.

2.3 Outstanding table
---------------------

The outstanding table has ``OT_DEPTH`` entries in flops. ``OT_DEPTH`` is 96.
The first synthesis, at 64 entries, gave 13,716 partition cells against the
planned 26,000, so the table was set to the largest allowed depth. At 96 the
partition synthesizes to 20,260 cells, still 22% under the plan, and no logic
was added to reach the planned size (run records dcu_part_1 and dcu_part_6). The channel tag is the entry index,
``$clog2(OT_DEPTH)`` bits wide. The fields of an entry are listed below.

===============  =====  ======================================================
Field            Bits   Meaning
===============  =====  ======================================================
valid            1      entry allocated
host tag         16     restored on the host completion
opcode class     1      opcode[3]
device block     13     compared by the drain query
device_pending   1      sent to the crossbar, completion not yet received
done             1      ready for the host completion port
status           2      error status, or the device status when completed
===============  =====  ======================================================

P5 allocates the lowest free entry. An OK request sets ``device_pending`` and
is sent with its index as the tag. An error request is written with ``done``
set and its status, and so is a stale lookup, with STATUS_DECODE. A completion
from the crossbar is always accepted, one per cycle, and sets ``done`` with the
device status, so ``xbar_cpl`` has no ready and a host that holds
``host_cpl_ready`` low stalls only its own partition.
A round-robin picker takes one done entry at an edge and moves it into the
two-entry host completion buffer at the next edge, which frees the entry. A
device completion that arrives while no done entry waits is taken at once. An
entry freed at an edge can be allocated at the same edge, because the rate
below depends on it.

An access holds its entry for the round trip at the table R, from allocation
to release. The block's own share of R is 6 cycles:

* allocation at edge 5 to the channel handshake at edge 8, 3 cycles
* channel completion handshake at edge c (completion FIFO written), xbar_cpl
  registered at c+1, ``done`` set at c+2, release at c+3, 3 cycles

With D the device latency, from the channel request handshake to the channel
completion handshake, R = D + 6. One host sustains one request per cycle while
R <= ``OT_DEPTH``, which is D <= ``OT_DEPTH`` - 6 (58 for 64 entries, 26 for 32
and 90 for 96). Beyond that the rate is ``OT_DEPTH`` / (D + 6) per cycle, for
example 985 per 1,000 cycles at D = 59.

A host that holds ``host_cpl_ready`` low fills its own table. The host
completion buffer stays full, so the picker frees no entry, and every new
request takes one until all ``OT_DEPTH`` are allocated. P5 then stalls, the
pipeline behind it fills and ``host_req_ready`` falls. The last requests that
the partition sent leave their crossbar queues and complete at the channels D
cycles after their handshakes. Completions are always accepted, so none of
them waits in a completion FIFO. From then on the partition has nothing in the
crossbar, and the other seven hosts share the four channels alone. What they
keep follows from the crossbar.

* Each channel takes at most one request per edge, so the seven get at most 4
  requests per cycle, although they can offer 7.
* A P5 request that waits for a credit of channel m finds all four credits of
  m spent. At most two of them are outside the partition's queue for m at that
  edge, one spent at the edge before and one returned at the edge before but
  not yet counted. At least two requests therefore wait in that queue, and
  while the channel is ready its arbiter takes a request at every edge at
  which some partition waits on it.
* With sequential 64-byte lines each host sends four requests to one channel
  and then four to each of the others in turn. The hosts that wait on one
  channel leave it one after another, each with its next twelve requests for
  the other three, so those channels keep requests queued while the waiting
  goes on. The reference model, with the hosts streaming lines from the
  start, finds a request at every channel at every edge of the window,
  whether the seven start on one channel or spread over all four.
* A host of the seven holds at most D + 6 entries, so its table never limits
  it while D <= ``OT_DEPTH`` - 6.

The seven therefore keep 4 requests per cycle once they have settled. The
holding host leaves the rotation in mid-stream, so a channel can miss a few
edges until the seven have re-formed their order over the channels, and the
window below may open before that.

The window opens at the first edge, after a host has started to hold
``host_cpl_ready`` low, at which that host's ``host_req_ready`` is low and
none of its requests is in a crossbar queue or outstanding at a channel, and
it lasts 1,000 cycles. With the other seven hosts streaming sequential lines
and every channel ready, the channels must take at least 3,900 requests in the window, and the holding host
takes no request and sends none to a channel. That is the throughput that
section 10 requires of all eight hosts, and it leaves 100 requests for the
settling. Random addresses give less, because P5 issues in order (section 10).

2.4 Drain query
---------------

The scoreboard puts one device block at a time on ``drain_block``. One cycle
later each partition returns ``drain_busy`` high if the block equals the device
block of any table entry with ``device_pending`` set. P3 and P4 are not
compared. A lookup that read an entry before a map update's write either held
its table entry at the write edge, and is seen by every later query until its
device completion, or was marked stale at that edge and never reaches a
channel. A release therefore waits only for device completions, and a host
that stops taking completions holds no pending release.

The ordering rules of the release protocol (when a release may be
acknowledged, and what the map update, lookup and drain query may overtake)
and the cases checked for them are stated in the Release protocol models
document.

2.5 Memory BIST
---------------

An ``mbist_start`` pulse closes the host request port. The partition then
waits until P0 to P5 and the table are empty, with every completion delivered
to the host. Map updates are still taken while it waits, so that a host that
holds its completions never stops the sequencer. Once the partition is empty
and no update is under way, the map update port closes, and the engine starts
a cycle later, when no update can have been accepted. An update taken before
the engine starts is lost with the rest of the map. A start during the map
clear after a core reset is held until the clear ends. The engine runs March C- over both SRAMs in
parallel with all-zero and all-one data: up w0; up r0,w1; up r1,w0; down r0,w1;
down r1,w0; down r0. That is 10 operations per word, 2,560 cycles. Any mismatch
sets ``mbist_fail``. The map clear follows, then ``mbist_done``, ``map_empty``
and ``map_ready`` are set and both ports reopen. A run takes about 2,820 cycles
after the drain, and a map update that arrives during it waits until it ends.
A start during a drain or a run is ignored.

2.6 Window registers
--------------------

Each partition holds four windows, each a base block (HPA bits 51:28), a size
in 256 MB blocks, a first entry index and an enable. A request hits the
lowest-numbered enabled window with base <= HPA[51:28] < base + size, and its
index is (first + HPA[51:28] - base) mod 2048. The device address is the 13-bit
device block followed by HPA bits 27:0, and the channel is device address bits
9:8 (HPA bits 9:8), so consecutive 256-byte granules rotate over the four
channels. A register write takes effect at the edge at which it is sampled.

3 Top
=====

3.1 Units
---------

The top contains the units below. Clock group g is described in section 4.1.

================  ==========  ====================================================
Unit              Clock       Function
================  ==========  ====================================================
dcu_clk_rst       core_clk    axi_clk gate, four group gates, shift pulse
                              generator, capture controller, reset synchronizers
dcu_axi_slave     axi_clk     AXI4-Lite slave, register file, ``fm_irq``
dcu_event_queue   group 0     16-entry event FIFO
dcu_sequencer     group 0     one event at a time onto the map write bus of its
                              partition
dcu_scoreboard    group 0     up to 8 pending releases, drain query round robin,
                              16-entry acknowledgment FIFO
dcu_cfg_bus       group 0     window register reads and writes to the partitions
dcu_xbar          groups 0-3  32 request queues, 4 channel arbiters and output
                              stages, 32 completion FIFOs, 8 completion arbiters
dcu_tap           tck         IEEE 1149.1 TAP
================  ==========  ====================================================

3.2 Crossbar
------------

The crossbar has one request queue of ``XBAR_QUEUE_DEPTH`` = 4 entries for each
partition and channel. Flow control from a partition to its four queues is by
credits, so no ready crosses the spine within a cycle. Each partition holds a
counter per channel, reset to ``CREDITS_PER_CHANNEL`` = 4, and spends one at
P5. The crossbar returns it on ``xbar_credit[ch]`` from a register set at the
edge at which the entry leaves the queue.

The credit loop is 4 cycles. A credit spent at edge 5 reaches the queue at edge
6, leaves it at edge 7, is counted at edge 8 and can be spent at edge 9. Four
credits therefore carry one request per cycle from one partition to one
channel, which a 1 KB stride asks for. Three would give 750 per 1,000 cycles.

Each channel has a round-robin arbiter over its eight queues and a two-entry
output stage, so ``ch<m>_req_ready`` only loads registers. Completions from
channel m are written into a four-entry FIFO for their partition. Each
partition's completion arbiter takes one completion per cycle, round robin over
the four channels, and registers it onto ``xbar_cpl``. ``ch<m>_cpl_ready`` is a
register that is high when every FIFO of channel m will have a free entry after
the edge, so a channel stalls only while one host receives a burst from
several channels.

3.3 Events, sequencer and scoreboard
------------------------------------

The sequencer takes one event at a time from the event queue. An add writes the
entry (block, valid, writable) and pushes its acknowledgment when
``map_wr_done`` returns. A release writes an all-zero entry, passes its tag and
block to the scoreboard at ``map_wr_done`` and the sequencer moves on. The
scoreboard queries its pending releases in turn and acknowledges one when a
query issued after its write finds ``drain_busy`` low at all eight partitions.
The sequencer starts no event while 8 releases are pending or the
acknowledgment FIFO is full, and an acknowledgment that finds the FIFO full
waits. No acknowledgment is ever dropped.

The write that ``ERR_INJECT`` arms is the next map update that the sequencer
issues, whatever its kind. The event and acknowledgment formats are in the
Interface document, section 7.

3.4 TAP
-------

The TAP has a 4-bit instruction register with IDCODE, BYPASS, MBIST_CTRL and
MBIST_STATUS. Its state, instruction and BIST control registers are cleared
asynchronously by ``trst_n``, so it is reset on a board that holds ``tck``
still. The instruction and BIST control registers take their new values on
the falling edge of TCK in Update-IR and Update-DR. The control bits pass through ``dcu_sync`` into core_clk, where a rising
edge becomes the ``mbist_start`` pulse of that partition. The edge detector
takes the synchronized value as its previous value while the core is in reset,
so a bit left high never starts BIST after a core reset. The done and fail
bits are synchronized into tck for MBIST_STATUS.

4 Clocks and modes
==================

4.1 Clocks
----------

Every clock of the block is core_clk passed through an integrated clock gate
behind ``dcu_clock_gate``. The clocks are listed below.

==================  ======================================  ========  ================
Clock               Source                                  Period    Modes
==================  ======================================  ========  ================
core_clk            top port ``core_clk``, partition        1.0 ns    all
                    port ``clk``
axi_clk             axi gate, enabled every second cycle    2.0 ns    func, capture
axi_clk_out         forwarded on output port ``axi_clk``    2.0 ns    func, capture
shift_clk0 to 3     group gates 0 to 3                      5.0 ns    shift
shift_clk_axi       axi gate, pulsing with group 0,         5.0 ns    shift
                    forwarded on port ``axi_clk``
shift_clk           partition port ``clk`` in shift         5.0 ns    shift
tck                 top port ``tck``, asynchronous          20.0 ns   all
==================  ======================================  ========  ================

Group gate g drives partitions 2g and 2g+1 and crossbar slice g (the queues,
arbiter and output stage of channel g, and the completion FIFOs written by
channel g). The event queue, sequencer, scoreboard and configuration bus are
on group 0. The reset synchronizers, shift pulse generator, capture controller
and TAP are not scanned and stay on core_clk (the TAP on tck). The group and
axi gates take ``test_enable`` low and are driven only by their enables, while
every other clock gate takes ``scan_en`` on ``test_enable`` so that every flop
shifts.

axi_clk rises on every second core_clk edge in every reset state, so the core
and AXI domains are synchronous. The divider has no reset. When both
``core_rst_n`` and ``axi_rst_n`` have been held and the first of them is
released, the divider is held low for one cycle to give it a known phase, so
one axi_clk period can last 3.0 ns and none is shorter than 2.0 ns. The AXI
slave then stays in reset for three more core_clk cycles, so that it sees an
axi_clk edge from the known phase before it leaves reset, and the core logic
takes no AXI request in those cycles. The slave's registers reset on their
reset stage ANDed with the synchronized reset, and its outputs are gated by
the reset stage alone, which is launched on axi_clk. A path from core_clk to axi_clk is timed as one core cycle. A
signal from core_clk logic to axi_clk logic must be held until an axi_clk edge
has sampled it, and a value from axi_clk logic is seen by core_clk logic for
two cycles, so core_clk logic acts on it once.

4.2 Modes
---------

The modes are set by two static pins, as listed below.

=======  =============  ===========  ================================================
Mode     ``test_mode``  ``scan_en``  Clocks at the partitions
=======  =============  ===========  ================================================
func     0              0            core_clk, axi gate toggling
shift    1              1            shift_clk0 to shift_clk3
capture  1              0            two core_clk pulses from the capture controller
=======  =============  ===========  ================================================

In shift a mod-5 counter on core_clk, cleared while ``test_mode`` is low,
enables group g in the cycle in which it equals g. Each group gets one pulse
every five cycles, the groups are offset by one core cycle, and the frame is
fixed by the entry into test mode. Each pulse therefore clocks about a quarter of all
flops, which is why shift is analysed for IR drop like the traffic workload.

4.3 Capture controller
----------------------

The capture controller gives the scan clocks a fixed number of pulses, so a
pattern does not depend on how long the tester holds ``scan_en`` low. In test
mode ``scan_en`` is synchronized into core_clk through two stages. Its
sequence is listed below, and the exact edges are given in the Interface
document, section 10.

====================================  ============================================
Event                                 Scanned clocks
====================================  ============================================
synchronized ``scan_en`` falls        all off for at least ``CAPTURE_SETTLE`` = 8
                                      cycles
settle ends                           ``CAPTURE_PULSES`` = 2 pulses on every group
                                      gate, and 2 pulses on the axi gate
pulses done                           all off until ``scan_en`` rises
synchronized ``scan_en`` rises        all off for at least 8 cycles, then shift
                                      pulses
====================================  ============================================

The two group pulses fall on consecutive core_clk edges. The two axi pulses fall
two core cycles apart, as in func, because the AXI logic is timed for a 2.0 ns
period in capture as well. The 8-cycle settle lets the ``scan_en`` tree, which
reaches about 43,500 flops, reach its final value before any clock edge.

5 Resets
========

``core_rst_n`` and ``axi_rst_n`` are each synchronized for assertion and release
through ``dcu_reset_sync`` (two plain flops on core_clk, no asynchronous
clear), so every reset is an ordinary timed signal and no ready can change
near an edge. The partition registers its ``rst_n`` once more (``rst_stage``)
and every ready is ANDed with that stage, so nothing is accepted at an edge at
which the logic behind it resets. With ``test_mode`` high both stages are
bypassed by the reset pin. All registers use synchronous reset except the TAP.

A reset of one domain alone has the effects below. The port-level timing is in
the Interface document, section 11.

=========================  ============================================================
Reset                      Effect
=========================  ============================================================
``core_rst_n`` alone       every core_clk register resets (queues, tables, windows,
                           credits), the maps are cleared, accepted host requests are
                           dropped, the AXI slave refuses new transfers and completes
                           accepted ones with SLVERR
``axi_rst_n`` alone        the slave and its register file reset, responses to
                           transfers accepted before the reset are discarded, event
                           queue, maps, windows and ERR_INJECT keep their state
``trst_n`` alone           the TAP resets asynchronously (IDCODE, BIST control clear)
=========================  ============================================================

The channel controllers must be reset with ``core_rst_n`` and discard every
accepted request and pending completion before the block leaves reset, because
the block reuses channel tags from zero after a reset.

6 Scan
======

Scan is full, with mux-D flops replaced after synthesis. A chain holds at most
320 flops and lies in one clock group, and all 165 chains are within 5% of one
length (the shortest at least 95% of the longest), because they shift together.

A partition has 4,359 flops at ``OT_DEPTH`` = 96, which needs at least 14
chains of 320. It has ``PART_SCAN_CHAINS`` = 16 chains of 272 or 273 flops. The
top has 10,038 scanned flops, of which the request queues hold
32 x 4 x 49 = 6,272. A chain may not cross between clock groups, so the chains
are split by group as below, for ``TOP_SCAN_CHAINS`` = 37. The TAP, the clock
unit and the reset synchronizers are not scanned.

==========================================  =======  ========  ===================
Group                                       Flops    Chains    Flops per chain
==========================================  =======  ========  ===================
group 1, 2 or 3 (crossbar slice)            2,150    8 each    268 or 269
group 0 (crossbar slice 0, control units,   3,588    13        276
AXI slave on shift_clk_axi)
partition                                   4,359    16        272 or 273
==========================================  =======  ========  ===================

The AXI slave shares group 0's chains because its shift pulses come from the
same core_clk edge as group 0's. The shortest chain (268) is 97.1% of the
longest (276). The first count of 26 top chains, set from the planned 7,500
flops, would have given chains of 358 to 449 flops (run dcu_top_13), so the
count was set again from the first synthesis before the scan ports were
frozen. The scan ports take 2 x 165 = 330 pins on the west edge.

7 Floorplan
===========

7.1 Partition
-------------

The partition core is derived from the synthesized cell area of the frozen
RTL (2,813 um2) and the SRAM outline (16.72 x 42.0 um, 702 um2) at 53%
utilization, with a square core::

    (2,813 + 2 x 702) / 0.53 = 7,957 um2, side 89.2 um

The core is 89.208 x 89.370 um on the placement grid, and a 1.08 um margin on
every side makes the partition 91.368 x 91.530 um. The plan's estimate of
3,150 um2 of cells had given 93 x 93 um. The SRAMs are stacked on the west
edge, 84.0 um together, with their pins facing east into the logic (the
macro's pins are on its west side, so it is placed mirrored about the y
axis). Data flows from the host pins on the north edge through the window and
map stages to the table and the crossbar and control pins on the south edge.
Partitions route on M1 to M6 and bring VDD and VSS out on M6.

7.2 Top
-------

The top is a rectangle of two rows of four partitions around the spine. Its
dimensions are derived below from the partition outline, with the column
pitch rounded down to eight placement sites (0.432 um) and the height rounded
up to a row (0.270 um).

=========================================  ==================================  ==========
Dimension                                  Sum                                 Size
=========================================  ==================================  ==========
column pitch                               91.368 + 12, rounded down           103.248 um
width                                      3 x 103.248 + 91.368                401.112 um
height                                     5 + 91.530 + 64 + 91.530 + 5,       257.310 um
                                           rounded up
spine                                      12 + 40 + 12                        64 um
=========================================  ==================================  ==========

Partitions 0 to 3 form the north row and 4 to 7 the south row, west to east,
one column pitch apart. The south row is mirrored about the x axis, so one
partition layout serves both rows and all crossbar pins face the spine. The
channels between partitions are 11.88 um, below the 12 um limit. The 5 um
strips along the north and south edges hold the host port buffers.

The keep-out is 40 x 40 um, centred a third of the way from the west edge
(x = 113.67 to 153.67 um, y = 108.54 to 148.54 um). It holds no cell, wire, via or supply
metal on any layer. West of it are the AXI4-Lite slave, event queue,
sequencer, scoreboard, TAP and clock and reset unit. East of it is the
crossbar, with the channel ports on the spine's east edge. The top routes
signals to M7.

7.3 Routing bands
-----------------

The 12 um bands above and below the keep-out carry every signal that passes
it. The horizontal tracks of one band and the signals that pass it are
compared below. The count assumes every control signal is wired to each
partition separately, and that the partition places its crossbar pins on the
east half of its south edge and its control and test pins on the west half.

==================================================  ========
Item                                                Count
==================================================  ========
M2 tracks (7 per 0.27 um row)                       311
M4 tracks (48 nm pitch)                             250
M6 tracks (64 nm pitch)                             187
tracks in one band                                  748
crossbar bus of the west column partition           67
control and test of three partitions, 3 x 154       462
group clocks and resets                             5
signals through one band                            534
==================================================  ========

A band is thus 71% full. Sharing the drain query, configuration write data and
map write fields among partitions brings it to about 370 signals. The bands are
checked at global route.

8 Clock trees
=============

8.1 Partition
-------------

The partition tree is built from BUFx12 cells, with the clock wires estimated
on M5 (19 ohm/um against the platform's default of 51). The SRAM clock pins
are taken off the clock net before the tree is built and hung back two tree
levels above the nearest ungated register leaf, each through a BUFx12 beside
its pin, because the tree builder would otherwise put them on a macro tree of
their own and clock them about 150 ps before the flops. Leaves that arrive
more than 50 ps before the latest get a delay buffer, in up to three passes.
The tree figures of the routed partition are listed below.

==========================  ====================  ====================
Figure                      SS                    FF
==========================  ====================  ====================
Flop insertion, min / max   241.6 / 282.6 ps      132.9 / 156.0 ps
Flop skew                   41.0 ps               23.0 ps
SRAM clock pins             251.0 and 255.3 ps    140.2 and 144.5 ps
Clock tree path in views    170.3 to 221.4 ps     103.1 to 130.6 ps
==========================  ====================  ====================

The tree figures are estimates from placement (run dcu_part_12), and the
clock tree path arcs of the views come from the routed partition. Hold
buffers take 3,544 cells and 258.4 um2, 7.03% of the 3,674.8 um2 of cells.

The Liberty views are written from the routed partition with its extracted
parasitics, one corner per session, from an SDC without a driving cell on
the clock port. They carry the tree as min and max clock tree path arcs on
``clk``. Each setup and hold arc of a data input is a table over the input's
transition at 0 and 120 ps, from two views of one session, and every data
input carries a maximum transition of 120 ps, which the top must keep. A
single value for ideal inputs read a path of run dcu_top_19, whose input the
top drove with 183 ps of slew, 41 ps better than the flat netlist.

8.2 Top
-------

The top tree must bring every register of the chip, top and partition alike,
to one arrival at every corner. The partitions clock their registers a tree
insertion after their ``clk`` pin (195.9 ps at SS, 145.4 ps at TT and
116.8 ps at FF, midway between the clock tree path arcs of the views), so the
tree is built so that the partition pins lead the top registers by that
amount with the same kind of stage on both sides, BUFx12 cells and wires of
at most 60 um, whose delay scales alike between corners.

The root gates, the four group gates and the axi gate, stand together at one
root point in the spine, midway between the partition columns and between
the two rows (217.1, 128.7 um). core_clk reaches them from the west edge on
one trunk, which every register shares. The tree is then built in the steps
below.

1. The partition ``clk`` pins are taken off the group gate outputs, and the
   builder balances each register tree at its registers, taking the trees
   below the RTL clock gates as sinks with their own insertion. The root
   gates stay locked, because the builder moves clock gates towards their
   registers.
2. Clock wires longer than 60 um are repeated, the delay buffers that the
   builder put ahead of the root gates come out, and one BUFx12 at the root
   point clocks all five root gates, which the builder had left on trunk
   levels 46 ps apart at SS.
3. Each group gate feeds its two partitions, which sit side by side in one
   row, through a repeater beside the gate, one halfway to the pair's split
   point in the routing band 6 um from the row, the split buffer there and
   one buffer in the band below each pin. Every partition pin is then
   187.0 um and four BUFx12 from the root point. A BUFx12 beside each gate
   drives its register trees, so that no gate's ICGx1 output carries a tree
   root's wire.
4. Inside each subtree, loads of one net whose registers arrive more than
   22 ps (0.8 of a delay buffer) before their latest sibling get a chain of
   BUFx4 delay buffers, which balances the registers behind the 322 RTL
   clock gates against the ungated ones.
5. The subtrees below core_clk and the root gates, and the partition
   branches, get delay chains at their driver until their mean register
   arrival meets the target, the latest of the partition register arrivals
   and the subtree means at SS.
6. A register more than 40 um from its leaf buffer gets a BUFx12 beside
   it, fed from the leaf buffer's input, so that its clock pin sees a short
   wire and its arrival stays.
7. An ungated register that ends more than 22 ps past the target behind
   two or more wire repeaters is clocked from the root point through a
   delay chain of its own, and a buffer beside it replaces the chain's last
   one. The core reset stage is such a register: it gates the ready of
   every port, so it is placed among the channel ports, 176 um from the
   other core_clk registers.
8. A leaf whose registers' mean arrival comes more than 22 ps before the
   target takes delay ahead of its buffer or clock gate.
9. Once the chains are legalized, step 6 is repeated for every register,
   because a chain's last BUFx4 can stand far from the one register that it
   drives (46 um for ``mbist_start[6]`` in run dcu_top_22).

The tree is built and balanced in a session with the slow corner alone,
because the axi clocks are generated on the tree and with two corners loaded
their latency mixes the corners. The figures of the top tree are listed
below, from placement estimates of run dcu_top_17, each corner timed in a
session of its own, with the partition registers taken a mean partition
insertion after their pins.

===============================  =======================  =======================  =======================
Figure                           SS                       TT                       FF
===============================  =======================  =======================  =======================
Top registers, min / mean / max  617.9 / 661.0 / 703.2    459.4 / 489.1 / 523.3    370.6 / 392.1 / 421.2
Top register spread              85.3 ps                  63.9 ps                  50.5 ps
Partition registers              644.6 to 661.1 ps        480.1 to 493.4 ps        387.9 to 398.9 ps
axi_clk registers, mean          663.4 ps                 492.5 ps                 396.0 ps
===============================  =======================  =======================  =======================

The tree has 162 delay buffers. The insertion of core_clk at each corner is
the trunk to the root point, the root buffer and gate, the partition branch
of four BUFx12 over 187 um and the partition's own tree: about 455 ps to the
partition pins and 196 ps inside at SS, which gives the 650 ps mean above,
and 490 ps and 392 ps at TT and FF. The skew across both levels is measured
flat on the final netlists by the project's own check. On the routed top of
run dcu_top_17 it was 103.5 ps at SS, 77.8 ps at TT and 62.1 ps at FF, the
SS figure set by the core reset stage on its buffered leaf wire. With steps
6 and 7 (run dcu_top_19, 80.6 ps of top register spread at SS on estimates)
it is 83.0 ps, 60.2 ps and 49.9 ps, and the port registers lie within
49.5 ps, 34.6 ps and 25.8 ps of their mean. Step 8 brought the spread on
estimates to 66.8 ps at SS from the same placement (run dcu_top_21). Run
dcu_top_22, the top of release 1.0, placed anew, reached 86.1 ps on
estimates and 120.6 ps, 89.6 ps and 73.7 ps flat once routed, with the
port registers within 54.6 ps, 40.4 ps and 32.3 ps of their mean of
681 ps, 506 ps and 407 ps. Its latest sinks sit at the end of delay
chains that legalization spread up to 45 um from their drivers, and
behind a gated branch that the builder routed east and back.

Scan chains are stitched by location after global placement and stitched
again once the tree is balanced. Each clock group's flops are taken root
gate by root gate and leaf by leaf, from the latest arrival at SS to the
earliest, leaves within 5 ps visited nearest first. A chain link then
captures on a clock no more than a few ps later than the one that launches
it (9 ps at most in run dcu_top_17), apart from the one link in group 0
from the axi gate's flops to the group gate's, which the hold repair mends. The chains keep their ports, groups and lengths.

Hold is repaired in four passes, after the tree and again after global
route, each with electrical repair after it, because hold cells are weak
drivers. They are listed below.

=======  ========  =================================================================
Pass     Corners   Paths and method
=======  ========  =================================================================
core     SS, FF    register to register paths of core_clk and tck, by the resizer,
                   which refuses a hold cell that would take setup at SS below zero
ports    FF        ports, partition pins and the axi clocks, up to three delay cells
                   ahead of each failing pin
shift    FF        every path of shift mode, up to three delay cells ahead of each
                   failing pin
guard    SS        hold cells on the worst path of each setup miss step down, and go
=======  ========  =================================================================

With two corners loaded, the latency of the generated axi clocks and of the
port budgets' reference register mixes the corners, which showed hold misses
of up to 466 ps to and from axi_clk that the fast corner alone does not
have, and hid misses of 13 ps at the channel completion inputs. Those paths
therefore wait for the passes at FF alone. These scale their late data delays
by 1.75, the ratio of BUFx12 delay at SS to FF, and refuse a delay cell that
leaves less than 80 ps of setup slack, the 71 ps by which an RTL clock gate
leads the port reference register more at SS than at FF, plus margin. The
repair's own choice of the driver pin had put two HB4xp67 ahead of an input
buffer that also fed an RTL clock gate's enable, 115 ps short of setup at
SS, so the FF passes place each cell straight ahead of the failing pin.

8.3 Timing ECO
--------------

A scripted ECO on the routed database is kept for what the routed layout
shows. It times the database from its own extraction, and its edits are
made in the order below.

1. Clock pins over 55 ps of slew at TT, where a leaf wire reaches registers
   far from their buffer, get a BUFx4 at the centre of each group of such
   pins within 30 um.
2. Drivers with more than 300 ps of slew at SS step up to the next size of
   their cell, which keeps sign-off's 320 ps bar with margin.
3. Hold cells on paths with less than 15 ps of setup slack step down one
   size at a time, from HB4xp67 to a plain BUFx2, as long as hold keeps
   8 ps at every corner.
4. ``repair_timing`` sizes and swaps the threshold of the cells on paths
   still short of 15 ps, without removing buffers.
5. Data pins with less than 8 ps of hold slack get an HB1xp67 to HB4xp67
   cell straight ahead of the pin, the smallest that restores the margin
   without costing setup, first at FF and then at SS.

Steps 1 to 4 load SS, TT and FF in one session. Step 5 times each corner in
a session of its own, as sign-off does, because with several corners loaded
the generated axi clocks and the port budgets' reference mix their
latencies: on run dcu_top_19, whose sign-off met hold, such a session showed
1,169 hold misses. At FF the late data delays are scaled to the slow
corner's, as in the hold passes.

The new and resized cells are then legalized with every other cell locked,
and the nets that they touch are routed again. The ECO is not in the path
to the final layout, because its route stopped with DRT-1231 on untouched
flop pins on runs dcu_top_16 and dcu_top_19 (design review, row C6).

9 Power
=======

Partitions carry M1 and M2 rails and M5 and M6 straps. The top adds M7 straps
over the partitions and spine and an M8 and M9 mesh fed from bumps at a 50 um
pitch, VDD and VSS alternating, which is one bump per rail for every 5,000 um2.
No bump or strap lies over the keep-out, and the straps on every layer stop at
its edge. Each bump is modelled as its pad area on the M9 straps, and the M8
and M9 strap widths are set by an early IR run of the top with the partitions
as current sinks. The M7 straps are 0.544 um wide at a 10.8 um pitch, and the
M8 and M9 straps 2.0 um, the widest that the layers allow, at a 10 um pitch,
so that each 20 um pad covers two straps of its own net. The top's grid
stops 0.3 um from the partitions, which lets the M5 straps reach the rails
of the spine's outermost rows. With the 1.0 um placement halo there, those
rails had no via and bound the shift IR drop (2.82% at 1.25 times on VSS,
run dcu_top_15, against 1.33% on run dcu_top_17).

The static IR limit is 3% per rail at 1.25 times the power of each workload.
Static drop scales with current, so the limit at workload power is
3% / 1.25 = 2.4%. It is shared between the levels, since their drops add:

* partition, from its M6 pins to the cells: 0.5%
* top, from the bumps to the partition pins: 1.9%

The top takes the larger share because it carries every partition's current
from fewer, longer paths and detours round the keep-out. At about 1.2 W/mm2 the
die (0.106 mm2) draws about 127 mW.

The two workloads are full-rate traffic from all hosts during an add event,
and a shift of random data. Each block-map SRAM is counted as 3.5 mW in the
traffic workload, as if read every cycle, and 0.2 mW in shift, where its
enable is held low by ``scan_en``. That is 56 mW and 3.2 mW for the 16 SRAMs.
These SRAM figures are estimates, because the SRAM model is an abstract view
without power data.

10 Budgets
==========

The latency is 8 cycles from the host handshake edge to the channel handshake
edge (section 2.1) against a limit of 9. The reserve cycle may be spent only on
a spine register between P5 and T6, if the wire from the farthest partition
to the crossbar misses timing after placement. That register makes the
latency 9, the credit loop 5 cycles (so the queues and credits become 5), and
the round trip D + 7 (so D <= ``OT_DEPTH`` - 7). Any other use needs a new
review.

The budgets are summarized below, with the figures of the reference model
(``model/dcu_model.py``) where it gives one.

=======================================  ========================  =================
Item                                     Budget                    Model
=======================================  ========================  =================
latency, host to channel handshake       9 cycles                  8
all hosts busy, sequential lines         3,900 per 1,000 cycles    4,000
one host, D = ``OT_DEPTH`` - 6           990 per 1,000 cycles      1,000
one host, one error in 100 requests      990 per 1,000 cycles      1,000
one host, 1 KB stride on one channel     990 per 1,000 cycles      1,000
crossbar queue depth and credits         credit loop, 4 cycles     4
device latency covered                   D <= ``OT_DEPTH`` - 6     90 at 96
static IR drop, partition and top        0.5% and 1.9%
scan chain length                        320 flops, within 5%      281 to 289
=======================================  ========================  =================

The row of one error in 100 requests counts requests accepted at the host
port, errors included.

With uniform random addresses from all hosts the model gives 3,859 to 3,882
per 1,000 cycles over a window of 30,000 cycles (ten seeds), about 3,870. P5 issues in order, so a partition whose head request waits for a
credit holds the requests behind it. Eight-entry queues recover only part of
this (about 3,930). The workload run uses a stream of sequential 64-byte lines
per host, each host starting on a different channel.

11 Verification
===============

The reference model ``model/dcu_model.py`` follows this specification and is
checked by ``tests/test_model.py``. The testbench ``dcu_top_tb`` tests all
eight partitions in place, and its runs are listed below.

============  ===============================================================
Run           Purpose
============  ===============================================================
workload      all hosts busy, ``channel_requests_per_kcycle`` and the traffic
              activity for power
latency       ``host_to_channel_latency_cycles`` without contention
single_host   ``single_host_requests_per_kcycle`` at R = ``OT_DEPTH``, with
              sequential lines and a 1 KB stride
errors        error statuses, error completions at full rate, maps after
              reset, and one host holding ``host_cpl_ready`` low over the
              window of section 2.3
resets        each reset alone and both core and AXI resets together in
              mid-traffic, an access in the first cycle after each reset
              ends, and every ``axi_clk`` period in each reset state
map_update    add and release events against traffic on the same words and
              blocks, and a host holding ``host_cpl_ready`` low
mbist         BIST through the TAP in mid-traffic, a planted SRAM fault, and
              adds to two partitions while one waits for its host to take
              its completions before BIST
tap           IDCODE, the data register of every instruction, ``trst_n``
              with tck stopped, BIST start and status timed across tck and
              core_clk, and control bits set shortly before a core reset
              ends
mbist_sram    a stuck-at-1 cell in each of the 16 SRAMs in turn, found by
              BIST in its own partition and by a lookup in its own SRAM
shift         shift through every chain at the four shift clocks
capture       capture pulses against a long and a short ``scan_en`` low time
============  ===============================================================

Sign-off simulates each level's final netlist with the other level's RTL.
``make gatesim-both`` runs mbist, tap and mbist_sram on both final netlists
together, from the same four starts.

The release protocol is model-checked before the RTL of the sequencer,
scoreboard and drain query, as described in the Release protocol models
document.
