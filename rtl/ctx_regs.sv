// Configuration, status and event counters in the core clock domain, reached from the fabric side by a handshake.
module ctx_regs
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // HANDSHAKE FROM THE FABRIC SIDE
  input  logic                  hs_req,
  input  logic                  hs_write,
  input  logic [5:0]            hs_word,
  input  logic [31:0]           hs_wdata,
  output logic                  hs_ack,
  output logic [31:0]           hs_rdata,
  output logic                  hs_error,
  output logic                  core_alive,

  // CONFIGURATION
  output logic                  enable,
  output logic [39:6]           ctx_base,
  output logic [1:0]            wb_error_clear,

  // STATUS
  input  logic                  banks_ready,
  input  logic                  any_valid,
  input  logic [1:0]            wb_error_valid,
  input  logic [1:0][19:0]      wb_error_handle,

  // EVENTS
  input  logic [7:0]            event_hit,
  input  logic                  event_miss,
  input  logic                  event_merge,
  input  logic [3:0]            event_busy,
  input  logic                  event_read_error,
  input  logic                  event_write_error
);

  // REGISTER WORDS
  localparam logic [5:0] WORD_ID             = 6'h00;
  localparam logic [5:0] WORD_CONTROL        = 6'h01;
  localparam logic [5:0] WORD_STATUS         = 6'h02;
  localparam logic [5:0] WORD_CTX_BASE_LO    = 6'h03;
  localparam logic [5:0] WORD_CTX_BASE_HI    = 6'h04;
  localparam logic [5:0] WORD_WB_ERROR0      = 6'h05;
  localparam logic [5:0] WORD_WB_ERROR1      = 6'h06;
  localparam logic [5:0] WORD_WB_ERROR_CLEAR = 6'h07;
  localparam logic [5:0] WORD_HITS           = 6'h08;
  localparam logic [5:0] WORD_MISSES         = 6'h09;
  localparam logic [5:0] WORD_MERGES         = 6'h0A;
  localparam logic [5:0] WORD_BUSY           = 6'h0B;
  localparam logic [5:0] WORD_AXI_ERRORS     = 6'h0C;

  // REQUEST SYNCHRONIZER
  logic request;

  synchronizer u_request_sync (
    .clk      (clk),
    .async_in (hs_req),
    .sync_out (request)
  );

  // HANDSHAKE
  // After a reset every request is answered with an error and has no effect until the fabric side,
  // having seen core_alive low, sends a request for the ID word. That request revives the core side,
  // so a request raised before or during the reset is never performed afterwards.
  logic        taken;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic        take;
  logic        revive;
  logic        perform;

  assign take = request & ~hs_ack & ~taken;
  assign revive = taken & ~core_alive & (access_word == WORD_ID);
  assign perform = taken & core_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      taken <= 1'b0;
      hs_ack <= 1'b0;
    end else begin
      if (revive) begin
        core_alive <= 1'b1;
      end

      taken <= take;

      if (taken) begin
        hs_ack <= 1'b1;
      end else if (!request) begin
        hs_ack <= 1'b0;
      end
    end
  end

  // Request fields are stable while the request is high
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hs_write;
      access_word <= hs_word;
      access_wdata <= hs_wdata;
    end
  end

  // ACCESS DECODE
  logic write_control;
  logic write_base_lo;
  logic write_base_hi;
  logic write_clear;
  logic base_locked;
  logic refused;
  logic [4:0] clear_counter;

  assign write_control = perform & access_write & (access_word == WORD_CONTROL);
  assign write_base_lo = perform & access_write & (access_word == WORD_CTX_BASE_LO);
  assign write_base_hi = perform & access_write & (access_word == WORD_CTX_BASE_HI);
  assign write_clear = perform & access_write & (access_word == WORD_WB_ERROR_CLEAR);
  assign base_locked = enable | any_valid;
  assign refused = (write_base_lo | write_base_hi) & base_locked;

  for (genvar i = 0; i < 5; i++) begin : g_clear
    assign clear_counter[i] = perform & access_write & (access_word == WORD_HITS + 6'(i));
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ctx_base <= '0;
      wb_error_clear <= '0;
    end else begin
      if (write_control) begin
        enable <= access_wdata[0];
      end

      if (write_base_lo && !base_locked) begin
        ctx_base[31:6] <= access_wdata[31:6];
      end

      if (write_base_hi && !base_locked) begin
        ctx_base[39:32] <= access_wdata[7:0];
      end

      wb_error_clear <= write_clear ? access_wdata[1:0] : 2'b00;
    end
  end

  // EVENT COUNTS PER CYCLE
  // The events of a cycle are counted into a register first, so the counters see a short add.
  logic [4:0][3:0] event_count;
  logic [4:0][3:0] increment;

  always_comb begin
    event_count[0] = '0;
    for (int i = 0; i < 8; i++) begin
      event_count[0] = event_count[0] + 4'(event_hit[i]);
    end

    event_count[3] = '0;
    for (int i = 0; i < 4; i++) begin
      event_count[3] = event_count[3] + 4'(event_busy[i]);
    end

    event_count[1] = 4'(event_miss);
    event_count[2] = 4'(event_merge);
    event_count[4] = 4'(event_read_error) + 4'(event_write_error);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  // COUNTERS
  // A write clears the count but keeps the events of its own cycle, so none is lost.
  logic [4:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (clear_counter[i]) begin
          counter[i] <= 32'(increment[i]);
        end else begin
          counter[i] <= counter[i] + 32'(increment[i]);
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (access_word)
      WORD_CONTROL:        read_data = {31'd0, enable};
      WORD_STATUS:         read_data = {27'd0, wb_error_valid, ~any_valid, enable & banks_ready, enable};
      WORD_CTX_BASE_LO:    read_data = {ctx_base[31:6], 6'd0};
      WORD_CTX_BASE_HI:    read_data = {24'd0, ctx_base[39:32]};
      WORD_WB_ERROR0:      read_data = {12'd0, wb_error_valid[0] ? wb_error_handle[0] : 20'd0};
      WORD_WB_ERROR1:      read_data = {12'd0, wb_error_valid[1] ? wb_error_handle[1] : 20'd0};
      WORD_HITS:           read_data = counter[0];
      WORD_MISSES:         read_data = counter[1];
      WORD_MERGES:         read_data = counter[2];
      WORD_BUSY:           read_data = counter[3];
      WORD_AXI_ERRORS:     read_data = counter[4];
      default:             read_data = 32'd0;
    endcase
  end

  // ANSWER
  // Held while the acknowledge is high, so the fabric side takes it without a synchronizer
  always_ff @(posedge clk) begin
    if (taken) begin
      hs_rdata <= read_data;
      hs_error <= core_alive ? refused : ~revive;
    end
  end

endmodule
