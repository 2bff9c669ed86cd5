-- SIZES

const
  STREAM_COUNT: 1;
  SLOT_COUNT: 2;
  ID_COUNT: 2;
  LINE_COUNT: 3;
  RANGE: 2;                            -- a stream holds base to base+RANGE-1
  QUEUE_DEPTH: 2;                      -- hit-queue entries, also the credits
  SKID_DEPTH: 2;
  MISS_AGE: 3;                         -- LK2 in v+3 or later, lookup presented in v+1 or later
  WINDOW: 4;                           -- beat 1 leaving in v+4 or later
  CANDIDATE_BUDGET: 4;                 -- candidates a run
  INVALIDATION_BUDGET: 2;              -- invalidations a run

  NO_LINE: LINE_COUNT;
  NO_ID: ID_COUNT;
  NO_STREAM: STREAM_COUNT;

type
  stream_t: 0..STREAM_COUNT-1;
  stream_in_t: 0..STREAM_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  id_t: 0..ID_COUNT-1;
  id_in_t: 0..ID_COUNT;
  line_t: 0..LINE_COUNT-1;
  line_in_t: 0..LINE_COUNT;
  offset_t: 0..RANGE-1;
  beat_t: 0..1;
  lane_t: 0..1;
  age_t: 0..WINDOW;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  credit_t: 0..QUEUE_DEPTH;

  slot_state_t: enum { FREE, PENDING, REQUESTED, READY };

  datum_t: record
    line: line_t;
    stale: boolean;                    -- read before an invalidation of its line
  end;

  slot_r: record
    state: slot_state_t;
    lock: boolean;
    offset: offset_t;
    id: id_t;
    data: array [beat_t] of datum_t;   -- line store entry 8s+k
  end;

  stream_r: record
    base: line_t;
    slot: array [slot_t] of slot_r;
  end;

  id_r: record
    busy: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  slot_ref_r: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  request_r: record
    valid: boolean;
    id: id_t;
    line: line_t;
    stream: stream_t;
  end;

  l2_entry_r: record
    valid: boolean;
    data: datum_t;
    beat0_sent: boolean;
  end;

  beat_r: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    data: datum_t;
  end;

  write_r: record                      -- F2
    valid: boolean;
    id: id_t;
    beat: beat_t;
    data: datum_t;
    stream: stream_t;
    slot: slot_t;
    beat0_held: boolean;               -- slot held the ID in the beat-0 write
  end;

  grant_r: record                      -- LK3 and hit queue
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    line: line_t;
    flagged: boolean;                  -- fill_error on beat 1
  end;

  flight_r: record                     -- D1 to D3
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    line: line_t;
    flagged: boolean;
    wrong: boolean;                    -- a beat read holds another line
    stale: boolean;                    -- a beat read predates an invalidation
  end;

-- STATE

var
  odd: boolean;                        -- phase of the current cycle
  streams: array [stream_t] of stream_r;
  ids: array [id_t] of id_r;
  t6: slot_ref_r;                      -- allocated by T5 in the last cycle
  chosen: slot_ref_r;                  -- pending slot chosen in the last cycle
  request: request_r;                  -- T7, l2_req registers
  l2: array [id_t] of l2_entry_r;
  l2_open: boolean;                    -- beat 0 sent, beat 1 is the next transfer
  l2_open_id: id_t;
  fill_ready: boolean;                 -- l2_fill_ready register
  fill_ready_last: boolean;            -- the L2 may send one beat after ready falls
  skid: array [skid_index_t] of beat_r;  -- F0
  skid_count: skid_count_t;
  f1: beat_r;
  f2: write_r;
  lk3: array [lane_t] of grant_r;
  queue: array [queue_index_t] of grant_r;
  queue_count: queue_count_t;
  d1: flight_r;
  d2: flight_r;
  d3: flight_r;                        -- beat 1 in the fill port register
  age: array [line_t] of age_t;        -- cycles since the line was last invalidated
  credits: credit_t;                   -- free hit-queue entries
  candidates_left: 0..CANDIDATE_BUDGET;
  invalidations_left: 0..INVALIDATION_BUDGET;
  inputs_chosen: boolean;
  lane_in: array [lane_t] of line_in_t;
  candidate_in: line_in_t;

  -- Functions of the state above, kept for the rule guards
  ready_line: array [line_t] of boolean;
  held_line: array [line_t] of boolean;
  present_line: array [line_t] of boolean;
  pending_stream: array [stream_t] of boolean;

  draining: boolean;                   -- no new work, the L2 answers at once
  stalled: 0..1;                       -- cycles in a drain without progress

-- HELPERS

function in_range(base: line_t; line: line_t): boolean;
begin
  return line >= base & line < base + RANGE;
end;

function line_of(s: stream_t; k: slot_t): line_t;
begin
  return streams[s].base + streams[s].slot[k].offset;
end;

function holds(s: stream_t; k: slot_t; line: line_t): boolean;
begin
  return streams[s].slot[k].state != FREE & line_of(s, k) = line;
end;

function held(line: line_t): boolean;
begin
  return exists s: stream_t do exists k: slot_t do holds(s, k, line) end end;
end;

function ready_holds(line: line_t): boolean;
begin
  return exists s: stream_t do exists k: slot_t do
    streams[s].slot[k].state = READY & line_of(s, k) = line
  end end;
end;

function datum_is(d: datum_t; line: line_t): boolean;
begin
  if isundefined(d.line) then
    return false;
  end;
  return d.line = line;
end;

function present(line: line_t): boolean;
begin
  if held(line) then return true; end;
  for s: stream_t do
    for k: slot_t do
      for b: beat_t do
        if datum_is(streams[s].slot[k].data[b], line) then return true; end;
      end;
    end;
  end;
  for x: id_t do
    if l2[x].valid then
      if l2[x].data.line = line then return true; end;
    end;
  end;
  if request.valid then
    if request.line = line then return true; end;
  end;
  for i: skid_index_t do
    if skid[i].valid then
      if skid[i].data.line = line then return true; end;
    end;
  end;
  if f1.valid then
    if f1.data.line = line then return true; end;
  end;
  if f2.valid then
    if f2.data.line = line then return true; end;
  end;
  for i: lane_t do
    if lk3[i].valid then
      if lk3[i].line = line then return true; end;
    end;
  end;
  for i: queue_index_t do
    if queue[i].valid then
      if queue[i].line = line then return true; end;
    end;
  end;
  if d1.valid then if d1.line = line then return true; end; end;
  if d2.valid then if d2.line = line then return true; end; end;
  if d3.valid then if d3.line = line then return true; end; end;
  return false;
end;

-- A lookup reaches a stream when its line lies in the block of RANGE lines
-- that holds the base or in the next one, as the RTL compares the upper bits
-- of the line with the base's and with those plus one.
function reaches(base: line_t; line: line_in_t): boolean;
begin
  if line = NO_LINE then
    return false;
  end;
  return line / RANGE = base / RANGE | line / RANGE = base / RANGE + 1;
end;

function eligible(stream: stream_r; reached: boolean): boolean;
begin
  return !reached & !(exists k: slot_t do stream.slot[k].lock end);
end;

function stale_datum(d: datum_t; line: line_t): boolean;
begin
  if isundefined(d.line) then
    return false;
  end;
  return d.line = line & d.stale;
end;

function stale_left(line: line_t): boolean;
begin
  for s: stream_t do
    for k: slot_t do
      for b: beat_t do
        if stale_datum(streams[s].slot[k].data[b], line) then return true; end;
      end;
    end;
  end;
  for x: id_t do
    if l2[x].valid then
      if stale_datum(l2[x].data, line) then return true; end;
    end;
  end;
  for i: skid_index_t do
    if skid[i].valid then
      if stale_datum(skid[i].data, line) then return true; end;
    end;
  end;
  if f1.valid then
    if stale_datum(f1.data, line) then return true; end;
  end;
  if f2.valid then
    if stale_datum(f2.data, line) then return true; end;
  end;
  if d1.valid then if d1.line = line & d1.stale then return true; end; end;
  if d2.valid then if d2.line = line & d2.stale then return true; end; end;
  if d3.valid then if d3.line = line & d3.stale then return true; end; end;
  return false;
end;

procedure clear_slot(s: stream_t; k: slot_t);
begin
  alias e: streams[s].slot[k] do
    e.state := FREE;
    undefine e.offset;
    undefine e.id;
    if !e.lock then
      undefine e.data;
    end;
  end;
end;

procedure mark_stale(var d: datum_t; line: line_t);
begin
  if datum_is(d, line) then
    d.stale := true;
  end;
end;

procedure flag(var g: grant_r; line: line_t);
begin
  if g.valid then
    if g.line = line then
      g.flagged := true;
    end;
  end;
end;

procedure flag_flight(var d: flight_r; line: line_t);
begin
  if d.valid then
    if d.line = line then
      d.flagged := true;
    end;
  end;
end;

procedure empty_flight(var d: flight_r);
begin
  undefine d;
  d.valid := false;
end;

procedure summarize();
begin
  for line: line_t do
    ready_line[line] := ready_holds(line);
    held_line[line] := held(line);
    present_line[line] := present(line);
  end;
  for s: stream_t do
    pending_stream[s] := exists k: slot_t do streams[s].slot[k].state = PENDING end;
  end;
end;

function idle(): boolean;
begin
  return !request.valid & skid_count = 0 & !f1.valid & !f2.valid & queue_count = 0
    & !d1.valid & !d2.valid & !d3.valid
    & (forall i: lane_t do !lk3[i].valid end)
    & (forall x: id_t do !ids[x].busy end);
end;

-- The L2 in a drain sends every beat it can, lowest ID first.
function drain_send(): id_in_t;
begin
  if !fill_ready then
    return NO_ID;
  end;
  if l2_open then
    return l2_open_id;
  end;
  for x: id_t do
    if l2[x].valid then
      if !l2[x].beat0_sent then
        return x;
      end;
    end;
  end;
  return NO_ID;
end;

-- ONE CLOCK CYCLE

-- Inputs are the lines in LK2 on both lanes (looked up two cycles earlier),
-- the line in I1 (on l2_inval one cycle earlier), the candidate in T5,
-- l2_req_ready, and the ID whose next beat the L2 puts on l2_fill. LK0, LK1
-- and I0 only register their inputs, so they are folded into the inputs. LK1
-- takes offsets from the base of the cycle before LK2, but a stream that T5
-- reallocates has no ready slot in the next cycle, so both give the same hits.
-- The RTL writes bases and slot lines an edge after T5 and forwards the
-- pending write to T4 and I1, so the model writes them at T5. LK1 then sees
-- the base of two cycles earlier, which differs only for a stream without a
-- ready slot.
procedure cycle(lane0: line_in_t; lane1: line_in_t; inval: line_in_t;
                candidate: line_in_t; req_ready: boolean; send: id_in_t;
                victim_choice: stream_t; pick_choice: stream_in_t);
var
  start: array [stream_t] of stream_r;
  start_ids: array [id_t] of id_r;
  start_request: request_r;
  start_f1: beat_r;
  start_f2: write_r;
  hit_valid: array [lane_t] of boolean;
  hit_stream: array [lane_t] of stream_t;
  hit_slot: array [lane_t] of slot_t;
  granted: array [lane_t] of grant_r;
  granted_stream: array [stream_t] of boolean;
  reached: array [stream_t] of boolean;
  freed: array [stream_t] of array [slot_t] of boolean;
  reallocated: array [stream_t] of boolean;
  t6_next: slot_ref_r;
  chosen_next: slot_ref_r;
  source: slot_ref_r;
  free_id: id_in_t;
  loaded: boolean;
  request_next: request_r;
  sent: beat_r;
  f1_taken: boolean;
  f2_next: write_r;
  ok: boolean;
  victim: stream_in_t;
  found: boolean;
  moved: boolean;
  lane1_refused: boolean;
begin
  -- STALE DATA
  -- The L2 wrote the line when it put it on l2_inval, so every copy taken
  -- before then is old.
  if inval != NO_LINE then
    for x: id_t do
      if l2[x].valid then mark_stale(l2[x].data, inval); end;
    end;
    for i: skid_index_t do
      if skid[i].valid then mark_stale(skid[i].data, inval); end;
    end;
    if f1.valid then mark_stale(f1.data, inval); end;
    if f2.valid then mark_stale(f2.data, inval); end;
    for s: stream_t do
      for k: slot_t do
        for b: beat_t do
          mark_stale(streams[s].slot[k].data[b], inval);
        end;
      end;
    end;
    if d1.valid then if d1.line = inval then d1.stale := true; end; end;
    if d2.valid then if d2.line = inval then d2.stale := true; end; end;
    if d3.valid then if d3.line = inval then d3.stale := true; end; end;
    age[inval] := 1;
  end;

  start := streams;
  start_ids := ids;
  start_request := request;
  start_f1 := f1;
  start_f2 := f2;
  for s: stream_t do
    granted_stream[s] := false;
    reached[s] := reaches(streams[s].base, lane0) | reaches(streams[s].base, lane1);
    reallocated[s] := false;
    for k: slot_t do
      freed[s][k] := false;
    end;
  end;

  moved := d1.valid | d2.valid | d3.valid;

  -- LK2
  lane1_refused := false;
  for i: lane_t do
    hit_valid[i] := false;
    undefine hit_stream[i];
    undefine hit_slot[i];
    undefine granted[i];
    granted[i].valid := false;
  end;
  for s: stream_t do
    for k: slot_t do
      if start[s].slot[k].state = READY then
        if lane0 != NO_LINE then
          if line_of(s, k) = lane0 & !hit_valid[0] then
            hit_valid[0] := true; hit_stream[0] := s; hit_slot[0] := k;
          end;
        end;
        if lane1 != NO_LINE then
          if line_of(s, k) = lane1 & !hit_valid[1] then
            hit_valid[1] := true; hit_stream[1] := s; hit_slot[1] := k;
          end;
        end;
      end;
    end;
  end;

  for i: lane_t do
    if hit_valid[i] then
      if i = 1 & hit_valid[0] & hit_stream[0] = hit_stream[1] & hit_slot[0] = hit_slot[1] then
        cover "both lanes hit one slot" granted[0].valid;
      elsif credits > 0 then
        credits := credits - 1;
        alias s: hit_stream[i]; k: hit_slot[i]; e: streams[hit_stream[i]].slot[hit_slot[i]] do
          for b: beat_t do
            if e.data[b].stale & age[line_of(s, k)] >= MISS_AGE then
              error "lookup hit on a line invalidated before it was presented";
            end;
          end;
          granted[i].valid := true;
          granted[i].stream := s;
          granted[i].slot := k;
          granted[i].line := line_of(s, k);
          granted[i].flagged := false;
          granted_stream[s] := true;
          e.lock := true;
          clear_slot(s, k);
        end;
      elsif i = 1 then
        lane1_refused := true;
      end;
    end;
  end;
  for s: stream_t do
    if granted_stream[s] & !reached[s] then
      error "grant on a stream that no lookup in LK2 reaches";
    end;
  end;

  -- With a credit for every slot no hit can be refused, and with one credit
  -- there are never two grants.
  cover "lane 1 refused, lane 0 took the last credit"
    lane1_refused | QUEUE_DEPTH >= STREAM_COUNT * SLOT_COUNT;
  cover "two grants in one cycle" (granted[0].valid & granted[1].valid) | QUEUE_DEPTH = 1;

  -- I1
  if inval != NO_LINE then
    for s: stream_t do
      for k: slot_t do
        if start[s].slot[k].state != FREE then
          if start[s].base + start[s].slot[k].offset = inval then
            freed[s][k] := true;
            cover "invalidation in the grant cycle" streams[s].slot[k].lock & !start[s].slot[k].lock;
            clear_slot(s, k);
          end;
        end;
      end;
    end;
    for i: lane_t do
      if granted[i].valid then
        if granted[i].line = inval then
          granted[i].flagged := true;
        end;
      end;
      cover "invalidation of a grant in LK3" lk3[i].valid & lk3[i].line = inval;
      flag(lk3[i], inval);
    end;
    for i: queue_index_t do
      cover "invalidation of a queued delivery" queue[i].valid & queue[i].line = inval;
      flag(queue[i], inval);
    end;
    cover "invalidation of a delivery past the hit queue"
      (d1.valid & d1.line = inval) | (d2.valid & d2.line = inval) | (d3.valid & d3.line = inval);
    flag_flight(d1, inval);
    flag_flight(d2, inval);
    flag_flight(d3, inval);
  end;

  -- T5
  undefine t6_next;
  t6_next.valid := false;
  if candidate != NO_LINE then
    found := false;
    if !(exists s: stream_t do exists k: slot_t do
           start[s].slot[k].state != FREE & start[s].base + start[s].slot[k].offset = candidate
         end end) then
      for s: stream_t do
        if !found & in_range(start[s].base, candidate) then
          for k: slot_t do
            if !found & start[s].slot[k].state = FREE & !start[s].slot[k].lock then
              found := true;
              cover "slot allocated while a delivery from its stream waits"
                exists j: slot_t do start[s].slot[j].lock end;
              streams[s].slot[k].state := PENDING;
              streams[s].slot[k].offset := candidate - start[s].base;
              t6_next.valid := true;
              t6_next.stream := s;
              t6_next.slot := k;
            end;
          end;
        end;
      end;
      if !found & !(exists s: stream_t do in_range(start[s].base, candidate) end) then
        -- The victim is the lowest priority counter among streams with no lock
        -- and no lookup in LK2 within reach. Counters are not modelled, so any
        -- such stream may be chosen.
        victim := NO_STREAM;
        if eligible(start[victim_choice], reached[victim_choice]) then
          victim := victim_choice;
        else
          for s: stream_t do
            if victim = NO_STREAM & eligible(start[s], reached[s]) then
              victim := s;
            end;
          end;
        end;
        if victim = NO_STREAM then
          cover "victim refused, delivery waiting"
            exists s: stream_t do exists j: slot_t do start[s].slot[j].lock end end;
          cover "victim refused, grant in the same cycle"
            exists s: stream_t do granted_stream[s] & !(exists j: slot_t do start[s].slot[j].lock end) end;
        else
          cover "reallocation with a request outstanding"
            exists j: slot_t do start[victim].slot[j].state = REQUESTED end;
          cover "reallocation with a ready slot"
            exists j: slot_t do start[victim].slot[j].state = READY end;
          reallocated[victim] := true;
          streams[victim].base := candidate;
          for k: slot_t do
            clear_slot(victim, k);
          end;
          streams[victim].slot[0].state := PENDING;
          streams[victim].slot[0].offset := 0;
          t6_next.valid := true;
          t6_next.stream := victim;
          t6_next.slot := 0;
        end;
      end;
    end;
  end;

  -- T6
  -- A candidate from T5 loads first. A pending slot chosen in the last cycle
  -- yields to it and is chosen again.
  undefine source;
  source.valid := false;
  if t6.valid then
    source := t6;
  elsif chosen.valid then
    source := chosen;
  end;
  free_id := NO_ID;
  for x: id_t do
    if free_id = NO_ID & !start_ids[x].busy then
      free_id := x;
    end;
  end;
  loaded := false;
  undefine request_next;
  request_next.valid := false;
  -- An invalidation or reallocation of the slot in the load cycle cancels
  -- the load, so that a pending request of an invalidated line is never sent.
  if source.valid & free_id != NO_ID & (!start_request.valid | req_ready) then
    alias s: source.stream; k: source.slot; x: free_id do
      if start[s].slot[k].state = PENDING then
        if freed[s][k] | reallocated[s] then
          cover "issue cancelled by the loss of its slot" true;
        else
          loaded := true;
          moved := true;
          ids[x].busy := true;
          ids[x].stream := s;
          ids[x].slot := k;
          request_next.valid := true;
          request_next.id := x;
          request_next.line := start[s].base + start[s].slot[k].offset;
          request_next.stream := s;
          streams[s].slot[k].state := REQUESTED;
          streams[s].slot[k].id := x;
        end;
      end;
    end;
  end;

  -- Pending slots are chosen by priority counter, ties to the lowest slot.
  undefine chosen_next;
  chosen_next.valid := false;
  if pick_choice != NO_STREAM then
    for k: slot_t do
      if !chosen_next.valid & start[pick_choice].slot[k].state = PENDING then
        chosen_next.valid := true;
        chosen_next.stream := pick_choice;
        chosen_next.slot := k;
      end;
    end;
  end;

  -- L2 REQUEST
  if start_request.valid & req_ready then
    moved := true;
    alias x: start_request.id do
      if l2[x].valid then
        error "L2 took a second request with one ID";
      end;
      l2[x].valid := true;
      l2[x].data.line := start_request.line;
      l2[x].data.stale := false;
      l2[x].beat0_sent := false;
    end;
  end;
  if loaded then
    request := request_next;
  elsif start_request.valid & req_ready then
    undefine request;
    request.valid := false;
  end;

  -- L2 FILL
  undefine sent;
  sent.valid := false;
  if send != NO_ID then
    sent.valid := true;
    moved := true;
    sent.id := send;
    sent.data := l2[send].data;
    if l2_open then
      sent.beat := 1;
      undefine l2[send];
      l2[send].valid := false;
      l2_open := false;
      undefine l2_open_id;
    else
      sent.beat := 0;
      l2[send].beat0_sent := true;
      l2_open := true;
      l2_open_id := send;
    end;
  end;

  -- F2
  f1_taken := false;
  f2_next := start_f2;
  if start_f2.valid then
    alias x: start_f2.id; s: start_f2.stream; k: start_f2.slot do
      if start_f2.beat = 0 then
        if start_f1.valid & (start_f1.id != x | start_f1.beat != 1) then
          error "beats of two fills interleaved";
        end;
        if odd & start_f1.valid then
          ok := start[s].slot[k].state = REQUESTED & start[s].slot[k].id = x;
          if ok & !freed[s][k] & !reallocated[s] then
            streams[s].slot[k].data[0] := start_f2.data;
          end;
          cover "slot lost in the beat-0 write" ok & (freed[s][k] | reallocated[s]);
          f1_taken := true;
          f2_next.beat := 1;
          f2_next.data := start_f1.data;
          f2_next.beat0_held := ok;
        end;
      else
        if odd then
          error "beat 1 written in an odd cycle";
        end;
        ok := start_f2.beat0_held & start[s].slot[k].state = REQUESTED & start[s].slot[k].id = x;
        cover "beat-1 write loses to a reallocation" ok & reallocated[s];
        cover "beat-1 write loses to an invalidation" ok & freed[s][k];
        cover "stale fill dropped" !ok;
        if ok & !freed[s][k] & !reallocated[s] then
          streams[s].slot[k].data[1] := start_f2.data;
          streams[s].slot[k].state := READY;
          undefine streams[s].slot[k].id;
          cover "slot ready while a delivery from its stream waits"
            exists j: slot_t do start[s].slot[j].lock end;
        end;
        undefine ids[x];
        ids[x].busy := false;
        moved := true;
        undefine f2_next;
        f2_next.valid := false;
      end;
    end;
  end;

  -- F1
  if start_f1.valid & !f1_taken & !f2_next.valid then
    if start_f1.beat = 1 then
      error "beat 1 before beat 0";
    end;
    if !start_ids[start_f1.id].busy then
      error "fill for an ID that is not outstanding";
    end;
    f2_next.valid := true;
    f2_next.id := start_f1.id;
    f2_next.beat := 0;
    f2_next.data := start_f1.data;
    f2_next.stream := start_ids[start_f1.id].stream;
    f2_next.slot := start_ids[start_f1.id].slot;
    undefine f2_next.beat0_held;
    f1_taken := true;
  end;
  f2 := f2_next;

  -- F0
  if !start_f1.valid | f1_taken then
    if skid_count > 0 then
      moved := true;
      f1 := skid[0];
      for i: skid_index_t do
        if i < SKID_DEPTH - 1 then
          skid[i] := skid[i + 1];
        end;
      end;
      undefine skid[SKID_DEPTH - 1];
      skid[SKID_DEPTH - 1].valid := false;
      skid_count := skid_count - 1;
    else
      undefine f1;
      f1.valid := false;
    end;
  end;
  if sent.valid then
    -- With two IDs the L2 has no beat left to send when ready falls.
    cover "beat taken after l2_fill_ready fell" !fill_ready | ID_COUNT < 3;
    cover "beat taken into the last skid entry" skid_count = SKID_DEPTH - 1;
    if skid_count = SKID_DEPTH then
      error "skid buffer overflow";
    end;
    skid[skid_count] := sent;
    skid_count := skid_count + 1;
  end;
  fill_ready_last := fill_ready;
  fill_ready := skid_count < SKID_DEPTH;

  -- DELIVERY
  -- Beat 1 leaves in the next cycle, and no invalidation can flag it after
  -- this one, so it is checked here.
  if d3.valid then
    cover "flagged delivery left" d3.flagged;
    if !d3.flagged & d3.wrong then
      error "delivered the data of another line";
    end;
    if !d3.flagged & d3.stale & age[d3.line] + 1 >= WINDOW then
      error "invalidated line delivered after the window without fill_error";
    end;
  end;
  d3 := d2;
  if d1.valid then
    alias e: streams[d1.stream].slot[d1.slot] do
      if !e.lock then
        error "beat 1 read from a slot that is not locked";
      end;
      d1.wrong := d1.wrong | e.data[1].line != d1.line;
      d1.stale := d1.stale | e.data[1].stale;
      e.lock := false;
      if e.state = FREE then
        undefine e.data;
      end;
    end;
    credits := credits + 1;
    undefine d1.stream;
    undefine d1.slot;
  end;
  d2 := d1;
  empty_flight(d1);
  if !odd & queue_count > 0 then
    moved := true;
    alias g: queue[0]; e: streams[queue[0].stream].slot[queue[0].slot] do
      if !e.lock then
        error "beat 0 read from a slot that is not locked";
      end;
      d1.valid := true;
      d1.stream := g.stream;
      d1.slot := g.slot;
      d1.line := g.line;
      d1.flagged := g.flagged;
      d1.wrong := e.data[0].line != g.line;
      d1.stale := e.data[0].stale;
    end;
    for i: queue_index_t do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue[QUEUE_DEPTH - 1].valid := false;
    queue_count := queue_count - 1;
  end;
  for i: lane_t do
    if lk3[i].valid then
      moved := true;
      if queue_count = QUEUE_DEPTH then
        error "hit queue overflow";
      end;
      queue[queue_count] := lk3[i];
      queue_count := queue_count + 1;
    end;
  end;
  lk3 := granted;

  t6 := t6_next;
  chosen := chosen_next;
  -- An age matters only while an old copy of the line is left.
  for line: line_t do
    if age[line] < WINDOW then
      age[line] := age[line] + 1;
    end;
    if !stale_left(line) then
      age[line] := WINDOW;
    end;
  end;
  odd := !odd;

  if f1_taken then
    moved := true;
  end;
  if draining then
    if moved | idle() then
      stalled := 0;
    elsif stalled = 1 then
      error "engine stalled with work in flight";
    else
      stalled := 1;
    end;
  end;
end;

-- START

startstate "reset"
begin
  odd := false;
  for s: stream_t do
    streams[s].base := 0;
    for k: slot_t do
      streams[s].slot[k].lock := false;
      clear_slot(s, k);
    end;
  end;
  for x: id_t do
    undefine ids[x];
    ids[x].busy := false;
    undefine l2[x];
    l2[x].valid := false;
  end;
  undefine t6;
  t6.valid := false;
  undefine chosen;
  chosen.valid := false;
  undefine request;
  request.valid := false;
  l2_open := false;
  undefine l2_open_id;
  fill_ready := true;
  fill_ready_last := true;
  for i: skid_index_t do
    undefine skid[i];
    skid[i].valid := false;
  end;
  skid_count := 0;
  undefine f1;
  f1.valid := false;
  undefine f2;
  f2.valid := false;
  for i: lane_t do
    undefine lk3[i];
    lk3[i].valid := false;
  end;
  for i: queue_index_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  queue_count := 0;
  empty_flight(d1);
  empty_flight(d2);
  empty_flight(d3);
  for line: line_t do
    age[line] := WINDOW;
  end;
  credits := QUEUE_DEPTH;
  candidates_left := CANDIDATE_BUDGET;
  invalidations_left := INVALIDATION_BUDGET;
  inputs_chosen := false;
  undefine lane_in;
  undefine candidate_in;
  draining := false;
  undefine stalled;
  summarize();
end;

-- CLOCK

-- Each cycle takes two steps, the lookups and candidate first and the rest
-- second, so that the checker does not try every input combination in one
-- rule. Inputs that cannot change the state are left out: a lookup of a line
-- that no slot holds ready, a candidate that a slot already holds, an
-- invalidation of a line held nowhere. Lane 1 alone behaves as lane 0 alone.
-- A lookup that is not ready can still keep a stream from being the victim,
-- but the dropped candidate then leaves the state as no candidate does.
ruleset lane0: line_in_t; lane1: line_in_t; candidate: line_in_t do
  rule "inputs"
    !inputs_chosen
    & (draining -> (lane0 = NO_LINE & candidate = NO_LINE))
    & (lane0 = NO_LINE -> lane1 = NO_LINE)
    & (lane0 != NO_LINE -> ready_line[lane0])
    & (lane1 != NO_LINE -> ready_line[lane1])
    & (candidate != NO_LINE -> (candidates_left > 0 & !held_line[candidate]))
  ==>
  begin
    inputs_chosen := true;
    lane_in[0] := lane0;
    lane_in[1] := lane1;
    candidate_in := candidate;
  end;
end;

ruleset inval: line_in_t; req_ready: boolean; send: id_in_t; victim: stream_t; pick: stream_in_t do
  rule "clock"
    inputs_chosen
    & (draining -> (inval = NO_LINE & req_ready = request.valid & send = drain_send() & victim = 0))
    & (req_ready -> request.valid)
    & (pick != NO_STREAM -> pending_stream[pick])
    & (pick = NO_STREAM -> !(exists s: stream_t do pending_stream[s] end))
    & (inval != NO_LINE -> (invalidations_left > 0 & present_line[inval]))
    & (send != NO_ID ->
        ((fill_ready | fill_ready_last) & l2[send].valid
         & (l2_open -> l2_open_id = send) & (!l2_open -> !l2[send].beat0_sent)))
  ==>
  begin
    if candidate_in != NO_LINE then
      candidates_left := candidates_left - 1;
    end;
    if inval != NO_LINE then
      invalidations_left := invalidations_left - 1;
    end;
    cycle(lane_in[0], lane_in[1], inval, candidate_in, req_ready, send, victim, pick);
    inputs_chosen := false;
    undefine lane_in;
    undefine candidate_in;
    summarize();
  end;
end;

-- OWNERSHIP AND DATA

invariant "ready slot holds its own line"
  forall s: stream_t do forall k: slot_t do
    streams[s].slot[k].state = READY ->
      forall b: beat_t do
        !isundefined(streams[s].slot[k].data[b].line)
        & streams[s].slot[k].data[b].line = line_of(s, k) & !streams[s].slot[k].data[b].stale
      end
  end end;

invariant "requested slot owns its ID"
  forall s: stream_t do forall k: slot_t do
    streams[s].slot[k].state = REQUESTED ->
      (ids[streams[s].slot[k].id].busy
       & ids[streams[s].slot[k].id].stream = s & ids[streams[s].slot[k].id].slot = k)
  end end;

invariant "one slot a line"
  forall s: stream_t do forall k: slot_t do forall t: stream_t do forall j: slot_t do
    ((s != t | k != j) & streams[s].slot[k].state != FREE & streams[t].slot[j].state != FREE)
      -> line_of(s, k) != line_of(t, j)
  end end end end;

invariant "L2 holds only outstanding IDs"
  forall x: id_t do
    l2[x].valid -> ids[x].busy
  end;

invariant "a locked slot is free"
  forall s: stream_t do forall k: slot_t do
    streams[s].slot[k].lock -> streams[s].slot[k].state = FREE
  end end;

-- RESOURCES

function same_slot(g: grant_r; s: stream_t; k: slot_t): boolean;
begin
  if !g.valid then
    return false;
  end;
  return g.stream = s & g.slot = k;
end;

-- Deliveries that hold a slot lock and a credit: LK3, hit queue and D1
function deliveries_of(s: stream_t; k: slot_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for i: lane_t do
    if same_slot(lk3[i], s, k) then count := count + 1; end;
  end;
  for i: queue_index_t do
    if same_slot(queue[i], s, k) then count := count + 1; end;
  end;
  if d1.valid then
    if d1.stream = s & d1.slot = k then count := count + 1; end;
  end;
  return count;
end;

function deliveries_before_beat1(): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for s: stream_t do
    for k: slot_t do
      count := count + deliveries_of(s, k);
    end;
  end;
  return count;
end;

invariant "credits match the deliveries in flight"
  credits + deliveries_before_beat1() = QUEUE_DEPTH;

invariant "a lock stands for exactly one delivery"
  forall s: stream_t do forall k: slot_t do
    streams[s].slot[k].lock ? deliveries_of(s, k) = 1 : deliveries_of(s, k) = 0
  end end;

invariant "a busy ID is in flight"
  forall x: id_t do
    ids[x].busy =
      ((request.valid & request.id = x)
       | l2[x].valid
       | (exists i: skid_index_t do skid[i].valid & skid[i].id = x & skid[i].beat = 1 end)
       | (f1.valid & f1.id = x & f1.beat = 1)
       | (f2.valid & f2.id = x))
  end;

-- DEADLOCK

-- From any state the work in flight must finish once lookups, candidates and
-- invalidations stop and the L2 answers at once. The drain is deterministic,
-- so two cycles without progress mean it never ends.
rule "drain"
  !draining & !inputs_chosen
==>
begin
  draining := true;
  stalled := 0;
end;
