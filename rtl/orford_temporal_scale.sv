module orford_temporal_scale
  import orford_pkg::*;
(
  input  logic                   clk,

  input  logic                   load_first,
  input  logic                   load_second,

  // cu at the gather stage
  input  cu_info_t               info,
  input  logic                   br_read,
  input  logic [81:0]            br_record,
  input  logic [81:0]            centre_record,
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

  function automatic logic [14:0] reciprocal(input logic [7:0] magnitude);
    case (magnitude)
      8'd1: reciprocal = 15'd16384;
      8'd2: reciprocal = 15'd8192;
      8'd3: reciprocal = 15'd5461;
      8'd4: reciprocal = 15'd4096;
      8'd5: reciprocal = 15'd3277;
      8'd6: reciprocal = 15'd2731;
      8'd7: reciprocal = 15'd2341;
      8'd8: reciprocal = 15'd2048;
      8'd9: reciprocal = 15'd1820;
      8'd10: reciprocal = 15'd1638;
      8'd11: reciprocal = 15'd1489;
      8'd12: reciprocal = 15'd1365;
      8'd13: reciprocal = 15'd1260;
      8'd14: reciprocal = 15'd1170;
      8'd15: reciprocal = 15'd1092;
      8'd16: reciprocal = 15'd1024;
      8'd17: reciprocal = 15'd964;
      8'd18: reciprocal = 15'd910;
      8'd19: reciprocal = 15'd862;
      8'd20: reciprocal = 15'd819;
      8'd21: reciprocal = 15'd780;
      8'd22: reciprocal = 15'd745;
      8'd23: reciprocal = 15'd712;
      8'd24: reciprocal = 15'd683;
      8'd25: reciprocal = 15'd655;
      8'd26: reciprocal = 15'd630;
      8'd27: reciprocal = 15'd607;
      8'd28: reciprocal = 15'd585;
      8'd29: reciprocal = 15'd565;
      8'd30: reciprocal = 15'd546;
      8'd31: reciprocal = 15'd529;
      8'd32: reciprocal = 15'd512;
      8'd33: reciprocal = 15'd496;
      8'd34: reciprocal = 15'd482;
      8'd35: reciprocal = 15'd468;
      8'd36: reciprocal = 15'd455;
      8'd37: reciprocal = 15'd443;
      8'd38: reciprocal = 15'd431;
      8'd39: reciprocal = 15'd420;
      8'd40: reciprocal = 15'd410;
      8'd41: reciprocal = 15'd400;
      8'd42: reciprocal = 15'd390;
      8'd43: reciprocal = 15'd381;
      8'd44: reciprocal = 15'd372;
      8'd45: reciprocal = 15'd364;
      8'd46: reciprocal = 15'd356;
      8'd47: reciprocal = 15'd349;
      8'd48: reciprocal = 15'd341;
      8'd49: reciprocal = 15'd334;
      8'd50: reciprocal = 15'd328;
      8'd51: reciprocal = 15'd321;
      8'd52: reciprocal = 15'd315;
      8'd53: reciprocal = 15'd309;
      8'd54: reciprocal = 15'd303;
      8'd55: reciprocal = 15'd298;
      8'd56: reciprocal = 15'd293;
      8'd57: reciprocal = 15'd287;
      8'd58: reciprocal = 15'd282;
      8'd59: reciprocal = 15'd278;
      8'd60: reciprocal = 15'd273;
      8'd61: reciprocal = 15'd269;
      8'd62: reciprocal = 15'd264;
      8'd63: reciprocal = 15'd260;
      8'd64: reciprocal = 15'd256;
      8'd65: reciprocal = 15'd252;
      8'd66: reciprocal = 15'd248;
      8'd67: reciprocal = 15'd245;
      8'd68: reciprocal = 15'd241;
      8'd69: reciprocal = 15'd237;
      8'd70: reciprocal = 15'd234;
      8'd71: reciprocal = 15'd231;
      8'd72: reciprocal = 15'd228;
      8'd73: reciprocal = 15'd224;
      8'd74: reciprocal = 15'd221;
      8'd75: reciprocal = 15'd218;
      8'd76: reciprocal = 15'd216;
      8'd77: reciprocal = 15'd213;
      8'd78: reciprocal = 15'd210;
      8'd79: reciprocal = 15'd207;
      8'd80: reciprocal = 15'd205;
      8'd81: reciprocal = 15'd202;
      8'd82: reciprocal = 15'd200;
      8'd83: reciprocal = 15'd197;
      8'd84: reciprocal = 15'd195;
      8'd85: reciprocal = 15'd193;
      8'd86: reciprocal = 15'd191;
      8'd87: reciprocal = 15'd188;
      8'd88: reciprocal = 15'd186;
      8'd89: reciprocal = 15'd184;
      8'd90: reciprocal = 15'd182;
      8'd91: reciprocal = 15'd180;
      8'd92: reciprocal = 15'd178;
      8'd93: reciprocal = 15'd176;
      8'd94: reciprocal = 15'd174;
      8'd95: reciprocal = 15'd172;
      8'd96: reciprocal = 15'd171;
      8'd97: reciprocal = 15'd169;
      8'd98: reciprocal = 15'd167;
      8'd99: reciprocal = 15'd165;
      8'd100: reciprocal = 15'd164;
      8'd101: reciprocal = 15'd162;
      8'd102: reciprocal = 15'd161;
      8'd103: reciprocal = 15'd159;
      8'd104: reciprocal = 15'd158;
      8'd105: reciprocal = 15'd156;
      8'd106: reciprocal = 15'd155;
      8'd107: reciprocal = 15'd153;
      8'd108: reciprocal = 15'd152;
      8'd109: reciprocal = 15'd150;
      8'd110: reciprocal = 15'd149;
      8'd111: reciprocal = 15'd148;
      8'd112: reciprocal = 15'd146;
      8'd113: reciprocal = 15'd145;
      8'd114: reciprocal = 15'd144;
      8'd115: reciprocal = 15'd142;
      8'd116: reciprocal = 15'd141;
      8'd117: reciprocal = 15'd140;
      8'd118: reciprocal = 15'd139;
      8'd119: reciprocal = 15'd138;
      8'd120: reciprocal = 15'd137;
      8'd121: reciprocal = 15'd135;
      8'd122: reciprocal = 15'd134;
      8'd123: reciprocal = 15'd133;
      8'd124: reciprocal = 15'd132;
      8'd125: reciprocal = 15'd131;
      8'd126: reciprocal = 15'd130;
      8'd127: reciprocal = 15'd129;
      8'd128: reciprocal = 15'd128;
      default: reciprocal = 15'd0;
    endcase
  endfunction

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

  // stage one: collocated record, list and reference, then the reciprocal of td; the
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
  logic [1:0][12:0]  second_factor;
  logic [1:0]        second_negative;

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

  for (genvar t = 0; t < 2; t++) begin : g_list
    logic [1:0]       avail;
    logic [1:0]       plain;
    logic [1:0][35:0] mv;
    logic [1:0][7:0]  td;
    logic             current_lt;
    logic [7:0]       current_diff;
    logic             use_br;
    logic [7:0]       chosen_td;
    logic [7:0]       magnitude;
    logic [14:0]      quotient;

    assign current_lt = long_term[t][target_ref[t]];
    assign current_diff = diff8[t][target_ref[t]];

    for (genvar c = 0; c < 2; c++) begin : g_candidate
      logic [81:0] record;
      logic        bank;
      logic [1:0]  inter_dir;
      logic        col_list;
      logic [3:0]  col_ref;
      logic [8:0]  entry;

      assign record = c == 0 ? br_record : centre_record;
      assign bank = c == 0 ? br_bank : centre_bank;
      assign inter_dir = record[81:80];
      assign col_list = inter_dir == DIR_L0 ? 1'b0 : inter_dir == DIR_L1 ? 1'b1 : no_backward ? 1'(t) : col_from_l0;
      assign col_ref = col_list ? record[79:76] : record[75:72];
      assign entry = window_table[bank][9 * {col_list, col_ref} +: 9];
      assign avail[c] = inter_dir != DIR_NONE && entry[8] == current_lt;
      assign plain[c] = current_lt || entry[7:0] == current_diff;
      assign mv[c] = col_list ? record[71:36] : record[35:0];
      assign td[c] = entry[7:0];
    end

    assign use_br = br_read && avail[0];
    assign chosen_td = use_br ? td[0] : td[1];
    assign magnitude = chosen_td[7] ? 8'(-chosen_td) : chosen_td;
    assign quotient = reciprocal(magnitude);

    always_ff @(posedge clk) begin
      if (load_first) begin
        first_avail[t] <= wanted[t] && info.temporal && (use_br || avail[1]);
        first_plain[t] <= use_br ? plain[0] : plain[1];
        first_mv[t] <= use_br ? mv[0] : mv[1];
        first_tb[t] <= current_diff[7] ? 8'(-current_diff) : current_diff;
        first_quotient[t] <= quotient;
        first_negative[t] <= current_diff[7] ^ chosen_td[7];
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
        second_mv[t] <= {compress(first_mv[t][35:18]), compress(first_mv[t][17:0])};
        second_negative[t] <= first_negative[t];
        if (first_negative[t]) begin
          second_factor[t] <= factor > 17'd4096 ? 13'd4096 : factor[12:0];
        end else begin
          second_factor[t] <= factor > 17'd4095 ? 13'd4095 : factor[12:0];
        end
      end
    end

    // stage three: scale each component, round and clip
    for (genvar k = 0; k < 2; k++) begin : g_component
      logic signed [18:0] component;
      logic [17:0]        magnitude_component;
      logic               negative;
      logic [30:0]        scaled;
      logic [22:0]        rounded;
      logic [17:0]        limited;
      logic [17:0]        plain_clipped;

      assign component = second_mv[t][19*k +: 19];
      assign magnitude_component = component[18] ? 18'(-component) : 18'(component);
      assign negative = second_negative[t] ^ component[18];
      assign scaled = second_factor[t] * magnitude_component;
      assign rounded = 23'((scaled + 31'd127) >> 8);
      assign limited = negative ? (rounded > 23'd131072 ? 18'h20000 : 18'(-rounded))
                                : (rounded > 23'd131071 ? 18'h1ffff : 18'(rounded));
      assign plain_clipped = component > 19'sd131071 ? 18'h1ffff : component < -19'sd131072 ? 18'h20000 : component[17:0];
      assign col_mv[t][18*k +: 18] = second_plain[t] ? plain_clipped : limited;
    end

    assign col_avail[t] = second_avail[t];
  end

endmodule
