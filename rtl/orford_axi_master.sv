module orford_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strb,
  input  logic         w_last,
  output logic         b_valid,
  input  logic         b_ready,
  output logic [1:0]   b_resp,

  output logic         axi_restart,

  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int PENDING_BITS = 5;
  localparam logic [PENDING_BITS-1:0] PENDING_LIMIT = 5'd16;

  logic core_open;
  logic core_live;
  logic core_live_q;
  logic restart_pending;
  logic axi_live;

  logic ar_fifo_wr_active;
  logic ar_fifo_rd_active;
  logic ar_fifo_rd_valid;
  logic ar_fifo_rd_ready;
  logic [43:0] ar_fifo_rd_data;
  logic ar_fifo_wr_ready;

  logic aw_fifo_wr_active;
  logic aw_fifo_rd_active;
  logic aw_fifo_rd_valid;
  logic aw_fifo_rd_ready;
  logic [43:0] aw_fifo_rd_data;
  logic aw_fifo_wr_ready;

  logic w_fifo_wr_active;
  logic w_fifo_rd_active;
  logic w_fifo_rd_valid;
  logic w_fifo_rd_ready;
  logic [143:0] w_fifo_rd_data;
  logic w_fifo_wr_ready;

  logic r_fifo_wr_active;
  logic r_fifo_rd_active;
  logic r_fifo_wr_valid;
  logic r_fifo_wr_ready;
  logic r_fifo_rd_valid;
  logic [130:0] r_fifo_rd_data;

  logic b_fifo_wr_active;
  logic b_fifo_rd_active;
  logic b_fifo_wr_valid;
  logic b_fifo_wr_ready;
  logic b_fifo_rd_valid;
  logic [1:0] b_fifo_rd_data;

  // core side
  assign core_live = ar_fifo_wr_active & aw_fifo_wr_active & w_fifo_wr_active & r_fifo_rd_active & b_fifo_rd_active;

  // the ports stay closed while any fifo is down and until the cycle after the restart
  // pulse, so nothing enters a fifo whose other half is still in reset
  assign core_open = core_live & ~restart_pending & ~axi_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_live_q <= 1'b0;
      restart_pending <= 1'b0;
      axi_restart <= 1'b0;
    end else begin
      core_live_q <= core_live;
      axi_restart <= restart_pending & core_live;
      if (core_live_q & ~core_live) begin
        restart_pending <= 1'b1;
      end else if (core_live) begin
        restart_pending <= 1'b0;
      end
    end
  end

  assign ar_ready = ar_fifo_wr_ready & core_open;
  assign aw_ready = aw_fifo_wr_ready & core_open;
  assign w_ready = w_fifo_wr_ready & core_open;
  assign r_valid = r_fifo_rd_valid & core_open;
  assign b_valid = b_fifo_rd_valid & core_open;
  assign r_data = r_fifo_rd_data[127:0];
  assign r_resp = r_fifo_rd_data[129:128];
  assign r_last = r_fifo_rd_data[130];
  assign b_resp = b_fifo_rd_data;

  // clock crossings
  // beats are 16 bytes, so the low four address bits are not carried
  orford_async_fifo #(
    .WIDTH(44),
    .DEPTH_LOG2(2)
  ) u_ar_fifo (
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_valid(ar_valid & core_open),
    .wr_ready(ar_fifo_wr_ready),
    .wr_data({ar_len, ar_addr[39:4]}),
    .wr_active(ar_fifo_wr_active),
    .rd_clk(axi_clk),
    .rd_rst_n(axi_rst_n),
    .rd_valid(ar_fifo_rd_valid),
    .rd_ready(ar_fifo_rd_ready),
    .rd_data(ar_fifo_rd_data),
    .rd_active(ar_fifo_rd_active)
  );

  orford_async_fifo #(
    .WIDTH(44),
    .DEPTH_LOG2(2)
  ) u_aw_fifo (
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_valid(aw_valid & core_open),
    .wr_ready(aw_fifo_wr_ready),
    .wr_data({aw_len, aw_addr[39:4]}),
    .wr_active(aw_fifo_wr_active),
    .rd_clk(axi_clk),
    .rd_rst_n(axi_rst_n),
    .rd_valid(aw_fifo_rd_valid),
    .rd_ready(aw_fifo_rd_ready),
    .rd_data(aw_fifo_rd_data),
    .rd_active(aw_fifo_rd_active)
  );

  orford_async_fifo #(
    .WIDTH(144),
    .DEPTH_LOG2(3)
  ) u_w_fifo (
    .wr_clk(clk),
    .wr_rst_n(rst_n),
    .wr_valid(w_valid & core_open),
    .wr_ready(w_fifo_wr_ready),
    .wr_data({w_strb, w_data}),
    .wr_active(w_fifo_wr_active),
    .rd_clk(axi_clk),
    .rd_rst_n(axi_rst_n),
    .rd_valid(w_fifo_rd_valid),
    .rd_ready(w_fifo_rd_ready),
    .rd_data(w_fifo_rd_data),
    .rd_active(w_fifo_rd_active)
  );

  orford_async_fifo #(
    .WIDTH(131),
    .DEPTH_LOG2(3)
  ) u_r_fifo (
    .wr_clk(axi_clk),
    .wr_rst_n(axi_rst_n),
    .wr_valid(r_fifo_wr_valid),
    .wr_ready(r_fifo_wr_ready),
    .wr_data({axi_rlast, axi_rresp, axi_rdata}),
    .wr_active(r_fifo_wr_active),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_valid(r_fifo_rd_valid),
    .rd_ready(r_ready & core_open),
    .rd_data(r_fifo_rd_data),
    .rd_active(r_fifo_rd_active)
  );

  orford_async_fifo #(
    .WIDTH(2),
    .DEPTH_LOG2(2)
  ) u_b_fifo (
    .wr_clk(axi_clk),
    .wr_rst_n(axi_rst_n),
    .wr_valid(b_fifo_wr_valid),
    .wr_ready(b_fifo_wr_ready),
    .wr_data(axi_bresp),
    .wr_active(b_fifo_wr_active),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_valid(b_fifo_rd_valid),
    .rd_ready(b_ready & core_open),
    .rd_data(b_fifo_rd_data),
    .rd_active(b_fifo_rd_active)
  );

  // axi side
  // new bursts start only while every fifo has both halves up, because bursts counted
  // while one is down belong to core state that a reset has cleared
  // the flag is registered, and in its one late cycle the fifo halves themselves refuse
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_live <= 1'b0;
    end else begin
      axi_live <= ar_fifo_rd_active & aw_fifo_rd_active & w_fifo_rd_active & r_fifo_wr_active & b_fifo_wr_active;
    end
  end

  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;

  // read address
  logic                    ar_held;
  logic [35:0]             ar_beat_addr;
  logic                    ar_load;
  logic                    r_done;
  logic [PENDING_BITS-1:0] read_pending;
  logic [PENDING_BITS-1:0] read_pending_next;
  logic [PENDING_BITS-1:0] read_stale;
  logic                    r_drop;

  assign ar_load = axi_live & ar_fifo_rd_valid & (~ar_held | axi_arready) & (read_pending != PENDING_LIMIT);
  assign ar_fifo_rd_ready = ar_load;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held <= 1'b0;
    end else if (ar_load) begin
      ar_held <= 1'b1;
    end else if (axi_arready) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_load) begin
      ar_beat_addr <= ar_fifo_rd_data[35:0];
      axi_arlen <= ar_fifo_rd_data[43:36];
    end
  end

  assign axi_araddr = {ar_beat_addr, 4'd0};

  assign axi_arvalid = ar_held & axi_rst_n;

  // read data
  // bursts issued before a core reset are drained here and never reach the new core state
  assign r_drop = ~axi_live | (read_stale != '0);
  assign axi_rready = axi_rst_n & (r_drop | r_fifo_wr_ready);
  assign r_fifo_wr_valid = axi_rvalid & ~r_drop;
  assign r_done = axi_rvalid & axi_rready & axi_rlast & (read_pending != '0);
  assign read_pending_next = read_pending + {{(PENDING_BITS - 1) {1'b0}}, ar_load} - {{(PENDING_BITS - 1) {1'b0}}, r_done};

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_pending <= '0;
      read_stale <= '0;
    end else begin
      read_pending <= read_pending_next;
      if (!axi_live) begin
        read_stale <= read_pending_next;
      end else if (r_done && read_stale != '0) begin
        read_stale <= read_stale - 1'b1;
      end
    end
  end

  // write address
  logic                    aw_held;
  logic [35:0]             aw_beat_addr;
  logic                    aw_load;
  logic                    b_done;
  logic [PENDING_BITS-1:0] write_pending;
  logic [PENDING_BITS-1:0] write_pending_next;
  logic [PENDING_BITS-1:0] write_stale;
  logic                    b_drop;

  // bursts owed their data, at most two from address to last beat
  logic [7:0]              burst_len [2];
  logic                    burst_head;
  logic                    burst_tail;
  logic [1:0]              burst_count;
  logic [1:0]              burst_count_next;
  logic [7:0]              beat_count;
  logic [1:0]              flush_count;
  logic [1:0]              data_open;

  logic                    w_held;
  logic                    w_load;
  logic                    w_flush;
  logic                    w_beat_ready;
  logic                    w_beat_last;

  assign aw_load = axi_live & aw_fifo_rd_valid & (~aw_held | axi_awready) & (write_pending != PENDING_LIMIT) & (data_open != 2'd2);
  assign aw_fifo_rd_ready = aw_load;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
    end else if (aw_load) begin
      aw_held <= 1'b1;
    end else if (axi_awready) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_load) begin
      aw_beat_addr <= aw_fifo_rd_data[35:0];
      axi_awlen <= aw_fifo_rd_data[43:36];
    end
  end

  assign axi_awaddr = {aw_beat_addr, 4'd0};

  assign axi_awvalid = aw_held & axi_rst_n;

  // write data
  // after a core reset the w fifo is empty, so the beats still owed go out with zero strobes
  assign w_flush = ~axi_live | (flush_count != 2'd0);
  assign w_beat_ready = (burst_count != 2'd0) & (w_flush | w_fifo_rd_valid);
  assign w_load = w_beat_ready & (~w_held | axi_wready);
  assign w_fifo_rd_ready = w_load & ~w_flush;
  assign w_beat_last = (beat_count == burst_len[burst_head]);
  assign burst_count_next = burst_count + {1'b0, aw_load} - {1'b0, w_load & w_beat_last};

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      burst_head <= 1'b0;
      burst_tail <= 1'b0;
      burst_count <= 2'd0;
      beat_count <= 8'd0;
      flush_count <= 2'd0;
      data_open <= 2'd0;
    end else begin
      burst_count <= burst_count_next;
      data_open <= data_open + {1'b0, aw_load} - {1'b0, axi_wvalid & axi_wready & axi_wlast};
      if (aw_load) begin
        burst_tail <= ~burst_tail;
      end
      if (w_load) begin
        if (w_beat_last) begin
          burst_head <= ~burst_head;
          beat_count <= 8'd0;
        end else begin
          beat_count <= beat_count + 8'd1;
        end
      end
      if (!axi_live) begin
        flush_count <= burst_count_next;
      end else if (w_load && w_beat_last && flush_count != 2'd0) begin
        flush_count <= flush_count - 2'd1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_load) begin
      burst_len[burst_tail] <= aw_fifo_rd_data[43:36];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      w_held <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      w_held <= 1'b1;
      axi_wlast <= w_beat_last;
    end else if (axi_wready) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_load) begin
      if (w_flush) begin
        axi_wdata <= '0;
        axi_wstrb <= '0;
      end else begin
        axi_wdata <= w_fifo_rd_data[127:0];
        axi_wstrb <= w_fifo_rd_data[143:128];
      end
    end
  end

  assign axi_wvalid = w_held & axi_rst_n;

  // write response
  assign b_drop = ~axi_live | (write_stale != '0);
  assign axi_bready = axi_rst_n & (b_drop | b_fifo_wr_ready);
  assign b_fifo_wr_valid = axi_bvalid & ~b_drop;
  assign b_done = axi_bvalid & axi_bready & (write_pending != '0);
  assign write_pending_next = write_pending + {{(PENDING_BITS - 1) {1'b0}}, aw_load} - {{(PENDING_BITS - 1) {1'b0}}, b_done};

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_pending <= '0;
      write_stale <= '0;
    end else begin
      write_pending <= write_pending_next;
      if (!axi_live) begin
        write_stale <= write_pending_next;
      end else if (b_done && write_stale != '0) begin
        write_stale <= write_stale - 1'b1;
      end
    end
  end

endmodule
