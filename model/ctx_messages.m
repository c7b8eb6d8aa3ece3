-- SIZES
const
  STAGES: 2;
  HANDLES: 2;
  WAYS: 1;
  LOCK_ENTRIES: 2;
  MISS_ENTRIES: 2;
  MERGE_SLOTS: 2;
  REPLAY_DEPTH: 1;
  WRITEBACK_ENTRIES: 2;
  ERROR_RECORDS: 1;
  PATH_DEPTH: 2;
  LATE_DEPTH: 1;

  -- Stages may also send releases for handles they do not hold, and releases while their own
  -- READ_LOCK on the handle is unanswered. The port accepts both, so the model must answer them.
  STRAY_RELEASES: true;

  -- PROTOCOL RULES FOUND BY THE MODEL
  -- All three hold in the real runs. Each counterexample run turns one off.
  RETURNED_CHECK: true;       -- a holder's release before its context returned gets ERROR
  FILLED_MESSAGE: true;       -- MISS_FILLED on the miss path frees the miss queue entry
  ERROR_HOLD: true;           -- a failed writeback with no free error record keeps its entry

  -- Without MISS_FILLED: the bank keeps a miss_done until the fill is applied, and late
  -- merges wait in a FIFO of LATE_DEPTH for a replay credit.
  DONE_AFTER_FILL: false;

  -- Deliberate faults for the failing runs, 0 in the real run.
  FAULT: 0;

type
  stage_t: scalarset(STAGES);
  handle_t: scalarset(HANDLES);
  way_t: scalarset(WAYS);
  entry_t: scalarset(MISS_ENTRIES);
  value_t: 0..1;
  position_t: 0..LOCK_ENTRIES-1;
  writeback_index_t: 0..WRITEBACK_ENTRIES-1;

  op_t: enum { READ_LOCK, READ, WRITE_UNLOCK, UNLOCK, EVICT_UNLOCK };
  status_t: enum { ST_OK, ST_BUSY, ST_ERROR };
  hold_t: enum { FREE, WAITING, HOLDING };

  stage_state_t: record
    hold: array [handle_t] of hold_t;
    reading: array [handle_t] of boolean;
  end;

  line_t: record
    valid: boolean;
    tag: handle_t;
    filling: boolean;
    dirty: boolean;
    pin: boolean;
    data: value_t;
  end;

  lock_entry_t: record
    valid: boolean;
    position: position_t;
    issue: boolean;
    placed: boolean;
    way: way_t;
    returned: boolean;
  end;

  bank_entry_state_t: enum { ENTRY_FREE, ENTRY_FILLING, ENTRY_FILLED };
  bank_entry_t: record
    state: bank_entry_state_t;
    way: way_t;
    merges: 0..MERGE_SLOTS;
  end;

  miss_kind_t: enum { MISS_NONE, MISS_FETCH, MISS_MERGE, MISS_FILLED };
  miss_message_t: record
    kind: miss_kind_t;
    entry: entry_t;
    handle: handle_t;
    stage: stage_t;
    lock: boolean;
    writeback: boolean;
    writeback_handle: handle_t;
  end;

  replay_t: record
    stage: stage_t;
    handle: handle_t;
    lock: boolean;
    failed: boolean;
  end;

  merged_t: record
    stage: stage_t;
    lock: boolean;
  end;

  queue_state_t: enum { QUEUE_FREE, QUEUE_WAIT, QUEUE_FILL, QUEUE_REPLAY };
  queue_entry_t: record
    state: queue_state_t;
    handle: handle_t;
    count: 0..MERGE_SLOTS;
    merged: array [0..MERGE_SLOTS-1] of merged_t;
    filled: boolean;
    data: value_t;
    failed: boolean;
  end;

  writeback_t: record
    recorded: boolean;
    handle: handle_t;
    filled: boolean;
    data: value_t;
    failed: boolean;
  end;

  order_t: record
    count: 0..STAGES;
    stage: array [0..STAGES-1] of stage_t;
  end;

var
  -- STAGES AND CHECKER STATE
  stage: array [stage_t] of stage_state_t;
  written: array [handle_t] of value_t;
  order: array [handle_t] of order_t;

  -- BANK
  line: array [way_t] of line_t;
  lock: array [stage_t] of array [handle_t] of lock_entry_t;
  lock_count: 0..LOCK_ENTRIES;
  bank_entry: array [entry_t] of bank_entry_t;
  writeback_credit: boolean;
  fill_full: boolean;
  fill_entry: entry_t;
  fill_data: value_t;
  fill_error: boolean;

  -- PATHS BETWEEN BANK AND TOP
  path: array [0..PATH_DEPTH-1] of miss_message_t;
  path_count: 0..PATH_DEPTH;
  done: array [entry_t] of boolean;
  beats: array [0..WRITEBACK_ENTRIES-1] of value_t;
  beats_count: 0..WRITEBACK_ENTRIES;
  replay: array [0..REPLAY_DEPTH-1] of replay_t;
  replay_count: 0..REPLAY_DEPTH;

  -- MISS QUEUE
  queue: array [entry_t] of queue_entry_t;
  late: array [0..LATE_DEPTH-1] of replay_t;
  late_count: 0..LATE_DEPTH;

  -- WRITEBACK BUFFER, IN GRANT ORDER
  writeback: array [0..WRITEBACK_ENTRIES-1] of writeback_t;
  writeback_count: 0..WRITEBACK_ENTRIES;
  error_record: array [0..ERROR_RECORDS-1] of handle_t;
  error_count: 0..ERROR_RECORDS;

  -- MEMORY
  memory: array [handle_t] of value_t;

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

procedure answer(s: stage_t; h: handle_t; locking: boolean; status: status_t; data: value_t);
begin
  if locking then
    assert stage[s].hold[h] = WAITING "answer to no READ_LOCK";
    if status = ST_OK then
      assert data = written[h] "READ_LOCK returned a stale context";
      assert order[h].count > 0 & order[h].stage[0] = s "READ_LOCK granted out of arrival order";
      assert forall t: stage_t do stage[t].hold[h] != HOLDING end "two holders of one handle";
      stage[s].hold[h] := HOLDING;
    else
      stage[s].hold[h] := FREE;
    end;
    remove_order(s, h);
  else
    assert stage[s].reading[h] "answer to no READ";
    if status = ST_OK then
      assert data = written[h] "READ returned a stale context";
    end;
    stage[s].reading[h] := false;
  end;
end;

-- BANK

function eligible(w: way_t): boolean;
begin
  return !line[w].pin & !line[w].filling;
end;

-- A victim way and a miss entry are chosen by the rule's parameters. Only choices that the
-- hardware could make are allowed: an invalid way before a valid one, otherwise any way (PLRU).
function choice_ok(w: way_t; e: entry_t): boolean;
begin
  if eligible(w) then
    if line[w].valid & exists x: way_t do eligible(x) & !line[x].valid end then
      return false;
    end;
  elsif exists x: way_t do eligible(x) end then
    return false;
  end;
  if bank_entry[e].state != ENTRY_FREE & exists f: entry_t do bank_entry[f].state = ENTRY_FREE end then
    return false;
  end;
  return true;
end;

-- A complete fill goes first, then granted waiters, then the queue head. The miss path is two
-- registers that the top empties every cycle, so the bank never has more than two messages on it.
function path_open(): boolean;
begin
  return path_count < PATH_DEPTH;
end;

function bank_open(): boolean;
begin
  return !fill_full & path_open()
    & !exists s: stage_t do exists h: handle_t do lock[s][h].valid & lock[s][h].issue end end;
end;

function waiters(h: handle_t): boolean;
begin
  return exists s: stage_t do lock[s][h].valid & lock[s][h].position > 0 end;
end;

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

procedure clear_lock(s: stage_t; h: handle_t);
begin
  lock[s][h].valid := false;
  undefine lock[s][h].position;
  undefine lock[s][h].issue;
  undefine lock[s][h].placed;
  undefine lock[s][h].way;
  undefine lock[s][h].returned;
  lock_count := lock_count - 1;
end;

procedure place(s: stage_t; h: handle_t; w: way_t);
begin
  lock[s][h].placed := true;
  lock[s][h].way := w;
  line[w].pin := true;
end;

procedure release(h: handle_t);
var
  found: boolean;
  top: position_t;
  youngest: stage_t;
begin
  found := false;
  for s: stage_t do
    if holder(s, h) then
      found := true;
      if lock[s][h].placed then
        line[lock[s][h].way].pin := false;
      end;
      clear_lock(s, h);
    end;
  end;
  assert found "release of a handle with no holder";

  for s: stage_t do
    if lock[s][h].valid then
      lock[s][h].position := lock[s][h].position - 1;
      if lock[s][h].position = 0 then
        lock[s][h].issue := true;
      end;
    end;
  end;

  -- grant the youngest waiter instead
  if FAULT = 3 then
    top := 0;
    for s: stage_t do
      if lock[s][h].valid & lock[s][h].position > top then
        top := lock[s][h].position;
        youngest := s;
      end;
    end;
    if top > 0 then
      for s: stage_t do
        if lock[s][h].valid & lock[s][h].position = 0 then
          lock[s][h].position := top;
          lock[s][h].issue := false;
        end;
      end;
      lock[youngest][h].position := 0;
      lock[youngest][h].issue := true;
    end;
  end;
end;

procedure send_writeback(w: way_t);
begin
  assert beats_count < WRITEBACK_ENTRIES "writeback data without a credit";
  beats[beats_count] := line[w].data;
  beats_count := beats_count + 1;
  writeback_credit := false;
end;

procedure push_path(kind: miss_kind_t);
begin
  assert path_count < PATH_DEPTH "miss path deeper than the model holds";
  path[path_count].kind := kind;
  path[path_count].writeback := false;
  path_count := path_count + 1;
end;

procedure refuse(s: stage_t; h: handle_t; locking: boolean);
begin
  answer(s, h, locking, ST_BUSY, 0);
  if locking & FAULT != 1 then
    release(h);
  end;
end;

-- Tag lookup of a READ or of a holder's READ_LOCK, with its miss handling.
procedure lookup(s: stage_t; h: handle_t; locking: boolean; w: way_t; e: entry_t);
var
  hit: boolean;
  x: way_t;
  f: entry_t;
  found: boolean;
  victim: boolean;
  victim_handle: handle_t;
begin
  hit := false;
  for y: way_t do
    if line[y].valid & line[y].tag = h then
      hit := true;
      x := y;
    end;
  end;

  -- filling line: merge
  if hit & line[x].filling then
    found := false;
    for g: entry_t do
      if bank_entry[g].state = ENTRY_FILLING & bank_entry[g].way = x then
        found := true;
        f := g;
      end;
    end;
    assert found "filling line without a miss entry";
    if bank_entry[f].merges = MERGE_SLOTS then
      refuse(s, h, locking);
      return;
    end;
    bank_entry[f].merges := bank_entry[f].merges + 1;
    push_path(MISS_MERGE);
    path[path_count-1].entry := f;
    path[path_count-1].handle := h;
    path[path_count-1].stage := s;
    path[path_count-1].lock := locking;
    if locking then
      place(s, h, x);
    end;
    return;
  end;

  -- hit
  if hit then
    if locking then
      place(s, h, x);
      lock[s][h].returned := true;
    end;
    answer(s, h, locking, ST_OK, line[x].data);
    return;
  end;

  -- miss: refusals from bank-local state
  if !eligible(w) | bank_entry[e].state != ENTRY_FREE then
    refuse(s, h, locking);
    return;
  end;
  victim := line[w].valid & line[w].dirty;
  if victim & !writeback_credit then
    refuse(s, h, locking);
    return;
  end;

  -- miss: allocate
  if victim then
    victim_handle := line[w].tag;
    send_writeback(w);
  end;
  line[w].valid := true;
  line[w].tag := h;
  line[w].filling := true;
  line[w].dirty := false;
  line[w].pin := false;
  undefine line[w].data;
  bank_entry[e].state := ENTRY_FILLING;
  bank_entry[e].way := w;
  bank_entry[e].merges := 1;
  push_path(MISS_FETCH);
  path[path_count-1].entry := e;
  path[path_count-1].handle := h;
  path[path_count-1].stage := s;
  path[path_count-1].lock := locking;
  if victim then
    path[path_count-1].writeback := true;
    path[path_count-1].writeback_handle := victim_handle;
  end;
  if locking then
    place(s, h, w);
  end;
end;

-- Releases: WRITE_UNLOCK, UNLOCK and EVICT_UNLOCK.
procedure serve_release(s: stage_t; op: op_t; h: handle_t; value: value_t);
var
  was: hold_t;
  status: status_t;
  released: boolean;
  hit: boolean;
  x: way_t;
begin
  was := stage[s].hold[h];
  status := ST_OK;
  released := false;
  hit := false;
  for y: way_t do
    if line[y].valid & line[y].tag = h then
      hit := true;
      x := y;
    end;
  end;

  if !holder(s, h) then
    status := ST_ERROR;
  elsif RETURNED_CHECK & !lock[s][h].returned then
    status := ST_ERROR;
  elsif hit & line[x].filling then
    status := ST_ERROR;
  else
    switch op
    case WRITE_UNLOCK:
      if hit then
        line[x].data := value;
        line[x].dirty := true;
      end;
      written[h] := value;
      release(h);
      released := true;
    case UNLOCK:
      release(h);
      released := true;
    case EVICT_UNLOCK:
      if waiters(h) then
        release(h);
        released := true;
      elsif hit & line[x].dirty & !writeback_credit then
        status := ST_BUSY;
      else
        if hit then
          if line[x].dirty then
            send_writeback(x);
            push_path(MISS_NONE);
            path[path_count-1].writeback := true;
            path[path_count-1].writeback_handle := h;
          end;
          line[x].valid := false;
          undefine line[x].tag;
          line[x].dirty := false;
          undefine line[x].data;
        end;
        release(h);
        released := true;
      end;
    end;
  end;

  -- what the stage sees
  switch was
  case HOLDING:
    assert status != ST_ERROR "holder refused its own release";
    if released then
      stage[s].hold[h] := FREE;
    end;
  case FREE:
    assert status = ST_ERROR "release accepted from a stage that holds nothing";
  case WAITING:
    assert !RETURNED_CHECK | status = ST_ERROR "release accepted before the READ_LOCK was answered";
  end;
end;

-- One item at the head of the bank: a stage transfer or a replay.
procedure serve(s: stage_t; op: op_t; h: handle_t; value: value_t; replayed: boolean;
                failed: boolean; w: way_t; e: entry_t);
var
  n: 0..LOCK_ENTRIES;
begin
  switch op
  case READ_LOCK:
    if !replayed then
      assert order[h].count < STAGES "READ_LOCK order list overflow";
      order[h].stage[order[h].count] := s;
      order[h].count := order[h].count + 1;
      if lock[s][h].valid then
        answer(s, h, true, ST_ERROR, 0);
      elsif lock_count = LOCK_ENTRIES then
        answer(s, h, true, ST_BUSY, 0);
      else
        n := lock_entries(h);
        lock[s][h].valid := true;
        lock[s][h].position := n;
        lock[s][h].issue := false;
        lock[s][h].placed := false;
        lock[s][h].returned := false;
        lock_count := lock_count + 1;
        -- FAULT 4: a parked READ_LOCK also looks up
        if n = 0 | FAULT = 4 then
          lookup(s, h, true, w, e);
        end;
      end;
    elsif !holder(s, h) then
      answer(s, h, true, ST_ERROR, 0);
    elsif failed then
      answer(s, h, true, ST_ERROR, 0);
      release(h);
    else
      lookup(s, h, true, w, e);
    end;
  case READ:
    if failed then
      answer(s, h, false, ST_ERROR, 0);
    else
      lookup(s, h, false, w, e);
    end;
  else
    serve_release(s, op, h, value);
  end;
end;

-- MISS QUEUE AND WRITEBACK BUFFER

-- A writeback whose B failed while both error records were full stays in its entry and acts
-- as an error record (ERROR_HOLD).
function recorded(h: handle_t): boolean;
begin
  if FAULT = 2 then
    return false;
  end;
  for i := 0 to WRITEBACK_ENTRIES-1 do
    if i < writeback_count then
      if writeback[i].recorded & !writeback[i].failed & writeback[i].handle = h then
        return true;
      end;
    end;
  end;
  return false;
end;

function error_recorded(h: handle_t): boolean;
begin
  for i := 0 to ERROR_RECORDS-1 do
    if i < error_count then
      if error_record[i] = h then
        return true;
      end;
    end;
  end;
  for i := 0 to WRITEBACK_ENTRIES-1 do
    if i < writeback_count then
      if writeback[i].failed & writeback[i].handle = h then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure record_writeback(h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i := 0 to WRITEBACK_ENTRIES-1 do
    if !found & i < writeback_count then
      if !writeback[i].recorded then
        writeback[i].recorded := true;
        writeback[i].handle := h;
        found := true;
      end;
    end;
  end;
  assert found "writeback handle without a granted entry";
end;

procedure remove_writeback(i: writeback_index_t);
begin
  for j := 0 to WRITEBACK_ENTRIES-1 do
    if j > i & j < writeback_count then
      writeback[j-1] := writeback[j];
    end;
  end;
  writeback_count := writeback_count - 1;
  undefine writeback[writeback_count];
end;

procedure push_replay(r: replay_t);
begin
  replay[replay_count] := r;
  replay_count := replay_count + 1;
end;

procedure free_queue_entry(e: entry_t);
begin
  undefine queue[e];
  queue[e].state := QUEUE_FREE;
  assert !done[e] "second miss_done for one entry";
  done[e] := true;
end;

startstate "reset"
begin
  for s: stage_t do
    for h: handle_t do
      stage[s].hold[h] := FREE;
      stage[s].reading[h] := false;
    end;
  end;
  for h: handle_t do
    written[h] := 0;
    memory[h] := 0;
    order[h].count := 0;
    undefine order[h].stage;
  end;

  for w: way_t do
    line[w].valid := false;
    undefine line[w].tag;
    line[w].filling := false;
    line[w].dirty := false;
    line[w].pin := false;
    undefine line[w].data;
  end;
  for s: stage_t do
    for h: handle_t do
      lock[s][h].valid := false;
      undefine lock[s][h].position;
      undefine lock[s][h].issue;
      undefine lock[s][h].placed;
      undefine lock[s][h].way;
      undefine lock[s][h].returned;
    end;
  end;
  lock_count := 0;
  for e: entry_t do
    bank_entry[e].state := ENTRY_FREE;
    undefine bank_entry[e].way;
    undefine bank_entry[e].merges;
    done[e] := false;
    undefine queue[e];
    queue[e].state := QUEUE_FREE;
  end;
  writeback_credit := false;
  fill_full := false;
  undefine fill_entry;
  undefine fill_data;
  undefine fill_error;

  undefine path;
  path_count := 0;
  undefine beats;
  beats_count := 0;
  undefine replay;
  replay_count := 0;
  undefine late;
  late_count := 0;
  undefine writeback;
  writeback_count := 0;
  undefine error_record;
  error_count := 0;
end;

-- STAGES AND BANK

-- A stage transfer is served when it reaches the head of the bank. Stages send in order, so the
-- model joins the send to the service and lets the bank pick any stage.
ruleset w: way_t; e: entry_t do
  ruleset s: stage_t; h: handle_t do
    rule "stage sends READ_LOCK"
      stage[s].hold[h] = FREE & !stage[s].reading[h] & bank_open() & choice_ok(w, e)
    ==>
    begin
      stage[s].hold[h] := WAITING;
      serve(s, READ_LOCK, h, 0, false, false, w, e);
    end;

    rule "stage sends READ"
      stage[s].hold[h] != WAITING & !stage[s].reading[h] & bank_open() & choice_ok(w, e)
    ==>
    begin
      stage[s].reading[h] := true;
      serve(s, READ, h, 0, false, false, w, e);
    end;

    rule "bank injects a granted waiter"
      lock[s][h].valid & lock[s][h].issue & !fill_full & path_open() & choice_ok(w, e)
    ==>
    begin
      lock[s][h].issue := false;
      lookup(s, h, true, w, e);
    end;
  end;

  rule "bank takes a replay"
    replay_count > 0 & bank_open() & choice_ok(w, e)
  ==>
  var
    r: replay_t;
    op: op_t;
  begin
    r := replay[0];
    for i := 0 to REPLAY_DEPTH-1 do
      if i > 0 & i < replay_count then
        replay[i-1] := replay[i];
      end;
    end;
    replay_count := replay_count - 1;
    undefine replay[replay_count];
    if r.lock then
      op := READ_LOCK;
    else
      op := READ;
    end;
    serve(r.stage, op, r.handle, 0, true, r.failed, w, e);
  end;
end;

ruleset s: stage_t; h: handle_t; op: op_t do
  rule "stage sends a release"
    op != READ_LOCK & op != READ & !stage[s].reading[h]
    & (stage[s].hold[h] = HOLDING | STRAY_RELEASES) & bank_open()
  ==>
  var
    w: way_t;
    e: entry_t;
  begin
    serve(s, op, h, 1 - written[h], false, false, w, e);
  end;
end;

rule "bank applies a fill"
  fill_full & path_open()
==>
var
  w: way_t;
begin
  assert bank_entry[fill_entry].state = ENTRY_FILLING "fill for a miss entry the bank has freed";
  w := bank_entry[fill_entry].way;
  assert line[w].filling "fill for a line that is not filling";
  line[w].filling := false;
  if fill_error then
    line[w].valid := false;
    undefine line[w].tag;
    line[w].dirty := false;
    undefine line[w].data;
  else
    line[w].data := fill_data;
  end;
  bank_entry[fill_entry].state := ENTRY_FILLED;
  if FILLED_MESSAGE then
    push_path(MISS_FILLED);
    path[path_count-1].entry := fill_entry;
  end;
  fill_full := false;
  undefine fill_entry;
  undefine fill_data;
  undefine fill_error;
end;

ruleset e: entry_t do
  rule "bank takes miss_done"
    done[e] & (bank_entry[e].state = ENTRY_FILLED | !DONE_AFTER_FILL)
  ==>
  begin
    if FILLED_MESSAGE then
      assert bank_entry[e].state = ENTRY_FILLED "miss_done before the fill was applied";
    end;
    done[e] := false;
    bank_entry[e].state := ENTRY_FREE;
    undefine bank_entry[e].way;
    undefine bank_entry[e].merges;
  end;
end;

rule "writeback buffer grants a credit"
  !writeback_credit & writeback_count < WRITEBACK_ENTRIES
  & forall i: 0..WRITEBACK_ENTRIES-1 do i >= writeback_count | writeback[i].recorded end
==>
begin
  writeback[writeback_count].recorded := false;
  writeback[writeback_count].filled := false;
  writeback[writeback_count].failed := false;
  writeback_count := writeback_count + 1;
  writeback_credit := true;
end;

rule "bank returns an unused credit"
  writeback_credit
==>
begin
  writeback_credit := false;
  assert !writeback[writeback_count-1].recorded & !writeback[writeback_count-1].filled
    "returned credit was used";
  writeback_count := writeback_count - 1;
  undefine writeback[writeback_count];
end;

-- MISS QUEUE

rule "top takes a miss path message"
  path_count > 0
==>
var
  m: miss_message_t;
  r: replay_t;
begin
  m := path[0];
  for i := 0 to PATH_DEPTH-1 do
    if i > 0 & i < path_count then
      path[i-1] := path[i];
    end;
  end;
  path_count := path_count - 1;
  undefine path[path_count];

  if m.writeback then
    record_writeback(m.writeback_handle);
  end;

  switch m.kind
  case MISS_FETCH:
    assert queue[m.entry].state = QUEUE_FREE "FETCH into a busy miss queue entry";
    queue[m.entry].state := QUEUE_WAIT;
    queue[m.entry].handle := m.handle;
    queue[m.entry].count := 1;
    queue[m.entry].merged[0].stage := m.stage;
    queue[m.entry].merged[0].lock := m.lock;
    queue[m.entry].filled := false;
  case MISS_MERGE:
    if queue[m.entry].state != QUEUE_FREE then
      assert queue[m.entry].handle = m.handle "MERGE into an entry of another handle";
      assert queue[m.entry].count < MERGE_SLOTS "merge list overflow";
      queue[m.entry].merged[queue[m.entry].count].stage := m.stage;
      queue[m.entry].merged[queue[m.entry].count].lock := m.lock;
      queue[m.entry].count := queue[m.entry].count + 1;
    else
      -- the fill has gone: replay at once
      assert late_count < LATE_DEPTH "late merges overflow";
      r.stage := m.stage;
      r.handle := m.handle;
      r.lock := m.lock;
      r.failed := false;
      late[late_count] := r;
      late_count := late_count + 1;
    end;
  case MISS_FILLED:
    assert queue[m.entry].state = QUEUE_REPLAY "FILLED for an entry with no fill";
    queue[m.entry].filled := true;
    if queue[m.entry].count = 0 then
      free_queue_entry(m.entry);
    end;
  case MISS_NONE:
  end;
end;

ruleset e: entry_t do
  -- AR and R are one step: while a handle's line is filling, no writeback of it can start.
  rule "miss queue reads memory, R OKAY"
    queue[e].state = QUEUE_WAIT & !recorded(queue[e].handle) & !error_recorded(queue[e].handle)
  ==>
  begin
    queue[e].state := QUEUE_FILL;
    queue[e].data := memory[queue[e].handle];
    queue[e].failed := false;
  end;

  rule "miss queue reads memory, R SLVERR"
    queue[e].state = QUEUE_WAIT & !recorded(queue[e].handle) & !error_recorded(queue[e].handle)
  ==>
  begin
    queue[e].state := QUEUE_FILL;
    queue[e].failed := true;
  end;

  rule "miss queue answers from an error record"
    queue[e].state = QUEUE_WAIT & !recorded(queue[e].handle) & error_recorded(queue[e].handle)
  ==>
  begin
    queue[e].state := QUEUE_FILL;
    queue[e].failed := true;
  end;

  rule "miss queue sends the fill"
    queue[e].state = QUEUE_FILL & !fill_full
  ==>
  begin
    fill_full := true;
    fill_entry := e;
    fill_error := queue[e].failed;
    if !queue[e].failed then
      fill_data := queue[e].data;
    end;
    queue[e].state := QUEUE_REPLAY;
    undefine queue[e].data;
  end;

  rule "miss queue sends a replay"
    queue[e].state = QUEUE_REPLAY & queue[e].count > 0 & replay_count < REPLAY_DEPTH
  ==>
  var
    r: replay_t;
  begin
    r.stage := queue[e].merged[0].stage;
    r.lock := queue[e].merged[0].lock;
    r.handle := queue[e].handle;
    r.failed := queue[e].failed;
    push_replay(r);
    for i := 0 to MERGE_SLOTS-1 do
      if i > 0 & i < queue[e].count then
        queue[e].merged[i-1] := queue[e].merged[i];
      end;
    end;
    queue[e].count := queue[e].count - 1;
    undefine queue[e].merged[queue[e].count];
    if queue[e].count = 0 & (queue[e].filled | !FILLED_MESSAGE) then
      free_queue_entry(e);
    end;
  end;
end;

rule "miss queue sends a late replay"
  late_count > 0 & replay_count < REPLAY_DEPTH
==>
begin
  push_replay(late[0]);
  for i := 0 to LATE_DEPTH-1 do
    if i > 0 & i < late_count then
      late[i-1] := late[i];
    end;
  end;
  late_count := late_count - 1;
  undefine late[late_count];
end;

-- WRITEBACK BUFFER AND MEMORY

rule "writeback buffer takes data"
  beats_count > 0
==>
var
  found: boolean;
begin
  found := false;
  for i := 0 to WRITEBACK_ENTRIES-1 do
    if !found & i < writeback_count then
      if !writeback[i].filled then
        writeback[i].filled := true;
        writeback[i].data := beats[0];
        found := true;
      end;
    end;
  end;
  assert found "writeback data without an entry";
  for i := 0 to WRITEBACK_ENTRIES-1 do
    if i > 0 & i < beats_count then
      beats[i-1] := beats[i];
    end;
  end;
  beats_count := beats_count - 1;
  undefine beats[beats_count];
end;

ruleset i: 0..WRITEBACK_ENTRIES-1 do
  rule "memory returns B OKAY"
    i < writeback_count & writeback[i].recorded & writeback[i].filled & !writeback[i].failed
  ==>
  begin
    memory[writeback[i].handle] := writeback[i].data;
    remove_writeback(i);
  end;

  rule "memory returns B SLVERR"
    i < writeback_count & writeback[i].recorded & writeback[i].filled & !writeback[i].failed
  ==>
  begin
    if error_count < ERROR_RECORDS then
      error_record[error_count] := writeback[i].handle;
      error_count := error_count + 1;
      remove_writeback(i);
    elsif ERROR_HOLD then
      writeback[i].failed := true;
      undefine writeback[i].data;
    else
      remove_writeback(i);
    end;
  end;

  rule "failed writeback moves to a free error record"
    i < writeback_count & writeback[i].failed & error_count < ERROR_RECORDS
  ==>
  begin
    error_record[error_count] := writeback[i].handle;
    error_count := error_count + 1;
    remove_writeback(i);
  end;
end;

ruleset i: 0..ERROR_RECORDS-1 do
  rule "software clears an error record"
    i < error_count
  ==>
  begin
    -- software accepts the lost write
    written[error_record[i]] := memory[error_record[i]];
    for j := 0 to ERROR_RECORDS-1 do
      if j > i & j < error_count then
        error_record[j-1] := error_record[j];
      end;
    end;
    error_count := error_count - 1;
    undefine error_record[error_count];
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
      (stage[s].hold[h] = HOLDING -> holder(s, h) & lock[s][h].returned)
      & (lock[s][h].valid -> stage[s].hold[h] != FREE)
    end
  end;

invariant "one line per handle"
  forall x: way_t do
    forall y: way_t do
      x = y | !line[x].valid | !line[y].valid | line[x].tag != line[y].tag
    end
  end;

invariant "cached contexts are current"
  forall w: way_t do
    !line[w].valid | line[w].filling | line[w].data = written[line[w].tag]
  end;

invariant "pinned lines have a holder"
  forall w: way_t do
    !line[w].pin
    | exists s: stage_t do exists h: handle_t do
        holder(s, h) & lock[s][h].placed & lock[s][h].way = w
      end end
  end;

liveness "every request is answered"
  forall s: stage_t do
    forall h: handle_t do stage[s].hold[h] != WAITING & !stage[s].reading[h] end
  end;

-- COLLISIONS THAT EVERY RUN MUST REACH

cover "the lock table is full"
  lock_count = LOCK_ENTRIES;

cover "a READ_LOCK is parked"
  LOCK_ENTRIES < 2 | exists s: stage_t do exists h: handle_t do lock[s][h].valid & lock[s][h].position > 0 end end;

cover "a merge list is full"
  exists e: entry_t do queue[e].state != QUEUE_FREE & queue[e].count = MERGE_SLOTS end;

cover "a FETCH waits for a writeback of its handle"
  exists e: entry_t do queue[e].state = QUEUE_WAIT & recorded(queue[e].handle) end;

cover "writeback data arrives before its handle"
  exists i: writeback_index_t do i < writeback_count & writeback[i].filled & !writeback[i].recorded end;

cover "a failed fill"
  fill_full & fill_error;

cover "a failed writeback is held as an error record"
  exists i: writeback_index_t do i < writeback_count & writeback[i].failed end;
