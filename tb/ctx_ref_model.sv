package ctx_ref_model;

  import ctx_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // HANDLE STATE
  class handle_record;
    context_t values [$];
    longint write_cycle [$];
    int write_stage [$];
    int known_index;
    int holder;
    bit holder_has_data;
    int release_request;
    int lock_pending [$];

    function new(context_t first);
      values.push_back(first);
      write_cycle.push_back(-64'sd1000000);
      write_stage.push_back(-1);
      known_index = 0;
      holder = -1;
      holder_has_data = 0;
      release_request = -1;
    endfunction
  endclass

  typedef struct {
    int id;
    int tag;
    int stage;
    int op;
    int handle;
    context_t data;
    int beats;
    longint cycle;
    int allow;
    int min_index;
    int got_beats;
    context_t read_data;
    int overtaken_by;
    bit timed_out;
  } request_t;

  request_t requests [int];
  int outstanding [STAGES][$];
  int open_response [longint];
  handle_record handles [int];
  int next_id = 0;

  // SETTINGS
  // Order between stages is free, so a READ_LOCK counts as overtaken only by one made order_slack cycles after it,
  // and another stage's READ may miss a write for flight_cycles after its last transfer. A silent EVICT_UNLOCK is
  // taken as done when no BUSY has come back evict_confirm_cycles after it.
  int order_slack = 64;
  int flight_cycles = 100;
  int answer_timeout = 4000;
  int evict_confirm_cycles = 200;

  // STATISTICS
  longint grants = 0;
  longint reads_ok = 0;
  longint refusals_busy = 0;
  longint refusals_error = 0;

  function automatic handle_record record(int handle);
    if (!handles.exists(handle)) begin
      handles[handle] = new(memory_read(line_of(handle)));
    end
    return handles[handle];
  endfunction

  function automatic string describe(int id);
    request_t request;
    request = requests[id];
    return $sformatf("%s %s of handle 0x%05h (request at cycle %0d, tag %0d)", stage_name(request.stage),
                     op_name(request.op), request.handle, request.cycle, request.tag);
  endfunction

  function automatic bit lock_may_be_granted(int stage, int handle);
    foreach (outstanding[stage][i]) begin
      int id;
      id = outstanding[stage][i];
      if (requests[id].handle == handle && requests[id].op == OP_READ_LOCK &&
          (requests[id].allow & ALLOW_OK) != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit stage_free(int stage, int handle);
    foreach (outstanding[stage][i]) begin
      if (requests[outstanding[stage][i]].handle == handle) return 0;
    end
    return 1;
  endfunction

  function automatic int holder_of(int handle);
    if (!handles.exists(handle)) return -1;
    return handles[handle].holder;
  endfunction

  function automatic context_t last_value(int handle);
    handle_record entry;
    entry = record(handle);
    return entry.values[entry.values.size() - 1];
  endfunction

  function automatic bit idle();
    for (int s = 0; s < STAGES; s++) begin
      if (outstanding[s].size() != 0) return 0;
    end
    return open_response.size() == 0;
  endfunction

  function automatic void remove_outstanding(int stage, int id);
    for (int i = 0; i < outstanding[stage].size(); i++) begin
      if (outstanding[stage][i] == id) begin
        outstanding[stage].delete(i);
        return;
      end
    end
  endfunction

  function automatic void remove_pending_lock(handle_record entry, int id);
    for (int i = 0; i < entry.lock_pending.size(); i++) begin
      if (entry.lock_pending[i] == id) begin
        entry.lock_pending.delete(i);
        return;
      end
    end
  endfunction

  // RELEASES
  function automatic void apply_release(handle_record entry, request_t request);
    if (request.op == OP_WRITE_UNLOCK) begin
      entry.values.push_back(request.data);
      entry.write_cycle.push_back(request.cycle);
      entry.write_stage.push_back(request.stage);
    end
    entry.holder = -1;
    entry.holder_has_data = 0;
    entry.release_request = -1;
  endfunction

  function automatic void confirm_release(handle_record entry);
    int id;
    request_t request;
    id = entry.release_request;
    request = requests[id];
    remove_outstanding(request.stage, id);
    apply_release(entry, request);
    if (outcome_status.exists(request.tag) && outcome_status[request.tag] == OUT_PENDING) begin
      outcome_status[request.tag] = OUT_SENT;
      outcome_cycle[request.tag] = request.cycle;
    end
    requests.delete(id);
  endfunction

  // REQUESTS
  function automatic int model_request(int tag, int stage, int op, int handle, context_t data, int beats,
                                       int expect_mask, longint now, output bit answer_expected);
    request_t request;
    handle_record entry;
    int derived;
    bit holds;
    bit open_lock;
    bit ambiguous;

    entry = record(handle);
    request.id = next_id;
    next_id++;
    request.tag = tag;
    request.stage = stage;
    request.op = op;
    request.handle = handle;
    request.data = data;
    request.beats = beats;
    request.cycle = now;
    request.min_index = 0;
    request.got_beats = 0;
    request.read_data = '0;
    request.overtaken_by = -1;
    request.timed_out = 0;
    holds = entry.holder == stage && entry.release_request < 0;
    open_lock = lock_may_be_granted(stage, handle);
    ambiguous = 0;

    case (op)
      OP_READ_LOCK: begin
        if (holds) begin
          derived = ALLOW_ERROR;
        end else if (open_lock) begin
          derived = ALLOW_OK | ALLOW_BUSY | ALLOW_ERROR;
          ambiguous = 1;
        end else begin
          derived = ALLOW_OK | ALLOW_BUSY;
        end
      end
      OP_READ: begin
        derived = ALLOW_OK | ALLOW_BUSY;
        request.min_index = entry.known_index;
        for (int k = entry.values.size() - 1; k > request.min_index; k--) begin
          if (entry.write_cycle[k] + flight_cycles < now ||
              (entry.write_stage[k] == stage && entry.write_cycle[k] < now)) begin
            request.min_index = k;
            break;
          end
        end
      end
      OP_WRITE_UNLOCK, OP_UNLOCK, OP_EVICT_UNLOCK: begin
        if (holds && entry.holder_has_data) begin
          if (op == OP_WRITE_UNLOCK && beats != 4) begin
            derived = ALLOW_ERROR;
          end else if (op == OP_EVICT_UNLOCK) begin
            derived = ALLOW_SILENT | ALLOW_BUSY;
          end else begin
            derived = ALLOW_SILENT;
          end
        end else if (holds || open_lock) begin
          derived = ALLOW_SILENT | ALLOW_BUSY | ALLOW_ERROR;
          ambiguous = 1;
        end else begin
          derived = ALLOW_ERROR;
        end
      end
      default: begin
        derived = ALLOW_ERROR;
      end
    endcase

    if (ambiguous && expect_mask == 0) begin
      fail($sformatf("bench sequence: %s %s of handle 0x%05h has an open outcome", stage_name(stage), op_name(op),
                     handle));
    end
    request.allow = expect_mask != 0 ? expect_mask : derived;
    requests[request.id] = request;

    if (op == OP_READ_LOCK) begin
      entry.lock_pending.push_back(request.id);
    end
    if (op == OP_WRITE_UNLOCK || op == OP_UNLOCK || op == OP_EVICT_UNLOCK) begin
      if (request.allow == ALLOW_SILENT) begin
        apply_release(entry, request);
      end else if ((request.allow & ALLOW_SILENT) != 0) begin
        entry.release_request = request.id;
      end
    end

    answer_expected = (request.allow & (ALLOW_OK | ALLOW_BUSY | ALLOW_ERROR)) != 0;
    if (answer_expected) begin
      outstanding[stage].push_back(request.id);
    end else begin
      requests.delete(request.id);
    end
    return request.id;
  endfunction

  // GRANTS AND DATA
  function automatic void grant(int id, longint now);
    handle_record entry;
    request_t request;
    request = requests[id];
    entry = record(request.handle);
    if (entry.holder == request.stage && entry.release_request < 0) begin
      fail($sformatf("%s granted while its stage already holds the handle", describe(id)));
    end else if (entry.holder >= 0) begin
      if (entry.release_request >= 0) begin
        confirm_release(entry);
      end else begin
        fail($sformatf("%s granted while %s holds the handle", describe(id), stage_name(entry.holder)));
      end
    end
    remove_pending_lock(entry, id);
    foreach (entry.lock_pending[i]) begin
      int other;
      other = entry.lock_pending[i];
      if (requests[other].cycle + order_slack < request.cycle && requests[other].overtaken_by < 0) begin
        requests[other].overtaken_by = id;
      end
    end
    entry.holder = request.stage;
    entry.holder_has_data = 0;
    grants++;
  endfunction

  function automatic void finish_data(int id, longint now);
    handle_record entry;
    request_t request;
    int last;
    int found;
    int upper;
    request = requests[id];
    entry = record(request.handle);
    last = entry.values.size() - 1;

    if (request.op == OP_READ_LOCK) begin
      if (request.read_data != entry.values[last]) begin
        fail($sformatf("%s returned %0h, expected the last written value %0h", describe(id), request.read_data,
                       entry.values[last]));
      end
      entry.known_index = last;
      if (entry.holder == request.stage) entry.holder_has_data = 1;
      if (request.overtaken_by >= 0) begin
        fail($sformatf("grant order: %s was granted after a READ_LOCK of the same handle made %0d or more cycles later",
                       describe(id), order_slack));
      end
    end else begin
      upper = request.min_index;
      for (int k = last; k >= request.min_index; k--) begin
        if (entry.write_cycle[k] < now) begin
          upper = k;
          break;
        end
      end
      found = -1;
      for (int k = upper; k >= request.min_index; k--) begin
        if (entry.values[k] == request.read_data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        int older;
        older = -1;
        for (int k = 0; k < request.min_index; k++) begin
          if (entry.values[k] == request.read_data) older = k;
        end
        if (older >= 0) begin
          fail($sformatf("%s returned the stale value of write %0d, the oldest allowed is write %0d", describe(id),
                         older, request.min_index));
        end else begin
          fail($sformatf("%s returned %0h, which the handle never held (expected %0h)", describe(id), request.read_data,
                         entry.values[upper]));
        end
      end else if (found > entry.known_index) begin
        entry.known_index = found;
      end
    end

    reads_ok++;
    remove_outstanding(request.stage, id);
    outcome_data[request.tag] = request.read_data;
    outcome_cycle[request.tag] = now;
    requests.delete(id);
  endfunction

  function automatic void finish_refusal(int id, int status, longint now);
    handle_record entry;
    request_t request;
    request = requests[id];
    entry = record(request.handle);
    if (request.op == OP_READ_LOCK) begin
      remove_pending_lock(entry, id);
    end
    if (entry.release_request == id) begin
      entry.release_request = -1;
    end
    if (status == ST_BUSY) refusals_busy++;
    if (status == ST_ERROR) refusals_error++;
    remove_outstanding(request.stage, id);
    outcome_cycle[request.tag] = now;
    requests.delete(id);
  endfunction

  // RESPONSES
  function automatic void model_response(int stage, int handle, int op, int status, int beat, bit [127:0] data,
                                         longint now, output int done_tag, output int done_status,
                                         output int first_tag);
    longint key;
    int id;
    int pick;
    int mask;
    done_tag = -1;
    done_status = -1;
    first_tag = -1;
    key = longint'(stage) * BANKS + longint'(bank_of(handle));

    // A bank never interleaves two answers at one port, and every beat names the operation answered
    if (open_response.exists(key)) begin
      id = open_response[key];
      if (status != ST_OK || handle != requests[id].handle || op != requests[id].op ||
          beat != requests[id].got_beats) begin
        fail($sformatf("%s: %s beat %0d for %s of handle 0x%05h arrived where its beat %0d was due", describe(id),
                       status_name(status), beat, op_name(op), handle, requests[id].got_beats));
        open_response.delete(key);
        return;
      end
      requests[id].read_data[beat * 128 +: 128] = data;
      requests[id].got_beats++;
      if (requests[id].got_beats == 4) begin
        open_response.delete(key);
        done_tag = requests[id].tag;
        done_status = ST_OK;
        finish_data(id, now);
      end
      return;
    end

    if (status > ST_ERROR) begin
      fail($sformatf("%s response for handle 0x%05h with reserved status %0d", stage_name(stage), handle, status));
      return;
    end
    if (beat != 0) begin
      fail($sformatf("%s response beat %0d for handle 0x%05h without its beat 0", stage_name(stage), beat, handle));
      return;
    end
    if (status != ST_OK && data != '0) begin
      fail($sformatf("%s %s for handle 0x%05h carries data %0h", stage_name(stage), status_name(status), handle, data));
    end

    mask = status == ST_OK ? ALLOW_OK : (status == ST_BUSY ? ALLOW_BUSY : ALLOW_ERROR);
    pick = -1;
    foreach (outstanding[stage][i]) begin
      int candidate;
      candidate = outstanding[stage][i];
      if (pick < 0 && requests[candidate].handle == handle && requests[candidate].op == op &&
          (requests[candidate].allow & mask) != 0) begin
        pick = candidate;
      end
    end
    if (pick < 0) begin
      string expected;
      expected = "";
      foreach (outstanding[stage][i]) begin
        if (requests[outstanding[stage][i]].handle == handle) begin
          expected = {expected, " ", describe(outstanding[stage][i]),
                      $sformatf(" allows %0d;", requests[outstanding[stage][i]].allow)};
        end
      end
      fail($sformatf("%s %s for %s of handle 0x%05h answers no request:%s", stage_name(stage), status_name(status),
                     op_name(op), handle, expected));
      return;
    end

    first_tag = requests[pick].tag;
    if (status == ST_OK) begin
      if (requests[pick].op == OP_READ_LOCK) grant(pick, now);
      requests[pick].read_data[127:0] = data;
      requests[pick].got_beats = 1;
      open_response[key] = pick;
      return;
    end

    done_tag = requests[pick].tag;
    done_status = status;
    finish_refusal(pick, status, now);
  endfunction

  // TIME
  function automatic void model_tick(longint now);
    for (int s = 0; s < STAGES; s++) begin
      for (int i = outstanding[s].size() - 1; i >= 0; i--) begin
        int id;
        handle_record entry;
        id = outstanding[s][i];
        entry = record(requests[id].handle);
        if (entry.release_request == id && now - requests[id].cycle > evict_confirm_cycles) begin
          confirm_release(entry);
        end else if (!requests[id].timed_out && now - requests[id].cycle > answer_timeout) begin
          fail($sformatf("%s has no answer after %0d cycles", describe(id), answer_timeout));
          requests[id].timed_out = 1;
        end
      end
    end
  endfunction

  function automatic void report_unanswered();
    for (int s = 0; s < STAGES; s++) begin
      foreach (outstanding[s][i]) begin
        fail($sformatf("%s was never answered", describe(outstanding[s][i])));
      end
    end
    foreach (open_response[key]) begin
      fail($sformatf("%s stopped after %0d beats", describe(open_response[key]),
                     requests[open_response[key]].got_beats));
    end
  endfunction

  // RESETS AND MEMORY
  function automatic void rebuild_from_memory();
    int keys [$];
    foreach (handles[h]) keys.push_back(h);
    foreach (keys[i]) begin
      handles[keys[i]] = new(memory_read(line_of(keys[i])));
    end
  endfunction

  function automatic void model_reset_core();
    for (int s = 0; s < STAGES; s++) begin
      foreach (outstanding[s][i]) begin
        int tag;
        tag = requests[outstanding[s][i]].tag;
        if (outcome_status.exists(tag) && outcome_status[tag] == OUT_PENDING) outcome_status[tag] = OUT_DROPPED;
      end
      outstanding[s].delete();
    end
    open_response.delete();
    requests.delete();
    rebuild_from_memory();
  endfunction

  // A failed writeback loses the dirty value, and memory keeps the one before it
  function automatic void model_write_failed(int handle);
    handle_record entry;
    entry = record(handle);
    entry.values.delete();
    entry.write_cycle.delete();
    entry.write_stage.delete();
    entry.values.push_back(memory_read(line_of(handle)));
    entry.write_cycle.push_back(-64'sd1000000);
    entry.write_stage.push_back(-1);
    entry.known_index = 0;
  endfunction

  function automatic void check_memory();
    int checked;
    checked = 0;
    foreach (handles[h]) begin
      context_t expected;
      expected = handles[h].values[handles[h].values.size() - 1];
      if (memory_read(line_of(h)) != expected) begin
        fail($sformatf("memory holds %0h for handle 0x%05h, expected %0h", memory_read(line_of(h)), h, expected));
      end
      checked++;
    end
    note($sformatf("memory checked for %0d handles", checked));
  endfunction

endpackage
