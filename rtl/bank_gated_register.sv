// Wide register loaded through its own clock gate.
module bank_gated_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
