// One bank of the context cache: lock table, tags, line state and four data SRAMs.
module ctx_bank
  import ctx_pkg::*;
#(
  parameter int LOCK_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST LANE
  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [1:0]   req_stage,
  input  logic [19:3]  req_handle,
  input  logic [127:0] req_data,
  input  logic         req_last,
  input  logic         req_replay,
  input  logic         req_error,
  output logic         req_credit,

  // RESPONSE LANE
  output logic         rsp_valid,
  output logic [2:0]   rsp_dest,
  output logic [19:3]  rsp_handle,
  output logic [2:0]   rsp_op,
  output logic [1:0]   rsp_status,
  output logic [1:0]   rsp_beat,
  output logic [127:0] rsp_data,
  input  logic         rsp_credit,
  output logic         rsp_hit,

  // MISS PATH
  output logic         miss_valid,
  output logic [1:0]   miss_kind,
  output logic         miss_entry,
  output logic [19:3]  miss_handle,
  output logic [1:0]   miss_stage,
  output logic         miss_lock,
  output logic         miss_wb_valid,
  output logic [19:3]  miss_wb_handle,
  input  logic [1:0]   miss_done,
  input  logic         miss_wb_grant,
  output logic         miss_wb_return,
  input  logic         miss_fill_valid,
  input  logic         miss_fill_entry,
  input  logic [127:0] miss_fill_data,
  input  logic         miss_fill_error,
  output logic         miss_fill_done,
  output logic         miss_any_valid,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);


  // RESET AND TAG SWEEP
  // The sweep writes zero to all 64 tag words, then four pulses of req_credit open the input queue.
  logic        reset;
  logic [6:0]  init_count;
  logic        init_done;
  logic        sweep;
  logic        init_credit;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign init_done = init_count == 7'(SETS + BANK_QUEUE_DEPTH);
  assign sweep = !init_count[6];
  assign init_credit = init_count[6] && !init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
    end
  end

  assign scan_out = '0;

  // INPUT QUEUE
  logic         pop;
  logic         head_valid;
  logic [2:0]   head_op;
  logic [1:0]   head_stage;
  logic [19:3]  head_handle;
  logic         head_last;
  logic         head_replay;
  logic         head_error;
  logic [127:0] head_data;

  bank_input_queue u_input_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .req_valid   (req_valid),
    .req_op      (req_op),
    .req_stage   (req_stage),
    .req_handle  (req_handle),
    .req_data    (req_data),
    .req_last    (req_last),
    .req_replay  (req_replay),
    .req_error   (req_error),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_stage  (head_stage),
    .head_handle (head_handle),
    .head_last   (head_last),
    .head_replay (head_replay),
    .head_error  (head_error),
    .head_data   (head_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop || init_credit;
    end
  end

  // LOCK STAGE SIGNALS
  logic         fill_ready;
  logic         fill_entry;
  logic         fill_error;
  logic         pending_valid;
  logic [19:3]  pending_handle;
  logic [1:0]   pending_stage;
  logic         fill_select;
  logic         pending_select;
  logic         head_select;
  logic [2:0]   need;
  logic [3:0]   room;
  logic         s0_advance;
  logic [19:3]  s0_handle;
  logic [1:0]   s0_stage;
  logic [2:0]   s0_op;
  logic [5:0]   s0_set;
  logic [5:0]   fill_set;
  logic [1:0]   fill_way;
  logic         head_read_lock;
  logic         head_read;
  logic         head_write;
  logic         head_unlock;
  logic         head_evict;
  logic         head_illegal;
  logic         head_release;
  logic         head_context;
  logic         lock_new;
  logic         lock_replay;
  logic         lock_lookup;
  logic         lock_error;
  logic         lock_busy;
  logic         lock_grant;
  logic         holder;
  logic         holder_returned;
  logic         waiters;
  logic [2:0]   write_index;         // beats of the current WRITE_UNLOCK, 4 means too many
  logic         write_load;

  // LOOKUP STAGE SIGNALS
  logic         s1_fill;
  logic         s1_fill_entry;
  logic         s1_fill_error;
  logic         s1_lookup;
  logic         s1_lock;
  logic         s1_unlock;
  logic         s1_write;
  logic         s1_evict;
  logic         s1_error_release;
  logic         s1_answer_error;
  logic         s1_answer_busy;
  logic         s1_waiters;
  logic         s1_write_complete;
  logic         s1_replay;
  logic [19:3]  s1_handle;
  logic [1:0]   s1_stage;
  logic [2:0]   s1_op;
  logic [5:0]   s1_set;
  logic [2:0]   s1_reserved;
  logic         release_lock;

  // LINE STATE SIGNALS
  logic [3:0]   pinned_ways;
  logic [3:0]   filling_ways;
  logic [3:0]   merge_ways;
  logic         hit;
  logic [3:0]   hit_ways;
  logic [1:0]   hit_way;
  logic         victim_exists;
  logic [1:0]   victim_way;
  logic         victim_dirty;
  logic [10:0]  victim_tag;
  logic [3:0]   dirty_ways;
  logic         miss_credit;
  logic         wb_credit;
  logic [1:0]   entry_way;

  // LOOKUP OUTCOME SIGNALS
  logic         hit_filling;
  logic         merge_room;
  logic         allocation_ready;
  logic         lookup_ready;
  logic         lookup_merge;
  logic         lookup_fetch;
  logic         lookup_refused;
  logic         victim_writeback;
  logic         unlock_ready;
  logic         unlock_done;
  logic         unlock_failed;
  logic         evict_line;
  logic         evict_dirty;
  logic         evict_refused;
  logic         evict_done;
  logic         evict_writeback;
  logic         write_done;
  logic         accept;
  logic [1:0]   accept_way;
  logic         answer_busy;
  logic         answer_error;
  logic         read_slot;
  logic         write_slot;
  logic [1:0]   slot_way;
  logic [2:0]   used;
  logic [1:0]   push_status;

  // SOURCE OF THE LOCK STAGE
  // A complete fill goes first, then a granted waiter, then the queue head. The head waits behind both.
  assign fill_select = fill_ready;
  assign pending_select = !fill_ready && pending_valid;
  assign head_select = !fill_ready && !pending_valid && head_valid;

  assign head_read_lock = head_op == OP_READ_LOCK;
  assign head_read = head_op == OP_READ;
  assign head_write = head_op == OP_WRITE_UNLOCK;
  assign head_unlock = head_op == OP_UNLOCK;
  assign head_evict = head_op == OP_EVICT_UNLOCK;
  assign head_illegal = head_op > OP_EVICT_UNLOCK;
  assign head_release = (head_write && head_last) || head_unlock || head_evict;
  assign head_context = head_read_lock || head_read || head_evict;

  // ROOM
  // Worst case of the item: four beats for a context, one for a status beat, none for a fill or a write beat.
  always_comb begin
    if (fill_select) begin
      need = 3'd0;
    end else if (pending_select) begin
      need = 3'd4;
    end else begin
      need = {head_context, 1'b0, !head_context && !(head_write && !head_last)};
    end
  end

  assign s0_advance = (fill_select || pending_select || head_select) && {1'b0, need} <= room;
  assign pop = head_select && s0_advance;

  assign s0_handle = pending_valid ? pending_handle : head_handle;
  assign s0_stage = pending_valid ? pending_stage : head_stage;
  assign s0_op = pending_valid ? OP_READ_LOCK : head_op;
  assign s0_set = fill_select ? fill_set : s0_handle[8:3];

  // LOCK TABLE
  assign lock_new = head_select && head_read_lock && !head_replay;
  assign lock_replay = head_select && head_read_lock && head_replay;

  bank_lock_table #(.ENTRIES(LOCK_ENTRIES)) u_lock_table (
    .clk             (clk),
    .reset           (reset),
    .s0_handle       (s0_handle),
    .s0_stage        (s0_stage),
    .s0_set          (s0_set),
    .s0_advance      (s0_advance),
    .s0_lock_new     (lock_new),
    .s0_pending      (pending_select),
    .pending_valid   (pending_valid),
    .pending_handle  (pending_handle),
    .pending_stage   (pending_stage),
    .lock_error      (lock_error),
    .lock_busy       (lock_busy),
    .lock_grant      (lock_grant),
    .holder          (holder),
    .holder_returned (holder_returned),
    .waiters         (waiters),
    .release_lock    (release_lock),
    .accept          (accept),
    .returned_here   (s1_lock && lookup_ready),
    .accept_way      (accept_way),
    .unpin           (s1_fill && s1_fill_error),
    .unpin_way       (fill_way),
    .pinned_ways     (pinned_ways),
    .entry_way       (entry_way)
  );

  // WRITE BEATS
  assign write_load = pop && head_write && !write_index[2];

  // Any other transfer from the queue ends the count, so a broken WRITE_UNLOCK never leaks into the next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
    end else if (pop) begin
      write_index <= head_write && !head_last ? write_index + 3'(!write_index[2]) : 3'd0;
    end
  end

  // LOOKUP STAGE REGISTER
  // A holder's lookup: a granted waiter, a new grant, or the holder's own replay after its fill.
  assign lock_lookup = pending_select || (lock_new && !lock_error && !lock_busy && lock_grant)
                    || (lock_replay && holder && !head_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_fill <= 1'b0;
      s1_lookup <= 1'b0;
      s1_lock <= 1'b0;
      s1_unlock <= 1'b0;
      s1_error_release <= 1'b0;
      s1_answer_error <= 1'b0;
      s1_answer_busy <= 1'b0;
      s1_reserved <= '0;
    end else begin
      s1_fill <= s0_advance && fill_select;
      s1_lock <= s0_advance && lock_lookup;
      s1_lookup <= s0_advance && (lock_lookup || (head_select && head_read && !(head_replay && head_error)));
      s1_unlock <= s0_advance && head_select && head_release && holder_returned;
      s1_error_release <= s0_advance && lock_replay && holder && head_error;
      s1_answer_error <= s0_advance && ((lock_new && lock_error) || (lock_replay && !holder)
                                        || (head_select && head_read && head_replay && head_error)
                                        || (head_select && head_release && !holder_returned)
                                        || (head_select && head_illegal));
      s1_answer_busy <= s0_advance && lock_new && !lock_error && lock_busy;
      s1_reserved <= s0_advance ? need : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    s1_fill_entry <= fill_entry;
    s1_fill_error <= fill_error;
    s1_write <= head_write;
    s1_evict <= head_evict;
    s1_waiters <= waiters;
    s1_write_complete <= write_index == 3'd3;
    s1_replay <= head_replay && !pending_select;
    s1_handle <= s0_handle;
    s1_stage <= s0_stage;
    s1_op <= s0_op;
    s1_set <= s0_set;
  end

  // LOOKUP OUTCOMES
  // Every condition but hit and the valid bits comes from flops, so the release is late only by the compare.
  assign hit_filling = |(hit_ways & filling_ways);
  assign merge_room = |(hit_ways & merge_ways);
  assign allocation_ready = victim_exists && miss_credit && (!victim_dirty || wb_credit);

  assign lookup_ready = s1_lookup && hit && !hit_filling;
  assign lookup_merge = s1_lookup && hit && hit_filling && merge_room;
  assign lookup_fetch = s1_lookup && !hit && allocation_ready;
  assign lookup_refused = s1_lookup && !lookup_ready && !lookup_merge && !lookup_fetch;
  assign victim_writeback = lookup_fetch && victim_dirty;

  assign unlock_ready = !s1_write || s1_write_complete;
  assign unlock_failed = s1_unlock && !unlock_ready;
  assign evict_line = s1_unlock && unlock_ready && s1_evict && !s1_waiters;
  assign evict_dirty = dirty_ways[entry_way];
  assign evict_refused = evict_line && evict_dirty && !wb_credit;
  assign evict_done = evict_line && !evict_refused;
  assign evict_writeback = evict_done && evict_dirty;
  assign unlock_done = s1_unlock && unlock_ready && !evict_refused;
  assign write_done = unlock_done && s1_write;

  assign release_lock = (s1_lock && lookup_refused) || s1_error_release || unlock_done;
  assign accept = s1_lock && (lookup_ready || lookup_merge || lookup_fetch);
  assign accept_way = lookup_fetch ? victim_way : hit_way;

  assign answer_busy = lookup_refused || s1_answer_busy || evict_refused;
  assign answer_error = s1_answer_error || s1_error_release || unlock_failed;
  assign read_slot = lookup_ready || victim_writeback || evict_writeback;
  assign write_slot = write_done || s1_fill;

  always_comb begin
    if (s1_fill) begin
      slot_way = fill_way;
    end else if (lookup_ready) begin
      slot_way = hit_way;
    end else if (victim_writeback) begin
      slot_way = victim_way;
    end else begin
      slot_way = entry_way;
    end
  end

  assign used = read_slot ? 3'd4 : {2'b0, answer_busy || answer_error};
  assign push_status = answer_busy ? ST_BUSY : answer_error ? ST_ERROR : ST_OK;

  bank_tags u_tags (
    .clk            (clk),
    .reset          (reset),
    .sweep          (sweep),
    .sweep_set      (init_count[5:0]),
    .read           (s0_advance),
    .read_set       (s0_set),
    .s1_set         (s1_set),
    .s1_tag         (s1_handle[19:9]),
    .pinned_ways    (pinned_ways),
    .filling_ways   (filling_ways),
    .hit            (hit),
    .hit_ways       (hit_ways),
    .hit_way        (hit_way),
    .victim_exists  (victim_exists),
    .victim_way     (victim_way),
    .victim_dirty   (victim_dirty),
    .victim_tag     (victim_tag),
    .dirty_ways     (dirty_ways),
    .allocate       (lookup_fetch),
    .touch          (lookup_ready),
    .invalidate     (evict_done || (s1_fill && s1_fill_error)),
    .invalidate_way (s1_fill ? fill_way : entry_way),
    .mark_dirty     (write_done),
    .mark_way       (entry_way),
    .any_valid      (miss_any_valid)
  );

  // MISS PATH
  bank_miss u_miss (
    .clk               (clk),
    .reset             (reset),
    .s1_set            (s1_set),
    .hit_ways          (hit_ways),
    .filling_ways      (filling_ways),
    .merge_ways        (merge_ways),
    .miss_credit       (miss_credit),
    .wb_credit         (wb_credit),
    .fill_entry        (fill_select ? fill_entry : s1_fill_entry),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_end          (s1_fill),
    .fetch             (lookup_fetch),
    .fetch_way         (victim_way),
    .merge             (lookup_merge),
    .wb_use            (victim_writeback || evict_writeback),
    .message_handle    (s1_handle),
    .message_stage     (s1_stage),
    .message_lock      (s1_lock),
    .message_wb_handle (evict_writeback ? s1_handle : {victim_tag, s1_set}),
    .miss_valid        (miss_valid),
    .miss_kind         (miss_kind),
    .miss_entry        (miss_entry),
    .miss_handle       (miss_handle),
    .miss_stage        (miss_stage),
    .miss_lock         (miss_lock),
    .miss_wb_valid     (miss_wb_valid),
    .miss_wb_handle    (miss_wb_handle),
    .miss_done         (miss_done),
    .miss_wb_grant     (miss_wb_grant),
    .miss_wb_return    (miss_wb_return)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_hit <= 1'b0;
    end else begin
      rsp_hit <= lookup_ready && !s1_replay;
    end
  end

  // DATA PATH
  logic [3:0]        capture;
  logic [511:0]      read_data;

  bank_data u_data (
    .clk             (clk),
    .reset           (reset),
    .scan_mode       (scan_mode),
    .write_load      (write_load),
    .write_beat      (write_index[1:0]),
    .write_data      (head_data),
    .miss_fill_valid (miss_fill_valid),
    .miss_fill_entry (miss_fill_entry),
    .miss_fill_data  (miss_fill_data),
    .miss_fill_error (miss_fill_error),
    .fill_ready      (fill_ready),
    .fill_entry      (fill_entry),
    .fill_error      (fill_error),
    .fill_take       (s0_advance && fill_select),
    .miss_fill_done  (miss_fill_done),
    .slot_read       (read_slot),
    .slot_write      (write_slot),
    .slot_fill       (s1_fill),
    .slot_address    ({s1_set, slot_way}),
    .capture         (capture),
    .read_data       (read_data)
  );

  // RESPONSE PATH
  bank_response u_response (
    .clk         (clk),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .reserve     (s0_advance ? need : 3'd0),
    .refund      (s1_reserved - used),
    .room        (room),
    .push        (read_slot || answer_busy || answer_error),
    .push_data   (read_slot),
    .push_dest   (victim_writeback || evict_writeback ? DEST_WRITEBACK : {1'b0, s1_stage}),
    .push_handle (victim_writeback ? {victim_tag, s1_set} : s1_handle),
    .push_op     (s1_op),
    .push_status (push_status),
    .capture     (capture),
    .read_data   (read_data),
    .rsp_valid   (rsp_valid),
    .rsp_dest    (rsp_dest),
    .rsp_handle  (rsp_handle),
    .rsp_op      (rsp_op),
    .rsp_status  (rsp_status),
    .rsp_beat    (rsp_beat),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit)
  );

  // ASSERTIONS
  // One slot starts a cycle at most, so no SRAM sees two accesses in one cycle.
  logic [4:0] slot_starts;
  logic [8:0] outcomes;

  assign slot_starts = {lookup_ready, victim_writeback, evict_writeback, write_done, s1_fill};
  assign outcomes = {lookup_ready, lookup_merge, lookup_fetch, lookup_refused, s1_unlock, s1_fill, s1_answer_error,
                     s1_answer_busy, s1_error_release};

  // The checks start once reset has been high at two clock edges in a row. At the top, reset reaches the
  // partition through registers that start from any value, so a lone high cycle at start-up is no reset.
  // These registers serve the checks alone, and synthesis reads neither.
`ifndef SYNTHESIS
  bit reset_held = 1'b0;
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    reset_held <= reset;
    if (reset && reset_held) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on) (slot_starts & (slot_starts - 5'd1)) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (outcomes & (outcomes - 9'd1)) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(req_valid && !init_done));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(answer_busy && answer_error));
`endif

endmodule
