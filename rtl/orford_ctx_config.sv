module orford_ctx_config
  import orford_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    apply,
  input  logic [127:0]            item,

  output logic [10:0]             first_ctu_addr,
  output logic [9:0]              pic_width8,
  output logic [9:0]              pic_height8,
  output logic [3:0]              num_ref_l0,
  output logic [3:0]              num_ref_l1,
  output logic                    col_from_l0,
  output logic                    tmvp_enable,
  output logic [2:0]              max_merge,
  output logic [27:0]             cur_base,
  output logic [27:0]             col_base,
  output logic [1:0][14:0][15:0]  poc16,
  output logic [1:0][14:0]        long_term,
  output logic [1:0][14:0][7:0]   diff8,
  output logic                    no_backward,
  output logic                    b_slice,
  output logic [6:0]              width_ctus,
  output logic [6:0]              height_ctus,
  output logic [287:0]            slot_table
);

  logic [15:0] poc_low;

  logic [3:0] subtype;
  logic       list_part;
  logic       list_index;
  logic [1:0] part;

  assign subtype = item[CFG_SUBTYPE_HI:CFG_SUBTYPE_LO];
  assign list_part = subtype >= CFG_L0_PART0 && subtype <= CFG_L1_PART2;
  assign list_index = subtype >= CFG_L1_PART0;
  assign part = list_index ? 2'(subtype - CFG_L1_PART0) : 2'(subtype - CFG_L0_PART0);

  // slice fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poc_low <= '0;
      first_ctu_addr <= '0;
      pic_width8 <= 10'd16;
      pic_height8 <= 10'd16;
      num_ref_l0 <= '0;
      num_ref_l1 <= '0;
      col_from_l0 <= 1'b1;
      tmvp_enable <= 1'b0;
      max_merge <= 3'd6;
      cur_base <= '0;
      col_base <= '0;
      b_slice <= 1'b0;
      width_ctus <= 7'd1;
      height_ctus <= 7'd1;
    end else begin
      if (apply && subtype == CFG_SLICE) begin
        poc_low <= item[CFG_POC_LO+15:CFG_POC_LO];
        first_ctu_addr <= item[CFG_FIRST_CTU_HI:CFG_FIRST_CTU_LO];
        pic_width8 <= item[CFG_WIDTH8_HI:CFG_WIDTH8_LO];
        pic_height8 <= item[CFG_HEIGHT8_HI:CFG_HEIGHT8_LO];
        num_ref_l0 <= item[CFG_NUM_REF_L0_HI:CFG_NUM_REF_L0_LO];
        num_ref_l1 <= item[CFG_NUM_REF_L1_HI:CFG_NUM_REF_L1_LO];
        col_from_l0 <= item[CFG_COL_FROM_L0];
        tmvp_enable <= item[CFG_TMVP_ENABLE];
        max_merge <= item[CFG_MAX_MERGE_HI:CFG_MAX_MERGE_LO];
        b_slice <= item[CFG_NUM_REF_L1_HI:CFG_NUM_REF_L1_LO] != '0;
        width_ctus <= 7'((item[CFG_WIDTH8_HI:CFG_WIDTH8_LO] + 10'd15) >> 4);
        height_ctus <= 7'((item[CFG_HEIGHT8_HI:CFG_HEIGHT8_LO] + 10'd15) >> 4);
      end
      if (apply && subtype == CFG_FIELDS) begin
        cur_base <= item[CFG_CUR_BASE_HI:CFG_CUR_BASE_LO];
        col_base <= item[CFG_COL_BASE_HI:CFG_COL_BASE_LO];
      end
    end
  end

  // list entries. the poc and long-term flag are taken as the item pops, and the difference to
  // the slice poc is clipped into diff8 a cycle later. the slice item comes first, so poc_low is
  // already in place. the lists carry the reference poc modulo 2^16, so the difference is taken
  // in 16 bits
  logic [5:0][16:0] entry;
  logic             reduce_valid;
  logic             reduce_list;
  logic [1:0]       reduce_part;
  logic [5:0][15:0] reduce_difference;
  logic [5:0][7:0]  clipped;

  for (genvar e = 0; e < 6; e++) begin : g_entry
    localparam int HIGH = (e < 3) ? 127 - 17 * e : 52 - 17 * (e - 3);
    logic signed [15:0] difference;

    assign entry[e] = item[HIGH -: 17];
    assign difference = reduce_difference[e];
    assign clipped[e] = difference > 16'sd127 ? 8'd127 : difference < -16'sd128 ? 8'h80 : difference[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poc16 <= '0;
      long_term <= '0;
    end else if (apply && list_part) begin
      for (int p = 0; p < 3; p++) begin
        for (int e = 0; e < 6; e++) begin
          if (6 * p + e < 15 && part == 2'(p)) begin
            poc16[list_index][6*p+e] <= entry[e][15:0];
            long_term[list_index][6*p+e] <= entry[e][16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= apply && list_part;
    end
    if (apply && list_part) begin
      reduce_list <= list_index;
      reduce_part <= part;
      for (int e = 0; e < 6; e++) begin
        reduce_difference[e] <= poc_low - entry[e][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff8 <= '0;
    end else if (reduce_valid) begin
      for (int p = 0; p < 3; p++) begin
        for (int e = 0; e < 6; e++) begin
          if (6 * p + e < 15 && reduce_part == 2'(p)) begin
            diff8[reduce_list][6*p+e] <= clipped[e];
          end
        end
      end
    end
  end

  // no reference of the slice follows the current picture
  // registered two cycles after the last list item, which is still before a cu can reach the scaling
  logic backward;

  always_comb begin
    backward = 1'b0;
    for (int i = 0; i < 15; i++) begin
      if (4'(i) < num_ref_l0 && diff8[0][i][7]) begin
        backward = 1'b1;
      end
      if (4'(i) < num_ref_l1 && diff8[1][i][7]) begin
        backward = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_backward <= 1'b1;
    end else begin
      no_backward <= ~backward;
    end
  end

  // header of the temporal slot: {lt, diff8} for list * 16 + index, index 15 zero
  always_comb begin
    slot_table = '0;
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 15; i++) begin
        slot_table[9*(16*l+i) +: 9] = {long_term[l][i], diff8[l][i]};
      end
    end
  end

endmodule
