=========================
Release protocol models
=========================

1 Design
========

A release of a device block is acknowledged to the fabric manager only when no
partition has an access to that block in flight. Two Murphi models check this
rule, and both are run by ``make model`` with rumur outside CI. The message
model (``model/murphi/release_messages.m``) covers the fabric manager, event
queue, sequencer, partitions and scoreboard as exchanged messages. The pipeline
model (``model/murphi/release_pipeline.m``) covers one partition from the map
read to the outstanding table, cycle by cycle.

Both models are built at the smallest size at which requests collide. Idle
fields are held undefined, so a state is never split by a value that no logic
reads, and any read of such a field is reported as an error.

2 Message model
===============

2.1 Contents
------------

The fabric manager pushes add and release events into the event queue and reads
acknowledgments. The sequencer takes one event at a time, sends the map update
to its partition and waits for ``map_wr_done``. An add is then acknowledged, and
a release is handed to the scoreboard. The scoreboard queries each pending
release against every partition and pushes the acknowledgment when no partition
reports the block busy. A partition writes its map, reads entries for host
lookups, holds lookups that wait for a table entry, allocates table entries,
takes device completions and returns completions to its host. A map write turns
every waiting lookup of the written entry into an error lookup, as the stale
marking does in the design, and ``drain_busy`` compares the block only with the
table entries whose device access is open. Any host can stop taking completions
at any point and never resume, which fills its table with done entries and
holds its lookups before the table.

Any partition can get a BIST start at any time and any number of times, and a
start while one is pending is ignored. From the start, the partition takes no
new host lookup but still writes its map and answers drain queries. Once it
holds no waiting lookup, no table entry and no completion for its host, the
engine and the map clear run as one step, which leaves every entry invalid. A
map update that is still waiting then is written after the clear. A host that
stops while its partition drains holds back that BIST for ever, but no event.

The sizes of the message model are listed below.

=====================================  =====  ==========
Item                                   Model  Design
=====================================  =====  ==========
Partitions                                 2           8
Map entries per partition                  2       2,048
Device blocks                              3       8,192
Lookups waiting before the table           1           3
Outstanding table entries                  1          64
Event queue entries                        1          16
Pending releases in the scoreboard         2           8
Acknowledgment FIFO entries                1          16
Hosts that stop                            2           8
=====================================  =====  ==========

Partitions, map entries, device blocks and table entries are scalarsets, so
symmetric states are counted once. The acknowledgment FIFO has one entry so that
it can be full while an add is under way, and three blocks are needed so that
the pending list can be full while another block has an event queued. The
table has one entry, because the model with two entries and BIST did not finish
within the time limit (section 4).

2.2 Omissions
-------------

The message model leaves out the window check, parity, the writable check and
opcode classes (a lookup either hits a valid entry or fails). It leaves out the
crossbar, credits and channels, because a credit stall ends in bounded time and
does not change which accesses are in flight. Event tags are not modelled, and
an acknowledgment is matched by its block. The P3 buffer and P4 are reduced to
one waiting lookup. Resets and the register port are not modelled. A drain
query is one step in which every partition answers, because the eight
partitions compare in the same cycle.

With one table entry, the model leaves out a partition with two accesses in
flight, or with one access in flight and one completion waiting for its host.
The drain compare over several entries is checked in the pipeline model.

Of memory BIST, the model leaves out the March test and its SRAM accesses,
``mbist_fail``, ``mbist_done``, ``map_empty`` and the run time. The engine and
the map clear are one step, because the map update port is closed only between
the end of the drain and the end of the clear, and nothing else reaches the
partition then. Starts are not counted, because a run counter per partition
gave more states than unbounded starts. The drain condition is the guard of
the BIST step and is not checked by a property.

2.3 Checks
----------

The message model checks the properties below. A message that arrives when its
receiver does not expect it fails an assertion (``map_wr_done`` without an
event, a second map update, an overflow of the pending list or of the
acknowledgment FIFO).

================  ============================================================
Property          Statement
================  ============================================================
Ownership         After a release is acknowledged, no waiting lookup of a valid
                  entry and no table entry with its device access open holds
                  the block in any partition, and every access belongs to the
                  partition that holds the block. Waiting lookups count here
                  whether or not the drain compare sees them.
Map               A valid map entry holds exactly the block of the last add
                  written to it. A BIST clear leaves every entry invalid, also
                  the entries of blocks still owned, and a lookup through a
                  cleared entry fails. A lookup after a release therefore
                  never reaches the released block through that entry.
Order             No acknowledgment is pushed before the map write of its event.
Deadlock          No reachable state stops every rule (stuttering counts).
Progress          From every state, a state is reachable in which the event
                  queue and sequencer are empty and every add and release is
                  acknowledged, whichever hosts have stopped and whichever
                  partitions wait for BIST.
================  ============================================================

3 Pipeline model
================

3.1 Contents
------------

Each rule firing is one core_clk edge, with the inputs of that cycle as rule
parameters: a new request at P1 (window hit on an entry, or a miss), a map
update (add or release), a crossbar completion for a table entry, a credit
return, ``host_cpl_ready`` and a drain query. The model holds the map word, the
SRAM read port, P1, the read in flight (P2), the two-entry P3 buffer, the P4
register, the table, the credit counter, the host completion buffer and the map
update registers. A read issues only under the read issue rule
(occupancy + read_in_flight - pop_this_cycle <= 1). P2 stalls in the read and
write slots of a map update. P5 stalls on a full table, and an OK request also
on a zero credit count. The table full test and the picker use registered state
only.

At the edge of a map update's write slot, every lookup in P3 and P4 with the
index of the written entry is marked stale. The mark is applied to the state
after that edge, so the entry that moves from P3 into P4 carries it and a
request that moves from P4 into the table at that edge does not. A stale lookup
then goes on as a read of an invalid entry. ``drain_busy`` compares only the
table.

The sizes of the pipeline model are listed below.

=================================  =====  ==========
Item                               Model  Design
=================================  =====  ==========
Map entries in the word                2           4
Device blocks                          2       8,192
P3 buffer entries                      2           2
Outstanding table entries              2          64
Channels and credits per channel    1, 1        4, 4
Host completion buffer entries         2           2
=================================  =====  ==========

3.2 Omissions
-------------

The pipeline model starts at P1 with the window result given, so the P0 skid
buffer and the window compare are left out. A P3 entry keeps only the selected
entry of its word, because nothing after P3 reads the other entries. The status
is OK or error, without parity and writable. The picker takes the lowest done
entry instead of round robin. Only one release at a time is observed. Progress
is left to the message model.

The P5 register is left out, because the drain compare no longer reads it and
the table entry allocated with it holds the same block. A P3 entry or P4 keeps
its index only with a valid entry, because marking a lookup that already fails
changes neither its status class nor the drain.

3.3 Checks
----------

The pipeline model checks the properties below.

===============  =============================================================
Property         Statement
===============  =============================================================
Drain            A drain query issued from the cycle of ``map_wr_done`` on
                 that finds no match leaves no unmarked lookup that read the
                 released entry in P2, P3 or P4, and none in the table with
                 its device access open.
Stale            Every lookup marked stale read the written entry, so the
                 lookups of the other entries of the word keep their
                 translation.
Data             P3 captures only the word of its own read, and the merge of a
                 map update uses only the word of its own read slot.
Loss             The number of accepted requests less the completions taken by
                 the host equals the number of requests held in the pipeline,
                 the table and the completion buffer.
Overflow         No capture into a full P3 buffer and no allocation into a
                 full table.
===============  =============================================================

4 Results
=========

Both models were run by ``make model`` with 4 threads, each verifier compiled
with gcc -O2 -mcx16 and stopped at 300 s. Their results before and after the
stale rule (decision 10), and with memory BIST in the message model (decision
12), are listed below. Every check passes in both models. The pipeline model is
unchanged by BIST, and its BIST row is a repeat run.

==================  ======  ==========  ============  ========
Model               Rule    States      Rules fired   Time (s)
==================  ======  ==========  ============  ========
release_messages    before  1,583,989   11,888,522          78
release_messages    after   1,606,658   12,382,068          88
release_messages    BIST    1,984,200   13,029,074          92
release_pipeline    before    804,554   65,423,616         178
release_pipeline    after     385,636   25,403,836          71
release_pipeline    BIST      385,636   25,403,836          81
==================  ======  ==========  ============  ========

The message model before the rule lets one host stop. With both hosts allowed
to stop, it reports the deadlock of section 6.4 after 281,915 states in 4 s. The
pipeline model has fewer states after the rule, because a stale lookup merges
with a lookup of an invalid entry and P5 is no longer held.

A message model with two waiting lookups per partition was also run. It was
stopped by the limit after about 7.4 million states, so the shipped model
keeps one.

The message model with BIST and two table entries per partition explored about
9.8 million states in 205 s and was stopped by the limit while it proved the
progress check. With one table entry, a BIST run counter per partition gave
3,174,634 states in 147 s, against 1,984,200 states with unbounded starts.

Each check was seen to fail on a changed model, as listed below. A verifier
stopped by the time limit also fails the target.

==================  ======================================  ==========  =============
Model               Change                                  States      Failing check
==================  ======================================  ==========  =============
release_messages    no stale marking                            18,045  ownership
release_messages    map update port closed in BIST drain        12,780  deadlock
release_pipeline    no stale marking                             1,601  drain
release_pipeline    P4 not marked                                8,107  drain
release_pipeline    stale compare on the word address only         732  stale
release_pipeline    read issue rule allows a level of 2         69,876  overflow
==================  ======================================  ==========  =============

Every changed model fails within 3 s. With deadlock detection off, the model
with the port closed while draining fails the progress check after 1,982,256
states in 141 s. The no stale marking row is the run with BIST and one table
entry.

5 Decisions
===========

The following rules had to be settled to build the models and belong in the
specification.

1. An access is in flight, for the release acknowledgment, from the allocation
   of its table entry until its device completion reaches the table
   (``device_pending`` clears). A lookup that read the entry and is still in P3
   or P4 after the write edge is marked stale instead (decision 10). A done
   entry that waits for its host is not in flight.
2. A request that cannot be allocated waits in the P4 register. The P5 register
   is the crossbar request register, loaded at the same edge as the table
   entry.
3. A map update's read slot is the cycle after ``map_wr_valid`` is accepted,
   and the write slot the cycle after that. ``map_wr_done`` is high in the next
   cycle. A read issued in the cycle before the read slot is captured in P3 at
   the end of the read slot, so at the write edge every lookup that read the
   old word is in P3, P4 or the table.
4. A window miss passes the read issue rule and the update slot stall like a
   hit, although it does not enable the SRAM, so requests stay in order and the
   P3 count stays exact.
5. The stale compare of a P3 entry and of P4 is qualified by the window hit
   bit, because a window miss has no defined index. A P3 entry and P4 carry the
   full 11-bit index for this compare.
6. An add holds one acknowledgment FIFO entry from the cycle in which the
   sequencer starts it. The scoreboard pushes a release acknowledgment only
   while the FIFO level plus that held entry is below 16.
7. Acknowledgments can leave in a different order from their events, because
   a release waits for its drain and an add does not. The fabric manager
   matches them by event tag.
8. The fabric manager maps a device block through at most one entry of one
   partition, adds only to an entry that holds no block, and reuses a released
   block only after its acknowledgment. The block does not check this.
9. All eight partitions answer a drain query in the same cycle, and the
   scoreboard keeps the pending slot number with each query in flight, so an
   answer is applied to the release it was issued for.
10. At the edge at which a map update's write slot writes the SRAM, every
    lookup in the P3 buffer or P4 with the same 11-bit entry index is marked
    stale. A stale lookup allocates a table entry that is already done with
    STATUS_DECODE and sends no crossbar request. ``drain_busy`` compares
    ``drain_block`` only with the table entries whose ``device_pending`` is
    set. A release then waits only for device completions, which arrive
    whether or not the host takes its completions, so a stopped host holds no
    pending release and 8 pending entries serve any number of stopped hosts.
11. The stale mark is applied to the state after the write edge. The P3 entry
    that moves into P4 at that edge must carry the mark into P4. A request that
    moves from P4 into the table at that edge is not marked, and the drain
    compare sees it from its table entry.
12. A BIST start closes the host request port at once. The map update port
    stays open while the partition drains and closes one cycle before the
    engine starts, when P0 to P5, the table and the host completion buffer are
    empty. It stays closed through the March test and the map clear, and both
    ports reopen with an empty map. An update accepted before the port closes
    is written and then cleared, and one that arrives later waits and is
    written after the clear. A host that holds ``host<n>_cpl_ready`` low delays
    only the BIST of its own partition.

6 Counterexamples
=================

The counterexamples found while the models were built are listed below, each
with its fix and the testbench case that covers it. The cases are listed in
``tests/cases/release_cases.txt``.

6.1 Acknowledgment FIFO overflow
--------------------------------

The sequencer started an add with one free acknowledgment entry. During the
add's map write, the scoreboard drained an earlier release and pushed its
acknowledgment into that entry. The add's ``map_wr_done`` then arrived with the
FIFO full, and the message model failed the overflow assertion. The fix is decision 6. The case is ``release_ack_fifo_race``.

6.2 Unknown word in the drain compare
-------------------------------------

A window miss issues no read, so the word that P3 captures for it is unknown.
When the P3 compare tested the selected entry without the hit bit, the
pipeline model reported a read of an undefined value. In simulation this
makes ``drain_busy`` unknown. The P3 compare was later removed by decision 10,
and the stale compare keeps the hit qualification (decision 5). The case is
``release_drain_window_miss``.

6.3 Map update held by a stopped host
-------------------------------------

With ``map_wr_done`` held until every lookup that read the old word has
reached the table, a stopped host with a full table never lets its update
finish. The sequencer then stops for every host, and the message model failed
the progress check. The design reports ``map_wr_done`` after the write slot,
which passes. With decision 10 the release does not wait for the stopped host
either. The case is ``release_stopped_host``.

6.4 Pending list held by stopped hosts
--------------------------------------

When both hosts of the message model stopped, their waiting lookups held both
pending releases. The sequencer waited for a free pending entry with an event
queued, and the model reported a deadlock. At full size a stopped partition
can hold three releases through its two P3 entries and P4, so three stopped
partitions fill the eight-entry list and stop the events of the other five
hosts. A longer list only moves the limit.

The fix is decision 10. The message model now lets every host stop and passes,
and without the stale marking it fails the ownership check (section 4). The
cases are listed below.

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
``release_stopped_hosts_limit``        passes by design with seven stopped hosts
``release_stale_behind_stopped_host``  lookups of the released entry behind a
                                       stopped host complete with STATUS_DECODE
``release_stale_neighbour_entry``      a lookup of another entry of the same
                                       word keeps its translation
=====================================  ==========================================
