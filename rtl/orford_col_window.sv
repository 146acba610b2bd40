module orford_col_window (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            request,

  input  logic                  hdr_valid,
  input  logic                  hdr_bank,
  input  logic [287:0]          hdr_table,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic                  wr_bank,
  input  logic [7:0]            wr_index,
  input  logic [81:0]           wr_record,

  input  logic [1:0]            read_ce,
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0][81:0]      read_data,

  output logic [1:0]            loaded,
  output logic [1:0][8:0]       fill,
  output logic [1:0][287:0]     table_data
);

  logic [1:0][1:0]   requested;
  logic [1:0][1:0]   headers;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_rdata;
  logic [1:0]        bank_rvalid;
  logic              write;

  // reads take the bank first; the loader waits
  assign wr_ready = ~read_ce[wr_bank];
  assign write = wr_valid & wr_ready;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = read_ce[b] | (write & (wr_bank == 1'(b)));
    assign bank_we[b] = ~read_ce[b];
    assign bank_addr[b] = read_ce[b] ? read_addr[b] : wr_index;
    assign read_data[b] = bank_rdata[b][81:0];
    assign loaded[b] = requested[b] == headers[b];

    orford_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata({46'd0, wr_record}),
      .rdata(bank_rdata[b]),
      .rvalid(bank_rvalid[b])
    );

    // a bank holds the ctu of its latest request once that request's header is in
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        requested[b] <= '0;
        headers[b] <= '0;
        fill[b] <= '0;
      end else begin
        requested[b] <= requested[b] + 2'(request[b]);
        if (hdr_valid && hdr_bank == 1'(b)) begin
          headers[b] <= headers[b] + 2'd1;
          fill[b] <= '0;
        end else if (write && wr_bank == 1'(b)) begin
          fill[b] <= fill[b] + 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hdr_valid && hdr_bank == 1'(b)) begin
        table_data[b] <= hdr_table;
      end
    end
  end

endmodule
