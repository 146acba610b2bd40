module orford
  import orford_pkg::*;
#(
  parameter int NUM_CONTEXTS = 1
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [127:0] cu_data,

  output logic         mo_valid,
  input  logic         mo_ready,
  output logic [127:0] mo_data,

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

  localparam int N = NUM_CONTEXTS;

  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  // intake to contexts
  logic [N-1:0]        q_valid;
  logic [N-1:0]        q_ready;
  logic [N-1:0][127:0] q_data;

  // contexts to motion out
  logic [N-1:0]        out_valid;
  logic [N-1:0]        out_ready;
  logic [N-1:0][127:0] out_data;

  // line buffer
  logic [N-1:0][1:0]       lb_rd_valid;
  logic [N-1:0][1:0][10:0] lb_rd_addr;
  logic [N-1:0][1:0]       lb_rd_grant;
  logic [N-1:0][1:0][87:0] lb_rd_data;
  logic [N-1:0]            lb_wr_valid;
  logic [N-1:0]            lb_wr_ready;
  logic [N-1:0][10:0]      lb_wr_addr;
  logic [N-1:0][87:0]      lb_wr_data;
  logic [N-1:0]            lb_wr_done;

  // collocated loader
  logic [N-1:0]        col_req_valid;
  logic [N-1:0]        col_req_ready;
  logic [N-1:0][39:0]  col_req_addr;
  logic [N-1:0]        col_req_bank;
  logic [N-1:0]        win_hdr_valid;
  logic                win_hdr_bank;
  logic [287:0]        win_hdr_table;
  logic [N-1:0]        win_wr_valid;
  logic [N-1:0]        win_wr_ready;
  logic                win_wr_bank;
  logic [7:0]          win_wr_index;
  logic [81:0]         win_wr_record;
  logic [27:0]         read_slot;
  logic                read_slot_held;

  // temporal writer
  logic [N-1:0]        done_valid;
  logic [N-1:0]        done_ready;
  logic [N-1:0][39:0]  done_addr;
  logic [N-1:0][287:0] done_table;
  logic [N-1:0][2:0]   done_quarters;
  logic [N-1:0]             twr_rd_valid;
  logic [N-1:0]             twr_rd_pair;
  logic [N-1:0][1:0]        twr_rd_ready;
  logic [N-1:0][7:0]        twr_rd_index;
  logic [N-1:0][1:0][81:0]  twr_rd_data;
  logic [N-1:0][1:0]        twr_rd_data_valid;

  // axi master, core side
  logic         ar_valid;
  logic         ar_ready;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         r_valid;
  logic         r_ready;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         aw_valid;
  logic         aw_ready;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         w_valid;
  logic         w_ready;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_resp;
  logic         axi_restart;

  // wavefront
  logic [N-1:0] wave_out;
  logic [N-1:0] wave_out_last;
  logic [N-1:0] wave_in_row;
  logic [N-1:0] wave_in_picture;

  assign scan_out = '0;

  // resets
  orford_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .peer_rst_n(1'b1),
    .rst_n_out(core_rst_sync_n)
  );

  orford_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .peer_rst_n(1'b1),
    .rst_n_out(axi_rst_sync_n)
  );

  orford_intake #(
    .NUM_CONTEXTS(N)
  ) u_intake (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_data(cu_data),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data)
  );

  // a finished row releases the next row of its picture, or row 0 of the next picture when it is the last row.
  // last rows are announced per context, so that row 0 counts only the context of the previous last row
  assign wave_in_picture = wave_out & wave_out_last;

  for (genvar k = 0; k < N; k++) begin : g_context
    localparam int PREVIOUS = (k + N - 1) % N;

    assign wave_in_row[k] = wave_out[PREVIOUS] & ~wave_out_last[PREVIOUS];

    orford_context #(
      .CONTEXT_ID(k),
      .NUM_CONTEXTS(N)
    ) u_context (
      .clk(clk),
      .rst_n(core_rst_sync_n),
      .q_valid(q_valid[k]),
      .q_ready(q_ready[k]),
      .q_data(q_data[k]),
      .out_valid(out_valid[k]),
      .out_ready(out_ready[k]),
      .out_data(out_data[k]),
      .lb_rd_valid(lb_rd_valid[k]),
      .lb_rd_addr(lb_rd_addr[k]),
      .lb_rd_grant(lb_rd_grant[k]),
      .lb_rd_data(lb_rd_data[k]),
      .lb_wr_valid(lb_wr_valid[k]),
      .lb_wr_ready(lb_wr_ready[k]),
      .lb_wr_addr(lb_wr_addr[k]),
      .lb_wr_data(lb_wr_data[k]),
      .lb_wr_done(lb_wr_done[k]),
      .col_req_valid(col_req_valid[k]),
      .col_req_ready(col_req_ready[k]),
      .col_req_addr(col_req_addr[k]),
      .col_req_bank(col_req_bank[k]),
      .win_hdr_valid(win_hdr_valid[k]),
      .win_hdr_bank(win_hdr_bank),
      .win_hdr_table(win_hdr_table),
      .win_wr_valid(win_wr_valid[k]),
      .win_wr_ready(win_wr_ready[k]),
      .win_wr_bank(win_wr_bank),
      .win_wr_index(win_wr_index),
      .win_wr_record(win_wr_record),
      .done_valid(done_valid[k]),
      .done_ready(done_ready[k]),
      .done_addr(done_addr[k]),
      .done_table(done_table[k]),
      .done_quarters(done_quarters[k]),
      .twr_rd_valid(twr_rd_valid[k]),
      .twr_rd_pair(twr_rd_pair[k]),
      .twr_rd_ready(twr_rd_ready[k]),
      .twr_rd_index(twr_rd_index[k]),
      .twr_rd_data(twr_rd_data[k]),
      .twr_rd_data_valid(twr_rd_data_valid[k]),
      .wave_in_row(wave_in_row[k]),
      .wave_in_picture(wave_in_picture),
      .wave_out(wave_out[k]),
      .wave_out_last(wave_out_last[k])
    );
  end

  orford_line_buffer #(
    .NUM_CONTEXTS(N)
  ) u_line_buffer (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .rd_valid(lb_rd_valid),
    .rd_addr(lb_rd_addr),
    .rd_grant(lb_rd_grant),
    .rd_data(lb_rd_data),
    .wr_valid(lb_wr_valid),
    .wr_ready(lb_wr_ready),
    .wr_addr(lb_wr_addr),
    .wr_data(lb_wr_data),
    .wr_done(lb_wr_done)
  );

  orford_col_loader #(
    .NUM_CONTEXTS(N)
  ) u_col_loader (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .col_req_valid(col_req_valid),
    .col_req_ready(col_req_ready),
    .col_req_addr(col_req_addr),
    .col_req_bank(col_req_bank),
    .win_hdr_valid(win_hdr_valid),
    .win_hdr_bank(win_hdr_bank),
    .win_hdr_table(win_hdr_table),
    .win_wr_valid(win_wr_valid),
    .win_wr_ready(win_wr_ready),
    .win_wr_bank(win_wr_bank),
    .win_wr_index(win_wr_index),
    .win_wr_record(win_wr_record),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .axi_restart(axi_restart),
    .read_slot(read_slot),
    .read_slot_held(read_slot_held)
  );

  orford_tmv_writer #(
    .NUM_CONTEXTS(N)
  ) u_tmv_writer (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_addr(done_addr),
    .done_table(done_table),
    .done_quarters(done_quarters),
    .twr_rd_valid(twr_rd_valid),
    .twr_rd_pair(twr_rd_pair),
    .twr_rd_ready(twr_rd_ready),
    .twr_rd_index(twr_rd_index),
    .twr_rd_data(twr_rd_data),
    .twr_rd_data_valid(twr_rd_data_valid),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_resp(b_resp),
    .axi_restart(axi_restart),
    .read_slot(read_slot),
    .read_slot_held(read_slot_held)
  );

  orford_axi_master u_axi_master (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_resp(b_resp),
    .axi_restart(axi_restart),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

  orford_motion_out #(
    .NUM_CONTEXTS(N)
  ) u_motion_out (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready),
    .mo_data(mo_data)
  );

endmodule
