module orford_neighbor_fetch
  import orford_pkg::*;
#(
  parameter int CONTEXT_ID = 0,
  parameter int NUM_CONTEXTS = 4,
  parameter int ENTRY_BITS = 3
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
  input  logic [(1<<ENTRY_BITS)-1:0]       entry_valid,
  input  logic [(1<<ENTRY_BITS)-1:0]       entry_parity,
  input  logic [(1<<ENTRY_BITS)-1:0]       entry_edges_done,
  input  logic [(1<<ENTRY_BITS)-1:0][4:0]  entry_x4,
  input  logic [(1<<ENTRY_BITS)-1:0][4:0]  entry_y4,
  input  logic [(1<<ENTRY_BITS)-1:0][2:0]  entry_log2w,
  input  logic [(1<<ENTRY_BITS)-1:0][2:0]  entry_log2h,
  input  logic [ENTRY_BITS-1:0]            alloc_tag,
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
  input  logic [NUM_CONTEXTS-1:0] wave_in_picture,

  // to the next stage
  output logic                  out_valid,
  output cu_info_t              out_info,
  output logic [4:0]            out_posavail,
  output logic [4:0][2:0]       out_source,
  output logic [4:0][2:0]       out_tag,
  output logic [4:0][ENTRY_BITS-1:0] out_entry,
  output logic [4:0][1:0]       out_arrive,
  output logic [4:0]            out_lb,
  output logic [4:0][1:0]       out_bank,
  output logic [1:0]            out_col_read,
  output logic [1:0]            out_col_bank,
  output logic [1:0][1:0]       out_col_arrive
);

  localparam int N = NUM_CONTEXTS;
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam bit OWN_RECORDS = ENTRY_BITS > 3;

  logic         s_valid;
  logic [127:0] s_item;
  logic [1:0]   s_round;
  logic         first_round;
  logic         accept;
  logic         exit_now;

  // ctu state
  logic [6:0]   next_row;
  logic [6:0]   next_col;
  logic [10:0]  next_addr;
  logic         picture_fresh;
  logic [6:0]   ctu_row;
  logic [6:0]   ctu_col;
  logic [10:0]  ctu_addr;
  logic [11:0]  rem_w4;
  logic [11:0]  rem_h4;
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
  logic         picture_ok;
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
  logic         push_first;
  logic         push_next;
  logic [11:0]  push_first_entry;
  logic [11:0]  push_next_entry;

  // cu in stage 2
  logic [2:0]   kind;
  logic         first;
  logic [4:0]   x4;
  logic [4:0]   y4;
  logic [2:0]   log2w;
  logic [2:0]   log2h;

  // decoded when the cu is taken from the queue
  logic [5:0]      s_yh;
  logic [4:0]      s_posavail;
  logic [4:0]      s_store_type;
  logic [4:0][1:0] s_bank;
  logic [4:0][7:0] s_addr;
  logic [4:0][ENTRIES-1:0] s_match;
  logic [ENTRIES-1:0]      recent;
  logic [ENTRIES-1:0]      s_same_parity;
  logic [4:0][4:0] s_same_bank;
  logic [4:0][3:0] s_bank_hot;
  logic [ENTRIES-1:0]      s_alloc_hot;
  logic [1:0]      s_lb_read;
  logic [1:0][10:0] s_lb_addr;
  logic            s_column_data;
  logic            s_temporal;
  logic [1:0]      s_col_read;
  logic [1:0]      s_col_bank;
  logic [1:0][7:0] s_col_index;
  logic [1:0][1:0] s_col_round;
  logic            s_top_right;
  logic            s_row_zero;
  logic signed [8:0] s_need_row;
  logic signed [8:0] s_need_picture;
  logic            s_last_of_ctu;
  logic [31:0]     s_cover;

  logic [4:0]      is_lb;
  logic [4:0][2:0] live_source;
  logic [4:0][2:0] live_tag;
  logic [4:0][ENTRY_BITS-1:0] live_entry;
  logic [4:0][2:0] held_source;
  logic [4:0][2:0] held_tag;
  logic [4:0][2:0] source;
  logic [4:0][2:0] tag;
  logic [4:0]      hold;
  logic [4:0]      live_read;
  logic [4:0][1:0] live_round;
  logic [1:0]      live_rounds;
  logic [4:0]      held_read;
  logic [4:0][1:0] held_round;
  logic [1:0]      held_rounds;
  logic [4:0]      first_issue;
  logic [4:0]      later_issue;

  logic            table_full;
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

  // ctu that the next first cu opens
  logic [6:0]  open_row;
  logic [6:0]  open_col;
  logic [10:0] open_addr;
  logic [11:0] open_rem_w4;
  logic [11:0] open_rem_h4;
  logic [10:0] open_next_addr;
  logic        open_has_next;
  logic        open_left_ok;
  logic        open_above_ok;
  logic        open_above_left_ok;
  logic        open_above_right_ok;
  logic        opening;

  // the address is kept as a running count, so that no multiplier sits before the queue read.
  // after a picture start the width may be new, and the row start is taken from it once
  assign open_row = next_row;
  assign open_col = next_col;
  assign open_addr = picture_fresh ? 11'(CONTEXT_ID) * 11'(width_ctus) : next_addr;
  assign open_rem_w4 = {1'b0, pic_width8, 1'b0} - {open_col, 5'd0};
  assign open_rem_h4 = {1'b0, pic_height8, 1'b0} - {open_row, 5'd0};
  assign open_has_next = (open_col + 7'd1 < width_ctus) || (open_row + 7'(N) < height_ctus);
  assign open_next_addr = (open_col + 7'd1 < width_ctus) ? open_addr + 11'd1
                        : open_addr + 11'd1 + 11'(N - 1) * 11'(width_ctus);
  assign open_left_ok = open_col != '0 && open_addr - 11'd1 >= first_ctu_addr;
  assign open_above_ok = open_row != '0 && open_addr - 11'(width_ctus) >= first_ctu_addr;
  assign open_above_left_ok = open_col != '0 && open_row != '0
                              && open_addr - 11'(width_ctus) - 11'd1 >= first_ctu_addr;
  assign open_above_right_ok = open_row != '0 && open_col + 7'd1 < width_ctus
                               && open_addr - 11'(width_ctus) + 11'd1 >= first_ctu_addr;

  assign opening = in_valid & in_item[SLOT_FIRST];
  assign in_ready = (~s_valid | exit_now) & ~(opening & request_count + 4'(push_first) + 4'(push_next) > 4'd6);
  assign accept = in_valid & in_ready;
  assign busy = s_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_round <= 2'd1;
      first_round <= 1'b1;
    end else begin
      if (accept) begin
        s_valid <= 1'b1;
        s_round <= 2'd1;
        first_round <= 1'b1;
      end else if (exit_now) begin
        s_valid <= 1'b0;
        s_round <= 2'd1;
        first_round <= 1'b1;
      end else if (go) begin
        s_round <= s_round + 2'd1;
        first_round <= 1'b0;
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
      next_addr <= '0;
      picture_fresh <= 1'b1;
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
        picture_fresh <= 1'b1;
        started <= 1'b1;
        have_previous <= started;
        previous_width <= ctu_width;
      end else if (accept && in_item[SLOT_FIRST]) begin
        next_addr <= open_next_addr;
        picture_fresh <= 1'b0;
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
        left_ok <= open_left_ok;
        above_ok <= open_above_ok;
        above_left_ok <= open_above_left_ok;
        above_right_ok <= open_above_right_ok;
        ctu_clear <= open_col == '0 || open_addr == first_ctu_addr;
        ctu_last_row <= open_row == height_ctus - 7'd1;
        ctu_last_col <= open_col == width_ctus - 7'd1;
        parity <= ~parity;
        cur_bank <= ~cur_bank;
        ctu_width <= width_ctus;
      end
    end
  end

  // decoded depth of each column of the ctu, in 4x4 rows
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (!rst_n || (accept && in_item[SLOT_FIRST])) begin
        depth[c] <= '0;
      end else if (exit_now && s_cover[c]) begin
        depth[c] <= s_yh;
      end
    end
  end

  // collocated requests: the ctu itself unless prefetched, then the next one of this context
  logic        request_first;
  logic        request_next;
  logic [11:0] first_entry;
  logic [11:0] next_entry;

  assign request_first = accept && in_item[SLOT_FIRST] && tmvp_enable
                         && !(prefetch_valid && prefetch_addr == open_addr);
  assign request_next = accept && in_item[SLOT_FIRST] && tmvp_enable && open_has_next;
  assign first_entry = {open_addr, ~cur_bank};
  assign next_entry = {open_next_addr, cur_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_addr <= '0;
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
      push_first <= 1'b0;
      push_next <= 1'b0;
    end else begin
      if (config_apply) begin
        prefetch_valid <= 1'b0;
      end else if (accept && in_item[SLOT_FIRST]) begin
        prefetch_valid <= request_next;
        prefetch_addr <= open_next_addr;
      end
      // requests join the queue a cycle after their cu, and the base is added then
      push_first <= request_first;
      push_next <= request_next;
      request_write <= request_write + 3'(push_first) + 3'(push_next);
      request_read <= request_read + 3'(col_req_valid & col_req_ready);
      request_count <= request_count + 4'(push_first) + 4'(push_next) - 4'(col_req_valid & col_req_ready);
    end
    push_first_entry <= first_entry;
    push_next_entry <= next_entry;
    if (push_first) begin
      request_queue[request_write] <= {col_base + 28'(push_first_entry[11:1]), push_first_entry[0]};
    end
    if (push_next) begin
      request_queue[request_write + 3'(push_first)] <= {col_base + 28'(push_next_entry[11:1]), push_next_entry[0]};
    end
  end

  // the cu now in the window bank that a request refills still looks up its old header
  assign col_req_valid = request_count != '0 && !old_in_flight;
  assign col_req_addr = {request_queue[request_read][28:1], 12'd0};
  assign col_req_bank = request_queue[request_read][0];
  assign win_request[0] = (request_first & cur_bank) | (request_next & ~cur_bank);
  assign win_request[1] = (request_first & ~cur_bank) | (request_next & cur_bank);

  // decode of the cu at the queue head, against the ctu state it will see in stage 2. the cu
  // leaving stage 2 in the same cycle still updates the depths and the cu table, so both are
  // forwarded; nothing else changes them while a cu waits in stage 2
  logic [2:0]      in_kind;
  logic            in_first;
  logic [4:0]      in_x4;
  logic [4:0]      in_y4;
  logic [2:0]      in_log2w;
  logic [2:0]      in_log2h;
  logic [5:0]      in_w4;
  logic [5:0]      in_h4;
  logic [5:0]      in_xw;
  logic [5:0]      in_yh;

  logic [6:0]      n_ctu_col;
  logic [11:0]     n_rem_w4;
  logic [11:0]     n_rem_h4;
  logic [5:0]      n_ctu_w4;
  logic [5:0]      n_ctu_h4;
  logic            n_left_ok;
  logic            n_above_ok;
  logic            n_above_left_ok;
  logic            n_above_right_ok;
  logic            n_parity;
  logic            n_cur_bank;
  logic            n_row_zero;

  assign in_kind = in_item[SLOT_KIND_HI:SLOT_KIND_LO];
  assign in_first = in_item[SLOT_FIRST];
  assign in_x4 = in_item[SLOT_X4_HI:SLOT_X4_LO];
  assign in_y4 = in_item[SLOT_Y4_HI:SLOT_Y4_LO];
  assign in_log2w = in_item[SLOT_LOG2W_HI:SLOT_LOG2W_LO];
  assign in_log2h = in_item[SLOT_LOG2H_HI:SLOT_LOG2H_LO];
  assign in_w4 = 6'd1 << in_log2w;
  assign in_h4 = 6'd1 << in_log2h;
  assign in_xw = 6'(in_x4) + in_w4;
  assign in_yh = 6'(in_y4) + in_h4;

  assign n_ctu_col = in_first ? open_col : ctu_col;
  assign n_rem_w4 = in_first ? open_rem_w4 : rem_w4;
  assign n_rem_h4 = in_first ? open_rem_h4 : rem_h4;
  assign n_ctu_w4 = n_rem_w4 > 12'd32 ? 6'd32 : n_rem_w4[5:0];
  assign n_ctu_h4 = n_rem_h4 > 12'd32 ? 6'd32 : n_rem_h4[5:0];
  assign n_left_ok = in_first ? open_left_ok : left_ok;
  assign n_above_ok = in_first ? open_above_ok : above_ok;
  assign n_above_left_ok = in_first ? open_above_left_ok : above_left_ok;
  assign n_above_right_ok = in_first ? open_above_right_ok : above_right_ok;
  assign n_parity = in_first ? ~parity : parity;
  assign n_cur_bank = in_first ? ~cur_bank : cur_bank;
  assign n_row_zero = (in_first ? open_row : ctu_row) == '0;

  // depth lookups by one-hot column; a first cu sees every depth at zero
  logic [31:0] x4_hot;
  logic [31:0] a0_hot;
  logic [31:0] b0_hot;
  logic [31:0] a0_hits;
  logic [31:0] b0_hits;
  logic        a0_below_kept;
  logic        a0_below_moved;
  logic        a0_below;
  logic        b0_above_kept;
  logic        b0_above_moved;
  logic        b0_above;
  logic        b2_over_kept;
  logic        b2_over_moved;
  logic        b2_over;

  assign x4_hot = 32'd1 << in_x4;
  assign a0_hot = {x4_hot[0], x4_hot[31:1]};

  always_comb begin
    b0_hot = '0;
    for (int l = 0; l < 6; l++) begin
      if (in_log2w == 3'(l)) begin
        b0_hot = x4_hot << (1 << l);
      end
    end
    for (int c = 0; c < 32; c++) begin
      a0_hits[c] = depth[c] > in_yh;
      b0_hits[c] = depth[c] >= 6'(in_y4);
    end
  end

  assign a0_below_kept = (a0_hits & a0_hot) != '0;
  assign a0_below_moved = (s_cover & a0_hot) != '0 ? s_yh > in_yh : a0_below_kept;
  assign b0_above_kept = (b0_hits & b0_hot) != '0;
  assign b0_above_moved = (s_cover & b0_hot) != '0 ? s_yh >= 6'(in_y4) : b0_above_kept;
  assign b2_over_kept = depth[31] > 6'(in_y4 - 5'd1);
  assign b2_over_moved = s_cover[31] ? s_yh > 6'(in_y4 - 5'd1) : b2_over_kept;

  always_comb begin
    if (in_first) begin
      a0_below = 1'b0;
      b0_above = in_y4 == '0;
      b2_over = 1'b0;
    end else if (exit_now) begin
      a0_below = a0_below_moved;
      b0_above = b0_above_moved;
      b2_over = b2_over_moved;
    end else begin
      a0_below = a0_below_kept;
      b0_above = b0_above_kept;
      b2_over = b2_over_kept;
    end
  end

  // neighbour positions and their availability: picture, slice, decoding order
  logic [4:0]      n_posavail;
  logic [4:0]      n_store_type;
  logic [4:0][4:0] n_sx;
  logic [4:0][4:0] n_sy;
  logic [4:0]      n_want_previous;
  logic [4:0][1:0] n_bank;
  logic [4:0][7:0] n_addr;
  logic [4:0][ENTRIES-1:0] n_match;
  logic [ENTRY_BITS-1:0]   n_alloc_tag;
  logic [ENTRIES-1:0]      n_same_parity;

  always_comb begin
    n_posavail[SLOT_A1] = in_x4 == '0 ? n_left_ok : 1'b1;
    n_posavail[SLOT_A0] = in_yh < n_ctu_h4 && (in_x4 == '0 ? n_left_ok : a0_below);
    n_posavail[SLOT_B1] = in_y4 == '0 ? n_above_ok : 1'b1;
    if (in_y4 == '0) begin
      n_posavail[SLOT_B0] = in_xw == 6'd32 ? n_above_right_ok : (in_xw < n_ctu_w4) && n_above_ok;
    end else begin
      n_posavail[SLOT_B0] = in_xw < n_ctu_w4 && b0_above;
    end
    if (in_x4 == '0 && in_y4 == '0) begin
      n_posavail[SLOT_B2] = n_above_left_ok;
    end else if (in_x4 == '0) begin
      n_posavail[SLOT_B2] = n_left_ok;
    end else if (in_y4 == '0) begin
      n_posavail[SLOT_B2] = n_above_ok;
    end else begin
      n_posavail[SLOT_B2] = 1'b1;
    end
  end

  // where each neighbour is read
  always_comb begin
    n_sx[SLOT_A0] = in_x4 - 5'd1;
    n_sy[SLOT_A0] = in_yh[4:0];
    n_sx[SLOT_A1] = in_x4 - 5'd1;
    n_sy[SLOT_A1] = 5'(in_yh - 6'd1);
    n_sx[SLOT_B0] = in_xw[4:0];
    n_sy[SLOT_B0] = in_y4 - 5'd1;
    n_sx[SLOT_B1] = 5'(in_xw - 6'd1);
    n_sy[SLOT_B1] = in_y4 - 5'd1;
    n_sx[SLOT_B2] = in_x4 - 5'd1;
    n_sy[SLOT_B2] = in_y4 - 5'd1;
    n_want_previous = '0;
    n_want_previous[SLOT_A0] = in_x4 == '0;
    n_want_previous[SLOT_A1] = in_x4 == '0;
    n_want_previous[SLOT_B2] = in_x4 == '0;
    n_store_type = 5'b00011;
    n_store_type[SLOT_B0] = in_y4 != '0;
    n_store_type[SLOT_B1] = in_y4 != '0;
    n_store_type[SLOT_B2] = in_y4 != '0 && !(in_x4 == '0 && b2_over);
  end

  // cover test
  function automatic logic covers(input logic [4:0] px, input logic [4:0] py, input logic [4:0] cx,
                                  input logic [4:0] cy, input logic [2:0] lw, input logic [2:0] lh);
    logic [5:0] right;
    logic [5:0] bottom;
    right = 6'(cx) + (6'd1 << lw);
    bottom = 6'(cy) + (6'd1 << lh);
    covers = px >= cx && 6'(px) < right && py >= cy && 6'(py) < bottom;
  endfunction

  // cu table entries that cover each neighbour; the entry written by the cu leaving now is
  // matched against that cu. validity is applied in stage 2, as entries only retire meanwhile
  assign n_alloc_tag = exit_now ? alloc_tag + ENTRY_BITS'(1) : alloc_tag;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      n_same_parity[e] = entry_parity[e] == n_parity;
    end
    if (exit_now) begin
      n_same_parity[alloc_tag] = parity == n_parity;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_decode
    logic [ENTRIES-1:0] table_match;
    logic               leaving_match;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        table_match[e] = entry_parity[e] == (n_parity ^ n_want_previous[i])
                         && covers(n_sx[i], n_sy[i], entry_x4[e], entry_y4[e], entry_log2w[e], entry_log2h[e]);
      end
    end

    assign leaving_match = parity == (n_parity ^ n_want_previous[i]) && covers(n_sx[i], n_sy[i], x4, y4, log2w, log2h);

    always_comb begin
      n_match[i] = table_match;
      if (exit_now) begin
        n_match[i][alloc_tag] = leaving_match;
      end
    end

    assign n_bank[i] = (i == SLOT_B0 || i == SLOT_B1) && in_y4 == '0 ? (i == SLOT_B0 ? 2'd0 : 2'd1)
                     : 2'(n_sx[i] - n_sy[i]);
    assign n_addr[i] = {n_sy[i], n_sx[i][4:2]};
  end

  // collocated positions: bottom right, then centre
  logic       n_temporal;
  logic       n_br_avail;
  logic [5:0] n_br_x8;
  logic [4:0] n_br_y8;
  logic [4:0] n_centre_x8;
  logic [4:0] n_centre_y8;
  logic [1:0] n_col_read;
  logic [1:0] n_col_bank;
  logic [1:0][7:0] n_col_index;

  assign n_temporal = tmvp_enable && (in_kind == KIND_MERGE || in_kind == KIND_AMVP_UNI || in_kind == KIND_AMVP_BI)
                      && 4'(in_log2w) + 4'(in_log2h) >= 4'd2;
  assign n_br_avail = in_yh < 6'd32 && 12'(in_yh) < n_rem_h4 && 12'(in_xw) < n_rem_w4;
  assign n_br_x8 = in_xw >> 1;
  assign n_br_y8 = 5'(in_yh >> 1);
  assign n_centre_x8 = 5'((7'(in_x4) * 7'd2 + 7'(in_w4)) >> 2);
  assign n_centre_y8 = 5'((7'(in_y4) * 7'd2 + 7'(in_h4)) >> 2);
  assign n_col_read[0] = n_temporal && n_br_avail;
  assign n_col_read[1] = n_temporal;
  assign n_col_bank[0] = in_xw == 6'd32 ? ~n_cur_bank : n_cur_bank;
  assign n_col_bank[1] = n_cur_bank;
  assign n_col_index[0] = {n_br_y8[3], n_br_x8[3], n_br_y8[2], n_br_x8[2], n_br_y8[1], n_br_x8[1], n_br_y8[0], n_br_x8[0]};
  assign n_col_index[1] = {n_centre_y8[3], n_centre_x8[3], n_centre_y8[2], n_centre_x8[2],
                           n_centre_y8[1], n_centre_x8[1], n_centre_y8[0], n_centre_x8[0]};

  // wavefront needs of the cu
  logic              n_top_right;
  logic signed [8:0] n_need_row;
  logic signed [8:0] n_need_picture;

  assign n_top_right = in_y4 == '0 && in_xw == n_ctu_w4;
  assign n_need_row = !n_top_right ? 9'(n_ctu_col) + 9'sd1
                    : 9'(n_ctu_col) + 9'sd2 > 9'(width_ctus) ? 9'(width_ctus) : 9'(n_ctu_col) + 9'sd2;
  assign n_need_picture = 9'(n_ctu_col) + 9'sd1 > 9'(previous_width) ? 9'(previous_width) : 9'(n_ctu_col) + 9'sd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      s_yh <= in_yh;
      s_posavail <= n_posavail;
      s_store_type <= n_store_type;
      s_bank <= n_bank;
      s_addr <= n_addr;
      s_same_parity <= n_same_parity;
      s_alloc_hot <= ENTRIES'(1) << n_alloc_tag;
      for (int i = 0; i < 5; i++) begin
        s_match[i] <= n_match[i];
        for (int j = 0; j < 5; j++) begin
          s_same_bank[i][j] <= n_bank[i] == n_bank[j];
        end
        s_bank_hot[i] <= 4'd1 << n_bank[i];
      end
      s_lb_read[0] <= in_y4 == '0 && n_posavail[SLOT_B0];
      s_lb_read[1] <= in_y4 == '0 && n_posavail[SLOT_B1];
      s_lb_addr[0] <= 11'(n_ctu_col) * 11'd32 + 11'(in_xw);
      s_lb_addr[1] <= 11'(n_ctu_col) * 11'd32 + 11'(in_xw) - 11'd1;
      s_column_data <= n_posavail[SLOT_B2] && !n_store_type[SLOT_B2] && in_y4 != '0;
      s_temporal <= n_temporal;
      s_col_read <= n_col_read;
      s_col_bank <= n_col_bank;
      s_col_index <= n_col_index;
      s_col_round[0] <= 2'd1;
      s_col_round[1] <= (n_col_read[0] && n_col_bank[0] == n_col_bank[1]) ? 2'd2 : 2'd1;
      s_top_right <= n_top_right;
      s_row_zero <= n_row_zero;
      s_need_row <= n_need_row;
      s_need_picture <= n_need_picture;
      s_last_of_ctu <= in_xw == n_ctu_w4 && in_yh == n_ctu_h4;
      for (int c = 0; c < 32; c++) begin
        s_cover[c] <= 6'(c) >= 6'(in_x4) && 6'(c) < in_xw;
      end
    end
  end

  // wavefront. a cu of row r reads the line buffer entries that row r-1 wrote, and writes its own
  // bottom row over them, so row r starts ctu c once row r-1 has written back ctu c. only the
  // top-right cu of ctu c reads column 0 of ctu c+1; it waits for ctu min(c+1, W-1). row 0 of a
  // picture reads nothing above; it waits for the previous picture's last row only so as not to
  // overwrite entries that row still reads. the credits of a row are taken back at its last
  // top-right cu; when the previous picture was wider, some of its pulses may still come, so the
  // counters are signed
  logic release_row;
  logic release_picture;
  logic released_row;
  logic released_picture;

  // a release is taken off the credits a cycle late, and no cu passes the interlock in that cycle
  assign interlock_ok = !(first || s_top_right)
                        || (!released_row && !released_picture
                            && (s_row_zero ? (!have_previous || picture_ok)
                                           : row_credits >= s_need_row));
  assign release_row = exit_now && s_top_right && ctu_last_col && !s_row_zero;
  assign release_picture = exit_now && s_top_right && ctu_last_col && s_row_zero && have_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credits <= '0;
      released_row <= 1'b0;
      released_picture <= 1'b0;
    end else begin
      row_credits <= row_credits + 9'(wave_in_row) - (released_row ? 9'(width_ctus) : 9'sd0);
      released_row <= release_row;
      released_picture <= release_picture;
    end
  end

  // row 0 credits, a counter for the last rows of each context, in context 0 only. a context
  // writes back its rows in picture order, so the counter of the previous picture's last row
  // reaches its need only after what older pictures owe, and no other picture counts toward it
  if (CONTEXT_ID == 0) begin : g_picture_credits
    localparam int SOURCE_BITS = N > 1 ? $clog2(N) : 1;

    logic signed [8:0]      pic_credits [N];
    logic [SOURCE_BITS-1:0] previous_source;

    always_ff @(posedge clk) begin
      for (int k = 0; k < N; k++) begin
        if (!rst_n) begin
          pic_credits[k] <= '0;
        end else begin
          pic_credits[k] <= pic_credits[k] + 9'(wave_in_picture[k])
                            - (released_picture && previous_source == SOURCE_BITS'(k) ? 9'(previous_width) : 9'sd0);
        end
      end
    end

    // row r is held by context r mod N, and the height is still the previous picture's as the
    // new one starts
    if (N == 1) begin : g_one_source
      assign previous_source = '0;
    end else begin : g_sources
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          previous_source <= '0;
        end else if (picture_start) begin
          previous_source <= SOURCE_BITS'((height_ctus - 7'd1) % 7'(N));
        end
      end
    end

    assign picture_ok = pic_credits[previous_source] >= s_need_picture;
  end else begin : g_no_picture_credits
    assign picture_ok = 1'b1;
  end

  always_comb begin
    is_lb = '0;
    is_lb[SLOT_B0] = y4 == '0;
    is_lb[SLOT_B1] = y4 == '0;
  end

  // an entry among the newest records is forwarded from the loop. the allocation pointer moves
  // only when a cu leaves, so the set is kept in a register that follows it
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        recent[e] <= (ENTRY_BITS'(ENTRY_BITS'(1'b0) - ENTRY_BITS'(e)) <= ENTRY_BITS'(RECENT_RECORDS));
      end else if (exit_now) begin
        recent[e] <= (ENTRY_BITS'(alloc_tag + ENTRY_BITS'(1) - ENTRY_BITS'(e)) <= ENTRY_BITS'(RECENT_RECORDS));
      end
    end
  end

  // store neighbours still in the cu table are forwarded when recent, else read once written,
  // or taken from the store's kept record where the store keeps one
  for (genvar i = 0; i < 5; i++) begin : g_slot
    logic [ENTRIES-1:0]    match;
    logic [ENTRY_BITS-1:0] match_tag;
    logic       matched;
    logic       pending;
    logic       written;
    logic       waiting;

    assign match = s_match[i] & entry_valid;
    assign matched = match != '0;
    assign pending = (match & recent) != '0;
    assign written = (match & ~recent & entry_edges_done) != '0;
    assign waiting = (match & ~recent & ~entry_edges_done) != '0;

    always_comb begin
      match_tag = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (match[e]) begin
          match_tag = ENTRY_BITS'(e);
        end
      end
    end

    always_comb begin
      live_source[i] = SOURCE_NONE;
      live_tag[i] = 3'(match_tag);
      live_entry[i] = match_tag;
      if (s_posavail[i]) begin
        if (s_store_type[i]) begin
          if (!matched || (written && !OWN_RECORDS)) begin
            live_source[i] = SOURCE_READ;
          end else if (pending) begin
            live_source[i] = SOURCE_PENDING;
          end else if (OWN_RECORDS) begin
            live_source[i] = SOURCE_KEPT;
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

    assign hold[i] = s_posavail[i] && s_store_type[i] && waiting && !OWN_RECORDS;
    assign live_read[i] = s_posavail[i] && s_store_type[i] && (!matched || (written && !OWN_RECORDS));
  end

  // the cu table may change while a cu is in its later rounds, so those rounds keep the choices
  // made in the first
  assign source = first_round ? live_source : held_source;
  assign tag = first_round ? live_tag : held_tag;

  // the older entries of a deeper table have finished their loop, so the entry travels with the
  // cu and the record is taken from the store at the gather stage
  if (OWN_RECORDS) begin : g_kept
    logic [4:0][ENTRY_BITS-1:0] held_entry;

    always_ff @(posedge clk) begin
      if (first_round) begin
        held_entry <= live_entry;
      end
    end

    assign out_entry = first_round ? live_entry : held_entry;
  end else begin : g_read
    assign out_entry = '0;
  end

  always_ff @(posedge clk) begin
    if (first_round) begin
      held_source <= live_source;
      held_tag <= live_tag;
      held_read <= live_read;
      held_round <= live_round;
      held_rounds <= live_rounds;
    end
  end

  // a bank takes one read a round; a cu needs at most three rounds
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      live_round[i] = 2'd1;
      first_issue[i] = live_read[i];
      for (int j = 0; j < i; j++) begin
        if (live_read[i] && live_read[j] && s_same_bank[i][j]) begin
          live_round[i] = live_round[i] + 2'd1;
          first_issue[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    live_rounds = 2'd1;
    for (int i = 0; i < 5; i++) begin
      if (live_read[i] && live_round[i] > live_rounds) begin
        live_rounds = live_round[i];
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (s_col_read[c] && s_col_round[c] > live_rounds) begin
        live_rounds = s_col_round[c];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      later_issue[i] = held_read[i] && held_round[i] == s_round;
    end
  end


  // window fill, compared per bank
  logic [1:0][1:0] window_has;
  logic [1:0]      window_read_ok;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        window_has[c][b] = win_loaded[b] && win_fill[b] > 9'(s_col_index[c]);
      end
      window_read_ok[c] = !s_col_read[c] || window_has[c][s_col_bank[c]];
    end
  end

  assign window_ok = window_read_ok == 2'b11;
  assign colreg_ok = !s_column_data || colreg_final;

  always_comb begin
    parity_ok = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first && entry_valid[e] && s_same_parity[e]) begin
        parity_ok = 1'b0;
      end
    end
  end

  // entry the cu will take
  assign table_full = (entry_valid & s_alloc_hot) != '0;

  assign stage_ok = s_valid && !table_full && parity_ok && credit_ok && interlock_ok && window_ok
                    && colreg_ok && hold == '0;

  // issue. a read has no side effect, so round one reads once the cu table and the room
  // downstream let the cu go, without waiting for the interlock, window, column register or
  // line buffer. a cu that still waits after four reads skips a cycle, in which it cannot go,
  // so that store writes it may wait for get their banks. a bank takes at most one slot a
  // round, so the address is an and-or of the slots
  logic       first_reads;
  logic       read_ok;
  logic       read_waiting;
  logic [1:0] read_waits;
  logic       read_pause;

  assign first_reads = first_issue != '0;
  assign read_ok = !table_full && parity_ok && hold == '0 && credit_ok;
  assign read_waiting = s_valid && first_round && first_reads && read_ok && !read_pause && !(stage_ok && lb_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waits <= '0;
      read_pause <= 1'b0;
    end else begin
      read_waits <= read_waiting ? read_waits + 2'd1 : 2'd0;
      read_pause <= read_waiting && read_waits == 2'd3;
    end
  end

  always_comb begin
    store_read_ce = '0;
    store_read_addr = '0;
    for (int i = 0; i < 5; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (s_bank_hot[i][b] && (first_round ? first_issue[i] && read_ok && !read_pause : later_issue[i])) begin
          store_read_ce[b] = s_valid;
        end
        if (s_bank_hot[i][b] && (first_round ? first_issue[i] : later_issue[i])) begin
          store_read_addr[b] = store_read_addr[b] | s_addr[i];
        end
      end
    end
    win_read_ce = '0;
    win_read_addr = '0;
    for (int c = 0; c < 2; c++) begin
      if (s_col_read[c] && s_col_round[c] == s_round && (!first_round || stage_ok)) begin
        win_read_ce[s_col_bank[c]] = s_valid;
        win_read_addr[s_col_bank[c]] = s_col_index[c];
      end
    end
  end

  // a line buffer read has no side effect, so it is asked for in every cycle of round one and
  // not only once the stage may go; this keeps the request on registers
  assign lb_rd_valid[0] = s_valid && first_round && s_lb_read[0];
  assign lb_rd_valid[1] = s_valid && first_round && s_lb_read[1];
  assign lb_rd_addr = s_lb_addr;
  assign lb_ok = (lb_rd_grant | ~lb_rd_valid) == 2'b11;
  assign go = s_valid && (first_round ? stage_ok && lb_ok && !read_pause : 1'b1);
  assign exit_now = first_round ? go && live_rounds == 2'd1 : go && held_rounds == s_round;

  // allocation and the cu leaving the stage
  assign alloc = exit_now;
  assign alloc_last_of_ctu = s_last_of_ctu;
  assign alloc_last_row = ctu_last_row;
  assign alloc_ctu_col = ctu_col[5:0];
  assign alloc_ctu_addr = ctu_addr;

  assign out_valid = exit_now;
  assign out_posavail = s_posavail;
  assign out_source = source;
  assign out_tag = tag;
  assign out_lb = is_lb;
  assign out_bank = s_bank;
  assign out_col_read = s_col_read;
  assign out_col_bank = s_col_bank;

  // a cu that leaves in its first round has one round, so all its data arrives two edges later
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      out_arrive[i] = first_round ? 2'd2 : 2'd2 - held_rounds + held_round[i];
    end
    for (int c = 0; c < 2; c++) begin
      out_col_arrive[c] = first_round ? 2'd2 : 2'd2 - held_rounds + s_col_round[c];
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
    out_info.tag = 3'(alloc_tag);
    out_info.clear_history = first && ctu_clear;
    out_info.parity = parity;
    out_info.temporal = s_temporal;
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
