module orford_col_loader #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [NUM_CONTEXTS-1:0]       col_req_valid,
  output logic [NUM_CONTEXTS-1:0]       col_req_ready,
  input  logic [NUM_CONTEXTS-1:0][39:0] col_req_addr,
  input  logic [NUM_CONTEXTS-1:0]       col_req_bank,

  output logic [NUM_CONTEXTS-1:0]       win_hdr_valid,
  output logic                          win_hdr_bank,
  output logic [287:0]                  win_hdr_table,
  output logic [NUM_CONTEXTS-1:0]       win_wr_valid,
  input  logic [NUM_CONTEXTS-1:0]       win_wr_ready,
  output logic                          win_wr_bank,
  output logic [7:0]                    win_wr_index,
  output logic [81:0]                   win_wr_record,

  output logic                          ar_valid,
  input  logic                          ar_ready,
  output logic [39:0]                   ar_addr,
  output logic [7:0]                    ar_len,
  input  logic                          r_valid,
  output logic                          r_ready,
  input  logic [127:0]                  r_data,
  input  logic [1:0]                    r_resp,
  input  logic                          r_last,
  input  logic                          axi_restart,

  output logic [27:0]                   read_slot,
  input  logic                          read_slot_held
);

  localparam int QUEUE_LOG2 = 3;
  localparam int CONTEXT_BITS = (NUM_CONTEXTS > 1) ? $clog2(NUM_CONTEXTS) : 1;
  localparam logic [2:0] STEP_HEADER = 3'd0;
  localparam logic [2:0] STEP_LAST = 3'd4;

  // requests, one per context
  logic [NUM_CONTEXTS-1:0]        req_live;
  logic [NUM_CONTEXTS-1:0]        resume;
  logic [NUM_CONTEXTS-1:0][2:0]   delivered;
  logic [NUM_CONTEXTS-1:0][5:0]   skip;
  logic [NUM_CONTEXTS-1:0][27:0]  req_slot;
  logic [NUM_CONTEXTS-1:0]        req_bank;
  logic [NUM_CONTEXTS-1:0]        need;
  logic [CONTEXT_BITS-1:0]        next_turn;
  logic [CONTEXT_BITS-1:0]        pick;
  logic                           pick_valid;
  logic                           take;
  logic [NUM_CONTEXTS-1:0]        retire;

  // address issue
  logic                           issue_busy;
  logic                           ar_held;
  logic [27:0]                    ar_slot;
  logic [2:0]                     ar_step;
  logic [CONTEXT_BITS-1:0]        issue_context;
  logic [2:0]                     issue_step;
  logic                           issue;
  logic [11:0]                    slot_offset;

  // bursts in flight, in address order
  logic [CONTEXT_BITS-1:0]        queue_context [1 << QUEUE_LOG2];
  logic [2:0]                     queue_step [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2:0]            queue_head;
  logic [QUEUE_LOG2:0]            queue_tail;
  logic                           queue_full;
  logic                           queue_empty;
  logic [CONTEXT_BITS-1:0]        head_context;
  logic [2:0]                     head_step;
  logic                           head_is_header;
  logic                           queue_pop;

  // unpacking window
  logic [127:0]                   window_low;
  logic [127:0]                   window_high;
  logic                           low_valid;
  logic                           high_valid;
  logic                           low_error;
  logic                           high_error;
  logic [5:0]                     half_offset;
  logic [7:0]                     offset_sum;
  logic [5:0]                     record_count;
  logic [5:0]                     beat_count;
  logic [255:0]                   window_shifted;
  logic                           straddle;
  logic                           record_error;
  logic                           record_ready;
  logic                           record_taken;
  logic                           record_skipped;
  logic [5:0]                     records_written;
  logic                           window_advance;
  logic                           low_valid_after;
  logic                           high_valid_after;
  logic                           beat_take;
  logic [127:0]                   beat_data;
  logic                           beat_error;

  // request pick, round-robin
  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      need[k] = resume[k] | (col_req_valid[k] & ~req_live[k]);
    end
    pick_valid = 1'b0;
    pick = '0;
    for (int step = NUM_CONTEXTS - 1; step >= 0; step--) begin
      if (need[(int'(next_turn) + step) % NUM_CONTEXTS]) begin
        pick_valid = 1'b1;
        pick = CONTEXT_BITS'((int'(next_turn) + step) % NUM_CONTEXTS);
      end
    end
  end

  assign take = pick_valid & ~issue_busy & ~axi_restart & rst_n;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      col_req_ready[k] = take & (pick == CONTEXT_BITS'(k)) & ~req_live[k];
      retire[k] = queue_pop & (head_step == STEP_LAST) & (head_context == CONTEXT_BITS'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_live <= '0;
      resume <= '0;
      next_turn <= '0;
    end else if (axi_restart) begin
      resume <= req_live & ~retire;
      req_live <= req_live & ~retire;
    end else begin
      req_live <= (req_live | col_req_ready) & ~retire;
      if (take) begin
        resume[pick] <= 1'b0;
        next_turn <= (pick == CONTEXT_BITS'(NUM_CONTEXTS - 1)) ? '0 : pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (col_req_ready[k]) begin
        req_slot[k] <= col_req_addr[k][39:12];
        req_bank[k] <= col_req_bank[k];
      end
    end
  end

  // after an axi reset a request resumes at its first undelivered burst, and the records of a
  // partial quarter that were already written are read again but skipped, so the window gets
  // each header and record once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
      skip <= '0;
    end else begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (col_req_ready[k]) begin
          delivered[k] <= STEP_HEADER;
          skip[k] <= '0;
        end else if (queue_pop && head_context == CONTEXT_BITS'(k)) begin
          delivered[k] <= head_step + 3'd1;
          skip[k] <= '0;
        end else if (axi_restart && !queue_empty && !head_is_header && head_context == CONTEXT_BITS'(k) && records_written > skip[k]) begin
          skip[k] <= records_written;
        end
      end
    end
  end

  // header burst, then four quarter bursts
  // a burst waits while the writer holds a write of the same slot. axi orders a read after a
  // write only once the write has its response
  assign ar_valid = ar_held & rst_n;
  assign read_slot = req_slot[issue_context];
  assign issue = issue_busy & (~ar_held | ar_ready) & ~queue_full & ~read_slot_held;

  always_comb begin
    case (ar_step)
      3'd0: slot_offset = 12'd0;
      3'd1: slot_offset = 12'd48;
      3'd2: slot_offset = 12'd704;
      3'd3: slot_offset = 12'd1360;
      default: slot_offset = 12'd2016;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_restart) begin
      issue_busy <= 1'b0;
      issue_context <= '0;
      issue_step <= STEP_HEADER;
      ar_held <= 1'b0;
    end else begin
      if (take) begin
        issue_busy <= 1'b1;
        issue_context <= pick;
        issue_step <= req_live[pick] ? delivered[pick] : STEP_HEADER;
      end else if (issue) begin
        issue_step <= issue_step + 3'd1;
        if (issue_step == STEP_LAST) begin
          issue_busy <= 1'b0;
        end
      end
      if (issue) begin
        ar_held <= 1'b1;
      end else if (ar_ready) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_slot <= req_slot[issue_context];
      ar_step <= issue_step;
    end
  end

  assign ar_addr = {ar_slot, slot_offset};
  assign ar_len = (ar_step == STEP_HEADER) ? 8'd2 : 8'd40;

  assign queue_full = (queue_tail == (queue_head ^ {1'b1, {QUEUE_LOG2 {1'b0}}}));
  assign queue_empty = (queue_tail == queue_head);
  assign head_context = queue_context[queue_head[QUEUE_LOG2-1:0]];
  assign head_step = queue_step[queue_head[QUEUE_LOG2-1:0]];
  assign head_is_header = (head_step == STEP_HEADER);

  always_ff @(posedge clk) begin
    if (!rst_n || axi_restart) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (issue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_context[queue_tail[QUEUE_LOG2-1:0]] <= issue_context;
      queue_step[queue_tail[QUEUE_LOG2-1:0]] <= issue_step;
    end
  end

  // a beat with an error response counts as zero
  assign beat_error = r_resp[1];
  assign beat_data = beat_error ? '0 : r_data;

  // header beats 0 and 1 wait in the window
  assign win_hdr_table = {beat_data[31:0], window_high, window_low};
  assign win_hdr_bank = req_bank[head_context];

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      win_hdr_valid[k] = r_valid & r_ready & head_is_header & (beat_count == 6'd2) & (head_context == CONTEXT_BITS'(k));
    end
  end

  // record i of a quarter starts at bit 82i
  assign window_shifted = {window_high, window_low} >> {half_offset, 1'b0};
  assign straddle = (half_offset > 6'd23);
  assign record_error = low_error | (straddle & high_error);
  assign record_ready = rst_n & ~queue_empty & ~head_is_header & low_valid & (~straddle | high_valid);
  assign win_wr_record = record_error ? '0 : window_shifted[81:0];
  assign win_wr_bank = req_bank[head_context];
  assign win_wr_index = {head_step[1:0] - 2'd1, record_count};

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      win_wr_valid[k] = record_ready & ~record_skipped & (head_context == CONTEXT_BITS'(k));
    end
  end

  assign record_skipped = (record_count < skip[head_context]);
  assign records_written = record_count + {5'd0, record_taken};
  assign record_taken = record_ready & (record_skipped | win_wr_ready[head_context]);
  assign offset_sum = {1'b0, half_offset, 1'b0} + 8'd82;
  assign window_advance = record_taken & offset_sum[7];
  assign low_valid_after = window_advance ? high_valid : low_valid;
  assign high_valid_after = window_advance ? 1'b0 : high_valid;

  always_comb begin
    if (queue_empty) begin
      r_ready = 1'b0;
    end else if (head_is_header) begin
      r_ready = 1'b1;
    end else begin
      r_ready = (beat_count != 6'd41) & ~(low_valid_after & high_valid_after);
    end
  end

  assign beat_take = r_valid & r_ready;
  assign queue_pop = (head_is_header & beat_take & (beat_count == 6'd2)) | (record_taken & (record_count == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n || axi_restart) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      half_offset <= '0;
      record_count <= '0;
      beat_count <= '0;
    end else begin
      if (queue_pop) begin
        low_valid <= 1'b0;
        high_valid <= 1'b0;
        half_offset <= '0;
        record_count <= '0;
        beat_count <= '0;
      end else begin
        low_valid <= low_valid_after | (beat_take & ~low_valid_after);
        high_valid <= high_valid_after | (beat_take & low_valid_after);
        if (record_taken) begin
          half_offset <= offset_sum[6:1];
          record_count <= record_count + 6'd1;
        end
        if (beat_take) begin
          beat_count <= beat_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_advance) begin
      window_low <= window_high;
      low_error <= high_error;
    end
    if (beat_take) begin
      if (!low_valid_after) begin
        window_low <= beat_data;
        low_error <= beat_error;
      end else begin
        window_high <= beat_data;
        high_error <= beat_error;
      end
    end
  end

endmodule
