module ctx_axi_memory
  import ctx_bench_pkg::*;
  import ctx_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM = 6;
  localparam int RESP_OKAY = 0;

  typedef struct {
    int id;
    longint unsigned line;
    int handle;
    context_t data;
    longint ready_cycle;
    int resp [2];
  } read_t;

  typedef struct {
    int id;
    longint unsigned line;
    int handle;
  } write_address_t;

  typedef struct {
    int id;
    longint unsigned line;
    int handle;
    context_t data;
    longint ready_cycle;
    int resp;
  } write_t;

  // SETTINGS
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int r_gap_percent;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  bit reorder;
  bit interleave;
  bit hold_reads;
  int read_error [longint unsigned];
  int write_error [longint unsigned];
  int read_delay [longint unsigned];

  // STATISTICS
  int read_count [longint unsigned];
  int write_count [longint unsigned];
  longint total_reads;
  longint total_writes;
  longint read_errors_sent;
  longint write_errors_sent;
  longint last_read_address;
  longint interleaved_bursts;
  longint write_bursts_seen;

  // CHANNEL STATE
  read_t reads [$];
  bit r_active;
  read_t r_current;
  int r_beat;
  bit r_gap;
  read_t started [$];
  write_address_t write_addresses [$];
  context_t write_bursts [$];
  context_t w_partial;
  int w_beats;
  write_t writes [$];
  bit b_active;
  write_t b_current;
  int write_open [longint unsigned];
  int read_open [longint unsigned];
  bit read_id_busy [16];
  bit write_id_busy [16];

  // HANDSHAKE HISTORY
  int cycles_out_of_reset;
  bit ar_waiting;
  bit aw_waiting;
  bit w_waiting;
  logic [3:0] ar_id_seen;
  logic [39:0] ar_addr_seen;
  logic [3:0] aw_id_seen;
  logic [39:0] aw_addr_seen;
  logic [255:0] w_data_seen;
  logic w_last_seen;

  // NEXT OUTPUTS
  logic next_arready;
  logic next_awready;
  logic next_wready;
  logic next_rvalid;
  logic [3:0] next_rid;
  logic [255:0] next_rdata;
  logic [1:0] next_rresp;
  logic next_rlast;
  logic next_bvalid;
  logic [3:0] next_bid;
  logic [1:0] next_bresp;

  function automatic void defaults();
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_gap_percent = 0;
    read_latency_min = 6;
    read_latency_max = 6;
    write_latency_min = 4;
    write_latency_max = 4;
    reorder = 0;
    interleave = 0;
    hold_reads = 0;
  endfunction

  function automatic void clear_channels();
    reads.delete();
    started.delete();
    r_active = 0;
    r_beat = 0;
    r_gap = 0;
    write_addresses.delete();
    write_bursts.delete();
    w_beats = 0;
    writes.delete();
    b_active = 0;
    write_open.delete();
    read_open.delete();
    for (int i = 0; i < 16; i++) begin
      read_id_busy[i] = 0;
      write_id_busy[i] = 0;
    end
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    next_rvalid = 0;
    next_bvalid = 0;
  endfunction

  initial begin
    defaults();
    clear_channels();
    cycles_out_of_reset = 0;
    total_reads = 0;
    total_writes = 0;
    read_errors_sent = 0;
    write_errors_sent = 0;
    interleaved_bursts = 0;
    write_bursts_seen = 0;
    next_arready = 0;
    next_awready = 0;
    next_wready = 0;
    next_rid = '0;
    next_rdata = '0;
    next_rresp = '0;
    next_rlast = 0;
    next_bid = '0;
    next_bresp = '0;
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  function automatic bit idle();
    return reads.size() == 0 && started.size() == 0 && !r_active && write_addresses.size() == 0 &&
           write_bursts.size() == 0 && w_beats == 0 &&
           writes.size() == 0 && !b_active;
  endfunction

  // ADDRESS CHECKS
  function automatic int handle_of(logic [39:0] address, string channel);
    longint unsigned line;
    longint offset;
    if (address[5:0] != 0) begin
      fail($sformatf("%s address %010h is not aligned to a context", channel, address));
    end
    line = longint'(address) >> 6;
    offset = longint'(line) - longint'(ctx_base >> 6);
    if (offset < 0 || offset >= (1 << 20)) begin
      fail($sformatf("%s address %010h lies outside CTX_BASE %010h + handle * 64", channel, address, ctx_base));
      return 0;
    end
    return int'(offset);
  endfunction

  // READ ADDRESS
  function automatic void accept_read(longint now);
    read_t read;
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1) begin
      fail($sformatf("AR len %0d size %0d burst %0d, expected 1, 5, INCR", arlen, arsize, arburst));
    end
    read.handle = handle_of(araddr, "AR");
    read.line = longint'(araddr) >> 6;
    read.id = int'(arid);
    if (read_id_busy[read.id]) begin
      fail($sformatf("AR id %0d reused before its R burst ended", read.id));
    end
    if (arid[3:1] != 3'(read.handle)) begin
      fail($sformatf("AR id %0d for handle 0x%05h does not belong to bank %0d", read.id, read.handle, read.handle & 7));
    end
    if (write_open.exists(read.line) && write_open[read.line] > 0) begin
      fail($sformatf("AR for handle 0x%05h while its writeback has no B response", read.handle));
    end
    if (read_open.exists(read.line) && read_open[read.line] > 0) begin
      fail($sformatf("second AR for handle 0x%05h while the first is open", read.handle));
    end
    if (read_id_busy[read.id ^ 1]) begin
      fail($sformatf("AR id %0d while the other read of bank %0d is open", read.id, arid[3:1]));
    end
    read_id_busy[read.id] = 1;
    read_open[read.line] = read_open.exists(read.line) ? read_open[read.line] + 1 : 1;
    read.data = memory_read(read.line);
    read.ready_cycle = now + random_range(STREAM, read_latency_min, read_latency_max);
    if (read_delay.exists(read.line)) begin
      read.ready_cycle = now + read_delay[read.line];
      read_delay.delete(read.line);
    end
    read.resp[0] = RESP_OKAY;
    read.resp[1] = RESP_OKAY;
    if (read_error.exists(read.line)) begin
      read.resp[random_range(STREAM, 0, 1)] = read_error[read.line];
      read_error.delete(read.line);
    end
    reads.push_back(read);
    read_count[read.line] = read_count.exists(read.line) ? read_count[read.line] + 1 : 1;
    total_reads++;
    last_read_address = longint'(araddr);
  endfunction

  // WRITE ADDRESS AND DATA
  function automatic void accept_write_address();
    write_address_t address;
    if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1) begin
      fail($sformatf("AW len %0d size %0d burst %0d, expected 1, 5, INCR", awlen, awsize, awburst));
    end
    address.handle = handle_of(awaddr, "AW");
    address.line = longint'(awaddr) >> 6;
    address.id = int'(awid);
    if (awid > 4'd1) begin
      fail($sformatf("AW id %0d, the writeback buffer has entries 0 and 1", awid));
    end
    if (write_id_busy[address.id]) begin
      fail($sformatf("AW id %0d reused before its B response", address.id));
    end
    if (write_open.exists(address.line) && write_open[address.line] > 0) begin
      fail($sformatf("second writeback of handle 0x%05h before the first one's B response", address.handle));
    end
    if (read_open.exists(address.line) && read_open[address.line] > 0) begin
      fail($sformatf("writeback of handle 0x%05h while its read is open", address.handle));
    end
    write_id_busy[address.id] = 1;
    write_open[address.line] = write_open.exists(address.line) ? write_open[address.line] + 1 : 1;
    write_addresses.push_back(address);
  endfunction

  function automatic void accept_write_beat();
    if (wstrb != '1) begin
      fail($sformatf("W strobe %08h, expected all ones", wstrb));
    end
    if (wlast != (w_beats == 1)) begin
      fail($sformatf("W beat %0d has WLAST %0d", w_beats, wlast));
    end
    w_partial[w_beats * 256 +: 256] = wdata;
    w_beats++;
    if (w_beats == 2) begin
      write_bursts.push_back(w_partial);
      write_bursts_seen++;
      w_beats = 0;
    end
  endfunction

  function automatic void pair_writes(longint now);
    while (write_addresses.size() > 0 && write_bursts.size() > 0) begin
      write_address_t address;
      write_t write;
      context_t expected;
      address = write_addresses.pop_front();
      write.id = address.id;
      write.line = address.line;
      write.handle = address.handle;
      write.data = write_bursts.pop_front();
      write.ready_cycle = now + random_range(STREAM, write_latency_min, write_latency_max);
      write.resp = RESP_OKAY;
      if (write_error.exists(write.line)) begin
        write.resp = write_error[write.line];
        write_error.delete(write.line);
      end
      expected = last_value(write.handle);
      if (write.data != expected) begin
        fail($sformatf("writeback of handle 0x%05h carries %0h, its last value is %0h", write.handle, write.data,
                       expected));
      end
      writes.push_back(write);
      write_count[write.line] = write_count.exists(write.line) ? write_count[write.line] + 1 : 1;
      total_writes++;
    end
  endfunction

  // INTERLEAVED READ DATA
  // A new burst of another ID starts whenever one is ready, ahead of the second beats of started bursts, so every
  // burst is split while two or more reads are outstanding. IDs are picked at random, and a read waits while an
  // older read of its own ID is outstanding, so each ID keeps its order and the beats of each burst stay in order.
  function automatic bit id_outstanding_before(int index);
    foreach (started[i]) begin
      if (started[i].id == reads[index].id) return 1;
    end
    for (int i = 0; i < index; i++) begin
      if (reads[i].id == reads[index].id) return 1;
    end
    return 0;
  endfunction

  function automatic void pick_interleaved();
    int fresh [$];
    int pick;
    if (!hold_reads) begin
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].ready_cycle <= cycle && !id_outstanding_before(i)) fresh.push_back(i);
      end
    end
    if (fresh.size() > 0) begin
      pick = fresh[random_range(STREAM, 0, fresh.size() - 1)];
      r_current = reads[pick];
      reads.delete(pick);
      r_beat = 0;
      if (started.size() > 0) interleaved_bursts++;
    end else if (started.size() > 0) begin
      pick = random_range(STREAM, 0, started.size() - 1);
      r_current = started[pick];
      started.delete(pick);
      r_beat = 1;
    end else begin
      return;
    end
    r_active = 1;
    r_gap = chance(STREAM, r_gap_percent);
  endfunction

  // The core reset asserts at once, so a pulse that no edge sees still restarts the BREADY count
  always @(negedge rst_n) cycles_out_of_reset = 0;

  // CLOCKED BEHAVIOUR
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_channels();
      cycles_out_of_reset = 0;
      next_arready = 0;
      next_awready = 0;
      next_wready = 0;
    end else begin

      // BREADY stays high once the core is out of reset
      if (cycles_out_of_reset < 3) begin
        cycles_out_of_reset++;
      end else if (!bready) begin
        fail("BREADY low while the core is out of reset");
      end

      // stability of held requests
      if (ar_waiting && (!arvalid || arid != ar_id_seen || araddr != ar_addr_seen)) begin
        fail("AR changed or dropped before ARREADY");
      end
      if (aw_waiting && (!awvalid || awid != aw_id_seen || awaddr != aw_addr_seen)) begin
        fail("AW changed or dropped before AWREADY");
      end
      if (w_waiting && (!wvalid || wdata != w_data_seen || wlast != w_last_seen)) begin
        fail("W changed or dropped before WREADY");
      end
      ar_waiting = arvalid && !arready;
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_id_seen = arid;
      ar_addr_seen = araddr;
      aw_id_seen = awid;
      aw_addr_seen = awaddr;
      w_data_seen = wdata;
      w_last_seen = wlast;

      // address and data channels
      if (arvalid && arready) accept_read(cycle);
      if (awvalid && awready) accept_write_address();
      if (wvalid && wready) accept_write_beat();
      pair_writes(cycle);

      // read data
      if (rvalid && rready) begin
        if (r_beat == 1) begin
          r_active = 0;
          read_id_busy[r_current.id] = 0;
          read_open[r_current.line]--;
          if (r_current.resp[0] != RESP_OKAY || r_current.resp[1] != RESP_OKAY) read_errors_sent++;
        end else if (interleave) begin
          r_active = 0;
          started.push_back(r_current);
        end else begin
          r_beat = 1;
          r_gap = chance(STREAM, r_gap_percent);
        end
      end else if (r_gap) begin
        r_gap = 0;
      end
      if (!r_active && interleave) begin
        pick_interleaved();
      end else if (!r_active && !hold_reads) begin
        int pick;
        pick = -1;
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].ready_cycle <= cycle && (pick < 0 || (reorder && chance(STREAM, 50)))) pick = i;
          if (pick >= 0 && !reorder) break;
        end
        if (pick >= 0) begin
          r_current = reads[pick];
          reads.delete(pick);
          r_active = 1;
          r_beat = 0;
          r_gap = 0;
        end
      end
      next_rvalid = r_active && !r_gap;
      next_rid = r_active ? 4'(r_current.id) : '0;
      next_rdata = r_active ? r_current.data[r_beat * 256 +: 256] : '0;
      next_rresp = r_active ? 2'(r_current.resp[r_beat]) : '0;
      next_rlast = r_active && r_beat == 1;

      // write response
      if (bvalid && bready) begin
        b_active = 0;
        write_id_busy[b_current.id] = 0;
        write_open[b_current.line]--;
        if (b_current.resp == RESP_OKAY) begin
          memory_write(b_current.line, b_current.data);
        end else begin
          write_errors_sent++;
          model_write_failed(b_current.handle);
        end
      end
      if (!b_active) begin
        int pick;
        pick = -1;
        for (int i = 0; i < writes.size(); i++) begin
          if (writes[i].ready_cycle <= cycle && (pick < 0 || (reorder && chance(STREAM, 50)))) pick = i;
          if (pick >= 0 && !reorder) break;
        end
        if (pick >= 0) begin
          b_current = writes[pick];
          writes.delete(pick);
          b_active = 1;
        end
      end
      next_bvalid = b_active;
      next_bid = b_active ? 4'(b_current.id) : '0;
      next_bresp = b_active ? 2'(b_current.resp) : '0;

      next_arready = chance(STREAM, ar_ready_percent);
      next_awready = chance(STREAM, aw_ready_percent);
      next_wready = chance(STREAM, w_ready_percent);
    end
  end

  always @(negedge clk) begin
    arready = next_arready;
    awready = next_awready;
    wready = next_wready;
    rvalid = next_rvalid;
    rid = next_rid;
    rdata = next_rdata;
    rresp = next_rresp;
    rlast = next_rlast;
    bvalid = next_bvalid;
    bid = next_bid;
    bresp = next_bresp;
  end

endmodule
