module region_patch (
  input  logic [2:0] kind_n,
  input  logic [4:0] x4_n,
  input  logic [4:0] y4_n,
  input  logic [2:0] log2w_n,
  input  logic [2:0] log2h_n,
  input  logic [2:0] level_n,
  input  logic [4:0] posavail_old,
  output logic [4:0] posavail_new,
  output logic       ends_region
);
  logic [2:0] kind, log2w, log2h, level;
  logic [4:0] x4, y4, low;
  logic [5:0] w4, h4, mask;
  logic [6:0] xs, ys, limit;
  logic xlow, ylow, xend, yend, xlast, ylast;
  logic [4:0] in_region;
  assign kind = ~kind_n;
  assign x4 = ~x4_n;
  assign y4 = ~y4_n;
  assign log2w = ~log2w_n;
  assign log2h = ~log2h_n;
  assign level = ~level_n;
  assign w4 = 6'd1 << log2w;
  assign h4 = 6'd1 << log2h;
  assign low = ~5'(5'h1f << level);
  assign limit = {1'b0, low};
  assign xlow = (x4 & low) != '0;
  assign ylow = (y4 & low) != '0;
  assign xs = 7'(x4 & low) + 7'(w4);
  assign ys = 7'(y4 & low) + 7'(h4);
  assign xend = xs < limit;
  assign yend = ys < limit;
  assign xlast = xs != 7'd0 && xs <= limit;
  assign ylast = ys != '0 && ys <= limit;
  assign in_region = {xlow & ylow, ylow & xlast, ylow & xend, xlow & ylast, xlow & yend};
  assign posavail_new = kind == 3'd1 ? posavail_old & ~in_region : posavail_old;
  assign ends_region = !xend && !yend;
endmodule
