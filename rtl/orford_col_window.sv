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
  output logic [1:0][111:0]     read_data,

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

  // a record from the loader waits a cycle in a register with the td of its two references
  // from its slot's header. The reciprocals are looked up there and stored beside the record, so
  // that the scaling reads them with it. It counts as loaded once it is in the bank.
  logic             accept;
  logic             write;
  logic             staged;
  logic             staged_counts;
  logic             staged_bank;
  logic [7:0]       staged_index;
  logic [81:0]      staged_record;
  logic [1:0][7:0]  accept_td;
  logic [1:0][14:0] accept_quotient;
  logic [1:0][14:0] staged_quotient;

  assign write = staged & ~read_ce[staged_bank];
  assign wr_ready = ~staged | write;
  assign accept = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_counts <= 1'b0;
    end else if (accept) begin
      staged <= 1'b1;
      staged_counts <= ~(hdr_valid & (hdr_bank == wr_bank));
    end else begin
      staged <= staged & ~write;
      if (hdr_valid && hdr_bank == staged_bank) begin
        staged_counts <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_bank <= wr_bank;
      staged_index <= wr_index;
      staged_record <= wr_record;
      staged_quotient <= accept_quotient;
    end
  end

  // a header that comes after the record is for a later slot, and the record then does not
  // count, so the td taken at acceptance is the one that matters. The reciprocal is looked up
  // before the staging register, which leaves only the write data's wire to the bank after it.
  for (genvar l = 0; l < 2; l++) begin : g_divider
    logic [7:0] magnitude;

    assign accept_td[l] = table_data[wr_bank][9 * {1'(l), wr_record[72 + 4*l +: 4]} +: 8];
    assign magnitude = accept_td[l][7] ? 8'(-accept_td[l]) : accept_td[l];

    orford_col_reciprocal u_reciprocal (
      .magnitude(magnitude),
      .quotient(accept_quotient[l])
    );
  end

  // reads take the bank first; the staged record waits
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = read_ce[b] | (write & (staged_bank == 1'(b)));
    assign bank_we[b] = ~read_ce[b];
    assign bank_addr[b] = read_ce[b] ? read_addr[b] : staged_index;
    assign read_data[b] = bank_rdata[b][111:0];
    assign loaded[b] = requested[b] == headers[b];

    orford_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata({16'd0, staged_quotient, staged_record}),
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
        end else if (write && staged_counts && staged_bank == 1'(b)) begin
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
