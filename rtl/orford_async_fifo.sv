module orford_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_active,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_active
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = {2'b11, {(DEPTH_LOG2 - 1) {1'b0}}};

  logic             wr_half_rst_n;
  logic             rd_half_rst_n;
  logic             wr_peer_up;
  logic             rd_peer_up;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] wr_side_rd_gray;
  logic                wr_full;
  logic                push;

  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic [DEPTH_LOG2:0] rd_side_wr_gray;
  logic                rd_empty;
  logic                pop;

  // a half enters reset at once with its own domain and two edges of its own
  // clock after the other domain, so nothing it drives moves between its edges
  orford_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_n_in(wr_rst_n),
    .peer_rst_n(rd_rst_n),
    .rst_n_out(wr_half_rst_n)
  );

  orford_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n_in(rd_rst_n),
    .peer_rst_n(wr_rst_n),
    .rst_n_out(rd_half_rst_n)
  );

  // each half waits for the other to leave reset
  orford_sync u_wr_peer (
    .clk(wr_clk),
    .rst_n(wr_half_rst_n),
    .d(rd_half_rst_n),
    .q(wr_peer_up)
  );

  orford_sync u_rd_peer (
    .clk(rd_clk),
    .rst_n(rd_half_rst_n),
    .d(wr_half_rst_n),
    .q(rd_peer_up)
  );

  assign wr_active = wr_half_rst_n & wr_peer_up;
  assign rd_active = rd_half_rst_n & rd_peer_up;

  // write half
  assign wr_ready = wr_active & ~wr_full;
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {{DEPTH_LOG2 {1'b0}}, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (!wr_half_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == (wr_side_rd_gray ^ FULL_MASK));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  orford_sync #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_half_rst_n),
    .d(rd_gray),
    .q(wr_side_rd_gray)
  );

  // read half
  assign rd_valid = rd_active & ~rd_empty;
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + {{DEPTH_LOG2 {1'b0}}, pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_half_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= (rd_gray_next == rd_side_wr_gray);
    end
  end

  orford_sync #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_half_rst_n),
    .d(wr_gray),
    .q(rd_side_wr_gray)
  );

endmodule
