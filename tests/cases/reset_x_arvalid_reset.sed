/^    if (!rst_n) begin$/,/^    end else begin$/{
/^      axi_arvalid <= 1'b0;$/d
}
