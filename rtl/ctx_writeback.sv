// Writeback buffer: two entries held until the write response, with the AXI4 write channels.
module ctx_writeback
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [39:6]           ctx_base,

  // WRITEBACK HANDLES FROM THE BANKS' MISS PATHS
  input  logic [7:0]            bank_wb_valid,
  input  logic [7:0][19:3]      bank_wb_handle,
  output logic [7:0]            bank_wb_grant,
  input  logic [7:0]            bank_wb_return,

  // WRITEBACK DATA FROM THE RESPONSE CROSSBAR
  input  logic                  data_valid,
  input  logic [2:0]            data_bank,
  input  logic [1:0]            data_beat,
  input  logic [127:0]          data,

  // RECORDS
  output logic [1:0]            record_valid,
  output logic [1:0][19:0]      record_handle,
  output logic [1:0]            error_valid,
  output logic [1:0][19:0]      error_handle,
  input  logic [1:0]            error_clear,

  // AXI4 WRITE CHANNELS
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [3:0]            axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [3:0]            axi_bid,
  input  logic [1:0]            axi_bresp,

  // EVENTS
  output logic                  event_write_error
);

  localparam int ENTRIES = WRITEBACK_ENTRIES;

  // ENTRY STATE
  logic [ENTRIES-1:0]                     assigned;      // credit given to a bank, record or not
  logic [ENTRIES-1:0][2:0]                owner;
  logic [39:6]                            address [ENTRIES];
  logic [BEAT_BITS-1:0]                   line [ENTRIES][4];
  logic [ENTRIES-1:0]                     low_ready;     // beats 0 and 1 are in
  logic [ENTRIES-1:0]                     line_ready;    // all four beats are in
  logic [ENTRIES-1:0]                     address_sent;
  logic [ENTRIES-1:0]                     low_sent;
  logic [ENTRIES-1:0]                     data_sent;
  logic [ENTRIES-1:0]                     younger;       // the other entry's record is older
  logic [ENTRIES-1:0]                     held;          // failed, waits for a free error record

  // STARTUP DELAY
  // Grants wait 16 cycles after reset, so that none reaches a bank whose reset,
  // registered twice more on its way, is still applied.
  logic [3:0] settle;
  logic       settled;

  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // CREDITS HELD BY BANKS
  logic [7:0] holds;

  always_comb begin
    holds = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (assigned[i] && !record_valid[i]) begin
        holds[owner[i]] = 1'b1;
      end
    end
  end

  // GRANT ARBITER
  logic [2:0] grant_pointer;
  logic       grant_found;
  logic [2:0] grant_bank;
  logic       free_found;
  logic       free_entry;

  always_comb begin
    grant_found = 1'b0;
    grant_bank = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!holds[3'(grant_pointer + 3'(i))]) begin
        grant_found = 1'b1;
        grant_bank = 3'(grant_pointer + 3'(i));
      end
    end

    free_found = 1'b0;
    free_entry = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!assigned[i]) begin
        free_found = 1'b1;
        free_entry = 1'(i);
      end
    end
  end

  logic grant;

  assign grant = settled & grant_found & free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      bank_wb_grant <= '0;
    end else begin
      bank_wb_grant <= '0;
      if (grant) begin
        bank_wb_grant[grant_bank] <= 1'b1;
        grant_pointer <= grant_bank + 3'd1;
      end
    end
  end

  // RECORD ARRIVAL
  logic [ENTRIES-1:0]        record_arrives;
  logic [ENTRIES-1:0]        credit_returns;
  logic [ENTRIES-1:0][19:0]  arriving_handle;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_arrival
    assign record_arrives[i] = assigned[i] & ~record_valid[i] & bank_wb_valid[owner[i]];
    assign credit_returns[i] = assigned[i] & ~record_valid[i] & bank_wb_return[owner[i]];
    assign arriving_handle[i] = {bank_wb_handle[owner[i]], owner[i]};
  end

  // WRITE RESPONSE SLICE
  // Every B input goes into this register alone. The buffer takes a response in every cycle, so bready stays high.
  logic       response;
  logic [3:0] response_id;
  logic [1:0] response_code;
  logic       response_entry;
  logic       response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      response <= axi_bvalid & axi_bready;
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= axi_bid;
    response_code <= axi_bresp;
  end

  assign response_entry = response_id[0];
  assign response_error = response_code inside {2'b10, 2'b11};

  logic [ENTRIES-1:0] completes;
  logic [ENTRIES-1:0] fails;
  logic [ENTRIES-1:0] moves;         // into an error record in this cycle
  logic [ENTRIES-1:0] releases;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_complete
    assign completes[i] = response & (response_entry == 1'(i));
    assign fails[i] = completes[i] & response_error;
    assign releases[i] = (completes[i] & ~response_error) | moves[i];
  end

  // DATA ROUTING
  // Beats of one bank arrive in the order of its records, so they fill the older open entry first.
  logic [ENTRIES-1:0] open_for_data;
  logic [ENTRIES-1:0] takes_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_open
    assign open_for_data[i] = record_valid[i] & ~line_ready[i] & (owner[i] == data_bank);
  end

  assign takes_data[0] = data_valid & open_for_data[0] & (~open_for_data[1] | ~younger[0]);
  assign takes_data[1] = data_valid & open_for_data[1] & (~open_for_data[0] | ~younger[1]);

  // Each beat of each entry loads through its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_line
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat;

      clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (takes_data[i] & (data_beat == 2'(b))),
        .test_enable (scan_mode),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= data;
      end

      assign line[i][b] = beat;
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] address_load;
  logic [ENTRIES-1:0] data_load;
  logic [ENTRIES-1:0] data_load_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned <= '0;
      owner <= '0;
      record_valid <= '0;
      low_ready <= '0;
      line_ready <= '0;
      address_sent <= '0;
      low_sent <= '0;
      data_sent <= '0;
      younger <= '0;
      held <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (grant && free_entry == 1'(i)) begin
          assigned[i] <= 1'b1;
          owner[i] <= grant_bank;
        end

        if (credit_returns[i] || releases[i]) begin
          assigned[i] <= 1'b0;
          record_valid[i] <= 1'b0;
        end

        held[i] <= (held[i] | fails[i]) & ~moves[i];

        if (record_arrives[i]) begin
          record_valid[i] <= 1'b1;
          low_ready[i] <= 1'b0;
          line_ready[i] <= 1'b0;
          address_sent[i] <= 1'b0;
          low_sent[i] <= 1'b0;
          data_sent[i] <= 1'b0;
          // A held entry has sent its write, so a record arriving beside it must not wait for it
          younger[i] <= (record_valid[1-i] & ~held[1-i] & ~completes[1-i]) | (record_arrives[1-i] & (i == 1));
        end else if (completes[1-i]) begin
          younger[i] <= 1'b0;
        end

        if (takes_data[i] && data_beat == 2'd1) begin
          low_ready[i] <= 1'b1;
        end

        if (takes_data[i] && data_beat == 2'd3) begin
          line_ready[i] <= 1'b1;
        end

        if (address_load[i]) begin
          address_sent[i] <= 1'b1;
        end

        if (data_load[i] && !data_load_high[i]) begin
          low_sent[i] <= 1'b1;
        end

        if (data_load[i] && data_load_high[i]) begin
          data_sent[i] <= 1'b1;
        end
      end
    end
  end

  // RECORD FIELDS
  // The address is formed in the cycle after the record arrives, before the write address register
  // can take it, and stays fixed, so a later CTX_BASE cannot move a write already taken.
  logic [ENTRIES-1:0] address_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_pending <= '0;
    end else begin
      address_pending <= record_arrives;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_record
    logic        record_clk;
    logic        address_clk;
    logic [19:0] handle;
    logic [39:6] base_address;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_arrives[i]),
      .test_enable (scan_mode),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      handle <= arriving_handle[i];
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_pending[i]),
      .test_enable (scan_mode),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      base_address <= ctx_base + 34'(handle);
    end

    assign record_handle[i] = handle;
    assign address[i] = base_address;
  end

  // WRITE ADDRESS CHANNEL
  // Addresses and data leave in record order, as AXI4 needs the data in address order. Each channel's output
  // register is its register slice: it loads only while empty, so awready and wready reach nothing but their
  // valid flops. One write every two cycles on AW and one beat every two cycles on W match the writeback data,
  // which arrives at one 128-bit beat a cycle.
  logic [ENTRIES-1:0] address_due;
  logic               address_free;
  logic               address_entry;
  logic               address_clk;
  logic [39:6]        address_out;

  assign address_free = ~axi_awvalid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_address_due
    assign address_due[i] = record_valid[i] & ~address_pending[i] & ~address_sent[i]
                          & (~younger[i] | address_sent[1-i]);
    assign address_load[i] = address_free & address_due[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      address_entry <= 1'b0;
    end else if (address_free) begin
      axi_awvalid <= |address_due;
      address_entry <= address_due[1];
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  clock_gate u_address_out_gate (
    .clk         (clk),
    .enable      (address_free & (|address_due)),
    .test_enable (scan_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_out <= address[address_due[1]];
  end

  assign axi_awid = {3'd0, address_entry};
  assign axi_awaddr = {address_out, 6'd0};
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // WRITE DATA CHANNEL
  logic [ENTRIES-1:0] data_due;
  logic               data_free;
  logic               data_high;
  logic               next_high;
  logic               data_clk;

  assign data_free = ~axi_wvalid;
  assign next_high = data_due[1] ? low_sent[1] : low_sent[0];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_data_due
    assign data_load_high[i] = low_sent[i];
    assign data_due[i] = record_valid[i] & ~data_sent[i] & (~younger[i] | data_sent[1-i])
                       & (low_sent[i] ? line_ready[i] : low_ready[i]);
    assign data_load[i] = data_free & data_due[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      data_high <= 1'b0;
    end else if (data_free) begin
      axi_wvalid <= |data_due;
      data_high <= next_high;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  // Write data leaves from a register, as the port budget leaves no time for the beat select
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_free & (|data_due)),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (next_high) begin
      axi_wdata <= {line[data_due[1]][3], line[data_due[1]][2]};
    end else begin
      axi_wdata <= {line[data_due[1]][1], line[data_due[1]][0]};
    end
  end

  assign axi_wstrb = '1;
  assign axi_wlast = data_high;

  // ERROR RECORDS
  // A failed entry keeps its record, and so holds back misses on its handle, until it moves into a free
  // error record. A record cleared in the same cycle is free. Held entries go before a new failure.
  logic [1:0]              error_open;
  logic [ENTRIES-1:0][1:0] error_take;     // record taken by each entry
  logic [1:0]              error_load;
  logic [19:0]             error_source [2];

  always_comb begin
    error_open = ~error_valid | error_clear;
    error_take = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (pass == 0 ? held[i] : fails[i]) begin
          if (error_open[0]) begin
            error_take[i] = 2'b01;
          end else if (error_open[1]) begin
            error_take[i] = 2'b10;
          end
          error_open = error_open & ~error_take[i];
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_move
    assign moves[i] = |error_take[i];
  end

  for (genvar r = 0; r < 2; r++) begin : g_error_load
    assign error_load[r] = error_take[0][r] | error_take[1][r];
    assign error_source[r] = error_take[1][r] ? record_handle[1] : record_handle[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= '0;
      error_handle <= '0;
      event_write_error <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (error_load[r]) begin
          error_valid[r] <= 1'b1;
          error_handle[r] <= error_source[r];
        end else if (error_clear[r]) begin
          error_valid[r] <= 1'b0;
        end
      end

      event_write_error <= response & response_error;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(response && response_id[3:1] != 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(completes != '0 && !assigned[response_entry]));

`ifndef SYNTHESIS
  // The pointer reaches an even bank that holds a credit, or whose odd neighbour holds one, only after six or seven
  // grants while that credit is held, and each waits for the other entry's write response. An unused credit comes
  // back 68 cycles after its grant, too soon for that. This fails if the entries or the credit's lifetime change.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(grant && !grant_pointer[0] && (holds[grant_pointer] || holds[3'(grant_pointer + 3'd1)])));
`endif

endmodule
