module orford_merge_list
  import orford_pkg::*;
(
  // spatial slots after forwarding: A0, A1, B0, B1, B2
  input  logic [4:0]        avail,
  input  logic [4:0][87:0]  spatial,

  // temporal candidate
  input  logic              col_avail,
  input  logic [87:0]       col_record,

  // history after the previous cu's update, newest first
  input  logic [2:0]        history_count,
  input  logic [4:0][87:0]  history,

  input  logic [2:0]        max_merge,
  input  logic [2:0]        merge_idx,

  output logic [1:0]        select_kind,
  output logic [87:0]       select_record,
  output logic [87:0]       pair_first,
  output logic [87:0]       pair_second,
  output logic [2:0]        zero_index
);

  localparam logic [1:0] PICK_RECORD = 2'd0;
  localparam logic [1:0] PICK_PAIR = 2'd1;
  localparam logic [1:0] PICK_ZERO = 2'd2;

  function automatic logic same(input logic [87:0] a, input logic [87:0] b);
    same = a[81:0] == b[81:0];
  endfunction

  // spatial candidates in list order B1, A1, B0, A0, B2, with the pruning pairs of H.266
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
    a1_b1 = avail[SLOT_B1] && same(spatial[SLOT_A1], spatial[SLOT_B1]);
    b0_b1 = avail[SLOT_B1] && same(spatial[SLOT_B0], spatial[SLOT_B1]);
    a0_a1 = avail[SLOT_A1] && same(spatial[SLOT_A0], spatial[SLOT_A1]);
    b2_a1 = avail[SLOT_A1] && same(spatial[SLOT_B2], spatial[SLOT_A1]);
    b2_b1 = avail[SLOT_B1] && same(spatial[SLOT_B2], spatial[SLOT_B1]);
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

  // temporal, then history up to one short of the maximum; the first two history entries are
  // pruned against A1 and B1
  logic       col_flag;
  logic [2:0] col_count;
  logic [4:0] history_ok;
  logic [4:0][2:0] history_rank;
  logic [2:0] ok_count;
  logic [2:0] room;
  logic [2:0] history_take;
  logic [2:0] total;
  logic       pair_flag;
  logic [3:0] with_pair;

  always_comb begin
    col_flag = col_avail && spatial_count < max_merge;
    col_count = spatial_count + 3'(col_flag);
    for (int o = 0; o < 5; o++) begin
      history_ok[o] = 3'(o) < history_count;
      if (o < 2) begin
        if ((avail[SLOT_A1] && same(history[o], spatial[SLOT_A1]))
            || (avail[SLOT_B1] && same(history[o], spatial[SLOT_B1]))) begin
          history_ok[o] = 1'b0;
        end
      end
    end
    ok_count = '0;
    for (int o = 0; o < 5; o++) begin
      history_rank[o] = ok_count;
      ok_count = ok_count + 3'(history_ok[o]);
    end
    room = 4'(col_count) + 4'd1 < 4'(max_merge) ? max_merge - 3'd1 - col_count : 3'd0;
    history_take = ok_count < room ? ok_count : room;
    total = col_count + history_take;
    pair_flag = total > 3'd1 && total < max_merge;
    with_pair = 4'(total) + 4'(pair_flag);
  end

  // candidates at list positions merge_idx, 0 and 1, each a one-hot choice over spatial,
  // temporal and history
  logic [2:0][2:0]   wanted;
  logic [2:0][10:0]  choice;
  logic [2:0][87:0]  picked;

  assign wanted[0] = merge_idx;
  assign wanted[1] = 3'd0;
  assign wanted[2] = 3'd1;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      choice[w] = '0;
      for (int s = 0; s < 5; s++) begin
        choice[w][s] = flag[s] && position[s] == wanted[w];
      end
      choice[w][5] = col_flag && spatial_count == wanted[w];
      for (int o = 0; o < 5; o++) begin
        choice[w][6+o] = history_ok[o] && wanted[w] >= col_count && wanted[w] < total
                         && history_rank[o] == wanted[w] - col_count;
      end
      picked[w] = '0;
      for (int s = 0; s < 5; s++) begin
        picked[w] = picked[w] | ({88{choice[w][s]}} & ordered[s]);
      end
      picked[w] = picked[w] | ({88{choice[w][5]}} & col_record);
      for (int o = 0; o < 5; o++) begin
        picked[w] = picked[w] | ({88{choice[w][6+o]}} & history[o]);
      end
    end
  end

  assign select_record = picked[0];
  assign pair_first = picked[1];
  assign pair_second = picked[2];

  always_comb begin
    zero_index = '0;
    if (merge_idx < total) begin
      select_kind = PICK_RECORD;
    end else if (pair_flag && merge_idx == total) begin
      select_kind = PICK_PAIR;
    end else begin
      select_kind = PICK_ZERO;
      zero_index = 3'(4'(merge_idx) - with_pair);
    end
  end

endmodule
