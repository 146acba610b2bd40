module orford_context
  import orford_pkg::*;
#(
  parameter int CONTEXT_ID = 0,
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  q_valid,
  output logic                  q_ready,
  input  logic [127:0]          q_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_data,

  output logic [1:0]            lb_rd_valid,
  output logic [1:0][10:0]      lb_rd_addr,
  input  logic [1:0]            lb_rd_grant,
  input  logic [1:0][87:0]      lb_rd_data,
  output logic                  lb_wr_valid,
  input  logic                  lb_wr_ready,
  output logic [10:0]           lb_wr_addr,
  output logic [87:0]           lb_wr_data,
  input  logic                  lb_wr_done,

  output logic                  col_req_valid,
  input  logic                  col_req_ready,
  output logic [39:0]           col_req_addr,
  output logic                  col_req_bank,
  input  logic                  win_hdr_valid,
  input  logic                  win_hdr_bank,
  input  logic [287:0]          win_hdr_table,
  input  logic                  win_wr_valid,
  output logic                  win_wr_ready,
  input  logic                  win_wr_bank,
  input  logic [7:0]            win_wr_index,
  input  logic [81:0]           win_wr_record,

  output logic                  done_valid,
  input  logic                  done_ready,
  output logic [39:0]           done_addr,
  output logic [287:0]          done_table,
  output logic [2:0]            done_quarters,
  input  logic                  twr_rd_valid,
  input  logic                  twr_rd_pair,
  output logic [1:0]            twr_rd_ready,
  input  logic [7:0]            twr_rd_index,
  output logic [1:0][81:0]      twr_rd_data,
  output logic [1:0]            twr_rd_data_valid,

  input  logic                  wave_in_row,
  input  logic [NUM_CONTEXTS-1:0] wave_in_picture,
  output logic                  wave_out,
  output logic                  wave_out_last
);

  // above two contexts the cu table has sixteen entries, so that the write-back can fall behind
  // while the temporal writer reads this context's banks 0 and 2 for a quarter burst
  localparam int ENTRY_BITS = NUM_CONTEXTS > 2 ? 4 : 3;
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam bit OWN_RECORDS = ENTRY_BITS > 3;

  // configuration
  logic                   config_apply;
  logic [10:0]            first_ctu_addr;
  logic [9:0]             pic_width8;
  logic [9:0]             pic_height8;
  logic [3:0]             num_ref_l0;
  logic [3:0]             num_ref_l1;
  logic                   col_from_l0;
  logic                   tmvp_enable;
  logic [2:0]             max_merge;
  logic [27:0]            cur_base;
  logic [27:0]            col_base;
  logic [1:0][14:0][15:0] poc16;
  logic [1:0][14:0]       long_term;
  logic [1:0][14:0][7:0]  diff8;
  logic                   no_backward;
  logic                   b_slice;
  logic [6:0]             width_ctus;
  logic [6:0]             height_ctus;
  logic [287:0]           slot_table;

  logic         idle;

  // stage 2
  logic            s_busy;
  logic            s_exit;
  cu_info_t        s_info;
  logic [4:0]      s_posavail;
  logic [4:0][2:0] s_source;
  logic [4:0][2:0] s_tag;
  logic [4:0][ENTRY_BITS-1:0] s_entry;
  logic [4:0][ENTRY_BITS-1:0] kept_entry;
  logic [4:0][87:0] kept_record;
  logic [4:0][1:0] s_arrive;
  logic [4:0]      s_lb;
  logic [4:0][1:0] s_bank;
  logic [1:0]      s_col_read;
  logic [1:0]      s_col_bank;
  logic [1:0][1:0] s_col_arrive;
  logic            parity;

  logic            alloc;
  logic            alloc_last_of_ctu;
  logic            alloc_last_row;
  logic [5:0]      alloc_ctu_col;
  logic [10:0]     alloc_ctu_addr;
  logic [ENTRY_BITS-1:0]   alloc_tag;
  logic                    table_full;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_parity;
  logic [ENTRIES-1:0]      entry_edges_done;
  logic [ENTRIES-1:0][4:0] entry_x4;
  logic [ENTRIES-1:0][4:0] entry_y4;
  logic [ENTRIES-1:0][2:0] entry_log2w;
  logic [ENTRIES-1:0][2:0] entry_log2h;
  logic [ENTRY_BITS:0]     fm_unretired;
  logic            loop_room;
  logic            store_idle;

  logic [3:0]      store_read_ce;
  logic [3:0][7:0] store_read_addr;
  logic [3:0][87:0] store_rdata;
  logic [1:0]      win_read_ce;
  logic [1:0][7:0] win_read_addr;
  logic [1:0][111:0] win_rdata;
  logic [1:0]      win_request;
  logic [1:0]      win_loaded;
  logic [1:0][8:0] win_fill;
  logic [1:0][287:0] win_table;

  // flight and scaling stages
  typedef struct packed {
    cu_info_t        info;
    logic [4:0]      posavail;
    logic [4:0][2:0] source;
    logic [4:0][2:0] tag;
    logic [4:0][1:0] arrive;
    logic [4:0]      lb;
    logic [4:0][1:0] bank;
    logic [1:0]      col_read;
    logic [1:0]      col_bank;
    logic [1:0][1:0] col_arrive;
  } flight_t;

  logic              f_valid;
  flight_t           f_cu;
  logic              g_valid;
  flight_t           g_cu;
  logic              t1_valid;
  flight_t           t1_cu;
  logic [4:0][87:0]  t1_record;
  logic              t2_valid;
  flight_t           t2_cu;
  logic [4:0][87:0]  t2_record;

  flight_t           s_cu;
  logic [4:0][87:0]  early_record;
  logic [1:0][111:0] early_col;
  logic [4:0][87:0]  t1_in_record;
  logic [1:0][111:0] t1_in_col;

  logic              t1_advance;
  logic              t2_advance;
  logic              present_t1;
  logic              present_g;
  logic              g_to_t1;
  logic              t1_to_t2;
  flight_t           fm_cu;
  logic [4:0][87:0]  fm_in_record;
  logic              fm_in_ready;
  logic              fm_busy;
  logic              fm_waiting;
  logic [2:0]        in_flight;
  logic              credit_ok;
  logic              old_in_flight;

  logic [87:0]       corner;
  logic [87:0]       column;
  logic [2:0]        column_waiting;

  logic [1:0]        col_avail;
  logic [1:0][35:0]  col_mv;

  logic              fm_write;
  logic [2:0]        fm_write_tag;
  logic [RECENT_RECORDS-1:0]       recent_valid;
  logic [RECENT_RECORDS-1:0][2:0]  recent_tag;
  logic [RECENT_RECORDS-1:0][87:0] recent_record;
  logic              loop_start;
  logic              loop_column0;
  logic [87:0]       loop_a1;

  orford_ctx_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .apply(config_apply),
    .item(q_data),
    .first_ctu_addr(first_ctu_addr),
    .pic_width8(pic_width8),
    .pic_height8(pic_height8),
    .num_ref_l0(num_ref_l0),
    .num_ref_l1(num_ref_l1),
    .col_from_l0(col_from_l0),
    .tmvp_enable(tmvp_enable),
    .max_merge(max_merge),
    .cur_base(cur_base),
    .col_base(col_base),
    .poc16(poc16),
    .long_term(long_term),
    .diff8(diff8),
    .no_backward(no_backward),
    .b_slice(b_slice),
    .width_ctus(width_ctus),
    .height_ctus(height_ctus),
    .slot_table(slot_table)
  );

  // queue read; a configuration item waits until every older cu has left the context
  logic is_config;
  logic new_picture;
  logic s_ready;

  assign is_config = q_data[SLOT_KIND_HI:SLOT_KIND_LO] == KIND_CONFIG;
  assign q_ready = is_config ? idle : s_ready;
  assign config_apply = q_valid & is_config & idle;
  assign new_picture = config_apply && q_data[CFG_SUBTYPE_HI:CFG_SUBTYPE_LO] == CFG_SLICE && q_data[CFG_NEW_PICTURE];

  assign idle = ~s_busy & ~f_valid & ~g_valid & ~t1_valid & ~t2_valid & ~fm_busy & store_idle;

  // stage 2
  orford_neighbor_fetch #(
    .CONTEXT_ID(CONTEXT_ID),
    .NUM_CONTEXTS(NUM_CONTEXTS),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_neighbor_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(q_valid & ~is_config),
    .in_item(q_data),
    .in_ready(s_ready),
    .busy(s_busy),
    .config_apply(config_apply),
    .picture_start(new_picture),
    .pic_width8(pic_width8),
    .pic_height8(pic_height8),
    .first_ctu_addr(first_ctu_addr),
    .width_ctus(width_ctus),
    .height_ctus(height_ctus),
    .tmvp_enable(tmvp_enable),
    .col_base(col_base),
    .entry_valid(entry_valid),
    .entry_parity(entry_parity),
    .entry_edges_done(entry_edges_done),
    .entry_x4(entry_x4),
    .entry_y4(entry_y4),
    .entry_log2w(entry_log2w),
    .entry_log2h(entry_log2h),
    .alloc_tag(alloc_tag),
    .alloc(alloc),
    .alloc_last_of_ctu(alloc_last_of_ctu),
    .alloc_last_row(alloc_last_row),
    .alloc_ctu_col(alloc_ctu_col),
    .alloc_ctu_addr(alloc_ctu_addr),
    .credit_ok(credit_ok),
    .colreg_final(column_waiting == '0),
    .old_in_flight(old_in_flight),
    .parity(parity),
    .store_read_ce(store_read_ce),
    .store_read_addr(store_read_addr),
    .lb_rd_valid(lb_rd_valid),
    .lb_rd_addr(lb_rd_addr),
    .lb_rd_grant(lb_rd_grant),
    .win_read_ce(win_read_ce),
    .win_read_addr(win_read_addr),
    .win_loaded(win_loaded),
    .win_fill(win_fill),
    .win_request(win_request),
    .col_req_valid(col_req_valid),
    .col_req_ready(col_req_ready),
    .col_req_addr(col_req_addr),
    .col_req_bank(col_req_bank),
    .wave_in_row(wave_in_row),
    .wave_in_picture(wave_in_picture),
    .out_valid(s_exit),
    .out_info(s_info),
    .out_posavail(s_posavail),
    .out_source(s_source),
    .out_tag(s_tag),
    .out_entry(s_entry),
    .out_arrive(s_arrive),
    .out_lb(s_lb),
    .out_bank(s_bank),
    .out_col_read(s_col_read),
    .out_col_bank(s_col_bank),
    .out_col_arrive(s_col_arrive)
  );

  orford_motion_store #(
    .TWR_PAIRS(NUM_CONTEXTS > 2),
    .EARLY_QUARTERS(NUM_CONTEXTS > 1),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_motion_store (
    .clk(clk),
    .rst_n(rst_n),
    .alloc(alloc),
    .alloc_x4(s_info.x4),
    .alloc_y4(s_info.y4),
    .alloc_log2w(s_info.log2w),
    .alloc_log2h(s_info.log2h),
    .alloc_parity(parity),
    .alloc_last_of_ctu(alloc_last_of_ctu),
    .alloc_last_row(alloc_last_row),
    .alloc_ctu_col(alloc_ctu_col),
    .alloc_ctu_addr(alloc_ctu_addr),
    .alloc_tag(alloc_tag),
    .table_full(table_full),
    .entry_valid(entry_valid),
    .entry_parity(entry_parity),
    .entry_edges_done(entry_edges_done),
    .entry_x4(entry_x4),
    .entry_y4(entry_y4),
    .entry_log2w(entry_log2w),
    .entry_log2h(entry_log2h),
    .fm_unretired(fm_unretired),
    .loop_room(loop_room),
    .idle(store_idle),
    .fm_write(fm_write),
    .fm_tag(fm_write_tag),
    .recent_valid(recent_valid),
    .recent_tag(recent_tag),
    .recent_record(recent_record),
    .kept_entry(kept_entry),
    .kept_record(kept_record),
    .read_ce(store_read_ce),
    .read_addr(store_read_addr),
    .read_data(store_rdata),
    .cur_base(cur_base),
    .slot_table(slot_table),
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
    .lb_wr_valid(lb_wr_valid),
    .lb_wr_ready(lb_wr_ready),
    .lb_wr_addr(lb_wr_addr),
    .lb_wr_data(lb_wr_data),
    .lb_wr_done(lb_wr_done),
    .wave_out(wave_out),
    .wave_out_last(wave_out_last)
  );

  orford_col_window u_col_window (
    .clk(clk),
    .rst_n(rst_n),
    .request(win_request),
    .hdr_valid(win_hdr_valid),
    .hdr_bank(win_hdr_bank),
    .hdr_table(win_hdr_table),
    .wr_valid(win_wr_valid),
    .wr_ready(win_wr_ready),
    .wr_bank(win_wr_bank),
    .wr_index(win_wr_index),
    .wr_record(win_wr_record),
    .read_ce(win_read_ce),
    .read_addr(win_read_addr),
    .read_data(win_rdata),
    .loaded(win_loaded),
    .fill(win_fill),
    .table_data(win_table)
  );

  // stage 2 leaves three cus at most between itself and the loop, one for each holding stage
  assign in_flight = 3'(f_valid) + 3'(g_valid) + 3'(t1_valid) + 3'(t2_valid) + 3'(fm_waiting);
  assign credit_ok = in_flight <= 3'd2;
  assign old_in_flight = (f_valid & (f_cu.info.parity != parity)) | (g_valid & (g_cu.info.parity != parity));

  // read data lands two edges after its request. data of the last round goes straight into the
  // first scaling stage; earlier rounds of a cu park in one shared set of registers, which is
  // enough because a cu with more than one round leaves stage 2 at least two cycles after the
  // previous one
  function automatic logic [87:0] bank_data(input flight_t cu, input int slot);
    bank_data = cu.lb[slot] ? lb_rd_data[cu.bank[slot][0]] : store_rdata[cu.bank[slot]];
  endfunction

  always_comb begin
    s_cu.info = s_info;
    s_cu.posavail = s_posavail;
    s_cu.source = s_source;
    s_cu.tag = s_tag;
    s_cu.arrive = s_arrive;
    s_cu.lb = s_lb;
    s_cu.bank = s_bank;
    s_cu.col_read = s_col_read;
    s_cu.col_bank = s_col_bank;
    s_cu.col_arrive = s_col_arrive;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (s_exit && s_cu.source[i] == SOURCE_READ && s_cu.arrive[i] == 2'd0) begin
        early_record[i] <= bank_data(s_cu, i);
      end else if (f_valid && f_cu.source[i] == SOURCE_READ && f_cu.arrive[i] == 2'd1) begin
        early_record[i] <= bank_data(f_cu, i);
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (s_exit && s_cu.col_read[c] && s_cu.col_arrive[c] == 2'd0) begin
        early_col[c] <= win_rdata[s_cu.col_bank[c]];
      end else if (f_valid && f_cu.col_read[c] && f_cu.col_arrive[c] == 2'd1) begin
        early_col[c] <= win_rdata[f_cu.col_bank[c]];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      case (g_cu.source[i])
        SOURCE_READ: t1_in_record[i] = g_cu.arrive[i] == 2'd2 ? bank_data(g_cu, i) : early_record[i];
        SOURCE_DATA: t1_in_record[i] = column;
        SOURCE_CORNER: t1_in_record[i] = corner;
        default: t1_in_record[i] = '0;
      endcase
      if (OWN_RECORDS && g_cu.source[i] == SOURCE_KEPT) begin
        t1_in_record[i] = kept_record[i];
      end
    end
    for (int c = 0; c < 2; c++) begin
      t1_in_col[c] = !g_cu.col_read[c] ? 112'd0 : g_cu.col_arrive[c] == 2'd2 ? win_rdata[g_cu.col_bank[c]] : early_col[c];
    end
  end

  // a cu without a temporal candidate skips the scaling stages that are empty ahead of it
  assign present_t1 = ~t2_valid & t1_valid & ~t1_cu.info.temporal;
  assign present_g = ~t2_valid & ~t1_valid & g_valid & ~g_cu.info.temporal;
  assign t2_advance = t2_valid & fm_in_ready;
  assign t1_advance = t1_valid & ((present_t1 & fm_in_ready) | ~t2_valid | t2_advance);
  assign t1_to_t2 = t1_advance & ~(present_t1 & fm_in_ready);
  assign g_to_t1 = g_valid & ~(present_g & fm_in_ready);

  // a cu reaching the first scaling stage finds it free; stage 2 keeps enough room for that
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(g_to_t1 && t1_valid && !t1_advance));
      assert (!(t1_to_t2 && t2_valid && !t2_advance));
    end
  end

  always_comb begin
    if (t2_valid) begin
      fm_cu = t2_cu;
      fm_in_record = t2_record;
    end else if (t1_valid) begin
      fm_cu = t1_cu;
      fm_in_record = t1_record;
    end else begin
      fm_cu = g_cu;
      fm_in_record = t1_in_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      f_valid <= s_exit;
      g_valid <= f_valid;
      t1_valid <= g_to_t1 | (t1_valid & ~t1_advance);
      t2_valid <= t1_to_t2 | (t2_valid & ~t2_advance);
    end
  end

  always_ff @(posedge clk) begin
    f_cu <= s_cu;
    g_cu <= f_cu;
    if (g_to_t1) begin
      t1_cu <= g_cu;
      t1_record <= t1_in_record;
    end
    if (t1_to_t2) begin
      t2_cu <= t1_cu;
      t2_record <= t1_record;
    end
  end

  // a kept record is taken from the store when the cu reaches the gather stage
  if (OWN_RECORDS) begin : g_kept
    logic [4:0][ENTRY_BITS-1:0] f_entry;
    logic [4:0][ENTRY_BITS-1:0] g_entry;

    always_ff @(posedge clk) begin
      f_entry <= s_entry;
      g_entry <= f_entry;
    end

    assign kept_entry = g_entry;
  end else begin : g_read
    assign kept_entry = '0;
  end

  // above-left of a cu on the ctu's top row: the B1 record of the previous such cu
  always_ff @(posedge clk) begin
    if (g_valid && g_cu.info.y4 == '0) begin
      corner <= t1_in_record[SLOT_B1];
    end
  end

  // above-left of a cu in column 0 once column 31 of this ctu is written: the A1 of the cu above
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_waiting <= '0;
    end else begin
      column_waiting <= column_waiting + 3'(s_exit & (s_info.x4 == '0)) - 3'(loop_start & loop_column0);
    end
    if (loop_start && loop_column0) begin
      column <= loop_a1;
    end
  end

  // the first scaling stage loads behind every cu at the gather stage, which either enters
  // the first stage or passes it empty, so its enable does not wait for the loop's ready
  orford_temporal_scale u_temporal_scale (
    .clk(clk),
    .load_first(g_valid),
    .load_second(t1_to_t2),
    .info(g_cu.info),
    .br_read(g_cu.col_read[0]),
    .br_record(t1_in_col[0]),
    .centre_record(t1_in_col[1]),
    .br_bank(g_cu.col_bank[0]),
    .centre_bank(g_cu.col_bank[1]),
    .window_table(win_table),
    .b_slice(b_slice),
    .no_backward(no_backward),
    .col_from_l0(col_from_l0),
    .long_term(long_term),
    .diff8(diff8),
    .col_avail(col_avail),
    .col_mv(col_mv)
  );

  logic [4:0] fm_in_pending;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      fm_in_pending[i] = fm_cu.source[i] == SOURCE_PENDING;
    end
  end

  orford_final_motion #(
    .CONTEXT_ID(CONTEXT_ID)
  ) u_final_motion (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(t2_valid | present_t1 | present_g),
    .in_ready(fm_in_ready),
    .in_info(fm_cu.info),
    .in_posavail(fm_cu.posavail),
    .in_pending(fm_in_pending),
    .in_tag(fm_cu.tag),
    .in_record(fm_in_record),
    .in_col_avail(t2_valid ? col_avail : 2'b00),
    .in_col_mv(col_mv),
    .max_merge(max_merge),
    .b_slice(b_slice),
    .num_ref_l0(num_ref_l0),
    .num_ref_l1(num_ref_l1),
    .poc16(poc16),
    .long_term(long_term),
    .loop_ok(loop_room),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .fm_write(fm_write),
    .fm_write_tag(fm_write_tag),
    .recent_valid(recent_valid),
    .recent_tag(recent_tag),
    .recent_record(recent_record),
    .loop_start(loop_start),
    .loop_column0(loop_column0),
    .loop_a1(loop_a1),
    .waiting(fm_waiting),
    .busy(fm_busy)
  );

endmodule
