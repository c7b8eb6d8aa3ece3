module ctx_stage_driver
  import ctx_bench_pkg::*;
  import ctx_ref_model::*;
(
  input  int                  stage,
  input  logic                clk,
  input  longint              cycle,

  output logic                req_valid,
  input  logic                req_ready,
  output logic [2:0]          req_op,
  output logic [19:0]         req_handle,
  output logic [127:0]        req_data,
  output logic                req_last,

  input  logic                rsp_valid,
  input  logic [19:0]         rsp_handle,
  input  logic [2:0]          rsp_op,
  input  logic [1:0]          rsp_status,
  input  logic [1:0]          rsp_beat,
  input  logic [127:0]        rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // AGENT MODES
  localparam int AGENT_OFF = 0;
  localparam int AGENT_WORKLOAD = 1;
  localparam int AGENT_RANDOM = 2;
  localparam int AGENT_LOCK_READ = 3;

  int stream;

  assign stream = stage + 1;

  // TRANSFER STATE
  item_t current;
  bit has_current;
  int beat_index;
  item_t retries [$];
  item_t followups [$];
  item_t items [int];
  bit ignore_responses;

  // NEXT OUTPUTS
  logic next_valid;
  logic [2:0] next_op;
  logic [19:0] next_handle;
  logic [127:0] next_data;
  logic next_last;

  // AGENT SETTINGS
  int agent_mode;
  int own_handles [$];
  int shared_handles [$];
  int max_inflight;
  int lock_percent;
  int shared_percent;
  int write_percent;
  int evict_percent;
  int error_percent;
  int hold_max;
  int gap_percent;
  int relock_percent;
  int pause_beat;
  int busy_tag [int];

  initial begin
    has_current = 0;
    beat_index = 0;
    ignore_responses = 1;
    agent_mode = AGENT_OFF;
    max_inflight = 8;
    lock_percent = 90;
    shared_percent = 10;
    write_percent = 90;
    evict_percent = 0;
    error_percent = 0;
    hold_max = 0;
    gap_percent = 0;
    relock_percent = 0;
    pause_beat = -1;
    next_valid = 0;
    next_op = '0;
    next_handle = '0;
    next_data = '0;
    next_last = 0;
    req_valid = 0;
    req_op = '0;
    req_handle = '0;
    req_data = '0;
    req_last = 0;
  end

  // CONTROL FROM THE TESTS
  function automatic void flush();
    has_current = 0;
    beat_index = 0;
    retries.delete();
    followups.delete();
    items.delete();
    busy_tag.delete();
    stage_queue[stage].delete();
    next_valid = 0;
  endfunction

  function automatic bit idle();
    return !has_current && retries.size() == 0 && followups.size() == 0 && stage_queue[stage].size() == 0;
  endfunction

  function automatic void set_agent(int mode);
    agent_mode = mode;
  endfunction

  // FOLLOW-UPS AFTER A GRANT
  function automatic item_t make_item(int op, int handle, context_t data, int beats, int expect_mask, longint at_cycle,
                                      int then_action);
    item_t item;
    item.tag = next_tag;
    next_tag++;
    item.op = op;
    item.handle = handle;
    item.data = data;
    item.beats = beats;
    item.expect_mask = expect_mask;
    item.retry_busy = 1;
    item.at_cycle = at_cycle;
    item.then_action = then_action;
    item.then_delay = 0;
    item.rounds = 0;
    outcome_status[item.tag] = OUT_PENDING;
    return item;
  endfunction

  function automatic void chain(int from_tag, item_t item);
    followup_tag[from_tag] = item.tag;
    followups.push_back(item);
  endfunction

  function automatic void start_followup(item_t granted, context_t value, longint now);
    item_t item;
    longint at;
    context_t changed;
    at = now + granted.then_delay;
    changed = changed_context(value, stage, now, granted.tag);
    case (granted.then_action)
      THEN_WRITE: begin
        item = make_item(OP_WRITE_UNLOCK, granted.handle, changed, 4, 0, at, THEN_NONE);
        chain(granted.tag, item);
      end
      THEN_UNLOCK: begin
        item = make_item(OP_UNLOCK, granted.handle, '0, 1, 0, at, THEN_NONE);
        chain(granted.tag, item);
      end
      THEN_UNLOCK_RELOCK: begin
        item_t again;
        item = make_item(OP_UNLOCK, granted.handle, '0, 1, 0, at, THEN_NONE);
        again = make_item(OP_READ_LOCK, granted.handle, '0, 1, 0, at, THEN_UNLOCK);
        again.then_delay = granted.then_delay;
        followup_tag[granted.tag] = item.tag;
        followup_tag[item.tag] = again.tag;
        followups.push_back(item);
        followups.push_back(again);
      end
      THEN_EVICT: begin
        item = make_item(OP_EVICT_UNLOCK, granted.handle, '0, 1, 0, at, THEN_NONE);
        chain(granted.tag, item);
      end
      THEN_SHORT_WRITE, THEN_LONG_WRITE: begin
        item_t second;
        item = make_item(OP_WRITE_UNLOCK, granted.handle, ~changed, granted.then_action == THEN_SHORT_WRITE ? 2 : 5, 0,
                         at, THEN_NONE);
        item.retry_busy = 0;
        second = make_item(OP_WRITE_UNLOCK, granted.handle, changed, 4, 0, at, THEN_NONE);
        followup_tag[granted.tag] = item.tag;
        followup_tag[item.tag] = second.tag;
        followups.push_back(item);
        followups.push_back(second);
      end
      THEN_DOUBLE_LOCK: begin
        item_t second;
        item = make_item(OP_READ_LOCK, granted.handle, '0, 1, 0, at, THEN_NONE);
        item.retry_busy = 0;
        second = make_item(OP_WRITE_UNLOCK, granted.handle, changed, 4, 0, at, THEN_NONE);
        followup_tag[granted.tag] = item.tag;
        followup_tag[item.tag] = second.tag;
        followups.push_back(item);
        followups.push_back(second);
      end
      THEN_WRITE_RELOCK: begin
        item = make_item(OP_WRITE_UNLOCK, granted.handle, changed, 4, 0, at, THEN_NONE);
        chain(granted.tag, item);
        if (granted.rounds > 0) begin
          item_t again;
          again = make_item(OP_READ_LOCK, granted.handle, '0, 1, 0, at, THEN_WRITE_RELOCK);
          again.then_delay = granted.then_delay;
          again.rounds = granted.rounds - 1;
          followup_tag[item.tag] = again.tag;
          followups.push_back(again);
        end
      end
      THEN_WRITE_EVICT: begin
        item_t second;
        item = make_item(OP_WRITE_UNLOCK, granted.handle, changed, 4, 0, at, THEN_NONE);
        second = make_item(OP_READ_LOCK, granted.handle, '0, 1, 0, at, THEN_EVICT);
        followup_tag[granted.tag] = item.tag;
        followup_tag[item.tag] = second.tag;
        followups.push_back(item);
        followups.push_back(second);
      end
      default: begin
      end
    endcase
  endfunction

  // ANSWERS
  function automatic void finish(int tag, int status, longint now);
    item_t item;
    if (!items.exists(tag)) begin
      return;
    end
    item = items[tag];
    if (status == ST_BUSY && item.retry_busy) begin
      retry_count[tag] = retry_count.exists(tag) ? retry_count[tag] + 1 : 1;
      if (retry_count[tag] > 3000) begin
        fail($sformatf("%s %s of handle 0x%05h refused BUSY %0d times", stage_name(stage), op_name(item.op),
                       item.handle, retry_count[tag]));
        item.retry_busy = 0;
      end else begin
        item.at_cycle = now + random_range(stream, 1, 8);
        retries.push_back(item);
        return;
      end
    end
    items.delete(tag);
    if (status == ST_OK && item.op == OP_READ_LOCK && item.then_action != THEN_NONE && outcome_data.exists(tag)) begin
      start_followup(item, outcome_data[tag], now);
    end
    if (status == ST_OK && (item.op == OP_READ_LOCK || item.op == OP_READ) && now >= window_start &&
        now < window_end) begin
      window_reads++;
    end
    outcome_status[tag] = status;
    outcome_cycle[tag] = now;
  endfunction

  // A READ_LOCK that follows its stage's own WRITE_UNLOCK or UNLOCK goes next, so that it meets the release in the bank
  function automatic void send_next(int tag);
    for (int i = 0; i < followups.size(); i++) begin
      if (followups[i].tag == tag && followups[i].op == OP_READ_LOCK &&
          (followups[i].then_action == THEN_WRITE_RELOCK || followups[i].then_action == THEN_UNLOCK)) begin
        item_t item;
        item = followups[i];
        followups.delete(i);
        followups.push_front(item);
        return;
      end
    end
  endfunction

  function automatic void transferred(longint now);
    bit answer_expected;
    int id;
    if (current.op == OP_WRITE_UNLOCK && current.beats == 4 && now >= window_start && now < window_end) begin
      window_writes++;
    end
    id = model_request(current.tag, stage, current.op, current.handle, current.data, current.beats, current.expect_mask,
                       now, answer_expected);
    sent_cycle[current.tag] = now;
    if ((current.op == OP_WRITE_UNLOCK || current.op == OP_UNLOCK) && followup_tag.exists(current.tag)) begin
      send_next(followup_tag[current.tag]);
    end
    if (answer_expected) begin
      items[current.tag] = current;
    end else begin
      items.delete(current.tag);
      outcome_status[current.tag] = OUT_SENT;
      outcome_cycle[current.tag] = now;
    end
    has_current = 0;
  endfunction

  // AGENT
  function automatic bit handle_free(int handle);
    if (busy_tag.exists(handle)) begin
      if (!chain_final(busy_tag[handle])) return 0;
      busy_tag.delete(handle);
    end
    return stage_free(stage, handle);
  endfunction

  function automatic int inflight();
    int count;
    int done [$];
    count = 0;
    foreach (busy_tag[h]) begin
      if (chain_final(busy_tag[h])) done.push_back(h);
      else count++;
    end
    foreach (done[i]) busy_tag.delete(done[i]);
    return count;
  endfunction

  function automatic int pick_handle(bit from_shared);
    int handle;
    if (from_shared && shared_handles.size() > 0) begin
      handle = shared_handles[random_range(stream, 0, shared_handles.size() - 1)];
      return handle_free(handle) ? handle : -1;
    end
    for (int tries = 0; tries < 8 && own_handles.size() > 0; tries++) begin
      handle = own_handles[random_range(stream, 0, own_handles.size() - 1)];
      if (handle_free(handle)) return handle;
    end
    return -1;
  endfunction

  function automatic void workload_step();
    int handle;
    int tag;
    if (stage_queue[stage].size() > 1 || followups.size() > 1) return;
    if (inflight() >= max_inflight) return;
    handle = pick_handle(chance(stream, shared_percent));
    if (handle < 0) return;
    if (chance(stream, lock_percent)) begin
      tag = issue(stage, OP_READ_LOCK, handle, '0, 1, 0, 1, 0, chance(stream, write_percent) ? THEN_WRITE : THEN_UNLOCK,
                  hold_max > 0 ? random_range(stream, 0, hold_max) : 0);
    end else begin
      tag = issue(stage, OP_READ, handle);
    end
    busy_tag[handle] = tag;
  endfunction

  // Requests not yet answered, with those still to be sent
  function automatic int open_requests();
    return outstanding[stage].size() + int'(has_current) + retries.size() + followups.size() +
           stage_queue[stage].size();
  endfunction

  // READs go to any handle of the list, and READ_LOCKs to one that the stage neither holds nor waits for. Every lock
  // is released by UNLOCK, and some are taken again at once.
  function automatic void lock_read_step();
    int handle;
    int tag;
    int then_action;
    if (stage_queue[stage].size() > 1 || followups.size() > 1) return;
    if (open_requests() >= max_inflight) return;
    handle = own_handles[random_range(stream, 0, own_handles.size() - 1)];
    if (!chance(stream, lock_percent)) begin
      tag = issue(stage, OP_READ, handle);
      return;
    end
    if (busy_tag.exists(handle) && !chain_final(busy_tag[handle])) return;
    then_action = chance(stream, relock_percent) ? THEN_UNLOCK_RELOCK : THEN_UNLOCK;
    tag = issue(stage, OP_READ_LOCK, handle, '0, 1, 0, 1, 0, then_action, random_range(stream, 0, hold_max));
    busy_tag[handle] = tag;
  endfunction

  function automatic void random_step();
    int handle;
    int tag;
    int choice;
    int then_action;
    if (stage_queue[stage].size() > 0 || !chance(stream, 40)) return;
    if (inflight() >= max_inflight) return;
    handle = pick_handle(1);
    if (handle < 0) return;
    if (holder_of(handle) == stage) return;
    choice = random_range(stream, 0, 99);
    if (choice < 45) begin
      then_action = random_range(stream, 0, 99) < write_percent ? THEN_WRITE : THEN_UNLOCK;
      if (chance(stream, evict_percent)) then_action = chance(stream, 50) ? THEN_EVICT : THEN_WRITE_EVICT;
      if (chance(stream, error_percent)) begin
        case (random_range(stream, 0, 2))
          0: then_action = THEN_SHORT_WRITE;
          1: then_action = THEN_LONG_WRITE;
          default: then_action = THEN_DOUBLE_LOCK;
        endcase
      end
      tag = issue(stage, OP_READ_LOCK, handle, '0, 1, 0, 1, 0, then_action, random_range(stream, 0, hold_max));
    end else if (choice < 85 - error_percent) begin
      tag = issue(stage, OP_READ, handle);
    end else if (choice < 97) begin
      case (random_range(stream, 0, 2))
        0: tag = issue(stage, OP_UNLOCK, handle);
        1: tag = issue(stage, OP_WRITE_UNLOCK, handle, ~memory_read(line_of(handle)), 4);
        default: tag = issue(stage, OP_EVICT_UNLOCK, handle);
      endcase
    end else begin
      tag = issue(stage, random_range(stream, 5, 7), handle);
    end
    busy_tag[handle] = tag;
  endfunction

  // SELECTION
  function automatic bit take_ready(ref item_t list [$], input longint now);
    for (int i = 0; i < list.size(); i++) begin
      if (list[i].at_cycle <= now) begin
        current = list[i];
        list.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void select_next(longint now);
    if (has_current) return;
    if (take_ready(retries, now) || take_ready(followups, now)) begin
      has_current = 1;
    end else if (stage_queue[stage].size() > 0 && stage_queue[stage][0].at_cycle <= now) begin
      current = stage_queue[stage].pop_front();
      has_current = 1;
    end
    if (has_current) begin
      beat_index = 0;
      items[current.tag] = current;
    end
  endfunction

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    int done_tag;
    int done_status;
    int first_tag;

    if (req_valid && req_ready && has_current) begin
      if (current.op == OP_WRITE_UNLOCK && beat_index < current.beats - 1) begin
        beat_index++;
      end else begin
        transferred(cycle);
      end
    end

    if (rsp_valid && !ignore_responses) begin
      model_response(stage, int'(rsp_handle), int'(rsp_op), int'(rsp_status), int'(rsp_beat), rsp_data, cycle,
                     done_tag, done_status, first_tag);
      if (first_tag >= 0) first_beat_cycle[first_tag] = cycle;
      if (done_tag >= 0) begin
        finish(done_tag, done_status, cycle);
      end
    end

    case (agent_mode)
      AGENT_WORKLOAD: workload_step();
      AGENT_RANDOM: random_step();
      AGENT_LOCK_READ: lock_read_step();
      default: begin
      end
    endcase

    select_next(cycle);

    // A stage may drop a transfer that has not been taken, and pause inside a WRITE_UNLOCK
    next_valid = has_current && !(gap_percent > 0 && chance(stream, gap_percent));
    if (has_current && current.op == OP_WRITE_UNLOCK && beat_index == pause_beat) next_valid = 0;
    if (has_current) begin
      next_op = 3'(current.op);
      next_handle = 20'(current.handle);
      next_data = current.op == OP_WRITE_UNLOCK ? current.data[(beat_index % 4) * 128 +: 128] : '0;
      next_last = current.op == OP_WRITE_UNLOCK ? beat_index == current.beats - 1 : 1'b1;
    end else begin
      next_op = '0;
      next_handle = '0;
      next_data = '0;
      next_last = 0;
    end
  end

  always @(negedge clk) begin
    req_valid = next_valid;
    req_op = next_op;
    req_handle = next_handle;
    req_data = next_data;
    req_last = next_last;
  end

endmodule
