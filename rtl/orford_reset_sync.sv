module orford_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic peer_rst_n,
  output logic rst_n_out
);

  logic meta;

  // rst_n_in asserts at once, peer_rst_n comes from another clock and asserts
  // through both flops, and either releases through both
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta <= peer_rst_n;
      rst_n_out <= meta;
    end
  end

endmodule
