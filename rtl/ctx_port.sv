// Stage request port: registered ready, a window of entries and the request bus with its resends.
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
  input  logic         refused,     // a column refused the transfer of the previous cycle
  input  logic [7:0]   avoid        // columns that would refuse this stage now
);

  // At one transfer a cycle two entries are in flight and one takes the next push, so the other four let the port
  // go on past transfers that wait for a busy bank
  localparam int ENTRIES = 7;

  typedef struct packed {
    logic [2:0]   op;
    logic [19:3]  handle;
    logic [7:0]   bank;
    logic [127:0] data;
    logic         last;
  } entry_t;

  entry_t               incoming;
  entry_t [ENTRIES-1:0] selected;
  entry_t               bus_entry;
  logic [7:0]           entry_bank [ENTRIES];
  logic [ENTRIES-1:0]   ahead [ENTRIES];      // ahead[i][j]: entry j arrived before entry i
  logic                 ready_q;
  logic                 push;
  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   valid_next;
  logic [ENTRIES-1:0]   unsent;               // never sent, or refused
  logic [ENTRIES-1:0]   read_select;          // one-hot, entry on the bus
  logic [ENTRIES-1:0]   previous;             // entry on the bus in the previous cycle, its fate still open
  logic [ENTRIES-1:0]   returned;
  logic [ENTRIES-1:0]   retired;
  logic [ENTRIES-1:0]   allocate;
  logic [ENTRIES-1:0]   waiting;
  logic [ENTRIES-1:0]   eligible;
  logic [ENTRIES-1:0]   sendable;
  logic [ENTRIES-1:0]   oldest;
  logic                 incoming_eligible;
  logic [ENTRIES-1:0]   select;

  // STAGE HANDSHAKE
  // A reset asserts asynchronously, so ready also follows the synchronised reset to refuse the edge on which it lands
  assign req_ready = ready_q & rst_n;
  assign push = req_valid & req_ready;

  assign incoming.op = req_op;
  assign incoming.handle = req_handle[19:3];
  assign incoming.bank = 8'd1 << req_handle[2:0];
  assign incoming.data = req_data;
  assign incoming.last = req_last;

  // ALLOCATION
  // A push takes the lowest entry that is free at the start of the cycle, so no entry clock gate waits for refused
  assign allocate = push ? (~valid & (valid + 1'b1)) : '0;

  // FATE OF THE PREVIOUS TRANSFER
  // An entry is waiting, on the bus, or sent in the previous cycle. A refused entry waits again with its age, and a
  // taken one leaves the window.
  assign previous = valid & ~unsent & ~read_select;
  assign returned = refused ? previous : '0;
  assign retired = refused ? '0 : previous;

  // SEND ORDER
  // The bus carries the oldest waiting entry whose column does not refuse this stage now. A column that refused
  // the stage refuses it again in the next cycle, so a younger transfer to that column cannot pass the refused one,
  // while transfers to other columns go on. The choice within one column is always its oldest entry.
  assign waiting = unsent | returned;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = (entry_bank[i] & avoid) == 8'd0;
    end
  end

  assign sendable = waiting & eligible;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = sendable[i] & ((sendable & ahead[i]) == '0);
    end
  end

  assign incoming_eligible = (incoming.bank & avoid) == 8'd0;
  assign select = (sendable != '0) ? oldest : (incoming_eligible ? allocate : '0);
  assign valid_next = (valid & ~retired) | allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid <= '0;
      unsent <= '0;
      read_select <= '0;
      bus_valid <= 1'b0;
    end else begin
      ready_q <= enable & (valid_next != '1);
      valid <= valid_next;
      unsent <= (waiting | allocate) & ~select;
      read_select <= select;
      bus_valid <= select != '0;
    end
  end

  // AGE ORDER
  // One flop a pair of entries. An allocated entry is younger than every other.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age
      logic first;    // entry i arrived before entry j

      always_ff @(posedge clk) begin
        if (allocate[i] || allocate[j]) begin
          first <= allocate[j];
        end
      end

      assign ahead[j][i] = first;
      assign ahead[i][j] = ~first;
    end
  end

  // ENTRIES
  // The read select is a register, so the bus leaves the entry flops through an AND-OR tree alone
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    entry_t stored;
    logic   entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign selected[i] = read_select[i] ? stored : '0;
    assign entry_bank[i] = stored.bank;
  end

  // REQUEST BUS
  always_comb begin
    bus_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bus_entry = bus_entry | selected[i];
    end
  end

  assign bus_op = bus_entry.op;
  assign bus_handle = bus_entry.handle;
  assign bus_bank = bus_entry.bank;
  assign bus_data = bus_entry.data;
  assign bus_last = bus_entry.last;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (previous & (previous - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (read_select != '0) == bus_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (read_select & ~valid) == '0);

endmodule
