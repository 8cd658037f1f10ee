-- -----------------------------------------------------------------------------
-- release_messages.m : release protocol between sequencer, partitions, scoreboard
-- -----------------------------------------------------------------------------

const
  PART_COUNT    : 2;
  ENTRY_COUNT   : 2;
  BLOCK_COUNT   : 3;
  LOOKUP_DEPTH  : 1;
  TABLE_DEPTH   : 1;
  EVENT_DEPTH   : 1;
  PENDING_DEPTH : 2;
  ACK_DEPTH     : 1;

type
  part_t    : scalarset(PART_COUNT);
  entry_t   : scalarset(ENTRY_COUNT);
  block_t   : scalarset(BLOCK_COUNT);
  slot_t    : scalarset(TABLE_DEPTH);
  lookup_i  : 0..LOOKUP_DEPTH - 1;
  event_i   : 0..EVENT_DEPTH - 1;
  pending_i : 0..PENDING_DEPTH - 1;
  ack_i     : 0..ACK_DEPTH - 1;

  kind_t  : enum { ADD, RELEASE };
  owner_t : enum { FREE, ADDING, OWNED, RELEASING };
  table_t : enum { EMPTY, DEVICE, DONE };

  map_entry_t : record
    valid : boolean;
    block : block_t;
  end;

  event_t : record
    kind  : kind_t;
    part  : part_t;
    entry : entry_t;
    block : block_t;
  end;

  -- Entry and block are held only when the lookup has read a valid entry
  lookup_t : record
    ok    : boolean;
    entry : entry_t;
    block : block_t;
  end;

  table_entry_t : record
    state : table_t;
    block : block_t;
  end;

  partition_t : record
    map          : array [entry_t] of map_entry_t;
    lookup       : array [lookup_i] of lookup_t;
    lookup_count : 0..LOOKUP_DEPTH;
    table        : array [slot_t] of table_entry_t;
    stopped      : boolean;
    bist_pending : boolean;
    wr_valid     : boolean;
    wr           : event_t;
    wr_done      : boolean;
  end;

  pending_t : record
    valid : boolean;
    block : block_t;
  end;

  ack_t : record
    kind  : kind_t;
    block : block_t;
  end;

  -- Fabric manager view of a block, used by the checks only
  owner_view_t : record
    state   : owner_t;
    part    : part_t;
    entry   : entry_t;
    written : boolean;
    acked   : boolean;
  end;

var
  part          : array [part_t] of partition_t;
  events        : array [event_i] of event_t;
  event_count   : 0..EVENT_DEPTH;
  seq_busy      : boolean;
  seq_event     : event_t;
  pending       : array [pending_i] of pending_t;
  acks          : array [ack_i] of ack_t;
  ack_count     : 0..ACK_DEPTH;
  owner         : array [block_t] of owner_view_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

-- drain_busy compares the table only, because the map write marks the
-- waiting lookups of its entry stale
function drain_busy(p : part_t; b : block_t) : boolean;
begin
  for s : slot_t do
    if part[p].table[s].state = DEVICE & part[p].table[s].block = b then
      return true;
    endif;
  endfor;
  return false;
end;

function any_drain_busy(b : block_t) : boolean;
begin
  for p : part_t do
    if drain_busy(p, b) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Every access to a block, whether the drain compare sees it or not
function holds_access(p : part_t; b : block_t) : boolean;
begin
  for i : lookup_i do
    if i < part[p].lookup_count & part[p].lookup[i].ok & part[p].lookup[i].block = b then
      return true;
    endif;
  endfor;
  return drain_busy(p, b);
end;

function access_in_flight(b : block_t) : boolean;
begin
  for p : part_t do
    if holds_access(p, b) then
      return true;
    endif;
  endfor;
  return false;
end;

function pending_count() : 0..PENDING_DEPTH;
var count : 0..PENDING_DEPTH;
begin
  count := 0;
  for k : pending_i do
    if pending[k].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function entry_taken(p : part_t; e : entry_t) : boolean;
begin
  for b : block_t do
    if (owner[b].state = ADDING | owner[b].state = OWNED) & owner[b].part = p & owner[b].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_event(kind : kind_t; p : part_t; e : entry_t; b : block_t);
begin
  events[event_count].kind  := kind;
  events[event_count].part  := p;
  events[event_count].entry := e;
  events[event_count].block := b;
  event_count := event_count + 1;
end;

procedure push_ack(kind : kind_t; b : block_t);
begin
  assert ack_count < ACK_DEPTH "acknowledgment FIFO overflow";
  acks[ack_count].kind  := kind;
  acks[ack_count].block := b;
  ack_count := ack_count + 1;
  owner[b].acked := true;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for p : part_t do
    for e : entry_t do
      part[p].map[e].valid := false;
      undefine part[p].map[e].block;
    endfor;
    undefine part[p].lookup;
    part[p].lookup_count := 0;
    for s : slot_t do
      part[p].table[s].state := EMPTY;
      undefine part[p].table[s].block;
    endfor;
    part[p].stopped      := false;
    part[p].bist_pending := false;
    part[p].wr_valid     := false;
    undefine part[p].wr;
    part[p].wr_done      := false;
  endfor;

  undefine events;
  event_count := 0;
  seq_busy := false;
  undefine seq_event;

  for k : pending_i do
    pending[k].valid := false;
    undefine pending[k].block;
  endfor;
  undefine acks;
  ack_count := 0;

  for b : block_t do
    owner[b].state := FREE;
    undefine owner[b].part;
    undefine owner[b].entry;
    undefine owner[b].written;
    undefine owner[b].acked;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Fabric manager
-- -----------------------------------------------------------------------------

-- An add only takes a free block and an entry that holds no block, and a
-- released block is free again only after its acknowledgment is read
ruleset p : part_t; e : entry_t; b : block_t do
  rule "fabric manager pushes add"
    event_count < EVENT_DEPTH & owner[b].state = FREE & !entry_taken(p, e)
  ==>
  begin
    push_event(ADD, p, e, b);
    owner[b].state   := ADDING;
    owner[b].part    := p;
    owner[b].entry   := e;
    owner[b].written := false;
    owner[b].acked   := false;
  end;
end;

ruleset b : block_t do
  rule "fabric manager pushes release"
    event_count < EVENT_DEPTH & owner[b].state = OWNED
  ==>
  begin
    push_event(RELEASE, owner[b].part, owner[b].entry, b);
    owner[b].state   := RELEASING;
    owner[b].written := false;
    owner[b].acked   := false;
  end;
end;

rule "fabric manager reads acknowledgment"
  ack_count > 0
==>
var b : block_t;
begin
  b := acks[0].block;
  if acks[0].kind = ADD then
    assert owner[b].state = ADDING & owner[b].written "add acknowledged before its write";
    owner[b].state := OWNED;
    undefine owner[b].written;
    undefine owner[b].acked;
  else
    assert owner[b].state = RELEASING & owner[b].written "release acknowledged before its write";
    owner[b].state := FREE;
    undefine owner[b].part;
    undefine owner[b].entry;
    undefine owner[b].written;
    undefine owner[b].acked;
  endif;

  for k : ack_i do
    if k + 1 < ack_count then
      acks[k] := acks[k + 1];
    endif;
  endfor;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
end;

-- -----------------------------------------------------------------------------
-- Sequencer
-- -----------------------------------------------------------------------------

-- An add holds one acknowledgment entry from its start, because the scoreboard
-- can fill the FIFO while the map write is under way
rule "sequencer starts event"
  !seq_busy & event_count > 0 & pending_count() < PENDING_DEPTH & ack_count < ACK_DEPTH
==>
var p : part_t;
begin
  seq_event := events[0];
  seq_busy  := true;
  for k : event_i do
    if k + 1 < event_count then
      events[k] := events[k + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine events[event_count];

  p := seq_event.part;
  assert !part[p].wr_valid & !part[p].wr_done "map update while one is outstanding";
  part[p].wr_valid := true;
  part[p].wr       := seq_event;
end;

ruleset p : part_t do
  rule "sequencer takes map_wr_done"
    part[p].wr_done
  ==>
  var k : pending_i;
  var placed : boolean;
  begin
    assert seq_busy & seq_event.part = p "unexpected map_wr_done";
    part[p].wr_done := false;

    if seq_event.kind = ADD then
      push_ack(ADD, seq_event.block);
    else
      placed := false;
      for k : pending_i do
        if !placed & !pending[k].valid then
          pending[k].valid := true;
          pending[k].block := seq_event.block;
          placed := true;
        endif;
      endfor;
      assert placed "pending release list overflow";
    endif;

    seq_busy := false;
    undefine seq_event;
  end;
end;

-- -----------------------------------------------------------------------------
-- Partitions
-- -----------------------------------------------------------------------------

ruleset p : part_t do

  -- Map write completes whatever the pipeline is doing. The port stays open
  -- while the partition drains for BIST, because a host that holds its
  -- completions would otherwise stop the sequencer.
  rule "partition writes map"
    part[p].wr_valid
  ==>
  var e : entry_t;
  begin
    assert !part[p].wr_done "map_wr_done still pending";
    e := part[p].wr.entry;
    if part[p].wr.kind = ADD then
      part[p].map[e].valid := true;
      part[p].map[e].block := part[p].wr.block;
    else
      part[p].map[e].valid := false;
      undefine part[p].map[e].block;
    endif;
    owner[part[p].wr.block].written := true;

    -- Stale lookups
    for i : lookup_i do
      if i < part[p].lookup_count & part[p].lookup[i].ok & part[p].lookup[i].entry = e then
        part[p].lookup[i].ok := false;
        undefine part[p].lookup[i].entry;
        undefine part[p].lookup[i].block;
      endif;
    endfor;

    part[p].wr_valid := false;
    undefine part[p].wr;
    part[p].wr_done := true;
  end;

  ruleset e : entry_t do
    rule "host lookup reads map"
      part[p].lookup_count < LOOKUP_DEPTH & !part[p].bist_pending
    ==>
    var n : lookup_i;
    begin
      n := part[p].lookup_count;
      part[p].lookup[n].ok := part[p].map[e].valid;
      if part[p].map[e].valid then
        part[p].lookup[n].entry := e;
        part[p].lookup[n].block := part[p].map[e].block;
      else
        undefine part[p].lookup[n].entry;
        undefine part[p].lookup[n].block;
      endif;
      part[p].lookup_count := part[p].lookup_count + 1;
    end;
  end;

  ruleset s : slot_t do
    rule "lookup takes table entry"
      part[p].lookup_count > 0 & part[p].table[s].state = EMPTY
    ==>
    begin
      if part[p].lookup[0].ok then
        part[p].table[s].state := DEVICE;
        part[p].table[s].block := part[p].lookup[0].block;
      else
        part[p].table[s].state := DONE;
      endif;
      for k : lookup_i do
        if k + 1 < part[p].lookup_count then
          part[p].lookup[k] := part[p].lookup[k + 1];
        endif;
      endfor;
      part[p].lookup_count := part[p].lookup_count - 1;
      undefine part[p].lookup[part[p].lookup_count];
    end;

    rule "device completion"
      part[p].table[s].state = DEVICE
    ==>
    begin
      part[p].table[s].state := DONE;
      undefine part[p].table[s].block;
    end;

    rule "host takes completion"
      part[p].table[s].state = DONE & !part[p].stopped
    ==>
    begin
      part[p].table[s].state := EMPTY;
    end;
  end;

  -- A start while one is pending is ignored
  rule "BIST start"
    !part[p].bist_pending
  ==>
  begin
    part[p].bist_pending := true;
  end;

  -- The map update port is closed only from the end of the drain to the end
  -- of the clear, so the engine and the clear are one step. An update still
  -- waiting is written after the clear.
  rule "BIST runs and clears map"
    part[p].bist_pending & part[p].lookup_count = 0
    & forall s : slot_t do part[p].table[s].state = EMPTY endforall
  ==>
  begin
    for e : entry_t do
      part[p].map[e].valid := false;
      undefine part[p].map[e].block;
    endfor;
    part[p].bist_pending := false;
  end;

  -- Any number of hosts stop taking completions and never resume
  rule "host stops"
    !part[p].stopped
  ==>
  begin
    part[p].stopped := true;
  end;

end;

-- -----------------------------------------------------------------------------
-- Scoreboard
-- -----------------------------------------------------------------------------

-- Every partition answers the query in the same cycle, so one rule stands
-- for the query and its registered answer
ruleset k : pending_i do
  rule "scoreboard drains pending release"
    pending[k].valid
  ==>
  var add_waiting : 0..1;
  begin
    add_waiting := 0;
    if seq_busy then
      if seq_event.kind = ADD then
        add_waiting := 1;
      endif;
    endif;
    if !any_drain_busy(pending[k].block) & ack_count + add_waiting < ACK_DEPTH then
      push_ack(RELEASE, pending[k].block);
      pending[k].valid := false;
      undefine pending[k].block;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "ownership: no access to a released block after its acknowledgment"
  forall b : block_t do
    (owner[b].state = FREE | (owner[b].state = RELEASING & owner[b].acked)) -> !access_in_flight(b)
  endforall;

invariant "ownership: every access belongs to the partition that holds the block"
  forall p : part_t do forall b : block_t do
    holds_access(p, b) -> (owner[b].state != FREE & owner[b].part = p)
  endforall endforall;

-- A BIST clear leaves the entry of an owned block invalid, which is allowed
invariant "map holds exactly the written adds"
  forall p : part_t do forall e : entry_t do
    part[p].map[e].valid ->
      (owner[part[p].map[e].block].state != FREE
       & owner[part[p].map[e].block].part = p
       & owner[part[p].map[e].block].entry = e
       & (owner[part[p].map[e].block].state = OWNED
          | (owner[part[p].map[e].block].state = ADDING & owner[part[p].map[e].block].written)
          | (owner[part[p].map[e].block].state = RELEASING & !owner[part[p].map[e].block].written)))
  endforall endforall;

invariant "acknowledgments follow their write"
  forall b : block_t do
    (owner[b].state = ADDING | owner[b].state = RELEASING) -> (owner[b].acked -> owner[b].written)
  endforall;

-- Stopped hosts hold no release, because a release waits only for device
-- completions
liveness "every event is written and acknowledged"
  event_count = 0 & !seq_busy
  & forall b : block_t do
      owner[b].state != ADDING & owner[b].state != RELEASING
    endforall;
