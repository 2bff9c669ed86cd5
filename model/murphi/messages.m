-- SIZES

const
  SLOT_COUNT: 2;
  ID_COUNT: 2;
  LINE_COUNT: 2;
  QUEUE_DEPTH: 2;

type
  slot_t: scalarset(SLOT_COUNT);
  id_t: scalarset(ID_COUNT);
  line_t: scalarset(LINE_COUNT);
  beat_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;

  slot_state_t: enum { FREE, PENDING, REQUESTED, READY };

  datum_t: record
    line: line_t;
    stale: boolean;                    -- read before an invalidation of its line
  end;

  slot_r: record
    state: slot_state_t;
    lock: boolean;
    line: line_t;
    id: id_t;
    data: array [beat_t] of datum_t;   -- line store entry of the slot
  end;

  id_r: record
    busy: boolean;
    slot: slot_t;
    beat0_taken: boolean;
    beat0_written: boolean;
  end;

  request_r: record
    valid: boolean;
    id: id_t;
    line: line_t;
  end;

  beat_r: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    data: datum_t;
    discarded: boolean;                -- belongs to a request discarded by a core reset
  end;

  fill_stage_r: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    data: datum_t;
    slot: slot_t;
  end;

  l2_entry_r: record
    valid: boolean;
    data: datum_t;
    beat0_sent: boolean;
  end;

  delivery_r: record
    slot: slot_t;
    line: line_t;
    flagged: boolean;                  -- fill_error on beat 1
  end;

-- STATE

var
  slots: array [slot_t] of slot_r;
  ids: array [id_t] of id_r;
  request: request_r;                  -- l2_req registers
  wire: beat_r;                        -- beat taken from l2_fill into F0
  fill_stage: fill_stage_r;            -- F1, ID looked up
  queue: array [queue_index_t] of delivery_r;
  queue_count: queue_count_t;
  sweeping: boolean;

  l2: array [id_t] of l2_entry_r;
  discarded: array [id_t] of l2_entry_r;
  l2_open: boolean;                    -- beat 0 sent, beat 1 must be the next transfer
  l2_open_id: id_t;
  l2_open_discarded: boolean;

  reset_budget: 0..1;

-- HELPERS

procedure clear_slot(k: slot_t);
begin
  slots[k].state := FREE;
  undefine slots[k].line;
  undefine slots[k].id;
  if !slots[k].lock then
    undefine slots[k].data;
  end;
end;

function held_by(line: line_t): boolean;
begin
  return exists k: slot_t do slots[k].state != FREE & slots[k].line = line end;
end;

function holds_id(k: slot_t; x: id_t): boolean;
begin
  return slots[k].state = REQUESTED & slots[k].id = x;
end;

procedure mark_stale(var d: datum_t; line: line_t);
begin
  if !isundefined(d.line) then
    if d.line = line then
      d.stale := true;
    end;
  end;
end;

procedure reset_engine();
begin
  for k: slot_t do
    slots[k].lock := false;
    clear_slot(k);
  end;
  for x: id_t do
    ids[x].busy := false;
    undefine ids[x].slot;
    undefine ids[x].beat0_taken;
    undefine ids[x].beat0_written;
  end;
  request.valid := false;
  undefine request.id;
  undefine request.line;
  wire.valid := false;
  undefine wire.id;
  undefine wire.beat;
  undefine wire.data;
  undefine wire.discarded;
  fill_stage.valid := false;
  undefine fill_stage.id;
  undefine fill_stage.beat;
  undefine fill_stage.data;
  undefine fill_stage.slot;
  undefine queue;
  queue_count := 0;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- START

startstate "power_on"
begin
  reset_engine();
  sweeping := false;
  for x: id_t do
    undefine l2[x];
    l2[x].valid := false;
    undefine discarded[x];
    discarded[x].valid := false;
  end;
  l2_open := false;
  undefine l2_open_id;
  l2_open_discarded := false;
  reset_budget := 1;
end;

-- T5 ALLOCATION

-- Stream ranges are not modelled: a candidate not held by any slot may go to
-- any free, unlocked slot, or reallocate the stream when no slot is locked.
ruleset line: line_t; k: slot_t do
  rule "allocate_in_range"
    !sweeping & !held_by(line) & slots[k].state = FREE & !slots[k].lock
  ==>
  begin
    cover "slot chosen past a locked slot" exists j: slot_t do slots[j].lock end;
    slots[k].state := PENDING;
    slots[k].line := line;
  end;

  rule "reallocate_stream"
    !sweeping & !held_by(line) & !(exists j: slot_t do slots[j].lock end)
  ==>
  begin
    cover "stream reallocated with a request outstanding"
      exists j: slot_t do slots[j].state = REQUESTED end;
    for j: slot_t do
      clear_slot(j);
    end;
    slots[k].state := PENDING;
    slots[k].line := line;
  end;
end;

-- T6 ISSUE

ruleset k: slot_t; x: id_t do
  rule "issue"
    slots[k].state = PENDING & !ids[x].busy & !request.valid
  ==>
  begin
    slots[k].state := REQUESTED;
    slots[k].id := x;
    ids[x].busy := true;
    ids[x].slot := k;
    ids[x].beat0_taken := false;
    ids[x].beat0_written := false;
    request.valid := true;
    request.id := x;
    request.line := slots[k].line;
  end;
end;

-- L2

rule "l2_accept"
  request.valid
==>
begin
  if l2[request.id].valid then
    error "L2 took a second request with one ID";
  end;
  l2[request.id].valid := true;
  l2[request.id].data.line := request.line;
  l2[request.id].data.stale := false;
  l2[request.id].beat0_sent := false;
  request.valid := false;
  undefine request.id;
  undefine request.line;
end;

ruleset x: id_t do
  rule "l2_send_beat0"
    l2[x].valid & !l2[x].beat0_sent & !l2_open & !wire.valid
  ==>
  begin
    wire.valid := true;
    wire.id := x;
    wire.beat := 0;
    wire.data := l2[x].data;
    wire.discarded := false;
    l2[x].beat0_sent := true;
    l2_open := true;
    l2_open_id := x;
    l2_open_discarded := false;
  end;

  rule "l2_send_beat1"
    l2[x].valid & l2_open & l2_open_id = x & !l2_open_discarded & !wire.valid
  ==>
  begin
    wire.valid := true;
    wire.id := x;
    wire.beat := 1;
    wire.data := l2[x].data;
    wire.discarded := false;
    undefine l2[x];
    l2[x].valid := false;
    l2_open := false;
    undefine l2_open_id;
  end;

  -- Fills of requests discarded by a core reset may still arrive during the
  -- sweep, and only then.
  rule "l2_send_discarded_beat0"
    discarded[x].valid & !discarded[x].beat0_sent & !l2_open & !wire.valid & sweeping
  ==>
  begin
    wire.valid := true;
    wire.id := x;
    wire.beat := 0;
    wire.data := discarded[x].data;
    wire.discarded := true;
    discarded[x].beat0_sent := true;
    l2_open := true;
    l2_open_id := x;
    l2_open_discarded := true;
  end;

  rule "l2_send_discarded_beat1"
    discarded[x].valid & l2_open & l2_open_id = x & l2_open_discarded & !wire.valid & sweeping
  ==>
  begin
    wire.valid := true;
    wire.id := x;
    wire.beat := 1;
    wire.data := discarded[x].data;
    wire.discarded := true;
    undefine discarded[x];
    discarded[x].valid := false;
    l2_open := false;
    undefine l2_open_id;
    l2_open_discarded := false;
  end;

  rule "l2_drop_discarded"
    discarded[x].valid & !(l2_open & l2_open_id = x & l2_open_discarded)
  ==>
  begin
    undefine discarded[x];
    discarded[x].valid := false;
  end;
end;

-- L2 INVALIDATION

-- The L2 writes the line and the engine sees l2_inval in one step, so every
-- copy of the old data becomes stale at once. The timed window is in the
-- pipeline model.
ruleset line: line_t do
  rule "invalidate"
    true
  ==>
  begin
    for x: id_t do
      if l2[x].valid then
        mark_stale(l2[x].data, line);
      end;
      if discarded[x].valid then
        mark_stale(discarded[x].data, line);
      end;
    end;
    if wire.valid then
      mark_stale(wire.data, line);
    end;
    if fill_stage.valid then
      mark_stale(fill_stage.data, line);
    end;
    for k: slot_t do
      for b: beat_t do
        mark_stale(slots[k].data[b], line);
      end;
    end;

    for k: slot_t do
      if slots[k].state != FREE & slots[k].line = line then
        clear_slot(k);
      end;
    end;
    for i: queue_index_t do
      if i < queue_count then
        if queue[i].line = line then
          queue[i].flagged := true;
        end;
      end;
    end;
  end;
end;

-- F0 AND F1

rule "fill_lookup"
  wire.valid & !fill_stage.valid
==>
begin
  alias x: wire.id do
    if !ids[x].busy then
      if !wire.discarded then
        error "fill for an ID that was never requested";
      end;
      cover "fill dropped, ID not outstanding" true;
    else
      if wire.beat = 0 then
        if ids[x].beat0_taken then
          error "second beat 0 for one ID";
        end;
        ids[x].beat0_taken := true;
      else
        if !ids[x].beat0_taken then
          error "beat 1 before beat 0";
        end;
      end;
      fill_stage.valid := true;
      fill_stage.id := x;
      fill_stage.beat := wire.beat;
      fill_stage.data := wire.data;
      fill_stage.slot := ids[x].slot;
    end;
  end;
  wire.valid := false;
  undefine wire.id;
  undefine wire.beat;
  undefine wire.data;
  undefine wire.discarded;
end;

-- F2

rule "fill_write"
  fill_stage.valid
==>
begin
  alias x: fill_stage.id; k: fill_stage.slot do
    if fill_stage.beat = 0 then
      if holds_id(k, x) then
        slots[k].data[0] := fill_stage.data;
        ids[x].beat0_written := true;
      end;
    else
      if holds_id(k, x) & ids[x].beat0_written then
        slots[k].data[1] := fill_stage.data;
        slots[k].state := READY;
        undefine slots[k].id;
      else
        cover "stale fill dropped" true;
        cover "slot lost between the beat writes" ids[x].beat0_written;
      end;
      ids[x].busy := false;
      undefine ids[x].slot;
      undefine ids[x].beat0_taken;
      undefine ids[x].beat0_written;
    end;
  end;
  fill_stage.valid := false;
  undefine fill_stage.id;
  undefine fill_stage.beat;
  undefine fill_stage.data;
  undefine fill_stage.slot;
end;

-- LOOKUP AND DELIVERY

ruleset k: slot_t do
  rule "hit"
    slots[k].state = READY & queue_count < QUEUE_DEPTH
  ==>
  begin
    cover "hit queue filled" queue_count = QUEUE_DEPTH - 1;
    queue[queue_count].slot := k;
    queue[queue_count].line := slots[k].line;
    queue[queue_count].flagged := false;
    queue_count := queue_count + 1;
    slots[k].lock := true;
    clear_slot(k);
  end;
end;

rule "deliver"
  queue_count > 0
==>
begin
  alias d: queue[0]; k: queue[0].slot do
    if !slots[k].lock then
      error "delivery from a slot that is not locked";
    end;
    cover "delivery flagged by an invalidation" d.flagged;
    if !d.flagged then
      for b: beat_t do
        if slots[k].data[b].line != d.line then
          error "delivered the data of another line";
        end;
        if slots[k].data[b].stale then
          error "delivered invalidated data without fill_error";
        end;
      end;
    end;
    slots[k].lock := false;
    if slots[k].state = FREE then
      undefine slots[k].data;
    end;
  end;
  pop_queue();
end;

-- CORE RESET

-- One reset a run is enough: after the sweep every state of the first run can
-- be reached again. It also keeps the idle property below from being met by
-- resetting.
rule "core_reset"
  reset_budget = 1
==>
begin
  reset_engine();
  for x: id_t do
    if l2[x].valid then
      discarded[x] := l2[x];
      undefine l2[x];
      l2[x].valid := false;
    end;
  end;
  l2_open_discarded := l2_open;
  sweeping := true;
  reset_budget := 0;
end;

-- The L2 must have sent or dropped every discarded fill before the sweep ends.
rule "sweep_done"
  sweeping & !wire.valid & !fill_stage.valid & !(exists x: id_t do discarded[x].valid end)
==>
begin
  sweeping := false;
end;

-- OWNERSHIP AND DATA

invariant "ready slot holds its own line"
  forall k: slot_t do
    slots[k].state = READY ->
      forall b: beat_t do
        !isundefined(slots[k].data[b].line)
        & slots[k].data[b].line = slots[k].line & !slots[k].data[b].stale
      end
  end;

invariant "requested slot owns its ID"
  forall k: slot_t do
    slots[k].state = REQUESTED -> (ids[slots[k].id].busy & ids[slots[k].id].slot = k)
  end;

invariant "one slot a line"
  forall j: slot_t do forall k: slot_t do
    (j != k & slots[j].state != FREE & slots[k].state != FREE) -> slots[j].line != slots[k].line
  end end;

invariant "one slot an ID"
  forall j: slot_t do forall k: slot_t do
    (j != k & slots[j].state = REQUESTED & slots[k].state = REQUESTED) -> slots[j].id != slots[k].id
  end end;

invariant "L2 holds only outstanding IDs"
  forall x: id_t do
    l2[x].valid -> (ids[x].busy & !discarded[x].valid)
  end;

invariant "locks match queued deliveries"
  forall k: slot_t do
    slots[k].lock = (exists i: queue_index_t do i < queue_count & queue[i].slot = k end)
  end;

-- DEADLOCK

liveness "returns to idle without a reset"
  reset_budget = 0 & !sweeping & queue_count = 0 & !request.valid & !wire.valid & !fill_stage.valid
  & (forall x: id_t do !ids[x].busy & !l2[x].valid end);
