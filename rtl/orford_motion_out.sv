module orford_motion_out
  import orford_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [NUM_CONTEXTS-1:0]        out_valid,
  output logic [NUM_CONTEXTS-1:0]        out_ready,
  input  logic [NUM_CONTEXTS-1:0][127:0] out_data,

  output logic                           mo_valid,
  input  logic                           mo_ready,
  output logic [127:0]                   mo_data
);

  logic [NUM_CONTEXTS-1:0] requests;
  logic [NUM_CONTEXTS-1:0] whole;
  logic [NUM_CONTEXTS-1:0] priority_mask;
  logic [NUM_CONTEXTS-1:0] first_grant;
  logic [NUM_CONTEXTS-1:0] after_first;
  logic [NUM_CONTEXTS-1:0] second_grant;
  logic [NUM_CONTEXTS-1:0] grant;
  logic                    first_whole;
  logic                    any_request;
  logic [127:0]            beat;
  logic                    mo_valid_q;
  logic [127:0]            mo_data_q;
  logic                    load;

  // lowest request at or above the mask, else the lowest request
  function automatic logic [NUM_CONTEXTS-1:0] first_from(
    input logic [NUM_CONTEXTS-1:0] candidates,
    input logic [NUM_CONTEXTS-1:0] start_mask
  );
    logic [NUM_CONTEXTS-1:0] upper;
    logic [NUM_CONTEXTS-1:0] chosen;
    upper = candidates & start_mask;
    chosen = (upper != '0) ? upper : candidates;
    return chosen & (~chosen + 1'b1);
  endfunction

  assign requests = out_valid & {NUM_CONTEXTS{rst_n}};
  assign any_request = |requests;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      whole[k] = out_data[k][OUT_KIND_HI:OUT_KIND_LO] == OUT_BI;
    end
  end

  // round-robin grant
  // The second slot takes the next short item after the first grant and skips whole items.
  // The pointer moves past the first grant only, which lets a skipped whole item come first
  // within NUM_CONTEXTS beats. The top bit of the mask is always set and is not stored.
  if (NUM_CONTEXTS == 1) begin : g_single
    assign priority_mask = 1'b1;
  end else begin : g_rotate
    logic [NUM_CONTEXTS-2:0] priority_low;

    assign priority_mask = {1'b1, priority_low};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_low <= '1;
      end else if (load & any_request) begin
        priority_low <= (after_first == '0) ? '1 : after_first[NUM_CONTEXTS-2:0];
      end
    end
  end
  assign first_grant = first_from(requests, priority_mask);
  assign first_whole = |(first_grant & whole);
  assign after_first = ~(first_grant | (first_grant - 1'b1));
  assign second_grant = first_whole ? '0 : first_from(requests & ~whole & ~first_grant, after_first);
  assign grant = first_grant | second_grant;

  // beat packing
  always_comb begin
    beat = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (first_grant[k]) begin
        beat[63:0] = beat[63:0] | out_data[k][63:0];
      end
      if (first_grant[k] & whole[k]) begin
        beat[127:64] = beat[127:64] | out_data[k][127:64];
      end
      if (second_grant[k]) begin
        beat[127:64] = beat[127:64] | out_data[k][63:0];
      end
    end
  end

  // late mo_ready
  // mo_ready reaches out_ready through one AND-OR level, and the data register only through
  // its hold select. A clock gate's enable setup and the tree below the gate cost more than
  // the port's budget leaves.
  assign load = ~mo_valid_q | mo_ready;
  assign out_ready = grant & {NUM_CONTEXTS{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mo_valid_q <= 1'b0;
    end else begin
      mo_valid_q <= any_request | (mo_valid_q & ~mo_ready);
    end
  end

  // idle beats are loaded as zero, and reset clears the register through the same path.
  // scan_en loads it in every cycle, as the test enable of a clock gate would.
  always_ff @(posedge clk) begin
    if (mo_valid_q & ~mo_ready & ~scan_en) begin
      mo_data_q <= mo_data_q;
    end else begin
      mo_data_q <= beat;
    end
  end

  assign mo_valid = mo_valid_q & rst_n;
  assign mo_data = mo_data_q;

endmodule
