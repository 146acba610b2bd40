module region_ref (
  input  logic [2:0] kind_n,
  input  logic [4:0] x4_n,
  input  logic [4:0] y4_n,
  input  logic [2:0] log2w_n,
  input  logic [2:0] log2h_n,
  input  logic [2:0] level_n,
  output logic [4:0] keep,
  output logic       ends_region
);
  logic [2:0]      in_kind, in_log2w, in_log2h, merge_level;
  logic [4:0]      in_x4, in_y4;
  logic [5:0]      in_w4, in_h4, in_xw, in_yh;
  logic [5:0]      n_region_mask;
  logic [4:0][5:0] n_region_x;
  logic [4:0][5:0] n_region_y;
  logic [4:0]      n_in_region;

  assign in_kind = ~kind_n;
  assign in_x4 = ~x4_n;
  assign in_y4 = ~y4_n;
  assign in_log2w = ~log2w_n;
  assign in_log2h = ~log2h_n;
  assign merge_level = ~level_n;

  // copied from orford_neighbor_fetch after eco/rtl.patch
  assign in_w4 = 6'd1 << in_log2w;
  assign in_h4 = 6'd1 << in_log2h;
  assign in_xw = 6'(in_x4) + in_w4;
  assign in_yh = 6'(in_y4) + in_h4;
  assign n_region_mask = {1'b1, 5'(5'h1f << merge_level)};

  always_comb begin
    n_region_x[0] = 6'(in_x4) - 6'd1;
    n_region_y[0] = in_yh;
    n_region_x[1] = 6'(in_x4) - 6'd1;
    n_region_y[1] = in_yh - 6'd1;
    n_region_x[2] = in_xw;
    n_region_y[2] = 6'(in_y4) - 6'd1;
    n_region_x[3] = in_xw - 6'd1;
    n_region_y[3] = 6'(in_y4) - 6'd1;
    n_region_x[4] = 6'(in_x4) - 6'd1;
    n_region_y[4] = 6'(in_y4) - 6'd1;
    for (int i = 0; i < 5; i++) begin
      n_in_region[i] = ((n_region_x[i] ^ 6'(in_x4)) & n_region_mask) == '0
                       && ((n_region_y[i] ^ 6'(in_y4)) & n_region_mask) == '0;
    end
  end

  assign keep = in_kind == 3'd1 ? ~n_in_region : '1;
  assign ends_region = ((in_xw ^ 6'(in_x4)) & n_region_mask) != '0 && ((in_yh ^ 6'(in_y4)) & n_region_mask) != '0;
endmodule
