// looks inside the design, so only the project's own bench targets build it
module orford_tb_fifo_edges (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_ready,
  input logic wr_active,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_valid,
  input logic rd_active
);

  realtime wr_edge = -1.0;
  realtime rd_edge = -1.0;

  always @(posedge wr_clk)
    wr_edge = $realtime;

  always @(posedge rd_clk)
    rd_edge = $realtime;

  // each half moves only at its own clock's rising edge while its own reset is high
  always @(wr_ready or wr_active)
    if (wr_rst_n === 1'b1 && $realtime > 0 && $realtime != wr_edge)
      orford_tb.error($sformatf("%m: write half's ready %b active %b changed between wr_clk edges at %0t",
                                wr_ready, wr_active, $realtime));

  always @(rd_valid or rd_active)
    if (rd_rst_n === 1'b1 && $realtime > 0 && $realtime != rd_edge)
      orford_tb.error($sformatf("%m: read half's valid %b active %b changed between rd_clk edges at %0t",
                                rd_valid, rd_active, $realtime));

endmodule

bind orford_async_fifo orford_tb_fifo_edges edges (.*);
