.. -----------------------------------------------------------------------------
.. interface.rst : Adzen-DCU ports, registers and handshakes
.. -----------------------------------------------------------------------------

=====================
Adzen-DCU Interface
=====================

1 Conventions
=============

Every port of ``dcu_top`` except the test access port is synchronous to the
rising edge of ``core_clk``, and the AXI4-Lite ports to the rising edge of the
forwarded ``axi_clk``. A valid/ready transfer takes place at a rising edge at
which both are high, called its handshake edge. A source holds valid high and
its payload stable until the handshake. The block keeps to this rule on its
outputs, and never makes a ready depend on the valid of the same port.

Edges are counted in core_clk cycles. The latency of a request is the number of
cycles from its host handshake edge to its channel handshake edge, and is 8
without contention. The device latency D of a request is the number of cycles
from its channel request handshake edge to its channel completion handshake
edge.

The widths below follow ``dcu_pkg``. ``OT_INDEX_W`` is ``$clog2(OT_DEPTH)``,
7 bits for the ``OT_DEPTH`` of 96.

2 Top ports
===========

The ports of ``dcu_top`` are listed below. Host ports repeat for n = 0 to 7 and
channel ports for m = 0 to 3.

========================  =====  ==============  ===================================================
Port                      Dir    Width           Meaning
========================  =====  ==============  ===================================================
core_clk                  in     1               1.0 GHz core clock
core_rst_n                in     1               core reset, low
host<n>_req_valid         in     1               host request valid
host<n>_req_ready         out    1               host request ready
host<n>_req_addr          in     52              host physical address (HPA)
host<n>_req_tag           in     16              host tag
host<n>_req_opcode        in     4               opcode
host<n>_cpl_valid         out    1               host completion valid
host<n>_cpl_ready         in     1               host completion ready
host<n>_cpl_tag           out    16              host tag of the request
host<n>_cpl_status        out    2               completion status
ch<m>_req_valid           out    1               channel request valid
ch<m>_req_ready           in     1               channel request ready
ch<m>_req_addr            out    41              device address
ch<m>_req_tag             out    OT_INDEX_W      table index in the partition of the host
ch<m>_req_host            out    3               host (partition) number
ch<m>_req_opcode          out    4               opcode of the host request
ch<m>_cpl_valid           in     1               channel completion valid
ch<m>_cpl_ready           out    1               channel completion ready
ch<m>_cpl_tag             in     OT_INDEX_W      tag of the request
ch<m>_cpl_host            in     3               host of the request
ch<m>_cpl_status          in     2               device status, passed to the host unchanged
axi_clk                   out    1               forwarded 500 MHz AXI4-Lite clock
axi_rst_n                 in     1               AXI4-Lite reset, low
s_axi_awvalid             in     1               write address valid
s_axi_awready             out    1               write address ready
s_axi_awaddr              in     12              write byte address
s_axi_wvalid              in     1               write data valid
s_axi_wready              out    1               write data ready
s_axi_wdata               in     32              write data, always a full word
s_axi_bvalid              out    1               write response valid
s_axi_bready              in     1               write response ready
s_axi_bresp               out    2               write response
s_axi_arvalid             in     1               read address valid
s_axi_arready             out    1               read address ready
s_axi_araddr              in     12              read byte address
s_axi_rvalid              out    1               read data valid
s_axi_rready              in     1               read data ready
s_axi_rdata               out    32              read data
s_axi_rresp               out    2               read response
fm_irq                    out    1               interrupt to the fabric manager, high
tck                       in     1               test clock, 50 MHz, asynchronous
tms                       in     1               test mode select
tdi                       in     1               test data in
tdo                       out    1               test data out
trst_n                    in     1               test reset, low, asynchronous
test_mode                 in     1               static, high in shift and capture
scan_en                   in     1               static in each mode, high in shift
scan_in                   in     165             scan chain inputs
scan_out                  out    165             scan chain outputs
========================  =====  ==============  ===================================================

Scan bits 16p to 16p+15 belong to partition p, and bits 128 to 164 to the top's
own chains. There is no WSTRB or PROT port.

3 Partition ports
=================

The ports of ``dcu_part`` are listed below. All are synchronous to ``clk``.

=====================  ======  ==========  ============================================================
Port                   Dir     Width       Meaning
=====================  ======  ==========  ============================================================
clk                    in      1           core_clk, or shift_clk in shift
rst_n                  in      1           synchronized reset, low
test_mode, scan_en     in      1           test pins
scan_in, scan_out      in/out  16          scan chains
host_req_valid         in      1           host request valid
host_req_ready         out     1           host request ready
host_req_addr          in      52          HPA
host_req_tag           in      16          host tag
host_req_opcode        in      4           opcode
host_cpl_valid         out     1           host completion valid
host_cpl_ready         in      1           host completion ready
host_cpl_tag           out     16          host tag
host_cpl_status        out     2           status
xbar_req_valid         out     1           crossbar request, one cycle per request, no ready
xbar_req_channel       out     2           device address bits 9:8
xbar_req_addr          out     41          device address
xbar_req_tag           out     OT_INDEX_W  table index
xbar_req_opcode        out     4           opcode
xbar_credit            in      4           one-cycle credit return per channel
xbar_cpl_valid         in      1           completion, always accepted
xbar_cpl_tag           in      OT_INDEX_W  table index
xbar_cpl_status        in      2           device status
map_wr_valid           in      1           map update valid
map_wr_ready           out     1           map update ready
map_wr_index           in      11          entry index
map_wr_block           in      13          device block
map_wr_enable          in      1           valid bit to write (1 add, 0 release)
map_wr_writable        in      1           writable bit to write
map_wr_bad_parity      in      1           write the entry with its parity bit inverted
map_wr_done            out     1           one-cycle pulse, the update's SRAM write has completed
map_ready              out     1           low from reset or mbist_start until the map clear ends
map_empty              out     1           set at the end of each map clear, cleared by a map update
drain_valid            in      1           drain query valid
drain_block            in      13          device block queried
drain_busy             out     1           an access to the block may be in flight here
cfg_valid              in      1           window register access, one cycle
cfg_write              in      1           1 write, 0 read
cfg_addr               in      3           {window[1:0], field}, field 0 WIN_BASE, 1 WIN_CTRL
cfg_wdata              in      32          write data
cfg_rdata              out     32          read data
mbist_start            in      1           one-cycle pulse, start memory BIST
mbist_done             out     1           BIST finished since the last start
mbist_fail             out     1           the last BIST run found a mismatch
=====================  ======  ==========  ============================================================

``scan_out`` is tied low in the RTL and connected when the chains are stitched.

4 Codes and formats
===================

4.1 Opcodes and status
----------------------

Opcode bit 3 selects the class, and the other bits are passed to the channel
unchanged. The opcode classes are listed below.

===========  ================  ===========================================
opcode[3]    Class             Check
===========  ================  ===========================================
0            read class        entry valid
1            write class       entry valid and writable
===========  ================  ===========================================

The completion status codes are listed below. A status from a channel is
returned to the host unchanged, so the channel uses 0 for success.

======  ==============  ===========================================================
Code    Name            Cause
======  ==============  ===========================================================
0       STATUS_OK       access forwarded and completed by the device
1       STATUS_DECODE   no window hit, the entry is not valid, or the lookup was
                        marked stale by a map update of its entry (section 8.2)
2       STATUS_PROTECT  write class to an entry that is not writable
3       STATUS_PARITY   entry parity error
======  ==============  ===========================================================

The checks are made in this order, and the first that fails gives the status:
window miss (DECODE), stale lookup (DECODE), parity error (PARITY), entry not
valid (DECODE), write class to an entry without writable (PROTECT).

4.2 Windows and entries
-----------------------

The entry of a request is found as follows. Let blk = HPA[51:28]. Window w hits
when it is enabled and 0 <= blk - base < size, comparing the 24-bit base and the
12-bit size as unsigned numbers without wrap. The lowest-numbered window that
hits is used, and the entry index is (first + blk - base) mod 2048. A size of 0
never hits. Sizes above 2048 are not supported.

A block map entry has the fields below. An all-zero entry is the released
state and has correct parity.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
12:0     block       device block of 256 MB
13       valid       entry in use
14       writable    write class allowed
15       parity      XOR of bits 14:0, so the XOR of all 16 bits is 0
=======  ==========  ======================================================

The device address is {block[12:0], HPA[27:0]}, 41 bits, and the channel is
device address bits 9:8.

5 Host ports
============

``host<n>_req_ready`` comes from a register behind a two-entry skid buffer, and
the port accepts up to one request per cycle. Ready is low while the core is
in reset, during the map clear after a core reset or BIST, from the
``mbist_start`` of that partition until BIST ends, and whenever the pipeline is
full. The address, tag and opcode are taken at the handshake edge. The tag is
returned unchanged, and the block does not require tags to be unique.

Every accepted request gets exactly one completion, unless a core reset comes
first. Completions are returned in any order, so the host matches them by tag.
``host<n>_cpl_valid`` comes from a register of a two-entry buffer and is held
with its tag and status until the handshake. A host that holds
``host<n>_cpl_ready`` low stalls only its own partition. The shortest times
to the completion handshake, without contention, are listed below.

====================================  =============================================
Request                               Completion handshake edge
====================================  =============================================
error status                          edge 8 after the host request handshake
forwarded                             edge c + 4, where c is the channel
                                      completion handshake edge
====================================  =============================================

6 Channel ports
===============

``ch<m>_req_valid`` comes from a two-entry output stage and is held with its
payload until the handshake. A request is presented no earlier than edge 7
after its host handshake, so the handshake is at edge 8 when
``ch<m>_req_ready`` is high. ``ch<m>_req_host`` is the partition number, and the
pair of host and tag is unique among the requests that are outstanding on all
channels. A request is outstanding from its channel request handshake to its
channel completion handshake.

The channel controller must keep to these rules:

* It returns exactly one completion for every accepted request, on the same
  channel, with the request's host and tag. Completions may be returned in any
  order.
* It returns no completion for a host and tag that is not outstanding on that
  channel. The outcome of such a completion is undefined.
* It is reset with ``core_rst_n``, and discards every accepted request and every
  pending completion before ``core_rst_n`` is released, because the block
  reuses tags from 0 after a reset.

``ch<m>_cpl_ready`` is a register that is high when every completion FIFO of
channel m will have a free entry after the edge. It falls only while one host
receives completions faster than one per cycle, and it is low during a core
reset. One host sustains one request per cycle while D <= ``OT_DEPTH`` - 6
(90 cycles for 96 entries).

7 AXI4-Lite and registers
=========================

7.1 Transfers
-------------

The port is an AXI4-Lite slave with 32-bit data and 12-bit byte addresses.
Address bits 1:0 are ignored. A write needs one AW and one W handshake, in
either order or together, and gets one B response. A read gets one R response.
The slave handles one write and one read at a time. AWREADY and WREADY stay
low from their handshake until the B handshake, and ARREADY stays low from its
handshake until the R handshake. When a read and a write are in flight
together, their order is free. A response follows within 16 axi_clk cycles of
the last address or data handshake of its transfer.

The responses are listed below.

======  =======  ===========================================================
Code    Name     Cause
======  =======  ===========================================================
2'b00   OKAY     transfer done
2'b10   SLVERR   EVENT_HI write to a full event queue, or a transfer
                 accepted before a core reset
2'b11   DECERR   address outside the register map, read data 0
======  =======  ===========================================================

A write to a read-only register has no effect and returns OKAY. A read of
EVENT_HI returns 0 with OKAY. Reserved bits read as 0 and ignore writes.

7.2 Register map
----------------

The registers are listed below. Offsets are byte addresses. The reset column
names the reset that returns the register to its reset value. STATUS, ACK,
QUEUE_STATUS and ERR_INJECT show the state of core logic.

==============================  ================  ========  ============  ==========
Offset                          Name              Access    Reset value   Reset
==============================  ================  ========  ============  ==========
0x000                           ID                RO        0x4443_5501   none
0x004                           STATUS            RO        see below     core
0x008                           IRQ_STATUS        W1C       0             AXI
0x00C                           IRQ_ENABLE        RW        0             AXI
0x010                           EVENT_LO          RW        0             AXI
0x014                           EVENT_HI          WO        none          none
0x018                           ACK               RO, pop   0             core
0x01C                           QUEUE_STATUS      RO        0             core
0x020                           ERR_INJECT        RW        0             core
0x100 + 0x20 p + 8 w            WIN_BASE(p, w)    RW        0             core
0x104 + 0x20 p + 8 w            WIN_CTRL(p, w)    RW        0             core
==============================  ================  ========  ============  ==========

Partition p is 0 to 7 and window w is 0 to 3. Addresses 0x024 to 0x0FC and
0x200 to 0xFFC return DECERR.

7.3 Register fields
-------------------

The fields of every register other than ID are listed below.

================  =======  ================  ================================================
Register          Bits     Field             Meaning
================  =======  ================  ================================================
STATUS            7:0      map_ready         ``map_ready`` of partitions 7 to 0
STATUS            15:8     map_empty         ``map_empty`` of partitions 7 to 0
STATUS            23:16    mbist_done        ``mbist_done`` of partitions 7 to 0
STATUS            31:24    mbist_fail        ``mbist_fail`` of partitions 7 to 0
IRQ_STATUS        0        ACK_READY         an acknowledgment was pushed
IRQ_STATUS        1        EVENT_OVERFLOW    an EVENT_HI write found the queue full
IRQ_STATUS        2        BIST_DONE         a partition's ``mbist_done`` rose
IRQ_ENABLE        2:0      enables           same bit positions as IRQ_STATUS
EVENT_LO          10:0     index             map entry index
EVENT_LO          18:16    host              partition
EVENT_LO          24       kind              0 add, 1 release
EVENT_LO          25       writable          writable bit of an add
EVENT_HI          12:0     block             device block
EVENT_HI          23:16    tag               event tag, returned in the acknowledgment
ACK               12:0     block             device block of the event
ACK               23:16    tag               event tag
ACK               30       kind              0 add, 1 release
ACK               31       valid             1 when an acknowledgment was read
QUEUE_STATUS      4:0      event level       entries in the event queue, 0 to 16
QUEUE_STATUS      12:8     ack level         entries in the acknowledgment FIFO, 0 to 16
QUEUE_STATUS      16       busy              the sequencer holds an event
QUEUE_STATUS      27:24    releases          pending releases, 0 to 8
ERR_INJECT        0        ARM               the next map update has inverted parity
WIN_BASE          23:0     base              first block of the window, HPA[51:28]
WIN_CTRL          11:0     size              window size in 256 MB blocks, 0 to 2048
WIN_CTRL          26:16    first             entry index of the first block
WIN_CTRL          31       enable            window enabled
================  =======  ================  ================================================

After a core reset STATUS reads 0 until the map clear ends, about 260 cycles
later, and then shows ``map_ready`` and ``map_empty`` set for every partition.

IRQ_STATUS bits are set by their events and cleared by writing 1. A set and a
clear of the same bit in one cycle leave it set. ``fm_irq`` is a register on
axi_clk equal to the OR of IRQ_STATUS AND IRQ_ENABLE, and follows a change of
either at the next axi_clk edge.

7.4 Events and acknowledgments
------------------------------

An EVENT_HI write pushes the event {EVENT_LO, EVENT_HI} into the 16-entry event
queue before its OKAY response. When the queue is full the write returns SLVERR,
pushes nothing and sets EVENT_OVERFLOW. EVENT_LO keeps its value, so a series
of events to one partition needs only EVENT_HI writes.

Events are taken in order, one at a time, and have the effects below.

=========  ==========================================  ===============================================
Kind       Map write                                   Acknowledgment pushed
=========  ==========================================  ===============================================
add        entry {block, valid 1, writable}            when the SRAM write has completed
release    all-zero entry                              when a drain query made after the write finds
                                                       no access to the block in flight at any of the
                                                       eight partitions
=========  ==========================================  ===============================================

When ARM is set, the next map update that the sequencer issues (add or
release) is written with its parity bit inverted, and ARM clears when that
update is issued.
Acknowledgments are pushed into a 16-entry FIFO and may come in any order, so
the fabric manager matches them by tag. None is dropped. While the FIFO is full
the sequencer starts no event. It also starts none while 8 releases are
pending.

An ACK read returns the oldest acknowledgment with bit 31 set, and removes it at
the R handshake. A read of an empty FIFO returns 0 and removes nothing. A read
that ends without an R handshake because of an AXI reset removes nothing.

When a release acknowledgment for host h and block B can be read, no channel
request with host h and device block B is outstanding, and every request of
host h to the released entry accepted after that time completes with
STATUS_DECODE (STATUS_PARITY if it was written with ARM).

8 Partition control interfaces
==============================

These ports are inside ``dcu_top`` and are listed here for the partition's own
tests. Edge numbers are core_clk edges.

8.1 Crossbar
------------

``xbar_req_*`` is registered at P5 (edge 5) and is valid for one cycle per
request. The partition sends only when its credit counter for the channel is
above zero. ``xbar_credit[ch]`` is a one-cycle pulse from a crossbar register,
one pulse per credit, counted at the next edge. ``xbar_cpl_*`` is valid for one
cycle per completion, at most one per cycle, and is always accepted. Its entry
is marked done at the next edge.

8.2 Map update
--------------

A map update is accepted at edge u when ``map_wr_valid`` and ``map_wr_ready``
are high. The SRAM word is read at edge u+1 and written at edge u+2, and no
lookup reads the SRAMs at these two edges. ``map_wr_done`` is high for the one
cycle after edge u+2, whether or not P5 is stalled. At edge u+2 every lookup
of the same entry that has not allocated its table entry is marked stale
(section 12). ``map_wr_ready`` is low from edge u until it rises together with
``map_wr_done``, so the next update can be accepted at edge u+3.
``map_wr_ready`` is also low during the map clear, and from the cycle in which
a partition that waits for BIST is empty until BIST and its map clear end.

8.3 Drain query
---------------

A query is made by holding ``drain_valid`` high with ``drain_block`` for one
cycle, sampled at edge q. ``drain_busy`` is registered at edge q and is read at
edge q+1. It is high when the block equals the device block of a table entry
waiting for its device completion. Lookups in P3 and P4 are not compared,
because a map update marks those of its entry stale. In a cycle after no query
it is low. A query may be made every cycle.

8.4 Window registers
--------------------

An access is one cycle with ``cfg_valid`` high, sampled at edge k. A write
updates the register at edge k, so a request whose P1 edge is after k uses the
new value and one whose P1 edge is at or before k keeps its result.
``cfg_rdata`` is registered at edge k and read at edge k+1, with no valid bit.

8.5 Memory BIST
---------------

``mbist_start`` is a one-cycle pulse. ``mbist_done`` and ``mbist_fail`` are
levels. ``mbist_done`` is cleared by a start and by reset and set when BIST and
its map clear end. ``mbist_fail`` is cleared by a start and by reset and set by
any mismatch. A pulse during a run is ignored.

9 Test access port
==================

The TAP follows IEEE 1149.1 on ``tck``. TDI and TMS are sampled on the rising
edge of TCK and TDO changes on the falling edge. ``trst_n`` low resets the TAP
asynchronously into Test-Logic-Reset, selects IDCODE and clears MBIST_CTRL, with
or without TCK. The instruction register is 4 bits and captures 4'b0001. Data
registers shift least significant bit first. The instructions are listed below.

===========  ==============  =====  ==============================================================
IR           Instruction     Bits   Data register
===========  ==============  =====  ==============================================================
4'b0001      IDCODE          32     32'h1DC0_1001 (version 1, part 0xDC01, manufacturer 0)
4'b1111      BYPASS          1      captures 0
4'b1000      MBIST_CTRL      8      bit p starts BIST in partition p on a 0 to 1 change at
                                    Update-DR, and captures the current value
4'b1001      MBIST_STATUS    16     captures {mbist_fail[7:0], mbist_done[7:0]}
other        BYPASS          1      captures 0
===========  ==============  =====  ==============================================================

The instruction register and MBIST_CTRL take their new values on the falling
edge of TCK in Update-IR and Update-DR. Test-Logic-Reset entered through TMS
also clears MBIST_CTRL. A control bit is synchronized into core_clk, and its
rising edge starts BIST within 4 core_clk cycles of that falling edge. A bit
that is set at least 4 core_clk cycles before the first edge that samples
``core_rst_n`` high does not start BIST, so the control bit must be written 0
and then 1 to run again. MBIST_STATUS is synchronized into tck and lags the
partitions by up to three TCK cycles.

10 Test pins
============

``test_mode`` and ``scan_en`` are static in each mode (func 0 0, shift 1 1,
capture 1 0). In func every group gate is enabled and the axi gate is enabled
every second cycle. Edge numbers below count core_clk edges, and a clock is
said to be clocked at an edge when its gated pulse rises with that edge.

The shift frame is fixed by the entry into test mode. Let T be the first edge
at which ``test_mode`` is sampled high. The gate enables are registered, so
edge T still clocks every group gate and the axi gate as in func (with
``scan_en`` already high it shifts every chain once). In shift, group g is then
clocked at edges T+1+g+5j (j = 0, 1, 2 and so on) and the axi gate with group
0, so no group is clocked at edges T+5+5j. ``scan_en`` must be high for at least
two edges before T. The tester strobes every ``scan_out`` bit at edge T+5+5j
and drives the next ``scan_in`` bits after edge T+4+5j, so that groups 0 to 3
take them at edges T+6+5j to T+9+5j.

``scan_en`` is synchronized into core_clk through two stages. Let S be the
first edge after which the synchronized value differs from the last one, which
is the second edge that samples the new pin level. The scanned clocks then
behave as listed below.

========================  ====================================================================
Change                    Scanned clock edges
========================  ====================================================================
``scan_en`` falls         the last shift edge at S+1 at the latest, none from S+2 to S+10,
                          every group gate at S+11 and S+12, the axi gate at S+11 and S+13,
                          none after that until ``scan_en`` rises
``scan_en`` rises         none from S+2 to S+10, then shift edges on the frame above from
                          S+11 on
========================  ====================================================================

``scan_en`` must therefore stay low for at least 16 core_clk cycles for a
capture, and high for at least 16 cycles before the first shift bit is
strobed.

11 Resets
=========

``core_rst_n`` and ``axi_rst_n`` are sampled by core_clk and must be held low for
at least 8 core_clk cycles with core_clk running. At power-up both must be held
low together for at least 8 cycles, because ``axi_clk``, whose divider has no
reset, takes a known phase at the third core_clk edge after the first of them
is released. After both were held, the AXI port accepts again by the tenth
core_clk edge after the first edge that samples both pins high. The outputs are defined from
the sixth core_clk edge after the pin is sampled low. ``trst_n`` acts without a
clock. With ``test_mode`` high the core and AXI resets act at the first edge
that samples the pin, and the readies and AXI4-Lite outputs that are ANDed
with the reset stage fall as soon as the pin is low. The state of the ports during each reset is listed below.

=================  ==========================================================================
Reset              Ports while it is asserted, and after its release
=================  ==========================================================================
``core_rst_n``     ``host<n>_req_ready``, ``host<n>_cpl_valid``, ``ch<m>_req_valid`` and
                   ``ch<m>_cpl_ready`` low. AWREADY, WREADY and ARREADY low, and a transfer
                   already accepted gets SLVERR (read data 0) and has no effect. The AXI
                   port accepts again by the eighth core_clk edge after the first edge that
                   samples ``core_rst_n`` high, and the host ports open when the map clear
                   ends.
``axi_rst_n``      all AXI4-Lite outputs and ``fm_irq`` low. A response to a transfer
                   accepted before the reset is never given. The host and channel ports
                   continue.
``trst_n``         the TAP is held in Test-Logic-Reset. Nothing else changes.
=================  ==========================================================================

A core reset drops every request accepted at a host port without a completion,
and every channel request and completion in the block. The window registers and
maps return to zero, so the fabric manager programs the windows and adds the
entries again. A write accepted just before an AXI reset may or may not have
taken effect, so the fabric manager reads QUEUE_STATUS, ERR_INJECT and the
window registers again. A transfer in its first cycle after any reset ends is handled as in
normal operation.

12 Requests that meet
=====================

Where requests meet on one address or resource, the outcome is as listed below.
"Free" means that either order can occur, and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lookup and map update of the same entry
     - A lookup that reads the map after edge u+2 uses the new entry. One that
       read it before and is still in P3 or P4 after edge u+2 has not
       allocated its table entry, and completes with STATUS_DECODE without a
       channel request. One that allocated its table entry at or before edge
       u+2 completes with the old translation and counts in the drain of a
       release. At the host port, a
       request accepted after the add acknowledgment can be read uses the new
       entry, a request completed before the EVENT_HI write used the old one,
       and the order is free for requests in between.
   * - Lookup and map update of another entry of the same word
     - The lookup keeps its entry, whether it read the word before the update
       or after it. No lookup reads at edges u+1 and u+2.
   * - Release and accesses in flight
     - The release acknowledgment waits until every access to the block that
       holds a table entry has received its channel completion (section 7.4).
       The sequencer continues with the next event meanwhile.
   * - Two hosts on one device block
     - Both may map and access the block, and their requests are ordered at
       the channel by its round-robin arbiter (free). A release acknowledgment
       waits for accesses to the block from every partition, so accesses by a
       host that still maps the block can delay it. The fabric manager releases
       a shared block in every map that holds it.
   * - Host holding ``host<n>_cpl_ready`` low
     - Its partition stops accepting requests once its table is full. The
       other partitions, the channels and every event continue. A release of a
       block that its lookups in P3 and P4 hold is acknowledged without waiting
       for the host, and those lookups complete with STATUS_DECODE when the
       host resumes.
   * - Completions from four channels to one partition
     - Each channel writes its own four-entry FIFO for that partition, and the
       partition takes one per cycle in round robin. A channel whose FIFO is
       full sees ``ch<m>_cpl_ready`` low. Nothing is lost. The order of
       completions between channels is free.
   * - Several partitions to one channel
     - Round robin over the eight queues, one request per cycle.
   * - Event queue full
     - The EVENT_HI write returns SLVERR, nothing is pushed and EVENT_OVERFLOW
       is set. Events already queued are unaffected.
   * - Acknowledgment FIFO full
     - Acknowledgments wait and the sequencer starts no event until ACK is
       read.
   * - Add acknowledgment and release acknowledgment in one cycle
     - One is pushed a cycle later (order free).
   * - Core reset alone
     - See section 11. The channel controllers discard every accepted request
       and pending completion before ``core_rst_n`` is released.
   * - AXI reset alone
     - See section 11. Event queue, maps, windows and ERR_INJECT are kept.
   * - TAP reset alone
     - Only the TAP resets. A BIST already started runs to its end.
   * - Memory BIST and traffic
     - Requests accepted before the start complete normally. New requests wait
       until BIST and the map clear end. BIST starts only once the host has
       taken every completion, and map updates are taken until then, so a host
       that holds its completions stops no event. A map update that arrives
       while BIST and the map clear run waits until they end. All entries of
       the partition are lost, those written after the start included, so the
       fabric manager adds every entry of the partition again once its
       ``mbist_done`` is set.
   * - Window register write and requests in flight
     - The write response is given after the partition register is written.
       Requests accepted after the response use the new value, requests
       completed before the write was issued used the old one, and the order is
       free for requests in between.
   * - ACK read and acknowledgment push in one cycle
     - Free. The read returns the new acknowledgment only if the FIFO was
       empty before, and the older one otherwise.
