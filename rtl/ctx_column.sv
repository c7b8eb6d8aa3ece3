// Bank column: request arbiter and register, replay queue, fill beat lane, response hold queue and miss path registers.
module ctx_column
  import ctx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  output logic                 ready,         // first request credit seen since reset

  // REQUEST BUSES OF THE STAGES
  input  logic [3:0]           bus_valid,
  input  logic [3:0]           bus_here,      // bus_bank bit of this column
  input  logic [3:0][2:0]      bus_op,
  input  logic [3:0][19:3]     bus_handle,
  input  logic [3:0][127:0]    bus_data,
  input  logic [3:0]           bus_last,
  output logic [3:0]           refused,       // this column did not take the stage's transfer
  output logic [3:0]           avoid,         // this column would refuse the stage now

  // FILL BUS
  input  logic                 fill_valid,
  input  logic [2:0]           fill_bank,
  input  logic                 fill_replay,
  input  logic                 fill_entry,
  input  logic                 fill_error,
  input  logic                 fill_lock,
  input  logic [1:0]           fill_stage,
  input  logic [19:3]          fill_handle,
  output logic                 replay_taken,

  // RESPONSE HOLD HEAD
  output logic                 head_valid,
  output logic [2:0]           head_dest,
  output logic [19:3]          head_handle,
  output logic [2:0]           head_op,
  output logic [1:0]           head_status,
  output logic [1:0]           head_beat,
  output logic [127:0]         head_data,
  input  logic                 head_taken,

  // MISS PATH, TOP SIDE
  output logic                 miss_valid,
  output logic [1:0]           miss_kind,
  output logic                 miss_entry,
  output logic [19:3]          miss_handle,
  output logic [1:0]           miss_stage,
  output logic                 miss_lock,
  output logic                 wb_valid,
  output logic [19:3]          wb_handle,
  output logic                 wb_return,
  input  logic [1:0]           miss_done,
  input  logic                 wb_grant,
  output logic                 fill_done,
  output logic                 any_valid,
  output logic                 hit,

  // BANK
  output logic                 bank_rst_n,
  output logic                 bank_req_valid,
  output logic [2:0]           bank_req_op,
  output logic [1:0]           bank_req_stage,
  output logic [19:3]          bank_req_handle,
  output logic [127:0]         bank_req_data,
  output logic                 bank_req_last,
  output logic                 bank_req_replay,
  output logic                 bank_req_error,
  input  logic                 bank_req_credit,
  input  logic                 bank_rsp_valid,
  input  logic [2:0]           bank_rsp_dest,
  input  logic [19:3]          bank_rsp_handle,
  input  logic [2:0]           bank_rsp_op,
  input  logic [1:0]           bank_rsp_status,
  input  logic [1:0]           bank_rsp_beat,
  input  logic [127:0]         bank_rsp_data,
  output logic                 bank_rsp_credit,
  input  logic                 bank_rsp_hit,
  input  logic                 bank_miss_valid,
  input  logic [1:0]           bank_miss_kind,
  input  logic                 bank_miss_entry,
  input  logic [19:3]          bank_miss_handle,
  input  logic [1:0]           bank_miss_stage,
  input  logic                 bank_miss_lock,
  input  logic                 bank_miss_wb_valid,
  input  logic [19:3]          bank_miss_wb_handle,
  output logic [1:0]           bank_miss_done,
  output logic                 bank_miss_wb_grant,
  input  logic                 bank_miss_wb_return,
  output logic                 bank_miss_fill_valid,
  output logic                 bank_miss_fill_entry,
  output logic                 bank_miss_fill_error,
  input  logic                 bank_miss_fill_done,
  input  logic                 bank_miss_any_valid
);

  typedef struct packed {
    logic         lock;
    logic [1:0]   stage;
    logic [19:3]  handle;
    logic         error;
  } replay_t;

  typedef struct packed {
    logic [2:0]   dest;
    logic [19:3]  handle;
    logic [2:0]   op;
    logic [1:0]   status;
    logic [1:0]   beat;
    logic [127:0] data;
  } response_t;

  localparam int DATA_GROUPS = 4;
  localparam int GROUP_BITS = 128 / DATA_GROUPS;

  logic [2:0]  credits;
  logic [2:0]  credits_next;
  logic        credit_ok;
  logic        keep_valid;
  logic        keep_valid_next;
  logic [1:0]  keep_stage;
  logic [1:0]  keep_stage_next;
  logic [3:0]  avoid_now;     // the hint of the present state
  logic [3:0]  block;         // refused the stage by its own decision in the previous cycle
  logic [3:0]  waiting;       // refused the stage and has not taken it since
  logic [3:0]  waiting_above;
  logic [3:0]  turn;          // one-hot, the waiting stage served next
  logic [3:0]  turn_taken;
  logic        turn_kept;     // a free credit was kept for the turn, and nothing taken since
  logic        open_to_all;
  logic [3:0]  round_robin;
  logic [3:0]  offered;
  logic [3:0]  candidate;
  logic [3:0]  above_last;
  logic [3:0]  candidate_above;
  logic [3:0]  pick;
  logic [3:0]  take_stage;
  logic        take_any_stage;
  logic        take_replay;
  logic        take;
  logic [1:0]  taken_stage;
  logic [2:0]  taken_op;
  logic [19:3] taken_handle;
  logic [127:0] taken_data;
  logic        taken_last;
  logic        request_clk;
  logic        request_data_clk;

  replay_t     replay_incoming;
  replay_t     replay0;
  replay_t     replay1;
  logic        replay0_valid;
  logic        replay1_valid;
  logic        replay_push;
  logic        replay0_load;
  logic        replay1_load;
  logic        replay0_clk;
  logic        replay1_clk;

  response_t   response_incoming;
  response_t   hold0;
  response_t   hold1;
  logic        hold1_valid;
  logic        hold0_load;
  logic        hold1_load;
  logic        hold0_clk;
  logic        hold1_clk;

  logic        miss_clk;
  logic        column_rst_n;

  // BANK RESET
  // The column stays in reset until the bank's own reset register has cleared the bank outputs, so that a short
  // reset pulse leaves no stale credit or beat behind. Each column keeps its own copy, which synthesis would merge.
  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  assign column_rst_n = rst_n & bank_rst_n;

  // REQUEST CREDITS
  assign credit_ok = credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      credits <= 3'd0;
      ready <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= ready | bank_req_credit;
    end
  end

  // ARBITER
  // After refusing a stage, the column refuses it once more without deciding, because the transfer behind the
  // refused one may be for this bank too and must not pass it. The port sends the refused transfer again next.
  assign offered = bus_valid & bus_here & ~block;

  // Refused stages are served in round robin before any other. The column keeps a free credit for one cycle for
  // the stage whose turn it is, since a refused stage may offer only every other cycle while bank credits come back
  // at a steady pace. Keeping it longer could wait on a port that sends older transfers to other banks first.
  // After a kept cycle the column stays open to every stage until it takes a transfer. The stages refused in the
  // kept cycle are blocked in the next one and offer again in the one after, so one open cycle could miss them all.
  assign waiting_above = waiting & above_last;
  assign turn = (waiting_above != 4'd0) ? (waiting_above & (~waiting_above + 4'd1))
                                        : (waiting & (~waiting + 4'd1));

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      candidate[s] = offered[s] & credit_ok & (~keep_valid | (keep_stage == 2'(s)));
    end
  end

  assign take_replay = replay0_valid & credit_ok & ~keep_valid;
  assign turn_taken = candidate & turn;
  assign open_to_all = keep_valid | (waiting == 4'd0) | turn_kept;

  // Round robin among the stages, starting above the last stage taken
  assign candidate_above = candidate & above_last;
  assign round_robin = (candidate_above != 4'd0) ? (candidate_above & (~candidate_above + 4'd1))
                                                 : (candidate & (~candidate + 4'd1));
  assign pick = (turn_taken != 4'd0) ? turn_taken : (open_to_all ? round_robin : 4'd0);

  assign take_stage = take_replay ? 4'd0 : pick;
  assign take_any_stage = |take_stage;
  assign take = take_replay | take_any_stage;

  // DATA SELECTS
  // Each quarter of the data bits takes its stage select through a gate of its own with its own copy of the block
  // register, so that no select net drives more than 32 data bits. The copies leave out the replay, because the
  // data register loads only when a stage is taken, and then every copy equals take_stage.
  logic [DATA_GROUPS-1:0][3:0] block_copy;
  logic [DATA_GROUPS-1:0][3:0] data_select;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        block_copy[g] <= 4'd0;
      end else begin
        block_copy[g] <= offered & ~take_stage;
      end
    end

    assign data_select[g] = pick & ~block_copy[g];
  end

  always_comb begin
    taken_stage = 2'd0;
    taken_op = 3'd0;
    taken_handle = '0;
    taken_data = '0;
    taken_last = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      taken_stage = taken_stage | ({2{take_stage[s]}} & 2'(s));
      taken_op = taken_op | ({3{take_stage[s]}} & bus_op[s]);
      taken_handle = taken_handle | ({17{take_stage[s]}} & bus_handle[s]);
      taken_last = taken_last | (take_stage[s] & bus_last[s]);
      for (int g = 0; g < DATA_GROUPS; g++) begin
        taken_data[GROUP_BITS*g +: GROUP_BITS] = taken_data[GROUP_BITS*g +: GROUP_BITS]
          | ({GROUP_BITS{data_select[g][s]}} & bus_data[s][GROUP_BITS*g +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      above_last <= 4'b1110;
      keep_valid <= 1'b0;
      keep_stage <= 2'd0;
      waiting <= 4'd0;
      turn_kept <= 1'b0;
      refused <= 4'd0;
      bank_req_valid <= 1'b0;
      replay_taken <= 1'b0;
    end else begin
      if (take_any_stage) begin
        above_last <= ~((take_stage << 1) - 4'd1);
      end
      keep_valid <= keep_valid_next;
      keep_stage <= keep_stage_next;
      waiting <= (waiting | offered) & ~take_stage;
      turn_kept <= ~take & (turn_kept | (credit_ok & ~open_to_all));
      refused <= bus_valid & bus_here & ~take_stage;
      bank_req_valid <= take;
      replay_taken <= take_replay;
    end
  end

  // The data selects' copies of this register have the same input, and synthesis would merge them into one
  (* keep *)
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      block <= 4'd0;
    end else begin
      block <= offered & ~take_stage;
    end
  end

  // HINTS TO THE PORTS
  // A port sends nothing into a column that is kept by another stage or has no bank credit, and sends a younger
  // transfer to another bank instead. The hint shows this cycle's state for the port's choice of the next one.
  // It leaves a register of its own, loaded from the next state of the credit count and the keep, so that the
  // port's send order starts at a flop after the spine: taken from the credit register through the column's
  // logic, it ran from column 1 into the command port's bank select and missed setup by 73.1 ps at SS at global
  // route (top_grt_15). The register holds the same value in every cycle as the logic it replaces.

  assign credits_next = credits + {2'd0, bank_req_credit} - {2'd0, take};
  assign keep_valid_next = take_any_stage ? ((taken_op == OP_WRITE_UNLOCK) & ~taken_last) : keep_valid;
  assign keep_stage_next = take_any_stage ? taken_stage : keep_stage;

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      avoid <= 4'b1111;
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        avoid[s] <= (keep_valid_next & (keep_stage_next != 2'(s))) | (credits_next == 3'd0);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      avoid_now[s] = (keep_valid & (keep_stage != 2'(s))) | ~credit_ok;
    end
  end

  // COLUMN REGISTER
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (take_replay) begin
      bank_req_op <= replay0.lock ? OP_READ_LOCK : OP_READ;
      bank_req_stage <= replay0.stage;
      bank_req_handle <= replay0.handle;
      bank_req_last <= 1'b1;
      bank_req_replay <= 1'b1;
      bank_req_error <= replay0.error;
    end else begin
      bank_req_op <= taken_op;
      bank_req_stage <= taken_stage;
      bank_req_handle <= taken_handle;
      bank_req_last <= taken_last;
      bank_req_replay <= 1'b0;
      bank_req_error <= 1'b0;
    end
  end

  clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (take_any_stage),
    .test_enable (scan_mode),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    bank_req_data <= taken_data;
  end

  // REPLAY QUEUE
  assign replay_incoming.lock = fill_lock;
  assign replay_incoming.stage = fill_stage;
  assign replay_incoming.handle = fill_handle;
  assign replay_incoming.error = fill_error;

  assign replay_push = fill_valid & fill_replay & (fill_bank == 3'(BANK));
  assign replay0_load = take_replay ? (replay1_valid | replay_push) : (~replay0_valid & replay_push);
  assign replay1_load = replay_push & replay0_valid & (~take_replay | replay1_valid);

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      replay0_valid <= 1'b0;
      replay1_valid <= 1'b0;
    end else begin
      replay0_valid <= replay0_load | (replay0_valid & ~take_replay);
      replay1_valid <= replay1_load | (replay1_valid & ~take_replay);
    end
  end

  clock_gate u_replay0_gate (
    .clk         (clk),
    .enable      (replay0_load),
    .test_enable (scan_mode),
    .gated_clk   (replay0_clk)
  );

  always_ff @(posedge replay0_clk) begin
    replay0 <= replay1_valid ? replay1 : replay_incoming;
  end

  clock_gate u_replay1_gate (
    .clk         (clk),
    .enable      (replay1_load),
    .test_enable (scan_mode),
    .gated_clk   (replay1_clk)
  );

  always_ff @(posedge replay1_clk) begin
    replay1 <= replay_incoming;
  end

  // FILL BEAT LANE
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      bank_miss_fill_valid <= 1'b0;
    end else begin
      bank_miss_fill_valid <= fill_valid & ~fill_replay & (fill_bank == 3'(BANK));
    end
  end

  always_ff @(posedge clk) begin
    bank_miss_fill_entry <= fill_entry;
    bank_miss_fill_error <= fill_error;
  end

  // RESPONSE HOLD QUEUE
  // The bank sends only with a credit, so a beat never arrives while both entries are full
  assign response_incoming.dest = bank_rsp_dest;
  assign response_incoming.handle = bank_rsp_handle;
  assign response_incoming.op = bank_rsp_op;
  assign response_incoming.status = bank_rsp_status;
  assign response_incoming.beat = bank_rsp_beat;
  assign response_incoming.data = bank_rsp_data;

  assign hold0_load = head_taken ? (hold1_valid | bank_rsp_valid) : (~head_valid & bank_rsp_valid);
  assign hold1_load = bank_rsp_valid & head_valid & (~head_taken | hold1_valid);

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      head_valid <= 1'b0;
      hold1_valid <= 1'b0;
      bank_rsp_credit <= 1'b0;
    end else begin
      head_valid <= hold0_load | (head_valid & ~head_taken);
      hold1_valid <= hold1_load | (hold1_valid & ~head_taken);
      bank_rsp_credit <= head_taken;
    end
  end

  clock_gate u_hold0_gate (
    .clk         (clk),
    .enable      (hold0_load),
    .test_enable (scan_mode),
    .gated_clk   (hold0_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= hold1_valid ? hold1 : response_incoming;
  end

  clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      (hold1_load),
    .test_enable (scan_mode),
    .gated_clk   (hold1_clk)
  );

  always_ff @(posedge hold1_clk) begin
    hold1 <= response_incoming;
  end

  assign head_dest = hold0.dest;
  assign head_handle = hold0.handle;
  assign head_op = hold0.op;
  assign head_status = hold0.status;
  assign head_beat = hold0.beat;
  assign head_data = hold0.data;

  // MISS PATH AND EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      miss_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_return <= 1'b0;
      fill_done <= 1'b0;
      any_valid <= 1'b0;
      hit <= 1'b0;
      bank_miss_done <= 2'd0;
      bank_miss_wb_grant <= 1'b0;
    end else begin
      miss_valid <= bank_miss_valid;
      wb_valid <= bank_miss_wb_valid;
      wb_return <= bank_miss_wb_return;
      fill_done <= bank_miss_fill_done;
      any_valid <= bank_miss_any_valid;
      hit <= bank_rsp_hit;
      bank_miss_done <= miss_done;
      bank_miss_wb_grant <= wb_grant;
    end
  end

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (bank_miss_valid | bank_miss_wb_valid),
    .test_enable (scan_mode),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_kind <= bank_miss_kind;
    miss_entry <= bank_miss_entry;
    miss_handle <= bank_miss_handle;
    miss_stage <= bank_miss_stage;
    miss_lock <= bank_miss_lock;
    wb_handle <= bank_miss_wb_handle;
  end

  // ASSERTIONS
  // The hint register equals the hint taken from the present state, in reset and out of it
  assert property (@(posedge clk) disable iff (!rst_n) avoid == avoid_now);

  // A column with a credit takes a transfer by the third cycle of offers that it may take
  logic [3:0] may_take;
  logic       stalled;

  assign may_take = keep_valid ? (4'd1 << keep_stage) : 4'b1111;
  assign stalled = credit_ok & ~take & ((bus_valid & bus_here & may_take) != 4'd0);

  assert property (@(posedge clk) disable iff (!rst_n || !column_rst_n) !(stalled && $past(stalled) && $past(stalled, 2)));

  // A stage that offers with a credit free and offers again two cycles later sees a transfer taken in between
  assert property (@(posedge clk) disable iff (!rst_n || !column_rst_n)
    !(((offered & may_take & $past(offered & may_take, 2)) != 4'd0) && $past(credit_ok, 2) && !take && !$past(take)
      && !$past(take, 2)));

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !column_rst_n) block_copy[g] == block);
    assert property (@(posedge clk) disable iff (!rst_n || !column_rst_n) !take_any_stage || data_select[g] == take_stage);
  end

endmodule
