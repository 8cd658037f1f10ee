.. -----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. -----------------------------------------------------------------------------

=========================
Adzen-DCU Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Only faults shown by a failing case were kept.
Rows R1 to R10 come from the first review of the plan, and rows S1 to S6 from a
second review of the revised plan. Row S7 comes from the Release protocol
models, and row S8 from the testbench's workload run. Every fix below is part of the
specification. Runs named in the last column are runs of the testbench
``dcu_top_tb``, and flow checks are named as such.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAMs power up random, and an all-ones entry (block 0x1FFF, valid,
       writable, parity 1) passes every check, so a request to an entry never
       added reaches an arbitrary device block. The platform SRAM model ORs
       writes, so a release never clears valid and the first merge after reset
       writes unknown data into three neighbouring entries.
     - high
     - The partition writes zero to all 256 words of both SRAMs after every
       core reset and after BIST, before its ports open. Simulation uses the
       project's SRAM model, in which a write replaces the word.
     - errors run (a request to an entry never added gets STATUS_DECODE) on
       RTL and on both netlists from random and all-ones starts, and the
       four-state simulation after reset
   * - R2
     - A credit spent at edge 5 returns for edge 9, a 4-cycle loop. With
       3-entry queues one host streaming sequential lines (four to a channel)
       gets 800 to 889 requests per 1,000 cycles, and 750 with a 1 KB stride.
       P2 also had to predict a P5 stall a cycle ahead.
     - high
     - Queues and credits of 4 (5 if the spine register is added). P3 is a
       two-entry buffer, so a read issues on registered state alone.
     - single_host run with sequential lines and with a 1 KB stride, at least
       990 per 1,000 cycles
   * - R3
     - An entry is held from allocation to release, the device latency plus
       about 6 cycles. With a 63-cycle channel round trip and 64 entries one
       host gets 928 per 1,000 cycles.
     - high
     - The round trip is defined at the table as D + 6, and the device
       latency covered, D <= ``OT_DEPTH`` - 6, is stated at the channel ports.
       An entry freed at an edge can be allocated at that edge.
     - single_host run at a round trip of ``OT_DEPTH``, and a run one cycle
       longer in which the rate falls
   * - R4
     - With ``host0_cpl_ready`` low, partition 0 stops draining its completion
       FIFOs, each channel's ready falls and within about 40 cycles all four
       channels stop, so forwarding falls from 4 per cycle to 0.
     - high
     - The partition always accepts a completion into its table entry.
       ``xbar_cpl`` has no ready, and a picker sends done entries to the host.
     - errors run, host 3 holding ``cpl_ready`` low while the other seven
       stream lines, over the window of the Adzen-DCU Specification,
       section 2.3
   * - R5
     - A write-protect error waited at P4 behind device completions for about
       46 cycles at a 40-cycle round trip. One error in 100 requests gave 685
       per 1,000 cycles.
     - medium
     - An error takes a table entry already marked done and leaves through
       the same picker as device completions.
     - errors run, one error in 100 requests at 990 per 1,000 cycles or more
   * - R6
     - A request handshaking at the edge at which the skid buffer resets was
       lost. During a core reset alone the AXI4-Lite slave answered OKAY to an
       event write that the queue, held in reset, dropped.
     - medium
     - Every ready is gated by the reset stage. The AXI4-Lite slave holds
       AWREADY, WREADY and ARREADY low while the core is in reset.
     - resets run, each reset alone in mid-traffic with no lost or duplicated
       transfer, and an access in the first cycle after each reset
   * - R7
     - A lookup in flight when BIST starts reads the march pattern and is
       forwarded to a wrong block. A pending map update lands during the march
       and fails a good SRAM.
     - medium
     - The partition closes its host port and map updates, drains, runs the
       engine, clears the map and reports it empty.
     - mbist run, started through the TAP in mid-traffic, on RTL and the final
       netlist, with a planted SRAM fault that must fail
   * - R8
     - With 92.7 um partitions the top is 5 + 92.7 + 64 + 92.7 + 5 = 259.4 um
       high, not 254 um, unless the routing bands shrink to 9.3 um.
     - medium
     - The top is 408 x 260 um with 12 um bands.
     - floorplan check (outline, utilization, keep-out, bands) and global-route
       congestion of the top
   * - R9
     - One bump per rail per 5,000 um2 at about 1.2 W/mm2 gives the top about
       2.0% of drop, against a share of 1.6%.
     - medium
     - The limit is split 0.5% to the partition and 1.9% to the top (2.4% at
       workload power, 3% at 1.25 times). Bumps are modelled as pad areas and
       the upper strap widths come from an early IR run.
     - sign-off ir at both levels, for the traffic and the shift workload
   * - R10
     - The request queues alone hold about 5,800 flops, more than 14 chains of
       320 can take, and each crossbar slice needs its own chains in its
       clock group.
     - medium
     - The top is planned at about 7,500 flops in 26 chains, split by clock
       group, and the scan pins are counted in the west edge and band budgets.
     - chain check (at most 320 flops, within 5%, one group per chain) and the
       scan shift simulation
   * - S1
     - Host 3 stops taking completions. Its table fills with done entries and
       P5 stalls with lookups in P3 and P4. A release of a block that host 3
       used then never got ``map_wr_done``, because that signal waited for the
       old lookups to reach the full table. The sequencer takes one event at a
       time, so events for all eight hosts stopped until a core reset.
     - high
     - ``map_wr_done`` pulses once the SRAM write has completed, whatever the
       state of P5, so the sequencer moves on. The drain query is as given in
       S7.
     - map_update run with one host holding ``cpl_ready`` low while events
       for the other hosts are acknowledged, and the Release protocol models
   * - S2
     - On a board ``tck`` is idle and ``trst_n`` low. With synchronous reset
       the TAP kept its power-up state, and a BIST control bit that powered up
       at 1 started BIST in normal operation, closing a host port and clearing
       its map.
     - high
     - The TAP state, instruction and BIST control registers use flops with
       asynchronous clear on ``trst_n``. The TAP is not scanned, so the scan
       flop restriction does not apply. A bit left set across a core reset
       does not start BIST.
     - resets run with ``trst_n`` low and ``tck`` still, and the four-state
       simulation after reset
   * - S3
     - In capture the partitions ran on core_clk for as long as ``scan_en``
       stayed low, so a 20 ns low time gave about 20 capture clocks instead of
       one or two. The ``scan_en`` tree of about 43,500 flops had no quiet time
       to settle, so some flops could shift while others captured.
     - high
     - A capture controller in ``dcu_clk_rst`` synchronizes ``scan_en``, stops
       every scanned clock for 8 cycles around each change, gives exactly 2
       capture pulses and stops the clocks until shift resumes.
     - capture run with a long and a short ``scan_en`` low time, shift run
       and the scan shift simulation
   * - S4
     - A read with channel tag 5 was in flight when ``core_rst_n`` pulsed. Its
       completion, delayed 400 cycles by a refresh, arrived after the map clear
       and overwrote the error status of a new request in entry 5, or marked a
       free entry done.
     - high
     - The channel controllers are reset with ``core_rst_n`` and discard every
       accepted request and pending completion before the block leaves reset.
       This is a rule at the channel ports, and the bench's channel model
       keeps it.
     - resets run with reads in flight at a core reset
   * - S5
     - A core reset alone during a window register read lost the read in the
       core logic, and the AXI4-Lite slave waited for RVALID forever. After an
       AXI reset alone, the response to an old read could return as the data
       of the first new read.
     - high
     - On a core reset the slave completes every accepted transfer with
       SLVERR. On an AXI reset the core side discards responses to transfers
       accepted before it.
     - resets run, a core reset during a window register read and an AXI
       reset during an event write
   * - S6
     - ``core_rst_n`` was asserted asynchronously and gated ready directly. A
       fall 0.5 ns before an axi_clk edge dropped AWREADY inside the block
       while the master, through 0.9 ns of output path, still saw it high and
       waited forever for B.
     - medium
     - Assertion and release both pass through the two-stage synchronizer,
       without asynchronous clear, and its output is timed as a synchronous
       signal to the ready gates and reset logic.
     - resets run with reset edges at several phases, and sign-off timing of
       the synchronizer outputs
   * - S7
     - Hosts 1, 2 and 3 stop taking completions, each with lookups waiting in
       P3 and P4 behind a full table. The drain query saw those lookups, so
       releases of the blocks they read stayed pending and filled all 8
       pending release slots. The sequencer then started no event, and events
       for every host stopped.
     - high
     - At the edge at which a map update writes the SRAM, every lookup in P3
       or P4 with the same 11-bit entry index is marked stale. A stale lookup
       takes a table entry already done with STATUS_DECODE and sends no
       crossbar request. ``drain_busy`` compares only table entries with
       ``device_pending`` set, so a release waits only for device completions.
     - Release protocol models with every host allowed to stop, and the
       map_update run with seven hosts holding ``cpl_ready`` low
   * - S8
     - Every host sends requests to random addresses, so consecutive requests
       of one host go to random channels. P5 issues in order, so a head request
       whose channel has no credit holds back the host's requests to other
       channels. With random addresses the reference model gives 3,859 to
       3,882 channel requests per 1,000 cycles over a window of 30,000 cycles
       (ten seeds), against 4,000 with sequential lines.
     - low
     - None yet. The target of 3,900 is met with sequential lines per host,
       which the specification names as the workload. Issue out of order at P5, per
       channel, would recover the rate at the cost of a new review.
     - workload run, figure ``random_channel_requests_per_kcycle``

2 Findings of the first full layout
===================================

The first full pass of both levels (runs dcu_part_12 and dcu_top_15) was
reviewed by reading its runs, reports and scripts. Rows C1 to C10 come from
that review, each shown on the design as it stood before the fix. Rows T1
to T8 come from a review of the rebuilt top tree, hold repair and scan
restitch (specification, section 8.2) by a reviewer who had no part in it.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top tree was balanced by 1,236 delay buffers. core_clk entered
       at the west edge, the root gates sat near it and the partition pins
       were 2 to 4 repeaters away, so the chains shrank more than the wires
       at FF and the top registers spread 103 ps at SS and 155 ps at FF
       (run dcu_top_14). The flat skew was 150.9 ps at SS (run dcu_top_15).
     - high
     - Root gates locked at one root point of the spine, the builder
       balancing at the registers behind the RTL clock gates, its chains
       ahead of the gates removed, one BUFx12 clocking all root gates,
       clock wires repeated every 60 um, and matched partition branches of
       four BUFx12 and 187 um (specification, section 8.2). core_clk still
       enters from the west, as the plan sets it. Run dcu_top_18 still had
       the core reset stage 59.4 ps from the mean at SS, late on a leaf of
       four wire repeaters; late ungated registers behind wire repeaters are
       now clocked from the root point, registers far from their leaf get
       a buffer fed beside the leaf, and early leaves take delay. Run
       dcu_top_22, placed anew, still has a tail of late registers: the
       balance's delay chains are legalized up to 45 um from where they are
       inserted, and the branch of the configuration bus gate runs east to
       x = 288 um and back. The balance now judges each load by nine tenths
       of its registers, and the ECO trims the routed tree at SS; run
       dcu_top_26 meets the flat skew and the port register bar at every
       corner. The ECO's full route of run dcu_top_28 left the flat skew at
       100.2 ps at SS, its latest register alone on a reach buffer 22 ps
       after the next; the clock flavour stage after the threshold swaps
       (``make dcu_top-path``) swaps that buffer to SLVT and reads 93.0 ps,
       with no wire changed (run dcu_top_29).
     - tree figures of run dcu_top_17 at SS, TT and FF, flat core_clk skew
       from make checks (83.0, 60.2 and 49.9 ps on run dcu_top_19; 120.6,
       89.6 and 73.7 ps on run dcu_top_22; 92.7, 73.0 and 68.1 ps, a pass,
       on run dcu_top_26), sign-off clocks (port registers within 49.5 ps
       on run dcu_top_19, 54.6 ps on run dcu_top_22, a pass on run
       dcu_top_26)
   * - C2
     - Hold repair at FF alone put up to three HB4xp67 on the channel
       completion inputs, 244.7 ps short of setup at SS (run dcu_top_15).
     - high
     - Four hold passes: SS and FF together for register paths, FF alone
       for ports and the axi clocks with late data scaled to SS and a delay
       cell at each failing pin, FF in shift mode, and an SS guard that
       steps down hold cells on any setup miss.
     - sign-off slack in func, shift and capture of runs dcu_top_17 and
       dcu_top_18; on run dcu_top_19, with the axi registers back in the FF
       ports pass, setup +2.5 ps at SS and hold +1.5 ps at FF; on run
       dcu_top_22 hold -0.5 ps at FF on one port pin that its single HB4xp67
       left short, and no hold cell on a path that misses setup; with up to
       three cells a pin, the ports pass leaves no pin short at the tree
       stage (run dcu_top_23, not routed)
   * - C3
     - The 37 top chains were stitched by location, so nearly every link
       needed a hold buffer at FF: 8,423 buffers, 11.5% of the top's cell
       area against 8% (runs dcu_top_14 and dcu_top_15).
     - high
     - Chains stitched again after the tree, root gate by root gate and
       leaf by leaf from the latest arrival at SS to the earliest, with
       ports, groups and lengths kept.
     - hold-buffer share from make checks, chain check and scan shift
       simulation on the final netlist of run dcu_top_17
   * - C4
     - Eleven register clock pins over 60 ps of slew at TT on long core_clk
       leaf wires, and six data pins over 0.32 ns at SS on nets changed
       after the last electrical repair (run dcu_top_15).
     - medium
     - Clock wires repeated every 60 um after the builder, and electrical
       repair after every hold pass. Run dcu_top_18 still had nine pins on
       single wires of about 200 um, which placement estimates read under
       the limit: signal wires over 100 um are now repeated, and the repair
       at global route reads the routes. Run dcu_top_21 had 27 pins over on
       one net of 99 loads from the placement repair: repair now splits
       nets of more than 64 loads. Registers clocked from the root point
       get a buffer beside them (clock slew 126.9 ps on run dcu_top_19).
       Run dcu_top_22 has no data pin over the limit, and one clock pin at
       87.5 ps at TT, the end of a delay chain whose last BUFx4 stands 45 um
       away; the reach buffers are placed before the balance adds the
       chains. The reach test is now repeated on the placed chains, which
       gives that register a BUFx12 2 um away at the tree stage (run
       dcu_top_23); not yet routed.
     - sign-off clocks and electrical of runs dcu_top_17, dcu_top_19 (no
       data pin over the limit), dcu_top_21 (every clock item passes) and
       dcu_top_22 (no data pin over the limit, one clock pin over)
   * - C5
     - Static IR on the top: VDD 1.94% at traffic power against 1.9% at the
       north-east partition, and VSS 2.82% at 1.25 times shift power
       against 2.375% in the spine's top row, whose VSS rail had no via
       because the M5 straps stopped at the partitions' grid halo.
     - medium
     - Macro grid halo of 0.3 um so the outer rows' rails get vias, and an
       M8 and M9 mesh of 2.0 um straps at 10 um (1.56 times the metal).
     - sign-off ir on traffic of run dcu_top_18 (VDD 1.64%, VSS 1.50% at
       workload power) and make shift-ir-own on run dcu_top_17 (VSS 1.33%,
       VDD 1.51% at 1.25 times); sign-off's own shift run of the top on run
       dcu_top_28 (make shift-ir-top: VDD 0.733%, VSS 0.569% at workload
       power with each partition counted from its own shift run, which
       says PASS)
   * - C6
     - The timing ECO's route disturbed thousands of nets and stopped three
       times with DRT-1231 on untouched flop pins (run dcu_top_16).
     - medium
     - The ECO's hold cells are timed one corner at a time, since with all
       three loaded the axi clocks mixed their latencies and showed 1,169
       hold misses on run dcu_top_19, whose sign-off met hold. Its route
       no longer reroutes on the routed layout: the session destroys every
       signal wire, draws a full global route of the edited placement and
       routes it in detail, as the flow does (about 75 min), and stops if
       any net of two pins or more has no guide. A first try on run
       dcu_top_25 with an incremental global route routed clean in the
       router's count, but left 17 new two-pin nets without a guide, which
       the router skipped silently and sign-off's lvs found open; the full
       global route gives every net one. The ECO is now the path to the
       final layout. Run dcu_top_26 (make signoff at commit 494f72f) routed
       it with 0 violations and passed sign-off's lvs and routing; its
       sign-off misses hold in shift by 12.0 ps at FF on 97 scan-input
       paths, which the ECO's hold passes do not time, and hold -3.7 ps at
       FF in func from request_id (axi_clk) to response_id (core_clk),
       which its FF pass read at +8.2 ps or better. Its timing gave the
       nets that its clock trims changed no parasitics at all: a register
       handed to the net ahead of a removed chain cell, or behind a new
       delay cell, was read with no wire to it. Commit e17edd8 times every
       ECO session on the routed parasitics with placement estimates for
       each net whose pins the ECO changed, reads the constraints after the
       parasitics, so that each port budget hangs on the register nearest
       the routed mean as in sign-off, and adds hold passes in shift at FF
       and TT with the shift constraints. The merge was tried on the
       partition's routed layout (one net changed and one new, each
       estimated, every other net as routed). On run dcu_top_27's routed
       layout the ECO's edits predict hold +1.5 ps at FF in func and
       +8.0 ps in shift with sign-off's constraints. Run dcu_top_28 routed
       them with 0 violations (2 h 58 min in the detailed router here);
       its hold at FF in func read -3.8 ps and one path from
       ``drain_block[12]`` to ``u_part7`` -27.0 ps of setup at SS, each
       off the predictions on the nets that the route drew anew. For the
       last misses after the route, a scripted stage (``make
       dcu_top-vt``) swaps cells on their data paths to another threshold
       flavour of the same footprint, so no wire changes, with each swap
       guarded by the other corner's slack in every mode: hold at FF in
       func +5.0 ps with 61 swaps, setup at SS -11.5 ps with no faster
       flavour left. Sign-off of that layout failed on those -11.5 ps and
       on hold -5.3 ps at FF in shift at scan flops' D pins, which it
       times in shift and the stage did not; the stage now times them,
       and its sign-off then meets hold in every mode (run dcu_top_29). The
       setup miss, whose data path has no faster flavour left, is closed by
       a second stage (``make dcu_top-path``) that swaps the flavours of
       three clock cells on its launch register's gated branch (17.8 ps
       earlier at SS on 21 registers, +6.3 ps) and checks hold at FF in
       every mode in sessions of their own (3.2 ps). A buffer in the path's
       74.7 ps wire, routed on the routed layout, was tried first: the
       detailed router visited the whole die, read 2,417 spacing violations
       on M1 and M2 after a first pass of 68 minutes, and was stopped. A
       full global route of the routed layout ran 199 extra iterations
       against overflow (38 min) and dropped the spacing rule of four clock
       branch nets in run dcu_top_31, where the same nets before the
       detailed route took under a minute. A route of only the changed
       nets by the incremental global router, started from the flow's
       guides that the routed database keeps (commit 4ec493b), left several
       changed nets with their old guides, since a fresh session's router
       does not see edits made in earlier sessions, and its detailed route
       ended with three shorts; the full global route was put back. On the
       routed layout the detailed router visits the whole die and reads
       hundreds of violations from the wires it reads back (a test of forty
       delay cells on run dcu_top_31: 895 after 40% of its first pass), so
       the ECO's detailed route stays a full one. The causes of both are
       not found. The full ECO route of run dcu_top_31 ended with one
       spacing marker at the keep-out and detoured one unchanged net from
       114 to 376 um, whose load misses the slew limit at SS (0.4625 ns).
       A stage after the clock flavour stage (commit 919a0c7) moves the
       marked M5 run to a free track, checked by the router's checker, and
       sign-off's routing check passes on it; the detour is open.
     - run dcu_top_16 record, run dcu_top_19 record, run dcu_top_25 record,
       run dcu_top_26 record, run dcu_top_27 record, run dcu_top_28 record,
       run dcu_top_29 record, run dcu_top_31 record
   * - C7
     - The errors run failed in gate-level simulation from the all-ones
       start, measured over 200 cycles while host 3's table was filling,
       against a floor that the specification did not state.
     - medium
     - The specification (section 2.3) derives what the other seven hosts
       keep: at least 3,900 requests in 1,000 cycles from the cycle at which
       the holding host's ready is low and none of its accesses is pending
       at a channel, with sequential lines. The errors run measures over
       that window from every start. The design was not changed: the
       all-ones start only reseeds the bench's address draws.
     - errors run in gatesim at both levels (3,997 to 4,000 from every
       start, run record gatesim_errors)
   * - C8
     - Flat timing missed by 24.0 ps across the partition pins (runs
       dcu_part_12 and dcu_top_15).
     - medium
     - The rebuilt tree puts the partition registers at the top's mean
       arrival at every corner, and signal wires over 100 um are repeated
       (run dcu_top_19: -38.5 ps on one endpoint). The remaining miss comes
       from the partition's view: its setup arcs were single values for
       ideal input transitions, and the top drives that pin with 183 ps of
       slew, so the view read the path 41 ps better than the flat netlist.
       The views now carry each arc at 0 and 120 ps of input transition and
       bar the inputs above 120 ps. On run dcu_top_22, the first top built
       with them, the view reads the same class of path at -5.4 ps and flat
       timing at -34.6 ps, because write_timing_model leaves out the 5%
       derates (setup arc 273.4 ps in the view, 305.7 ps derated with the
       partition timed alone). Each setup and hold arc now takes the slack
       that the derates cost its pin's worst path; run dcu_top_24 took a top
       with such views to global route (setup +5.1 ps at SS on estimates).
       The output arcs take no such figure: on run dcu_top_29 flat timing
       reads hold -1.1 ps at FF from ``u_part7/xbar_req_addr[15]`` to a top
       queue register, which the view reads at +13.2 ps, since its
       clock-to-output arc at FF (182.9 ps) is 15.2 ps longer than the flat
       netlist's path from the partition's clock pin to that output
       (167.7 ps). Traced on run dcu_top_30: ``write_timing_model``
       writes one clock-to-output arc an edge, from the output's latest
       path with the late derate, and the top derates it again and reads
       it for hold too; that output's earliest path is 28 ps shorter. The
       views now carry each output's latest and earliest arcs at nominal
       delay (commit ``48a9f0c``), and read the path at -3.9 ps on run
       dcu_top_29's layout. The clock flavour stage's new hold pass at FF
       brings the capture registers' clocks earlier by 13 swaps, with no
       wire changed: sign-off reads +3.1 ps with the new views and flat
       timing passes, hold +3.2 ps at FF (run dcu_top_30). That layout's stages up to the ECO route were built
       on the old views; a top built from synthesis on the new ones has
       not run yet.
     - flat timing from make checks on runs dcu_top_17, dcu_top_19,
       dcu_top_22 and dcu_top_30, make dcu_part-view-slew-test, runs
       dcu_top_24 and dcu_top_30
   * - C9
     - Partition mutant 27 was called equivalent by a proof that was not
       kept, and the partition's stream script exited 0 on failed checks.
     - low
     - ``make mutant-proof`` keeps the proof: sign-off's original and
       mutated netlists with each SRAM cut at its pins, write data compared
       only when written, closed by ABC's dprove in 6.5 s (mutant 1, which
       the bench catches, is found not equivalent). Top mutant 16 has no
       proof that closes. The stream script exits 1 on its own checks.
     - run record mutant_27, make mutant-proof-test, make
       dcu_part-stream-test
   * - C10
     - CI took about 30 minutes against the 20-minute aim.
     - low
     - The two levels' sign-off function checks and the partition flow run
       in three lanes side by side on 2, 3 and 3 threads: 12 min 8 s from
       an empty environment, against 22 min 40 s one after another, with no
       check dropped.
     - CI log
   * - T1
     - Setup at SS was timed only in sessions with SS and FF loaded, where
       the axi clocks and the port reference mix corners. A port path to an
       RTL clock gate's enable accepted at 80 ps of the FF pass's slack can
       end about 9 ps short at SS, as the ICGx1 enable setup (42 against
       24 ps) and HB4xp67 (1.92 times, not 1.75) scale more.
     - high
     - The guard pass times SS alone after the FF passes and steps down the
       hold cells on every setup miss.
     - guard pass reports, sign-off slack at SS of run dcu_top_17
   * - T2
     - The hold passes after global route time placement estimates, which
       put the old tree's FF spread at 155 ps against 101 ps routed.
     - medium
     - None in this pass: the resizer's edits under global-route parasitics
       need the incremental router, which stopped with GRT-0228. The hold
       margin of 15 ps covers the difference, and sign-off judges the
       extracted layout.
     - sign-off hold at FF of run dcu_top_17
   * - T3
     - Nothing measures or rebalances the tree after route. The flat skew
       leaves 12 ps of the 100 ps limit on estimates, and the old tree grew
       from 103 to 151 ps when routed.
     - medium
     - The ECO measures the routed tree at SS and trims it at the balance's
       own delay chains (a chain cell out above late registers, a delay
       cell at early leaves), within the flat skew window against the
       partition registers, the port register bar and the setup goal. On
       run dcu_top_22's routed layout it predicted 175 registers outside
       their window down to 7; on run dcu_top_25 24 down to 13 (first try)
       and 7 down to 1 (third try).
     - flat core_clk skew from make checks; run dcu_top_25 record
   * - T4
     - Shift hold was never repaired: the flow's constraints are func with
       scan_en free, and in shift the port reference register differs
       (shift hold -5.8 ps at FF in run dcu_top_15 where func had
       +13.5 ps).
     - medium
     - A shift pass at FF on the shift constraints.
     - sign-off hold in shift at FF of run dcu_top_17
   * - T5
     - One chain link in group 0, from the axi gate's flops to the group
       gate's, captures 27.8 ps after it launches at SS, and 134 others 2 to
       9 ps after, against the specification's claim of none.
     - low
     - The specification states the bound. The one crossing link is left
       to hold repair.
     - sign-off hold in shift at FF
   * - T6
     - Two wires of each partition branch are 64.65 um long, over the 60 um
       repeat length, since the branches are built after the repeat.
     - low
     - None: the wires are driven by BUFx12 and equal in every branch.
     - sign-off clocks (slew)
   * - T7
     - After the builder's chains came out, the root gates still hung on
       trunk levels 46 ps apart at SS, which the branch delay chains
       corrected at SS only.
     - low
     - One BUFx12 at the root point clocks all five root gates. The
       partition pins then arrive within 6.4 ps before balancing.
     - tree report of run dcu_top_17
   * - T8
     - Run dcu_top_17 had no record, the tree's TT and FF figures no report,
       and the specification described the hold passes of an earlier
       script.
     - low
     - Run record and run table row, and the specification rewritten.
     - runs/dcu_top_17.rst

3 Findings of the BIST drain, TAP update and axi_clk changes
=============================================================

Three mechanisms were changed after the first full layout: a partition that
waits to drain for BIST keeps taking map updates (specification, section 2.5),
the TAP's instruction and BIST control registers take their values on the
falling TCK edge (section 3.4), and the axi_clk divider is no longer forced
on while both resets are held (section 4.1). The changed specification and
Interface were reviewed by working cases through them, by a reviewer who had
no part in the changes and read neither the RTL nor the testbench. Rows V1 to
V6 are its findings, each checked against the RTL afterwards.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - An add is accepted at edge u and ``mbist_start`` reaches the empty
       partition at the same edge. The specification said that the engine
       starts a cycle after the partition is empty, which lets its first
       write fall on the add's write slot at u+2.
     - high
     - No fault in the RTL, whose drain condition includes the update state
       and whose update port is closed for a cycle before the engine starts,
       so the engine starts at u+4 at the earliest. The specification now
       says that the engine waits for an update under way.
     - tap run (adds reach empty partitions 1 to 5 at edges -3 to +1 of
       their BIST starts: each is written and acknowledged, no BIST writes
       SRAM 1 in an add's write slot, the adds at -3 to 0 are written before
       March C- and cleared, the add at +1 waits and is written after the
       map clear, and every BIST passes)
   * - V2
     - Adds acknowledged while a partition drains for BIST are cleared when
       BIST ends, and the fabric manager cannot tell them from adds written
       after the clear, since ACK carries no mark and ``map_empty`` is cleared
       by the next update.
     - high
     - None in the design, because BIST clears the whole map at any start
       time and a mark on ACK would be a new field. The Interface states that
       the fabric manager adds every entry of the partition again once its
       ``mbist_done`` is set, which is the same rule as before the change for
       adds acknowledged before the start.
     - mbist run (host 2 holding three completions while BIST of its
       partition is pending: adds to partitions 2 and 5 acknowledged within
       200 cycles, the add to partition 2 lost in the map clear)
   * - V3
     - STATUS ``map_ready`` read during a drain: "no BIST started" does not
       say whether the start pulse or the engine counts.
     - low
     - The Interface defines ``map_ready`` as low from reset or
       ``mbist_start`` until the map clear ends, which is what the RTL does.
     - mbist run (STATUS read while host 2 holds its completions with BIST
       pending, and until ``mbist_done``: ``map_ready``, ``mbist_done`` and
       ``mbist_fail`` low during the drain, ``map_ready`` low until
       ``mbist_done`` is read, no write of ones before the host takes its
       completions, and all 1,536 writes of March C- and the map clear in
       each SRAM before ``mbist_done``)
   * - V4
     - A control bit whose update lands during the map clear after a core
       reset: the specification did not say whether the clear or the engine
       takes the SRAMs.
     - medium
     - No fault in the RTL, which holds the start until the clear ends and
       then drains and runs. The specification now says so.
     - mbist run (Update-DR 0, 120 and 240 edges after the first edge that
       samples ``core_rst_n`` high: every SRAM takes the whole map clear and
       then the whole zero element of March C- before its first write of
       ones, and every partition passes)
   * - V5
     - A control bit set between the last two edges before the core reset
       ends still starts BIST, against "a bit that is still set when a core
       reset ends does not start BIST".
     - medium
     - The Interface states the margin: a bit set at least 4 core_clk
       cycles before the first edge that samples ``core_rst_n`` high starts
       nothing.
     - tap run (control bits set 4, 6 and 12 core edges before the first
       edge that samples ``core_rst_n`` high start nothing)
   * - V6
     - A power-up in which the two resets never overlap leaves the divider,
       which has no reset, unknown in a four-state simulation, and ``axi_clk``
       and the AXI4-Lite outputs with it.
     - low
     - The Interface requires both resets low together for at least 8
       cycles at power-up.
     - four-state simulation (both resets held together), resets run
       (every axi_clk interval checked from power-up)
