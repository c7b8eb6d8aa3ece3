module ctx_ahb_master
  import ctx_bench_pkg::*;
(
  input  logic         fclk,
  input  logic         frst_n,

  output logic         hsel,
  output logic [11:0]  haddr,
  output logic [1:0]   htrans,
  output logic         hwrite,
  output logic [2:0]   hsize,
  output logic [31:0]  hwdata,
  input  logic         hready,
  input  logic         hresp,
  input  logic [31:0]  hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int WAIT_LIMIT = 4000;

  bit in_transfer;
  int cycles_out_of_reset;
  int longest_wait;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    in_transfer = 0;
    cycles_out_of_reset = 0;
    longest_wait = 0;
  end

  function automatic void go_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = '0;
  endfunction

  // An IDLE transfer gets a zero wait state OKAY response
  always @(posedge fclk) begin
    if (!frst_n) begin
      cycles_out_of_reset = 0;
    end else if (cycles_out_of_reset < 4) begin
      cycles_out_of_reset++;
    end else if (!in_transfer && (!hready || hresp)) begin
      fail($sformatf("AHB answered an idle cycle with HREADYOUT %0d HRESP %0d", hready, hresp));
    end
  end

  // One single transfer, its address phase driven at once
  task automatic access(input bit write, input int address, input bit [31:0] write_data, input int size,
                        output bit [31:0] read_data, output int response);
    int waited;
    int wait_states;
    bit error_first;
    read_data = '0;
    response = RESP_ABORTED;
    in_transfer = 1;

    hsel = 1;
    htrans = 2'b10;
    haddr = 12'(address);
    hwrite = write;
    hsize = 3'(size);
    waited = 0;
    do begin
      @(posedge fclk);
      waited++;
      if (!frst_n) begin
        #1ps go_idle();
        in_transfer = 0;
        return;
      end
    end while (!hready && waited < WAIT_LIMIT);

    @(negedge fclk);
    go_idle();
    hsize = 3'd2;
    if (write) hwdata = write_data;
    error_first = 0;
    waited = 0;
    wait_states = 0;
    forever begin
      @(posedge fclk);
      waited++;
      if (!frst_n) begin
        in_transfer = 0;
        return;
      end
      if (hready) begin
        if (hresp && !error_first) begin
          fail($sformatf("AHB ERROR at offset %03h without its first cycle", address));
        end
        read_data = hrdata;
        response = hresp ? RESP_ERROR : RESP_OKAY;
        break;
      end
      if (hresp) begin
        error_first = 1;
      end else begin
        wait_states++;
      end
      if (!hresp && error_first) begin
        fail($sformatf("AHB ERROR at offset %03h dropped before its second cycle", address));
      end
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("AHB transfer at offset %03h waited %0d cycles", address, waited));
        break;
      end
    end
    if (wait_states > register_wait_limit) begin
      fail($sformatf("AHB transfer at offset %03h took %0d wait states", address, wait_states));
    end
    if (wait_states > longest_wait) longest_wait = wait_states;
    #1ps in_transfer = 0;
  endtask

  // Accesses are served in order, each starting at a falling edge
  initial begin
    register_access_t request;
    bit [31:0] read_data;
    int response;
    forever begin
      @(negedge fclk);
      if (frst_n && register_queue.size() > 0) begin
        request = register_queue.pop_front();
        access(request.write, request.address, request.data, request.size, read_data, response);
        register_data[request.ticket] = read_data;
        register_response[request.ticket] = response;
      end
    end
  end

endmodule
