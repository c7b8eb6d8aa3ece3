-- SIZES
const
  STAGES: 3;
  HANDLES: 1;
  WAYS: 1;
  LOCK_ENTRIES: 2;
  MISS_ENTRIES: 1;
  MERGE_SLOTS: 2;
  RESPONSE_BEATS: 8;
  COLUMN_CREDITS: 2;
  PENDING_DEPTH: 2;
  DRAIN_CYCLES: 48;

  -- Contexts carry a version number that every WRITE_UNLOCK steps. One value checks no data.
  VALUES: 2;

  -- Deliberate faults for the failing runs, 0 in the real run.
  FAULT: 0;

type
  stage_t: scalarset(STAGES);
  handle_t: scalarset(HANDLES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(MISS_ENTRIES);
  value_t: 0..VALUES-1;
  beat_t: 0..3;
  room_t: 0..RESPONSE_BEATS;
  booked_t: 0..2*RESPONSE_BEATS;
  position_t: 0..LOCK_ENTRIES-1;

  op_t: enum { READ_LOCK, READ, WRITE_UNLOCK, UNLOCK, EVICT_UNLOCK };
  kind_t: enum { ITEM_REQUEST, ITEM_REPLAY, ITEM_WAITER, ITEM_FILL };
  compare_t: enum { LOCK_NONE, LOCK_GRANT, LOCK_PARK, LOCK_FULL, LOCK_DUPLICATE };
  transfer_t: enum { SEND_NONE, SEND_BEAT, SEND_REPLAY };
  fill_input_t: enum { FILL_NONE, FILL_OKAY, FILL_SLVERR };

  item_t: record
    kind: kind_t;
    op: op_t;
    stage: stage_t;
    handle: handle_t;
    beat: beat_t;
    value: value_t;
    failed: boolean;
    entry: entry_t;
  end;

  tag_word_t: record
    valid: boolean;
    tag: handle_t;
  end;

  tag_write_t: record
    valid: boolean;
    way: way_t;
    word: tag_word_t;
  end;

  lock_entry_t: record
    valid: boolean;
    position: position_t;
    placed: boolean;
    way: way_t;
    returned: boolean;
  end;

  waiter_t: record
    stage: stage_t;
    handle: handle_t;
  end;

  bank_entry_state_t: enum { ENTRY_FREE, ENTRY_FILLING, ENTRY_FILLED };
  bank_entry_t: record
    state: bank_entry_state_t;
    way: way_t;
    merges: 0..MERGE_SLOTS;
  end;

  slot_t: record
    valid: boolean;
    write: boolean;
    from_fill: boolean;
    way: way_t;
    expect: value_t;
  end;

  merged_t: record
    stage: stage_t;
    lock: boolean;
  end;

  queue_state_t: enum { QUEUE_FREE, QUEUE_FETCH, QUEUE_REPLAY };
  queue_entry_t: record
    state: queue_state_t;
    handle: handle_t;
    sent: 0..4;
    failed: boolean;
    count: 0..MERGE_SLOTS;
    merged: array [0..MERGE_SLOTS-1] of merged_t;
    filled: boolean;
  end;

  order_t: record
    count: 0..STAGES;
    stage: array [0..STAGES-1] of stage_t;
  end;

  sram_t: array [beat_t] of array [way_t] of value_t;
  tag_view_t: array [way_t] of tag_word_t;
  buffer_t: array [beat_t] of value_t;

var
  -- INPUT QUEUE HEAD AND S1
  head_valid: boolean;
  head: item_t;
  s1_valid: boolean;
  s1: item_t;
  s1_compare: compare_t;
  s1_reserved: 0..4;
  s1_tags: array [way_t] of tag_word_t;

  -- TAGS AND LINE STATE
  tags: array [way_t] of tag_word_t;
  bypass: array [0..1] of tag_write_t;
  dirty: array [way_t] of boolean;
  filling: array [way_t] of boolean;
  pin: array [way_t] of boolean;

  -- LOCK TABLE AND GRANTED WAITERS
  lock: array [stage_t] of array [handle_t] of lock_entry_t;
  lock_count: 0..LOCK_ENTRIES;
  pending: array [0..PENDING_DEPTH-1] of waiter_t;
  pending_count: 0..PENDING_DEPTH;

  -- MISS ENTRIES, CREDITS AND BUFFERS
  bank_entry: array [entry_t] of bank_entry_t;
  writeback_credit: boolean;
  fill_beats: 0..4;
  fill_entry: entry_t;
  fill_failed: boolean;
  fill_buffer: buffer_t;
  write_buffer: buffer_t;

  -- DATA SRAMS AND SLOTS STARTED ONE TO THREE CYCLES AGO
  sram: sram_t;
  slot: array [1..3] of slot_t;

  -- RESPONSE BUFFER
  beats: room_t;
  reserved: booked_t;
  credits: 0..COLUMN_CREDITS;

  -- COLUMN AND MISS QUEUE
  keep: boolean;
  keep_stage: stage_t;
  keep_handle: handle_t;
  keep_beat: beat_t;
  keep_value: value_t;
  queue: array [entry_t] of queue_entry_t;

  -- CHECKER STATE
  holding: array [stage_t] of array [handle_t] of boolean;
  waiting: array [stage_t] of array [handle_t] of boolean;
  reading: array [stage_t] of array [handle_t] of boolean;
  releasing: array [stage_t] of array [handle_t] of boolean;
  written: array [handle_t] of value_t;
  order: array [handle_t] of order_t;
  accesses: array [beat_t] of 0..2;

-- CHECKER

procedure remove_order(s: stage_t; h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to STAGES-1 do
    if i < order[h].count then
      if found then
        order[h].stage[i-1] := order[h].stage[i];
      elsif order[h].stage[i] = s then
        found := true;
      end;
    end;
  end;
  assert found "answer to a READ_LOCK that never reached the bank";
  order[h].count := order[h].count - 1;
  undefine order[h].stage[order[h].count];
end;

-- Every answer is booked here, in the cycle its status is decided.
procedure answer(s: stage_t; h: handle_t; locking: boolean; granted: boolean);
begin
  if locking then
    assert waiting[s][h] "answer to no READ_LOCK";
    if granted then
      assert order[h].count > 0 & order[h].stage[0] = s "READ_LOCK granted out of arrival order";
      assert forall t: stage_t do !holding[t][h] end "two holders of one handle";
      holding[s][h] := true;
    end;
    waiting[s][h] := false;
    remove_order(s, h);
  else
    assert reading[s][h] "answer to no READ";
    reading[s][h] := false;
  end;
end;

-- SRAM ACCESSES

procedure access(b: beat_t; x: slot_t; data0: sram_t; fill0: buffer_t; write0: buffer_t);
begin
  accesses[b] := accesses[b] + 1;
  assert accesses[b] = 1 "two accesses to one data SRAM in one cycle";
  if x.write then
    if x.from_fill then
      sram[b][x.way] := fill0[b];
      undefine fill_buffer[b];
    else
      sram[b][x.way] := write0[b];
      undefine write_buffer[b];
    end;
  else
    assert data0[b][x.way] = x.expect "read beat is stale or torn";
    assert beats < RESPONSE_BEATS "response buffer overflow";
    assert reserved > 0 "response beat without reserved room";
    beats := beats + 1;
    reserved := reserved - 1;
  end;
end;

-- LOCK TABLE

function lock_entries(h: handle_t): 0..LOCK_ENTRIES;
var
  n: 0..LOCK_ENTRIES;
begin
  n := 0;
  for s: stage_t do
    if lock[s][h].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function holder(s: stage_t; h: handle_t): boolean;
begin
  return lock[s][h].valid & lock[s][h].position = 0;
end;

procedure release(h: handle_t);
var
  found: boolean;
begin
  found := false;
  for s: stage_t do
    if holder(s, h) then
      found := true;
      if lock[s][h].placed then
        pin[lock[s][h].way] := false;
      end;
      lock[s][h].valid := false;
      undefine lock[s][h].position;
      undefine lock[s][h].placed;
      undefine lock[s][h].way;
      undefine lock[s][h].returned;
      lock_count := lock_count - 1;
    end;
  end;
  assert found "release of a handle with no holder";

  for s: stage_t do
    if lock[s][h].valid then
      lock[s][h].position := lock[s][h].position - 1;
      if lock[s][h].position = 0 then
        assert pending_count < PENDING_DEPTH "granted waiters overflow";
        pending[pending_count].stage := s;
        pending[pending_count].handle := h;
        pending_count := pending_count + 1;
      end;
    end;
  end;
end;

procedure place(s: stage_t; h: handle_t; w: way_t);
begin
  lock[s][h].placed := true;
  lock[s][h].way := w;
  pin[w] := true;
end;

-- S1: TAG COMPARE, REFUSALS, SLOT START

function eligible(w: way_t): boolean;
begin
  return !pin[w] & !filling[w];
end;

function victim_ok(w: way_t): boolean;
begin
  if eligible(w) then
    return !tags[w].valid | !exists x: way_t do eligible(x) & !tags[x].valid end;
  else
    return !exists x: way_t do eligible(x) end;
  end;
end;

procedure tag_write(w: way_t; valid: boolean; h: handle_t);
begin
  bypass[0].valid := true;
  bypass[0].way := w;
  bypass[0].word.valid := valid;
  if valid then
    bypass[0].word.tag := h;
  else
    undefine bypass[0].word.tag;
  end;
end;

procedure start_read(w: way_t; h: handle_t; var started: slot_t);
begin
  assert tags[w].valid & tags[w].tag = h "read slot on a line that does not hold the handle";
  started.valid := true;
  started.write := false;
  undefine started.from_fill;
  started.way := w;
  started.expect := written[h];
end;

procedure start_write(w: way_t; from_fill: boolean; var started: slot_t);
begin
  started.valid := true;
  started.write := true;
  started.from_fill := from_fill;
  started.way := w;
  undefine started.expect;
end;

procedure miss_message_fetch(e: entry_t; h: handle_t; s: stage_t; locking: boolean);
begin
  assert queue[e].state = QUEUE_FREE "FETCH into a busy miss queue entry";
  queue[e].state := QUEUE_FETCH;
  queue[e].handle := h;
  queue[e].sent := 0;
  queue[e].failed := false;
  queue[e].count := 1;
  queue[e].merged[0].stage := s;
  queue[e].merged[0].lock := locking;
  queue[e].filled := false;
end;

procedure free_queue_entry(e: entry_t);
begin
  undefine queue[e];
  queue[e].state := QUEUE_FREE;
  assert bank_entry[e].state = ENTRY_FILLED "miss_done before the fill was applied";
  bank_entry[e].state := ENTRY_FREE;
  undefine bank_entry[e].way;
  undefine bank_entry[e].merges;
end;

-- Lookup of a READ or of a holder's READ_LOCK. Returns the beats it produces now.
procedure lookup(s: stage_t; h: handle_t; locking: boolean; w: way_t;
                 view: tag_view_t; var started: slot_t; var used: 0..4);
var
  hit: boolean;
  x: way_t;
  found: boolean;
  f: entry_t;
  e: entry_t;
  victim: boolean;
  victim_handle: handle_t;
begin
  hit := false;
  for y: way_t do
    if view[y].valid & view[y].tag = h then
      hit := true;
      x := y;
    end;
  end;

  -- filling line: merge
  if hit & filling[x] then
    found := false;
    for g: entry_t do
      if bank_entry[g].state = ENTRY_FILLING & bank_entry[g].way = x then
        found := true;
        f := g;
      end;
    end;
    assert found "filling line without a miss entry";
    if bank_entry[f].merges < MERGE_SLOTS then
      bank_entry[f].merges := bank_entry[f].merges + 1;
      assert queue[f].state != QUEUE_FREE & queue[f].count < MERGE_SLOTS "MERGE without a miss queue entry";
      queue[f].merged[queue[f].count].stage := s;
      queue[f].merged[queue[f].count].lock := locking;
      queue[f].count := queue[f].count + 1;
      if locking then
        place(s, h, x);
      end;
      return;
    end;

  -- hit
  elsif hit then
    if locking then
      place(s, h, x);
      lock[s][h].returned := true;
    end;
    answer(s, h, locking, true);
    start_read(x, h, started);
    used := 4;
    return;

  -- miss
  else
    found := false;
    for g: entry_t do
      if bank_entry[g].state = ENTRY_FREE then
        found := true;
        e := g;
      end;
    end;
    victim := eligible(w) & view[w].valid & dirty[w];
    if found & eligible(w) & (!victim | writeback_credit) then
      if victim then
        victim_handle := view[w].tag;
        writeback_credit := false;
        start_read(w, victim_handle, started);
        used := 4;
      end;
      tag_write(w, true, h);
      filling[w] := true;
      dirty[w] := false;
      pin[w] := false;
      bank_entry[e].state := ENTRY_FILLING;
      bank_entry[e].way := w;
      bank_entry[e].merges := 1;
      miss_message_fetch(e, h, s, locking);
      if locking then
        place(s, h, w);
      end;
      return;
    end;
  end;

  -- refused: one BUSY beat, and the READ_LOCK's grant goes
  answer(s, h, locking, false);
  used := 1;
  if locking & FAULT != 1 then
    release(h);
  end;
end;

procedure resolve(w: way_t; view: tag_view_t; var started: slot_t);
var
  hit: boolean;
  x: way_t;
  used: 0..4;
  s: stage_t;
  h: handle_t;
  locking: boolean;
  e: entry_t;
begin
  undefine started;
  started.valid := false;
  used := 0;
  if !s1_valid then
    return;
  end;

  h := s1.handle;
  hit := false;
  if s1.kind != ITEM_FILL then
    s := s1.stage;
    for y: way_t do
      if view[y].valid & view[y].tag = h then
        hit := true;
        x := y;
      end;
    end;
  end;

  switch s1.kind
  case ITEM_FILL:
    e := s1.entry;
    assert bank_entry[e].state = ENTRY_FILLING "fill for a miss entry that is not filling";
    x := bank_entry[e].way;
    assert filling[x] "fill for a line that is not filling";
    filling[x] := false;
    if s1.failed then
      tag_write(x, false, h);
      dirty[x] := false;
      undefine fill_buffer;
    else
      start_write(x, true, started);
    end;
    bank_entry[e].state := ENTRY_FILLED;
    queue[e].filled := true;
    if queue[e].count = 0 then
      free_queue_entry(e);
    end;

  case ITEM_WAITER:
    lookup(s, h, true, w, view, started, used);

  else
    locking := s1.op = READ_LOCK;
    switch s1.op
    case READ_LOCK:
      if s1.kind = ITEM_REQUEST then
        switch s1_compare
        case LOCK_GRANT:
          lookup(s, h, true, w, view, started, used);
        case LOCK_PARK:
        else
          answer(s, h, true, false);
          used := 1;
        end;
      elsif !holder(s, h) then
        answer(s, h, true, false);
        used := 1;
      elsif s1.failed then
        answer(s, h, true, false);
        used := 1;
        release(h);
      else
        lookup(s, h, true, w, view, started, used);
      end;

    case READ:
      if s1.failed then
        answer(s, h, false, false);
        used := 1;
      else
        lookup(s, h, false, w, view, started, used);
      end;

    case WRITE_UNLOCK:
      write_buffer[s1.beat] := s1.value;
      if FAULT = 4 then
        -- each beat goes straight to its SRAM
        accesses[s1.beat] := accesses[s1.beat] + 1;
        assert accesses[s1.beat] = 1 "two accesses to one data SRAM in one cycle";
        sram[s1.beat][x] := s1.value;
        if s1.beat = 3 then
          dirty[x] := true;
          written[h] := s1.value;
          release(h);
          holding[s][h] := false;
          releasing[s][h] := false;
        end;
      elsif s1.beat = 3 then
        assert holder(s, h) & lock[s][h].returned & hit "WRITE_UNLOCK from a stage that does not hold";
        start_write(x, false, started);
        dirty[x] := true;
        written[h] := s1.value;
        release(h);
        holding[s][h] := false;
        releasing[s][h] := false;
      end;

    case UNLOCK:
      assert holder(s, h) & lock[s][h].returned "UNLOCK from a stage that does not hold";
      release(h);
      holding[s][h] := false;
      releasing[s][h] := false;

    case EVICT_UNLOCK:
      assert holder(s, h) & lock[s][h].returned & hit "EVICT_UNLOCK from a stage that does not hold";
      if lock_entries(h) > 1 then
        release(h);
        holding[s][h] := false;
      elsif dirty[x] & !writeback_credit then
        used := 1;
      else
        if dirty[x] then
          writeback_credit := false;
          start_read(x, h, started);
          used := 4;
        end;
        tag_write(x, false, h);
        dirty[x] := false;
        release(h);
        holding[s][h] := false;
      end;
      releasing[s][h] := false;
    end;
  end;

  assert used <= s1_reserved "beats without reserved room";
  reserved := reserved - (s1_reserved - used);
  if used = 1 then
    assert beats < RESPONSE_BEATS "response buffer overflow";
    beats := beats + 1;
    reserved := reserved - 1;
  end;
end;

-- S0: SOURCE, ROOM AND LOCK COMPARE

function worst(x: item_t): 0..4;
begin
  switch x.kind
  case ITEM_FILL:
    return 0;
  case ITEM_WAITER:
    return 4;
  else
    switch x.op
    case UNLOCK:
      return 1;
    case WRITE_UNLOCK:
      if x.beat = 3 then
        return 1;
      else
        return 0;
      end;
    else
      return 4;
    end;
  end;
end;

-- The S1 release of this cycle is already in the table (bypass). FAULT 3 compares against the
-- table as it was at the start of the cycle.
procedure compare(x: item_t; count0: 0..LOCK_ENTRIES; entries0: 0..LOCK_ENTRIES; var result: compare_t);
var
  n: 0..LOCK_ENTRIES;
  full: boolean;
begin
  result := LOCK_NONE;
  if x.kind != ITEM_REQUEST | x.op != READ_LOCK then
    return;
  end;
  order[x.handle].stage[order[x.handle].count] := x.stage;
  order[x.handle].count := order[x.handle].count + 1;
  if FAULT = 3 then
    n := entries0;
    full := count0 = LOCK_ENTRIES;
  else
    n := lock_entries(x.handle);
    full := lock_count = LOCK_ENTRIES;
  end;
  if lock[x.stage][x.handle].valid then
    result := LOCK_DUPLICATE;
  elsif full | lock_count = LOCK_ENTRIES then
    result := LOCK_FULL;
  else
    lock[x.stage][x.handle].valid := true;
    lock[x.stage][x.handle].position := n;
    lock[x.stage][x.handle].placed := false;
    lock[x.stage][x.handle].returned := false;
    lock_count := lock_count + 1;
    if n = 0 then
      result := LOCK_GRANT;
    else
      result := LOCK_PARK;
    end;
  end;
end;

-- CLOCK EDGE

procedure clock(send: transfer_t; request: boolean; rs: stage_t; rop: op_t; rh: handle_t;
                fill: fill_input_t; credit: boolean; grant: boolean; w: way_t);
var
  data0: sram_t;
  fill0: buffer_t;
  write0: buffer_t;
  tags0: array [way_t] of tag_word_t;
  room0: room_t;
  fill_free0: boolean;
  pending0: 0..PENDING_DEPTH;
  count0: 0..LOCK_ENTRIES;
  entries0: array [handle_t] of 0..LOCK_ENTRIES;
  started: slot_t;
  view: tag_view_t;
  x: item_t;
  advance: boolean;
  result: compare_t;
  e: entry_t;
  found: boolean;
  value: value_t;
begin
  -- tag view of S1: the SRAM word read at its S0 edge, then the last two tag writes
  view := s1_tags;
  if FAULT != 2 then
    for i := 1 to 0 by -1 do
      if bypass[i].valid then
        view[bypass[i].way] := bypass[i].word;
      end;
    end;
  end;

  data0 := sram;
  fill0 := fill_buffer;
  write0 := write_buffer;
  tags0 := tags;
  if beats + reserved <= RESPONSE_BEATS then
    room0 := RESPONSE_BEATS - beats - reserved;
  else
    room0 := 0;
  end;
  fill_free0 := fill_beats = 0;
  pending0 := pending_count;
  count0 := lock_count;
  for h: handle_t do
    entries0[h] := lock_entries(h);
  end;
  for b: beat_t do
    accesses[b] := 0;
  end;
  bypass[1] := bypass[0];
  undefine bypass[0];
  bypass[0].valid := false;

  -- response buffer to the column
  if beats > 0 & credits > 0 then
    beats := beats - 1;
    credits := credits - 1;
  end;
  if credit then
    credits := credits + 1;
  end;

  -- slots in flight reach SRAMs 1 to 3
  for b := 1 to 3 do
    if slot[b].valid then
      access(b, slot[b], data0, fill0, write0);
    end;
  end;

  -- S1
  resolve(w, view, started);
  if started.valid then
    access(0, started, data0, fill0, write0);
  end;
  for b := 3 to 2 by -1 do
    slot[b] := slot[b-1];
  end;
  slot[1] := started;

  -- S0: fill first, then granted waiters, then the queue head
  advance := false;
  if fill_beats = 4 then
    undefine x;
    x.kind := ITEM_FILL;
    x.entry := fill_entry;
    x.failed := fill_failed;
    x.handle := queue[fill_entry].handle;
    fill_beats := 0;
    undefine fill_entry;
    undefine fill_failed;
    advance := true;
  elsif pending0 > 0 then
    if room0 >= 4 | FAULT = 5 then
      undefine x;
      x.kind := ITEM_WAITER;
      x.stage := pending[0].stage;
      x.handle := pending[0].handle;
      for i := 0 to PENDING_DEPTH-1 do
        if i > 0 & i < pending_count then
          pending[i-1] := pending[i];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
      advance := true;
    end;
  elsif head_valid then
    if room0 >= worst(head) | FAULT = 5 then
      x := head;
      head_valid := false;
      undefine head;
      advance := true;
    end;
  end;

  if advance then
    compare(x, count0, entries0[x.handle], result);
    s1_valid := true;
    s1 := x;
    s1_compare := result;
    s1_reserved := worst(x);
    reserved := reserved + worst(x);
    s1_tags := tags0;
  else
    s1_valid := false;
    undefine s1;
    undefine s1_compare;
    undefine s1_reserved;
    undefine s1_tags;
  end;

  -- tag SRAM write of this edge
  if bypass[0].valid then
    tags[bypass[0].way] := bypass[0].word;
  end;

  -- the data of a line that is invalid or filling is of no interest once no slot reads it
  for v: way_t do
    if !tags[v].valid | filling[v] then
      for b: beat_t do
        if !exists k: 1..3 do k <= b & slot[k].valid & !slot[k].write & slot[k].way = v end then
          undefine sram[b][v];
        end;
      end;
    end;
  end;

  -- fill beat from the miss queue
  if fill != FILL_NONE then
    found := false;
    for g: entry_t do
      if queue[g].state = QUEUE_FETCH & queue[g].sent < 4 then
        found := true;
        e := g;
      end;
    end;
    assert found & fill_free0 "fill beat without a fill credit";
    fill_buffer[queue[e].sent] := written[queue[e].handle];
    if fill = FILL_SLVERR then
      queue[e].failed := true;
    end;
    queue[e].sent := queue[e].sent + 1;
    if queue[e].sent = 4 then
      fill_beats := 4;
      fill_entry := e;
      fill_failed := queue[e].failed;
      queue[e].state := QUEUE_REPLAY;
    end;
  end;

  -- writeback credit
  if grant then
    writeback_credit := true;
  end;

  -- column transfer into the input queue
  if send != SEND_NONE | request then
    assert !head_valid "transfer into a full input queue";
  end;
  if send = SEND_BEAT then
    undefine head;
    head.kind := ITEM_REQUEST;
    head.op := WRITE_UNLOCK;
    head.stage := keep_stage;
    head.handle := keep_handle;
    head.beat := keep_beat;
    head.value := keep_value;
    head.failed := false;
    head_valid := true;
    if keep_beat = 3 then
      keep := false;
      undefine keep_stage;
      undefine keep_handle;
      undefine keep_beat;
      undefine keep_value;
    else
      keep_beat := keep_beat + 1;
    end;
  elsif send = SEND_REPLAY then
    found := false;
    for g: entry_t do
      if queue[g].state = QUEUE_REPLAY & queue[g].count > 0 then
        found := true;
        e := g;
      end;
    end;
    undefine head;
    head.kind := ITEM_REPLAY;
    head.stage := queue[e].merged[0].stage;
    head.handle := queue[e].handle;
    if queue[e].merged[0].lock then
      head.op := READ_LOCK;
    else
      head.op := READ;
    end;
    head.failed := queue[e].failed;
    head_valid := true;
    for i := 0 to MERGE_SLOTS-1 do
      if i > 0 & i < queue[e].count then
        queue[e].merged[i-1] := queue[e].merged[i];
      end;
    end;
    queue[e].count := queue[e].count - 1;
    undefine queue[e].merged[queue[e].count];
    if queue[e].count = 0 & queue[e].filled then
      free_queue_entry(e);
    end;
  elsif request then
    undefine head;
    head.kind := ITEM_REQUEST;
    head.op := rop;
    head.stage := rs;
    head.handle := rh;
    head.failed := false;
    head_valid := true;
    switch rop
    case READ_LOCK:
      waiting[rs][rh] := true;
    case READ:
      reading[rs][rh] := true;
    case WRITE_UNLOCK:
      value := (written[rh] + 1) % VALUES;
      head.beat := 0;
      head.value := value;
      releasing[rs][rh] := true;
      keep := true;
      keep_stage := rs;
      keep_handle := rh;
      keep_beat := 1;
      keep_value := value;
    else
      releasing[rs][rh] := true;
    end;
  end;

  for b: beat_t do
    accesses[b] := 0;
  end;
end;

-- GUARDS OF THE ENVIRONMENT

function fill_ready(): boolean;
begin
  return fill_beats = 0 & exists g: entry_t do queue[g].state = QUEUE_FETCH & queue[g].sent < 4 end;
end;

-- The head register is free for a transfer when it is empty or leaves at this edge.
function head_free(): boolean;
begin
  if !head_valid then
    return true;
  end;
  return fill_beats != 4 & pending_count = 0
    & (beats + reserved + worst(head) <= RESPONSE_BEATS | FAULT = 5);
end;

function replay_ready(): boolean;
begin
  return exists g: entry_t do queue[g].state = QUEUE_REPLAY & queue[g].count > 0 end;
end;

-- A stage keeps at most one request open on a handle, because answers carry only the handle.
-- It may send READ_LOCK right behind its own UNLOCK or WRITE_UNLOCK of the same handle.
function may_send(s: stage_t; op: op_t; h: handle_t): boolean;
begin
  switch op
  case READ_LOCK:
    return !waiting[s][h] & !reading[s][h] & (!holding[s][h] | releasing[s][h]);
  case READ:
    return !waiting[s][h] & !reading[s][h] & !releasing[s][h];
  else
    return holding[s][h] & !releasing[s][h] & !reading[s][h];
  end;
end;

function inputs_ok(fill: fill_input_t; credit: boolean; grant: boolean; w: way_t): boolean;
begin
  return (fill = FILL_NONE | fill_ready())
    & (!credit | credits < COLUMN_CREDITS)
    & (!grant | !writeback_credit)
    & victim_ok(w);
end;

-- DRAIN

function quiet(): boolean;
begin
  return forall s: stage_t do forall h: handle_t do
    !waiting[s][h] & !reading[s][h] & !releasing[s][h]
  end end;
end;

procedure drain_step();
var
  send: transfer_t;
  request: boolean;
  rs: stage_t;
  rh: handle_t;
  fill: fill_input_t;
  w: way_t;
begin
  send := SEND_NONE;
  request := false;
  if keep & head_free() then
    send := SEND_BEAT;
  elsif !keep & replay_ready() & head_free() then
    send := SEND_REPLAY;
  elsif !keep & head_free() then
    for s: stage_t do
      for h: handle_t do
        if !request & may_send(s, UNLOCK, h) then
          request := true;
          rs := s;
          rh := h;
        end;
      end;
    end;
  end;
  if fill_ready() then
    fill := FILL_OKAY;
  else
    fill := FILL_NONE;
  end;
  for v: way_t do
    if victim_ok(v) then
      w := v;
    end;
  end;
  clock(send, request, rs, UNLOCK, rh, fill, credits < COLUMN_CREDITS, !writeback_credit, w);
end;

function drains(): boolean;
var
  saved_head_valid: boolean;
  saved_head: item_t;
  saved_s1_valid: boolean;
  saved_s1: item_t;
  saved_s1_compare: compare_t;
  saved_s1_reserved: 0..4;
  saved_s1_tags: tag_view_t;
  saved_tags: tag_view_t;
  saved_bypass: array [0..1] of tag_write_t;
  saved_dirty: array [way_t] of boolean;
  saved_filling: array [way_t] of boolean;
  saved_pin: array [way_t] of boolean;
  saved_lock: array [stage_t] of array [handle_t] of lock_entry_t;
  saved_lock_count: 0..LOCK_ENTRIES;
  saved_pending: array [0..PENDING_DEPTH-1] of waiter_t;
  saved_pending_count: 0..PENDING_DEPTH;
  saved_bank_entry: array [entry_t] of bank_entry_t;
  saved_writeback_credit: boolean;
  saved_fill_beats: 0..4;
  saved_fill_entry: entry_t;
  saved_fill_failed: boolean;
  saved_fill_buffer: buffer_t;
  saved_write_buffer: buffer_t;
  saved_sram: sram_t;
  saved_slot: array [1..3] of slot_t;
  saved_beats: room_t;
  saved_reserved: booked_t;
  saved_credits: 0..COLUMN_CREDITS;
  saved_keep: boolean;
  saved_keep_stage: stage_t;
  saved_keep_handle: handle_t;
  saved_keep_beat: beat_t;
  saved_keep_value: value_t;
  saved_queue: array [entry_t] of queue_entry_t;
  saved_holding: array [stage_t] of array [handle_t] of boolean;
  saved_waiting: array [stage_t] of array [handle_t] of boolean;
  saved_reading: array [stage_t] of array [handle_t] of boolean;
  saved_releasing: array [stage_t] of array [handle_t] of boolean;
  saved_written: array [handle_t] of value_t;
  saved_order: array [handle_t] of order_t;
  done: boolean;
begin
  -- save
  saved_head_valid := head_valid;
  saved_head := head;
  saved_s1_valid := s1_valid;
  saved_s1 := s1;
  if isundefined(s1_compare) then undefine saved_s1_compare; else saved_s1_compare := s1_compare; end;
  if isundefined(s1_reserved) then undefine saved_s1_reserved; else saved_s1_reserved := s1_reserved; end;
  saved_s1_tags := s1_tags;
  saved_tags := tags;
  saved_bypass := bypass;
  saved_dirty := dirty;
  saved_filling := filling;
  saved_pin := pin;
  saved_lock := lock;
  saved_lock_count := lock_count;
  saved_pending := pending;
  saved_pending_count := pending_count;
  saved_bank_entry := bank_entry;
  saved_writeback_credit := writeback_credit;
  saved_fill_beats := fill_beats;
  if isundefined(fill_entry) then undefine saved_fill_entry; else saved_fill_entry := fill_entry; end;
  if isundefined(fill_failed) then undefine saved_fill_failed; else saved_fill_failed := fill_failed; end;
  saved_fill_buffer := fill_buffer;
  saved_write_buffer := write_buffer;
  saved_sram := sram;
  saved_slot := slot;
  saved_beats := beats;
  saved_reserved := reserved;
  saved_credits := credits;
  saved_keep := keep;
  if isundefined(keep_stage) then undefine saved_keep_stage; else saved_keep_stage := keep_stage; end;
  if isundefined(keep_handle) then undefine saved_keep_handle; else saved_keep_handle := keep_handle; end;
  if isundefined(keep_beat) then undefine saved_keep_beat; else saved_keep_beat := keep_beat; end;
  if isundefined(keep_value) then undefine saved_keep_value; else saved_keep_value := keep_value; end;
  saved_queue := queue;
  saved_holding := holding;
  saved_waiting := waiting;
  saved_reading := reading;
  saved_releasing := releasing;
  saved_written := written;
  saved_order := order;

  -- step
  done := quiet();
  for i := 1 to DRAIN_CYCLES do
    if !done then
      drain_step();
      done := quiet();
    end;
  end;

  -- restore
  head_valid := saved_head_valid;
  head := saved_head;
  s1_valid := saved_s1_valid;
  s1 := saved_s1;
  if isundefined(saved_s1_compare) then undefine s1_compare; else s1_compare := saved_s1_compare; end;
  if isundefined(saved_s1_reserved) then undefine s1_reserved; else s1_reserved := saved_s1_reserved; end;
  s1_tags := saved_s1_tags;
  tags := saved_tags;
  bypass := saved_bypass;
  dirty := saved_dirty;
  filling := saved_filling;
  pin := saved_pin;
  lock := saved_lock;
  lock_count := saved_lock_count;
  pending := saved_pending;
  pending_count := saved_pending_count;
  bank_entry := saved_bank_entry;
  writeback_credit := saved_writeback_credit;
  fill_beats := saved_fill_beats;
  if isundefined(saved_fill_entry) then undefine fill_entry; else fill_entry := saved_fill_entry; end;
  if isundefined(saved_fill_failed) then undefine fill_failed; else fill_failed := saved_fill_failed; end;
  fill_buffer := saved_fill_buffer;
  write_buffer := saved_write_buffer;
  sram := saved_sram;
  slot := saved_slot;
  beats := saved_beats;
  reserved := saved_reserved;
  credits := saved_credits;
  keep := saved_keep;
  if isundefined(saved_keep_stage) then undefine keep_stage; else keep_stage := saved_keep_stage; end;
  if isundefined(saved_keep_handle) then undefine keep_handle; else keep_handle := saved_keep_handle; end;
  if isundefined(saved_keep_beat) then undefine keep_beat; else keep_beat := saved_keep_beat; end;
  if isundefined(saved_keep_value) then undefine keep_value; else keep_value := saved_keep_value; end;
  queue := saved_queue;
  holding := saved_holding;
  waiting := saved_waiting;
  reading := saved_reading;
  releasing := saved_releasing;
  written := saved_written;
  order := saved_order;
  return done;
end;

startstate "reset"
begin
  head_valid := false;
  undefine head;
  s1_valid := false;
  undefine s1;
  undefine s1_compare;
  undefine s1_reserved;
  undefine s1_tags;

  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
    dirty[w] := false;
    filling[w] := false;
    pin[w] := false;
  end;
  undefine bypass;
  bypass[0].valid := false;
  bypass[1].valid := false;

  for s: stage_t do
    for h: handle_t do
      lock[s][h].valid := false;
      undefine lock[s][h].position;
      undefine lock[s][h].placed;
      undefine lock[s][h].way;
      undefine lock[s][h].returned;
      holding[s][h] := false;
      waiting[s][h] := false;
      reading[s][h] := false;
      releasing[s][h] := false;
    end;
  end;
  lock_count := 0;
  undefine pending;
  pending_count := 0;

  for e: entry_t do
    bank_entry[e].state := ENTRY_FREE;
    undefine bank_entry[e].way;
    undefine bank_entry[e].merges;
    undefine queue[e];
    queue[e].state := QUEUE_FREE;
  end;
  writeback_credit := false;
  fill_beats := 0;
  undefine fill_entry;
  undefine fill_failed;
  undefine fill_buffer;
  undefine write_buffer;
  undefine sram;
  for b: beat_t do
    accesses[b] := 0;
  end;
  for b := 1 to 3 do
    undefine slot[b];
    slot[b].valid := false;
  end;

  beats := 0;
  reserved := 0;
  credits := COLUMN_CREDITS;
  keep := false;
  undefine keep_stage;
  undefine keep_handle;
  undefine keep_beat;
  undefine keep_value;

  for h: handle_t do
    written[h] := 0;
    order[h].count := 0;
    undefine order[h].stage;
  end;
end;

-- One rule is one clock edge. Its parameters are the inputs of the bank in that cycle.
ruleset fill: fill_input_t; credit: boolean; grant: boolean; w: way_t do
  rule "clock, no transfer"
    inputs_ok(fill, credit, grant, w)
  ==>
  var
    s: stage_t;
    h: handle_t;
  begin
    clock(SEND_NONE, false, s, READ, h, fill, credit, grant, w);
  end;

  rule "clock, WRITE_UNLOCK beat"
    keep & head_free() & inputs_ok(fill, credit, grant, w)
  ==>
  var
    s: stage_t;
    h: handle_t;
  begin
    clock(SEND_BEAT, false, s, READ, h, fill, credit, grant, w);
  end;

  rule "clock, replay"
    !keep & replay_ready() & head_free() & inputs_ok(fill, credit, grant, w)
  ==>
  var
    s: stage_t;
    h: handle_t;
  begin
    clock(SEND_REPLAY, false, s, READ, h, fill, credit, grant, w);
  end;

  ruleset s: stage_t; op: op_t; h: handle_t do
    rule "clock, stage transfer"
      !keep & may_send(s, op, h) & head_free() & inputs_ok(fill, credit, grant, w)
    ==>
    begin
      clock(SEND_NONE, true, s, op, h, fill, credit, grant, w);
    end;
  end;
end;

-- PROPERTIES

invariant "one holder per handle"
  forall h: handle_t do
    forall s: stage_t do
      forall t: stage_t do
        s = t | !holder(s, h) | !holder(t, h)
      end
    end
  end;

invariant "lock positions are dense"
  forall h: handle_t do
    forall s: stage_t do
      !lock[s][h].valid
      | (lock[s][h].position < lock_entries(h)
         & forall t: stage_t do t = s | !lock[t][h].valid | lock[t][h].position != lock[s][h].position end)
    end
  end;

invariant "lock table and stages agree"
  forall h: handle_t do
    forall s: stage_t do
      (holding[s][h] -> holder(s, h) & lock[s][h].returned)
      & (lock[s][h].valid -> holding[s][h] | waiting[s][h])
    end
  end;

invariant "one line per handle"
  forall x: way_t do
    forall y: way_t do
      x = y | !tags[x].valid | !tags[y].valid | tags[x].tag != tags[y].tag
    end
  end;

invariant "pinned lines have a holder"
  forall w: way_t do
    !pin[w]
    | exists s: stage_t do exists h: handle_t do
        holder(s, h) & lock[s][h].placed & lock[s][h].way = w
      end end
  end;

invariant "response room is never overbooked"
  beats + reserved <= RESPONSE_BEATS;

-- Every request is answered: from every state, a cooperative environment (no new requests,
-- holders release, credits and fills given at once) answers all open requests within
-- DRAIN_CYCLES edges. The state is saved, stepped on that path and restored.
invariant "every request is answered"
  drains();

-- COLLISIONS THAT EVERY RUN MUST REACH

cover "the response buffer is fully booked"
  beats + reserved = RESPONSE_BEATS;

cover "a granted waiter waits for room"
  STAGES < 2 | (pending_count > 0 & beats + reserved + 4 > RESPONSE_BEATS);

cover "two stages send READ_LOCK to one handle back to back"
  STAGES < 2
  | (s1_valid & head_valid & s1.kind = ITEM_REQUEST & head.kind = ITEM_REQUEST
     & s1.op = READ_LOCK & head.op = READ_LOCK & s1.handle = head.handle & s1.stage != head.stage);

cover "a fill passes S1 between WRITE_UNLOCK beats"
  WAYS < 2 | (keep & s1_valid & s1.kind = ITEM_FILL);

cover "two slots in flight"
  slot[1].valid & slot[2].valid;

cover "the tag compare needs the bypass"
  s1_valid & bypass[0].valid & s1_tags[bypass[0].way].valid != bypass[0].word.valid;
