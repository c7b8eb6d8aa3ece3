// Lock table: one holder and its ordered waiters per handle, compared against the lock stage every cycle.
module bank_lock_table
  import ctx_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset,

  // LOCK STAGE
  input  logic [19:3]  s0_handle,
  input  logic [1:0]   s0_stage,
  input  logic [5:0]   s0_set,
  input  logic         s0_advance,
  input  logic         s0_lock_new,           // a stage's READ_LOCK, not a replay
  input  logic         s0_pending,            // the granted waiter below is injected
  output logic         pending_valid,
  output logic [19:3]  pending_handle,
  output logic [1:0]   pending_stage,
  output logic         lock_error,            // the stage already holds or waits
  output logic         lock_busy,             // no free entry
  output logic         lock_grant,            // nobody holds or waits
  output logic         holder,                // the stage holds the handle
  output logic         holder_returned,       // the stage holds the handle and has had its context
  output logic         waiters,               // somebody waits behind the holder

  // LOOKUP STAGE
  input  logic         release_lock,          // arrives late in the cycle
  input  logic         accept,
  input  logic         returned_here,         // the holder's lookup hit
  input  logic [1:0]   accept_way,
  input  logic         unpin,
  input  logic [1:0]   unpin_way,
  output logic [3:0]   pinned_ways,
  output logic [1:0]   entry_way
);

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        issue;               // granted waiter whose replay has not started
  logic [ENTRIES-1:0]        pinned;              // holder whose line sits at its way
  logic [ENTRIES-1:0]        returned;            // holder whose lookup has hit
  logic [19:3]               handle   [ENTRIES];
  logic [1:0]                stage    [ENTRIES];
  logic [1:0]                position [ENTRIES];  // entries of the handle ahead of this one
  logic [1:0]                way      [ENTRIES];
  logic [ENTRIES-1:0]        s1_entry;            // entry of the lookup-stage item
  logic [ENTRIES-1:0]        s1_group;            // entries of its handle
  logic [ENTRIES-1:0]        pending_entry;       // granted waiter held for injection
  logic [ENTRIES-1:0]        s1_set_match;        // entries in the set of the lookup-stage item
  logic [ENTRIES-1:0]        handle_load;

  logic [ENTRIES-1:0]        handle_match;
  logic [ENTRIES-1:0]        own;
  logic [ENTRIES-1:0]        own_holder;
  logic [ENTRIES-1:0]        own_returned;
  logic [ENTRIES-1:0]        at_position [4];
  logic [3:0]                occupied;            // positions in use, always a thermometer code
  logic [3:0]                occupied_kept;       // the same after the release of the lookup stage
  logic                      released_in_group;
  logic                      shift;
  logic                      free_any;
  logic [ENTRIES-1:0]        free_pick;
  logic [ENTRIES-1:0]        alloc_pick;
  logic                      alloc;
  logic [1:0]                new_position;
  logic [ENTRIES-1:0]        waiting;
  logic [ENTRIES-1:0]        waiting_pick;
  logic [ENTRIES-1:0]        successor;           // waiter that a release of the lookup stage promotes
  logic [19:3]               waiting_handle;
  logic [1:0]                waiting_stage;
  logic [19:3]               successor_handle;
  logic [1:0]                successor_stage;
  logic [ENTRIES-1:0]        pinned_at   [WAYS];
  logic                      entry_pinned;

  // Lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = vector & ~(below << 1);
  endfunction

  // HANDLE COMPARE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      handle_match[i] = valid[i] & (handle[i] == s0_handle);
      own[i] = handle_match[i] & (stage[i] == s0_stage);
      own_holder[i] = own[i] & (position[i] == 2'd0) & !issue[i];
      own_returned[i] = own[i] & returned[i];
      for (int k = 0; k < 4; k++) begin
        at_position[k][i] = handle_match[i] & (position[i] == k[1:0]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      occupied[k] = |at_position[k];
    end
  end

  assign released_in_group = |(handle_match & s1_entry);
  assign occupied_kept = released_in_group ? {1'b0, occupied[3:1]} : occupied;
  assign free_pick = lowest(~valid);
  assign free_any = |(~valid);

  // RELEASE BYPASS
  // Only the release of the lookup stage arrives late, so every result is formed twice and picked by it.
  assign shift = release_lock && released_in_group;
  assign lock_error = release_lock ? |(own & ~s1_entry) : |own;
  assign holder = release_lock ? |(own_holder & ~s1_entry) : |own_holder;
  assign holder_returned = release_lock ? |(own_returned & ~s1_entry) : |own_returned;
  assign lock_busy = !free_any && !release_lock;
  assign lock_grant = shift ? !occupied_kept[0] : !occupied[0];
  assign new_position = shift ? {occupied_kept[1], occupied_kept[0] ^ occupied_kept[1] ^ occupied_kept[2]}
                              : {occupied[1], occupied[0] ^ occupied[1] ^ occupied[2]};
  assign alloc_pick = free_any ? free_pick : s1_entry;
  assign alloc = s0_advance && s0_lock_new && !lock_error && !lock_busy;
  assign waiters = occupied[1];

  // GRANTED WAITERS
  // The next waiter to inject is held in a register, so the lock stage compares a handle straight from flops.
  assign waiting = issue & ~pending_entry;
  assign waiting_pick = lowest(waiting);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      successor[i] = s1_group[i] & !s1_entry[i] & (position[i] == 2'd1);
    end

    waiting_handle = '0;
    waiting_stage = '0;
    successor_handle = '0;
    successor_stage = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      waiting_handle = waiting_handle | (handle[i] & {17{waiting_pick[i]}});
      waiting_stage = waiting_stage | (stage[i] & {2{waiting_pick[i]}});
      successor_handle = successor_handle | (handle[i] & {17{successor[i]}});
      successor_stage = successor_stage | (stage[i] & {2{successor[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_entry <= '0;
    end else if (!pending_valid || (s0_advance && s0_pending)) begin
      if (|waiting) begin
        pending_valid <= 1'b1;
        pending_entry <= waiting_pick;
      end else begin
        pending_valid <= release_lock && |successor;
        pending_entry <= successor & {ENTRIES{release_lock}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_valid || (s0_advance && s0_pending)) begin
      pending_handle <= |waiting ? waiting_handle : successor_handle;
      pending_stage <= |waiting ? waiting_stage : successor_stage;
    end
  end

  // LOOKUP STAGE ENTRY
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_entry <= '0;
    end else if (s0_pending) begin
      s1_entry <= pending_entry;
    end else if (s0_lock_new) begin
      s1_entry <= alloc_pick;
    end else begin
      s1_entry <= own_holder;
    end
  end

  always_ff @(posedge clk) begin
    s1_group <= (release_lock ? handle_match & ~s1_entry : handle_match) | (alloc_pick & {ENTRIES{alloc}});
  end

  // The set compare for the pinned ways is made a cycle early, on the handles as they will stand.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      s1_set_match[i] <= handle_load[i] || handle[i][8:3] == s0_set;
    end
  end

  always_comb begin
    entry_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_way = entry_way | (way[i] & {2{s1_entry[i]}});
    end
  end

  assign entry_pinned = |(pinned & s1_entry);

  // PINNED WAYS OF THE LOOKUP SET
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int w = 0; w < WAYS; w++) begin
        pinned_at[w][i] = pinned[i] & s1_set_match[i] & (way[i] == w[1:0]);
      end
    end

    for (int w = 0; w < WAYS; w++) begin
      pinned_ways[w] = |pinned_at[w];
    end
  end

  // ENTRY UPDATE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic load;
    logic free;
    logic step;
    logic promote;
    logic unpin_here;

    assign load = alloc && alloc_pick[i];
    assign free = release_lock && s1_entry[i];
    assign step = release_lock && s1_group[i] && !s1_entry[i];
    assign promote = release_lock && successor[i];
    assign unpin_here = unpin && pinned[i] && s1_set_match[i] && way[i] == unpin_way;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
        issue[i] <= 1'b0;
        pinned[i] <= 1'b0;
        returned[i] <= 1'b0;
      end else if (load) begin
        valid[i] <= 1'b1;
        issue[i] <= 1'b0;
        pinned[i] <= 1'b0;
        returned[i] <= 1'b0;
      end else if (free) begin
        valid[i] <= 1'b0;
        issue[i] <= 1'b0;
        pinned[i] <= 1'b0;
        returned[i] <= 1'b0;
      end else if (promote) begin
        issue[i] <= 1'b1;
        pinned[i] <= entry_pinned;
      end else begin
        issue[i] <= issue[i] && !(s0_advance && s0_pending && pending_entry[i]);
        pinned[i] <= (pinned[i] || (accept && s1_entry[i])) && !unpin_here;
        returned[i] <= returned[i] || (returned_here && s1_entry[i]);
      end
    end

    // A free entry takes the handle before the grant is known, so only valid and position wait for the release.
    assign handle_load[i] = s0_lock_new && alloc_pick[i] && (free_any || release_lock);

    always_ff @(posedge clk) begin
      if (handle_load[i]) begin
        handle[i] <= s0_handle;
        stage[i] <= s0_stage;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        position[i] <= new_position;
      end else if (step) begin
        position[i] <= position[i] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (promote) begin
        way[i] <= entry_way;
      end else if (accept && s1_entry[i]) begin
        way[i] <= accept_way;
      end
    end
  end

  // ASSERTIONS
  // The group of the handle in the lock stage has at most one entry per position and per stage, so one holder.
  logic [ENTRIES-1:0] same_stage [STAGES];
  logic [7:0]         crowded;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        same_stage[k][i] = handle_match[i] & (stage[i] == k[1:0]);
      end
      crowded[k] = (at_position[k] & (at_position[k] - 1'b1)) != '0;
      crowded[4+k] = (same_stage[k] & (same_stage[k] - 1'b1)) != '0;
    end
  end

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

  assert property (@(posedge clk) disable iff (reset || !checks_on) crowded == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on)
                   occupied == 4'b0000 || occupied == 4'b0001 || occupied == 4'b0011 || occupied == 4'b0111
                   || occupied == 4'b1111);
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(alloc && occupied_kept[3] && shift));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(alloc && occupied[3] && !shift));
  assert property (@(posedge clk) disable iff (reset || !checks_on) (issue & ~valid) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (pinned & ~valid) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (returned & ~pinned) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (returned & issue) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (pending_entry & ~issue) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) pending_valid == |pending_entry);
`endif

endmodule
