module orford_final_motion
  import orford_pkg::*;
#(
  parameter int CONTEXT_ID = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // cu leaving the second scaling stage
  input  logic                   in_valid,
  output logic                   in_ready,
  input  cu_info_t               in_info,
  input  logic [4:0]             in_posavail,
  input  logic [4:0]             in_pending,
  input  logic [4:0][2:0]        in_tag,
  input  logic [4:0][87:0]       in_record,
  input  logic [1:0]             in_col_avail,
  input  logic [1:0][35:0]       in_col_mv,

  // configuration
  input  logic [2:0]             max_merge,
  input  logic                   b_slice,
  input  logic [3:0]             num_ref_l0,
  input  logic [3:0]             num_ref_l1,
  input  logic [1:0][14:0][15:0] poc16,
  input  logic [1:0][14:0]       long_term,

  // the write-back keeps fewer finished records unwritten than the loop remembers when a cu enters it
  input  logic                   loop_ok,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,

  output logic                   fm_write,
  output logic [2:0]             fm_write_tag,
  output logic [RECENT_RECORDS-1:0]       recent_valid,
  output logic [RECENT_RECORDS-1:0][2:0]  recent_tag,
  output logic [RECENT_RECORDS-1:0][87:0] recent_record,

  output logic                   loop_start,
  output logic                   loop_column0,
  output logic [87:0]            loop_a1,
  output logic                   waiting,
  output logic                   busy
);

  localparam logic [1:0] PICK_RECORD = 2'd0;
  localparam logic [1:0] PICK_PAIR = 2'd1;

  // register ahead of the loop
  logic              t3_valid;
  cu_info_t          t3_info;
  logic [4:0]        t3_posavail;
  logic [4:0]        t3_pending;
  logic [4:0][2:0]   t3_tag;
  logic [4:0][87:0]  t3_record;
  logic [1:0]        t3_col_avail;
  logic [1:0][35:0]  t3_col_mv;
  logic [1:0][1:0][14:0] t3_same;

  // loop state
  logic              l2_valid;
  cu_info_t          l2_info;
  logic [1:0]        l2_kind;
  logic [87:0]       l2_record;
  logic [87:0]       l2_first;
  logic [87:0]       l2_second;
  logic [2:0]        l2_zero;
  logic [1:0][35:0]  l2_predictor;

  logic [2:0]        history_count;
  logic [4:0][87:0]  history;

  logic [87:0]       fm_record;
  cu_info_t          fm_info;
  logic              fm_pending;

  logic              start;
  logic              fm_accept;

  // the final motion register is the output register; a cu enters the loop only when the loop is
  // empty, and mo_ready only holds the last stage
  assign fm_accept = ~fm_pending | out_ready;
  assign start = t3_valid & ~l2_valid & loop_ok;
  assign in_ready = ~t3_valid | start;
  assign loop_start = start;
  assign busy = t3_valid | l2_valid;
  assign waiting = t3_valid;

  // stage ahead of the loop: pending neighbours resolve from the newest records
  function automatic logic [87:0] resolve(input logic pending, input logic [2:0] wanted, input logic [87:0] record);
    resolve = record;
    for (int r = 0; r < RECENT_RECORDS; r++) begin
      if (pending && recent_valid[r] && recent_tag[r] == wanted) begin
        resolve = recent_record[r];
      end
    end
  endfunction

  function automatic logic resolved(input logic pending, input logic [2:0] wanted);
    resolved = 1'b0;
    for (int r = 0; r < RECENT_RECORDS; r++) begin
      if (pending && recent_valid[r] && recent_tag[r] == wanted) begin
        resolved = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      t3_valid <= 1'b1;
    end else if (start) begin
      t3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      t3_info <= in_info;
      t3_posavail <= in_posavail;
      t3_tag <= in_tag;
      t3_col_avail <= in_col_avail;
      t3_col_mv <= in_col_mv;
      for (int i = 0; i < 5; i++) begin
        t3_record[i] <= resolve(in_pending[i], in_tag[i], in_record[i]);
        t3_pending[i] <= in_pending[i] & ~resolved(in_pending[i], in_tag[i]);
      end
      for (int x = 0; x < 2; x++) begin
        for (int s = 0; s < 2; s++) begin
          for (int i = 0; i < 15; i++) begin
            t3_same[x][s][i] <= poc16[s][i] == poc16[x][x == 0 ? in_info.ref_l0 : in_info.ref_l1];
          end
        end
      end
    end else if (t3_valid && !start) begin
      // while waiting, only a newly finished record can resolve a neighbour
      for (int i = 0; i < 5; i++) begin
        if (t3_pending[i] && recent_valid[0] && recent_tag[0] == t3_tag[i]) begin
          t3_record[i] <= recent_record[0];
          t3_pending[i] <= 1'b0;
        end
      end
    end
  end

  // loop, first cycle: forwarding of the previous cu and its history update
  logic [4:0][87:0] spatial;
  logic [4:0]       avail;
  logic             fold;
  logic [4:0]       history_same;
  logic [2:0]       removed;
  logic [2:0]       new_count;
  logic [4:0][87:0] new_history;
  logic [87:0]      col_record;
  logic [1:0]       col_dir;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
      avail[i] = t3_posavail[i] && spatial[i][81:80] != DIR_NONE;
    end
  end

  // the history update reads the fold through a kept point, as rtl/ does (the Orford
  // specification, ECO readiness)
  orford_keep_gate u_history_fold (
    .a(fm_record[81:80] != DIR_NONE),
    .b(1'b1),
    .y(fold)
  );

  always_comb begin
    removed = 3'd5;
    for (int j = 4; j >= 0; j--) begin
      history_same[j] = 3'(j) < history_count && history[j][81:0] == fm_record[81:0];
      if (history_same[j]) begin
        removed = 3'(j);
      end
    end
    new_history[0] = fm_record;
    for (int p = 1; p < 5; p++) begin
      new_history[p] = 3'(p - 1) < removed ? history[p-1] : history[p];
    end
    new_count = removed != 3'd5 ? history_count : history_count == 3'd5 ? 3'd5 : history_count + 3'd1;
    if (!fold) begin
      new_history = history;
      new_count = history_count;
    end
    if (t3_info.clear_history) begin
      new_count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_count <= '0;
    end else if (start) begin
      history_count <= new_count;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      history <= new_history;
    end
  end

  // temporal merge candidate, reference index 0 in each list
  assign col_dir = {t3_col_avail[1] & b_slice, t3_col_avail[0]};
  always_comb begin
    col_record = '0;
    col_record[81:80] = col_dir;
    if (col_dir[0]) begin
      col_record[35:0] = t3_col_mv[0];
      col_record[86] = long_term[0][0];
    end
    if (col_dir[1]) begin
      col_record[71:36] = t3_col_mv[1];
      col_record[87] = long_term[1][0];
    end
  end

  logic [1:0]       merge_kind;
  logic [87:0]      merge_record;
  logic [87:0]      merge_first;
  logic [87:0]      merge_second;
  logic [2:0]       merge_zero;
  logic [1:0][35:0] predictor;

  orford_merge_list u_merge_list (
    .avail(avail),
    .spatial(spatial),
    .col_avail(col_dir != DIR_NONE),
    .col_record(col_record),
    .history_count(new_count),
    .history(new_history),
    .max_merge(max_merge),
    .merge_idx(t3_info.merge_idx),
    .select_kind(merge_kind),
    .select_record(merge_record),
    .pair_first(merge_first),
    .pair_second(merge_second),
    .zero_index(merge_zero)
  );

  for (genvar x = 0; x < 2; x++) begin : g_amvp
    orford_amvp_list u_amvp_list (
      .target_list(1'(x)),
      .same_picture(t3_same[x]),
      .amvr(t3_info.amvr),
      .mvp_flag(x == 0 ? t3_info.mvp_l0 : t3_info.mvp_l1),
      .avail(avail),
      .spatial(spatial),
      .col_avail(t3_col_avail[x]),
      .col_mv(t3_col_mv[x]),
      .history_count(new_count),
      .history(new_history),
      .predictor(predictor[x])
    );
  end

  assign loop_column0 = t3_info.x4 == '0;
  assign loop_a1 = spatial[SLOT_A1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= start | (l2_valid & ~fm_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      l2_info <= t3_info;
      l2_kind <= merge_kind;
      l2_record <= merge_record;
      l2_first <= merge_first;
      l2_second <= merge_second;
      l2_zero <= merge_zero;
      l2_predictor <= predictor;
    end
  end

  // loop, second cycle: pairwise average, zero candidate, mvd, bi to uni
  function automatic logic [17:0] average(input logic [17:0] a, input logic [17:0] b);
    logic signed [18:0] sum;
    sum = 19'($signed(a)) + 19'($signed(b));
    average = 18'((sum + 19'sd1 - 19'(sum >= 0)) >>> 1);
  endfunction

  function automatic logic [17:0] add_mvd(input logic [17:0] mvp, input logic [15:0] mvd, input logic [1:0] code);
    logic signed [17:0] rounded;
    logic signed [18:0] sum;
    logic [17:0] shifted;
    logic [6:0] offset;
    logic [2:0] shift;
    case (code)
      AMVR_QUARTER: shift = 3'd2;
      AMVR_INTEGER: shift = 3'd4;
      AMVR_FOUR: shift = 3'd6;
      default: shift = 3'd3;
    endcase
    offset = 7'd1 << (shift - 3'd1);
    sum = 19'($signed(mvp)) + 19'(offset) - 19'(!mvp[17]);
    rounded = 18'((sum >>> shift) <<< shift);
    shifted = 18'($signed(mvd)) << shift;
    add_mvd = rounded + shifted;
  endfunction

  logic [87:0] final_record;
  logic [3:0]  zero_limit;
  logic [3:0]  zero_ref;

  assign zero_limit = b_slice ? (num_ref_l0 < num_ref_l1 ? num_ref_l0 : num_ref_l1) : num_ref_l0;
  assign zero_ref = 4'(l2_zero) < zero_limit ? 4'(l2_zero) : 4'd0;

  always_comb begin
    final_record = '0;
    case (l2_info.kind)
      KIND_MERGE: begin
        if (l2_kind == PICK_RECORD) begin
          final_record = l2_record;
        end else if (l2_kind == PICK_PAIR) begin
          for (int l = 0; l < 2; l++) begin
            logic first_uses;
            logic second_uses;
            logic [3:0] pair_ref;
            first_uses = l2_first[80 + l] && (l == 0 || b_slice);
            second_uses = l2_second[80 + l] && (l == 0 || b_slice);
            pair_ref = first_uses ? l2_first[72 + 4 * l +: 4] : l2_second[72 + 4 * l +: 4];
            if (first_uses && second_uses) begin
              final_record[36 * l +: 18] = average(l2_first[36 * l +: 18], l2_second[36 * l +: 18]);
              final_record[36 * l + 18 +: 18] = average(l2_first[36 * l + 18 +: 18], l2_second[36 * l + 18 +: 18]);
            end else if (first_uses) begin
              final_record[36 * l +: 36] = l2_first[36 * l +: 36];
            end else if (second_uses) begin
              final_record[36 * l +: 36] = l2_second[36 * l +: 36];
            end
            if (first_uses || second_uses) begin
              final_record[80 + l] = 1'b1;
              final_record[72 + 4 * l +: 4] = pair_ref;
              final_record[86 + l] = long_term[l][pair_ref];
            end
          end
          final_record[85] = l2_first[85] == l2_second[85] ? l2_first[85] : 1'b0;
          if (final_record[81:80] == DIR_NONE) begin
            final_record[85] = 1'b0;
          end
        end else begin
          final_record[81:80] = b_slice ? DIR_BI : DIR_L0;
          final_record[75:72] = zero_ref;
          final_record[86] = long_term[0][zero_ref];
          if (b_slice) begin
            final_record[79:76] = zero_ref;
            final_record[87] = long_term[1][zero_ref];
          end
        end
        // 8x4 and 4x8 keep only list 0 of a bi candidate
        if (final_record[81:80] == DIR_BI && 4'(l2_info.log2w) + 4'(l2_info.log2h) == 4'd1) begin
          final_record[81:80] = DIR_L0;
          final_record[79:76] = '0;
          final_record[71:36] = '0;
          final_record[84:82] = '0;
          final_record[87] = 1'b0;
        end
      end
      KIND_AMVP_UNI, KIND_AMVP_BI: begin
        for (int l = 0; l < 2; l++) begin
          if (l2_info.kind == KIND_AMVP_BI || l2_info.uni_list == 1'(l)) begin
            final_record[80 + l] = 1'b1;
            final_record[36 * l +: 18] = add_mvd(l2_predictor[l][17:0], l == 0 ? l2_info.mvd_l0_x : l2_info.mvd_l1_x, l2_info.amvr);
            final_record[36 * l + 18 +: 18] = add_mvd(l2_predictor[l][35:18], l == 0 ? l2_info.mvd_l0_y : l2_info.mvd_l1_y, l2_info.amvr);
            final_record[72 + 4 * l +: 4] = l == 0 ? l2_info.ref_l0 : l2_info.ref_l1;
            final_record[86 + l] = long_term[l][l == 0 ? l2_info.ref_l0 : l2_info.ref_l1];
          end
        end
        if (l2_info.kind == KIND_AMVP_BI) begin
          final_record[84:82] = l2_info.bcw_idx;
        end
        final_record[85] = l2_info.amvr == AMVR_HALF;
      end
      default: begin
        final_record = '0;
      end
    endcase
  end

  // final motion register and the newest records
  assign fm_record = recent_record[0];
  assign fm_write = l2_valid & fm_accept;
  assign fm_write_tag = l2_info.tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      if (fm_write) begin
        recent_valid <= {recent_valid[RECENT_RECORDS-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_record <= '0;
      recent_tag <= '0;
    end else if (fm_write) begin
      recent_record <= {recent_record[RECENT_RECORDS-2:0], final_record};
      recent_tag <= {recent_tag[RECENT_RECORDS-2:0], l2_info.tag};
    end
  end

  always_ff @(posedge clk) begin
    if (fm_write) begin
      fm_info <= l2_info;
    end
  end

  // output item
  logic [127:0] item;
  logic [63:0]  header;

  always_comb begin
    header = '0;
    header[OUT_CONTEXT_HI:OUT_CONTEXT_LO] = 2'(CONTEXT_ID);
    header[OUT_FIRST] = fm_info.first;
    header[OUT_X4_HI:OUT_X4_LO] = fm_info.x4;
    header[OUT_Y4_HI:OUT_Y4_LO] = fm_info.y4;
    header[OUT_LOG2W_HI:OUT_LOG2W_LO] = fm_info.log2w;
    header[OUT_LOG2H_HI:OUT_LOG2H_LO] = fm_info.log2h;
    item = {64'd0, header};
    case (fm_record[81:80])
      DIR_NONE: begin
        item[OUT_KIND_HI:OUT_KIND_LO] = OUT_SHORT;
        item[OUT_INTRA] = 1'b1;
      end
      DIR_L0, DIR_L1: begin
        item[OUT_KIND_HI:OUT_KIND_LO] = OUT_SHORT;
        item[OUT_LIST] = fm_record[81];
        item[OUT_REF_HI:OUT_REF_LO] = fm_record[81] ? fm_record[79:76] : fm_record[75:72];
        item[OUT_HPEL] = fm_record[85];
        item[OUT_MV_X_HI:OUT_MV_X_LO] = fm_record[81] ? fm_record[53:36] : fm_record[17:0];
        item[OUT_MV_Y_HI:OUT_MV_Y_LO] = fm_record[81] ? fm_record[71:54] : fm_record[35:18];
      end
      default: begin
        item[OUT_KIND_HI:OUT_KIND_LO] = OUT_BI;
        item[OUT_BI_REF_L0_HI:OUT_BI_REF_L0_LO] = fm_record[75:72];
        item[OUT_BI_REF_L1_HI:OUT_BI_REF_L1_LO] = fm_record[79:76];
        item[OUT_BI_BCW_HI:OUT_BI_BCW_LO] = fm_record[84:82];
        item[OUT_BI_HPEL] = fm_record[85];
        item[OUT_BI_SLOT0_MV_L1_Y_HI:OUT_BI_SLOT0_MV_L1_Y_LO] = fm_record[71:54];
        item[OUT_BI_MV_L0_X_HI:OUT_BI_MV_L0_X_LO] = fm_record[17:0];
        item[OUT_BI_MV_L0_Y_HI:OUT_BI_MV_L0_Y_LO] = fm_record[35:18];
        item[OUT_BI_MV_L1_X_HI:OUT_BI_MV_L1_X_LO] = fm_record[53:36];
      end
    endcase
  end

  assign out_valid = fm_pending;
  assign out_data = item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_pending <= 1'b0;
    end else begin
      fm_pending <= fm_write | (fm_pending & ~out_ready);
    end
  end

endmodule
