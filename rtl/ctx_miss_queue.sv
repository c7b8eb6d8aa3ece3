// Miss queue: sixteen entries, two for each bank, with merged requests and the AXI4 read channels.
module ctx_miss_queue
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [39:6]           ctx_base,

  // MISS PATHS OF THE BANKS, AFTER THE TOP-SIDE REGISTER
  input  logic [7:0]            bank_miss_valid,
  input  logic [7:0][1:0]       bank_miss_kind,
  input  logic [7:0]            bank_miss_entry,
  input  logic [7:0][19:3]      bank_miss_handle,
  input  logic [7:0][1:0]       bank_miss_stage,
  input  logic [7:0]            bank_miss_lock,
  output logic [7:0][1:0]       bank_miss_done,
  input  logic [7:0]            bank_fill_done,

  // FILL BUS TO THE COLUMNS
  output logic                  fill_valid,
  output logic [2:0]            fill_bank,
  output logic                  fill_replay,
  output logic                  fill_entry,
  output logic [127:0]          fill_data,
  output logic                  fill_error,
  output logic                  fill_lock,
  output logic [1:0]            fill_stage,
  output logic [19:3]           fill_handle,
  input  logic [7:0]            column_replay_taken,

  // WRITEBACK RECORDS
  input  logic [1:0]            wb_record_valid,
  input  logic [1:0][19:0]      wb_record_handle,
  input  logic [1:0]            wb_error_valid,
  input  logic [1:0][19:0]      wb_error_handle,

  // AXI4 READ CHANNELS
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [3:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [3:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // EVENTS
  output logic                  event_miss,
  output logic                  event_merge,
  output logic                  event_read_error
);

endmodule
