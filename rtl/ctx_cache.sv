// Connection context cache: eight banks, request and response crossbars, miss queue, AXI4 master and AHB-Lite registers.
module ctx_cache
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  // STAGE PORT RX
  input  logic         rx_req_valid,
  output logic         rx_req_ready,
  input  logic [2:0]   rx_req_op,
  input  logic [19:0]  rx_req_handle,
  input  logic [127:0] rx_req_data,
  input  logic         rx_req_last,
  output logic         rx_rsp_valid,
  output logic [19:0]  rx_rsp_handle,
  output logic [2:0]   rx_rsp_op,
  output logic [1:0]   rx_rsp_status,
  output logic [1:0]   rx_rsp_beat,
  output logic [127:0] rx_rsp_data,

  // STAGE PORT ACK
  input  logic         ack_req_valid,
  output logic         ack_req_ready,
  input  logic [2:0]   ack_req_op,
  input  logic [19:0]  ack_req_handle,
  input  logic [127:0] ack_req_data,
  input  logic         ack_req_last,
  output logic         ack_rsp_valid,
  output logic [19:0]  ack_rsp_handle,
  output logic [2:0]   ack_rsp_op,
  output logic [1:0]   ack_rsp_status,
  output logic [1:0]   ack_rsp_beat,
  output logic [127:0] ack_rsp_data,

  // STAGE PORT TX
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  logic [2:0]   tx_req_op,
  input  logic [19:0]  tx_req_handle,
  input  logic [127:0] tx_req_data,
  input  logic         tx_req_last,
  output logic         tx_rsp_valid,
  output logic [19:0]  tx_rsp_handle,
  output logic [2:0]   tx_rsp_op,
  output logic [1:0]   tx_rsp_status,
  output logic [1:0]   tx_rsp_beat,
  output logic [127:0] tx_rsp_data,

  // STAGE PORT CMD
  input  logic         cmd_req_valid,
  output logic         cmd_req_ready,
  input  logic [2:0]   cmd_req_op,
  input  logic [19:0]  cmd_req_handle,
  input  logic [127:0] cmd_req_data,
  input  logic         cmd_req_last,
  output logic         cmd_rsp_valid,
  output logic [19:0]  cmd_rsp_handle,
  output logic [2:0]   cmd_rsp_op,
  output logic [1:0]   cmd_rsp_status,
  output logic [1:0]   cmd_rsp_beat,
  output logic [127:0] cmd_rsp_data,
  // AXI4 MASTER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (fclk),
    .async_rst_n (frst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (fabric_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic              enable;
  logic              banks_ready;
  logic              port_enable;
  logic [39:6]       ctx_base;
  logic [1:0]        wb_error_clear;
  logic [1:0]        wb_record_valid;
  logic [1:0][19:0]  wb_record_handle;
  logic [1:0]        wb_error_valid;
  logic [1:0][19:0]  wb_error_handle;
  logic              any_valid;
  logic [3:0]        event_busy;
  logic              event_miss;
  logic              event_merge;
  logic              event_read_error;
  logic              event_write_error;

  // REQUEST BUSES
  logic [3:0]        bus_valid;
  logic [3:0][2:0]   bus_op;
  logic [3:0][19:3]  bus_handle;
  logic [3:0][7:0]   bus_bank;
  logic [3:0][127:0] bus_data;
  logic [3:0]        bus_last;
  logic [3:0]        refused;
  logic [3:0][7:0]   port_avoid;
  logic [7:0][3:0]   column_avoid;

  // FILL BUS
  logic              fill_valid;
  logic [2:0]        fill_bank;
  logic              fill_replay;
  logic              fill_entry;
  logic [127:0]      fill_data;
  logic              fill_error;
  logic              fill_lock;
  logic [1:0]        fill_stage;
  logic [19:3]       fill_handle;
  logic [3:0][127:0] fill_data_q;

  // COLUMNS
  logic [7:0]        column_ready;
  logic [7:0][3:0]   column_here;
  logic [7:0][3:0]   column_refused;
  logic [7:0]        column_replay_taken;
  logic [7:0]        head_valid;
  logic [7:0][2:0]   head_dest;
  logic [7:0][19:3]  head_handle;
  logic [7:0][2:0]   head_op;
  logic [7:0][1:0]   head_status;
  logic [7:0][1:0]   head_beat;
  logic [7:0][127:0] head_data;
  logic [7:0]        head_taken;
  logic [7:0]        miss_valid;
  logic [7:0][1:0]   miss_kind;
  logic [7:0]        miss_entry;
  logic [7:0][19:3]  miss_handle;
  logic [7:0][1:0]   miss_stage;
  logic [7:0]        miss_lock;
  logic [7:0]        wb_valid;
  logic [7:0][19:3]  wb_handle;
  logic [7:0]        wb_return;
  logic [7:0][1:0]   miss_done;
  logic [7:0]        wb_grant;
  logic [7:0]        fill_done;
  logic [7:0]        column_any_valid;
  logic [7:0]        event_hit;

  // BANK PORTS
  logic [7:0]        bank_rst_n;
  logic [7:0]        bank_req_valid;
  logic [7:0][2:0]   bank_req_op;
  logic [7:0][1:0]   bank_req_stage;
  logic [7:0][19:3]  bank_req_handle;
  logic [7:0][127:0] bank_req_data;
  logic [7:0]        bank_req_last;
  logic [7:0]        bank_req_replay;
  logic [7:0]        bank_req_error;
  logic [7:0]        bank_req_credit;
  logic [7:0]        bank_rsp_valid;
  logic [7:0][2:0]   bank_rsp_dest;
  logic [7:0][19:3]  bank_rsp_handle;
  logic [7:0][2:0]   bank_rsp_op;
  logic [7:0][1:0]   bank_rsp_status;
  logic [7:0][1:0]   bank_rsp_beat;
  logic [7:0][127:0] bank_rsp_data;
  logic [7:0]        bank_rsp_credit;
  logic [7:0]        bank_rsp_hit;
  logic [7:0]        bank_miss_valid;
  logic [7:0][1:0]   bank_miss_kind;
  logic [7:0]        bank_miss_entry;
  logic [7:0][19:3]  bank_miss_handle;
  logic [7:0][1:0]   bank_miss_stage;
  logic [7:0]        bank_miss_lock;
  logic [7:0]        bank_miss_wb_valid;
  logic [7:0][19:3]  bank_miss_wb_handle;
  logic [7:0][1:0]   bank_miss_done;
  logic [7:0]        bank_miss_wb_grant;
  logic [7:0]        bank_miss_wb_return;
  logic [7:0]        bank_miss_fill_valid;
  logic [7:0]        bank_miss_fill_entry;
  logic [7:0]        bank_miss_fill_error;
  logic [7:0]        bank_miss_fill_done;
  logic [7:0]        bank_miss_any_valid;

  // RESPONSE MERGE
  logic [7:0][154:0] stage_payload;
  logic [7:0][132:0] writeback_payload;
  logic [3:0][7:0]   stage_taken;
  logic [7:0]        writeback_taken;
  logic [3:0]        rsp_valid;
  logic [3:0][154:0] rsp_payload;
  logic [7:0]        writeback_request;
  logic              writeback_valid;
  logic [132:0]      writeback_data;

  // REGISTER HANDSHAKE
  logic              hs_req;
  logic              hs_write;
  logic [5:0]        hs_word;
  logic [31:0]       hs_wdata;
  logic              hs_ack;
  logic [31:0]       hs_rdata;
  logic              hs_error;
  logic              core_alive;

  // STAGE PORTS
  // No port accepts a transfer until software enables the cache and every bank has swept its tags
  assign banks_ready = &column_ready;
  assign port_enable = enable & banks_ready;

  ctx_port u_port_rx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .enable      (port_enable),
    .req_valid   (rx_req_valid),
    .req_ready   (rx_req_ready),
    .req_op      (rx_req_op),
    .req_handle  (rx_req_handle),
    .req_data    (rx_req_data),
    .req_last    (rx_req_last),
    .bus_valid   (bus_valid[STAGE_RX]),
    .bus_op      (bus_op[STAGE_RX]),
    .bus_handle  (bus_handle[STAGE_RX]),
    .bus_bank    (bus_bank[STAGE_RX]),
    .bus_data    (bus_data[STAGE_RX]),
    .bus_last    (bus_last[STAGE_RX]),
    .refused     (refused[STAGE_RX]),
    .avoid       (port_avoid[STAGE_RX])
  );

  ctx_port u_port_ack (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .enable      (port_enable),
    .req_valid   (ack_req_valid),
    .req_ready   (ack_req_ready),
    .req_op      (ack_req_op),
    .req_handle  (ack_req_handle),
    .req_data    (ack_req_data),
    .req_last    (ack_req_last),
    .bus_valid   (bus_valid[STAGE_ACK]),
    .bus_op      (bus_op[STAGE_ACK]),
    .bus_handle  (bus_handle[STAGE_ACK]),
    .bus_bank    (bus_bank[STAGE_ACK]),
    .bus_data    (bus_data[STAGE_ACK]),
    .bus_last    (bus_last[STAGE_ACK]),
    .refused     (refused[STAGE_ACK]),
    .avoid       (port_avoid[STAGE_ACK])
  );

  ctx_port u_port_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .enable      (port_enable),
    .req_valid   (tx_req_valid),
    .req_ready   (tx_req_ready),
    .req_op      (tx_req_op),
    .req_handle  (tx_req_handle),
    .req_data    (tx_req_data),
    .req_last    (tx_req_last),
    .bus_valid   (bus_valid[STAGE_TX]),
    .bus_op      (bus_op[STAGE_TX]),
    .bus_handle  (bus_handle[STAGE_TX]),
    .bus_bank    (bus_bank[STAGE_TX]),
    .bus_data    (bus_data[STAGE_TX]),
    .bus_last    (bus_last[STAGE_TX]),
    .refused     (refused[STAGE_TX]),
    .avoid       (port_avoid[STAGE_TX])
  );

  ctx_port u_port_cmd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .enable      (port_enable),
    .req_valid   (cmd_req_valid),
    .req_ready   (cmd_req_ready),
    .req_op      (cmd_req_op),
    .req_handle  (cmd_req_handle),
    .req_data    (cmd_req_data),
    .req_last    (cmd_req_last),
    .bus_valid   (bus_valid[STAGE_CMD]),
    .bus_op      (bus_op[STAGE_CMD]),
    .bus_handle  (bus_handle[STAGE_CMD]),
    .bus_bank    (bus_bank[STAGE_CMD]),
    .bus_data    (bus_data[STAGE_CMD]),
    .bus_last    (bus_last[STAGE_CMD]),
    .refused     (refused[STAGE_CMD]),
    .avoid       (port_avoid[STAGE_CMD])
  );

  // REFUSAL FEEDBACK
  // A transfer goes to one column, so the OR of the columns' refusal bits is the fate of the stage's last transfer
  always_comb begin
    refused = 4'd0;
    for (int k = 0; k < BANKS; k++) begin
      refused = refused | column_refused[k];
    end
  end

  // FILL DATA
  // Banks p and p+4 face each other across the spine and share one fill data register, since the fill bus
  // carries one beat a cycle
  for (genvar p = 0; p < 4; p++) begin : g_fill_data
    logic fill_data_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & ~fill_replay & (fill_bank[1:0] == 2'(p))),
      .test_enable (scan_mode),
      .gated_clk   (fill_data_clk)
    );

    always_ff @(posedge fill_data_clk) begin
      fill_data_q[p] <= fill_data;
    end
  end

  // COLUMNS
  for (genvar k = 0; k < BANKS; k++) begin : g_column
    for (genvar s = 0; s < STAGES; s++) begin : g_here
      assign column_here[k][s] = bus_bank[s][k];
      assign port_avoid[s][k] = column_avoid[k][s];
    end

    ctx_column #(
      .BANK (k)
    ) u_column (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_mode            (scan_mode),
      .ready                (column_ready[k]),
      .bus_valid            (bus_valid),
      .bus_here             (column_here[k]),
      .bus_op               (bus_op),
      .bus_handle           (bus_handle),
      .bus_data             (bus_data),
      .bus_last             (bus_last),
      .refused              (column_refused[k]),
      .avoid                (column_avoid[k]),
      .fill_valid           (fill_valid),
      .fill_bank            (fill_bank),
      .fill_replay          (fill_replay),
      .fill_entry           (fill_entry),
      .fill_error           (fill_error),
      .fill_lock            (fill_lock),
      .fill_stage           (fill_stage),
      .fill_handle          (fill_handle),
      .replay_taken         (column_replay_taken[k]),
      .head_valid           (head_valid[k]),
      .head_dest            (head_dest[k]),
      .head_handle          (head_handle[k]),
      .head_op              (head_op[k]),
      .head_status          (head_status[k]),
      .head_beat            (head_beat[k]),
      .head_data            (head_data[k]),
      .head_taken           (head_taken[k]),
      .miss_valid           (miss_valid[k]),
      .miss_kind            (miss_kind[k]),
      .miss_entry           (miss_entry[k]),
      .miss_handle          (miss_handle[k]),
      .miss_stage           (miss_stage[k]),
      .miss_lock            (miss_lock[k]),
      .wb_valid             (wb_valid[k]),
      .wb_handle            (wb_handle[k]),
      .wb_return            (wb_return[k]),
      .miss_done            (miss_done[k]),
      .wb_grant             (wb_grant[k]),
      .fill_done            (fill_done[k]),
      .any_valid            (column_any_valid[k]),
      .hit                  (event_hit[k]),
      .bank_rst_n           (bank_rst_n[k]),
      .bank_req_valid       (bank_req_valid[k]),
      .bank_req_op          (bank_req_op[k]),
      .bank_req_stage       (bank_req_stage[k]),
      .bank_req_handle      (bank_req_handle[k]),
      .bank_req_data        (bank_req_data[k]),
      .bank_req_last        (bank_req_last[k]),
      .bank_req_replay      (bank_req_replay[k]),
      .bank_req_error       (bank_req_error[k]),
      .bank_req_credit      (bank_req_credit[k]),
      .bank_rsp_valid       (bank_rsp_valid[k]),
      .bank_rsp_dest        (bank_rsp_dest[k]),
      .bank_rsp_handle      (bank_rsp_handle[k]),
      .bank_rsp_op          (bank_rsp_op[k]),
      .bank_rsp_status      (bank_rsp_status[k]),
      .bank_rsp_beat        (bank_rsp_beat[k]),
      .bank_rsp_data        (bank_rsp_data[k]),
      .bank_rsp_credit      (bank_rsp_credit[k]),
      .bank_rsp_hit         (bank_rsp_hit[k]),
      .bank_miss_valid      (bank_miss_valid[k]),
      .bank_miss_kind       (bank_miss_kind[k]),
      .bank_miss_entry      (bank_miss_entry[k]),
      .bank_miss_handle     (bank_miss_handle[k]),
      .bank_miss_stage      (bank_miss_stage[k]),
      .bank_miss_lock       (bank_miss_lock[k]),
      .bank_miss_wb_valid   (bank_miss_wb_valid[k]),
      .bank_miss_wb_handle  (bank_miss_wb_handle[k]),
      .bank_miss_done       (bank_miss_done[k]),
      .bank_miss_wb_grant   (bank_miss_wb_grant[k]),
      .bank_miss_wb_return  (bank_miss_wb_return[k]),
      .bank_miss_fill_valid (bank_miss_fill_valid[k]),
      .bank_miss_fill_entry (bank_miss_fill_entry[k]),
      .bank_miss_fill_error (bank_miss_fill_error[k]),
      .bank_miss_fill_done  (bank_miss_fill_done[k]),
      .bank_miss_any_valid  (bank_miss_any_valid[k])
    );

    assign stage_payload[k] = {head_handle[k], 3'(k), head_op[k], head_status[k], head_beat[k], head_data[k]};
    assign writeback_payload[k] = {3'(k), head_beat[k], head_data[k]};
    assign head_taken[k] = stage_taken[STAGE_RX][k] | stage_taken[STAGE_ACK][k] | stage_taken[STAGE_TX][k]
                         | stage_taken[STAGE_CMD][k] | writeback_taken[k];
  end

  assign any_valid = |column_any_valid;

  // BANKS
  ctx_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .req_valid        (bank_req_valid[0]),
    .req_op           (bank_req_op[0]),
    .req_stage        (bank_req_stage[0]),
    .req_handle       (bank_req_handle[0]),
    .req_data         (bank_req_data[0]),
    .req_last         (bank_req_last[0]),
    .req_replay       (bank_req_replay[0]),
    .req_error        (bank_req_error[0]),
    .req_credit       (bank_req_credit[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_dest         (bank_rsp_dest[0]),
    .rsp_handle       (bank_rsp_handle[0]),
    .rsp_op           (bank_rsp_op[0]),
    .rsp_status       (bank_rsp_status[0]),
    .rsp_beat         (bank_rsp_beat[0]),
    .rsp_data         (bank_rsp_data[0]),
    .rsp_credit       (bank_rsp_credit[0]),
    .rsp_hit          (bank_rsp_hit[0]),
    .miss_valid       (bank_miss_valid[0]),
    .miss_kind        (bank_miss_kind[0]),
    .miss_entry       (bank_miss_entry[0]),
    .miss_handle      (bank_miss_handle[0]),
    .miss_stage       (bank_miss_stage[0]),
    .miss_lock        (bank_miss_lock[0]),
    .miss_wb_valid    (bank_miss_wb_valid[0]),
    .miss_wb_handle   (bank_miss_wb_handle[0]),
    .miss_done        (bank_miss_done[0]),
    .miss_wb_grant    (bank_miss_wb_grant[0]),
    .miss_wb_return   (bank_miss_wb_return[0]),
    .miss_fill_valid  (bank_miss_fill_valid[0]),
    .miss_fill_entry  (bank_miss_fill_entry[0]),
    .miss_fill_data   (fill_data_q[0]),
    .miss_fill_error  (bank_miss_fill_error[0]),
    .miss_fill_done   (bank_miss_fill_done[0]),
    .miss_any_valid   (bank_miss_any_valid[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  ctx_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .req_valid        (bank_req_valid[1]),
    .req_op           (bank_req_op[1]),
    .req_stage        (bank_req_stage[1]),
    .req_handle       (bank_req_handle[1]),
    .req_data         (bank_req_data[1]),
    .req_last         (bank_req_last[1]),
    .req_replay       (bank_req_replay[1]),
    .req_error        (bank_req_error[1]),
    .req_credit       (bank_req_credit[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_dest         (bank_rsp_dest[1]),
    .rsp_handle       (bank_rsp_handle[1]),
    .rsp_op           (bank_rsp_op[1]),
    .rsp_status       (bank_rsp_status[1]),
    .rsp_beat         (bank_rsp_beat[1]),
    .rsp_data         (bank_rsp_data[1]),
    .rsp_credit       (bank_rsp_credit[1]),
    .rsp_hit          (bank_rsp_hit[1]),
    .miss_valid       (bank_miss_valid[1]),
    .miss_kind        (bank_miss_kind[1]),
    .miss_entry       (bank_miss_entry[1]),
    .miss_handle      (bank_miss_handle[1]),
    .miss_stage       (bank_miss_stage[1]),
    .miss_lock        (bank_miss_lock[1]),
    .miss_wb_valid    (bank_miss_wb_valid[1]),
    .miss_wb_handle   (bank_miss_wb_handle[1]),
    .miss_done        (bank_miss_done[1]),
    .miss_wb_grant    (bank_miss_wb_grant[1]),
    .miss_wb_return   (bank_miss_wb_return[1]),
    .miss_fill_valid  (bank_miss_fill_valid[1]),
    .miss_fill_entry  (bank_miss_fill_entry[1]),
    .miss_fill_data   (fill_data_q[1]),
    .miss_fill_error  (bank_miss_fill_error[1]),
    .miss_fill_done   (bank_miss_fill_done[1]),
    .miss_any_valid   (bank_miss_any_valid[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ctx_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .req_valid        (bank_req_valid[2]),
    .req_op           (bank_req_op[2]),
    .req_stage        (bank_req_stage[2]),
    .req_handle       (bank_req_handle[2]),
    .req_data         (bank_req_data[2]),
    .req_last         (bank_req_last[2]),
    .req_replay       (bank_req_replay[2]),
    .req_error        (bank_req_error[2]),
    .req_credit       (bank_req_credit[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_dest         (bank_rsp_dest[2]),
    .rsp_handle       (bank_rsp_handle[2]),
    .rsp_op           (bank_rsp_op[2]),
    .rsp_status       (bank_rsp_status[2]),
    .rsp_beat         (bank_rsp_beat[2]),
    .rsp_data         (bank_rsp_data[2]),
    .rsp_credit       (bank_rsp_credit[2]),
    .rsp_hit          (bank_rsp_hit[2]),
    .miss_valid       (bank_miss_valid[2]),
    .miss_kind        (bank_miss_kind[2]),
    .miss_entry       (bank_miss_entry[2]),
    .miss_handle      (bank_miss_handle[2]),
    .miss_stage       (bank_miss_stage[2]),
    .miss_lock        (bank_miss_lock[2]),
    .miss_wb_valid    (bank_miss_wb_valid[2]),
    .miss_wb_handle   (bank_miss_wb_handle[2]),
    .miss_done        (bank_miss_done[2]),
    .miss_wb_grant    (bank_miss_wb_grant[2]),
    .miss_wb_return   (bank_miss_wb_return[2]),
    .miss_fill_valid  (bank_miss_fill_valid[2]),
    .miss_fill_entry  (bank_miss_fill_entry[2]),
    .miss_fill_data   (fill_data_q[2]),
    .miss_fill_error  (bank_miss_fill_error[2]),
    .miss_fill_done   (bank_miss_fill_done[2]),
    .miss_any_valid   (bank_miss_any_valid[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ctx_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .req_valid        (bank_req_valid[3]),
    .req_op           (bank_req_op[3]),
    .req_stage        (bank_req_stage[3]),
    .req_handle       (bank_req_handle[3]),
    .req_data         (bank_req_data[3]),
    .req_last         (bank_req_last[3]),
    .req_replay       (bank_req_replay[3]),
    .req_error        (bank_req_error[3]),
    .req_credit       (bank_req_credit[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_dest         (bank_rsp_dest[3]),
    .rsp_handle       (bank_rsp_handle[3]),
    .rsp_op           (bank_rsp_op[3]),
    .rsp_status       (bank_rsp_status[3]),
    .rsp_beat         (bank_rsp_beat[3]),
    .rsp_data         (bank_rsp_data[3]),
    .rsp_credit       (bank_rsp_credit[3]),
    .rsp_hit          (bank_rsp_hit[3]),
    .miss_valid       (bank_miss_valid[3]),
    .miss_kind        (bank_miss_kind[3]),
    .miss_entry       (bank_miss_entry[3]),
    .miss_handle      (bank_miss_handle[3]),
    .miss_stage       (bank_miss_stage[3]),
    .miss_lock        (bank_miss_lock[3]),
    .miss_wb_valid    (bank_miss_wb_valid[3]),
    .miss_wb_handle   (bank_miss_wb_handle[3]),
    .miss_done        (bank_miss_done[3]),
    .miss_wb_grant    (bank_miss_wb_grant[3]),
    .miss_wb_return   (bank_miss_wb_return[3]),
    .miss_fill_valid  (bank_miss_fill_valid[3]),
    .miss_fill_entry  (bank_miss_fill_entry[3]),
    .miss_fill_data   (fill_data_q[3]),
    .miss_fill_error  (bank_miss_fill_error[3]),
    .miss_fill_done   (bank_miss_fill_done[3]),
    .miss_any_valid   (bank_miss_any_valid[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  ctx_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n[4]),
    .req_valid        (bank_req_valid[4]),
    .req_op           (bank_req_op[4]),
    .req_stage        (bank_req_stage[4]),
    .req_handle       (bank_req_handle[4]),
    .req_data         (bank_req_data[4]),
    .req_last         (bank_req_last[4]),
    .req_replay       (bank_req_replay[4]),
    .req_error        (bank_req_error[4]),
    .req_credit       (bank_req_credit[4]),
    .rsp_valid        (bank_rsp_valid[4]),
    .rsp_dest         (bank_rsp_dest[4]),
    .rsp_handle       (bank_rsp_handle[4]),
    .rsp_op           (bank_rsp_op[4]),
    .rsp_status       (bank_rsp_status[4]),
    .rsp_beat         (bank_rsp_beat[4]),
    .rsp_data         (bank_rsp_data[4]),
    .rsp_credit       (bank_rsp_credit[4]),
    .rsp_hit          (bank_rsp_hit[4]),
    .miss_valid       (bank_miss_valid[4]),
    .miss_kind        (bank_miss_kind[4]),
    .miss_entry       (bank_miss_entry[4]),
    .miss_handle      (bank_miss_handle[4]),
    .miss_stage       (bank_miss_stage[4]),
    .miss_lock        (bank_miss_lock[4]),
    .miss_wb_valid    (bank_miss_wb_valid[4]),
    .miss_wb_handle   (bank_miss_wb_handle[4]),
    .miss_done        (bank_miss_done[4]),
    .miss_wb_grant    (bank_miss_wb_grant[4]),
    .miss_wb_return   (bank_miss_wb_return[4]),
    .miss_fill_valid  (bank_miss_fill_valid[4]),
    .miss_fill_entry  (bank_miss_fill_entry[4]),
    .miss_fill_data   (fill_data_q[0]),
    .miss_fill_error  (bank_miss_fill_error[4]),
    .miss_fill_done   (bank_miss_fill_done[4]),
    .miss_any_valid   (bank_miss_any_valid[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  ctx_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n[5]),
    .req_valid        (bank_req_valid[5]),
    .req_op           (bank_req_op[5]),
    .req_stage        (bank_req_stage[5]),
    .req_handle       (bank_req_handle[5]),
    .req_data         (bank_req_data[5]),
    .req_last         (bank_req_last[5]),
    .req_replay       (bank_req_replay[5]),
    .req_error        (bank_req_error[5]),
    .req_credit       (bank_req_credit[5]),
    .rsp_valid        (bank_rsp_valid[5]),
    .rsp_dest         (bank_rsp_dest[5]),
    .rsp_handle       (bank_rsp_handle[5]),
    .rsp_op           (bank_rsp_op[5]),
    .rsp_status       (bank_rsp_status[5]),
    .rsp_beat         (bank_rsp_beat[5]),
    .rsp_data         (bank_rsp_data[5]),
    .rsp_credit       (bank_rsp_credit[5]),
    .rsp_hit          (bank_rsp_hit[5]),
    .miss_valid       (bank_miss_valid[5]),
    .miss_kind        (bank_miss_kind[5]),
    .miss_entry       (bank_miss_entry[5]),
    .miss_handle      (bank_miss_handle[5]),
    .miss_stage       (bank_miss_stage[5]),
    .miss_lock        (bank_miss_lock[5]),
    .miss_wb_valid    (bank_miss_wb_valid[5]),
    .miss_wb_handle   (bank_miss_wb_handle[5]),
    .miss_done        (bank_miss_done[5]),
    .miss_wb_grant    (bank_miss_wb_grant[5]),
    .miss_wb_return   (bank_miss_wb_return[5]),
    .miss_fill_valid  (bank_miss_fill_valid[5]),
    .miss_fill_entry  (bank_miss_fill_entry[5]),
    .miss_fill_data   (fill_data_q[1]),
    .miss_fill_error  (bank_miss_fill_error[5]),
    .miss_fill_done   (bank_miss_fill_done[5]),
    .miss_any_valid   (bank_miss_any_valid[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  ctx_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n[6]),
    .req_valid        (bank_req_valid[6]),
    .req_op           (bank_req_op[6]),
    .req_stage        (bank_req_stage[6]),
    .req_handle       (bank_req_handle[6]),
    .req_data         (bank_req_data[6]),
    .req_last         (bank_req_last[6]),
    .req_replay       (bank_req_replay[6]),
    .req_error        (bank_req_error[6]),
    .req_credit       (bank_req_credit[6]),
    .rsp_valid        (bank_rsp_valid[6]),
    .rsp_dest         (bank_rsp_dest[6]),
    .rsp_handle       (bank_rsp_handle[6]),
    .rsp_op           (bank_rsp_op[6]),
    .rsp_status       (bank_rsp_status[6]),
    .rsp_beat         (bank_rsp_beat[6]),
    .rsp_data         (bank_rsp_data[6]),
    .rsp_credit       (bank_rsp_credit[6]),
    .rsp_hit          (bank_rsp_hit[6]),
    .miss_valid       (bank_miss_valid[6]),
    .miss_kind        (bank_miss_kind[6]),
    .miss_entry       (bank_miss_entry[6]),
    .miss_handle      (bank_miss_handle[6]),
    .miss_stage       (bank_miss_stage[6]),
    .miss_lock        (bank_miss_lock[6]),
    .miss_wb_valid    (bank_miss_wb_valid[6]),
    .miss_wb_handle   (bank_miss_wb_handle[6]),
    .miss_done        (bank_miss_done[6]),
    .miss_wb_grant    (bank_miss_wb_grant[6]),
    .miss_wb_return   (bank_miss_wb_return[6]),
    .miss_fill_valid  (bank_miss_fill_valid[6]),
    .miss_fill_entry  (bank_miss_fill_entry[6]),
    .miss_fill_data   (fill_data_q[2]),
    .miss_fill_error  (bank_miss_fill_error[6]),
    .miss_fill_done   (bank_miss_fill_done[6]),
    .miss_any_valid   (bank_miss_any_valid[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  ctx_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n[7]),
    .req_valid        (bank_req_valid[7]),
    .req_op           (bank_req_op[7]),
    .req_stage        (bank_req_stage[7]),
    .req_handle       (bank_req_handle[7]),
    .req_data         (bank_req_data[7]),
    .req_last         (bank_req_last[7]),
    .req_replay       (bank_req_replay[7]),
    .req_error        (bank_req_error[7]),
    .req_credit       (bank_req_credit[7]),
    .rsp_valid        (bank_rsp_valid[7]),
    .rsp_dest         (bank_rsp_dest[7]),
    .rsp_handle       (bank_rsp_handle[7]),
    .rsp_op           (bank_rsp_op[7]),
    .rsp_status       (bank_rsp_status[7]),
    .rsp_beat         (bank_rsp_beat[7]),
    .rsp_data         (bank_rsp_data[7]),
    .rsp_credit       (bank_rsp_credit[7]),
    .rsp_hit          (bank_rsp_hit[7]),
    .miss_valid       (bank_miss_valid[7]),
    .miss_kind        (bank_miss_kind[7]),
    .miss_entry       (bank_miss_entry[7]),
    .miss_handle      (bank_miss_handle[7]),
    .miss_stage       (bank_miss_stage[7]),
    .miss_lock        (bank_miss_lock[7]),
    .miss_wb_valid    (bank_miss_wb_valid[7]),
    .miss_wb_handle   (bank_miss_wb_handle[7]),
    .miss_done        (bank_miss_done[7]),
    .miss_wb_grant    (bank_miss_wb_grant[7]),
    .miss_wb_return   (bank_miss_wb_return[7]),
    .miss_fill_valid  (bank_miss_fill_valid[7]),
    .miss_fill_entry  (bank_miss_fill_entry[7]),
    .miss_fill_data   (fill_data_q[3]),
    .miss_fill_error  (bank_miss_fill_error[7]),
    .miss_fill_done   (bank_miss_fill_done[7]),
    .miss_any_valid   (bank_miss_any_valid[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // STAGE RESPONSE MERGE
  // Receive and ACK/timer answers travel west and transmit and host command answers east. Banks in the far half
  // merge into a register at the middle of the spine, which passes into the port output register, where the
  // banks of the near half fill the free slots. The west half holds spine positions 0 and 1 (banks 0, 1, 4, 5).
  for (genvar d = 0; d < STAGES; d++) begin : g_stage_merge
    logic [3:0]        far_valid;
    logic [3:0][154:0] far_payload;
    logic [3:0]        far_grant;
    logic [3:0]        near_valid;
    logic [3:0][154:0] near_payload;
    logic [3:0]        near_grant;
    logic              middle_valid;
    logic [154:0]      middle_payload;

    for (genvar i = 0; i < 4; i++) begin : g_local
      localparam int FAR_BANK = ((d < 2) ? 2 : 0) + (i % 2) + 4 * (i / 2);
      localparam int NEAR_BANK = ((d < 2) ? 0 : 2) + (i % 2) + 4 * (i / 2);

      assign far_valid[i] = head_valid[FAR_BANK] & (head_dest[FAR_BANK] == 3'(d));
      assign far_payload[i] = stage_payload[FAR_BANK];
      assign near_valid[i] = head_valid[NEAR_BANK] & (head_dest[NEAR_BANK] == 3'(d));
      assign near_payload[i] = stage_payload[NEAR_BANK];
      assign stage_taken[d][FAR_BANK] = far_grant[i];
      assign stage_taken[d][NEAR_BANK] = near_grant[i];
    end

    ctx_rsp_merge #(
      .LOCALS (4),
      .WIDTH  (155)
    ) u_middle (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_mode        (scan_mode),
      .upstream_valid   (1'b0),
      .upstream_payload ('0),
      .local_valid      (far_valid),
      .local_payload    (far_payload),
      .local_grant      (far_grant),
      .out_valid        (middle_valid),
      .out_payload      (middle_payload)
    );

    ctx_rsp_merge #(
      .LOCALS (4),
      .WIDTH  (155)
    ) u_port_output (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_mode        (scan_mode),
      .upstream_valid   (middle_valid),
      .upstream_payload (middle_payload),
      .local_valid      (near_valid),
      .local_payload    (near_payload),
      .local_grant      (near_grant),
      .out_valid        (rsp_valid[d]),
      .out_payload      (rsp_payload[d])
    );

    assign event_busy[d] = rsp_valid[d] & (rsp_payload[d][131:130] == ST_BUSY);
  end

  assign rx_rsp_valid = rsp_valid[STAGE_RX];
  assign rx_rsp_handle = rsp_payload[STAGE_RX][154:135];
  assign rx_rsp_op = rsp_payload[STAGE_RX][134:132];
  assign rx_rsp_status = rsp_payload[STAGE_RX][131:130];
  assign rx_rsp_beat = rsp_payload[STAGE_RX][129:128];
  assign rx_rsp_data = rsp_payload[STAGE_RX][127:0];

  assign ack_rsp_valid = rsp_valid[STAGE_ACK];
  assign ack_rsp_handle = rsp_payload[STAGE_ACK][154:135];
  assign ack_rsp_op = rsp_payload[STAGE_ACK][134:132];
  assign ack_rsp_status = rsp_payload[STAGE_ACK][131:130];
  assign ack_rsp_beat = rsp_payload[STAGE_ACK][129:128];
  assign ack_rsp_data = rsp_payload[STAGE_ACK][127:0];

  assign tx_rsp_valid = rsp_valid[STAGE_TX];
  assign tx_rsp_handle = rsp_payload[STAGE_TX][154:135];
  assign tx_rsp_op = rsp_payload[STAGE_TX][134:132];
  assign tx_rsp_status = rsp_payload[STAGE_TX][131:130];
  assign tx_rsp_beat = rsp_payload[STAGE_TX][129:128];
  assign tx_rsp_data = rsp_payload[STAGE_TX][127:0];

  assign cmd_rsp_valid = rsp_valid[STAGE_CMD];
  assign cmd_rsp_handle = rsp_payload[STAGE_CMD][154:135];
  assign cmd_rsp_op = rsp_payload[STAGE_CMD][134:132];
  assign cmd_rsp_status = rsp_payload[STAGE_CMD][131:130];
  assign cmd_rsp_beat = rsp_payload[STAGE_CMD][129:128];
  assign cmd_rsp_data = rsp_payload[STAGE_CMD][127:0];

  // WRITEBACK DATA MERGE
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      writeback_request[k] = head_valid[k] & (head_dest[k] == DEST_WRITEBACK);
    end
  end

  ctx_rsp_merge #(
    .LOCALS (8),
    .WIDTH  (133)
  ) u_writeback_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .upstream_valid   (1'b0),
    .upstream_payload ('0),
    .local_valid      (writeback_request),
    .local_payload    (writeback_payload),
    .local_grant      (writeback_taken),
    .out_valid        (writeback_valid),
    .out_payload      (writeback_data)
  );

  // MISS QUEUE
  ctx_miss_queue u_miss_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .ctx_base            (ctx_base),
    .bank_miss_valid     (miss_valid),
    .bank_miss_kind      (miss_kind),
    .bank_miss_entry     (miss_entry),
    .bank_miss_handle    (miss_handle),
    .bank_miss_stage     (miss_stage),
    .bank_miss_lock      (miss_lock),
    .bank_miss_done      (miss_done),
    .bank_fill_done      (fill_done),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_replay         (fill_replay),
    .fill_entry          (fill_entry),
    .fill_data           (fill_data),
    .fill_error          (fill_error),
    .fill_lock           (fill_lock),
    .fill_stage          (fill_stage),
    .fill_handle         (fill_handle),
    .column_replay_taken (column_replay_taken),
    .wb_record_valid     (wb_record_valid),
    .wb_record_handle    (wb_record_handle),
    .wb_error_valid      (wb_error_valid),
    .wb_error_handle     (wb_error_handle),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .event_miss          (event_miss),
    .event_merge         (event_merge),
    .event_read_error    (event_read_error)
  );

  // WRITEBACK BUFFER
  ctx_writeback u_writeback (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .ctx_base          (ctx_base),
    .bank_wb_valid     (wb_valid),
    .bank_wb_handle    (wb_handle),
    .bank_wb_grant     (wb_grant),
    .bank_wb_return    (wb_return),
    .data_valid        (writeback_valid),
    .data_bank         (writeback_data[132:130]),
    .data_beat         (writeback_data[129:128]),
    .data              (writeback_data[127:0]),
    .record_valid      (wb_record_valid),
    .record_handle     (wb_record_handle),
    .error_valid       (wb_error_valid),
    .error_handle      (wb_error_handle),
    .error_clear       (wb_error_clear),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .event_write_error (event_write_error)
  );

  // REGISTERS
  ctx_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hs_req            (hs_req),
    .hs_write          (hs_write),
    .hs_word           (hs_word),
    .hs_wdata          (hs_wdata),
    .hs_ack            (hs_ack),
    .hs_rdata          (hs_rdata),
    .hs_error          (hs_error),
    .core_alive        (core_alive),
    .enable            (enable),
    .ctx_base          (ctx_base),
    .wb_error_clear    (wb_error_clear),
    .banks_ready       (banks_ready),
    .any_valid         (any_valid),
    .wb_error_valid    (wb_error_valid),
    .wb_error_handle   (wb_error_handle),
    .event_hit         (event_hit),
    .event_miss        (event_miss),
    .event_merge       (event_merge),
    .event_busy        (event_busy),
    .event_read_error  (event_read_error),
    .event_write_error (event_write_error)
  );

  ctx_ahb_slave u_ahb_slave (
    .fclk          (fclk),
    .frst_n        (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_word       (hs_word),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_error      (hs_error),
    .core_alive    (core_alive)
  );

  // TOP SCAN CHAINS
  // Scan insertion stitches the top chains and drives these outputs
  assign scan_out[43:32] = 12'd0;

endmodule
