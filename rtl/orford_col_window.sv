module orford_col_window (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            request,

  input  logic                  hdr_valid,
  input  logic                  hdr_bank,
  input  logic [287:0]          hdr_table,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic                  wr_bank,
  input  logic [7:0]            wr_index,
  input  logic [81:0]           wr_record,

  input  logic [1:0]            read_ce,
  input  logic [1:0][7:0]       read_addr,
  output logic [1:0][111:0]     read_data,

  output logic [1:0]            loaded,
  output logic [1:0][8:0]       fill,
  output logic [1:0][287:0]     table_data
);

  logic [1:0][1:0]   requested;
  logic [1:0][1:0]   headers;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_rdata;
  logic [1:0]        bank_rvalid;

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

  // a record from the loader waits a cycle in a register with the td of its two references
  // from its slot's header. The reciprocals are looked up there and stored beside the record, so
  // that the scaling reads them with it. It counts as loaded once it is in the bank.
  logic             accept;
  logic             write;
  logic             staged;
  logic             staged_counts;
  logic             staged_bank;
  logic [7:0]       staged_index;
  logic [81:0]      staged_record;
  logic [1:0][7:0]  accept_td;
  logic [1:0][14:0] accept_quotient;
  logic [1:0][14:0] staged_quotient;

  assign write = staged & ~read_ce[staged_bank];
  assign wr_ready = ~staged | write;
  assign accept = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_counts <= 1'b0;
    end else if (accept) begin
      staged <= 1'b1;
      staged_counts <= ~(hdr_valid & (hdr_bank == wr_bank));
    end else begin
      staged <= staged & ~write;
      if (hdr_valid && hdr_bank == staged_bank) begin
        staged_counts <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_bank <= wr_bank;
      staged_index <= wr_index;
      staged_record <= wr_record;
      staged_quotient <= accept_quotient;
    end
  end

  // a header that comes after the record is for a later slot, and the record then does not
  // count, so the td taken at acceptance is the one that matters. The reciprocal is looked up
  // before the staging register, which leaves only the write data's wire to the bank after it.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0] magnitude;
      accept_td[l] = table_data[wr_bank][9 * {1'(l), wr_record[72 + 4*l +: 4]} +: 8];
      magnitude = accept_td[l][7] ? 8'(-accept_td[l]) : accept_td[l];
      accept_quotient[l] = reciprocal(magnitude);
    end
  end

  // reads take the bank first; the staged record waits
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = read_ce[b] | (write & (staged_bank == 1'(b)));
    assign bank_we[b] = ~read_ce[b];
    assign bank_addr[b] = read_ce[b] ? read_addr[b] : staged_index;
    assign read_data[b] = bank_rdata[b][111:0];
    assign loaded[b] = requested[b] == headers[b];

    orford_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata({16'd0, staged_quotient, staged_record}),
      .rdata(bank_rdata[b]),
      .rvalid(bank_rvalid[b])
    );

    // a bank holds the ctu of its latest request once that request's header is in
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        requested[b] <= '0;
        headers[b] <= '0;
        fill[b] <= '0;
      end else begin
        requested[b] <= requested[b] + 2'(request[b]);
        if (hdr_valid && hdr_bank == 1'(b)) begin
          headers[b] <= headers[b] + 2'd1;
          fill[b] <= '0;
        end else if (write && staged_counts && staged_bank == 1'(b)) begin
          fill[b] <= fill[b] + 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hdr_valid && hdr_bank == 1'(b)) begin
        table_data[b] <= hdr_table;
      end
    end
  end

endmodule
