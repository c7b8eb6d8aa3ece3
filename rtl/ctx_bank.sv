// One bank of the context cache: lock table, tags, line state and four data SRAMs.
module ctx_bank
  import ctx_pkg::*;
#(
  parameter int LOCK_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST LANE
  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [1:0]   req_stage,
  input  logic [19:3]  req_handle,
  input  logic [127:0] req_data,
  input  logic         req_last,
  input  logic         req_replay,
  input  logic         req_error,
  output logic         req_credit,

  // RESPONSE LANE
  output logic         rsp_valid,
  output logic [2:0]   rsp_dest,
  output logic [19:3]  rsp_handle,
  output logic [1:0]   rsp_status,
  output logic [1:0]   rsp_beat,
  output logic [127:0] rsp_data,
  input  logic         rsp_credit,
  output logic         rsp_hit,

  // MISS PATH
  output logic         miss_valid,
  output logic [1:0]   miss_kind,
  output logic         miss_entry,
  output logic [19:3]  miss_handle,
  output logic [1:0]   miss_stage,
  output logic         miss_lock,
  output logic         miss_wb_valid,
  output logic [19:3]  miss_wb_handle,
  input  logic [1:0]   miss_done,
  input  logic         miss_wb_grant,
  output logic         miss_wb_return,
  input  logic         miss_fill_valid,
  input  logic         miss_fill_entry,
  input  logic [127:0] miss_fill_data,
  input  logic         miss_fill_error,
  output logic         miss_fill_done,
  output logic         miss_any_valid,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
