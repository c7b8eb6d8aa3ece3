// Stage request port: input register, registered ready, a window of entries and the request bus with its resends.
module ctx_port
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n, // core reset pin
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
  localparam int DATA_GROUPS = 4;
  localparam int GROUP_BITS = 128 / DATA_GROUPS;

  typedef struct packed {
    logic [2:0]   op;
    logic [19:3]  handle;
    logic [7:0]   bank;
    logic [127:0] data;
    logic         last;
  } entry_t;

  entry_t               incoming;
  entry_t               stored [ENTRIES];
  logic [7:0]           entry_bank [ENTRIES];
  logic [ENTRIES-1:0]   ahead [ENTRIES];      // ahead[i][j]: entry j arrived before entry i
  logic                 ready_rst_n;
  logic                 ready_sync_rst_n;
  logic                 port_rst_n;
  logic                 ready_q;
  logic                 write_open;           // the stage is between the transfers of a WRITE_UNLOCK
  logic                 write_open_next;
  logic                 taken;
  logic                 input_clk;
  logic                 input_valid;
  logic [2:0]           input_op;
  logic [19:0]          input_handle;
  logic [127:0]         input_data;
  logic                 input_last;
  logic                 input_valid_next;
  logic                 room;                 // an entry is free at the start of the cycle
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
  logic [7:0]           select_bank;

  // LOCAL RESET STAGES
  // The ready flop leaves a stage of the core reset placed at the port, and the rest of the port a stage later.
  // Synthesis would merge the stages of all ports and columns into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    ready_rst_n <= rst_n;
    port_rst_n <= ready_rst_n;
  end

  // The port's own synchroniser on the reset pin lowers ready at once when the core reset falls, so no transfer is
  // taken on an edge of the reset, and the path to the ready output stays inside the port.
  reset_sync u_ready_reset (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ready_sync_rst_n)
  );

  // STAGE HANDSHAKE
  assign req_ready = ready_q & ready_sync_rst_n;
  assign taken = req_valid & req_ready;

  // INPUT REGISTER
  // A taken transfer waits here until an entry is free, at least a cycle, so no stage input reaches the bank
  // decode. Ready is low while it waits, and the register counts as one more place of the window.
  assign room = valid != '1;
  assign push = input_valid & room;
  assign input_valid_next = taken | (input_valid & ~room);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_op <= req_op;
    input_handle <= req_handle;
    input_data <= req_data;
    input_last <= req_last;
  end

  assign incoming.op = input_op;
  assign incoming.handle = input_handle[19:3];
  assign incoming.bank = 8'd1 << input_handle[2:0];
  assign incoming.data = input_data;
  assign incoming.last = input_last;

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

  // The bank select leaves a register of its own, so the columns' arbiters see it without the bus's AND-OR tree
  always_comb begin
    select_bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_bank = select_bank | ({8{oldest[i]}} & entry_bank[i]);
    end
    if (sendable == '0) begin
      select_bank = (incoming_eligible & push) ? incoming.bank : 8'd0;
    end
  end

  // READY
  // A transfer may land while the input register is empty or moves into an entry at the same edge. A stage that
  // is between the transfers of a WRITE_UNLOCK keeps its ready after a disable until the last one, since its
  // column stays kept for it until then and holds the requests of the other stages taken before the disable.
  assign write_open_next = taken ? ((req_op == OP_WRITE_UNLOCK) & ~req_last) : write_open;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= write_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_rst_n & (enable | write_open_next) & (~input_valid_next | (valid_next != '1));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid <= '0;
      unsent <= '0;
      bus_valid <= 1'b0;
      bus_bank <= '0;
    end else begin
      valid <= valid_next;
      unsent <= (waiting | allocate) & ~select;
      bus_valid <= select != '0;
      bus_bank <= select_bank;
    end
  end

  // READ SELECT AND ITS COPIES
  // Copy 0 serves the port and the op, handle and last fields, and each other copy a quarter of the data bits, so
  // no select drives more than about 40 loads. They are kept apart in synthesis, which would merge equal registers.
  logic [DATA_GROUPS:0][ENTRIES-1:0] select_copy;

  for (genvar g = 0; g <= DATA_GROUPS; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        select_copy[g] <= '0;
      end else begin
        select_copy[g] <= select;
      end
    end
  end

  assign read_select = select_copy[0];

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
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    entry_t entry;
    logic   entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign stored[i] = entry;
    assign entry_bank[i] = entry.bank;
  end

  // REQUEST BUS
  // The bus leaves the entry flops through an AND-OR tree alone
  always_comb begin
    bus_op = '0;
    bus_handle = '0;
    bus_last = 1'b0;
    bus_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bus_op = bus_op | ({3{select_copy[0][i]}} & stored[i].op);
      bus_handle = bus_handle | ({17{select_copy[0][i]}} & stored[i].handle);
      bus_last = bus_last | (select_copy[0][i] & stored[i].last);
      for (int g = 0; g < DATA_GROUPS; g++) begin
        bus_data[GROUP_BITS*g +: GROUP_BITS] = bus_data[GROUP_BITS*g +: GROUP_BITS]
          | ({GROUP_BITS{select_copy[g+1][i]}} & stored[i].data[GROUP_BITS*g +: GROUP_BITS]);
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) (previous & (previous - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) (read_select != '0) == bus_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) (read_select & ~valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(taken && input_valid && !room));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) bus_bank == (bus_valid ? bus_entry_bank() : 8'd0));

  function automatic logic [7:0] bus_entry_bank();
    logic [7:0] bank;
    bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank = bank | ({8{read_select[i]}} & entry_bank[i]);
    end
    return bank;
  endfunction

endmodule
