// Miss queue: sixteen entries, two for each bank, with merged requests and the AXI4 read channels.
module ctx_miss_queue
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [39:6]           ctx_base,

  // MISS PATHS OF THE BANKS, AFTER THE TOP-SIDE REGISTER
  input  logic [7:0]            bank_miss_valid,
  input  logic [7:0][1:0]       bank_miss_kind,
  input  logic [7:0]            bank_miss_entry,
  input  logic [7:0][19:3]      bank_miss_handle,
  input  logic [7:0][1:0]       bank_miss_stage,
  input  logic [7:0]            bank_miss_lock,
  output logic [7:0][1:0]       bank_miss_done,
  input  logic [7:0]            bank_fill_done,

  // FILL BUS TO THE COLUMNS
  output logic                  fill_valid,
  output logic [2:0]            fill_bank,
  output logic                  fill_replay,
  output logic                  fill_entry,
  output logic [127:0]          fill_data,
  output logic                  fill_error,
  output logic                  fill_lock,
  output logic [1:0]            fill_stage,
  output logic [19:3]           fill_handle,
  input  logic [7:0]            column_replay_taken,

  // WRITEBACK RECORDS
  input  logic [1:0]            wb_record_valid,
  input  logic [1:0][19:0]      wb_record_handle,
  input  logic [1:0]            wb_error_valid,
  input  logic [1:0][19:0]      wb_error_handle,

  // AXI4 READ CHANNELS
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [3:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [3:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // EVENTS
  output logic                  event_miss,
  output logic                  event_merge,
  output logic                  event_read_error
);

  localparam int ENTRIES = BANKS * MISS_ENTRIES_PER_BANK;
  localparam int MERGED_SLOTS = MERGE_SLOTS - 1;

  // ENTRY STATES
  localparam logic [2:0] ENTRY_FREE   = 3'd0;
  localparam logic [2:0] ENTRY_WAIT   = 3'd1;   // a writeback of the same handle awaits its response
  localparam logic [2:0] ENTRY_READY  = 3'd2;   // waits for its bank's fill path
  localparam logic [2:0] ENTRY_ISSUE  = 3'd3;   // picked, compared with the records in the next cycle
  localparam logic [2:0] ENTRY_READ   = 3'd4;   // read issued, last data beat not yet in
  localparam logic [2:0] ENTRY_FILL   = 3'd5;   // fill leaving, or not yet written in the bank
  localparam logic [2:0] ENTRY_ERROR  = 3'd6;   // error fill without a read
  localparam logic [2:0] ENTRY_REPLAY = 3'd7;

  // ENTRY STORAGE
  logic [ENTRIES-1:0][2:0]  state;
  logic [19:3]              handle [ENTRIES];
  logic [1:0]               first_stage [ENTRIES];
  logic                     first_lock [ENTRIES];
  logic [1:0]               merged_stage [ENTRIES][MERGED_SLOTS];
  logic                     merged_lock [ENTRIES][MERGED_SLOTS];
  logic [ENTRIES-1:0][1:0]  last;          // index of the newest request
  logic [ENTRIES-1:0][1:0]  step;          // error fill beat, then replay index
  logic [ENTRIES-1:0]       failed;
  logic [ENTRIES-1:0]       wait_record;

  // CREDITS
  logic [BANKS-1:0]      fill_credit;
  logic [BANKS-1:0][1:0] replay_credit;

  // MESSAGE DECODE
  logic [ENTRIES-1:0] fetch;
  logic [ENTRIES-1:0] merge;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_message
    localparam int K = e / 2;
    logic to_entry;

    assign to_entry = bank_miss_valid[K] & (bank_miss_entry[K] == 1'(e % 2));
    assign fetch[e] = to_entry & (bank_miss_kind[K] == MISS_FETCH) & (state[e] == ENTRY_FREE);
    assign merge[e] = to_entry & (bank_miss_kind[K] == MISS_MERGE);
  end

  // FILL PATH OWNERSHIP
  // One entry a bank owns the fill path from its read until its last data beat is in, so R beats
  // of two fills for one bank never meet in the single data slot.
  logic [BANKS-1:0] path_busy;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      path_busy[k] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (state[2*k+j] == ENTRY_ISSUE || state[2*k+j] == ENTRY_READ || state[2*k+j] == ENTRY_ERROR) begin
          path_busy[k] = 1'b1;
        end
      end
    end
  end

  // READ ISSUE
  // Two steps: an entry is picked and its handle registered, then in the next cycle it is compared
  // with the writeback records and the error records and, if neither holds it, its read is issued.
  // A read waits until the last one has been taken, which keeps arready off this path. With the pick
  // overlapping the compare, one read every two cycles still matches the two R beats of each.
  logic [BANKS-1:0]   pick_candidate;
  logic [BANKS-1:0]   pick_second;     // the bank's second entry is the one ready
  logic [19:3]        pick_handle [BANKS];
  logic [2:0]         pick_pointer;
  logic               pick_found;
  logic [2:0]         pick_bank;
  logic [3:0]         pick_entry;
  logic               issue_valid;
  logic [3:0]         issue_entry;
  logic [19:0]        issue_handle;
  logic [1:0]         record_match;
  logic               error_match;
  logic               issue_wait;
  logic               issue_error;
  logic               issue_read;
  logic               issue_done;
  logic               pick;
  logic [39:6]        read_address;

  // A bank's first entry goes ahead of its second, and banks take turns
  for (genvar k = 0; k < BANKS; k++) begin : g_pick
    assign pick_second[k] = state[2*k] != ENTRY_READY;
    assign pick_candidate[k] = ((state[2*k] == ENTRY_READY) | (state[2*k+1] == ENTRY_READY)) & ~path_busy[k];
    assign pick_handle[k] = pick_second[k] ? handle[2*k+1] : handle[2*k];
  end

  always_comb begin
    pick_found = 1'b0;
    pick_bank = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (pick_candidate[3'(pick_pointer + 3'(i))]) begin
        pick_found = 1'b1;
        pick_bank = 3'(pick_pointer + 3'(i));
      end
    end
  end

  assign pick_entry = {pick_bank, pick_second[pick_bank]};
  assign pick = pick_found & (~issue_valid | issue_done);

  for (genvar r = 0; r < 2; r++) begin : g_match
    assign record_match[r] = wb_record_valid[r] & (wb_record_handle[r] == issue_handle);
  end

  assign error_match = (wb_error_valid[0] & (wb_error_handle[0] == issue_handle))
                     | (wb_error_valid[1] & (wb_error_handle[1] == issue_handle));
  assign issue_wait = issue_valid & (|record_match);
  assign issue_error = issue_valid & ~(|record_match) & error_match;
  assign issue_read = issue_valid & ~(|record_match) & ~error_match & ~axi_arvalid;
  assign issue_done = issue_wait | issue_error | issue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer <= '0;
      issue_valid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
    end else begin
      if (pick) begin
        pick_pointer <= pick_bank + 3'd1;
        issue_valid <= 1'b1;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end

      if (issue_read) begin
        axi_arvalid <= 1'b1;
        axi_arid <= issue_entry;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      issue_entry <= pick_entry;
      issue_handle <= {pick_handle[pick_bank], pick_bank};
    end

    if (issue_read) begin
      read_address <= ctx_base + 34'(issue_handle);
    end
  end

  assign axi_araddr = {read_address, 6'd0};
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // DATA SLOT
  // The R channel's register slice. One R beat waits here and leaves as two fill beats. The second half
  // always leaves in the next cycle, so the slot can take a new beat in that cycle and rready comes
  // from a flop. The data register loads on rready while a read is open, not on the beat: rready is high
  // only while the slot is empty or its last half leaves, and no clock gate enable starts at an R input.
  // The entry learns of the beat from the slot in the next cycle, which keeps the R inputs off its logic.
  logic         slot_full;
  logic         slot_high;      // low half has left
  logic         slot_new;       // beat taken in the last cycle
  logic [3:0]   slot_entry;
  logic         slot_last;
  logic         slot_error;     // this beat's response
  logic         slot_failed;
  logic [255:0] slot_data;
  logic [2:0]   slot_bank;
  logic         read_beat;
  logic         slot_clk;

  assign slot_bank = slot_entry[3:1];
  assign read_beat = axi_rvalid & axi_rready;
  assign slot_failed = slot_error | failed[slot_entry];

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (axi_rready & (|path_busy)),
    .test_enable (scan_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= axi_rdata;
  end

  // FILL BUS ARBITRATION
  logic               send_high;
  logic               low_ready;
  logic               send_low;
  logic [ENTRIES-1:0] error_ready;
  logic               error_found;
  logic [3:0]         error_entry;
  logic               send_error;
  logic [BANKS-1:0]   replay_ready;
  logic [2:0]         replay_pointer;
  logic               replay_found;
  logic [2:0]         replay_bank;
  logic [3:0]         replay_source;
  logic               send_replay;
  logic               fill_wanted;
  logic               prefer_replay;

  assign send_high = slot_full & slot_high;
  assign low_ready = slot_full & ~slot_high & (slot_last | fill_credit[slot_bank]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_ready
    assign error_ready[e] = (state[e] == ENTRY_ERROR) & ((step[e] != 2'd0) | fill_credit[e/2]);
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_replay_ready
    assign replay_ready[k] = (replay_credit[k] != 2'd0)
                           & ((state[2*k] == ENTRY_REPLAY) | (state[2*k+1] == ENTRY_REPLAY));
  end

  always_comb begin
    error_found = 1'b0;
    error_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (error_ready[e]) begin
        error_found = 1'b1;
        error_entry = 4'(e);
      end
    end

    replay_found = 1'b0;
    replay_bank = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (replay_ready[3'(replay_pointer + 3'(i))]) begin
        replay_found = 1'b1;
        replay_bank = 3'(replay_pointer + 3'(i));
      end
    end
  end

  // REPLAY CANDIDATE OF EACH BANK
  // Each bank's next replay is formed from its own state in parallel with the arbiter, which then
  // only selects a bank.
  logic [BANKS-1:0]       bank_source;     // which of the bank's two entries
  logic [BANKS-1:0][1:0]  bank_step;
  logic [BANKS-1:0][1:0]  bank_stage;
  logic [BANKS-1:0]       bank_lock;
  logic [BANKS-1:0][19:3] bank_handle;
  logic [BANKS-1:0]       bank_failed;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      int e;

      bank_source[k] = state[2*k] != ENTRY_REPLAY;
      e = 2 * k + int'(bank_source[k]);
      bank_step[k] = step[e];
      bank_handle[k] = handle[e];
      bank_failed[k] = failed[e];

      if (step[e] == 2'd0) begin
        bank_stage[k] = first_stage[e];
        bank_lock[k] = first_lock[e];
      end else begin
        bank_stage[k] = merged_stage[e][step[e] - 2'd1];
        bank_lock[k] = merged_lock[e][step[e] - 2'd1];
      end
    end
  end

  assign replay_source = {replay_bank, bank_source[replay_bank]};

  // Fills and replays take turns when both wait. The second half of a slot beat always goes first.
  assign fill_wanted = low_ready | error_found;
  assign send_low = ~send_high & low_ready & (~replay_found | ~prefer_replay);
  assign send_error = ~send_high & ~low_ready & error_found & (~replay_found | ~prefer_replay);
  assign send_replay = ~send_high & ~send_low & ~send_error & replay_found;

  // ENTRY RELEASE
  logic [ENTRIES-1:0] replay_from_entry;
  logic [ENTRIES-1:0] release_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_release
    assign replay_from_entry[e] = send_replay & (replay_source == 4'(e));
    assign release_entry[e] = replay_from_entry[e] & (step[e] == last[e]);
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      slot_high <= 1'b0;
      slot_new <= 1'b0;
      axi_rready <= 1'b0;
      event_read_error <= 1'b0;
    end else begin
      slot_new <= read_beat;

      if (read_beat) begin
        slot_full <= 1'b1;
        slot_high <= 1'b0;
      end else if (send_high) begin
        slot_full <= 1'b0;
        slot_high <= 1'b0;
      end else if (send_low) begin
        slot_high <= 1'b1;
      end

      axi_rready <= ~read_beat & (~slot_full | send_high | send_low);
      event_read_error <= slot_new & slot_error & ~failed[slot_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat) begin
      slot_entry <= axi_rid;
      slot_last <= axi_rlast;
      slot_error <= axi_rresp inside {2'b10, 2'b11};
    end
  end

  // REPLAY FIELDS
  logic [1:0]  replay_stage;
  logic        replay_lock;
  logic [19:3] replay_handle;
  logic        replay_failed;
  logic [1:0]  replay_step;

  assign replay_step = bank_step[replay_bank];
  assign replay_stage = bank_stage[replay_bank];
  assign replay_lock = bank_lock[replay_bank];
  assign replay_handle = bank_handle[replay_bank];
  assign replay_failed = bank_failed[replay_bank];

  // FILL BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_replay <= 1'b0;
      prefer_replay <= 1'b0;
      replay_pointer <= '0;
      event_miss <= 1'b0;
      event_merge <= 1'b0;
    end else begin
      fill_valid <= send_high | send_low | send_error | send_replay;
      fill_replay <= send_replay;

      if (send_replay && fill_wanted) begin
        prefer_replay <= 1'b0;
      end else if ((send_low || send_error) && replay_found) begin
        prefer_replay <= 1'b1;
      end

      if (send_replay) begin
        replay_pointer <= replay_bank + 3'd1;
      end

      event_miss <= send_replay & (replay_step == 2'd0);
      event_merge <= send_replay & (replay_step != 2'd0);
    end
  end

  // Replay fields follow the arbiter every cycle and count only with fill_replay
  always_ff @(posedge clk) begin
    fill_stage <= replay_stage;
    fill_lock <= replay_lock;
    fill_handle <= replay_handle;

    if (send_high || send_low) begin
      fill_bank <= slot_bank;
      fill_entry <= slot_entry[0];
      fill_error <= slot_failed;
    end else if (send_error) begin
      fill_bank <= error_entry[3:1];
      fill_entry <= error_entry[0];
      fill_error <= 1'b1;
    end else if (send_replay) begin
      fill_bank <= replay_bank;
      fill_entry <= replay_source[0];
      fill_error <= replay_failed;
    end
  end

  // An error fill carries no data, so the data register loads only from the slot
  logic fill_data_clk;

  clock_gate u_fill_data_gate (
    .clk         (clk),
    .enable      (send_high | send_low),
    .test_enable (scan_mode),
    .gated_clk   (fill_data_clk)
  );

  // The data register loads only while a half of the slot leaves, the high half with slot_high set and the low
  // half with it clear, so slot_high selects the half. Each quarter of the data bits takes a copy of slot_high of
  // its own, kept apart in synthesis, which would merge equal registers: the select taken through send_high
  // crossed the spine to all 128 data bits and missed setup by 64.4 ps at SS at global route (top_grt_15).
  localparam int FILL_GROUPS = 4;
  localparam int FILL_GROUP_BITS = 128 / FILL_GROUPS;
  logic [FILL_GROUPS-1:0] slot_high_copy;

  for (genvar g = 0; g < FILL_GROUPS; g++) begin : g_fill_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_high_copy[g] <= 1'b0;
      end else if (read_beat || send_high) begin
        slot_high_copy[g] <= 1'b0;
      end else if (send_low) begin
        slot_high_copy[g] <= 1'b1;
      end
    end

    always_ff @(posedge fill_data_clk) begin
      fill_data[FILL_GROUP_BITS*g +: FILL_GROUP_BITS] <= slot_high_copy[g]
        ? slot_data[128 + FILL_GROUP_BITS*g +: FILL_GROUP_BITS] : slot_data[FILL_GROUP_BITS*g +: FILL_GROUP_BITS];
    end

    assert property (@(posedge clk) disable iff (!rst_n) slot_high_copy[g] == slot_high);
  end

  assert property (@(posedge clk) disable iff (!rst_n) (send_high || send_low) |-> (slot_high == send_high));

  // CREDIT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= '1;
      for (int k = 0; k < BANKS; k++) begin
        replay_credit[k] <= 2'd2;
      end
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        logic used;
        logic replay_used;

        used = (send_low & ~slot_last & (slot_bank == 3'(k)))
             | (send_error & (step[error_entry] == 2'd0) & (error_entry[3:1] == 3'(k)));
        replay_used = send_replay & (replay_bank == 3'(k));

        if (bank_fill_done[k]) begin
          fill_credit[k] <= 1'b1;
        end else if (used) begin
          fill_credit[k] <= 1'b0;
        end

        replay_credit[k] <= replay_credit[k] - 2'(replay_used) + 2'(column_replay_taken[k]);
      end
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      failed <= '0;
      bank_miss_done <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (state[e])
          ENTRY_FREE: begin
            if (fetch[e]) begin
              state[e] <= ENTRY_READY;
              failed[e] <= 1'b0;
            end
          end

          ENTRY_WAIT: begin
            if (!wb_record_valid[wait_record[e]]) begin
              state[e] <= ENTRY_READY;
            end
          end

          ENTRY_READY: begin
            if (pick && pick_entry == 4'(e)) begin
              state[e] <= ENTRY_ISSUE;
            end
          end

          ENTRY_ISSUE: begin
            if (issue_entry == 4'(e)) begin
              if (issue_wait) begin
                state[e] <= ENTRY_WAIT;
              end else if (issue_error) begin
                state[e] <= ENTRY_ERROR;
                failed[e] <= 1'b1;
              end else if (issue_read) begin
                state[e] <= ENTRY_READ;
              end
            end
          end

          ENTRY_READ: begin
            if (slot_new && slot_entry == 4'(e)) begin
              failed[e] <= failed[e] | slot_error;
              if (slot_last) begin
                state[e] <= ENTRY_FILL;
              end
            end
          end

          // Replays wait for the bank to write the fill, so that miss_done never frees the bank's
          // entry while its line is FILLING. The entry holds the bank's one fill credit, so the
          // bank's fill_done is for this fill.
          ENTRY_FILL: begin
            if (bank_fill_done[e/2]) begin
              state[e] <= ENTRY_REPLAY;
            end
          end

          ENTRY_ERROR: begin
            if (send_error && error_entry == 4'(e) && step[e] == 2'd3) begin
              state[e] <= ENTRY_FILL;
            end
          end

          default: begin
            if (release_entry[e]) begin
              state[e] <= ENTRY_FREE;
            end
          end
        endcase
      end

      bank_miss_done <= release_entry;
    end
  end

  // ENTRY CONTENTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fetch[e]) begin
        last[e] <= '0;
        step[e] <= '0;
      end

      if (merge[e]) begin
        merged_stage[e][last[e]] <= bank_miss_stage[e/2];
        merged_lock[e][last[e]] <= bank_miss_lock[e/2];
        last[e] <= last[e] + 2'd1;
      end

      if (issue_wait && issue_entry == 4'(e)) begin
        wait_record[e] <= ~record_match[0];
      end

      if ((send_error && error_entry == 4'(e)) || replay_from_entry[e]) begin
        step[e] <= step[e] + 2'd1;
      end
    end
  end

  // Handles and first requests load through one clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_store
    localparam int K = e / 2;
    logic        entry_clk;
    logic [19:3] entry_handle;
    logic [1:0]  entry_stage;
    logic        entry_lock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fetch[e]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_handle <= bank_miss_handle[K];
      entry_stage <= bank_miss_stage[K];
      entry_lock <= bank_miss_lock[K];
    end

    assign handle[e] = entry_handle;
    assign first_stage[e] = entry_stage;
    assign first_lock[e] = entry_lock;
  end

  // ASSERTIONS
  // The bank merges only while the line is FILLING and the entry replays only after the bank has written the fill,
  // so a MERGE reaches its entry at least five cycles before the entry's first replay, and never finds it free.
  logic [ENTRIES-1:0] merge_misplaced;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_merge_check
    assign merge_misplaced[e] = merge[e] & ((state[e] == ENTRY_FREE) | (state[e] == ENTRY_REPLAY) | (last[e] == 2'd3));
  end

  assert property (@(posedge clk) disable iff (!rst_n) merge_misplaced == '0);

`ifndef SYNTHESIS
  // An entry in ISSUE always marks its bank's fill path busy, so a bank is never a pick candidate while one of its
  // entries issues, whatever its READY compare reads. This fails if path_busy changes.
  for (genvar k = 0; k < BANKS; k++) begin : g_issue_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(pick_candidate[k] && (state[2*k] == ENTRY_ISSUE || state[2*k+1] == ENTRY_ISSUE)));
  end
`endif

endmodule
