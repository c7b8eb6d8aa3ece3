// Response merge register: the upstream slot passes, local banks take a free slot in round robin.
module ctx_rsp_merge #(
  parameter int LOCALS = 4,
  parameter int WIDTH = 152
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  // UPSTREAM SLOT
  input  logic                         upstream_valid,
  input  logic [WIDTH-1:0]             upstream_payload,

  // LOCAL BANKS
  input  logic [LOCALS-1:0]            local_valid,
  input  logic [LOCALS-1:0][WIDTH-1:0] local_payload,
  output logic [LOCALS-1:0]            local_grant,

  // MERGE REGISTER
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_payload
);

  logic [LOCALS-1:0] above_last;
  logic [LOCALS-1:0] valid_above;
  logic [LOCALS-1:0] pick;
  logic [WIDTH-1:0]  local_selected;
  logic              out_valid_next;
  logic              out_clk;

  // ROUND ROBIN
  assign valid_above = local_valid & above_last;
  assign pick = (valid_above != '0) ? (valid_above & (~valid_above + 1'b1))
                                    : (local_valid & (~local_valid + 1'b1));
  assign local_grant = upstream_valid ? '0 : pick;

  always_comb begin
    local_selected = '0;
    for (int i = 0; i < LOCALS; i++) begin
      local_selected = local_selected | ({WIDTH{pick[i]}} & local_payload[i]);
    end
  end

  assign out_valid_next = upstream_valid | (|local_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1 << 1;
      out_valid <= 1'b0;
    end else begin
      if (|local_grant) begin
        above_last <= ~((local_grant << 1) - 1'b1);
      end
      out_valid <= out_valid_next;
    end
  end

  // MERGE REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (out_valid_next),
    .test_enable (scan_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= upstream_valid ? upstream_payload : local_selected;
  end

endmodule
