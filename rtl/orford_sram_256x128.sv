module orford_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic [127:0] macro_rdata;
  logic         read_pending;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // the macro output is unknown after a cycle without ce, so capture it only behind a read
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    rvalid <= read_pending;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
