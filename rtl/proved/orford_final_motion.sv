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
  localparam logic [1:0] PICK_ZERO = 2'd2;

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

  // loop, first cycle. Every compare against the previous cu's record (fm_record) is made once,
  // straight from its register, and the list logic below only combines those results with
  // compares among the waiting cu's own records and the history, which start at the clock edge.
  function automatic logic same(input logic [87:0] a, input logic [87:0] b);
    same = a[81:0] == b[81:0];
  endfunction

  logic             fold;
  logic [4:0]       matches_slot;
  logic [4:0]       matches_entry;
  logic [4:0][87:0] spatial;
  logic [4:0]       avail;

  assign fold = fm_record[81:80] != DIR_NONE;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      matches_slot[i] = same(fm_record, t3_record[i]);
      matches_entry[i] = same(fm_record, history[i]);
      spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
      avail[i] = t3_posavail[i] && (t3_pending[i] ? fold : t3_record[i][81:80] != DIR_NONE);
    end
  end

  function automatic logic slots_same(input int a, input int b);
    if (t3_pending[a] && t3_pending[b]) begin
      slots_same = 1'b1;
    end else if (t3_pending[a]) begin
      slots_same = matches_slot[b];
    end else if (t3_pending[b]) begin
      slots_same = matches_slot[a];
    end else begin
      slots_same = same(t3_record[a], t3_record[b]);
    end
  endfunction

  function automatic logic entry_same_slot(input int entry, input int slot);
    entry_same_slot = t3_pending[slot] ? matches_entry[entry] : same(history[entry], t3_record[slot]);
  endfunction

  // history update by the previous cu
  logic [4:0]       history_same;
  logic [2:0]       removed;
  logic [2:0]       new_count;
  logic [4:0][87:0] new_history;
  logic             shifted_first;

  always_comb begin
    removed = 3'd5;
    for (int j = 4; j >= 0; j--) begin
      history_same[j] = 3'(j) < history_count && matches_entry[j];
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

  // entry 1 of the updated history is the old entry 0 unless that entry was the one removed
  assign shifted_first = fold && !history_same[0];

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
  logic [87:0] col_record;
  logic [1:0]  col_dir;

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

  // merge list: spatial candidates in list order B1, A1, B0, A0, B2 with the pruning pairs of H.266
  logic [4:0]       flag;
  logic [4:0][87:0] ordered;
  logic [4:0][2:0]  position;
  logic [2:0]       spatial_count;

  always_comb begin
    logic a1_b1;
    logic b0_b1;
    logic a0_a1;
    logic b2_a1;
    logic b2_b1;
    logic [2:0] four;
    a1_b1 = avail[SLOT_B1] && slots_same(SLOT_A1, SLOT_B1);
    b0_b1 = avail[SLOT_B1] && slots_same(SLOT_B0, SLOT_B1);
    a0_a1 = avail[SLOT_A1] && slots_same(SLOT_A0, SLOT_A1);
    b2_a1 = avail[SLOT_A1] && slots_same(SLOT_B2, SLOT_A1);
    b2_b1 = avail[SLOT_B1] && slots_same(SLOT_B2, SLOT_B1);
    flag[0] = avail[SLOT_B1];
    flag[1] = avail[SLOT_A1] && !a1_b1;
    flag[2] = avail[SLOT_B0] && !b0_b1;
    flag[3] = avail[SLOT_A0] && !a0_a1;
    four = 3'(flag[0]) + 3'(flag[1]) + 3'(flag[2]) + 3'(flag[3]);
    flag[4] = avail[SLOT_B2] && !b2_a1 && !b2_b1 && four != 3'd4;
    ordered[0] = spatial[SLOT_B1];
    ordered[1] = spatial[SLOT_A1];
    ordered[2] = spatial[SLOT_B0];
    ordered[3] = spatial[SLOT_A0];
    ordered[4] = spatial[SLOT_B2];
    spatial_count = '0;
    for (int s = 0; s < 5; s++) begin
      position[s] = spatial_count;
      spatial_count = spatial_count + 3'(flag[s]);
    end
  end

  // the first two updated entries are pruned against A1 and B1
  logic [1:0] entry_pruned;

  always_comb begin
    logic [1:0] new_same_a1;
    logic [1:0] new_same_b1;
    if (fold) begin
      new_same_a1[0] = t3_pending[SLOT_A1] || matches_slot[SLOT_A1];
      new_same_b1[0] = t3_pending[SLOT_B1] || matches_slot[SLOT_B1];
    end else begin
      new_same_a1[0] = entry_same_slot(0, SLOT_A1);
      new_same_b1[0] = entry_same_slot(0, SLOT_B1);
    end
    if (shifted_first) begin
      new_same_a1[1] = entry_same_slot(0, SLOT_A1);
      new_same_b1[1] = entry_same_slot(0, SLOT_B1);
    end else begin
      new_same_a1[1] = entry_same_slot(1, SLOT_A1);
      new_same_b1[1] = entry_same_slot(1, SLOT_B1);
    end
    for (int o = 0; o < 2; o++) begin
      entry_pruned[o] = (avail[SLOT_A1] && new_same_a1[o]) || (avail[SLOT_B1] && new_same_b1[o]);
    end
  end

  // temporal, then history up to one short of the maximum. The list length and the pick of each
  // wanted position are worked out for every spatial count and history count ahead, and the
  // counts of this cu select among them.
  function automatic logic [4:0] list_end(input logic [2:0] spatial_count, input logic [2:0] ok_count,
                                          input logic col_present, input logic [2:0] max_merge,
                                          input logic [2:0] merge_idx);
    logic       col_flag;
    logic [2:0] col_count;
    logic [2:0] room;
    logic [2:0] history_take;
    logic [2:0] total;
    logic       pair_flag;
    logic [3:0] with_pair;
    logic [1:0] kind;
    logic [2:0] zero_index;
    col_flag = col_present && spatial_count < max_merge;
    col_count = spatial_count + 3'(col_flag);
    room = 4'(col_count) + 4'd1 < 4'(max_merge) ? max_merge - 3'd1 - col_count : 3'd0;
    history_take = ok_count < room ? ok_count : room;
    total = col_count + history_take;
    pair_flag = total > 3'd1 && total < max_merge;
    with_pair = 4'(total) + 4'(pair_flag);
    zero_index = '0;
    if (merge_idx < total) begin
      kind = PICK_RECORD;
    end else if (pair_flag && merge_idx == total) begin
      kind = PICK_PAIR;
    end else begin
      kind = PICK_ZERO;
      zero_index = 3'(4'(merge_idx) - with_pair);
    end
    list_end = {kind, zero_index};
  endfunction

  logic       col_present;
  logic [5:0] spatial_hot;
  logic [5:0] col_flag;
  logic [5:0][2:0] col_count;
  logic [4:0] history_ok;
  logic [4:0][2:0] history_rank;
  logic [2:0] ok_count;
  logic [5:0] ok_hot;

  assign col_present = col_dir != DIR_NONE;

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      spatial_hot[n] = spatial_count == 3'(n);
      col_flag[n] = col_present && 3'(n) < max_merge;
      col_count[n] = 3'(n) + 3'(col_flag[n]);
    end
    for (int o = 0; o < 5; o++) begin
      history_ok[o] = 3'(o) < new_count && !(o < 2 && entry_pruned[o]);
    end
    ok_count = '0;
    for (int o = 0; o < 5; o++) begin
      history_rank[o] = ok_count;
      ok_count = ok_count + 3'(history_ok[o]);
    end
    for (int n = 0; n < 6; n++) begin
      ok_hot[n] = ok_count == 3'(n);
    end
  end

  // candidates at list positions merge_idx, 0 and 1
  logic [2:0][2:0]   wanted;
  logic [2:0][10:0]  choice;
  logic [2:0][87:0]  picked;

  assign wanted[0] = t3_info.merge_idx;
  assign wanted[1] = 3'd0;
  assign wanted[2] = 3'd1;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      choice[w] = '0;
      for (int s = 0; s < 5; s++) begin
        choice[w][s] = flag[s] && position[s] == wanted[w];
      end
      for (int n = 0; n < 6; n++) begin
        if (spatial_hot[n]) begin
          choice[w][5] = col_flag[n] && 3'(n) == wanted[w];
          for (int o = 0; o < 5; o++) begin
            choice[w][6+o] = history_ok[o] && 4'(history_rank[o]) + 4'(col_count[n]) == 4'(wanted[w])
                             && 4'(wanted[w]) + 4'd1 < 4'(max_merge);
          end
        end
      end
      picked[w] = '0;
      for (int s = 0; s < 5; s++) begin
        picked[w] = picked[w] | ({88{choice[w][s]}} & ordered[s]);
      end
      picked[w] = picked[w] | ({88{choice[w][5]}} & col_record);
      for (int o = 0; o < 5; o++) begin
        picked[w] = picked[w] | ({88{choice[w][6+o]}} & new_history[o]);
      end
    end
  end

  logic [1:0] merge_kind;
  logic [2:0] merge_zero;

  always_comb begin
    logic [4:0] selected;
    selected = '0;
    for (int n = 0; n < 6; n++) begin
      for (int o = 0; o < 6; o++) begin
        if (spatial_hot[n] && ok_hot[o]) begin
          selected = selected | list_end(3'(n), 3'(o), col_present, max_merge, t3_info.merge_idx);
        end
      end
    end
    {merge_kind, merge_zero} = selected;
  end

  // amvp list of each target list
  function automatic logic [35:0] list_mv(input logic [87:0] record, input logic list);
    list_mv = list ? record[71:36] : record[35:0];
  endfunction

  // AMVR rounding of one vector pair, toward zero at the half. A component keeps its 19th
  // bit, because +131072 and -131072 differ in the compare of A and B although the mvd add
  // wraps them to one value.
  function automatic logic [37:0] round_mv(input logic [35:0] mv, input logic [1:0] code);
    logic [37:0] result;
    for (int c = 0; c < 2; c++) begin
      logic signed [17:0] value;
      logic signed [18:0] sum;
      logic [18:0] offset;
      value = mv[18*c +: 18];
      case (code)
        AMVR_QUARTER: offset = 19'd2;
        AMVR_INTEGER: offset = 19'd8;
        AMVR_FOUR: offset = 19'd32;
        default: offset = 19'd4;
      endcase
      sum = 19'(value) + $signed(offset) - 19'(value >= 0);
      case (code)
        AMVR_QUARTER: result[19*c +: 19] = (sum >>> 2) <<< 2;
        AMVR_INTEGER: result[19*c +: 19] = (sum >>> 4) <<< 4;
        AMVR_FOUR: result[19*c +: 19] = (sum >>> 6) <<< 6;
        default: result[19*c +: 19] = (sum >>> 3) <<< 3;
      endcase
    end
    round_mv = result;
  endfunction

  logic [1:0][35:0] predictor;

  for (genvar x = 0; x < 2; x++) begin : g_amvp
    logic mvp_flag;

    assign mvp_flag = x == 0 ? t3_info.mvp_l0 : t3_info.mvp_l1;

    // a record qualifies through a list when it refers to the target's picture there
    function automatic logic qualifies(input logic [87:0] record, input logic list);
      logic [3:0] index;
      index = list ? record[79:76] : record[75:72];
      qualifies = (list ? record[81] : record[80]) && t3_same[x][list][index];
    endfunction

    // search order of a slot or entry: target list, then the other
    logic [1:0]      order;
    logic [1:0]      fm_qualifies;
    logic [4:0][1:0] slot_qualifies;
    logic [4:0][1:0] entry_qualifies;

    assign order[0] = 1'(x);
    assign order[1] = ~1'(x);

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        fm_qualifies[k] = qualifies(fm_record, order[k]);
        for (int i = 0; i < 5; i++) begin
          slot_qualifies[i][k] = avail[i] && (t3_pending[i] ? fm_qualifies[k] : qualifies(t3_record[i], order[k]));
          entry_qualifies[i][k] = qualifies(history[i], order[k]);
        end
      end
    end

    // A from A0 then A1, B from B0, B1 then B2
    logic            found_a;
    logic            found_b;
    logic [35:0]     mv_a;
    logic [35:0]     mv_b;
    logic            rounded_equal;

    always_comb begin
      found_a = 1'b0;
      mv_a = '0;
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (!found_a && slot_qualifies[i][k]) begin
            found_a = 1'b1;
            mv_a = list_mv(spatial[i], order[k]);
          end
        end
      end
      found_b = 1'b0;
      mv_b = '0;
      for (int i = 2; i < 5; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (!found_b && slot_qualifies[i][k]) begin
            found_b = 1'b1;
            mv_b = list_mv(spatial[i], order[k]);
          end
        end
      end
      rounded_equal = round_mv(mv_a, t3_info.amvr) == round_mv(mv_b, t3_info.amvr);
    end

    // history from the oldest of at most four updated entries, up to one predictor per list
    logic [4:0][1:0]  new_qualifies;
    logic [1:0]       history_found;
    logic [1:0][35:0] history_mv;

    always_comb begin
      logic [2:0] oldest_used;
      for (int k = 0; k < 2; k++) begin
        new_qualifies[0][k] = fold ? fm_qualifies[k] : entry_qualifies[0][k];
        for (int p = 1; p < 5; p++) begin
          new_qualifies[p][k] = fold && 3'(p - 1) < removed ? entry_qualifies[p-1][k] : entry_qualifies[p][k];
        end
      end
      history_found = '0;
      history_mv = '0;
      oldest_used = new_count > 3'd4 ? new_count - 3'd4 : 3'd0;
      for (int o = 4; o >= 0; o--) begin
        for (int k = 0; k < 2; k++) begin
          if (3'(o) < new_count && 3'(o) >= oldest_used && new_qualifies[o][k]) begin
            if (!history_found[0]) begin
              history_found[0] = 1'b1;
              history_mv[0] = list_mv(new_history[o], order[k]);
            end else if (!history_found[1]) begin
              history_found[1] = 1'b1;
              history_mv[1] = list_mv(new_history[o], order[k]);
            end
          end
        end
      end
    end

    // entry mvp_flag of the list A, B, temporal, history, zero. B is the second entry only when
    // A and B are both found and differ after rounding, so that compare picks last.
    logic [35:0] after_one;
    logic [35:0] after_none;
    logic [35:0] other;
    logic        take_b;

    always_comb begin
      if (t3_col_avail[x]) begin
        after_one = t3_col_mv[x];
      end else if (history_found[0]) begin
        after_one = history_mv[0];
      end else begin
        after_one = '0;
      end
      if (t3_col_avail[x]) begin
        after_none = history_found[0] ? history_mv[0] : '0;
      end else begin
        after_none = history_found[1] ? history_mv[1] : '0;
      end
      if (mvp_flag) begin
        other = found_a || found_b ? after_one : after_none;
      end else if (found_a) begin
        other = mv_a;
      end else if (found_b) begin
        other = mv_b;
      end else begin
        other = after_one;
      end
      take_b = mvp_flag && found_a && found_b && !rounded_equal;
      predictor[x] = take_b ? mv_b : other;
    end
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
      l2_record <= picked[0];
      l2_first <= picked[1];
      l2_second <= picked[2];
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

  // The AMVR rounding of the predictor is folded into the mvd add. Both sums are formed, with the
  // bits below the step cleared and with them set plus one, and the round-up picks between them.
  function automatic logic [17:0] add_mvd(input logic [17:0] mvp, input logic [15:0] step, input logic [1:0] code);
    logic [17:0] mask;
    logic        up;
    logic [17:0] down_sum;
    logic [17:0] up_sum;
    case (code)
      AMVR_QUARTER: begin
        mask = 18'h3;
        up = mvp[1] && (mvp[17] || mvp[0]);
      end
      AMVR_INTEGER: begin
        mask = 18'hf;
        up = mvp[3] && (mvp[17] || mvp[2:0] != '0);
      end
      AMVR_FOUR: begin
        mask = 18'h3f;
        up = mvp[5] && (mvp[17] || mvp[4:0] != '0);
      end
      default: begin
        mask = 18'h7;
        up = mvp[2] && (mvp[17] || mvp[1:0] != '0);
      end
    endcase
    down_sum = (mvp & ~mask) + {step, 2'b00};
    up_sum = (mvp | mask) + {step, 2'b01};
    add_mvd = up ? up_sum : down_sum;
  endfunction

  // mvd in 1/16 sample, without its two low bits, which are always zero
  logic [1:0][1:0][15:0] step;

  always_comb begin
    logic [1:0][1:0][15:0] mvd;
    mvd[0][0] = l2_info.mvd_l0_x;
    mvd[0][1] = l2_info.mvd_l0_y;
    mvd[1][0] = l2_info.mvd_l1_x;
    mvd[1][1] = l2_info.mvd_l1_y;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        case (l2_info.amvr)
          AMVR_QUARTER: step[l][c] = mvd[l][c];
          AMVR_INTEGER: step[l][c] = {mvd[l][c][13:0], 2'b0};
          AMVR_FOUR: step[l][c] = {mvd[l][c][11:0], 4'b0};
          default: step[l][c] = {mvd[l][c][14:0], 1'b0};
        endcase
      end
    end
  end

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
            final_record[36 * l +: 18] = add_mvd(l2_predictor[l][17:0], step[l][0], l2_info.amvr);
            final_record[36 * l + 18 +: 18] = add_mvd(l2_predictor[l][35:18], step[l][1], l2_info.amvr);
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

  // final motion register and the newest records, clocked only when a record is written or
  // on reset, so that the late mo_ready drives the gates' enables and no hold multiplexers.
  // test_enable stays low as on the gates that synthesis infers; the scan stitching connects it.
  assign fm_record = recent_record[0];
  assign fm_write = l2_valid & fm_accept;
  assign fm_write_tag = l2_info.tag;

  logic record_enable;

  assign record_enable = fm_write | ~rst_n;

  for (genvar r = 0; r < RECENT_RECORDS; r++) begin : g_recent
    logic        record_clk;
    logic        entry_valid;
    logic [2:0]  entry_tag;
    logic [87:0] entry_record;
    logic        next_valid;
    logic [2:0]  next_tag;
    logic [87:0] next_record;

    orford_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_enable),
      .test_enable(1'b0),
      .gated_clk(record_clk)
    );

    if (r == 0) begin : g_newest
      assign next_valid = 1'b1;
      assign next_tag = l2_info.tag;
      assign next_record = final_record;
    end else begin : g_older
      assign next_valid = recent_valid[r-1];
      assign next_tag = recent_tag[r-1];
      assign next_record = recent_record[r-1];
    end

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        entry_tag <= '0;
        entry_record <= '0;
      end else begin
        entry_valid <= next_valid;
        entry_tag <= next_tag;
        entry_record <= next_record;
      end
    end

    assign recent_valid[r] = entry_valid;
    assign recent_tag[r] = entry_tag;
    assign recent_record[r] = entry_record;
  end

  logic info_clk;

  orford_clock_gate u_info_gate (
    .clk(clk),
    .enable(fm_write),
    .test_enable(1'b0),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk) begin
    fm_info <= l2_info;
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
