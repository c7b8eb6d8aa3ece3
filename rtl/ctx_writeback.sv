// Writeback buffer: two entries held until the write response, with the AXI4 write channels.
module ctx_writeback
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [39:6]           ctx_base,

  // WRITEBACK HANDLES FROM THE BANKS' MISS PATHS
  input  logic [7:0]            bank_wb_valid,
  input  logic [7:0][19:3]      bank_wb_handle,
  output logic [7:0]            bank_wb_grant,
  input  logic [7:0]            bank_wb_return,

  // WRITEBACK DATA FROM THE RESPONSE CROSSBAR
  input  logic                  data_valid,
  input  logic [2:0]            data_bank,
  input  logic [1:0]            data_beat,
  input  logic [127:0]          data,

  // RECORDS
  output logic [1:0]            record_valid,
  output logic [1:0][19:0]      record_handle,
  output logic [1:0]            error_valid,
  output logic [1:0][19:0]      error_handle,
  input  logic [1:0]            error_clear,

  // AXI4 WRITE CHANNELS
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [3:0]            axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [3:0]            axi_bid,
  input  logic [1:0]            axi_bresp,

  // EVENTS
  output logic                  event_write_error
);

endmodule
