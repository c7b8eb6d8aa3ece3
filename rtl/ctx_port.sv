// Stage request port: registered ready, three entries in a ring and the request bus with its resend window.
module ctx_port
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         enable,      // cache enabled and every bank ready

  // STAGE SIDE
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [19:0]  req_handle,
  input  logic [127:0] req_data,
  input  logic         req_last,

  // REQUEST BUS
  output logic         bus_valid,
  output logic [2:0]   bus_op,
  output logic [19:3]  bus_handle,
  output logic [7:0]   bus_bank,    // one-hot
  output logic [127:0] bus_data,
  output logic         bus_last,
  input  logic         block
);

  typedef struct packed {
    logic [2:0]   op;
    logic [19:3]  handle;
    logic [7:0]   bank;
    logic [127:0] data;
    logic         last;
  } entry_t;

  entry_t       incoming;
  entry_t [2:0] selected;
  entry_t       bus_entry;
  logic         ready_q;
  logic         push;
  logic [2:0]   head;           // one-hot, oldest entry
  logic [2:0]   head_next;
  logic [2:0]   tail;
  logic [2:0]   head_plus_one;
  logic [2:0]   head_plus_two;
  logic [2:0]   read_select;    // one-hot, entry on the bus
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         pending;
  logic         pending_next;
  logic         confirm;

  // STAGE HANDSHAKE
  // A reset asserts asynchronously, so ready also follows the synchronised reset to refuse the edge on which it lands
  assign req_ready = ready_q & rst_n;
  assign push = req_valid & req_ready;

  assign incoming.op = req_op;
  assign incoming.handle = req_handle[19:3];
  assign incoming.bank = 8'd1 << req_handle[2:0];
  assign incoming.data = req_data;
  assign incoming.last = req_last;

  // SEND WINDOW
  // The bus carries the oldest unsent entry. An entry sent in the previous cycle stays at the head (pending) until
  // block tells whether a column refused it. On a refusal the head is sent again and the transfer of this cycle
  // is void.
  assign confirm = pending & ~block;
  assign pending_next = bus_valid & ~block;
  assign head_next = confirm ? head_plus_one : head;
  assign count_next = count + {1'b0, push} - {1'b0, confirm};

  assign head_plus_one = {head[1:0], head[2]};
  assign head_plus_two = {head[0], head[2:1]};

  always_comb begin
    case (count)
      2'd0:    tail = head;
      2'd1:    tail = head_plus_one;
      default: tail = head_plus_two;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head <= 3'b001;
      read_select <= 3'b001;
      count <= 2'd0;
      pending <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      ready_q <= enable & (count_next != 2'd3);
      head <= head_next;
      read_select <= pending_next ? {head_next[1:0], head_next[2]} : head_next;
      count <= count_next;
      pending <= pending_next;
      bus_valid <= count_next > {1'b0, pending_next};
    end
  end

  // ENTRIES
  // The read select is a register, so the bus leaves through one level of logic after the entry flops
  for (genvar i = 0; i < 3; i++) begin : g_entry
    entry_t stored;
    logic   entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & tail[i]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign selected[i] = read_select[i] ? stored : '0;
  end

  // REQUEST BUS
  assign bus_entry = selected[0] | selected[1] | selected[2];

  assign bus_op = bus_entry.op;
  assign bus_handle = bus_entry.handle;
  assign bus_bank = bus_entry.bank;
  assign bus_data = bus_entry.data;
  assign bus_last = bus_entry.last;

endmodule
