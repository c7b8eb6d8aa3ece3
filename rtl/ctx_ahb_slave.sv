// AHB-Lite slave on the fabric clock, passing register accesses to the core side by a request and acknowledge handshake.
module ctx_ahb_slave (
  input  logic                  fclk,
  input  logic                  frst_n,

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // HANDSHAKE TO THE CORE SIDE
  output logic                  hs_req,
  output logic                  hs_write,
  output logic [5:0]            hs_word,
  output logic [31:0]           hs_wdata,
  input  logic                  hs_ack,
  input  logic [31:0]           hs_rdata,
  input  logic                  hs_error,
  input  logic                  core_alive
);

endmodule
