`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS AND RESETS
  localparam real CLK_HALF = 0.5555;
  localparam real FCLK_HALF = 1.25;
  localparam integer ITEMS = 16;
  localparam integer WATCHDOG_NS = 60000;

  reg clk = 1'b0;
  reg fclk = 1'b0;
  reg rst_n = 1'b1;
  reg frst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(FCLK_HALF) fclk = ~fclk;

  // STAGE PORTS
  reg  [3:0]   req_valid = 4'b0;
  reg  [2:0]   req_op [0:3];
  reg  [19:0]  req_handle [0:3];
  reg  [127:0] req_data [0:3];
  reg  [3:0]   req_last = 4'b0;
  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  wire [19:0]  rsp_handle [0:3];
  wire [1:0]   rsp_status [0:3];
  wire [1:0]   rsp_beat [0:3];
  wire [127:0] rsp_data [0:3];

  // AXI4 MEMORY SIDE
  reg          axi_awready = 1'b1;
  reg          axi_wready = 1'b1;
  reg          axi_bvalid = 1'b0;
  reg  [3:0]   axi_bid = 4'd0;
  reg          axi_arready = 1'b1;
  reg          axi_rvalid = 1'b0;
  reg  [3:0]   axi_rid = 4'd0;
  reg  [255:0] axi_rdata = 256'd0;
  reg          axi_rlast = 1'b0;
  wire         axi_awvalid;
  wire [3:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [3:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;

  // AHB-LITE MASTER SIDE
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  // One slave on the bus, so HREADY is its own HREADYOUT, kept legal while that is still unknown
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  wire [43:0]  scan_out;

  ctx_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .rx_req_valid(req_valid[0]),
    .rx_req_ready(req_ready[0]),
    .rx_req_op(req_op[0]),
    .rx_req_handle(req_handle[0]),
    .rx_req_data(req_data[0]),
    .rx_req_last(req_last[0]),
    .rx_rsp_valid(rsp_valid[0]),
    .rx_rsp_handle(rsp_handle[0]),
    .rx_rsp_status(rsp_status[0]),
    .rx_rsp_beat(rsp_beat[0]),
    .rx_rsp_data(rsp_data[0]),
    .ack_req_valid(req_valid[1]),
    .ack_req_ready(req_ready[1]),
    .ack_req_op(req_op[1]),
    .ack_req_handle(req_handle[1]),
    .ack_req_data(req_data[1]),
    .ack_req_last(req_last[1]),
    .ack_rsp_valid(rsp_valid[1]),
    .ack_rsp_handle(rsp_handle[1]),
    .ack_rsp_status(rsp_status[1]),
    .ack_rsp_beat(rsp_beat[1]),
    .ack_rsp_data(rsp_data[1]),
    .tx_req_valid(req_valid[2]),
    .tx_req_ready(req_ready[2]),
    .tx_req_op(req_op[2]),
    .tx_req_handle(req_handle[2]),
    .tx_req_data(req_data[2]),
    .tx_req_last(req_last[2]),
    .tx_rsp_valid(rsp_valid[2]),
    .tx_rsp_handle(rsp_handle[2]),
    .tx_rsp_status(rsp_status[2]),
    .tx_rsp_beat(rsp_beat[2]),
    .tx_rsp_data(rsp_data[2]),
    .cmd_req_valid(req_valid[3]),
    .cmd_req_ready(req_ready[3]),
    .cmd_req_op(req_op[3]),
    .cmd_req_handle(req_handle[3]),
    .cmd_req_data(req_data[3]),
    .cmd_req_last(req_last[3]),
    .cmd_rsp_valid(rsp_valid[3]),
    .cmd_rsp_handle(rsp_handle[3]),
    .cmd_rsp_status(rsp_status[3]),
    .cmd_rsp_beat(rsp_beat[3]),
    .cmd_rsp_data(rsp_data[3]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(2'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(2'd0),
    .axi_rlast(axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(44'd0),
    .scan_out(scan_out)
  );

  // CHECK WINDOWS
  // The Resets section of the interface specification defines every valid and ready output from the first
  // rising edge of a domain's clock after its reset falls, so each domain is checked from there on, through
  // every later reset. Samples are taken at falling edges, where the next rising edge will find them.
  reg core_armed = 1'b0;
  reg fabric_armed = 1'b0;
  reg core_checked = 1'b0;
  reg fabric_checked = 1'b0;
  integer core_samples = 0;
  integer fabric_samples = 0;
  integer unknowns = 0;
  reg [8*24-1:0] phase = "power-up";

  always @(negedge rst_n) core_armed = 1'b1;
  always @(negedge frst_n) fabric_armed = 1'b1;
  always @(posedge clk) if (core_armed) core_checked <= 1'b1;
  always @(posedge fclk) if (fabric_armed) fabric_checked <= 1'b1;

  real last_unknown_ns = 0.0;
  reg [8*24-1:0] last_unknown_phase = "";

  task report_unknown(input string name);
    begin
      unknowns = unknowns + 1;
      last_unknown_ns = $realtime;
      last_unknown_phase = phase;
      if (unknowns <= 20) begin
        $display("unknown %0s at %0.3f ns (%0s, rst_n %b, frst_n %b)", name, $realtime, phase, rst_n, frst_n);
      end
    end
  endtask

  // CORE DOMAIN OUTPUTS
  function [8*3-1:0] stage_name(input integer index);
    case (index)
      0: stage_name = "rx";
      1: stage_name = "ack";
      2: stage_name = "tx";
      default: stage_name = "cmd";
    endcase
  endfunction

  integer stage;
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples = core_samples + 1;
      for (stage = 0; stage < 4; stage = stage + 1) begin
        if (^req_ready[stage] === 1'bx) report_unknown($sformatf("%0s_req_ready", stage_name(stage)));
        if (^rsp_valid[stage] === 1'bx) report_unknown($sformatf("%0s_rsp_valid", stage_name(stage)));
        if (rsp_valid[stage] === 1'b1) begin
          if (^rsp_handle[stage] === 1'bx) report_unknown($sformatf("%0s_rsp_handle", stage_name(stage)));
          if (^rsp_status[stage] === 1'bx) report_unknown($sformatf("%0s_rsp_status", stage_name(stage)));
          if (^rsp_beat[stage] === 1'bx) report_unknown($sformatf("%0s_rsp_beat", stage_name(stage)));
          if (^rsp_data[stage] === 1'bx) report_unknown($sformatf("%0s_rsp_data", stage_name(stage)));
        end
      end
      if (^axi_awvalid === 1'bx) report_unknown("axi_awvalid");
      if (^axi_wvalid === 1'bx) report_unknown("axi_wvalid");
      if (^axi_wlast === 1'bx) report_unknown("axi_wlast");
      if (^axi_bready === 1'bx) report_unknown("axi_bready");
      if (^axi_arvalid === 1'bx) report_unknown("axi_arvalid");
      if (^axi_rready === 1'bx) report_unknown("axi_rready");
      if (axi_awvalid === 1'b1 && ^{axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} === 1'bx) begin
        report_unknown("axi_aw*");
      end
      if (axi_wvalid === 1'b1 && ^axi_wdata === 1'bx) report_unknown("axi_wdata");
      if (axi_wvalid === 1'b1 && ^axi_wstrb === 1'bx) report_unknown("axi_wstrb");
      if (axi_arvalid === 1'b1 && ^{axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} === 1'bx) begin
        report_unknown("axi_ar*");
      end
    end
  end

  // FABRIC DOMAIN OUTPUTS
  reg read_data_phase = 1'b0;
  always @(negedge fclk) begin
    if (fabric_checked) begin
      fabric_samples = fabric_samples + 1;
      if (^ahb_hreadyout === 1'bx) report_unknown("ahb_hreadyout");
      if (^ahb_hresp === 1'bx) report_unknown("ahb_hresp");
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ^ahb_hrdata === 1'bx) begin
        report_unknown("ahb_hrdata");
      end
    end
  end

  // STAGE DRIVERS
  // Each stage plays its list of requests, waiting the item's gap first. A core reset drops what is left.
  reg  [2:0]   item_op [0:3][0:ITEMS-1];
  reg  [19:0]  item_handle [0:3][0:ITEMS-1];
  reg  [1:0]   item_beat [0:3][0:ITEMS-1];
  integer      item_gap [0:3][0:ITEMS-1];
  integer      item_count [0:3];
  integer      item_next [0:3];
  integer      gap_left [0:3];
  integer      responses = 0;
  integer      transfers = 0;
  integer      driver;

  initial begin
    for (driver = 0; driver < 4; driver = driver + 1) begin
      item_count[driver] = 0;
      item_next[driver] = 0;
      gap_left[driver] = 0;
      req_op[driver] = 3'd0;
      req_handle[driver] = 20'd0;
      req_data[driver] = 128'd0;
    end
  end

  always @(posedge clk) begin : drive
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      if (rsp_valid[s] === 1'b1) responses = responses + 1;
      if (req_valid[s] && req_ready[s] === 1'b1) begin
        transfers = transfers + 1;
        item_next[s] = item_next[s] + 1;
        req_valid[s] <= 1'b0;
        if (item_next[s] < item_count[s]) gap_left[s] = item_gap[s][item_next[s]];
      end else if (!req_valid[s] && item_next[s] < item_count[s] && rst_n) begin
        if (gap_left[s] > 0) begin
          gap_left[s] = gap_left[s] - 1;
        end else begin
          req_valid[s] <= 1'b1;
          req_op[s] <= item_op[s][item_next[s]];
          req_handle[s] <= item_handle[s][item_next[s]];
          req_last[s] <= item_beat[s][item_next[s]] == 2'd3;
          req_data[s] <= {4{item_handle[s][item_next[s]], 10'd0, item_beat[s][item_next[s]]}};
        end
      end
    end
  end

  task add(input integer s, input [2:0] op, input [19:0] handle, input [1:0] beat, input integer gap);
    begin
      item_op[s][item_count[s]] = op;
      item_handle[s][item_count[s]] = handle;
      item_beat[s][item_count[s]] = beat;
      item_gap[s][item_count[s]] = gap;
      if (item_count[s] == item_next[s]) gap_left[s] = gap;
      item_count[s] = item_count[s] + 1;
    end
  endtask

  // READ, READ_LOCK, WRITE_UNLOCK, READ_LOCK and a dirty EVICT_UNLOCK on each stage, over several banks
  task load_traffic(input [7:0] tag);
    integer s;
    integer beat;
    reg [19:0] locked;
    begin
      for (s = 0; s < 4; s = s + 1) begin
        item_count[s] = 0;
        item_next[s] = 0;
        locked = {3'd0, tag, 6'd9 + s[5:0], s[2:0] + 3'd4};
        add(s, 3'd1, {3'd0, tag, 6'd1 + s[5:0], s[2:0]}, 2'd0, 2 * s);
        add(s, 3'd0, locked, 2'd0, 4);
        for (beat = 0; beat < 4; beat = beat + 1) add(s, 3'd2, locked, beat[1:0], beat == 0 ? 80 : 0);
        add(s, 3'd1, {3'd0, tag, 6'd1 + s[5:0], s[2:0]}, 2'd0, 10);
        add(s, 3'd0, locked, 2'd0, 20);
        add(s, 3'd4, locked, 2'd0, 80);
      end
    end
  endtask

  task drop_traffic;
    integer s;
    begin
      for (s = 0; s < 4; s = s + 1) begin
        item_next[s] = item_count[s];
        req_valid[s] = 1'b0;
      end
    end
  endtask

  function traffic_done();
    traffic_done = item_next[0] == item_count[0] && item_next[1] == item_count[1] &&
                   item_next[2] == item_count[2] && item_next[3] == item_count[3];
  endfunction

  // AXI4 MEMORY
  // The memory is reset with the core, answers reads in order and writes once AW and both W beats are in.
  reg  [3:0]  read_id [0:31];
  reg  [39:0] read_address [0:31];
  integer     read_head = 0;
  integer     read_tail = 0;
  reg  [3:0]  write_id [0:31];
  integer     aw_count = 0;
  integer     w_bursts = 0;
  integer     b_count = 0;
  integer     ar_count = 0;
  integer     aw_total = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head = 0;
      read_tail = 0;
      aw_count = 0;
      w_bursts = 0;
      b_count = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (axi_arvalid === 1'b1) begin
        read_id[read_tail % 32] = axi_arid;
        read_address[read_tail % 32] = axi_araddr;
        read_tail = read_tail + 1;
        ar_count = ar_count + 1;
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
          read_head = read_head + 1;
        end else begin
          axi_rlast <= 1'b1;
          axi_rdata <= {8{read_address[read_head % 32][31:0] ^ 32'h1}};
        end
      end else if (!axi_rvalid && read_head != read_tail) begin
        axi_rvalid <= 1'b1;
        axi_rlast <= 1'b0;
        axi_rid <= read_id[read_head % 32];
        axi_rdata <= {8{read_address[read_head % 32][31:0]}};
      end

      if (axi_awvalid === 1'b1) begin
        write_id[aw_count % 32] = axi_awid;
        aw_count = aw_count + 1;
        aw_total = aw_total + 1;
      end
      if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) w_bursts = w_bursts + 1;
      if (axi_bvalid && axi_bready === 1'b1) begin
        axi_bvalid <= 1'b0;
        b_count = b_count + 1;
      end else if (!axi_bvalid && b_count < aw_count && b_count < w_bursts) begin
        axi_bvalid <= 1'b1;
        axi_bid <= write_id[b_count % 32];
      end
    end
  end

  // AHB-LITE ACCESSES
  task ahb_access(input write, input [11:0] address, input [31:0] write_data, output [31:0] read_data,
                  output response);
    begin
      @(posedge fclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      @(posedge fclk);
      while (ahb_hready !== 1'b1) @(posedge fclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = write_data;
      read_data_phase = !write;
      @(posedge fclk);
      while (ahb_hreadyout !== 1'b1) @(posedge fclk);
      read_data = ahb_hrdata;
      response = ahb_hresp;
      read_data_phase = 1'b0;
    end
  endtask

  // Retries on ERROR until the fabric side sees the core out of reset
  task enable_cache;
    reg [31:0] data;
    reg response;
    integer tries;
    begin
      response = 1'b1;
      for (tries = 0; tries < 100 && response !== 1'b0; tries = tries + 1) begin
        ahb_access(1'b1, 12'h004, 32'd1, data, response);
      end
      if (response !== 1'b0) begin
        $display("RESET_X FAIL: CONTROL.ENABLE was not written in %0d tries (%0s)", tries, phase);
        $finish;
      end
      data = 32'd0;
      for (tries = 0; tries < 200 && data[1] !== 1'b1; tries = tries + 1) begin
        ahb_access(1'b0, 12'h008, 32'd0, data, response);
      end
      if (data[1] !== 1'b1) begin
        $display("RESET_X FAIL: STATUS.READY did not rise (%0s)", phase);
        $finish;
      end
    end
  endtask

  task wait_traffic;
    integer cycles;
    begin
      for (cycles = 0; cycles < 3000 && !traffic_done(); cycles = cycles + 1) @(posedge clk);
      repeat (200) @(posedge clk);
    end
  endtask

  // SEQUENCE
  reg [31:0] data;
  reg response;
  initial begin
    #3.3;
    phase = "both resets";
    rst_n = 1'b0;
    frst_n = 1'b0;
    repeat (20) @(posedge fclk);

    if ($test$plusargs("fabric_first")) begin
      phase = "fabric released first";
      #0.7 frst_n = 1'b1;
      repeat (40) @(posedge clk);
      #0.3 rst_n = 1'b1;
    end else begin
      phase = "core released first";
      #0.3 rst_n = 1'b1;
      repeat (30) @(posedge fclk);
      #0.7 frst_n = 1'b1;
    end
    repeat (20) @(posedge clk);

    phase = "first traffic";
    enable_cache;
    load_traffic(8'h11);
    wait_traffic;

    phase = "core reset in traffic";
    load_traffic(8'h22);
    repeat (60) @(posedge clk);
    #0.37 rst_n = 1'b0;
    drop_traffic;
    repeat (12) @(posedge clk);
    #0.21 rst_n = 1'b1;
    phase = "after core reset";
    enable_cache;
    load_traffic(8'h33);
    wait_traffic;

    phase = "fabric reset in access";
    fork
      ahb_access(1'b0, 12'h008, 32'd0, data, response);
      begin
        repeat (2) @(posedge fclk);
        #0.4 frst_n = 1'b0;
        repeat (6) @(posedge fclk);
        #0.4 frst_n = 1'b1;
      end
    join
    phase = "after fabric reset";
    enable_cache;
    load_traffic(8'h44);
    wait_traffic;

    if (ar_count == 0 || aw_total == 0 || responses == 0) begin
      $display("RESET_X FAIL: too little traffic (%0d AR, %0d AW, %0d response beats)", ar_count, aw_total,
               responses);
    end else if (unknowns != 0) begin
      $display("RESET_X FAIL: %0d unknown output samples, the last at %0.3f ns (%0s)", unknowns, last_unknown_ns,
               last_unknown_phase);
    end else begin
      $display("RESET_X PASS: %0d clk and %0d fclk samples, %0d transfers, %0d response beats, %0d AR, %0d AW",
               core_samples, fabric_samples, transfers, responses, ar_count, aw_total);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("RESET_X FAIL: watchdog at %0d ns (%0s)", WATCHDOG_NS, phase);
    $finish;
  end

endmodule
