-- -----------------------------------------------------------------------------
-- release_pipeline.m : partition lookup pipeline P1 to table, cycle by cycle
-- -----------------------------------------------------------------------------

const
  ENTRY_COUNT  : 2;
  BLOCK_COUNT  : 2;
  TABLE_DEPTH  : 2;
  CREDIT_COUNT : 1;
  OUTPUT_DEPTH : 2;
  P3_DEPTH     : 2;

type
  entry_t  : scalarset(ENTRY_COUNT);
  block_t  : scalarset(BLOCK_COUNT);
  table_i  : 0..TABLE_DEPTH - 1;
  p3_i     : 0..P3_DEPTH - 1;

  request_t  : enum { NO_REQUEST, HIT, MISS };
  update_t   : enum { NO_UPDATE, ADD, RELEASE };
  phase_t    : enum { UPD_IDLE, UPD_READ, UPD_WRITE, UPD_DONE };
  source_t   : enum { RD_NONE, RD_LOOKUP, RD_UPDATE };
  slot_t     : enum { EMPTY, DEVICE, DONE };
  watch_t    : enum { W_IDLE, W_WRITTEN, W_DONE };

  map_entry_t : record
    valid : boolean;
    block : block_t;
  end;

  word_t : array [entry_t] of map_entry_t;

  -- P1 and the read in flight (P2) carry the index only
  stage_t : record
    valid : boolean;
    hit   : boolean;
    index : entry_t;
    old   : boolean;
  end;

  -- Only the selected entry of a buffered word is ever read after P3. The
  -- index is held only with a valid entry, because marking an error lookup
  -- stale changes nothing.
  p3_entry_t : record
    hit   : boolean;
    index : entry_t;
    entry : map_entry_t;
    old   : boolean;
  end;

  p4_t : record
    valid : boolean;
    ok    : boolean;
    index : entry_t;
    block : block_t;
    old   : boolean;
  end;

  table_entry_t : record
    state : slot_t;
    block : block_t;
    old   : boolean;
  end;

  read_port_t : record
    source : source_t;
    word   : word_t;
  end;

  update_reg_t : record
    phase  : phase_t;
    kind   : update_t;
    index  : entry_t;
    block  : block_t;
  end;

  -- Release under observation, used by the checks only
  watch_reg_t : record
    state : watch_t;
    block : block_t;
  end;

var
  memory       : word_t;
  read_port    : read_port_t;
  p1           : stage_t;
  p2           : stage_t;
  p3           : array [p3_i] of p3_entry_t;
  p3_count     : 0..P3_DEPTH;
  p4           : p4_t;
  table        : array [table_i] of table_entry_t;
  credits      : 0..CREDIT_COUNT;
  output_count : 0..OUTPUT_DEPTH;
  update       : update_reg_t;
  watch        : watch_reg_t;
  in_flight    : 0..3 + P3_DEPTH + TABLE_DEPTH + OUTPUT_DEPTH;

  -- Copy of p1_open() for the rule guard, a function of the other state
  p1_open      : boolean;

-- -----------------------------------------------------------------------------
-- Combinational terms of the current cycle
-- -----------------------------------------------------------------------------

function table_full() : boolean;
begin
  for t : table_i do
    if table[t].state = EMPTY then
      return false;
    endif;
  endfor;
  return true;
end;

function p4_advance() : boolean;
begin
  return p4.valid & !table_full() & (!p4.ok | credits > 0);
end;

function p3_pop() : boolean;
begin
  return p3_count > 0 & (!p4.valid | p4_advance());
end;

-- Read issue rule: occupancy + read_in_flight - pop_this_cycle <= 1
function read_issue() : boolean;
var level : 0..P3_DEPTH + 1;
begin
  if !p1.valid | update.phase = UPD_READ | update.phase = UPD_WRITE then
    return false;
  endif;
  level := p3_count;
  if p2.valid then
    level := level + 1;
  endif;
  if p3_pop() then
    level := level - 1;
  endif;
  return level <= 1;
end;

function p1_can_load() : boolean;
begin
  return !p1.valid | read_issue();
end;

function selected_block_is(entry : p3_entry_t; b : block_t) : boolean;
begin
  if !entry.hit then
    return false;
  endif;
  return entry.entry.valid & entry.entry.block = b;
end;

-- drain_busy compare over the table only
function drain_compare(b : block_t) : boolean;
begin
  for t : table_i do
    if table[t].state = DEVICE then
      if table[t].block = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function old_access_left() : boolean;
begin
  if p2.valid & p2.old then
    return true;
  endif;
  for i : p3_i do
    if i < p3_count then
      if p3[i].old then
        return true;
      endif;
    endif;
  endfor;
  if p4.valid & p4.old then
    return true;
  endif;
  for t : table_i do
    if table[t].state = DEVICE & table[t].old then
      return true;
    endif;
  endfor;
  return false;
end;

function block_mapped(b : block_t) : boolean;
begin
  for e : entry_t do
    if memory[e].valid then
      if memory[e].block = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function occupancy() : 0..3 + P3_DEPTH + TABLE_DEPTH + OUTPUT_DEPTH;
var count : 0..3 + P3_DEPTH + TABLE_DEPTH + OUTPUT_DEPTH;
begin
  count := p3_count + output_count;
  if p1.valid then count := count + 1; endif;
  if p2.valid then count := count + 1; endif;
  if p4.valid then count := count + 1; endif;
  for t : table_i do
    if table[t].state != EMPTY then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A stale lookup completes as a read of an invalid entry (DECODE)
procedure mark_stale(index : entry_t; replaced : map_entry_t);
begin
  for i : p3_i do
    if i < p3_count then
      if p3[i].hit & p3[i].entry.valid then
        if p3[i].index = index then
          assert replaced.valid & p3[i].entry.block = replaced.block "a lookup of another entry is marked stale";
          p3[i].entry.valid := false;
          undefine p3[i].entry.block;
          undefine p3[i].index;
        endif;
      endif;
    endif;
  endfor;
  if p4.valid & p4.ok then
    if p4.index = index then
      assert replaced.valid & p4.block = replaced.block "a lookup of another entry is marked stale";
      p4.ok := false;
      undefine p4.index;
      undefine p4.block;
    endif;
  endif;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.hit;
  undefine stage.index;
  stage.old := false;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

-- The map starts cleared, as after the map clear that follows reset
startstate "reset"
begin
  for e : entry_t do
    memory[e].valid := false;
    undefine memory[e].block;
  endfor;
  read_port.source := RD_NONE;
  undefine read_port.word;
  clear_stage(p1);
  clear_stage(p2);
  undefine p3;
  p3_count := 0;
  p4.valid := false;
  undefine p4.ok;
  undefine p4.index;
  undefine p4.block;
  p4.old := false;
  for t : table_i do
    table[t].state := EMPTY;
    undefine table[t].block;
    table[t].old := false;
  endfor;
  credits := CREDIT_COUNT;
  output_count := 0;
  update.phase := UPD_IDLE;
  update.kind := NO_UPDATE;
  undefine update.index;
  undefine update.block;
  watch.state := W_IDLE;
  undefine watch.block;
  in_flight := 0;
  p1_open := true;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
-- -----------------------------------------------------------------------------

ruleset request : request_t; request_index : entry_t;
        update_kind : update_t; update_index : entry_t; update_block : block_t;
        completion : 0..TABLE_DEPTH; credit_return : boolean;
        cpl_ready : boolean; drain_query : boolean do
  -- Unused index and block parameters are tied to one value to avoid
  -- duplicate successors
  rule "clock edge"
    (request = HIT | request_index = update_index)
    & (update_kind != NO_UPDATE | request != HIT | update_index = request_index)
    & (!credit_return | credits < CREDIT_COUNT)
    & (!drain_query | watch.state = W_DONE | (watch.state = W_WRITTEN & update.phase = UPD_DONE))
    & (completion = TABLE_DEPTH | table[completion].state = DEVICE)
    & (update_kind = NO_UPDATE | update.phase = UPD_IDLE)
    & (update_kind != RELEASE | (memory[update_index].valid & memory[update_index].block = update_block))
    & (update_kind != ADD | (!memory[update_index].valid & !block_mapped(update_block)
                             & (watch.state = W_IDLE | watch.block != update_block)))
    & (request = NO_REQUEST | p1_open)
  ==>
  var issue      : boolean;
  var advance    : boolean;
  var pop        : boolean;
  var popped     : boolean;
  var free_slot  : 0..TABLE_DEPTH;
  var pick_slot  : 0..TABLE_DEPTH;
  var next_p3    : array [p3_i] of p3_entry_t;
  var next_count : 0..P3_DEPTH;
  var head       : p3_entry_t;
  var replaced   : map_entry_t;
  var released   : block_t;
  var new_watch  : boolean;
  begin
    issue   := read_issue();
    advance := p4_advance();
    pop     := p3_pop();
    popped  := cpl_ready & output_count > 0;

    -- Drain query and its registered answer
    if drain_query then
      if !drain_compare(watch.block) then
        assert !old_access_left() "drain_busy low while a lookup that read the released entry is in flight";
        watch.state := W_IDLE;
        undefine watch.block;
      endif;
    endif;

    -- Table slots from registered state
    free_slot := TABLE_DEPTH;
    pick_slot := TABLE_DEPTH;
    for t : table_i do
      if free_slot = TABLE_DEPTH & table[t].state = EMPTY then
        free_slot := t;
      endif;
      if pick_slot = TABLE_DEPTH & table[t].state = DONE & output_count < OUTPUT_DEPTH then
        pick_slot := t;
      endif;
    endfor;

    -- Crossbar completion
    if completion < TABLE_DEPTH then
      table[completion].state := DONE;
      undefine table[completion].block;
      table[completion].old := false;
    endif;

    -- Completion picker and host port
    if pick_slot < TABLE_DEPTH then
      table[pick_slot].state := EMPTY;
      output_count := output_count + 1;
    endif;
    if popped then
      output_count := output_count - 1;
      in_flight := in_flight - 1;
    endif;

    -- P5 allocation
    if advance then
      assert free_slot < TABLE_DEPTH "allocation with no free table entry";
      if p4.ok then
        table[free_slot].state := DEVICE;
        table[free_slot].block := p4.block;
        table[free_slot].old   := p4.old;
        credits := credits - 1;
      else
        table[free_slot].state := DONE;
        table[free_slot].old   := false;
      endif;
    endif;
    if credit_return then
      credits := credits + 1;
    endif;

    -- P4 from the head of the P3 buffer
    next_p3    := p3;
    next_count := p3_count;
    if pop then
      head := p3[0];
      p4.valid := true;
      p4.ok    := false;
      if head.hit then
        p4.ok := head.entry.valid;
      endif;
      if p4.ok then
        p4.index := head.index;
        p4.block := head.entry.block;
        p4.old   := head.old;
      else
        undefine p4.index;
        undefine p4.block;
        p4.old := false;
      endif;
      for i : p3_i do
        if i + 1 < p3_count then
          next_p3[i] := p3[i + 1];
        endif;
      endfor;
      next_count := next_count - 1;
      undefine next_p3[next_count];
    elsif advance then
      p4.valid := false;
      undefine p4.ok;
      undefine p4.index;
      undefine p4.block;
      p4.old := false;
    endif;

    -- P3 capture of the word read in the last cycle
    if p2.valid then
      assert next_count < P3_DEPTH "P3 buffer overflow";
      next_p3[next_count].hit := p2.hit;
      next_p3[next_count].old := p2.old;
      undefine next_p3[next_count].index;
      if p2.hit then
        assert read_port.source = RD_LOOKUP "P3 captures a word that its own read did not return";
        next_p3[next_count].entry := read_port.word[p2.index];
        if read_port.word[p2.index].valid then
          next_p3[next_count].index := p2.index;
        endif;
      else
        undefine next_p3[next_count].entry;
      endif;
      next_count := next_count + 1;
    endif;
    p3       := next_p3;
    p3_count := next_count;

    -- Map update slots, with the read data of this cycle
    new_watch := false;
    switch update.phase
    case UPD_IDLE:
      if update_kind != NO_UPDATE then
        update.phase := UPD_READ;
        update.kind  := update_kind;
        update.index := update_index;
        if update_kind = ADD then
          update.block := update_block;
        endif;
      endif;
    case UPD_READ:
      update.phase := UPD_WRITE;
    case UPD_WRITE:
      assert read_port.source = RD_UPDATE "merge without the update's own read data";
      replaced := memory[update.index];
      if update.kind = RELEASE & watch.state = W_IDLE then
        new_watch := true;
        released  := replaced.block;
      endif;
      memory := read_port.word;
      if update.kind = ADD then
        memory[update.index].valid := true;
        memory[update.index].block := update.block;
      else
        memory[update.index].valid := false;
        undefine memory[update.index].block;
      endif;
      mark_stale(update.index, replaced);
      update.phase := UPD_DONE;
    case UPD_DONE:
      update.phase := UPD_IDLE;
      update.kind  := NO_UPDATE;
      undefine update.index;
      undefine update.block;
      if watch.state = W_WRITTEN then
        watch.state := W_DONE;
      endif;
    endswitch;

    -- SRAM read port, P2 and P1
    if update.phase = UPD_WRITE then
      read_port.source := RD_UPDATE;
      read_port.word   := memory;
    elsif issue & p1.hit then
      read_port.source := RD_LOOKUP;
      read_port.word   := memory;
    else
      read_port.source := RD_NONE;
      undefine read_port.word;
    endif;

    if issue then
      p2 := p1;
      p2.old := false;
    else
      clear_stage(p2);
    endif;

    if request != NO_REQUEST then
      p1.valid := true;
      p1.hit   := request = HIT;
      p1.old   := false;
      if request = HIT then
        p1.index := request_index;
      else
        undefine p1.index;
      endif;
      in_flight := in_flight + 1;
    elsif issue then
      clear_stage(p1);
    endif;

    -- Lookups that read the released entry before its write
    if new_watch then
      watch.state := W_WRITTEN;
      watch.block := released;
      if p2.valid & p2.hit then
        if p2.index = update.index then
          p2.old := true;
        endif;
      endif;
      for i : p3_i do
        if i < p3_count then
          if selected_block_is(p3[i], released) then
            p3[i].old := true;
          endif;
        endif;
      endfor;
      if p4.valid & p4.ok then
        if p4.block = released then
          p4.old := true;
        endif;
      endif;
      for t : table_i do
        if table[t].state = DEVICE then
          if table[t].block = released then
            table[t].old := true;
          endif;
        endif;
      endfor;
    endif;

    p1_open := p1_can_load();
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "no request lost or duplicated"
  in_flight = occupancy();

invariant "read port and P2 agree"
  (p2.valid & p2.hit) -> read_port.source = RD_LOOKUP;
