// Miss entries with their merge counts, the writeback credit and the miss path output register.
module bank_miss
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // LOOKUP STAGE
  input  logic [5:0]   s1_set,
  input  logic [3:0]   hit_ways,
  output logic [3:0]   filling_ways,
  output logic [3:0]   merge_ways,          // filling ways whose entry has a free merge slot
  output logic         miss_credit,
  output logic         wb_credit,

  // FILL ITEM
  input  logic         fill_entry,
  output logic [5:0]   fill_set,
  output logic [1:0]   fill_way,
  input  logic         fill_end,

  // MESSAGES
  input  logic         fetch,
  input  logic [1:0]   fetch_way,
  input  logic         merge,
  input  logic         wb_use,
  input  logic [19:3]  message_handle,
  input  logic [1:0]   message_stage,
  input  logic         message_lock,
  input  logic [19:3]  message_wb_handle,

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
  output logic         miss_wb_return
);

  localparam int AGE_BITS = $clog2(WRITEBACK_CREDIT_HOLD);

  logic [1:0]          busy;                // credit in use until the miss queue frees the entry
  logic [1:0]          filling;             // fill not yet written
  logic [5:0]          set     [MISS_ENTRIES_PER_BANK];
  logic [1:0]          way     [MISS_ENTRIES_PER_BANK];
  logic [1:0]          merges  [MISS_ENTRIES_PER_BANK];  // requests on the entry, less one
  logic [3:0]          covers  [MISS_ENTRIES_PER_BANK];
  logic                fetch_entry;
  logic                merge_entry;
  logic [AGE_BITS-1:0] wb_age;
  logic                wb_expire;

  // FILLING LINES OF THE LOOKUP SET
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES_PER_BANK; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        covers[e][w] = filling[e] && set[e] == s1_set && way[e] == 2'(w);
      end
    end
  end

  assign filling_ways = covers[0] | covers[1];
  assign merge_ways = (covers[0] & {4{merges[0] != 2'(MERGE_SLOTS - 1)}})
                    | (covers[1] & {4{merges[1] != 2'(MERGE_SLOTS - 1)}});
  assign merge_entry = |(covers[1] & hit_ways);
  assign fetch_entry = busy[0];
  assign miss_credit = !(&busy);
  assign fill_set = set[fill_entry];
  assign fill_way = way[fill_entry];

  // ENTRIES
  for (genvar e = 0; e < MISS_ENTRIES_PER_BANK; e++) begin : g_entry
    logic fetch_here;

    assign fetch_here = fetch && fetch_entry == 1'(e);

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[e] <= 1'b0;
        filling[e] <= 1'b0;
      end else begin
        busy[e] <= fetch_here || (busy[e] && !miss_done[e]);
        filling[e] <= fetch_here || (filling[e] && !(fill_end && fill_entry == 1'(e)));
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_here) begin
        set[e] <= s1_set;
        way[e] <= fetch_way;
        merges[e] <= '0;
      end else if (merge && merge_entry == 1'(e)) begin
        merges[e] <= merges[e] + 2'd1;
      end
    end
  end

  // WRITEBACK CREDIT
  assign wb_expire = wb_credit && !wb_use && wb_age == '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_credit <= 1'b0;
      miss_wb_return <= 1'b0;
    end else begin
      wb_credit <= miss_wb_grant || (wb_credit && !wb_use && !wb_expire);
      miss_wb_return <= wb_expire;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_wb_grant) begin
      wb_age <= '0;
    end else begin
      wb_age <= wb_age + AGE_BITS'(1);
    end
  end

  // MISS PATH REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      miss_kind <= MISS_NONE;
      miss_wb_valid <= 1'b0;
    end else begin
      miss_valid <= fetch || merge || wb_use;
      miss_kind <= fetch ? MISS_FETCH : merge ? MISS_MERGE : MISS_NONE;
      miss_wb_valid <= wb_use;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_entry <= 1'b0;
      miss_stage <= '0;
      miss_lock <= 1'b0;
    end else if (fetch || merge || wb_use) begin
      miss_entry <= fetch ? fetch_entry : merge_entry;
      miss_stage <= message_stage;
      miss_lock <= message_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch || merge || wb_use) begin
      miss_handle <= message_handle;
      miss_wb_handle <= message_wb_handle;
    end
  end

  // ASSERTIONS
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

  assert property (@(posedge clk) disable iff (reset || !checks_on) (miss_done & ~busy) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) (miss_done & filling) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(miss_wb_grant && wb_credit));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(wb_use && !wb_credit));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(fetch && !miss_credit));
`endif

endmodule
