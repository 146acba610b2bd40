module orford_intake
  import orford_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4,
  parameter int QUEUE_ADDR_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cu_valid,
  output logic                           cu_ready,
  input  logic [127:0]                   cu_data,

  output logic [NUM_CONTEXTS-1:0]        q_valid,
  input  logic [NUM_CONTEXTS-1:0]        q_ready,
  output logic [NUM_CONTEXTS-1:0][127:0] q_data
);

  localparam int QUEUE_DEPTH = 1 << QUEUE_ADDR_BITS;

  logic         ready_q;
  logic         head_valid;
  logic [127:0] head_beat;
  logic         spare_valid;
  logic [127:0] spare_beat;
  logic         accept;
  logic         drain;
  logic         head_free;

  logic [127:0] incoming;
  logic [2:0]   first_kind;
  logic [2:0]   second_kind;
  logic         whole;
  logic         first_valid;
  logic         second_valid;
  logic [NUM_CONTEXTS-1:0] first_targets;
  logic [NUM_CONTEXTS-1:0] second_targets;
  logic         head_whole;
  logic [127:0] first_item;
  logic [127:0] second_item;

  logic [NUM_CONTEXTS-1:0] first_wanted;
  logic [NUM_CONTEXTS-1:0] second_wanted;
  logic [NUM_CONTEXTS-1:0] fits;

  // input register with one spare beat
  // cu_ready is registered, so a beat can arrive in the cycle after the head stalls.
  // The spare register takes it, and ready stays low until the spare is empty.
  assign cu_ready = ready_q & rst_n;
  assign accept = cu_valid & cu_ready;
  assign drain = head_valid & (&fits);
  assign head_free = ~head_valid | drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= ~head_free | spare_valid | accept;
      spare_valid <= ~head_free & (spare_valid | accept);
      ready_q <= head_free | ~(spare_valid | accept);
    end
  end

  // slot split
  // The split is decoded on the way into the head register, so the queue write enables
  // start from registers.
  assign incoming = spare_valid ? spare_beat : cu_data;
  assign first_kind = incoming[SLOT_KIND_HI:SLOT_KIND_LO];
  assign second_kind = incoming[64+SLOT_KIND_HI:64+SLOT_KIND_LO];
  assign whole = (first_kind == KIND_AMVP_BI) | (first_kind == KIND_CONFIG);
  assign first_valid = whole | (first_kind == KIND_MERGE) | (first_kind == KIND_INTRA) | (first_kind == KIND_AMVP_UNI);
  assign second_valid = ~whole & ((second_kind == KIND_MERGE) | (second_kind == KIND_INTRA) | (second_kind == KIND_AMVP_UNI));

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      first_targets[k] = incoming[SLOT_CONTEXT_HI:SLOT_CONTEXT_LO] == 2'(k);
      if (first_kind == KIND_CONFIG) begin
        first_targets[k] = incoming[CFG_MASK_LO+k];
      end
      second_targets[k] = incoming[64+SLOT_CONTEXT_HI:64+SLOT_CONTEXT_LO] == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat <= incoming;
      head_whole <= whole;
      first_wanted <= {NUM_CONTEXTS{first_valid}} & first_targets;
      second_wanted <= {NUM_CONTEXTS{second_valid}} & second_targets;
    end
    if (!spare_valid) begin
      spare_beat <= cu_data;
    end
  end

  assign first_item = {head_whole ? head_beat[127:64] : 64'd0, head_beat[63:0]};
  assign second_item = {64'd0, head_beat[127:64]};

  // context queues
  for (genvar k = 0; k < NUM_CONTEXTS; k++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][127:0] entries;
    logic [QUEUE_ADDR_BITS-1:0]    write_pointer;
    logic [QUEUE_ADDR_BITS-1:0]    second_pointer;
    logic [QUEUE_ADDR_BITS-1:0]    read_pointer;
    logic [QUEUE_ADDR_BITS:0]      count;
    logic                          push_first;
    logic                          push_second;
    logic                          pop;
    logic [QUEUE_ADDR_BITS:0]      pushed;
    logic [127:0]                  head_item;
    logic [127:0]                  arriving;
    logic [127:0]                  following;

    // room is judged without this cycle's pop to keep q_ready off the input path
    always_comb begin
      fits[k] = 1'b1;
      if (first_wanted[k] & second_wanted[k]) begin
        fits[k] = count <= (QUEUE_ADDR_BITS+1)'(QUEUE_DEPTH - 2);
      end else if (first_wanted[k] | second_wanted[k]) begin
        fits[k] = count != (QUEUE_ADDR_BITS+1)'(QUEUE_DEPTH);
      end
    end

    assign push_first = drain & first_wanted[k];
    assign push_second = drain & second_wanted[k];
    assign second_pointer = push_first ? write_pointer + 1'b1 : write_pointer;
    assign pushed = (QUEUE_ADDR_BITS+1)'(push_first) + (QUEUE_ADDR_BITS+1)'(push_second);
    assign pop = q_valid[k] & q_ready[k];

    // the pop comes late, so both counts are ready before it
    logic [QUEUE_ADDR_BITS:0] count_kept;
    logic [QUEUE_ADDR_BITS:0] count_popped;

    assign count_kept = count + pushed;
    assign count_popped = count + pushed - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + pushed[QUEUE_ADDR_BITS-1:0];
        read_pointer <= read_pointer + pop;
        count <= pop ? count_popped : count_kept;
      end
    end

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push_first && write_pointer == j) begin
          entries[j] <= first_item;
        end else if (push_second && second_pointer == j) begin
          entries[j] <= second_item;
        end
      end
    end

    // the head item sits in a register of its own, so that the context decodes it from flops
    // and the pop only selects between two ready values
    assign arriving = push_first ? first_item : second_item;
    assign following = count == (QUEUE_ADDR_BITS+1)'(1) ? arriving : entries[read_pointer + 1'b1];

    always_ff @(posedge clk) begin
      if (count == '0) begin
        head_item <= arriving;
      end else if (pop) begin
        head_item <= following;
      end
    end

    assign q_valid[k] = count != '0;
    assign q_data[k] = head_item;
  end

endmodule
