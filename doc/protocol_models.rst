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
takes device completions and returns completions to its host. One host can stop
taking completions at any point and never resume, which fills its table with
done entries and holds its lookups before the table.

The sizes of the message model are listed below.

====================================  =====  ==========
Item                                   Model  Design
====================================  =====  ==========
Partitions                                 2           8
Map entries per partition                  2       2,048
Device blocks                              3       8,192
Lookups waiting before the table           1           3
Outstanding table entries                  2          64
Event queue entries                        1          16
Pending releases in the scoreboard         2           8
Acknowledgment FIFO entries                1          16
Hosts that stop                            1           1
====================================  =====  ==========

Partitions, map entries, device blocks and table entries are scalarsets, so
symmetric states are counted once. The acknowledgment FIFO has one entry so that
it can be full while an add is under way, and three blocks are needed so that
the pending list can be full while another block has an event queued.

2.2 Omissions
-------------

The message model leaves out the window check, parity, the writable check and
opcode classes (a lookup either hits a valid entry or fails). It leaves out the
crossbar, credits and channels, because a credit stall ends in bounded time and
does not change which accesses are in flight. Event tags are not modelled, and
an acknowledgment is matched by its block. The P3 buffer and P4 are reduced to
one waiting lookup. Memory BIST, the map clear, resets and the register port are
not modelled. A drain query is one step in which every partition answers,
because the eight partitions compare in the same cycle.

2.3 Checks
----------

The message model checks the properties below. A message that arrives when its
receiver does not expect it fails an assertion (``map_wr_done`` without an
event, a second map update, an overflow of the pending list or of the
acknowledgment FIFO).

================  ============================================================
Property          Statement
================  ============================================================
Ownership         After a release is acknowledged, no lookup or table entry of
                  any partition holds an access to the block, and every access
                  belongs to the partition that holds the block.
Map               A valid map entry holds exactly the block of the last written
                  add to it, so a lookup after a release never reaches the
                  released block through that entry.
Order             No acknowledgment is pushed before the map write of its event.
Deadlock          No reachable state stops every rule (stuttering counts).
Progress          From every state, a state is reachable in which the event
                  queue and sequencer are empty, no add waits and every pending
                  release is acknowledged unless the stopped host holds it.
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
and P5 registers, the table, the credit counter, the host completion buffer and
the map update registers. A read issues only under the read issue rule
(occupancy + read_in_flight - pop_this_cycle <= 1). P2 stalls in the read and
write slots of a map update. P5 stalls on a full table, and an OK request also
on a zero credit count. The table full test and the picker use registered state
only.

The sizes of the pipeline model are listed below.

================================  =====  ==========
Item                               Model  Design
================================  =====  ==========
Map entries in the word                2           4
Device blocks                          2       8,192
P3 buffer entries                      2           2
Outstanding table entries              2          64
Channels and credits per channel    1, 1        4, 4
Host completion buffer entries         2           2
================================  =====  ==========

3.2 Omissions
-------------

The pipeline model starts at P1 with the window result given, so the P0 skid
buffer and the window compare are left out. A P3 entry keeps only the selected
entry of its word, because nothing after P3 reads the other entries. The status
is OK or error, without parity and writable. The picker takes the lowest done
entry instead of round robin. Only one release at a time is observed. Progress
is left to the message model.

3.3 Checks
----------

The pipeline model checks the properties below.

===============  =============================================================
Property         Statement
===============  =============================================================
Drain            A drain query issued from the cycle of ``map_wr_done`` on
                 that finds no match leaves no lookup that read the released
                 entry in P2, P3, P4 or the table with its device access open.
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
with gcc -O2 -mcx16 and stopped at 300 s. Their results are listed below.

==================  ==========  ============  ========  =================
Model               States      Rules fired   Time (s)  Result
==================  ==========  ============  ========  =================
release_messages    1,583,989   11,888,522          78  no error found
release_pipeline      804,554   65,423,616         178  no error found
==================  ==========  ============  ========  =================

Each check was seen to fail on a changed model. The pipeline drain check fails
within seconds when the P3 compare is removed, and the overflow check fails
when the read issue rule allows a level of 2. A verifier stopped by the time
limit also fails the target.

5 Decisions
===========

The following rules had to be settled to build the models and belong in the
specification.

1. An access is in flight, for the release acknowledgment, from the map read of
   its lookup until its device completion reaches the table
   (``device_pending`` clears). A done entry that waits for its host is not in
   flight.
2. A request that cannot be allocated waits in the P4 register. The P5 register
   is the crossbar request register, loaded at the same edge as the table
   entry.
3. A map update's read slot is the cycle after ``map_wr_valid`` is accepted,
   and the write slot the cycle after that. ``map_wr_done`` is high in the next
   cycle. A read issued in the cycle before the read slot is captured in P3 at
   the end of the read slot, so from the cycle of ``map_wr_done`` on, every
   lookup that read the old word is in P3, P4, P5 or the table.
4. A window miss passes the read issue rule and the update slot stall like a
   hit, although it does not enable the SRAM, so requests stay in order and the
   P3 count stays exact.
5. The P3 compare is qualified by the window hit bit of the buffer entry and
   the valid bit of its selected entry. The P4 and P5 compares are qualified by
   status OK, because an error request never reaches a channel.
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
10. A partition whose host has stopped taking completions holds at most three
    releases in the scoreboard (two P3 entries and P4). The pending list must
    hold three for each of seven stopped partitions and one more, 22 entries,
    for every other host's events to keep moving.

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
makes ``drain_busy`` unknown. The fix is decision 5. The case is
``release_drain_window_miss``.

6.3 Map update held by a stopped host
-------------------------------------

With ``map_wr_done`` held until every lookup that read the old word has
reached the table, a stopped host with a full table never lets its update
finish. The sequencer then stops for every host, and the message model failed
the progress check. The design reports ``map_wr_done`` after the write slot and
holds only the release in the scoreboard, which passes. The case is
``release_stopped_host``.

6.4 Pending list held by stopped hosts
--------------------------------------

When both hosts of the message model stopped, their waiting lookups held both
pending releases. The sequencer waited for a free pending entry with an event
queued, and the model reported a deadlock. At full size a
stopped partition holds up to three releases, so three stopped partitions can
fill the eight-entry list and stop the events of the other five hosts. The fix
is decision 10, and the shipped model allows one stopped host. The case is
``release_stopped_hosts_limit``, which fails on an eight-entry pending list.
