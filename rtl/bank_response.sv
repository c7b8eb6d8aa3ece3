// Response buffer with room counted at issue, the bank output register and the column credits.
module bank_response
  import ctx_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_mode,

  // ROOM
  input  logic [2:0]         reserve,
  input  logic [2:0]         refund,
  output logic [3:0]         room,

  // RESPONSES IN ISSUE ORDER
  input  logic               push,
  input  logic               push_data,         // four beats follow from the SRAMs, else one status beat
  input  logic [2:0]         push_dest,
  input  logic [19:3]        push_handle,
  input  logic [2:0]         push_op,           // operation answered
  input  logic [1:0]         push_status,

  // READ BEATS
  input  logic [3:0]         capture,
  input  logic [511:0]       read_data,

  // RESPONSE LANE
  output logic               rsp_valid,
  output logic [2:0]         rsp_dest,
  output logic [19:3]        rsp_handle,
  output logic [2:0]         rsp_op,
  output logic [1:0]         rsp_status,
  output logic [1:0]         rsp_beat,
  output logic [127:0]       rsp_data,
  input  logic               rsp_credit
);

  localparam int POINTER_BITS = $clog2(BANK_RESPONSE_BEATS);

  typedef struct packed {
    logic        data;
    logic [2:0]  dest;
    logic [19:3] handle;
    logic [2:0]  op;
    logic [1:0]  status;
  } response_t;

  response_t [BANK_RESPONSE_BEATS-1:0] queue;
  logic [POINTER_BITS:0]               write_pointer;
  logic [POINTER_BITS:0]               read_pointer;
  response_t                           head;
  logic                                head_valid;
  logic [1:0]                          head_beat;
  logic                                head_context;      // buffer half of the head's beats
  logic [3:0]                          column_context;    // buffer half that SRAM b's next beat goes to
  logic [3:0]                          stored [2];        // per context, per beat
  logic [127:0]                        beat [2][4];
  logic                                head_stored;
  logic [127:0]                        send_data;
  logic                                send;
  logic                                send_beat;         // a data beat leaves
  logic [1:0]                          credits;

  // ISSUE ORDER
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer[POINTER_BITS-1:0]] <= {push_data, push_dest, push_handle, push_op, push_status};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS+1)'(push);
      read_pointer <= read_pointer + (POINTER_BITS+1)'(send && (!head.data || head_beat == 2'd3));
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head = queue[read_pointer[POINTER_BITS-1:0]];

  // BEAT BUFFER
  // Two contexts of four beats, one column per SRAM. A beat that leaves in the cycle it arrives is not stored.
  assign head_stored = stored[head_context][head_beat];
  assign send = head_valid && credits != '0;
  assign send_beat = send && head.data;
  assign send_data = !head.data ? '0 : head_stored ? beat[head_context][head_beat]
                                                   : read_data[128*head_beat +: 128];

  for (genvar b = 0; b < 4; b++) begin : g_column
    logic direct;
    logic taken;

    assign direct = send_beat && !head_stored && head_beat == 2'(b);
    assign taken = send_beat && head_stored && head_beat == 2'(b);

    for (genvar c = 0; c < 2; c++) begin : g_context
      logic keep;

      assign keep = capture[b] && !direct && column_context[b] == 1'(c);

      bank_gated_register #(.WIDTH(128)) u_beat (
        .clk       (clk),
        .scan_mode (scan_mode),
        .load      (keep),
        .d         (read_data[128*b +: 128]),
        .q         (beat[c][b])
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          stored[c][b] <= 1'b0;
        end else begin
          stored[c][b] <= keep || (stored[c][b] && !(taken && head_context == 1'(c)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        column_context[b] <= 1'b0;
      end else begin
        column_context[b] <= column_context[b] ^ capture[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_beat <= '0;
      head_context <= 1'b0;
    end else begin
      head_beat <= head_beat + 2'(send_beat);
      head_context <= head_context ^ (send_beat && head_beat == 2'd3);
    end
  end

  // ROOM AND CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 4'(BANK_RESPONSE_BEATS);
      credits <= 2'(RSP_HOLD_DEPTH);
    end else begin
      room <= room - {1'b0, reserve} + {1'b0, refund} + 4'(send);
      credits <= credits - 2'(send) + 2'(rsp_credit);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_dest <= '0;
      rsp_status <= '0;
      rsp_beat <= '0;
    end else begin
      rsp_valid <= send;
      if (send) begin
        rsp_dest <= head.dest;
        rsp_status <= head.status;
        rsp_beat <= head.data ? head_beat : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rsp_handle <= head.handle;
      rsp_op <= head.op;
    end
  end

  bank_gated_register #(.WIDTH(128)) u_data (
    .clk       (clk),
    .scan_mode (scan_mode),
    .load      (send),
    .d         (send_data),
    .q         (rsp_data)
  );

  // ASSERTIONS
  logic [3:0] next_full;                 // the place of SRAM b's next beat still holds an unsent beat

  for (genvar b = 0; b < 4; b++) begin : g_check
    assign next_full[b] = column_context[b] ? stored[1][b] : stored[0][b];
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

  assert property (@(posedge clk) disable iff (reset || !checks_on) (capture & next_full) == '0);

  assert property (@(posedge clk) disable iff (reset || !checks_on)
                   !(send_beat && !head_stored && !(capture[head_beat] && column_context[head_beat] == head_context)));
  assert property (@(posedge clk) disable iff (reset || !checks_on) room <= 4'(BANK_RESPONSE_BEATS));

  // Two column credits that come back four cycles after use let two beats leave in any four cycles, so beat 3 is
  // always stored before it leaves and its direct path is never taken. This fails if the credit loop changes.
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(send_beat && !head_stored && head_beat == 2'd3));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(rsp_credit && credits == 2'(RSP_HOLD_DEPTH)));
  assert property (@(posedge clk) disable iff (reset || !checks_on)
                   !(push && write_pointer - read_pointer == (POINTER_BITS+1)'(BANK_RESPONSE_BEATS)));
`endif

endmodule
