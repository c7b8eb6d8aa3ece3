// Tag lookup and line state: tag SRAM with write bypass, dirty and PLRU bits, victim choice.
module bank_tags
  import ctx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // RESET SWEEP
  input  logic        sweep,
  input  logic [5:0]  sweep_set,

  // READ AT THE LOCK STAGE
  input  logic        read,
  input  logic [5:0]  read_set,

  // LOOKUP STAGE
  input  logic [5:0]  s1_set,
  input  logic [10:0] s1_tag,
  input  logic [3:0]  pinned_ways,
  input  logic [3:0]  filling_ways,
  output logic        hit,
  output logic [3:0]  hit_ways,
  output logic [1:0]  hit_way,
  output logic        victim_exists,
  output logic [1:0]  victim_way,
  output logic        victim_dirty,
  output logic [10:0] victim_tag,
  output logic [3:0]  dirty_ways,

  // UPDATES AT THE END OF THE LOOKUP STAGE
  input  logic        allocate,             // victim way takes the lookup tag
  input  logic        touch,                // hit way becomes most recent
  input  logic        invalidate,
  input  logic [1:0]  invalidate_way,
  input  logic        mark_dirty,
  input  logic [1:0]  mark_way,
  output logic        any_valid
);

  typedef struct packed {
    logic        valid;
    logic [10:0] tag;
  } way_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] set;
    way_t [3:0] word;
  } tag_write_t;

  logic [63:0]  read_word;
  tag_write_t   tag_write;
  logic         previous_valid;       // write of one cycle before, held for the bypass
  way_t [3:0]   previous_word;
  logic         same_as_write;        // the lookup set is the one the item ahead writes
  logic         same_as_previous;     // the lookup set is the set written one cycle before
  way_t [3:0]   word;
  way_t [3:0]   new_word;
  logic [3:0]   valid_ways;
  logic         victim_valid;
  logic [3:0]   eligible;
  logic [3:0]   open_ways;
  logic [1:0]   open_way;
  logic [1:0]   plru_way;
  logic         go_right;
  logic         left_pick;
  logic         right_pick;
  logic [2:0]   plru_bits;
  logic [1:0]   touch_way;
  logic [2:0]   plru [SETS];
  logic [3:0]   dirty [SETS];
  logic [3:0]   dirty_read;           // dirty bits of the lookup set, read at the lock stage
  logic [2:0]   plru_read;
  logic         dirty_changed;        // the item ahead changed one dirty bit
  logic [1:0]   dirty_changed_way;
  logic         dirty_changed_value;
  logic         plru_changed;         // the item ahead touched a way
  logic [1:0]   plru_changed_way;
  logic [1:0]   dirty_way;
  logic [8:0]   valid_lines;
  logic [8:0]   valid_lines_next;

  // TAG SRAM
  tag_ram u_tag_ram (
    .clk           (clk),
    .read          (read),
    .read_address  (read_set),
    .read_data     (read_word),
    .write         (tag_write.valid),
    .write_address (tag_write.set),
    .write_data    ({16'b0, tag_write.word})
  );

  // WRITE BYPASS
  // The SRAM returns old data when a read meets a write, so the last two writes are bypassed to the lookup.
  // Their set compares are made at the read, so that only the SRAM data is late in the lookup stage.
  always_ff @(posedge clk) begin
    same_as_write <= read_set == s1_set;
    same_as_previous <= read_set == tag_write.set;
  end

  always_comb begin
    if (tag_write.valid && same_as_write) begin
      word = tag_write.word;
    end else if (previous_valid && same_as_previous) begin
      word = previous_word;
    end else begin
      word = read_word[47:0];
    end
  end

  // TAG COMPARE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      valid_ways[w] = word[w].valid;
      hit_ways[w] = word[w].valid && word[w].tag == s1_tag;
    end
  end

  assign hit = |hit_ways;
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // LINE STATE OF THE LOOKUP SET
  // Dirty and PLRU bits are read at the lock stage, and the change made by the item ahead is laid over them when
  // it wrote the same set, so the victim choice starts from flops early in the lookup stage.
  always_ff @(posedge clk) begin
    dirty_read <= dirty[read_set];
    plru_read <= plru[read_set];
    dirty_changed <= allocate || invalidate || mark_dirty;
    dirty_changed_way <= dirty_way;
    dirty_changed_value <= !allocate && !invalidate;
    plru_changed <= allocate || touch;
    plru_changed_way <= touch_way;
  end

  always_comb begin
    dirty_ways = dirty_read;
    plru_bits = plru_read;
    if (dirty_changed && same_as_write) begin
      dirty_ways[dirty_changed_way] = dirty_changed_value;
    end
    if (plru_changed && same_as_write) begin
      plru_bits[0] = !plru_changed_way[1];
      if (plru_changed_way[1]) begin
        plru_bits[2] = !plru_changed_way[0];
      end else begin
        plru_bits[1] = !plru_changed_way[0];
      end
    end
  end

  // VICTIM CHOICE
  // An invalid way goes first, otherwise tree PLRU among the ways that are neither pinned nor filling.
  assign eligible = ~pinned_ways & ~filling_ways;
  assign open_ways = eligible & ~valid_ways;
  assign open_way = open_ways[0] ? 2'd0 : open_ways[1] ? 2'd1 : open_ways[2] ? 2'd2 : 2'd3;
  assign go_right = (plru_bits[0] && (eligible[2] || eligible[3])) || !(eligible[0] || eligible[1]);
  assign left_pick = (plru_bits[1] && eligible[1]) || !eligible[0];
  assign right_pick = (plru_bits[2] && eligible[3]) || !eligible[2];
  assign plru_way = go_right ? {1'b1, right_pick} : {1'b0, left_pick};
  assign victim_exists = |eligible;
  assign victim_valid = !(|open_ways);
  assign victim_way = victim_valid ? plru_way : open_way;
  assign victim_dirty = victim_valid && dirty_ways[plru_way];
  assign victim_tag = word[victim_way].tag;

  // TAG WRITE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (allocate && victim_way == w[1:0]) begin
        new_word[w] = {1'b1, s1_tag};
      end else if (!allocate && invalidate_way == w[1:0]) begin
        new_word[w] = {1'b0, word[w].tag};
      end else begin
        new_word[w] = word[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write.valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      tag_write.valid <= sweep || allocate || invalidate;
      previous_valid <= tag_write.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      tag_write.set <= sweep_set;
      tag_write.word <= '0;
    end else begin
      tag_write.set <= s1_set;
      tag_write.word <= new_word;
    end
    previous_word <= tag_write.word;
  end

  // PLRU
  // No reset: a way is touched when it is allocated, so the bits of a full set are always written.
  assign touch_way = allocate ? victim_way : hit_way;

  always_ff @(posedge clk) begin
    if (allocate || touch) begin
      plru[s1_set][0] <= !touch_way[1];
      if (touch_way[1]) begin
        plru[s1_set][2] <= !touch_way[0];
      end else begin
        plru[s1_set][1] <= !touch_way[0];
      end
    end
  end

  // DIRTY
  // No reset: dirty is cleared whenever a way is allocated, and only allocated ways are read.
  assign dirty_way = allocate ? victim_way : invalidate ? invalidate_way : mark_way;

  always_ff @(posedge clk) begin
    if (allocate || invalidate || mark_dirty) begin
      dirty[s1_set][dirty_way] <= !allocate && !invalidate;
    end
  end

  // VALID LINES
  assign valid_lines_next = valid_lines + 9'(allocate && !victim_valid) - 9'(invalidate);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_lines <= '0;
      any_valid <= 1'b0;
    end else begin
      valid_lines <= valid_lines_next;
      any_valid <= valid_lines_next != '0;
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

  // The compare is judged once the SRAM has been read since reset, since before that its output holds no
  // word that the sweep wrote.
  bit read_seen = 1'b0;
  always @(posedge clk) begin
    if (reset) read_seen <= 1'b0;
    else if (read) read_seen <= 1'b1;
  end
  assert property (@(posedge clk) disable iff (reset || !checks_on || !read_seen)
                   (hit_ways & (hit_ways - 4'd1)) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(allocate && (hit || !victim_exists)));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(allocate && invalidate));
`endif

endmodule
