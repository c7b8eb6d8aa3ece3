package ctx_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // CODES OF THE STAGE INTERFACE
  localparam int OP_READ_LOCK = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE_UNLOCK = 2;
  localparam int OP_UNLOCK = 3;
  localparam int OP_EVICT_UNLOCK = 4;

  localparam int ST_OK = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_ERROR = 2;

  localparam int STAGES = 4;
  localparam int BANKS = 8;
  localparam int LOCK_ENTRIES = 32;

  // REGISTER OFFSETS
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h04;
  localparam int REG_STATUS = 'h08;
  localparam int REG_BASE_LO = 'h0C;
  localparam int REG_BASE_HI = 'h10;
  localparam int REG_WB_ERROR0 = 'h14;
  localparam int REG_WB_ERROR1 = 'h18;
  localparam int REG_WB_ERROR_CLEAR = 'h1C;
  localparam int REG_HITS = 'h20;
  localparam int REG_MISSES = 'h24;
  localparam int REG_MERGES = 'h28;
  localparam int REG_BUSY = 'h2C;
  localparam int REG_AXI_ERRORS = 'h30;
  localparam bit [31:0] ID_VALUE = 32'h4354_5801;

  // OUTCOMES OF AN ISSUED ITEM
  localparam int OUT_PENDING = -1;
  localparam int OUT_SENT = 3;
  localparam int OUT_DROPPED = 4;

  // ALLOWED ANSWERS
  localparam int ALLOW_OK = 1;
  localparam int ALLOW_BUSY = 2;
  localparam int ALLOW_ERROR = 4;
  localparam int ALLOW_SILENT = 8;

  // ACTIONS AFTER A GRANT
  localparam int THEN_NONE = 0;
  localparam int THEN_WRITE = 1;
  localparam int THEN_UNLOCK = 2;
  localparam int THEN_EVICT = 3;
  localparam int THEN_SHORT_WRITE = 4;
  localparam int THEN_LONG_WRITE = 5;
  localparam int THEN_DOUBLE_LOCK = 6;
  localparam int THEN_WRITE_EVICT = 7;
  localparam int THEN_WRITE_RELOCK = 8;
  localparam int THEN_UNLOCK_RELOCK = 9;

  typedef bit [511:0] context_t;

  typedef struct {
    int tag;
    int op;
    int handle;
    context_t data;
    int beats;
    int expect_mask;
    bit retry_busy;
    longint at_cycle;
    int then_action;
    int then_delay;
    int rounds;
  } item_t;

  // RUN STATE
  longint unsigned ctx_base = 0;
  longint last_cycle = 0;
  int error_count = 0;
  int note_limit = 40;

  // STAGE COMMAND QUEUES AND OUTCOMES
  item_t stage_queue [STAGES][$];
  int next_tag = 0;
  int outcome_status [int];
  context_t outcome_data [int];
  longint outcome_cycle [int];
  longint sent_cycle [int];
  longint first_beat_cycle [int];
  int followup_tag [int];
  int retry_count [int];

  // REGISTER ACCESSES
  typedef struct {
    int ticket;
    bit write;
    int address;
    bit [31:0] data;
    int size;
  } register_access_t;

  register_access_t register_queue [$];
  int next_ticket = 0;
  int register_wait_limit = 16;
  int register_response [int];
  bit [31:0] register_data [int];

  // THROUGHPUT WINDOW
  longint window_start = 64'h7FFF_FFFF_FFFF_FFFF;
  longint window_end = 64'h7FFF_FFFF_FFFF_FFFF;
  longint window_reads = 0;
  longint window_writes = 0;

  // RANDOM NUMBER STATE
  longint unsigned random_state [8];

  function automatic string stage_name(int stage);
    case (stage)
      0: return "rx";
      1: return "ack";
      2: return "tx";
      3: return "cmd";
      default: return "wb";
    endcase
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ_LOCK: return "READ_LOCK";
      OP_READ: return "READ";
      OP_WRITE_UNLOCK: return "WRITE_UNLOCK";
      OP_UNLOCK: return "UNLOCK";
      OP_EVICT_UNLOCK: return "EVICT_UNLOCK";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_ERROR: return "ERROR";
      OUT_SENT: return "SENT";
      OUT_DROPPED: return "DROPPED";
      OUT_PENDING: return "PENDING";
      default: return $sformatf("STATUS%0d", status);
    endcase
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= note_limit) begin
      $display("BENCH FAIL cycle %0d: %s", last_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", last_cycle, message);
  endfunction

  // HANDLES
  function automatic int make_handle(int tag, int set, int bank);
    return (tag << 9) | (set << 3) | bank;
  endfunction

  function automatic int bank_of(int handle);
    return handle & 7;
  endfunction

  function automatic int set_of(int handle);
    return (handle >> 3) & 63;
  endfunction

  function automatic longint unsigned line_of(int handle);
    return (ctx_base >> 6) + longint'(handle);
  endfunction

  // RANDOM NUMBERS
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(int seed);
    for (int i = 0; i < 8; i++) begin
      random_state[i] = mix64(longint'(seed) * 16 + i + 1);
    end
  endfunction

  function automatic void seed_stream(int stream, int seed);
    random_state[stream] = mix64(longint'(seed) * 16 + stream + 1);
  endfunction

  function automatic int unsigned random32(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // CONTEXT MEMORY
  context_t memory [longint unsigned];

  function automatic context_t initial_context(longint unsigned line);
    context_t value;
    for (int word = 0; word < 8; word++) begin
      value[word * 64 +: 64] = mix64(line * 8 + word);
    end
    return value;
  endfunction

  function automatic context_t memory_read(longint unsigned line);
    if (memory.exists(line)) return memory[line];
    return initial_context(line);
  endfunction

  function automatic void memory_write(longint unsigned line, context_t value);
    memory[line] = value;
  endfunction

  // NEW CONTEXT VALUES
  function automatic context_t changed_context(context_t old, int stage, longint now, int salt);
    context_t value;
    value = old;
    value[31:0] = old[31:0] + 1;
    value[95:64] = 32'(now);
    value[191:128] = old[191:128] ^ mix64(longint'(salt) * 4 + stage);
    value[287:256] = old[287:256] + 32'(stage + 1);
    value[415:384] = {8'(stage), 24'(salt)};
    return value;
  endfunction

  // ISSUING REQUESTS
  function automatic int issue(int stage, int op, int handle, context_t data = '0, int beats = 4,
                               int expect_mask = 0, bit retry_busy = 1, longint at_cycle = 0,
                               int then_action = THEN_NONE, int then_delay = 0, int rounds = 0);
    item_t item;
    item.tag = next_tag;
    next_tag++;
    item.op = op;
    item.handle = handle;
    item.data = data;
    item.beats = beats;
    item.expect_mask = expect_mask;
    item.retry_busy = retry_busy;
    item.at_cycle = at_cycle;
    item.then_action = then_action;
    item.then_delay = then_delay;
    item.rounds = rounds;
    outcome_status[item.tag] = OUT_PENDING;
    stage_queue[stage].push_back(item);
    return item.tag;
  endfunction

  function automatic int post_register_access(bit write, int address, bit [31:0] data, int size = 2);
    register_access_t access;
    access.ticket = next_ticket;
    next_ticket++;
    access.write = write;
    access.address = address;
    access.data = data;
    access.size = size;
    register_queue.push_back(access);
    return access.ticket;
  endfunction

  function automatic bit register_access_done(int ticket);
    return register_response.exists(ticket);
  endfunction

  function automatic bit outcome_final(int tag);
    return outcome_status.exists(tag) && outcome_status[tag] != OUT_PENDING;
  endfunction

  // The last tag of a chain of follow-ups, so that a caller can wait for the whole chain
  function automatic int chain_end(int tag);
    int current;
    current = tag;
    while (followup_tag.exists(current)) current = followup_tag[current];
    return current;
  endfunction

  function automatic bit chain_final(int tag);
    return outcome_final(chain_end(tag));
  endfunction

endpackage
