module orford_temporal_scale
  import orford_pkg::*;
(
  input  logic                   clk,

  input  logic                   load_first,
  input  logic                   load_second,

  // cu at the gather stage
  input  cu_info_t               info,
  input  logic                   br_read,
  input  logic [111:0]           br_record,
  input  logic [111:0]           centre_record,
  input  logic                   br_bank,
  input  logic                   centre_bank,
  input  logic [1:0][287:0]      window_table,

  input  logic                   b_slice,
  input  logic                   no_backward,
  input  logic                   col_from_l0,
  input  logic [1:0][14:0]       long_term,
  input  logic [1:0][14:0][7:0]  diff8,

  // third stage, combinational, for the register ahead of the loop
  output logic [1:0]             col_avail,
  output logic [1:0][35:0]       col_mv
);

  // stored vectors keep six significant bits, rounded; the result can reach 2^17
  function automatic logic [18:0] compress(input logic [17:0] value);
    logic [16:0] magnitude;
    logic [3:0]  shift;
    logic [18:0] offset;
    logic [18:0] mask;
    magnitude = value[17] ? ~value[16:0] : value[16:0];
    shift = '0;
    for (int b = 5; b < 17; b++) begin
      if (magnitude[b]) begin
        shift = 4'(b - 4);
      end
    end
    offset = (19'd1 << shift) >> 2;
    mask = shift == '0 ? '1 : ~((19'd1 << (shift - 4'd1)) - 19'd1);
    compress = (19'($signed(value)) + offset) & mask;
  endfunction

  // stage one: collocated record, list and reference, with the reciprocal of td; the
  // arithmetic after it works on magnitudes and puts the signs back at the end
  logic [1:0]        first_avail;
  logic [1:0]        first_plain;
  logic [1:0][35:0]  first_mv;
  logic [1:0][7:0]   first_tb;
  logic [1:0][14:0]  first_quotient;
  logic [1:0]        first_negative;

  logic [1:0]        second_avail;
  logic [1:0]        second_plain;
  logic [1:0][37:0]  second_mv;
  logic [1:0][37:0]  second_multiplicand;
  logic [1:0][12:0]  second_factor;

  logic [1:0][3:0]   target_ref;
  logic [1:0]        wanted;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (info.kind == KIND_MERGE) begin
        target_ref[t] = '0;
        wanted[t] = t == 0 || b_slice;
      end else begin
        target_ref[t] = t == 0 ? info.ref_l0 : info.ref_l1;
        wanted[t] = info.kind == KIND_AMVP_BI || info.uni_list == 1'(t);
      end
    end
  end

  // header entry and reciprocal of td of each record in each of its lists, [candidate][list];
  // the list that a target uses picks among them afterwards. The window stores the
  // reciprocals above the record.
  logic [1:0][1:0][8:0]  entry;
  logic [1:0][1:0][14:0] quotient;

  for (genvar c = 0; c < 2; c++) begin : g_record
    logic [111:0] record;
    logic         bank;

    assign record = c == 0 ? br_record : centre_record;
    assign bank = c == 0 ? br_bank : centre_bank;

    for (genvar l = 0; l < 2; l++) begin : g_side
      logic [3:0] col_ref;

      assign col_ref = record[72 + 4*l +: 4];
      assign entry[c][l] = window_table[bank][9 * {1'(l), col_ref} +: 9];
      assign quotient[c][l] = record[82 + 15*l +: 15];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_list
    logic [1:0]       avail;
    logic [1:0]       plain;
    logic [1:0][35:0] mv;
    logic [1:0][7:0]  td;
    logic [1:0][14:0] candidate_quotient;
    logic             current_lt;
    logic [7:0]       current_diff;
    logic             use_br;
    logic             td_negative;

    assign current_lt = long_term[t][target_ref[t]];
    assign current_diff = diff8[t][target_ref[t]];

    for (genvar c = 0; c < 2; c++) begin : g_candidate
      logic [81:0] record;
      logic [1:0]  inter_dir;
      logic        col_list;
      logic [8:0]  chosen;

      assign record = c == 0 ? br_record[81:0] : centre_record[81:0];
      assign inter_dir = record[81:80];
      assign col_list = inter_dir == DIR_L0 ? 1'b0 : inter_dir == DIR_L1 ? 1'b1 : no_backward ? 1'(t) : col_from_l0;
      assign chosen = entry[c][col_list];
      assign avail[c] = inter_dir != DIR_NONE && chosen[8] == current_lt;
      assign plain[c] = current_lt || chosen[7:0] == current_diff;
      assign mv[c] = col_list ? record[71:36] : record[35:0];
      assign td[c] = chosen[7:0];
      assign candidate_quotient[c] = quotient[c][col_list];
    end

    assign use_br = br_read && avail[0];
    assign td_negative = use_br ? td[0][7] : td[1][7];

    always_ff @(posedge clk) begin
      if (load_first) begin
        first_avail[t] <= wanted[t] && info.temporal && (use_br || avail[1]);
        first_plain[t] <= use_br ? plain[0] : plain[1];
        first_mv[t] <= use_br ? mv[0] : mv[1];
        first_tb[t] <= current_diff[7] ? 8'(-current_diff) : current_diff;
        first_quotient[t] <= use_br ? candidate_quotient[0] : candidate_quotient[1];
        first_negative[t] <= current_diff[7] ^ td_negative;
      end
    end

    // stage two: distScaleFactor = Clip3(-4096, 4095, (tb * tx + 32) >> 6), as a magnitude; the
    // shift rounds toward minus infinity, so a negative product adds 31 instead of 32
    logic [22:0] product;
    logic [16:0] factor;

    assign product = first_tb[t] * first_quotient[t];
    assign factor = 17'((product + (first_negative[t] ? 23'd31 : 23'd32)) >> 6);

    always_ff @(posedge clk) begin
      if (load_second) begin
        second_avail[t] <= first_avail[t];
        second_plain[t] <= first_plain[t];
        for (int k = 0; k < 2; k++) begin
          second_mv[t][19*k +: 19] <= compress(first_mv[t][18*k +: 18]);
          second_multiplicand[t][19*k +: 19] <= first_negative[t] ? -compress(first_mv[t][18*k +: 18])
                                                                  : compress(first_mv[t][18*k +: 18]);
        end
        if (first_negative[t]) begin
          second_factor[t] <= factor > 17'd4096 ? 13'd4096 : factor[12:0];
        end else begin
          second_factor[t] <= factor > 17'd4095 ? 13'd4095 : factor[12:0];
        end
      end
    end

    // stage three: scale each component, round and clip. The multiplicand already carries the
    // sign of the factor, so the product is signed, and rounding its magnitude at the half
    // becomes one added constant, 127 for a positive product and 128 for a negative one.
    for (genvar k = 0; k < 2; k++) begin : g_component
      logic signed [18:0] component;
      logic signed [18:0] multiplicand;
      logic signed [32:0] scaled;
      logic signed [24:0] rounded;
      logic [17:0]        limited;
      logic [17:0]        plain_clipped;

      assign component = second_mv[t][19*k +: 19];
      assign multiplicand = second_multiplicand[t][19*k +: 19];
      assign scaled = $signed({1'b0, second_factor[t]}) * multiplicand + (multiplicand[18] ? 33'sd128 : 33'sd127);
      assign rounded = 25'(scaled >>> 8);
      assign limited = rounded > 25'sd131071 ? 18'h1ffff : rounded < -25'sd131072 ? 18'h20000 : rounded[17:0];
      assign plain_clipped = component > 19'sd131071 ? 18'h1ffff : component < -19'sd131072 ? 18'h20000 : component[17:0];
      assign col_mv[t][18*k +: 18] = second_plain[t] ? plain_clipped : limited;
    end

    assign col_avail[t] = second_avail[t];
  end

endmodule
