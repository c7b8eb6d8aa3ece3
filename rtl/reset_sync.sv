// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Plain flops with an asynchronous clear, the only ones in the design. Each stage port has its own copy, which
  // synthesis would merge into one.
  (* keep *)
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift must not be reset by the functional reset
  assign sync_rst_n = scan_mode | stage2;

endmodule
