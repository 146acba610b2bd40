module orford_sram_lb_bank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata,
  output logic        rvalid
);

  logic [95:0] macro_rdata;
  logic        read_pending;

  fakeram_256x64 u_macro_low (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[63:0]),
    .rd_out(macro_rdata[63:0])
  );

  fakeram7_256x32 u_macro_high (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[95:64]),
    .rd_out(macro_rdata[95:64])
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
