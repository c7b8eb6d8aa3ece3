// Configuration, status and event counters in the core clock domain, reached from the fabric side by a handshake.
module ctx_regs
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // HANDSHAKE FROM THE FABRIC SIDE
  input  logic                  hs_req,
  input  logic                  hs_write,
  input  logic [5:0]            hs_word,
  input  logic [31:0]           hs_wdata,
  output logic                  hs_ack,
  output logic [31:0]           hs_rdata,
  output logic                  hs_error,
  output logic                  core_alive,

  // CONFIGURATION
  output logic                  enable,
  output logic [39:6]           ctx_base,
  output logic [1:0]            wb_error_clear,

  // STATUS
  input  logic                  banks_ready,
  input  logic                  any_valid,
  input  logic [1:0]            wb_error_valid,
  input  logic [1:0][19:0]      wb_error_handle,

  // EVENTS
  input  logic [7:0]            event_hit,
  input  logic                  event_miss,
  input  logic                  event_merge,
  input  logic [3:0]            event_busy,
  input  logic                  event_read_error,
  input  logic                  event_write_error
);

endmodule
