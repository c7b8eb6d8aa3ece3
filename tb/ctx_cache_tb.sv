module ctx_cache_tb;

  import ctx_bench_pkg::*;
  import ctx_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int AGENT_OFF = 0;
  localparam int AGENT_WORKLOAD = 1;
  localparam int AGENT_RANDOM = 2;
  localparam int AGENT_LOCK_READ = 3;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam longint unsigned BASE_MAIN = 40'h8_1234_5000;
  localparam longint unsigned BASE_OTHER = 40'h3_0000_4000;
  localparam int TRAFFIC_SEED = 26;      // stage streams of the lock traffic on hits

  // CLOCKS AND RESETS
  logic clk;
  logic fclk;
  logic rst_n;
  logic frst_n;
  longint cycle;
  int period_ps;
  longint watchdog_cycles;

  // STAGE PORTS
  logic         rx_req_valid, ack_req_valid, tx_req_valid, cmd_req_valid;
  logic         rx_req_ready, ack_req_ready, tx_req_ready, cmd_req_ready;
  logic [2:0]   rx_req_op, ack_req_op, tx_req_op, cmd_req_op;
  logic [19:0]  rx_req_handle, ack_req_handle, tx_req_handle, cmd_req_handle;
  logic [127:0] rx_req_data, ack_req_data, tx_req_data, cmd_req_data;
  logic         rx_req_last, ack_req_last, tx_req_last, cmd_req_last;
  logic         rx_rsp_valid, ack_rsp_valid, tx_rsp_valid, cmd_rsp_valid;
  logic [19:0]  rx_rsp_handle, ack_rsp_handle, tx_rsp_handle, cmd_rsp_handle;
  logic [2:0]   rx_rsp_op, ack_rsp_op, tx_rsp_op, cmd_rsp_op;
  logic [1:0]   rx_rsp_status, ack_rsp_status, tx_rsp_status, cmd_rsp_status;
  logic [1:0]   rx_rsp_beat, ack_rsp_beat, tx_rsp_beat, cmd_rsp_beat;
  logic [127:0] rx_rsp_data, ack_rsp_data, tx_rsp_data, cmd_rsp_data;

  // AXI4
  logic         axi_awvalid, axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid, axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid, axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid, axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid, axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // AHB-LITE AND SCAN
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         scan_mode;

  assign ahb_hready = ahb_hreadyout;
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  // DESIGN
  ctx_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fclk           (fclk),
    .frst_n         (frst_n),
    .rx_req_valid   (rx_req_valid),
    .rx_req_ready   (rx_req_ready),
    .rx_req_op      (rx_req_op),
    .rx_req_handle  (rx_req_handle),
    .rx_req_data    (rx_req_data),
    .rx_req_last    (rx_req_last),
    .rx_rsp_valid   (rx_rsp_valid),
    .rx_rsp_handle  (rx_rsp_handle),
    .rx_rsp_op      (rx_rsp_op),
    .rx_rsp_status  (rx_rsp_status),
    .rx_rsp_beat    (rx_rsp_beat),
    .rx_rsp_data    (rx_rsp_data),
    .ack_req_valid  (ack_req_valid),
    .ack_req_ready  (ack_req_ready),
    .ack_req_op     (ack_req_op),
    .ack_req_handle (ack_req_handle),
    .ack_req_data   (ack_req_data),
    .ack_req_last   (ack_req_last),
    .ack_rsp_valid  (ack_rsp_valid),
    .ack_rsp_handle (ack_rsp_handle),
    .ack_rsp_op     (ack_rsp_op),
    .ack_rsp_status (ack_rsp_status),
    .ack_rsp_beat   (ack_rsp_beat),
    .ack_rsp_data   (ack_rsp_data),
    .tx_req_valid   (tx_req_valid),
    .tx_req_ready   (tx_req_ready),
    .tx_req_op      (tx_req_op),
    .tx_req_handle  (tx_req_handle),
    .tx_req_data    (tx_req_data),
    .tx_req_last    (tx_req_last),
    .tx_rsp_valid   (tx_rsp_valid),
    .tx_rsp_handle  (tx_rsp_handle),
    .tx_rsp_op      (tx_rsp_op),
    .tx_rsp_status  (tx_rsp_status),
    .tx_rsp_beat    (tx_rsp_beat),
    .tx_rsp_data    (tx_rsp_data),
    .cmd_req_valid  (cmd_req_valid),
    .cmd_req_ready  (cmd_req_ready),
    .cmd_req_op     (cmd_req_op),
    .cmd_req_handle (cmd_req_handle),
    .cmd_req_data   (cmd_req_data),
    .cmd_req_last   (cmd_req_last),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_handle (cmd_rsp_handle),
    .cmd_rsp_op     (cmd_rsp_op),
    .cmd_rsp_status (cmd_rsp_status),
    .cmd_rsp_beat   (cmd_rsp_beat),
    .cmd_rsp_data   (cmd_rsp_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       ()
  );

  // STAGES, MEMORY AND REGISTER MASTER
  ctx_stage_driver u_rx (
    .stage      (0),
    .clk        (clk),
    .cycle      (cycle),
    .req_valid  (rx_req_valid),
    .req_ready  (rx_req_ready),
    .req_op     (rx_req_op),
    .req_handle (rx_req_handle),
    .req_data   (rx_req_data),
    .req_last   (rx_req_last),
    .rsp_valid  (rx_rsp_valid),
    .rsp_handle (rx_rsp_handle),
    .rsp_op     (rx_rsp_op),
    .rsp_status (rx_rsp_status),
    .rsp_beat   (rx_rsp_beat),
    .rsp_data   (rx_rsp_data)
  );

  ctx_stage_driver u_ack (
    .stage      (1),
    .clk        (clk),
    .cycle      (cycle),
    .req_valid  (ack_req_valid),
    .req_ready  (ack_req_ready),
    .req_op     (ack_req_op),
    .req_handle (ack_req_handle),
    .req_data   (ack_req_data),
    .req_last   (ack_req_last),
    .rsp_valid  (ack_rsp_valid),
    .rsp_handle (ack_rsp_handle),
    .rsp_op     (ack_rsp_op),
    .rsp_status (ack_rsp_status),
    .rsp_beat   (ack_rsp_beat),
    .rsp_data   (ack_rsp_data)
  );

  ctx_stage_driver u_tx (
    .stage      (2),
    .clk        (clk),
    .cycle      (cycle),
    .req_valid  (tx_req_valid),
    .req_ready  (tx_req_ready),
    .req_op     (tx_req_op),
    .req_handle (tx_req_handle),
    .req_data   (tx_req_data),
    .req_last   (tx_req_last),
    .rsp_valid  (tx_rsp_valid),
    .rsp_handle (tx_rsp_handle),
    .rsp_op     (tx_rsp_op),
    .rsp_status (tx_rsp_status),
    .rsp_beat   (tx_rsp_beat),
    .rsp_data   (tx_rsp_data)
  );

  ctx_stage_driver u_cmd (
    .stage      (3),
    .clk        (clk),
    .cycle      (cycle),
    .req_valid  (cmd_req_valid),
    .req_ready  (cmd_req_ready),
    .req_op     (cmd_req_op),
    .req_handle (cmd_req_handle),
    .req_data   (cmd_req_data),
    .req_last   (cmd_req_last),
    .rsp_valid  (cmd_rsp_valid),
    .rsp_handle (cmd_rsp_handle),
    .rsp_op     (cmd_rsp_op),
    .rsp_status (cmd_rsp_status),
    .rsp_beat   (cmd_rsp_beat),
    .rsp_data   (cmd_rsp_data)
  );

  ctx_axi_memory u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ctx_ahb_master u_ahb (
    .fclk   (fclk),
    .frst_n (frst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  // CLOCK GENERATION
  initial begin
    real period_ns;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    fclk = 1'b0;
    #0.4ns;
    forever begin
      #1.25ns fclk = 1'b1;
      #1.25ns fclk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_cycle = cycle;
    model_tick(cycle);
  end

  // PORT MONITORS
  logic [3:0] req_ready_all;
  logic [3:0] rsp_valid_all;
  bit ready_allowed;
  bit reset_acted;
  logic [3:0] req_valid_all;
  int core_reset_edges;
  int reset_offers [STAGES];
  longint ready_block_cycles;
  logic [3:0] req_write_all;
  logic [3:0] req_last_all;
  logic [3:0] write_open;         // stages between the transfers of a WRITE_UNLOCK
  longint last_transfer_cycle;

  assign req_ready_all = {cmd_req_ready, tx_req_ready, ack_req_ready, rx_req_ready};
  assign req_valid_all = {cmd_req_valid, tx_req_valid, ack_req_valid, rx_req_valid};
  assign rsp_valid_all = {cmd_rsp_valid, tx_rsp_valid, ack_rsp_valid, rx_rsp_valid};
  assign req_last_all = {cmd_req_last, tx_req_last, ack_req_last, rx_req_last};
  assign req_write_all = {cmd_req_op == 3'(OP_WRITE_UNLOCK), tx_req_op == 3'(OP_WRITE_UNLOCK),
                          ack_req_op == 3'(OP_WRITE_UNLOCK), rx_req_op == 3'(OP_WRITE_UNLOCK)};

  initial begin
    ready_allowed = 0;
    reset_acted = 0;
    core_reset_edges = 0;
    ready_block_cycles = 0;
    write_open = '0;
    last_transfer_cycle = 0;
    foreach (reset_offers[s]) reset_offers[s] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges > 4 && !reset_acted) begin
      reset_acted = 1;
      ignore_responses(0);
    end
    // TRANSFERS IN A CORE RESET
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) reset_offers[s] += int'(req_valid_all[s]);
      if ((req_valid_all & req_ready_all) != 0) begin
        fail($sformatf("stage transfer %b taken at edge %0d of the core reset", req_valid_all & req_ready_all,
                       core_reset_edges));
      end
    end

    if (reset_acted && core_reset_edges >= 1 && req_ready_all != 0) begin
      fail($sformatf("stage ready %b during the core reset", req_ready_all));
    end
    if (reset_acted && core_reset_edges >= 2) begin
      if (rsp_valid_all != 0) fail($sformatf("stage response valid %b during the core reset", rsp_valid_all));
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
        fail("an AXI valid or ready output is high during the core reset");
      end
    end
    // A stage between the transfers of a WRITE_UNLOCK keeps its ready after a disable until its last transfer
    if (reset_acted && !ready_allowed && (req_ready_all & ~write_open) != 0) begin
      fail($sformatf("stage ready %b while the cache is disabled, with stages %b between WRITE_UNLOCK transfers",
                     req_ready_all, write_open));
    end
    if (rx_req_valid && !rx_req_ready && ready_allowed) ready_block_cycles++;

    // WRITE_UNLOCKS IN PROGRESS
    if (!rst_n) begin
      write_open = '0;
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        if (req_valid_all[s] && req_ready_all[s]) write_open[s] = req_write_all[s] && !req_last_all[s];
      end
    end
    if ((req_valid_all & req_ready_all) != 0) last_transfer_cycle = cycle;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      report_unanswered();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STAGE TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  function automatic void flush_drivers();
    u_rx.flush();
    u_ack.flush();
    u_tx.flush();
    u_cmd.flush();
  endfunction

  function automatic bit drivers_idle();
    return u_rx.idle() && u_ack.idle() && u_tx.idle() && u_cmd.idle();
  endfunction

  function automatic void set_agent(int stage, int mode);
    case (stage)
      0: u_rx.set_agent(mode);
      1: u_ack.set_agent(mode);
      2: u_tx.set_agent(mode);
      default: u_cmd.set_agent(mode);
    endcase
  endfunction

  function automatic void set_all_agents(int mode);
    for (int s = 0; s < STAGES; s++) set_agent(s, mode);
  endfunction

  function automatic void set_gaps(int stage, int percent);
    case (stage)
      0: u_rx.gap_percent = percent;
      1: u_ack.gap_percent = percent;
      2: u_tx.gap_percent = percent;
      default: u_cmd.gap_percent = percent;
    endcase
  endfunction

  function automatic void set_pool(int stage, int handles [$], int relock_pct);
    case (stage)
      0: begin
        u_rx.own_handles = handles;
        u_rx.relock_percent = relock_pct;
      end
      1: begin
        u_ack.own_handles = handles;
        u_ack.relock_percent = relock_pct;
      end
      2: begin
        u_tx.own_handles = handles;
        u_tx.relock_percent = relock_pct;
      end
      default: begin
        u_cmd.own_handles = handles;
        u_cmd.relock_percent = relock_pct;
      end
    endcase
  endfunction

  function automatic void ignore_responses(bit value);
    u_rx.ignore_responses = value;
    u_ack.ignore_responses = value;
    u_tx.ignore_responses = value;
    u_cmd.ignore_responses = value;
  endfunction

  function automatic void configure_agent(int stage, int own_first, int own_count, int shared_first, int shared_count,
                                          int shared_stride, int inflight, int lock_pct, int shared_pct, int write_pct,
                                          int evict_pct, int error_pct, int hold);
    int own [$];
    int shared [$];
    for (int i = 0; i < own_count; i++) own.push_back(own_first + i);
    for (int i = 0; i < shared_count; i++) shared.push_back(shared_first + i * shared_stride);
    case (stage)
      0: begin
        u_rx.own_handles = own;
        u_rx.shared_handles = shared;
        u_rx.max_inflight = inflight;
        u_rx.lock_percent = lock_pct;
        u_rx.shared_percent = shared_pct;
        u_rx.write_percent = write_pct;
        u_rx.evict_percent = evict_pct;
        u_rx.error_percent = error_pct;
        u_rx.hold_max = hold;
      end
      1: begin
        u_ack.own_handles = own;
        u_ack.shared_handles = shared;
        u_ack.max_inflight = inflight;
        u_ack.lock_percent = lock_pct;
        u_ack.shared_percent = shared_pct;
        u_ack.write_percent = write_pct;
        u_ack.evict_percent = evict_pct;
        u_ack.error_percent = error_pct;
        u_ack.hold_max = hold;
      end
      2: begin
        u_tx.own_handles = own;
        u_tx.shared_handles = shared;
        u_tx.max_inflight = inflight;
        u_tx.lock_percent = lock_pct;
        u_tx.shared_percent = shared_pct;
        u_tx.write_percent = write_pct;
        u_tx.evict_percent = evict_pct;
        u_tx.error_percent = error_pct;
        u_tx.hold_max = hold;
      end
      default: begin
        u_cmd.own_handles = own;
        u_cmd.shared_handles = shared;
        u_cmd.max_inflight = inflight;
        u_cmd.lock_percent = lock_pct;
        u_cmd.shared_percent = shared_pct;
        u_cmd.write_percent = write_pct;
        u_cmd.evict_percent = evict_pct;
        u_cmd.error_percent = error_pct;
        u_cmd.hold_max = hold;
      end
    endcase
  endfunction

  function automatic int lock(int stage, int handle, int then_action = THEN_NONE, int then_delay = 0,
                              int expect_mask = 0, bit retry = 1, longint at = 0);
    return issue(stage, OP_READ_LOCK, handle, '0, 1, expect_mask, retry, at, then_action, then_delay);
  endfunction

  function automatic int read(int stage, int handle, int expect_mask = 0, bit retry = 1, longint at = 0);
    return issue(stage, OP_READ, handle, '0, 1, expect_mask, retry, at);
  endfunction

  function automatic int unlock(int stage, int handle, int expect_mask = 0, longint at = 0);
    return issue(stage, OP_UNLOCK, handle, '0, 1, expect_mask, 1, at);
  endfunction

  function automatic int evict(int stage, int handle, int expect_mask = 0, bit retry = 1, longint at = 0);
    return issue(stage, OP_EVICT_UNLOCK, handle, '0, 1, expect_mask, retry, at);
  endfunction

  function automatic int write(int stage, int handle, context_t data, int beats = 4, int expect_mask = 0,
                               longint at = 0);
    return issue(stage, OP_WRITE_UNLOCK, handle, data, beats, expect_mask, 1, at);
  endfunction

  task automatic wait_tag(int tag, int limit = 20000);
    int waited;
    waited = 0;
    while (!outcome_final(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!outcome_final(tag)) fail($sformatf("tag %0d not finished within %0d cycles", tag, limit));
  endtask

  task automatic wait_chain(int tag, int limit = 20000);
    int waited;
    waited = 0;
    while (!chain_final(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!chain_final(tag)) fail($sformatf("chain of tag %0d not finished within %0d cycles", tag, limit));
  endtask

  task automatic wait_chains(int tags [$], int limit = 20000);
    foreach (tags[i]) wait_chain(tags[i], limit);
  endtask

  task automatic expect_outcome(int tag, int status, string what);
    wait_tag(tag);
    if (outcome_status[tag] != status) begin
      fail($sformatf("%s: answered %s, expected %s", what, status_name(outcome_status[tag]), status_name(status)));
    end
  endtask

  task automatic wait_quiet(int limit = 30000);
    int waited;
    waited = 0;
    while (!(drivers_idle() && idle() && u_axi.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(drivers_idle() && idle() && u_axi.idle())) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
  endtask

  task automatic wait_reads_seen(longint count, int limit = 5000);
    int waited;
    waited = 0;
    while (u_axi.total_reads < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_axi.total_reads < count) fail($sformatf("only %0d of %0d AXI reads were issued", u_axi.total_reads, count));
  endtask

  function automatic int axi_reads_of(int handle);
    longint unsigned line;
    line = line_of(handle);
    return u_axi.read_count.exists(line) ? u_axi.read_count[line] : 0;
  endfunction

  function automatic int axi_writes_of(int handle);
    longint unsigned line;
    line = line_of(handle);
    return u_axi.write_count.exists(line) ? u_axi.write_count[line] : 0;
  endfunction

  // Warms handles with READs and waits for every answer
  task automatic warm(int handles [$]);
    int tags [$];
    foreach (handles[i]) tags.push_back(read(i % STAGES, handles[i]));
    wait_chains(tags);
  endtask

  // Locks each handle from one stage and waits for every grant
  task automatic hold_all(int stage, int handles [$]);
    int tags [$];
    foreach (handles[i]) tags.push_back(lock(stage, handles[i]));
    wait_chains(tags);
    foreach (tags[i]) begin
      if (outcome_status[tags[i]] != ST_OK) begin
        fail($sformatf("%s could not lock handle 0x%05h", stage_name(stage), handles[i]));
      end
    end
  endtask

  task automatic release_all(int stage, int handles [$]);
    int tags [$];
    foreach (handles[i]) tags.push_back(unlock(stage, handles[i]));
    wait_chains(tags);
  endtask

  // Locks, writes a changed value and waits, so that the line is dirty
  task automatic make_dirty(int stage, int handles [$]);
    int tags [$];
    foreach (handles[i]) tags.push_back(lock(stage, handles[i], THEN_WRITE));
    wait_chains(tags);
  endtask

  // REGISTER TASKS
  task automatic reg_access(bit write, int address, bit [31:0] write_data, output bit [31:0] read_data,
                            output int response);
    int ticket;
    ticket = post_register_access(write, address, write_data);
    while (!register_access_done(ticket)) @(posedge fclk);
    read_data = register_data[ticket];
    response = register_response[ticket];
  endtask

  // Releases a reset just before a falling edge of fclk, so that a posted access starts in the first cycle
  task automatic release_before_fabric_edge(bit core);
    @(posedge fclk);
    #1ns;
    if (core) rst_n = 1'b1;
    else frst_n = 1'b1;
  endtask

  task automatic reg_read(int address, output bit [31:0] value, input int expect_response = AHB_OKAY);
    int response;
    reg_access(0, address, '0, value, response);
    if (response != expect_response) begin
      fail($sformatf("AHB read of %03h answered %0d, expected %0d", address, response, expect_response));
    end
  endtask

  task automatic reg_write(int address, bit [31:0] value, int expect_response = AHB_OKAY);
    int response;
    bit [31:0] unused;
    reg_access(1, address, value, unused, response);
    if (response != expect_response) begin
      fail($sformatf("AHB write of %08h to %03h answered %0d, expected %0d", value, address, response,
                     expect_response));
    end
  endtask

  task automatic reg_expect(int address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  task automatic set_base(longint unsigned base);
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, 32'(base[39:32]));
    ctx_base = base & 40'hFF_FFFF_FFC0;
    rebuild_from_memory();
    reg_expect(REG_BASE_LO, ctx_base[31:0]);
    reg_expect(REG_BASE_HI, 32'(ctx_base[39:32]));
  endtask

  task automatic enable_cache();
    bit [31:0] status;
    int polls;
    ready_allowed = 1;
    reg_write(REG_CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[1] == 1'b0 && polls < 400);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %08h after enabling, expected enabled and ready", status));
  endtask

  task automatic disable_cache();
    reg_write(REG_CONTROL, 32'h0);
    ready_allowed = 0;
    reg_expect(REG_STATUS, 32'h0, 32'h3);
  endtask

  // START OF EVERY RUN
  task automatic start_up(longint unsigned base = BASE_MAIN);
    bit [31:0] value;
    int response;
    int first_tag;
    int tries;
    int ticket;
    note($sformatf("run %s, seed %0d, clock period %0d ps", test_name, seed, period_ps));

    rst_n = 1'b0;
    frst_n = 1'b0;
    ctx_base = 0;
    repeat (12) @(posedge fclk);

    // fabric reset ends first, with an access in its first cycle, which the fabric side ignores
    ticket = post_register_access(0, REG_ID, '0);
    release_before_fabric_edge(0);
    while (!register_access_done(ticket)) @(posedge fclk);
    if (register_response[ticket] != AHB_OKAY || register_data[ticket] != 0) begin
      fail($sformatf("ID read in the first cycle after the fabric reset gave %08h with response %0d, not ignored",
                     register_data[ticket], register_response[ticket]));
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_STATUS, value, AHB_ERROR);
    reg_write(REG_CONTROL, 32'h1, AHB_ERROR);

    // core reset ends with a stage request already waiting
    first_tag = read(0, make_handle(1, 1, 0), ALLOW_OK);
    repeat (8) @(posedge clk);
    release_before_fabric_edge(1);
    reg_access(0, REG_STATUS, '0, value, response);
    tries = 0;
    while (response == AHB_ERROR && tries < 20) begin
      reg_access(0, REG_STATUS, '0, value, response);
      tries++;
    end
    if (response != AHB_OKAY || value != 32'h4) begin
      fail($sformatf("STATUS after the core reset reads %08h with response %0d, expected 00000004", value, response));
    end
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_BASE_LO, 32'h0);
    reg_expect(REG_BASE_HI, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    wait_cycles(100);
    if (outcome_final(first_tag) || sent_cycle.exists(first_tag)) begin
      fail("a stage request was taken while the cache was disabled");
    end

    set_base(base);
    enable_cache();
    expect_outcome(first_tag, ST_OK, "READ waiting since the end of the core reset");
    reg_expect(REG_STATUS, 32'h3, 32'h7);
  endtask

  // END OF EVERY RUN
  task automatic evict_all();
    int keys [$];
    int tags [$];
    foreach (handles[h]) keys.push_back(h);
    foreach (keys[i]) begin
      tags.push_back(lock(keys[i] % STAGES, keys[i], THEN_EVICT));
      if (tags.size() >= 24) begin
        wait_chains(tags);
        tags.delete();
      end
    end
    wait_chains(tags);
  endtask

  task automatic finish_run(bit check_memory_contents = 1);
    bit [31:0] status;
    set_all_agents(AGENT_OFF);
    wait_quiet();
    if (check_memory_contents) begin
      evict_all();
      wait_quiet();
      check_memory();
      reg_read(REG_STATUS, status);
      if (status[2] != 1'b1) fail($sformatf("STATUS %08h after evicting every handle, expected empty", status));
    end
    report_unanswered();
    note($sformatf("grants %0d, data answers %0d, BUSY %0d, ERROR %0d, AXI reads %0d (%0d split by another ID)",
                   grants, reads_ok, refusals_busy, refusals_error, u_axi.total_reads, u_axi.interleaved_bursts));
    note($sformatf("AXI writes %0d", u_axi.total_writes));
    note($sformatf("longest AHB access %0d wait states", u_ahb.longest_wait));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    realtime start_ns;
    longint contexts;
    int figure;
    int working_set [$];
    watchdog_cycles = 20000;
    start_up();

    // warm-up
    for (int h = 0; h < 128; h++) working_set.push_back(h);
    for (int i = 0; i < 16; i++) working_set.push_back(make_handle(8, 0, 0) + i);
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 6;
    warm(working_set);

    // measured traffic
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 40;
    u_axi.write_latency_min = 10;
    u_axi.write_latency_max = 30;
    for (int s = 0; s < STAGES; s++) begin
      configure_agent(s, s * 32, 32, make_handle(8, 0, 0), 16, 1, 8, 90, 8, 90, 0, 0, 2);
    end
    set_all_agents(AGENT_WORKLOAD);
    wait_cycles(300);
    window_start = cycle + 1;
    window_end = window_start + 3000;
    window_reads = 0;
    window_writes = 0;
    start_ns = $realtime;
    wait_until_cycle(window_end + 1);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    contexts = window_reads + window_writes;
    figure = int'(contexts * 1000 / (window_end - window_start));
    note($sformatf("window of %0d cycles: %0d reads returned, %0d writes accepted", window_end - window_start,
                   window_reads, window_writes));
    $display("FIGURE contexts_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("%0d contexts a kilocycle, below one context per cycle", figure));
    end
    finish_run(0);
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int hits [$];
    int worst;
    watchdog_cycles = 12000;
    start_up();
    for (int b = 0; b < BANKS; b++) hits.push_back(make_handle(3, 5, b));
    warm(hits);
    worst = 0;
    for (int s = 0; s < STAGES; s++) begin
      string line;
      line = $sformatf("%-4s", stage_name(s));
      for (int b = 0; b < BANKS; b++) begin
        int tag;
        int latency;
        for (int kind = 0; kind < 2; kind++) begin
          wait_quiet();
          wait_cycles(4);
          tag = kind == 0 ? read(s, hits[b], ALLOW_OK) : lock(s, hits[b], THEN_UNLOCK, 0, ALLOW_OK);
          wait_tag(tag);
          latency = int'(first_beat_cycle[tag] - sent_cycle[tag]);
          if (latency > worst) worst = latency;
          if (kind == 0) line = {line, $sformatf(" bank%0d %0d", b, latency)};
          else line = {line, $sformatf("/%0d", latency)};
        end
      end
      note({"hit latency READ/READ_LOCK by port: ", line});
    end
    wait_quiet();
    $display("FIGURE hit_latency_cycles %0d", worst);
    finish_run();
  endtask

  // MODEL COUNTEREXAMPLES
  // Every case runs on bank 2, set 1, and on sets 3 and 5 of bank 2 for the second and third miss.
  function automatic int set_one(int tag);
    return make_handle(tag, 1, 2);
  endfunction

  // The holder releases before its READ_LOCK is answered, and another stage locks right after
  task automatic early_release(int op, int offset, bit fill_fails, output int gap);
    int h;
    int holder;
    int early;
    int waiter;
    int late;
    h = set_one(0);
    if (fill_fails) u_axi.read_error[line_of(h)] = 2;
    holder = lock(0, h, THEN_NONE, 0, fill_fails ? ALLOW_ERROR : ALLOW_OK, 0, cycle + 2);
    early = issue(0, op, h, changed_context(last_value(h), 0, cycle, offset), 4,
                  fill_fails ? ALLOW_ERROR : ALLOW_SILENT | ALLOW_ERROR, 0, cycle + 2 + offset);
    waiter = lock(1, h, THEN_EVICT, 0, ALLOW_OK, 0, cycle + 3 + offset);
    wait_tag(holder);
    wait_tag(early);
    gap = int'(first_beat_cycle[holder] - sent_cycle[holder]);
    if (sent_cycle[early] >= first_beat_cycle[holder]) begin
      fail($sformatf("bench sequence: the early %s at offset %0d was sent after the first beat", op_name(op), offset));
    end

    // the holder keeps its lock, and the waiter waits for its later release
    if (!fill_fails && outcome_status[early] == ST_ERROR) begin
      late = issue(0, op == OP_WRITE_UNLOCK ? OP_WRITE_UNLOCK : OP_UNLOCK, h,
                   changed_context(outcome_data[holder], 0, cycle, offset + 100), 4, ALLOW_SILENT, 0);
      wait_chain(waiter);
      if (first_beat_cycle[waiter] <= sent_cycle[late]) begin
        fail($sformatf("%s at offset %0d: the waiter was granted before the holder's later release", op_name(op),
                       offset));
      end
    end
    wait_chain(waiter);
    if (first_beat_cycle[waiter] <= first_beat_cycle[holder]) begin
      fail($sformatf("%s at offset %0d: the waiter was answered before the holder", op_name(op), offset));
    end
  endtask

  // A granted waiter releases between the holder's release and its own beats
  task automatic waiter_early_release(int op, int offset);
    int h;
    int holder;
    int waiter;
    int release_tag;
    int early;
    int third;
    int late;
    h = set_one(0);
    holder = lock(0, h, THEN_NONE, 0, ALLOW_OK, 0, cycle + 2);
    wait_tag(holder);
    waiter = lock(1, h, THEN_NONE, 0, ALLOW_OK, 0, cycle + 2);
    wait_cycles(16);
    release_tag = unlock(0, h, ALLOW_SILENT, cycle + 2);
    early = issue(1, op, h, changed_context(last_value(h), 1, cycle, offset), 4, ALLOW_SILENT | ALLOW_ERROR, 0,
                  cycle + 2 + offset);
    third = lock(2, h, THEN_EVICT, 0, ALLOW_OK, 0, cycle + 3 + offset);
    wait_tag(waiter);
    wait_tag(early);
    if (sent_cycle[early] >= first_beat_cycle[waiter]) begin
      fail($sformatf("bench sequence: the waiter's %s at offset %0d was sent after its first beat", op_name(op),
                     offset));
    end
    if (outcome_status[early] == ST_ERROR) begin
      late = unlock(1, h, ALLOW_SILENT);
      wait_chain(third);
      if (first_beat_cycle[third] <= sent_cycle[late]) begin
        fail($sformatf("waiter's %s at offset %0d: the third stage was granted before the waiter released",
                       op_name(op), offset));
      end
    end
    wait_chain(third);
  endtask

  // Releases before the holder's context has returned, offsets 1 to 40 from the READ_LOCK
  task automatic early_releases();
    int gap;
    int ops [3];
    int offsets;
    ops = '{OP_WRITE_UNLOCK, OP_UNLOCK, OP_EVICT_UNLOCK};
    u_axi.read_latency_min = 24;
    u_axi.read_latency_max = 24;
    offsets = 0;
    foreach (ops[i]) begin
      for (int offset = 1; offset <= 40; offset++) begin
        early_release(ops[i], offset, 0, gap);
        offsets++;
      end
    end
    note($sformatf("early releases: %0d offsets, READ_LOCK answered %0d cycles after its request", offsets, gap));
    for (int offset = 1; offset <= 40; offset++) begin
      early_release(OP_WRITE_UNLOCK, offset, 1, gap);
    end
    foreach (ops[i]) begin
      for (int offset = 1; offset <= 7; offset++) waiter_early_release(ops[i], offset);
    end
  endtask

  // The fill of entry 0 must be written before the entry is taken again by a miss on another set. Each round
  // locks a new handle of set 1, so that a fill written to the wrong line leaves old data in the right one.
  task automatic refill_after_fill(int offset);
    int first;
    int second;
    int third;
    int first_tag;
    int second_tag;
    int third_tag;
    int reads_before;
    int tags [$];
    first = make_handle(offset, 1, 2);
    second = make_handle(0, 3, 2);
    third = make_handle(0, 5, 2);
    reads_before = axi_reads_of(first);
    u_axi.read_delay[line_of(first)] = 1;
    u_axi.read_delay[line_of(second)] = 200;
    first_tag = lock(0, first, THEN_WRITE, 0, ALLOW_OK, 0, cycle + 2);
    second_tag = read(1, second, ALLOW_OK, 0, cycle + 3);
    while (axi_reads_of(first) == reads_before) @(posedge clk);
    third_tag = read(2, third, 0, 1, cycle + 2 + offset);
    wait_chains('{first_tag, second_tag, third_tag});

    // later lookups see the same contexts, then the three lines leave
    tags = '{read(3, first, ALLOW_OK, 0), read(3, second, ALLOW_OK, 0), read(3, third, ALLOW_OK, 0)};
    wait_chains(tags);
    tags = '{lock(0, first, THEN_EVICT), lock(1, second, THEN_EVICT), lock(2, third, THEN_EVICT)};
    wait_chains(tags);
  endtask

  // READs of a missing line from the other three stages reach the bank at a swept cycle against its fill, from well
  // before it to after it, with R released at a fixed cycle. Every one is answered with the fill's context, whether it
  // merged or hit, which fails if a merge can reach its miss entry after the entry was freed.
  task automatic merges_at_fill(int first_offset, int last_offset);
    int merged [$];
    bit [31:0] merges_before;
    bit [31:0] merges_after;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int h;
      int tags [$];
      longint release_cycle;
      h = make_handle(70 + offset - first_offset, 11, 4);
      reg_read(REG_MERGES, merges_before);
      u_axi.hold_reads = 1;
      tags = '{read(0, h, ALLOW_OK, 0)};
      wait_reads_seen(u_axi.total_reads + 1);
      release_cycle = cycle + 20;
      for (int s = 1; s < STAGES; s++) tags.push_back(read(s, h, ALLOW_OK, 0, release_cycle + offset));
      wait_until_cycle(release_cycle);
      u_axi.hold_reads = 0;
      wait_chains(tags, 2000);
      reg_read(REG_MERGES, merges_after);
      merged.push_back(int'(merges_after - merges_before));
      if (axi_reads_of(h) != 1) fail($sformatf("merges at fill offset %0d: %0d AXI reads", offset, axi_reads_of(h)));
    end

    // the sweep starts with three merges and ends with three hits
    note($sformatf("merges at fill, offsets %0d to %0d: %p", first_offset, last_offset, merged));
    if (merged[0] != STAGES - 1 || merged[merged.size() - 1] != 0) begin
      fail("bench sequence: the READs did not cross the fill");
    end
  endtask

  // A READ_LOCK merges on a READ's fill that fails, four times in one set
  task automatic merge_on_failed_fill(int offset);
    int h;
    int first;
    int merged;
    int tags [$];
    h = set_one(0);
    u_axi.read_error[line_of(h)] = 2;
    u_axi.read_delay[line_of(h)] = 1;
    first = read(0, h, ALLOW_ERROR, 0, cycle + 2);
    merged = lock(1, h, THEN_EVICT, 0, ALLOW_ERROR | ALLOW_OK, 0, cycle + 2 + offset);
    wait_chains('{first, merged});

    // no way of the set is left pinned
    warm('{set_one(1), set_one(2), set_one(3), set_one(4)});
    tags.delete();
    for (int s = 0; s < STAGES; s++) tags.push_back(lock(s, set_one(s + 1), THEN_EVICT, 0, ALLOW_OK, 0));
    wait_chains(tags);
  endtask

  // A READ_LOCK reaches the bank as the holder's failed fill releases the lock (DR-1)
  task automatic lock_at_error_release(int offset, output int gap);
    int h;
    int holder;
    int next;
    int reads_before;
    h = set_one(0);
    reads_before = axi_reads_of(h);
    u_axi.read_error[line_of(h)] = 2;
    holder = lock(0, h, THEN_NONE, 0, ALLOW_ERROR, 0, cycle + 2);
    next = lock(1, h, THEN_EVICT, 0, ALLOW_OK, 0, cycle + 2 + offset);
    wait_chains('{holder, next});
    gap = int'(first_beat_cycle[holder] - sent_cycle[holder]);
    if (axi_reads_of(h) != reads_before + 2) begin
      fail($sformatf("READ_LOCK %0d cycles after a failed holder made %0d AXI reads, expected a new fetch", offset,
                     axi_reads_of(h) - reads_before - 1));
    end
  endtask

  // RUN: CONTENTION
  task automatic four_lockers(int handle, bit spread, string what);
    int tags [$];
    int writes_before;
    longint start;
    context_t old_value;
    old_value = last_value(handle);
    start = cycle + 6;
    for (int s = 0; s < STAGES; s++) begin
      tags.push_back(lock(s, handle, THEN_WRITE, 3, ALLOW_OK, 0, spread ? start + s : start));
    end
    wait_chains(tags);
    foreach (tags[i]) begin
      if (outcome_status[tags[i]] != ST_OK) fail($sformatf("%s: %s was not granted", what, stage_name(i)));
    end
    if (last_value(handle) == old_value) fail($sformatf("%s: the handle kept its value", what));
    note($sformatf("%s: grants at cycles %0d %0d %0d %0d", what, outcome_cycle[tags[0]], outcome_cycle[tags[1]],
                   outcome_cycle[tags[2]], outcome_cycle[tags[3]]));
  endtask

  // Eight handles a bank, each with a holder and three waiters, fill every lock table. Each holder writes and locks
  // again at once, so its new READ_LOCK meets its own release and queues behind the others.
  task automatic lock_carousel(int rounds);
    int queued [$];
    int tags [$];
    longint start;
    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < BANKS; b++) queued.push_back(make_handle(20 + h, 24 + h, b));
    end
    warm(queued);
    start = cycle + 6;
    foreach (queued[i]) begin
      for (int p = 0; p < STAGES; p++) begin
        tags.push_back(issue((p + i + i / BANKS) % STAGES, OP_READ_LOCK, queued[i], '0, 1, 0, 1, start, THEN_WRITE_RELOCK,
                             (i + p) % 5, rounds));
      end
    end
    wait_chains(tags, 40000);
    foreach (tags[i]) begin
      if (outcome_status[tags[i]] != ST_OK) fail($sformatf("lock queues: READ_LOCK tag %0d answered %s", tags[i],
                                                           status_name(outcome_status[tags[i]])));
    end
    foreach (queued[i]) begin
      if (last_value(queued[i]) == memory_read(line_of(queued[i]))) begin
        fail($sformatf("lock queues: handle 0x%05h kept its value", queued[i]));
      end
    end
    note($sformatf("lock queues: %0d handles in every bank, %0d holds each", queued.size() / BANKS, STAGES * (rounds + 1)));
  endtask

  // A stage's READ and its parked READ_LOCK of one handle are both open, so the answers differ only in their
  // operation. The READ hits while another stage holds the handle, and a later READ is refused on a full fill.
  task automatic answers_on_one_handle();
    int h;
    int holder;
    int parked;
    int plain;
    int merged [$];
    int extra;
    int release_tag;
    h = make_handle(12, 15, 4);
    warm('{h});
    holder = lock(0, h, THEN_NONE, 0, ALLOW_OK, 0);
    wait_tag(holder);
    parked = lock(2, h, THEN_UNLOCK, 0, 0, 0, cycle + 4);
    plain = read(2, h, 0, 0, cycle + 12);
    wait_tag(plain);
    wait_cycles(20);
    if (outcome_status[plain] != ST_OK || outcome_final(parked)) begin
      fail($sformatf("READ beside a parked READ_LOCK: READ answered %s, READ_LOCK %s",
                     status_name(outcome_status[plain]), status_name(outcome_status[parked])));
    end
    release_tag = issue(0, OP_WRITE_UNLOCK, h, changed_context(outcome_data[holder], 0, cycle, 21));
    wait_chain(parked);
    if (outcome_status[parked] != ST_OK || outcome_data[parked] != last_value(h)) begin
      fail("READ beside a parked READ_LOCK: the READ_LOCK was not granted with the holder's write");
    end

    // a fill with four requests refuses the fifth, a READ of the stage whose READ_LOCK is parked
    h = make_handle(13, 15, 4);
    u_axi.hold_reads = 1;
    holder = lock(0, h, THEN_UNLOCK, 0, ALLOW_OK, 0, cycle + 4);
    parked = lock(2, h, THEN_UNLOCK, 0, 0, 0, cycle + 5);
    merged = '{read(1, h, 0, 0, cycle + 10), read(3, h, 0, 0, cycle + 11), read(0, h, 0, 0, cycle + 12)};
    extra = read(2, h, 0, 0, cycle + 20);
    wait_tag(extra, 2000);
    u_axi.hold_reads = 0;
    wait_chains('{holder, parked, merged[0], merged[1], merged[2]});
    if (outcome_status[extra] != ST_BUSY || outcome_status[parked] != ST_OK) begin
      fail($sformatf("fifth request on a fill: READ answered %s, parked READ_LOCK %s",
                     status_name(outcome_status[extra]), status_name(outcome_status[parked])));
    end
    foreach (merged[i]) begin
      if (outcome_status[merged[i]] != ST_OK) fail("a READ merged on the fill was not answered OK");
    end
  endtask

  // In every bank one stage holds four handles with waiters parked on them, three of them queued on the first in
  // a fixed order. The holder releases all four in consecutive cycles, so more waiters are granted than the response
  // buffer has room for, and the later grants wait their turn.
  task automatic released_together();
    int saved_slack;
    saved_slack = order_slack;
    order_slack = 0;
    for (int b = 0; b < BANKS; b++) begin
      int held [$];
      int waiters [$];
      int releases [$];
      longint start;
      held.delete();
      for (int i = 0; i < 4; i++) held.push_back(make_handle(40 + i, 21, b));
      warm(held);
      hold_all(0, held);
      start = cycle + 4;
      waiters.push_back(lock(1, held[0], THEN_UNLOCK, 0, ALLOW_OK, 0, start));
      waiters.push_back(lock(2, held[0], THEN_UNLOCK, 0, ALLOW_OK, 0, start + 4));
      waiters.push_back(lock(3, held[0], THEN_UNLOCK, 0, ALLOW_OK, 0, start + 8));
      waiters.push_back(lock(1, held[1], THEN_UNLOCK, 0, ALLOW_OK, 0, start + 1));
      waiters.push_back(lock(2, held[2], THEN_UNLOCK, 0, ALLOW_OK, 0, start + 1));
      waiters.push_back(lock(3, held[3], THEN_UNLOCK, 0, ALLOW_OK, 0, start + 1));
      wait_cycles(30);
      foreach (held[i]) releases.push_back(unlock(0, held[i], ALLOW_SILENT, cycle + 2));
      wait_chains(waiters, 3000);
      foreach (waiters[i]) begin
        if (outcome_status[waiters[i]] != ST_OK) begin
          fail($sformatf("releases in consecutive cycles: a waiter in bank %0d was not granted", b));
        end
      end
    end
    order_slack = saved_slack;
  endtask

  // Parks a READ_LOCK behind a holder and leaves time for it to take its lock table entry
  function automatic int park(int stage, int handle);
    return lock(stage, handle, THEN_UNLOCK, 0, ALLOW_OK, 0);
  endfunction

  // In every bank the ACK/timer stage holds five handles and receive and transmit park one waiter on each, so that
  // waiters take entries 3 and 6 to 9 of the lock table. The holder releases the handles in consecutive cycles, and
  // the fourth waiter promoted, in entry 6 in the first round and in entry 3 in the second, waits in the table for
  // room in the response buffer.
  task automatic many_waiters_granted();
    int release_orders [2][5] = '{'{0, 1, 2, 3, 4}, '{0, 1, 4, 2, 3}};
    for (int round = 0; round < 2 * BANKS; round++) begin
      int b = round % BANKS;
      int held [$];
      int waiters [$];
      int releases [$];
      held.delete();
      waiters.delete();
      releases.delete();
      for (int i = 0; i < 5; i++) held.push_back(make_handle(80 + i, 23 + i, b));
      warm(held);
      hold_all(1, held[0:2]);
      waiters.push_back(park(0, held[2]));
      wait_cycles(16);
      hold_all(1, held[3:4]);
      waiters.push_back(park(2, held[3]));
      wait_cycles(16);
      waiters.push_back(park(0, held[0]));
      wait_cycles(16);
      waiters.push_back(park(2, held[1]));
      wait_cycles(16);
      waiters.push_back(park(0, held[4]));
      wait_cycles(16);
      for (int i = 0; i < 5; i++) begin
        releases.push_back(unlock(1, held[release_orders[round / BANKS][i]], ALLOW_SILENT, cycle + 2));
      end
      wait_chains(waiters, 3000);
      foreach (waiters[i]) begin
        if (outcome_status[waiters[i]] != ST_OK) begin
          fail($sformatf("many waiters granted: the %s waiter %0d in bank %0d was not granted",
                         stage_name(i % 2 == 0 ? 0 : 2), i, b));
        end
      end
    end
  endtask

  // A granted waiter takes the lock stage ahead of the queue head, and while it waits for response room nothing goes
  // around it. Transmit and host command fill the bank's response buffer with two READs, then receive releases the
  // handle that ACK/timer waits on and reads another handle of the bank, which reaches the queue behind the release.
  // The grant must leave the bank first. Receive and ACK/timer are west ports with equal paths from every bank, and no
  // other traffic uses their buses, so the first beats arrive in the bank's order.
  task automatic waiter_before_head();
    for (int round = 0; round < 4 * BANKS; round++) begin
      int b = round % BANKS;
      int delay = 4 + round / BANKS;
      int h;
      int other;
      int holder;
      int waiter;
      int later;
      longint start;
      h = make_handle(90, 30, b);
      other = make_handle(91, 31, b);
      warm('{h, other, make_handle(92, 32, b), make_handle(93, 33, b)});
      holder = lock(0, h, THEN_NONE, 0, ALLOW_OK, 0);
      wait_tag(holder);
      waiter = park(1, h);
      wait_cycles(16);

      start = cycle + 4;
      void'(read(2, make_handle(92, 32, b), 0, 1, start));
      void'(read(3, make_handle(93, 33, b), 0, 1, start));
      void'(unlock(0, h, ALLOW_SILENT, start + delay));
      later = read(0, other, 0, 1, start + delay + 1);
      wait_chains('{waiter, later}, 3000);
      if (outcome_status[waiter] != ST_OK || outcome_status[later] != ST_OK) begin
        fail($sformatf("waiter before the queue head, bank %0d: grant answered %s, READ %s", b,
                       status_name(outcome_status[waiter]), status_name(outcome_status[later])));
      end else if (first_beat_cycle[later] <= first_beat_cycle[waiter]) begin
        fail($sformatf("waiter before the queue head, bank %0d: READ behind the release at cycle %0d, grant at %0d", b,
                       first_beat_cycle[later], first_beat_cycle[waiter]));
      end
    end
  endtask

  // Every stage locks and reads three cached handles in bank 0 and three in bank 1 with up to twelve requests open,
  // so that both columns run out of credits, refuse stages and keep credits for their turns. No line moves on AXI.
  task automatic hits_in_two_banks(int traffic_cycles, int traffic_seed);
    int working_set [$];
    longint reads_before;
    longint answers_before;
    longint stop;
    working_set = '{make_handle(1, 1, 0), make_handle(2, 2, 0), make_handle(3, 3, 0), make_handle(1, 1, 1),
                    make_handle(2, 2, 1), make_handle(3, 3, 1)};
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 16;
    warm(working_set);
    wait_quiet();
    reads_before = u_axi.total_reads;
    answers_before = reads_ok;
    for (int s = 0; s < STAGES; s++) begin
      configure_agent(s, 0, 0, 0, 0, 1, 12, 65, 0, 0, 0, 0, 10);
      set_pool(s, working_set, 20);
      seed_stream(s + 1, traffic_seed);
    end

    // Transfers wait in full ports for over a hundred cycles at this load, so a READ_LOCK of another stage sent
    // later may reach the bank first. A stalled column never takes a transfer again, and the watchdog ends the run.
    order_slack = 400;
    watchdog_cycles = cycle + traffic_cycles + 4000;
    set_all_agents(AGENT_LOCK_READ);
    stop = cycle + traffic_cycles;
    while (cycle < stop) begin
      @(posedge clk);
      if (cycle - last_transfer_cycle > 200) begin
        fail($sformatf("hits in two banks: no port took a transfer since cycle %0d, with stages %b offering",
                       last_transfer_cycle, req_valid_all));
        break;
      end
    end
    set_all_agents(AGENT_OFF);
    wait_quiet();
    order_slack = 64;
    note($sformatf("hits in two banks: %0d answers in %0d cycles", reads_ok - answers_before, traffic_cycles));
    if (u_axi.total_reads != reads_before) fail("bench sequence: hits in two banks made AXI reads");
  endtask

  task automatic run_contention();
    int reads_before;
    int writes_before;
    int a;
    int b;
    int c;
    int d;
    int tags [$];
    int first;
    int second;
    watchdog_cycles = 100000;
    start_up();

    // steady lock traffic on hits
    hits_in_two_banks(10000, TRAFFIC_SEED);
    watchdog_cycles = cycle + 100000;
    u_axi.read_latency_min = 30;
    u_axi.read_latency_max = 30;

    // four READ_LOCKs within four cycles, strict order
    order_slack = 0;
    a = make_handle(5, 10, 2);
    four_lockers(a, 1, "uncached handle, one cycle apart");
    if (axi_reads_of(a) != 1) begin
      fail($sformatf("four lockers of one uncached handle made %0d AXI reads", axi_reads_of(a)));
    end
    four_lockers(a, 1, "cached handle, one cycle apart");
    b = make_handle(6, 11, 5);
    four_lockers(b, 0, "uncached handle, same cycle");
    order_slack = 64;

    // the next holder sees the fourth write
    first = lock(1, a, THEN_UNLOCK, 0, ALLOW_OK);
    wait_chain(first);

    // back-to-back READ_LOCKs see the lock
    c = make_handle(7, 12, 6);
    warm('{c});
    first = lock(0, c, THEN_WRITE, 30, ALLOW_OK, 0, cycle + 4);
    second = lock(1, c, THEN_UNLOCK, 0, ALLOW_OK, 0, cycle + 5);
    wait_chains('{first, second});
    if (outcome_cycle[second] <= sent_cycle[followup_tag[first]]) begin
      fail("the second READ_LOCK was granted before the first holder wrote");
    end

    // a second READ_LOCK from a waiting stage is refused, and EVICT_UNLOCK with a waiter acts as UNLOCK
    d = make_handle(8, 12, 6);
    make_dirty(0, '{d});
    first = lock(0, d, THEN_NONE, 0, ALLOW_OK);
    wait_tag(first);
    second = lock(1, d, THEN_UNLOCK, 0, ALLOW_OK);
    wait_cycles(20);
    tags = '{lock(1, d, THEN_NONE, 0, ALLOW_ERROR)};
    wait_chains(tags);
    reads_before = axi_reads_of(d);
    writes_before = axi_writes_of(d);
    tags = '{evict(0, d, ALLOW_SILENT, 0)};
    wait_chains('{tags[0], second});
    if (axi_reads_of(d) != reads_before || axi_writes_of(d) != writes_before) begin
      fail("EVICT_UNLOCK with a waiter parked moved the line");
    end

    // a second READ_LOCK from the holder's own stage is refused
    for (int cached = 0; cached < 2; cached++) begin
      d = make_handle(9 + cached, 13, 1);
      if (cached == 1) warm('{d});
      first = lock(2, d, THEN_WRITE, 8, ALLOW_OK, 0, cycle + 4);
      second = lock(2, d, THEN_NONE, 0, ALLOW_ERROR, 0, cycle + 5);
      wait_chains('{first, second});
    end

    // releases from a stage that is not the holder
    first = lock(0, c, THEN_NONE, 0, ALLOW_OK);
    wait_tag(first);
    tags = '{unlock(1, c), write(2, c, '1), evict(3, c, ALLOW_ERROR, 0)};
    wait_chains(tags);
    foreach (tags[i]) begin
      if (outcome_status[tags[i]] != ST_ERROR) fail("a release from a stage that is not the holder was not refused");
    end
    tags.delete();
    tags.push_back(write(0, c, '0, 2));
    tags.push_back(write(0, c, '0, 5));
    tags.push_back(write(0, c, changed_context(outcome_data[first], 0, cycle, 77)));
    wait_chains(tags);

    // writes and releases while the holder's context is still filling
    u_axi.read_latency_min = 150;
    u_axi.read_latency_max = 150;
    d = make_handle(11, 14, 3);
    first = lock(3, d, THEN_NONE, 0, ALLOW_OK);
    tags = '{write(3, d, '1, 4, ALLOW_ERROR, cycle + 30), unlock(3, d, ALLOW_ERROR, cycle + 32),
             evict(3, d, ALLOW_ERROR, 0, cycle + 34)};
    wait_chains(tags);
    wait_tag(first);
    second = write(3, d, changed_context(outcome_data[first], 3, cycle, 5));
    wait_chain(second);
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 16;

    // operation codes 5 to 7
    tags = '{issue(0, 5, a), issue(1, 6, b), issue(2, 7, c)};
    wait_chains(tags);

    // releases before the context has returned
    early_releases();
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 16;

    // lock queues in every bank
    lock_carousel(3);

    // answers told apart by their operation
    answers_on_one_handle();

    // waiters granted together
    released_together();
    many_waiters_granted();
    waiter_before_head();
    finish_run();
  endtask

  // Locks lines of one bank from one stage until the first refusal, and releases them again
  task automatic count_lock_entries(int bank, output int entries);
    int list [$];
    int held [$];
    int tag;
    for (int set = 0; set < 56; set++) list.push_back(make_handle(2, set, bank));
    warm(list);
    entries = 0;
    for (int i = 0; i < 56; i++) begin
      tag = lock(3, list[i], THEN_NONE, 0, ALLOW_OK | ALLOW_BUSY, 0);
      wait_tag(tag);
      if (outcome_status[tag] != ST_OK) break;
      held.push_back(list[i]);
      entries++;
    end
    release_all(3, held);
  endtask

  // RUN: REFUSALS
  task automatic busy_pair(int handle, string cause);
    int first;
    int second;
    first = lock(2, handle, THEN_NONE, 0, ALLOW_BUSY, 0, cycle + 4);
    second = lock(1, handle, THEN_NONE, 0, ALLOW_BUSY, 0, cycle + 5);
    wait_chains('{first, second});
    if (outcome_status[first] != ST_BUSY || outcome_status[second] != ST_BUSY) begin
      fail($sformatf("%s: the two READ_LOCKs were not both refused", cause));
    end
  endtask

  task automatic retry_pair(int handle, string cause, int expect_mask = ALLOW_OK);
    int first;
    int second;
    first = lock(2, handle, THEN_WRITE, 12, expect_mask, 1, cycle + 4);
    second = lock(1, handle, THEN_UNLOCK, 0, expect_mask, 1, cycle + 5);
    wait_chains('{first, second});
    if (outcome_status[first] != ST_OK || outcome_status[second] != ST_OK) begin
      fail($sformatf("%s: the retried READ_LOCKs were not both granted", cause));
    end
    if (expect_mask == ALLOW_OK && outcome_data[second] != last_value(handle)) begin
      fail($sformatf("%s: the waiter did not see the first holder's write", cause));
    end
  endtask

  // In one set of every bank, three held lines leave one way to the misses, and four leave none. Each round holds
  // three more locks in other sets first, so that the holders take the next entries of the lock table.
  task automatic pins_every_bank(int rounds);
    int fillers [$];
    int tags [$];
    int busy [$];
    for (int r = 0; r < rounds; r++) begin
      int set_handles [BANKS][7];
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 1; t <= 6; t++) set_handles[b][t] = make_handle(10 + t, 56 + r, b);
      end

      // a clean line in the first way, then three ways held one at a time
      tags.delete();
      for (int b = 0; b < BANKS; b++) tags.push_back(read(b % STAGES, set_handles[b][4], ALLOW_OK, 0));
      wait_chains(tags);
      for (int t = 1; t <= 3; t++) begin
        tags.delete();
        for (int b = 0; b < BANKS; b++) begin
          tags.push_back(lock((b + t) % STAGES, set_handles[b][t], THEN_NONE, 0, ALLOW_OK, 0));
        end
        wait_chains(tags);
      end

      // a miss can only replace the clean line, and its holder then takes the last way
      tags.delete();
      for (int b = 0; b < BANKS; b++) tags.push_back(read(b % STAGES, set_handles[b][5], ALLOW_OK, 0));
      wait_chains(tags);
      tags.delete();
      for (int b = 0; b < BANKS; b++) tags.push_back(lock(b % STAGES, set_handles[b][5], THEN_NONE, 0, ALLOW_OK, 0));
      wait_chains(tags);

      // every way held
      busy.delete();
      for (int b = 0; b < BANKS; b++) begin
        busy.push_back(read((b + 1) % STAGES, set_handles[b][6], ALLOW_BUSY, 0));
        busy.push_back(lock((b + 2) % STAGES, set_handles[b][4], THEN_NONE, 0, ALLOW_BUSY, 0));
      end
      wait_chains(busy);
      foreach (busy[i]) begin
        if (outcome_status[busy[i]] != ST_BUSY) fail("a miss into a set with every way held was not refused");
      end

      // the holders write
      tags.delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 1; t <= 5; t++) begin
          int stage;
          if (t == 4) continue;
          stage = t == 5 ? b % STAGES : (b + t) % STAGES;
          tags.push_back(write(stage, set_handles[b][t], changed_context(last_value(set_handles[b][t]), stage, cycle, t)));
        end
      end
      wait_chains(tags);

      tags.delete();
      for (int f = 0; f < 3; f++) begin
        for (int b = 0; b < BANKS; b++) begin
          int filler;
          filler = make_handle(70 + r * 3 + f, 48 + (r * 3 + f) % 8, b);
          fillers.push_back(filler);
          tags.push_back(lock((b + f) % STAGES, filler));
        end
      end
      wait_chains(tags);
    end
    tags.delete();
    foreach (fillers[i]) tags.push_back(unlock((bank_of(fillers[i]) + i / BANKS % 3) % STAGES, fillers[i]));
    wait_chains(tags);
  endtask

  // AWREADY stays low while misses with dirty victims reach every bank, banks 0, 1 and 2 in one cycle. The two
  // writeback entries take two victims, every other miss is refused BUSY until the memory takes the writes, and
  // every context reads back as last written.
  task automatic writebacks_held(int hold_cycles);
    int dirty [$];
    int misses [$];
    int tags [$];
    int answered;
    int never_refused;
    longint bursts_before;
    longint start;
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 1; t <= 4; t++) dirty.push_back(make_handle(t, 33, b));
    end
    make_dirty(0, dirty);
    wait_quiet();
    bursts_before = u_axi.write_bursts_seen;
    u_axi.aw_ready_percent = 0;
    start = cycle + 6;
    for (int b = 0; b < 3; b++) misses.push_back(read(b, make_handle(5, 33, b), 0, 1, start));
    for (int b = 0; b < BANKS; b++) begin
      misses.push_back(lock((b + 1) % STAGES, make_handle(6, 33, b), THEN_WRITE, 0, 0, 1, start + 1 + b));
    end
    wait_cycles(hold_cycles);

    // two victims left the banks, and the other misses are still being refused
    answered = 0;
    never_refused = 0;
    foreach (misses[i]) begin
      if (outcome_final(misses[i])) answered++;
      else if (!retry_count.exists(misses[i])) never_refused++;
    end
    note($sformatf("writebacks held %0d cycles: %0d of %0d misses with dirty victims answered, %0d write bursts taken",
                   hold_cycles, answered, misses.size(), u_axi.write_bursts_seen - bursts_before));
    if (answered != 2) begin
      fail($sformatf("writebacks held: %0d misses with dirty victims went on, expected two", answered));
    end
    if (u_axi.write_bursts_seen - bursts_before != 2) begin
      fail($sformatf("writebacks held: %0d write bursts for two writeback entries",
                     u_axi.write_bursts_seen - bursts_before));
    end
    if (never_refused != 0) fail($sformatf("writebacks held: %0d waiting misses were never refused", never_refused));

    // the memory takes the writes, and every context reads back as last written
    u_axi.aw_ready_percent = 100;
    wait_chains(misses, 6000);
    foreach (misses[i]) begin
      if (outcome_status[misses[i]] != ST_OK) fail("writebacks held: a refused miss was not answered after the writes");
    end
    wait_quiet();
    foreach (dirty[i]) tags.push_back(read(i % STAGES, dirty[i], ALLOW_OK | ALLOW_BUSY));
    wait_chains(tags);
  endtask

  // A dirty EVICT_UNLOCK finds no writeback credit while another stage's READ_LOCK of the handle follows 0 to 4
  // cycles later. A refused EVICT_UNLOCK keeps the lock, so the READ_LOCK waits for the holder's next release.
  task automatic evict_without_credit();
    int h;
    int others [$];
    int other_tags [$];
    int busy_offsets;
    int waited;
    longint bursts_before;
    h = make_handle(1, 34, 3);
    others = '{make_handle(1, 34, 0), make_handle(1, 34, 1)};
    make_dirty(0, '{h});
    make_dirty(1, others);
    hold_all(1, others);
    wait_quiet();

    // other banks' dirty evictions take both writeback entries, which the memory does not answer
    bursts_before = u_axi.write_bursts_seen;
    u_axi.aw_ready_percent = 0;
    other_tags = '{evict(1, others[0]), evict(1, others[1])};
    waited = 0;
    while (u_axi.write_bursts_seen < bursts_before + 2 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000) fail("bench sequence: the other banks' evictions did not take both writeback entries");

    busy_offsets = 0;
    for (int offset = 0; offset <= 4; offset++) begin
      int holder;
      int release_tag;
      int retry_tag;
      int waiter;
      longint start;
      holder = lock(0, h, THEN_NONE, 0, ALLOW_OK, 0);
      wait_tag(holder);
      start = cycle + 6;
      release_tag = evict(0, h, ALLOW_SILENT | ALLOW_BUSY, 0, start);
      waiter = lock(2, h, THEN_UNLOCK, 0, ALLOW_OK, 0, start + offset);
      wait_tag(release_tag);
      if (outcome_status[release_tag] == ST_BUSY) begin
        if (offset > 0) busy_offsets++;
        wait_cycles(40);
        if (first_beat_cycle.exists(waiter)) begin
          fail($sformatf("EVICT_UNLOCK refused BUSY with a READ_LOCK %0d cycles later, which was granted", offset));
        end
        retry_tag = evict(0, h, ALLOW_SILENT | ALLOW_BUSY, 0);
        wait_chain(waiter);
        if (outcome_status[retry_tag] == ST_BUSY) begin
          fail($sformatf("EVICT_UNLOCK with a waiter parked was refused at offset %0d", offset));
        end
        if (first_beat_cycle.exists(waiter) && first_beat_cycle[waiter] <= sent_cycle[retry_tag]) begin
          fail($sformatf("READ_LOCK %0d cycles after a refused EVICT_UNLOCK was granted before the retry", offset));
        end
      end else begin
        wait_chain(waiter);
      end
      if (outcome_status[waiter] != ST_OK) fail($sformatf("READ_LOCK at offset %0d was not granted", offset));
    end
    note($sformatf("EVICT_UNLOCK without a writeback credit: refused BUSY at %0d of offsets 1 to 4", busy_offsets));
    if (busy_offsets < 4) fail("bench sequence: an EVICT_UNLOCK did not meet the missing credit");
    u_axi.aw_ready_percent = 100;
    wait_chains(other_tags);
  endtask

  task automatic run_refusals();
    int handles_list [$];
    int pinned [$];
    int tag;
    int lock_tags [$];
    int entries;
    int other_entries;
    int extra;
    int merged [$];
    bit [31:0] busy_count;
    int h;
    watchdog_cycles = 40000;
    start_up();
    reg_write(REG_BUSY, 0);
    u_axi.read_latency_min = 6;
    u_axi.read_latency_max = 12;

    // lock table full
    for (int set = 0; set < 56; set++) handles_list.push_back(make_handle(1, set, 1));
    warm(handles_list);
    entries = 0;
    for (int i = 0; i < 56; i++) begin
      tag = lock(0, handles_list[i], THEN_NONE, 0, ALLOW_OK | ALLOW_BUSY, 0);
      wait_tag(tag);
      if (outcome_status[tag] != ST_OK) break;
      lock_tags.push_back(tag);
      entries++;
    end
    note($sformatf("lock table of bank 1 took %0d holders", entries));
    if (entries != LOCK_ENTRIES) fail($sformatf("lock table holds %0d entries, expected %0d", entries, LOCK_ENTRIES));
    extra = handles_list[entries];
    busy_pair(extra, "lock table full");
    tag = read(3, extra, ALLOW_OK);
    wait_chain(tag);
    tag = unlock(0, handles_list[0]);
    wait_chain(tag);
    tag = lock(2, extra, THEN_NONE, 0, ALLOW_OK, 0, cycle + 4);
    h = lock(1, extra, THEN_NONE, 0, ALLOW_BUSY, 0, cycle + 5);
    wait_chains('{tag, h});
    lock_tags = '{unlock(0, handles_list[1])};
    wait_chains(lock_tags);
    h = lock(1, extra, THEN_UNLOCK, 0, ALLOW_OK, 0);
    wait_cycles(20);
    lock_tags = '{write(2, extra, changed_context(outcome_data[tag], 2, cycle, 1))};
    wait_chains('{h, lock_tags[0]});
    if (outcome_data[h] != last_value(extra)) fail("lock table full: the waiter did not see the holder's write");
    pinned.delete();
    for (int i = 2; i < entries; i++) pinned.push_back(handles_list[i]);
    release_all(0, pinned);
    count_lock_entries(0, other_entries);
    if (other_entries != entries) begin
      fail($sformatf("lock table of bank 0 took %0d holders, bank 1 %0d", other_entries, entries));
    end

    // no victim way
    pinned = '{make_handle(1, 9, 2), make_handle(2, 9, 2), make_handle(3, 9, 2), make_handle(4, 9, 2)};
    hold_all(0, pinned);
    extra = make_handle(5, 9, 2);
    busy_pair(extra, "no victim way");
    tag = read(3, extra, ALLOW_BUSY, 0);
    wait_chain(tag);
    release_all(0, '{pinned[0]});
    retry_pair(extra, "no victim way");
    release_all(0, pinned[1:3]);

    // no miss credit
    u_axi.hold_reads = 1;
    merged = '{read(0, make_handle(1, 20, 3), ALLOW_OK), read(0, make_handle(1, 21, 3), ALLOW_OK)};
    wait_reads_seen(u_axi.total_reads + 1);
    wait_cycles(12);
    extra = make_handle(1, 22, 3);
    busy_pair(extra, "no miss credit");
    u_axi.hold_reads = 0;
    wait_chains(merged);
    retry_pair(extra, "no miss credit", ALLOW_OK | ALLOW_BUSY);

    // no writeback credit
    pinned = '{make_handle(1, 12, 4), make_handle(2, 12, 4), make_handle(3, 12, 4), make_handle(4, 12, 4)};
    make_dirty(0, pinned);
    handles_list = '{make_handle(1, 30, 6), make_handle(1, 30, 7)};
    make_dirty(3, handles_list);
    u_axi.write_latency_min = 600;
    u_axi.write_latency_max = 600;
    hold_all(3, handles_list);
    lock_tags = '{evict(3, handles_list[0]), evict(3, handles_list[1])};
    begin
      int waited;
      waited = 0;
      while ((axi_writes_of(handles_list[0]) == 0 || axi_writes_of(handles_list[1]) == 0) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 3000) fail("no writeback credit: the two evictions did not start");
    end
    extra = make_handle(5, 12, 4);
    busy_pair(extra, "no writeback credit");
    tag = lock(3, pinned[0]);
    wait_chain(tag);
    tag = evict(3, pinned[0], ALLOW_BUSY, 0);
    wait_chain(tag);
    tag = unlock(3, pinned[0]);
    wait_chain(tag);
    u_axi.write_latency_min = 4;
    u_axi.write_latency_max = 4;
    wait_chains(lock_tags);
    retry_pair(extra, "no writeback credit", ALLOW_OK | ALLOW_BUSY);

    // no merge slot
    u_axi.hold_reads = 1;
    h = make_handle(1, 40, 5);
    merged = '{read(0, h, ALLOW_OK, 0, cycle + 4), read(1, h, ALLOW_OK, 0, cycle + 5),
               read(2, h, ALLOW_OK, 0, cycle + 6),
               read(3, h, ALLOW_OK, 0, cycle + 7)};
    wait_cycles(30);
    tag = lock(0, h, THEN_NONE, 0, ALLOW_BUSY, 0, cycle + 4);
    extra = lock(1, h, THEN_NONE, 0, ALLOW_BUSY, 0, cycle + 5);
    wait_chains('{tag, extra});
    if (outcome_status[tag] != ST_BUSY || outcome_status[extra] != ST_BUSY) begin
      fail("no merge slot: READ_LOCKs not refused");
    end
    tag = read(2, h, ALLOW_BUSY, 0);
    wait_chain(tag);
    u_axi.hold_reads = 0;
    wait_chains(merged);
    if (axi_reads_of(h) != 1) fail($sformatf("four merged READs made %0d AXI reads", axi_reads_of(h)));
    tag = lock(0, h, THEN_WRITE, 12, ALLOW_OK, 1, cycle + 4);
    extra = lock(1, h, THEN_UNLOCK, 0, ALLOW_OK, 1, cycle + 5);
    wait_chains('{tag, extra});
    if (outcome_data[extra] != last_value(h)) fail("no merge slot: the waiter did not see the holder's write");

    // held ways in every bank
    pins_every_bank(8);

    // writeback entries held by the memory
    writebacks_held(1200);
    evict_without_credit();

    // BUSY counter
    wait_quiet();
    reg_read(REG_BUSY, busy_count);
    if (longint'(busy_count) != refusals_busy) begin
      fail($sformatf("BUSY counter reads %0d, the ports saw %0d", busy_count, refusals_busy));
    end
    finish_run();
  endtask

  // Both miss entries of every bank fill up with merges, the holder's READ_LOCK last on one and first on the other
  task automatic merges_every_bank();
    int tags [$];
    int busy [$];
    bit [31:0] misses_before;
    bit [31:0] merges_before;
    bit [31:0] value;
    longint start;
    reg_read(REG_MISSES, misses_before);
    reg_read(REG_MERGES, merges_before);
    u_axi.hold_reads = 1;
    start = cycle + 6;
    for (int q = 0; q < 10; q++) begin
      for (int b = 0; b < BANKS; b++) begin
        int stage;
        int first;
        int second;
        longint at;
        stage = (b + q) % STAGES;
        first = make_handle(120, 45, b);
        second = make_handle(121, 46, b);
        at = start + q * BANKS + b;
        case (q)
          0, 1, 2: tags.push_back(read(stage, first, ALLOW_OK, 0, at));
          3: tags.push_back(lock(stage, first, THEN_WRITE, 0, ALLOW_OK, 0, at));
          4, 6, 7: tags.push_back(read(stage, second, ALLOW_OK, 0, at));
          5: tags.push_back(lock(stage, second, THEN_WRITE, 0, ALLOW_OK, 0, at));
          8: busy.push_back(read(stage, first, ALLOW_BUSY, 0, at));
          default: busy.push_back(read(stage, make_handle(122, 47, b), ALLOW_BUSY, 0, at));
        endcase
      end
    end
    wait_chains(busy);
    u_axi.hold_reads = 0;
    wait_chains(tags);
    foreach (busy[i]) begin
      if (outcome_status[busy[i]] != ST_BUSY) fail("a fifth request on a fill or a third miss in a bank was not refused");
    end
    reg_read(REG_MISSES, value);
    if (value != misses_before + 2 * BANKS) fail($sformatf("MISSES went from %0d to %0d for %0d misses", misses_before,
                                                           value, 2 * BANKS));
    reg_read(REG_MERGES, value);
    if (value != merges_before + 6 * BANKS) fail($sformatf("MERGES went from %0d to %0d for %0d merges", merges_before,
                                                           value, 6 * BANKS));
  endtask

  // Misses on handles 8 and 16 take both miss entries of bank 0 while every other bank misses too, with the
  // memory interleaving the R beats of different IDs and returning IDs out of order
  task automatic interleaved_fills(int rounds);
    longint bursts_before;
    u_axi.interleave = 1;
    u_axi.reorder = 1;
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 12;
    bursts_before = u_axi.interleaved_bursts;
    for (int r = 0; r < rounds; r++) begin
      int tags [$];
      int pair [$];
      int reads_before [$];
      longint start;
      pair = '{make_handle(200 + r, 1, 0), make_handle(200 + r, 2, 0)};
      foreach (pair[i]) reads_before.push_back(axi_reads_of(pair[i]));
      start = cycle + 6;
      tags.push_back(read(0, pair[0], 0, 1, start));
      tags.push_back(read(1, pair[1], 0, 1, start));
      for (int b = 1; b < BANKS; b++) begin
        if (b % 2 == 0) tags.push_back(lock(b % STAGES, make_handle(200 + r, 3, b), THEN_WRITE, 0, 0, 1, start + 1));
        else tags.push_back(read(b % STAGES, make_handle(200 + r, 4, b), 0, 1, start + 1));
      end
      wait_chains(tags, 3000);
      foreach (pair[i]) begin
        if (axi_reads_of(pair[i]) != reads_before[i] + 1) begin
          fail($sformatf("interleaved fills: handle 0x%05h made %0d AXI reads", pair[i],
                         axi_reads_of(pair[i]) - reads_before[i]));
        end
      end
    end
    if (u_axi.interleaved_bursts == bursts_before) fail("bench sequence: no R burst was interleaved with another");
    note($sformatf("interleaved fills: %0d rounds, %0d bursts split by another ID", rounds,
                   u_axi.interleaved_bursts - bursts_before));
    u_axi.interleave = 0;
  endtask

  // Four lines fill one set in order, and the first and the third are read again. True LRU and tree PLRU both
  // choose the second line for the next miss of the set, so only it is read from memory once more.
  task automatic victim_choice();
    for (int b = 0; b < BANKS; b++) begin
      int line [$];
      int reads_before [$];
      int tags [$];
      int missed;
      line.delete();
      tags.delete();
      reads_before.delete();
      for (int i = 0; i < 5; i++) line.push_back(make_handle(90 + i, 41, b));

      // empty the set first, since earlier phases may have left lines in it
      missed = 4;
      for (int round = 0; round < 8 && missed > 0; round++) begin
        missed = 0;
        for (int i = 0; i < 4; i++) begin
          int earlier;
          earlier = axi_reads_of(line[i]);
          warm('{line[i]});
          if (axi_reads_of(line[i]) != earlier) missed++;
        end
      end
      if (missed > 0) fail($sformatf("victim choice in bank %0d: the four lines never stayed in the set together", b));
      for (int i = 0; i < 4; i++) tags.push_back(lock(i, line[i], THEN_EVICT));
      wait_chains(tags);

      for (int i = 0; i < 4; i++) warm('{line[i]});
      warm('{line[0]});
      warm('{line[2]});
      warm('{line[4]});
      foreach (line[i]) reads_before.push_back(axi_reads_of(line[i]));
      warm('{line[0]});
      warm('{line[2]});
      warm('{line[3]});
      warm('{line[1]});
      for (int i = 0; i < 4; i++) begin
        if (axi_reads_of(line[i]) != reads_before[i] + (i == 1 ? 1 : 0)) begin
          fail($sformatf("victim choice in bank %0d: line %0d of the set was read %0d more times, expected %0d", b,
                         i, axi_reads_of(line[i]) - reads_before[i], i == 1 ? 1 : 0));
        end
      end
    end
  endtask

  // RUN: MISSES
  task automatic run_misses();
    int h;
    int tags [$];
    int set_handles [$];
    bit [31:0] misses_before;
    bit [31:0] merges_before;
    bit [31:0] value;
    int holder;
    int covered [31];
    int remaining;
    int rounds;
    watchdog_cycles = 60000;
    start_up();

    // merges
    u_axi.read_latency_min = 60;
    u_axi.read_latency_max = 60;
    reg_read(REG_MISSES, misses_before);
    reg_read(REG_MERGES, merges_before);
    h = make_handle(2, 3, 0);
    tags = '{read(0, h, ALLOW_OK, 0, cycle + 4), read(1, h, ALLOW_OK, 0, cycle + 5), read(2, h, ALLOW_OK, 0, cycle + 6),
             lock(3, h, THEN_WRITE, 0, ALLOW_OK, 0, cycle + 7)};
    wait_chains(tags);
    if (axi_reads_of(h) != 1) fail($sformatf("three READs and a READ_LOCK merged made %0d AXI reads", axi_reads_of(h)));
    reg_read(REG_MISSES, value);
    if (value != misses_before + 1) fail($sformatf("MISSES went from %0d to %0d for one miss", misses_before, value));
    reg_read(REG_MERGES, value);
    if (value != merges_before + 3) begin
      fail($sformatf("MERGES went from %0d to %0d for three merges", merges_before, value));
    end

    // both miss entries of every bank
    merges_every_bank();

    // dirty victims, read back at once
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 20;
    u_axi.write_latency_min = 200;
    u_axi.write_latency_max = 200;
    u_axi.reorder = 1;
    set_handles.delete();
    for (int t = 1; t <= 6; t++) set_handles.push_back(make_handle(t, 7, 1));
    make_dirty(0, set_handles[0:3]);
    wait_cycles(120);
    tags = '{lock(1, set_handles[4], THEN_WRITE, 0, ALLOW_OK | ALLOW_BUSY)};
    wait_cycles(12);
    for (int i = 0; i < 4; i++) tags.push_back(read(2, set_handles[i]));
    wait_chains(tags);
    tags = '{lock(3, set_handles[5], THEN_WRITE, 0, ALLOW_OK | ALLOW_BUSY)};
    wait_chains(tags);
    foreach (set_handles[i]) tags.push_back(lock(i % STAGES, set_handles[i], THEN_UNLOCK));
    wait_chains(tags);

    // fills at every offset of a WRITE_UNLOCK to the same bank
    u_axi.write_latency_min = 4;
    u_axi.write_latency_max = 4;
    u_axi.read_latency_min = 1;
    u_axi.read_latency_max = 1;
    h = make_handle(3, 16, 2);
    holder = lock(0, h, THEN_NONE, 0, ALLOW_OK);
    wait_tag(holder);
    for (int offset = -10; offset <= 10; offset++) begin
      int fill_tag;
      int write_tag;
      longint start;
      int fill_handle;
      fill_handle = make_handle(30 + offset, (offset & 1) == 0 ? 16 : 17, 2);
      u_axi.hold_reads = 1;
      fill_tag = read(2, fill_handle, ALLOW_OK);
      wait_reads_seen(u_axi.total_reads + 1);
      start = cycle + 14;
      write_tag = write(0, h, changed_context(outcome_data[holder], 0, cycle, offset + 100), 4, 0, start);
      wait_until_cycle(start + offset);
      u_axi.hold_reads = 0;
      wait_chains('{fill_tag, write_tag});
      holder = lock(0, h, THEN_NONE, 0, ALLOW_OK);
      wait_tag(holder);
    end
    tags = '{unlock(0, h)};
    wait_chains(tags);

    // three dirty evictions from three banks in consecutive cycles
    u_axi.write_latency_min = 40;
    u_axi.write_latency_max = 40;
    set_handles = '{make_handle(60, 2, 0), make_handle(60, 2, 1), make_handle(60, 2, 2)};
    tags.delete();
    for (int i = 0; i < 3; i++) tags.push_back(lock(i, set_handles[i], THEN_WRITE));
    wait_chains(tags);
    tags.delete();
    for (int i = 0; i < 3; i++) tags.push_back(lock(i, set_handles[i]));
    wait_chains(tags);
    begin
      longint start;
      start = cycle + 4;
      tags.delete();
      for (int i = 0; i < 3; i++) tags.push_back(evict(i, set_handles[i], 0, 1, start + i));
    end
    wait_chains(tags);
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      if (axi_writes_of(set_handles[i]) != 1) fail($sformatf("handle 0x%05h was written back %0d times", set_handles[i],
                                                               axi_writes_of(set_handles[i])));
    end

    // then a dirty eviction in a bank that has had none
    h = make_handle(61, 2, 5);
    tags = '{lock(3, h, THEN_WRITE_EVICT)};
    wait_chains(tags, 3000);
    wait_quiet();
    if (axi_writes_of(h) != 1) fail("the dirty eviction in bank 5 was not written back");

    // EVICT_UNLOCK then READ_LOCK 1 to 30 cycles apart, B held 200 cycles
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 10;
    u_axi.write_latency_min = 200;
    u_axi.write_latency_max = 200;
    for (int g = 0; g <= 30; g++) covered[g] = 0;
    remaining = 30;
    rounds = 0;
    for (int round = 0; round < 40 && remaining > 0; round++) begin
      int victims [BANKS];
      int gaps [BANKS];
      int holds [$];
      int evicts [BANKS];
      int lockers [BANKS];
      int writes_before [BANKS];
      int next_gap;
      longint start;
      rounds++;
      next_gap = 1;
      for (int b = 0; b < BANKS; b++) begin
        while (next_gap <= 30 && covered[next_gap] != 0) next_gap++;
        gaps[b] = next_gap <= 30 ? next_gap : 1 + (b * 7 + round) % 30;
        next_gap++;
        victims[b] = make_handle(40 + round, (round * 4 + b % 4 + 20) % 64, b);
      end
      holds.delete();
      for (int b = 0; b < BANKS; b++) holds.push_back(lock(b < 4 ? 0 : 2, victims[b], THEN_WRITE));
      wait_chains(holds);
      holds.delete();
      for (int b = 0; b < BANKS; b++) holds.push_back(lock(b < 4 ? 0 : 2, victims[b]));
      wait_chains(holds);
      for (int b = 0; b < BANKS; b++) writes_before[b] = axi_writes_of(victims[b]);
      start = cycle + 6;
      for (int b = 0; b < BANKS; b++) begin
        evicts[b] = evict(b < 4 ? 0 : 2, victims[b], ALLOW_SILENT | ALLOW_BUSY, 0, start + (b % 4));
      end
      begin
        int schedule [$];
        for (int b = 0; b < BANKS; b++) schedule.push_back(b);
        schedule.sort() with (start + (item % 4) + gaps[item]);
        foreach (schedule[i]) begin
          int b;
          b = schedule[i];
          lockers[b] = lock(b < 4 ? 1 : 3, victims[b], THEN_UNLOCK, 0, ALLOW_OK, 0, start + (b % 4) + gaps[b]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        wait_tag(evicts[b]);
        if (outcome_status[evicts[b]] == ST_BUSY) begin
          int release_tag;
          release_tag = unlock(b < 4 ? 0 : 2, victims[b]);
          wait_chain(release_tag);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        wait_chain(lockers[b]);
        if (axi_writes_of(victims[b]) > writes_before[b]) begin
          int gap;
          gap = int'(sent_cycle[lockers[b]] - sent_cycle[evicts[b]]);
          if (gap >= 1 && gap <= 30 && covered[gap] == 0) begin
            covered[gap] = 1;
            remaining--;
          end
        end
      end
    end
    if (remaining > 0) fail($sformatf("%0d gaps from EVICT_UNLOCK to READ_LOCK were not covered", remaining));
    note($sformatf("gaps 1 to 30 from EVICT_UNLOCK to READ_LOCK covered with the writeback in flight, %0d rounds",
                   rounds));

    // a miss entry taken again right after its fill
    for (int offset = 0; offset <= 20; offset++) refill_after_fill(offset);

    // merges up to the fill
    merges_at_fill(-6, 8);

    // interleaved R beats
    interleaved_fills(12);

    // PLRU victim
    victim_choice();
    finish_run();
  endtask

  // A holder's fill fails in every bank, with a READ merged and a waiter parked, while three other holders keep
  // the other ways of the set, so that the waiter's own miss needs the way that the failed fill gave up. Each round
  // holds one more lock in another set first, so that the holder takes the next entry of the lock table.
  task automatic failed_fills_every_bank(int rounds);
    int fillers [$];
    int tags [$];
    for (int r = 0; r < rounds; r++) begin
      int holders [BANKS];
      int merged [BANKS];
      int waiters [BANKS];
      int keepers [$];
      longint start;
      if (r > 0) begin
        tags.delete();
        for (int b = 0; b < BANKS; b++) begin
          fillers.push_back(make_handle(100 + r, 50 + r, b));
          tags.push_back(lock((b + 3) % STAGES, make_handle(100 + r, 50 + r, b)));
        end
        wait_chains(tags);
      end
      for (int t = 0; t < 3; t++) begin
        tags.delete();
        for (int b = 0; b < BANKS; b++) begin
          keepers.push_back(make_handle(120 + t, 56 + r, b));
          tags.push_back(lock((b + 3) % STAGES, make_handle(120 + t, 56 + r, b), THEN_NONE, 0, ALLOW_OK, 0));
        end
        wait_chains(tags);
      end
      u_axi.hold_reads = 1;
      start = cycle + 6;
      for (int b = 0; b < BANKS; b++) begin
        int handle;
        handle = make_handle(110 + r, 56 + r, b);
        u_axi.read_error[line_of(handle)] = (b + r) % 2 == 0 ? 2 : 3;
        holders[b] = lock(b % STAGES, handle, THEN_NONE, 0, ALLOW_ERROR, 0, start + b / 4);
      end
      for (int b = 0; b < BANKS; b++) merged[b] = read((b + 1) % STAGES, make_handle(110 + r, 56 + r, b), ALLOW_ERROR, 0,
                                                    start + 8 + b / 4);
      for (int b = 0; b < BANKS; b++) waiters[b] = lock((b + 2) % STAGES, make_handle(110 + r, 56 + r, b), THEN_WRITE, 0,
                                                     ALLOW_OK, 0, start + 16 + b / 4);
      wait_cycles(40);
      u_axi.hold_reads = 0;
      for (int b = 0; b < BANKS; b++) begin
        wait_chains('{holders[b], merged[b], waiters[b]});
        if (outcome_status[holders[b]] != ST_ERROR || outcome_status[merged[b]] != ST_ERROR ||
            outcome_status[waiters[b]] != ST_OK) begin
          fail($sformatf("failed fill in bank %0d, round %0d: answers %s %s %s", b, r, status_name(outcome_status[holders[b]]),
                         status_name(outcome_status[merged[b]]), status_name(outcome_status[waiters[b]])));
        end
      end
      tags.delete();
      foreach (keepers[i]) tags.push_back(unlock((bank_of(keepers[i]) + 3) % STAGES, keepers[i]));
      wait_chains(tags);
    end
    tags.delete();
    foreach (fillers[i]) tags.push_back(unlock((bank_of(fillers[i]) + 3) % STAGES, fillers[i]));
    wait_chains(tags);
  endtask

  // Misses on handles held in the write error records of every bank are answered from the records, and each bank
  // still fills its next miss
  task automatic record_fills_every_bank();
    int tags [$];
    bit [31:0] errors_before;
    bit [31:0] value;
    reg_read(REG_AXI_ERRORS, errors_before);
    // Two misses in one bank a cycle apart, so that each of the bank's two miss entries sends an error fill
    for (int k = 0; k < BANKS; k++) begin
      int pair [$];
      pair = '{make_handle(30 + k, 62, k), make_handle(30 + k, 61, k)};
      make_dirty(k % STAGES, pair);
      u_axi.write_error[line_of(pair[0])] = 2;
      u_axi.write_error[line_of(pair[1])] = 3;
      tags = '{lock(0, pair[0], THEN_EVICT), lock(1, pair[1], THEN_EVICT)};
      wait_chains(tags);
      wait_quiet();
      reg_expect(REG_STATUS, 32'h18, 32'h18);
      tags = '{read(2, pair[0], ALLOW_ERROR, 0), lock(3, pair[1], THEN_NONE, 0, ALLOW_ERROR, 0)};
      wait_chains(tags);
      reg_write(REG_WB_ERROR_CLEAR, 32'h3);
      reg_expect(REG_STATUS, 32'h0, 32'h18);
    end
    tags.delete();
    for (int b = 0; b < BANKS; b++) tags.push_back(read(b % STAGES, make_handle(40, 63, b), ALLOW_OK, 0));
    wait_chains(tags, 3000);
    reg_read(REG_AXI_ERRORS, value);
    if (value != errors_before + 2 * BANKS) begin
      fail($sformatf("AXI_ERRORS went from %0d to %0d for %0d write errors", errors_before, value, 2 * BANKS));
    end
  endtask

  // RUN: AXI ERRORS
  task automatic run_axi_errors();
    int set_handles [5];
    int tags [$];
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] errors_before;
    int third;
    int held_read;
    int gap;
    watchdog_cycles = 40000;
    start_up();
    reg_write(REG_AXI_ERRORS, 0);
    for (int t = 1; t <= 4; t++) set_handles[t] = make_handle(t, 20, 3);

    // SLVERR and DECERR on R with a merged READ and a parked waiter
    for (int round = 0; round < 2; round++) begin
      int handle;
      int holder;
      int merged;
      int waiter;
      handle = set_handles[round + 1];
      u_axi.hold_reads = 1;
      u_axi.read_error[line_of(handle)] = round == 0 ? 2 : 3;
      holder = lock(round == 0 ? 0 : 2, handle, THEN_NONE, 0, ALLOW_ERROR, 0, cycle + 4);
      merged = read(1, handle, ALLOW_ERROR, 0, cycle + 5);
      waiter = lock(3, handle, THEN_WRITE, 0, ALLOW_OK, 0, cycle + 6);
      wait_cycles(30);
      u_axi.hold_reads = 0;
      wait_chains('{holder, merged, waiter});
      if (outcome_status[holder] != ST_ERROR || outcome_status[merged] != ST_ERROR ||
          outcome_status[waiter] != ST_OK) begin
        fail($sformatf("%s on R: answers %s %s %s", round == 0 ? "SLVERR" : "DECERR",
                       status_name(outcome_status[holder]),
                       status_name(outcome_status[merged]), status_name(outcome_status[waiter])));
      end
    end

    // B errors fill both records, a third is held
    reg_write(REG_AXI_ERRORS, 0);
    for (int i = 0; i < 3; i++) begin
      int handle;
      handle = i < 2 ? set_handles[3 + i] : make_handle(5, 20, 3);
      make_dirty(i, '{handle});
      u_axi.write_error[line_of(handle)] = i == 1 ? 3 : 2;
      tags = '{lock(i, handle, THEN_EVICT)};
      wait_chains(tags);
      wait_quiet();
      reg_read(REG_STATUS, value);
      if (i == 0 && value[4:3] != 2'b01 && value[4:3] != 2'b10) begin
        fail($sformatf("STATUS %08h after one B error, expected one error record", value));
      end
      if (i > 0 && value[4:3] != 2'b11) begin
        fail($sformatf("STATUS %08h after %0d B errors, expected two records", value, i + 1));
      end
    end
    if (u_axi.write_errors_sent != 3) fail("the B errors were not all sent");
    reg_expect(REG_AXI_ERRORS, 32'd3);
    reg_read(REG_WB_ERROR0, value);
    reg_read(REG_WB_ERROR1, written);
    if (!((value == 32'(set_handles[3]) && written == 32'(set_handles[4])) ||
          (value == 32'(set_handles[4]) && written == 32'(set_handles[3])))) begin
      fail($sformatf("error records hold %05h and %05h", value, written));
    end
    // third failed writeback held until a record frees
    third = make_handle(5, 20, 3);
    held_read = read(0, third, ALLOW_ERROR | ALLOW_BUSY);
    tags = '{read(1, set_handles[3], ALLOW_ERROR | ALLOW_BUSY),
             lock(2, set_handles[3], THEN_NONE, 0, ALLOW_ERROR | ALLOW_BUSY),
             read(3, set_handles[4], ALLOW_ERROR | ALLOW_BUSY)};
    wait_chains(tags);
    wait_cycles(2000);
    if (outcome_final(held_read)) fail("the third handle's miss was answered while both error records were full");

    // records cleared one at a time
    reg_write(REG_WB_ERROR_CLEAR, 32'h1);
    reg_expect(REG_STATUS, 32'h18, 32'h18);
    reg_expect(REG_WB_ERROR0, 32'(third));
    wait_chain(held_read);
    if (outcome_status[held_read] != ST_ERROR) fail("the held miss was not answered ERROR once its handle was recorded");
    tags = '{read(1, int'(value), ALLOW_OK | ALLOW_BUSY)};
    wait_chains(tags);
    if (outcome_status[tags[0]] != ST_OK) fail("the handle of the cleared record did not read its old context");
    reg_write(REG_WB_ERROR_CLEAR, 32'h2);
    reg_expect(REG_STATUS, 32'h08, 32'h18);
    tags = '{read(1, set_handles[3], ALLOW_OK | ALLOW_BUSY),
             lock(2, set_handles[3], THEN_UNLOCK, 0, ALLOW_OK | ALLOW_BUSY),
             read(3, set_handles[4], ALLOW_OK | ALLOW_BUSY),
             read(0, third, ALLOW_ERROR | ALLOW_BUSY)};
    wait_chains(tags);
    if (outcome_status[tags[3]] != ST_ERROR) fail("the third handle was not ERROR while its record was valid");
    reg_write(REG_WB_ERROR_CLEAR, 32'h1);
    reg_expect(REG_STATUS, 32'h0, 32'h18);
    tags = '{read(0, third, ALLOW_OK | ALLOW_BUSY)};
    wait_chains(tags);
    if (outcome_status[tags[0]] != ST_OK) fail("the third handle was not OK after its record was cleared");
    reg_expect(REG_AXI_ERRORS, 32'd3);

    // four fresh handles of the set are granted together
    tags.delete();
    for (int s = 0; s < STAGES; s++) tags.push_back(lock(s, make_handle(10 + s, 20, 3)));
    wait_chains(tags, 4000);
    foreach (tags[i]) begin
      if (outcome_status[tags[i]] != ST_OK) fail("a fresh handle of the set was not granted after the errors");
    end
    for (int s = 0; s < STAGES; s++) tags[s] = unlock(s, make_handle(10 + s, 20, 3));
    wait_chains(tags);

    // merges on failed fills, and READ_LOCKs meeting the failed holder's release
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 10;
    for (int round = 0; round < 2; round++) begin
      for (int offset = 1; offset <= 8; offset++) merge_on_failed_fill(offset);
    end
    lock_at_error_release(80, gap);
    for (int offset = gap - 20; offset <= gap; offset++) lock_at_error_release(offset, gap);
    note($sformatf("READ_LOCKs 1 to 20 cycles before a failed holder's ERROR beat, which came %0d cycles after it", gap));

    // failed fills and write error records in every bank
    failed_fills_every_bank(6);
    record_fills_every_bank();
    finish_run();
  endtask

  // RUN: REGISTERS
  // Software clears ENABLE while receive is between the transfers of a WRITE_UNLOCK, and ACK/timer has a READ of
  // the same bank waiting for its fill. Receive keeps its ready for the last two transfers, and the READ is
  // answered while the cache stays disabled.
  task automatic disable_in_write();
    int h;
    int g;
    int holder;
    int release_tag;
    int miss;
    int waited;
    longint reads_before;
    h = make_handle(50, 7, 3);
    g = make_handle(51, 8, 3);
    warm('{h});
    wait_quiet();
    holder = lock(0, h, THEN_NONE, 0, ALLOW_OK, 0);
    wait_tag(holder);

    // the fill of g held back, and receive paused after two transfers
    reads_before = u_axi.total_reads;
    u_axi.hold_reads = 1;
    miss = read(1, g, ALLOW_OK, 0);
    wait_reads_seen(reads_before + 1);
    u_rx.pause_beat = 2;
    release_tag = write(0, h, changed_context(outcome_data[holder], 0, cycle, 41));
    waited = 0;
    while (!(u_rx.has_current && u_rx.current.tag == release_tag && u_rx.beat_index == 2) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) fail("bench sequence: receive did not send the first two transfers of its WRITE_UNLOCK");
    wait_cycles(4);

    // disable between the transfers
    disable_cache();
    wait_cycles(8);
    if (!rx_req_ready) fail("receive lost its ready after the disable, between the transfers of its WRITE_UNLOCK");
    if ({cmd_req_ready, tx_req_ready, ack_req_ready} != 3'b000) begin
      fail($sformatf("stage ready %b after the disable", req_ready_all));
    end
    u_rx.pause_beat = -1;
    waited = 0;
    while (!sent_cycle.exists(release_tag) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!sent_cycle.exists(release_tag)) fail("receive could not send the last two transfers of its WRITE_UNLOCK");
    wait_cycles(4);
    if (req_ready_all != 4'b0000) begin
      fail($sformatf("stage ready %b after the last transfer, while disabled", req_ready_all));
    end

    // the fill returns, and the READ is answered while disabled
    u_axi.hold_reads = 0;
    waited = 0;
    while (!outcome_final(miss) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!outcome_final(miss)) begin
      fail("READ taken before the disable was not answered within 300 cycles of its fill while disabled");
    end else if (outcome_status[miss] != ST_OK) begin
      fail($sformatf("READ taken before the disable answered %s", status_name(outcome_status[miss])));
    end
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h3);

    // enabled again, the write is seen
    enable_cache();
    expect_outcome(read(0, h, ALLOW_OK), ST_OK, "READ after the WRITE_UNLOCK across the disable");
    if (outcome_data[holder] == last_value(h)) fail("the WRITE_UNLOCK across the disable left the handle unchanged");
  endtask

  task automatic run_registers();
    bit [31:0] value;
    int tags [$];
    int h;
    int pinned [$];
    int counter_offsets [5];
    int unmapped_offsets [6];
    counter_offsets = '{REG_HITS, REG_MISSES, REG_MERGES, REG_BUSY, REG_AXI_ERRORS};
    unmapped_offsets = '{'h34, 'h3C, 'h80, 'hFC, 'h100, 'hFFC};
    watchdog_cycles = 30000;
    start_up();

    // identification, control and base
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_STATUS, 32'h3, 32'h1B);
    reg_write(REG_BASE_LO, 32'h0000_1000, AHB_ERROR);
    reg_write(REG_BASE_HI, 32'h0000_0001, AHB_ERROR);
    reg_expect(REG_BASE_LO, ctx_base[31:0]);
    reg_expect(REG_BASE_HI, 32'(ctx_base[39:32]));

    // disabled but holding a line
    disable_cache();
    reg_write(REG_BASE_LO, 32'h0000_1000, AHB_ERROR);
    reg_expect(REG_BASE_LO, ctx_base[31:0]);
    enable_cache();
    evict_all();
    wait_quiet();
    disable_cache();
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    reg_write(REG_BASE_LO, 32'h0000_407F);
    reg_write(REG_BASE_HI, 32'h0000_0003);
    reg_expect(REG_BASE_LO, 32'h0000_4040);
    reg_expect(REG_BASE_HI, 32'h0000_0003);
    ctx_base = 40'h3_0000_4040;
    rebuild_from_memory();
    enable_cache();
    tags.delete();
    tags.push_back(read(0, make_handle(0, 1, 4)));
    tags.push_back(lock(1, make_handle(0, 2, 5), THEN_WRITE));
    wait_chains(tags);
    if (axi_reads_of(make_handle(0, 1, 4)) != 1 || axi_reads_of(make_handle(0, 2, 5)) != 1) begin
      fail("the misses after the base change did not read CTX_BASE + handle * 64");
    end

    // counters
    h = make_handle(4, 4, 4);
    warm('{h});
    wait_quiet();
    foreach (counter_offsets[i]) begin
      reg_write(counter_offsets[i], 32'h1234_5678);
      reg_expect(counter_offsets[i], 32'h0);
    end
    tags.delete();
    for (int i = 0; i < 5; i++) tags.push_back(read(i % STAGES, h, ALLOW_OK, 0, cycle + 4 + 12 * i));
    wait_chains(tags);
    reg_expect(REG_HITS, 32'd5);
    reg_expect(REG_MISSES, 32'd0);
    u_axi.hold_reads = 1;
    h = make_handle(5, 4, 4);
    tags = '{read(0, h, ALLOW_OK, 0, cycle + 4), read(1, h, ALLOW_OK, 0, cycle + 5),
             read(2, h, ALLOW_OK, 0, cycle + 6)};
    wait_cycles(30);
    u_axi.hold_reads = 0;
    wait_chains(tags);
    reg_expect(REG_MISSES, 32'd1);
    reg_expect(REG_MERGES, 32'd2);
    pinned = '{make_handle(1, 6, 6), make_handle(2, 6, 6), make_handle(3, 6, 6), make_handle(4, 6, 6)};
    hold_all(0, pinned);
    reg_write(REG_BUSY, 0);
    tags = '{read(1, make_handle(5, 6, 6), ALLOW_BUSY, 0), read(2, make_handle(5, 6, 6), ALLOW_BUSY, 0),
             read(3, make_handle(5, 6, 6), ALLOW_BUSY, 0)};
    wait_chains(tags);
    reg_expect(REG_BUSY, 32'd3);
    release_all(0, pinned);
    u_axi.read_error[line_of(make_handle(6, 6, 6))] = 2;
    tags = '{read(1, make_handle(6, 6, 6), ALLOW_ERROR)};
    wait_chains(tags);
    reg_expect(REG_AXI_ERRORS, 32'd1);
    reg_write(REG_AXI_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_AXI_ERRORS, 32'd0);

    // error records and unmapped offsets
    reg_expect(REG_WB_ERROR0, 32'h0);
    reg_expect(REG_WB_ERROR1, 32'h0);
    reg_write(REG_WB_ERROR_CLEAR, 32'h3);
    foreach (unmapped_offsets[i]) begin
      reg_write(unmapped_offsets[i], 32'hFFFF_FFFF);
      reg_expect(unmapped_offsets[i], 32'h0);
    end
    reg_expect(REG_WB_ERROR_CLEAR, 32'h0);

    // accesses that are not whole words
    begin
      int ticket;
      ticket = post_register_access(1, REG_CONTROL, 32'h0, 0);
      while (!register_access_done(ticket)) @(posedge fclk);
      if (register_response[ticket] != AHB_ERROR) fail("byte write to CONTROL was not refused");
      ticket = post_register_access(1, REG_CONTROL + 1, 32'h0);
      while (!register_access_done(ticket)) @(posedge fclk);
      if (register_response[ticket] != AHB_ERROR) fail("unaligned write to CONTROL was not refused");
      ticket = post_register_access(0, REG_STATUS, 32'h0, 1);
      while (!register_access_done(ticket)) @(posedge fclk);
      if (register_response[ticket] != AHB_ERROR) fail("halfword read of STATUS was not refused");
    end
    reg_expect(REG_CONTROL, 32'h1);

    // disable between the transfers of a WRITE_UNLOCK
    disable_in_write();
    finish_run();
  endtask

  // RUN: CORE RESET
  task automatic core_reset_pulse(int waiting_handle, output int waiting_tag);
    bit [31:0] value;
    int response;
    int tries;
    int offered [$];

    @(posedge clk);
    #300ps;
    rst_n = 1'b0;
    ready_allowed = 0;
    ignore_responses(1);
    #10ps;
    if (req_ready_all != 0) fail($sformatf("stage ready %b after rst_n fell, before a clock edge", req_ready_all));

    // The stages go on offering over the first three edges of the reset, each with one request more, and the port
    // monitor fails on any of them taken. Ready falls with rst_n itself, so nothing may be.
    foreach (reset_offers[s]) reset_offers[s] = 0;
    for (int s = 0; s < STAGES; s++) offered.push_back(read(s, make_handle(6, 40 + s, s), ALLOW_OK));
    repeat (3) @(posedge clk);
    flush_drivers();
    set_all_agents(AGENT_OFF);
    @(posedge clk);
    foreach (offered[i]) begin
      if (sent_cycle.exists(offered[i])) fail($sformatf("request %0d offered in the core reset was taken", offered[i]));
    end
    for (int s = 0; s < STAGES; s++) begin
      if (reset_offers[s] == 0) fail($sformatf("stage %0d offered nothing over the first edges of the core reset", s));
    end
    note($sformatf("stage offers over the first edges of the core reset: %0d %0d %0d %0d",
                   reset_offers[0], reset_offers[1], reset_offers[2], reset_offers[3]));
    model_reset_core();
    ctx_base = 0;
    rebuild_from_memory();
    waiting_tag = read(0, waiting_handle, ALLOW_OK);
    ignore_responses(0);

    // accesses during the core reset
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail("ID read during the core reset");
    reg_read(REG_STATUS, value, AHB_ERROR);
    reg_write(REG_CONTROL, 32'h1, AHB_ERROR);
    reg_read(REG_BASE_LO, value, AHB_ERROR);
    repeat (4) @(posedge clk);

    // first cycle after the core reset
    release_before_fabric_edge(1);
    reg_access(0, REG_STATUS, '0, value, response);
    tries = 0;
    while (response == AHB_ERROR && tries < 20) begin
      reg_access(0, REG_STATUS, '0, value, response);
      tries++;
    end
    if (response != AHB_OKAY || value != 32'h4) begin
      fail($sformatf("first STATUS after the core reset reads %08h with response %0d", value, response));
    end
  endtask

  // A core reset shorter than a clock cycle, which no rising edge of clk sees low, still resets the core for two edges
  // after it ends. The stages offer throughout, and the ready outputs must stay low until software enables the cache
  // again, since the ports' own synchronisers and the core's are cleared alike. The cache is drained first, as the
  // memory model is reset only by rst_n at an edge.
  task automatic short_core_reset();
    bit [31:0] value;
    int response;
    int tries;
    int offered [$];
    int first;

    set_all_agents(AGENT_OFF);
    wait_quiet();
    @(posedge clk);
    #300ps;
    rst_n = 1'b0;
    ready_allowed = 0;
    for (int s = 0; s < STAGES; s++) offered.push_back(read(s, make_handle(6, 48 + s, s), ALLOW_OK));
    #500ps;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    flush_drivers();
    @(posedge clk);
    foreach (offered[i]) begin
      if (sent_cycle.exists(offered[i])) fail($sformatf("request %0d offered in a short core reset was taken", offered[i]));
    end
    model_reset_core();
    ctx_base = 0;
    rebuild_from_memory();

    tries = 0;
    do begin
      reg_access(0, REG_STATUS, '0, value, response);
      tries++;
    end while (response == AHB_ERROR && tries < 20);
    if (response != AHB_OKAY || value != 32'h4) begin
      fail($sformatf("STATUS after a short core reset reads %08h with response %0d", value, response));
    end
    reg_expect(REG_CONTROL, 32'h0);
    set_base(BASE_MAIN);
    enable_cache();
    first = read(2, make_handle(6, 52, 2), ALLOW_OK);
    expect_outcome(first, ST_OK, "first READ after a short core reset");
    note($sformatf("core reset of 500 ps between two edges, STATUS read OKAY after %0d tries", tries));
  endtask

  task automatic run_core_reset();
    int waiting;
    int h;
    int tags [$];
    watchdog_cycles = 20000;
    start_up();
    reg_write(REG_HITS, 0);
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 40;
    u_axi.write_latency_min = 20;
    u_axi.write_latency_max = 120;
    for (int s = 0; s < STAGES; s++) begin
      configure_agent(s, s * 16, 16, make_handle(8, 0, 0), 8, 1, 6, 85, 20, 80, 0, 0, 4);
    end
    set_all_agents(AGENT_WORKLOAD);
    wait_cycles(300);
    tags = '{lock(0, make_handle(3, 33, 1), THEN_WRITE_EVICT), lock(1, make_handle(3, 33, 2), THEN_WRITE_EVICT)};
    wait_cycles(200);

    core_reset_pulse(make_handle(2, 2, 2), waiting);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_BASE_LO, 32'h0);
    reg_expect(REG_BASE_HI, 32'h0);
    reg_expect(REG_HITS, 32'h0);
    reg_expect(REG_WB_ERROR0, 32'h0);
    wait_cycles(150);
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    if (sent_cycle.exists(waiting)) begin
      fail("a stage request was taken after the core reset before software enabled the cache");
    end

    set_base(BASE_OTHER);
    enable_cache();
    expect_outcome(waiting, ST_OK, "READ waiting since the core reset");
    h = make_handle(2, 2, 2);
    if (u_axi.last_read_address != longint'(BASE_OTHER) + longint'(h) * 64) begin
      fail($sformatf("miss address %010h after the core reset", u_axi.last_read_address));
    end
    set_all_agents(AGENT_WORKLOAD);
    wait_cycles(600);
    short_core_reset();
    finish_run();
  endtask

  // A fabric reset falls a number of fabric cycles after a register write is sampled, at a phase against fclk, and
  // an access follows in the first cycle after the reset. The write takes effect whole or not at all.
  task automatic cut_register_write(int address, bit [31:0] value, int offset, int phase, int first_access);
    int ticket;
    int first;
    ticket = post_register_access(1, address, value);
    while (!u_ahb.in_transfer) @(posedge fclk);
    repeat (offset) @(posedge fclk);
    #((100 + phase * 600) * 1ps);
    frst_n = 1'b0;
    repeat (3) @(posedge fclk);
    while (!register_access_done(ticket)) @(posedge fclk);

    // first cycle after the reset: a read of CONTROL or a write of zero to it, both ignored
    first = post_register_access(first_access == 0, REG_CONTROL, 32'h0);
    release_before_fabric_edge(0);
    while (!register_access_done(first)) @(posedge fclk);
    if (register_response[first] != AHB_OKAY || register_data[first] != 0) begin
      fail($sformatf("access in the first cycle after the fabric reset gave %08h with response %0d, not ignored",
                     register_data[first], register_response[first]));
    end
  endtask

  task automatic register_writes_cut(int offsets);
    bit [31:0] value;
    bit [31:0] current_low;
    bit [31:0] current_high;
    bit [31:0] other_low;
    bit [31:0] other_high;
    longint answers_before;
    int performed;
    int cuts;

    // CONTROL, with stage traffic running on
    answers_before = reads_ok;
    performed = 0;
    cuts = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = 0; offset <= offsets; offset++) begin
        cut_register_write(REG_CONTROL, (offset + phase) % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_0001, offset, phase,
                           (offset + phase) % 2);
        reg_expect(REG_CONTROL, 32'h1);
        cuts++;
      end
    end
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    if (reads_ok == answers_before) fail("stage traffic stopped while CONTROL writes were cut by fabric resets");
    note($sformatf("%0d CONTROL writes cut by fabric resets, %0d stage answers meanwhile", cuts,
                   reads_ok - answers_before));

    // CTX_BASE, which takes writes only while the cache is disabled and empty
    set_all_agents(AGENT_OFF);
    wait_quiet();
    evict_all();
    wait_quiet();
    disable_cache();
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    current_low = ctx_base[31:0];
    current_high = 32'(ctx_base[39:32]);
    other_low = 32'h5A5A_5A40;
    other_high = 32'h0000_00A5;
    cuts = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = 0; offset <= offsets; offset++) begin
        int address;
        bit [31:0] old_value;
        bit [31:0] new_value;
        address = (offset + phase) % 2 == 0 ? REG_BASE_LO : REG_BASE_HI;
        old_value = address == REG_BASE_LO ? current_low : current_high;
        new_value = address == REG_BASE_LO ? (current_low == other_low ? 32'(ctx_base[31:0]) : other_low)
                                           : (current_high == other_high ? 32'(ctx_base[39:32]) : other_high);
        cut_register_write(address, new_value, offset, phase, (offset + phase + 1) % 2);
        reg_read(address, value);
        if (value == new_value) begin
          performed++;
        end else if (value != old_value) begin
          fail($sformatf("CTX_BASE word %03h reads %08h after a cut write of %08h over %08h", address, value,
                         new_value, old_value));
        end
        if (address == REG_BASE_LO) current_low = value;
        else current_high = value;
        cuts++;
      end
    end
    note($sformatf("%0d CTX_BASE writes cut by fabric resets, %0d of them performed", cuts, performed));
    if (performed == 0 || performed == cuts) fail("bench sequence: the cut writes were all performed or all dropped");

    // the base as before, and traffic again
    reg_write(REG_BASE_LO, ctx_base[31:0]);
    reg_write(REG_BASE_HI, 32'(ctx_base[39:32]));
    reg_expect(REG_BASE_LO, ctx_base[31:0]);
    reg_expect(REG_BASE_HI, 32'(ctx_base[39:32]));
    enable_cache();
    set_all_agents(AGENT_WORKLOAD);
    wait_cycles(200);
  endtask

  // RUN: FABRIC RESET
  task automatic run_fabric_reset();
    int ticket;
    bit aborted_done;
    bit [31:0] value;
    bit [31:0] hits_before;
    int response;
    int h;
    int tags [$];
    watchdog_cycles = 40000;
    start_up();
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 40;
    for (int s = 0; s < STAGES; s++) begin
      configure_agent(s, 512 + s * 16, 16, make_handle(9, 0, 0), 8, 1, 6, 85, 20, 80, 0, 0, 4);
    end
    set_all_agents(AGENT_WORKLOAD);
    wait_cycles(300);
    reg_read(REG_HITS, hits_before);

    // fabric reset in the middle of a register read
    ticket = post_register_access(0, REG_STATUS, '0);
    while (!u_ahb.in_transfer) @(posedge fclk);
    repeat (3) @(posedge fclk);
    #0.3ns;
    frst_n = 1'b0;
    repeat (10) @(posedge fclk);
    if (!register_access_done(ticket) || register_response[ticket] != AHB_ABORTED) begin
      fail("the register read cut by the fabric reset did not end");
    end

    // first cycle after the fabric reset, whose write is ignored
    ticket = post_register_access(1, REG_CONTROL, 32'h0);
    release_before_fabric_edge(0);
    while (!register_access_done(ticket)) @(posedge fclk);
    if (register_response[ticket] != AHB_OKAY) begin
      fail($sformatf("write in the first cycle after the fabric reset answered %0d", register_response[ticket]));
    end
    reg_expect(REG_BASE_LO, ctx_base[31:0]);
    reg_expect(REG_BASE_HI, 32'(ctx_base[39:32]));
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_STATUS, 32'h3, 32'h1B);
    reg_read(REG_HITS, value);
    if (value < hits_before) fail($sformatf("HITS fell from %0d to %0d over the fabric reset", hits_before, value));

    // next miss address
    h = make_handle(30, 40, 5);
    tags = '{read(2, h)};
    wait_chains(tags);
    if (axi_reads_of(h) != 1) fail("the miss after the fabric reset did not read CTX_BASE + handle * 64");
    wait_cycles(300);

    // register writes cut by fabric resets
    register_writes_cut(12);
    finish_run();
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int pinned [$];
    int others [$];
    int hits [$];
    int tags [$];
    int busy_handle;
    int error_handle;
    int waiter;
    longint blocked_before;
    watchdog_cycles = 30000;
    start_up();
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 20;

    // one bank answers hits, BUSY and ERROR while its stage's bus is full
    pinned = '{make_handle(1, 3, 0), make_handle(2, 3, 0), make_handle(3, 3, 0), make_handle(4, 3, 0)};
    hold_all(3, pinned);
    busy_handle = make_handle(5, 3, 0);
    error_handle = pinned[0];
    for (int i = 0; i < 4; i++) hits.push_back(make_handle(1, 10 + i, 0));
    for (int b = 1; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) others.push_back(make_handle(2, 20 + i, b));
    end
    warm(hits);
    warm(others);
    wait_quiet();
    blocked_before = ready_block_cycles;
    for (int i = 0; i < 240; i++) begin
      int choice;
      choice = i % 8;
      if (choice == 3) tags.push_back(read(0, hits[(i / 8) % 4], ALLOW_OK));
      else if (choice == 5) tags.push_back(read(0, busy_handle, ALLOW_BUSY, 0));
      else if (choice == 7) tags.push_back(unlock(0, error_handle, ALLOW_ERROR));
      else if (i % 20 == 2) tags.push_back(read(0, make_handle(20 + i, 40 + i % 8, 0)));
      else tags.push_back(read(0, others[i % others.size()], ALLOW_OK));
      if (i % 3 == 0) tags.push_back(read(1 + i % 2, hits[i % 4], ALLOW_OK));
      if (i % 16 == 4) tags.push_back(lock(3, make_handle(6, 30 + i / 16, 0), THEN_WRITE));
      if (i % 24 == 9) tags.push_back(read(1, make_handle(30 + i, 50, 1 + i % 7)));
      if (i == 40) waiter = lock(2, pinned[1], THEN_NONE, 0, ALLOW_OK);
      if (i == 120) tags.push_back(unlock(3, pinned[1]));
    end
    wait_chains(tags);
    wait_tag(waiter);
    note($sformatf("rx port held for %0d cycles by a full response bus", ready_block_cycles - blocked_before));
    if (ready_block_cycles - blocked_before < 100) fail("the response bus of rx was never full");
    release_all(2, '{pinned[1]});
    release_all(3, '{pinned[0], pinned[2], pinned[3]});

    // fills and replays to one bank while the other stages stream
    for (int s = 1; s < STAGES; s++) begin
      configure_agent(s, 1024 + s * 24, 24, 0, 0, 1, 8, 80, 0, 80, 0, 0, 0);
    end
    for (int s = 1; s < STAGES; s++) set_agent(s, AGENT_WORKLOAD);
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 30;
    u_axi.reorder = 1;
    wait_cycles(300);
    tags.delete();
    for (int i = 0; i < 48; i++) begin
      int miss;
      miss = make_handle(100 + i, i % 64, 3);
      if (i % 3 == 0) tags.push_back(lock(0, miss, THEN_WRITE));
      else tags.push_back(read(0, miss));
    end
    wait_chains(tags);
    wait_cycles(100);
    finish_run();
  endtask

  // RUN: RANDOM
  task automatic run_random();
    int pool [$];
    watchdog_cycles = 30000;
    start_up();
    u_axi.ar_ready_percent = 70;
    u_axi.aw_ready_percent = 80;
    u_axi.w_ready_percent = 80;
    u_axi.r_gap_percent = 20;
    u_axi.read_latency_min = 3;
    u_axi.read_latency_max = 40;
    u_axi.write_latency_min = 3;
    u_axi.write_latency_max = 60;
    u_axi.reorder = 1;
    u_axi.interleave = seed % 2 == 0;
    for (int t = 0; t < 6; t++) pool.push_back(make_handle(t, 5, 1));
    for (int t = 0; t < 5; t++) pool.push_back(make_handle(t, 9, 6));
    pool.push_back(make_handle(0, 0, 2));
    pool.push_back(make_handle(0, 1, 2));
    pool.push_back(make_handle(7, 63, 0));
    for (int s = 0; s < STAGES; s++) begin
      configure_agent(s, 0, 0, 0, 0, 1, 4, 0, 100, 70, 25, 8, 20);
      set_gaps(s, 10);
      case (s)
        0: u_rx.shared_handles = pool;
        1: u_ack.shared_handles = pool;
        2: u_tx.shared_handles = pool;
        default: u_cmd.shared_handles = pool;
      endcase
    end
    set_all_agents(AGENT_RANDOM);
    wait_cycles(4000);
    finish_run();
  endtask

  // MUTANTS NO RUN CATCHES
  // Three mutants of the top survive every run, and none changes an outcome that the Interface specification fixes.
  // - The READY compare of a bank's first miss entry with bit 0 stuck at 0 reads ISSUE (3) as READY (2). An entry in
  //   ISSUE also marks its bank's fill path busy, which keeps the bank out of the pick, so nothing changes. The miss
  //   queue asserts that no bank with an entry in ISSUE is a pick candidate.
  // - Bit 0 of the writeback grant pointer's index stuck at 1 changes a grant only with the pointer on an even bank
  //   that holds a credit, or whose odd neighbour does. The pointer gets there only after six or seven grants while
  //   that credit is held, and each waits for the other entry's write response, which came at least 20 cycles after
  //   its grant in every run. An unused credit comes back 68 cycles after its grant, before five such waits end. The
  //   writeback buffer asserts that the case never occurs.
  // - Bit 1 of the writeback start-up counter inverted still gives the first grant 16 cycles after reset, but the
  //   counter's hold path then lets a grant through one cycle in three, so a freed entry may wait up to two cycles
  //   more for its next bank. No rule at the ports fixes that cycle.

  // RUN: ONE DIRECTED CASE
  // Each case also runs inside one of the runs above. Alone it starts from a fresh cache.
  task automatic run_directed();
    watchdog_cycles = 40000;
    start_up();
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 16;
    case (test_name)
      "interleaved_fills": interleaved_fills(12);
      "writebacks_held": writebacks_held(1200);
      "evict_without_credit": evict_without_credit();
      "answers_on_one_handle": answers_on_one_handle();
      "released_together": released_together();
      "many_waiters_granted": many_waiters_granted();
      "waiter_before_head": waiter_before_head();
      "victim_choice": victim_choice();
      "merges_at_fill": merges_at_fill(-6, 8);
      "hits_in_two_banks": hits_in_two_banks(10000, TRAFFIC_SEED);
      "disable_in_write": disable_in_write();
      default: begin
        for (int s = 0; s < STAGES; s++) begin
          configure_agent(s, 512 + s * 16, 16, make_handle(9, 0, 0), 8, 1, 6, 85, 20, 80, 0, 0, 4);
        end
        set_all_agents(AGENT_WORKLOAD);
        wait_cycles(300);
        register_writes_cut(12);
      end
    endcase
    finish_run();
  endtask

  // RUN SELECTION
  string test_name;
  int seed;

  // Both resets fall just after time zero, so that the reset synchronizers see an edge and clear at
  // once, whatever value the simulator gave their flops at the start.
  initial begin
    rst_n = 1'b1;
    frst_n = 1'b1;
    #0.5ps;
    rst_n = 1'b0;
    frst_n = 1'b0;
  end

  initial begin
    watchdog_cycles = 50000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    case (test_name)
      "workload", "latency", "contention", "refusals", "misses", "axi_errors", "registers", "core_reset",
      "fabric_reset", "backpressure", "random", "interleaved_fills", "writebacks_held", "evict_without_credit",
      "answers_on_one_handle", "register_writes_cut", "released_together", "many_waiters_granted",
      "victim_choice", "merges_at_fill", "waiter_before_head", "hits_in_two_banks",
      "disable_in_write": begin
      end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Each run is its own process, which keeps the generated code of every run apart
  initial begin
    #1ps;
    if (test_name == "workload") run_workload();
  end

  initial begin
    #1ps;
    if (test_name == "latency") run_latency();
  end

  initial begin
    #1ps;
    if (test_name == "contention") run_contention();
  end

  initial begin
    #1ps;
    if (test_name == "refusals") run_refusals();
  end

  initial begin
    #1ps;
    if (test_name == "misses") run_misses();
  end

  initial begin
    #1ps;
    if (test_name == "axi_errors") run_axi_errors();
  end

  initial begin
    #1ps;
    if (test_name == "registers") run_registers();
  end

  initial begin
    #1ps;
    if (test_name == "core_reset") run_core_reset();
  end

  initial begin
    #1ps;
    if (test_name == "fabric_reset") run_fabric_reset();
  end

  initial begin
    #1ps;
    if (test_name == "backpressure") run_backpressure();
  end

  initial begin
    #1ps;
    if (test_name == "random") run_random();
  end

  initial begin
    #1ps;
    if (test_name inside {"interleaved_fills", "writebacks_held", "evict_without_credit", "answers_on_one_handle",
                          "register_writes_cut", "released_together", "many_waiters_granted", "victim_choice",
                          "merges_at_fill", "waiter_before_head", "hits_in_two_banks",
                          "disable_in_write"}) begin
      run_directed();
    end
  end

endmodule
