module region_patch (
  input  logic [2:0] kind_n,
  input  logic [4:0] x4_n,
  input  logic [4:0] y4_n,
  input  logic [2:0] log2w_n,
  input  logic [2:0] log2h_n,
  input  logic [2:0] level_n,
  output logic [4:0] keep,
  output logic       ends_region
);
  logic [2:0] kind, log2w, log2h, level;
  logic [4:0] x4, y4, low, x_offset, y_offset;
  logic [5:0] w4, h4;
  logic [6:0] size, x_end, y_end;
  logic x_inside, y_inside, x_short, y_short, x_last, y_last;
  logic [4:0] in_region;

  assign kind = ~kind_n;
  assign x4 = ~x4_n;
  assign y4 = ~y4_n;
  assign log2w = ~log2w_n;
  assign log2h = ~log2h_n;
  assign level = ~level_n;

  // w4 and h4 wrap to 0 from 64 on, as they do in the neighbour fetch
  assign low = ~5'(5'h1f << level);
  assign size = 7'(low) + 7'd1;
  assign w4 = 6'd1 << log2w;
  assign h4 = 6'd1 << log2h;
  assign x_offset = x4 & low;
  assign y_offset = y4 & low;
  assign x_end = 7'(x_offset) + 7'(w4);
  assign y_end = 7'(y_offset) + 7'(h4);

  assign x_inside = x_offset != '0;
  assign y_inside = y_offset != '0;
  assign x_short = x_end < size;
  assign y_short = y_end < size;
  assign x_last = x_end != '0 && x_end <= size;
  assign y_last = y_end != '0 && y_end <= size;

  // slots B2 down to A0
  assign in_region = {x_inside & y_inside, y_inside & x_last, y_inside & x_short, x_inside & y_last,
                      x_inside & y_short};
  assign keep = kind == 3'd1 ? ~in_region : '1;
  assign ends_region = !x_short && !y_short;
endmodule
