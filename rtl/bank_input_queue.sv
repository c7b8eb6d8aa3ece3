// Bank input queue: requests shift toward a fixed head register, write beats stay in place.
module bank_input_queue
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // REQUEST LANE
  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [1:0]   req_stage,
  input  logic [19:3]  req_handle,
  input  logic [127:0] req_data,
  input  logic         req_last,
  input  logic         req_replay,
  input  logic         req_error,

  // HEAD
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_op,
  output logic [1:0]   head_stage,
  output logic [19:3]  head_handle,
  output logic         head_last,
  output logic         head_replay,
  output logic         head_error,
  output logic [127:0] head_data
);

  typedef struct packed {
    logic [2:0]  op;
    logic [1:0]  stage;
    logic [19:3] handle;
    logic        last;
    logic        replay;
    logic        error;
  } request_t;

  request_t                               incoming;
  request_t                               head;
  request_t                               entry [BANK_QUEUE_DEPTH];
  logic [2:0]                             count;
  logic [2:0]                             load_slot;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [127:0]                           beat [BANK_QUEUE_DEPTH];

  assign incoming = {req_op, req_stage, req_handle, req_last, req_replay, req_error};

  // OCCUPANCY
  assign load_slot = count - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + {2'b0, req_valid} - {2'b0, pop};
    end
  end

  // REQUEST FIELDS
  for (genvar k = 0; k < BANK_QUEUE_DEPTH; k++) begin : g_entry
    request_t next_entry;

    if (k == BANK_QUEUE_DEPTH - 1) begin : g_tail
      assign next_entry = entry[k];
    end else begin : g_inner
      assign next_entry = entry[k+1];
    end

    always_ff @(posedge clk) begin
      if (req_valid && load_slot == 3'(k)) begin
        entry[k] <= incoming;
      end else if (pop) begin
        entry[k] <= next_entry;
      end
    end
  end

  // WRITE BEATS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, req_valid};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  for (genvar k = 0; k < BANK_QUEUE_DEPTH; k++) begin : g_beat
    bank_gated_register #(.WIDTH(128)) u_beat (
      .clk       (clk),
      .scan_mode (scan_mode),
      .load      (req_valid && write_pointer == 2'(k)),
      .d         (req_data),
      .q         (beat[k])
    );
  end

  // HEAD
  assign head = entry[0];
  assign head_valid = count != '0;
  assign head_op = head.op;
  assign head_stage = head.stage;
  assign head_handle = head.handle;
  assign head_last = head.last;
  assign head_replay = head.replay;
  assign head_error = head.error;
  assign head_data = beat[read_pointer];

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

  assert property (@(posedge clk) disable iff (reset || !checks_on) !(req_valid && count == 3'(BANK_QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(pop && count == '0));
`endif

endmodule
