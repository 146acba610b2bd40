module orford_neighbor_fetch
  import orford_pkg::*;
#(
  parameter int CONTEXT_ID = 0,
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [127:0]          in_item,
  output logic                  in_ready,
  output logic                  busy,

  // configuration
  input  logic                  config_apply,
  input  logic                  picture_start,
  input  logic [9:0]            pic_width8,
  input  logic [9:0]            pic_height8,
  input  logic [10:0]           first_ctu_addr,
  input  logic [6:0]            width_ctus,
  input  logic [6:0]            height_ctus,
  input  logic                  tmvp_enable,
  input  logic [27:0]           col_base,

  // cu table
  input  logic [7:0]            entry_valid,
  input  logic [7:0]            entry_parity,
  input  logic [7:0]            entry_edges_done,
  input  logic [7:0][4:0]       entry_x4,
  input  logic [7:0][4:0]       entry_y4,
  input  logic [7:0][2:0]       entry_log2w,
  input  logic [7:0][2:0]       entry_log2h,
  input  logic [2:0]            alloc_tag,
  input  logic                  table_full,
  output logic                  alloc,
  output logic                  alloc_last_of_ctu,
  output logic                  alloc_last_row,
  output logic [5:0]            alloc_ctu_col,
  output logic [10:0]           alloc_ctu_addr,

  // downstream room and the column register
  input  logic                  credit_ok,
  input  logic                  colreg_final,
  input  logic                  old_in_flight,
  output logic                  parity,

  // reads
  output logic [3:0]            store_read_ce,
  output logic [3:0][7:0]       store_read_addr,
  output logic [1:0]            lb_rd_valid,
  output logic [1:0][10:0]      lb_rd_addr,
  input  logic [1:0]            lb_rd_grant,
  output logic [1:0]            win_read_ce,
  output logic [1:0][7:0]       win_read_addr,

  // collocated window
  input  logic [1:0]            win_loaded,
  input  logic [1:0][8:0]       win_fill,
  output logic [1:0]            win_request,
  output logic                  col_req_valid,
  input  logic                  col_req_ready,
  output logic [39:0]           col_req_addr,
  output logic                  col_req_bank,

  // wavefront
  input  logic                  wave_in_row,
  input  logic                  wave_in_picture,

  // to the next stage
  output logic                  out_valid,
  output cu_info_t              out_info,
  output logic [4:0]            out_posavail,
  output logic [4:0][2:0]       out_source,
  output logic [4:0][2:0]       out_tag,
  output logic [4:0][1:0]       out_arrive,
  output logic [4:0]            out_lb,
  output logic [4:0][1:0]       out_bank,
  output logic [1:0]            out_col_read,
  output logic [1:0]            out_col_bank,
  output logic [1:0][1:0]       out_col_arrive
);

  localparam int N = NUM_CONTEXTS;

  logic         s_valid;
  logic [127:0] s_item;
  logic [1:0]   s_round;
  logic         accept;
  logic         exit_now;

  // ctu state
  logic [6:0]   next_row;
  logic [6:0]   next_col;
  logic [6:0]   ctu_row;
  logic [6:0]   ctu_col;
  logic [10:0]  ctu_addr;
  logic [11:0]  rem_w4;
  logic [11:0]  rem_h4;
  logic [5:0]   ctu_w4;
  logic [5:0]   ctu_h4;
  logic         left_ok;
  logic         above_ok;
  logic         above_left_ok;
  logic         above_right_ok;
  logic         ctu_clear;
  logic         ctu_last_row;
  logic         ctu_last_col;
  logic         cur_bank;
  logic [6:0]   ctu_width;
  logic [5:0]   depth [32];

  // wavefront credits
  logic signed [8:0] row_credits;
  logic signed [8:0] pic_credits;
  logic         started;
  logic         have_previous;
  logic [6:0]   previous_width;

  // collocated requests
  logic         prefetch_valid;
  logic [10:0]  prefetch_addr;
  logic [7:0][28:0] request_queue;
  logic [2:0]   request_write;
  logic [2:0]   request_read;
  logic [3:0]   request_count;

  // cu in stage 2
  logic [2:0]   kind;
  logic         first;
  logic [4:0]   x4;
  logic [4:0]   y4;
  logic [2:0]   log2w;
  logic [2:0]   log2h;
  logic [5:0]   w4;
  logic [5:0]   h4;
  logic [5:0]   xw;
  logic [5:0]   yh;

  logic [4:0]      posavail;
  logic [4:0][4:0] sx;
  logic [4:0][4:0] sy;
  logic [4:0]      want_previous;
  logic [4:0]      store_type;
  logic [4:0]      is_lb;
  logic [4:0][2:0] live_source;
  logic [4:0][2:0] live_tag;
  logic [4:0][2:0] held_source;
  logic [4:0][2:0] held_tag;
  logic [4:0][2:0] source;
  logic [4:0][2:0] tag;
  logic [4:0]      hold;
  logic [4:0][1:0] bank;
  logic [4:0][7:0] addr;
  logic [4:0]      store_read;
  logic [4:0][1:0] round;
  logic [1:0]      col_read;
  logic [1:0]      col_bank;
  logic [1:0][7:0] col_index;
  logic [1:0][1:0] col_round;
  logic [1:0]      rounds;
  logic            temporal;
  logic            br_avail;

  logic            interlock_ok;
  logic            window_ok;
  logic            colreg_ok;
  logic            parity_ok;
  logic            stage_ok;
  logic            lb_ok;
  logic            go;

  assign kind = s_item[SLOT_KIND_HI:SLOT_KIND_LO];
  assign first = s_item[SLOT_FIRST];
  assign x4 = s_item[SLOT_X4_HI:SLOT_X4_LO];
  assign y4 = s_item[SLOT_Y4_HI:SLOT_Y4_LO];
  assign log2w = s_item[SLOT_LOG2W_HI:SLOT_LOG2W_LO];
  assign log2h = s_item[SLOT_LOG2H_HI:SLOT_LOG2H_LO];
  assign w4 = 6'd1 << log2w;
  assign h4 = 6'd1 << log2h;
  assign xw = 6'(x4) + w4;
  assign yh = 6'(y4) + h4;

  // ctu that the next first cu opens
  logic [6:0]  open_row;
  logic [6:0]  open_col;
  logic [10:0] open_addr;
  logic [11:0] open_rem_w4;
  logic [11:0] open_rem_h4;
  logic [10:0] open_next_addr;
  logic        open_has_next;
  logic        opening;

  assign open_row = next_row;
  assign open_col = next_col;
  assign open_addr = 11'(open_row * width_ctus) + 11'(open_col);
  assign open_rem_w4 = {1'b0, pic_width8, 1'b0} - {open_col, 5'd0};
  assign open_rem_h4 = {1'b0, pic_height8, 1'b0} - {open_row, 5'd0};
  assign open_has_next = (open_col + 7'd1 < width_ctus) || (open_row + 7'(N) < height_ctus);
  assign open_next_addr = (open_col + 7'd1 < width_ctus) ? open_addr + 11'd1
                        : open_addr + 11'd1 + 11'((N - 1) * width_ctus);

  assign opening = in_valid & in_item[SLOT_FIRST];
  assign in_ready = (~s_valid | exit_now) & ~(opening & request_count > 4'd6);
  assign accept = in_valid & in_ready;
  assign busy = s_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_round <= 2'd1;
    end else begin
      if (accept) begin
        s_valid <= 1'b1;
        s_round <= 2'd1;
      end else if (exit_now) begin
        s_valid <= 1'b0;
        s_round <= 2'd1;
      end else if (go) begin
        s_round <= s_round + 2'd1;
      end
    end
    if (accept) begin
      s_item <= in_item;
    end
  end

  // ctu bookkeeping when a first cu enters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= 7'(CONTEXT_ID);
      next_col <= '0;
      ctu_row <= '0;
      ctu_col <= '0;
      ctu_addr <= '0;
      rem_w4 <= '0;
      rem_h4 <= '0;
      left_ok <= 1'b0;
      above_ok <= 1'b0;
      above_left_ok <= 1'b0;
      above_right_ok <= 1'b0;
      ctu_clear <= 1'b0;
      ctu_last_row <= 1'b0;
      ctu_last_col <= 1'b0;
      parity <= 1'b0;
      cur_bank <= 1'b0;
      ctu_width <= 7'd1;
      started <= 1'b0;
      have_previous <= 1'b0;
      previous_width <= 7'd1;
    end else begin
      if (picture_start) begin
        next_row <= 7'(CONTEXT_ID);
        next_col <= '0;
        started <= 1'b1;
        have_previous <= started;
        previous_width <= ctu_width;
      end else if (accept && in_item[SLOT_FIRST]) begin
        if (open_col + 7'd1 < width_ctus) begin
          next_col <= open_col + 7'd1;
        end else begin
          next_col <= '0;
          next_row <= open_row + 7'(N);
        end
      end
      if (accept && in_item[SLOT_FIRST]) begin
        ctu_row <= open_row;
        ctu_col <= open_col;
        ctu_addr <= open_addr;
        rem_w4 <= open_rem_w4;
        rem_h4 <= open_rem_h4;
        left_ok <= open_col != '0 && open_addr - 11'd1 >= first_ctu_addr;
        above_ok <= open_row != '0 && open_addr - 11'(width_ctus) >= first_ctu_addr;
        above_left_ok <= open_col != '0 && open_row != '0 && open_addr - 11'(width_ctus) - 11'd1 >= first_ctu_addr;
        above_right_ok <= open_row != '0 && open_col + 7'd1 < width_ctus
                          && open_addr - 11'(width_ctus) + 11'd1 >= first_ctu_addr;
        ctu_clear <= open_col == '0 || open_addr == first_ctu_addr;
        ctu_last_row <= open_row == height_ctus - 7'd1;
        ctu_last_col <= open_col == width_ctus - 7'd1;
        parity <= ~parity;
        cur_bank <= ~cur_bank;
        ctu_width <= width_ctus;
      end
    end
  end

  assign ctu_w4 = rem_w4 > 12'd32 ? 6'd32 : rem_w4[5:0];
  assign ctu_h4 = rem_h4 > 12'd32 ? 6'd32 : rem_h4[5:0];

  // decoded depth of each column of the ctu, in 4x4 rows
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (!rst_n || (accept && in_item[SLOT_FIRST])) begin
        depth[c] <= '0;
      end else if (exit_now && 6'(c) >= 6'(x4) && 6'(c) < xw) begin
        depth[c] <= yh;
      end
    end
  end

  // collocated requests: the ctu itself unless prefetched, then the next one of this context
  logic        request_first;
  logic        request_next;
  logic [28:0] first_entry;
  logic [28:0] next_entry;

  assign request_first = accept && in_item[SLOT_FIRST] && tmvp_enable
                         && !(prefetch_valid && prefetch_addr == open_addr);
  assign request_next = accept && in_item[SLOT_FIRST] && tmvp_enable && open_has_next;
  assign first_entry = {col_base + 28'(open_addr), ~cur_bank};
  assign next_entry = {col_base + 28'(open_next_addr), cur_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_addr <= '0;
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
    end else begin
      if (config_apply) begin
        prefetch_valid <= 1'b0;
      end else if (accept && in_item[SLOT_FIRST]) begin
        prefetch_valid <= request_next;
        prefetch_addr <= open_next_addr;
      end
      request_write <= request_write + 3'(request_first) + 3'(request_next);
      request_read <= request_read + 3'(col_req_valid & col_req_ready);
      request_count <= request_count + 4'(request_first) + 4'(request_next) - 4'(col_req_valid & col_req_ready);
    end
    if (request_first) begin
      request_queue[request_write] <= first_entry;
    end
    if (request_next) begin
      request_queue[request_write + 3'(request_first)] <= next_entry;
    end
  end

  // the cu now in the window bank that a request refills still looks up its old header
  assign col_req_valid = request_count != '0 && !old_in_flight;
  assign col_req_addr = {request_queue[request_read][28:1], 12'd0};
  assign col_req_bank = request_queue[request_read][0];
  assign win_request[0] = (request_first & cur_bank) | (request_next & ~cur_bank);
  assign win_request[1] = (request_first & ~cur_bank) | (request_next & cur_bank);

  // wavefront. a cu of row r reads the line buffer entries that row r-1 wrote, and writes its own
  // bottom row over them, so row r starts ctu c once row r-1 has written back ctu c. only the
  // top-right cu of ctu c reads column 0 of ctu c+1; it waits for ctu min(c+1, W-1). row 0 of a
  // picture reads nothing above; it waits for the previous picture's last row only so as not to
  // overwrite entries that row still reads. the credits of a row are taken back at its last
  // top-right cu; when the previous picture was wider, some of its pulses may still come, so the
  // counters are signed
  logic signed [8:0] need_row;
  logic signed [8:0] need_picture;
  logic       row_zero;
  logic       top_right;
  logic       release_row;
  logic       release_picture;

  assign row_zero = ctu_row == '0;
  assign top_right = y4 == '0 && xw == ctu_w4;
  assign need_row = !top_right ? 9'(ctu_col) + 9'sd1
                  : 9'(ctu_col) + 9'sd2 > 9'(width_ctus) ? 9'(width_ctus) : 9'(ctu_col) + 9'sd2;
  assign need_picture = 9'(ctu_col) + 9'sd1 > 9'(previous_width) ? 9'(previous_width) : 9'(ctu_col) + 9'sd1;
  assign interlock_ok = !(first || top_right) || (row_zero ? (!have_previous || pic_credits >= need_picture)
                                                            : row_credits >= need_row);
  assign release_row = exit_now && top_right && ctu_last_col && !row_zero;
  assign release_picture = exit_now && top_right && ctu_last_col && row_zero && have_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credits <= '0;
      pic_credits <= '0;
    end else begin
      row_credits <= row_credits + 9'(wave_in_row) - (release_row ? 9'(width_ctus) : 9'sd0);
      pic_credits <= pic_credits + 9'(wave_in_picture) - (release_picture ? 9'(previous_width) : 9'sd0);
    end
  end

  // neighbour positions and their availability: picture, slice, decoding order
  always_comb begin
    posavail[SLOT_A1] = x4 == '0 ? left_ok : 1'b1;
    posavail[SLOT_A0] = yh < ctu_h4 && (x4 == '0 ? left_ok : depth[x4 - 5'd1] > yh);
    posavail[SLOT_B1] = y4 == '0 ? above_ok : 1'b1;
    if (y4 == '0) begin
      posavail[SLOT_B0] = xw == 6'd32 ? above_right_ok : (xw < ctu_w4) && above_ok;
    end else begin
      posavail[SLOT_B0] = xw < ctu_w4 && depth[xw[4:0]] >= 6'(y4);
    end
    if (x4 == '0 && y4 == '0) begin
      posavail[SLOT_B2] = above_left_ok;
    end else if (x4 == '0) begin
      posavail[SLOT_B2] = left_ok;
    end else if (y4 == '0) begin
      posavail[SLOT_B2] = above_ok;
    end else begin
      posavail[SLOT_B2] = 1'b1;
    end
  end

  // where each neighbour is read
  always_comb begin
    sx[SLOT_A0] = x4 - 5'd1;
    sy[SLOT_A0] = yh[4:0];
    sx[SLOT_A1] = x4 - 5'd1;
    sy[SLOT_A1] = 5'(yh - 6'd1);
    sx[SLOT_B0] = xw[4:0];
    sy[SLOT_B0] = y4 - 5'd1;
    sx[SLOT_B1] = 5'(xw - 6'd1);
    sy[SLOT_B1] = y4 - 5'd1;
    sx[SLOT_B2] = x4 - 5'd1;
    sy[SLOT_B2] = y4 - 5'd1;
    want_previous = '0;
    want_previous[SLOT_A0] = x4 == '0;
    want_previous[SLOT_A1] = x4 == '0;
    want_previous[SLOT_B2] = x4 == '0;
    store_type = 5'b00011;
    store_type[SLOT_B0] = y4 != '0;
    store_type[SLOT_B1] = y4 != '0;
    store_type[SLOT_B2] = y4 != '0 && !(x4 == '0 && depth[31] > 6'(y4 - 5'd1));
    is_lb = '0;
    is_lb[SLOT_B0] = y4 == '0;
    is_lb[SLOT_B1] = y4 == '0;
  end

  // store neighbours still in the cu table are forwarded when recent, else read once written
  for (genvar i = 0; i < 5; i++) begin : g_slot
    logic [7:0] match;
    logic [2:0] match_tag;
    logic       matched;
    logic [2:0] distance;

    always_comb begin
      match = '0;
      for (int e = 0; e < 8; e++) begin
        logic [5:0] dx;
        logic [5:0] dy;
        dx = 6'(sx[i]) - 6'(entry_x4[e]);
        dy = 6'(sy[i]) - 6'(entry_y4[e]);
        match[e] = entry_valid[e] && entry_parity[e] == (parity ^ want_previous[i])
                   && !dx[5] && (dx >> entry_log2w[e]) == '0 && !dy[5] && (dy >> entry_log2h[e]) == '0;
      end
      match_tag = '0;
      for (int e = 0; e < 8; e++) begin
        if (match[e]) begin
          match_tag = 3'(e);
        end
      end
    end

    assign matched = match != '0;
    assign distance = alloc_tag - match_tag;

    always_comb begin
      live_source[i] = SOURCE_NONE;
      live_tag[i] = match_tag;
      hold[i] = 1'b0;
      if (posavail[i]) begin
        if (store_type[i]) begin
          if (!matched) begin
            live_source[i] = SOURCE_READ;
          end else if (distance <= 3'(RECENT_RECORDS)) begin
            live_source[i] = SOURCE_PENDING;
          end else if (entry_edges_done[match_tag]) begin
            live_source[i] = SOURCE_READ;
          end else begin
            hold[i] = 1'b1;
          end
        end else if (is_lb[i]) begin
          live_source[i] = SOURCE_READ;
        end else if (i == SLOT_B2 && y4 == '0) begin
          live_source[i] = SOURCE_CORNER;
        end else begin
          live_source[i] = SOURCE_DATA;
        end
      end
    end

    assign bank[i] = is_lb[i] ? (i == SLOT_B0 ? 2'd0 : 2'd1) : 2'(sx[i] - sy[i]);
    assign addr[i] = {sy[i], sx[i][4:2]};
    assign store_read[i] = source[i] == SOURCE_READ && !is_lb[i];
  end

  // the cu table may change while a cu is in its later rounds, so those rounds keep the choices
  // made in the first
  assign source = s_round == 2'd1 ? live_source : held_source;
  assign tag = s_round == 2'd1 ? live_tag : held_tag;

  always_ff @(posedge clk) begin
    if (s_round == 2'd1) begin
      held_source <= live_source;
      held_tag <= live_tag;
    end
  end

  // a bank takes one read a round; a cu needs at most three rounds
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      round[i] = 2'd1;
      for (int j = 0; j < i; j++) begin
        if (store_read[i] && store_read[j] && bank[j] == bank[i]) begin
          round[i] = round[i] + 2'd1;
        end
      end
    end
  end

  // collocated positions: bottom right, then centre
  logic [5:0] br_x8;
  logic [4:0] br_y8;
  logic [4:0] centre_x8;
  logic [4:0] centre_y8;

  assign temporal = tmvp_enable && (kind == KIND_MERGE || kind == KIND_AMVP_UNI || kind == KIND_AMVP_BI)
                    && 4'(log2w) + 4'(log2h) >= 4'd2;
  assign br_avail = yh < 6'd32 && 12'(yh) < rem_h4 && 12'(xw) < rem_w4;
  assign br_x8 = xw >> 1;
  assign br_y8 = 5'(yh >> 1);
  assign centre_x8 = 5'((7'(x4) * 7'd2 + 7'(w4)) >> 2);
  assign centre_y8 = 5'((7'(y4) * 7'd2 + 7'(h4)) >> 2);
  assign col_read[0] = temporal && br_avail;
  assign col_read[1] = temporal;
  assign col_bank[0] = xw == 6'd32 ? ~cur_bank : cur_bank;
  assign col_bank[1] = cur_bank;
  assign col_index[0] = {br_y8[3], br_x8[3], br_y8[2], br_x8[2], br_y8[1], br_x8[1], br_y8[0], br_x8[0]};
  assign col_index[1] = {centre_y8[3], centre_x8[3], centre_y8[2], centre_x8[2],
                         centre_y8[1], centre_x8[1], centre_y8[0], centre_x8[0]};
  assign col_round[0] = 2'd1;
  assign col_round[1] = (col_read[0] && col_bank[0] == col_bank[1]) ? 2'd2 : 2'd1;

  always_comb begin
    rounds = 2'd1;
    for (int i = 0; i < 5; i++) begin
      if (store_read[i] && round[i] > rounds) begin
        rounds = round[i];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (col_read[c] && col_round[c] > rounds) begin
        rounds = col_round[c];
      end
    end
  end

  assign window_ok = (!col_read[0] || (win_loaded[col_bank[0]] && win_fill[col_bank[0]] > 9'(col_index[0])))
                  && (!col_read[1] || (win_loaded[col_bank[1]] && win_fill[col_bank[1]] > 9'(col_index[1])));
  assign colreg_ok = source[SLOT_B2] != SOURCE_DATA || colreg_final;

  always_comb begin
    parity_ok = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (first && entry_valid[e] && entry_parity[e] == parity) begin
        parity_ok = 1'b0;
      end
    end
  end

  assign stage_ok = s_valid && !table_full && parity_ok && credit_ok && interlock_ok && window_ok
                    && colreg_ok && hold == '0;

  // issue: round one waits for every condition and both line buffer grants
  always_comb begin
    store_read_ce = '0;
    store_read_addr = '0;
    for (int i = 0; i < 5; i++) begin
      if (store_read[i] && round[i] == s_round && (s_round != 2'd1 || stage_ok)) begin
        store_read_ce[bank[i]] = s_valid;
        store_read_addr[bank[i]] = addr[i];
      end
    end
    win_read_ce = '0;
    win_read_addr = '0;
    for (int c = 0; c < 2; c++) begin
      if (col_read[c] && col_round[c] == s_round && (s_round != 2'd1 || stage_ok)) begin
        win_read_ce[col_bank[c]] = s_valid;
        win_read_addr[col_bank[c]] = col_index[c];
      end
    end
  end

  assign lb_rd_valid[0] = stage_ok && s_round == 2'd1 && source[SLOT_B0] == SOURCE_READ && is_lb[SLOT_B0];
  assign lb_rd_valid[1] = stage_ok && s_round == 2'd1 && source[SLOT_B1] == SOURCE_READ && is_lb[SLOT_B1];
  assign lb_rd_addr[0] = 11'(ctu_col) * 11'd32 + 11'(xw);
  assign lb_rd_addr[1] = 11'(ctu_col) * 11'd32 + 11'(xw) - 11'd1;
  assign lb_ok = (lb_rd_grant | ~lb_rd_valid) == 2'b11;
  assign go = s_valid && (s_round == 2'd1 ? stage_ok && lb_ok : 1'b1);
  assign exit_now = go && s_round == rounds;

  // allocation and the cu leaving the stage
  assign alloc = exit_now;
  assign alloc_last_of_ctu = xw == ctu_w4 && yh == ctu_h4;
  assign alloc_last_row = ctu_last_row;
  assign alloc_ctu_col = ctu_col[5:0];
  assign alloc_ctu_addr = ctu_addr;

  assign out_valid = exit_now;
  assign out_posavail = posavail;
  assign out_source = source;
  assign out_tag = tag;
  assign out_lb = is_lb;
  assign out_bank = bank;
  assign out_col_read = col_read;
  assign out_col_bank = col_bank;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      out_arrive[i] = 2'd2 - rounds + round[i];
    end
    for (int c = 0; c < 2; c++) begin
      out_col_arrive[c] = 2'd2 - rounds + col_round[c];
    end
  end

  // cu fields for the rest of the pipeline
  always_comb begin
    out_info = '0;
    out_info.kind = kind;
    out_info.first = first;
    out_info.x4 = x4;
    out_info.y4 = y4;
    out_info.log2w = log2w;
    out_info.log2h = log2h;
    out_info.tag = alloc_tag;
    out_info.clear_history = first && ctu_clear;
    out_info.parity = parity;
    out_info.temporal = temporal;
    if (kind == KIND_MERGE) begin
      out_info.merge_idx = s_item[SLOT_MERGE_IDX_HI:SLOT_MERGE_IDX_LO];
    end
    if (kind == KIND_AMVP_UNI) begin
      out_info.uni_list = s_item[SLOT_UNI_LIST];
      out_info.amvr = s_item[SLOT_UNI_AMVR_HI:SLOT_UNI_AMVR_LO];
      if (s_item[SLOT_UNI_LIST]) begin
        out_info.ref_l1 = s_item[SLOT_UNI_REF_HI:SLOT_UNI_REF_LO];
        out_info.mvp_l1 = s_item[SLOT_UNI_MVP];
        out_info.mvd_l1_x = s_item[SLOT_UNI_MVD_X_HI:SLOT_UNI_MVD_X_LO];
        out_info.mvd_l1_y = s_item[SLOT_UNI_MVD_Y_HI:SLOT_UNI_MVD_Y_LO];
      end else begin
        out_info.ref_l0 = s_item[SLOT_UNI_REF_HI:SLOT_UNI_REF_LO];
        out_info.mvp_l0 = s_item[SLOT_UNI_MVP];
        out_info.mvd_l0_x = s_item[SLOT_UNI_MVD_X_HI:SLOT_UNI_MVD_X_LO];
        out_info.mvd_l0_y = s_item[SLOT_UNI_MVD_Y_HI:SLOT_UNI_MVD_Y_LO];
      end
    end
    if (kind == KIND_AMVP_BI) begin
      out_info.ref_l0 = s_item[BI_REF_L0_HI:BI_REF_L0_LO];
      out_info.ref_l1 = s_item[BI_REF_L1_HI:BI_REF_L1_LO];
      out_info.mvp_l0 = s_item[BI_MVP_L0];
      out_info.mvp_l1 = s_item[BI_MVP_L1];
      out_info.amvr = s_item[BI_AMVR_HI:BI_AMVR_LO];
      out_info.bcw_idx = s_item[BI_BCW_HI:BI_BCW_LO];
      out_info.mvd_l0_x = s_item[BI_MVD_L0_X_HI:BI_MVD_L0_X_LO];
      out_info.mvd_l0_y = s_item[BI_MVD_L0_Y_HI:BI_MVD_L0_Y_LO];
      out_info.mvd_l1_x = s_item[BI_MVD_L1_X_HI:BI_MVD_L1_X_LO];
      out_info.mvd_l1_y = s_item[BI_MVD_L1_Y_HI:BI_MVD_L1_Y_LO];
    end
  end

endmodule
