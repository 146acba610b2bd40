module orford_amvp_list
  import orford_pkg::*;
(
  input  logic              target_list,
  input  logic [1:0][14:0]  same_picture,
  input  logic [1:0]        amvr,
  input  logic              mvp_flag,

  // spatial slots after forwarding: A0, A1, B0, B1, B2
  input  logic [4:0]        avail,
  input  logic [4:0][87:0]  spatial,

  input  logic              col_avail,
  input  logic [35:0]       col_mv,

  // history after the previous cu's update, newest first
  input  logic [2:0]        history_count,
  input  logic [4:0][87:0]  history,

  output logic [35:0]       predictor
);

  function automatic logic [35:0] list_mv(input logic [87:0] record, input logic list);
    list_mv = list ? record[71:36] : record[35:0];
  endfunction

  function automatic logic [3:0] list_ref(input logic [87:0] record, input logic list);
    list_ref = list ? record[79:76] : record[75:72];
  endfunction

  // a record qualifies through the target list, then the other, when it refers to the same picture
  function automatic logic qualifies(input logic [87:0] record, input logic list);
    logic [3:0] index;
    index = list_ref(record, list);
    qualifies = (list ? record[81] : record[80]) && same_picture[list][index];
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

  // A from A0 then A1, B from B0, B1 then B2
  logic        found_a;
  logic        found_b;
  logic [35:0] mv_a;
  logic [35:0] mv_b;

  always_comb begin
    found_a = 1'b0;
    mv_a = '0;
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < 2; s++) begin
        logic list;
        list = s == 0 ? target_list : ~target_list;
        if (!found_a && avail[i] && qualifies(spatial[i], list)) begin
          found_a = 1'b1;
          mv_a = list_mv(spatial[i], list);
        end
      end
    end
    found_b = 1'b0;
    mv_b = '0;
    for (int i = 2; i < 5; i++) begin
      for (int s = 0; s < 2; s++) begin
        logic list;
        list = s == 0 ? target_list : ~target_list;
        if (!found_b && avail[i] && qualifies(spatial[i], list)) begin
          found_b = 1'b1;
          mv_b = list_mv(spatial[i], list);
        end
      end
    end
  end

  logic [37:0] rounded_a;
  logic [37:0] rounded_b;
  logic        keep_b;

  assign rounded_a = round_mv(mv_a, amvr);
  assign rounded_b = round_mv(mv_b, amvr);
  assign keep_b = found_b && !(found_a && rounded_a == rounded_b);

  // history from the oldest of at most four entries, each giving up to one predictor per list
  logic [1:0]       history_found;
  logic [1:0][35:0] history_mv;

  always_comb begin
    logic [2:0] oldest_used;
    history_found = '0;
    history_mv = '0;
    oldest_used = history_count > 3'd4 ? history_count - 3'd4 : 3'd0;
    for (int o = 4; o >= 0; o--) begin
      for (int s = 0; s < 2; s++) begin
        logic list;
        list = s == 0 ? target_list : ~target_list;
        if (3'(o) < history_count && 3'(o) >= oldest_used && qualifies(history[o], list)) begin
          if (!history_found[0]) begin
            history_found[0] = 1'b1;
            history_mv[0] = list_mv(history[o], list);
          end else if (!history_found[1]) begin
            history_found[1] = 1'b1;
            history_mv[1] = list_mv(history[o], list);
          end
        end
      end
    end
  end

  // the list: A, B, temporal, history, zero; mvp_flag picks entry 0 or 1
  logic [1:0] spatial_count;
  logic       col_used;
  logic [1:0] before_history;

  assign spatial_count = 2'(found_a) + 2'(keep_b);
  assign col_used = col_avail && spatial_count < 2'd2;
  assign before_history = spatial_count + 2'(col_used);

  always_comb begin
    logic [1:0] history_slot;
    predictor = '0;
    history_slot = 2'd1 - before_history;
    if (!mvp_flag) begin
      if (found_a) begin
        predictor = mv_a;
      end else if (keep_b) begin
        predictor = mv_b;
      end else if (col_used) begin
        predictor = col_mv;
      end else if (history_found[0]) begin
        predictor = history_mv[0];
      end
    end else begin
      if (spatial_count == 2'd2) begin
        predictor = mv_b;
      end else if (spatial_count == 2'd1 && col_used) begin
        predictor = col_mv;
      end else if (before_history <= 2'd1 && history_found[history_slot[0]]) begin
        predictor = history_mv[history_slot[0]];
      end
    end
  end

endmodule
