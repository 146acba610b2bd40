module orford_tmv_writer #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_CONTEXTS-1:0]        done_valid,
  output logic [NUM_CONTEXTS-1:0]        done_ready,
  input  logic [NUM_CONTEXTS-1:0][39:0]  done_addr,
  input  logic [NUM_CONTEXTS-1:0][287:0] done_table,
  input  logic [NUM_CONTEXTS-1:0][2:0]   done_quarters,

  output logic [NUM_CONTEXTS-1:0]             twr_rd_valid,
  output logic [NUM_CONTEXTS-1:0]             twr_rd_pair,
  input  logic [NUM_CONTEXTS-1:0][1:0]        twr_rd_ready,
  output logic [NUM_CONTEXTS-1:0][7:0]        twr_rd_index,
  input  logic [NUM_CONTEXTS-1:0][1:0][81:0]  twr_rd_data,
  input  logic [NUM_CONTEXTS-1:0][1:0]        twr_rd_data_valid,

  output logic                           aw_valid,
  input  logic                           aw_ready,
  output logic [39:0]                    aw_addr,
  output logic [7:0]                     aw_len,
  output logic                           w_valid,
  input  logic                           w_ready,
  output logic [127:0]                   w_data,
  output logic [15:0]                    w_strb,
  output logic                           w_last,
  input  logic                           b_valid,
  output logic                           b_ready,
  input  logic [1:0]                     b_resp,
  input  logic                           axi_restart,

  input  logic [27:0]                    read_slot,
  output logic                           read_slot_held
);

  localparam int CONTEXT_BITS = (NUM_CONTEXTS > 1) ? $clog2(NUM_CONTEXTS) : 1;
  localparam int JOB_LOG2 = 2;
  localparam int BEAT_LOG2 = 3;
  localparam int QUEUE_DEPTH = 24;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [2:0] JOB_HEADER = 3'd4;
  localparam bit OWN_INDEX = NUM_CONTEXTS > 1;
  localparam bit PAIRS = NUM_CONTEXTS > 2;
  localparam bit EARLY = NUM_CONTEXTS > 1;
  localparam int FLIGHT_BITS = PAIRS ? 3 : 2;
  localparam int MERGED_BITS = 290;
  localparam int SUM_BITS = PAIRS ? 9 : 8;

  // per-context descriptors
  logic [287:0]                   header_table;
  logic                           header_busy;
  logic [NUM_CONTEXTS-1:0][2:0]   quarters_left;
  logic [NUM_CONTEXTS-1:0][27:0]  slot;
  logic [NUM_CONTEXTS-1:0]        claimable;
  logic [NUM_CONTEXTS-1:0]        readable;
  logic [CONTEXT_BITS-1:0]        claim_context;
  logic                           claim;
  logic [CONTEXT_BITS-1:0]        next_turn;
  logic [CONTEXT_BITS-1:0]        start_context;
  logic [CONTEXT_BITS-1:0]        chosen_context;
  logic                           engine_free;
  logic [NUM_CONTEXTS-1:0]        candidate;
  logic                           rotate_start;
  logic                           claim_start;
  logic                           start_candidate;
  logic                           start;
  logic                           claim_taken;

  // record reads, two jobs
  logic                           first_valid;
  logic                           first_queued;
  logic [CONTEXT_BITS-1:0]        first_context;
  logic [1:0]                     first_quarter;
  logic [6:0]                     first_issued;
  logic                           first_complete;
  logic                           second_valid;
  logic [CONTEXT_BITS-1:0]        second_context;
  logic [1:0]                     second_quarter;
  logic [6:0]                     second_issued;
  logic                           to_first;
  logic                           to_second;
  logic                           first_wants;
  logic                           second_wants;
  logic                           same_index;
  logic                           second_behind;
  logic                           issue_first;
  logic                           issue_second;
  logic                           take_first;
  logic                           take_second;
  logic                           first_pair;
  logic                           second_pair;
  logic                           pair_first;
  logic                           pair_second;
  logic [BEAT_LOG2+1:0]           credit_used;
  logic                           credit_pair;
  logic                           queue_room_pair;
  logic [1:0]                     start_quarter;
  logic [BEAT_LOG2:0]             in_flight;
  logic                           credit;

  // read-ahead queue
  logic [81:0]                    queue_record [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]          queue_head;
  logic [QUEUE_BITS-1:0]          queue_tail;
  logic [QUEUE_BITS:0]            queue_count;
  logic [FLIGHT_BITS-1:0]         queue_in_flight;
  logic                           queue_room;
  logic [1:0]                     queue_take;
  logic [1:0]                     queue_push;
  logic                           queue_pop;
  logic                           queue_pop_pair;
  logic [1:0][81:0]               queue_in;
  logic [1:0][81:0]               queue_out;
  logic [QUEUE_BITS-1:0]          queue_head_next;
  logic [QUEUE_BITS-1:0]          queue_tail_next;
  logic [NUM_CONTEXTS-1:0]        queued_d1;
  logic [NUM_CONTEXTS-1:0]        queued_d2;
  logic [1:0]                     direct_valid;
  logic [1:0][81:0]               direct_record;

  // bursts in the order their addresses and beats go out
  logic [2:0]                     job_kind [1 << JOB_LOG2];
  logic [27:0]                    job_slot [1 << JOB_LOG2];
  logic [CONTEXT_BITS-1:0]        job_context [1 << JOB_LOG2];
  logic [JOB_LOG2:0]              job_head;
  logic [JOB_LOG2:0]              job_addr_next;
  logic [JOB_LOG2:0]              job_tail;
  logic [JOB_LOG2:0]              job_tail_next;
  logic [JOB_LOG2:0]              job_count;
  logic                           job_full;
  logic                           job_push;
  logic [2:0]                     push_kind;
  logic [27:0]                    push_slot;
  logic                           addr_pending;
  logic                           aw_push;
  logic [3:0]                     aw_sequence;
  logic [3:0]                     b_sequence;
  logic [3:0]                     writes_open;
  logic [JOB_LOG2:0]              drop_jobs;

  // slots held against reads, two per context, from the claim to the last burst's response
  logic [NUM_CONTEXTS-1:0][1:0]        held;
  logic [NUM_CONTEXTS-1:0][1:0]        held_sent;
  logic [NUM_CONTEXTS-1:0][1:0][27:0]  held_slot;
  logic [NUM_CONTEXTS-1:0][1:0][3:0]   held_sequence;
  logic [NUM_CONTEXTS-1:0]             held_claim;
  logic [NUM_CONTEXTS-1:0]             held_final;
  logic                                final_push;
  logic [CONTEXT_BITS-1:0]             final_context;

  // packing
  logic                           record_valid;
  logic                           record_pair;
  logic [81:0]                    record;
  logic [81:0]                    record_next;
  logic [125:0]                   pack;
  logic [5:0]                     pack_half_fill;
  logic [MERGED_BITS-1:0]         pack_merged;
  logic [SUM_BITS-1:0]            pack_sum;
  logic                           pack_emit;
  logic                           pack_emit_two;

  logic [127:0]                   beat_store [1 << BEAT_LOG2];
  logic [BEAT_LOG2:0]             beat_head;
  logic [BEAT_LOG2:0]             beat_tail;
  logic [BEAT_LOG2:0]             beat_count;
  logic                           beat_pop;

  // data beats
  logic [2:0]                     head_kind;
  logic                           head_is_header;
  logic                           head_present;
  logic                           head_addressed;
  logic                           dropping;
  logic [5:0]                     head_beat;
  logic                           beat_available;
  logic                           beat_last;
  logic                           beat_done;
  logic [127:0]                   header_beat;

  // descriptor claim, lowest context first
  // the context serves record reads only after its descriptor is taken, so the table waits in
  // one header register until its beats go out
  always_comb begin
    claim = 1'b0;
    claim_context = '0;
    for (int k = NUM_CONTEXTS - 1; k >= 0; k--) begin
      claimable[k] = done_valid[k] & ~header_busy & (quarters_left[k] == 3'd0) & ~held[k][held_claim[k]];
      readable[k] = (quarters_left[k] != 3'd0)
                  & (!EARLY || 3'd4 - quarters_left[k] < done_quarters[k]);
      if (claimable[k]) begin
        claim = 1'b1;
        claim_context = CONTEXT_BITS'(k);
      end
    end
  end

  // quarter bursts, round-robin between contexts
  // a job taken while another one is read belongs to another context and reads into the queue
  // at once, so a ctu claimed beside another one does not hold up its own write-back
  assign first_complete = first_issued[6] & (~first_queued | (queue_count == '0 && queue_in_flight == '0));
  assign to_first = ~first_valid | (first_complete & ~second_valid);
  assign to_second = first_valid & ~first_complete & ~second_valid;
  assign engine_free = (to_first | to_second) & rst_n;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      candidate[k] = readable[k] & ~(to_second & (first_context == CONTEXT_BITS'(k)));
    end
  end

  always_comb begin
    start_candidate = 1'b0;
    start_context = '0;
    for (int step = NUM_CONTEXTS - 1; step >= 0; step--) begin
      if (candidate[(int'(next_turn) + step) % NUM_CONTEXTS]) begin
        start_candidate = 1'b1;
        start_context = CONTEXT_BITS'((int'(next_turn) + step) % NUM_CONTEXTS);
      end
    end
  end

  assign job_count = job_tail - job_head;
  assign rotate_start = start_candidate & engine_free & ~job_full;
  assign claim_taken = claim & ~rotate_start & ~job_full & rst_n;
  assign claim_start = claim_taken & ~start_candidate & engine_free & (job_count < (JOB_LOG2 + 1)'((1 << JOB_LOG2) - 1));
  assign start = rotate_start | claim_start;
  assign start_quarter = claim_start ? 2'd0 : 2'(3'd4 - quarters_left[start_context]);
  assign chosen_context = claim_start ? claim_context : start_context;
  assign job_push = rotate_start | claim_taken;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      done_ready[k] = claim_taken & (claim_context == CONTEXT_BITS'(k));
    end
  end

  always_comb begin
    if (rotate_start) begin
      push_kind = {1'b0, start_quarter};
      push_slot = slot[start_context];
    end else begin
      push_kind = JOB_HEADER;
      push_slot = done_addr[claim_context][39:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
      quarters_left <= '0;
      next_turn <= '0;
    end else begin
      if (claim_taken) begin
        header_busy <= 1'b1;
      end else if (beat_done && beat_last && head_is_header) begin
        header_busy <= 1'b0;
      end
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (done_ready[k]) begin
          quarters_left[k] <= claim_start ? 3'd3 : 3'd4;
        end
        if (rotate_start && start_context == CONTEXT_BITS'(k)) begin
          quarters_left[k] <= quarters_left[k] - 3'd1;
        end
      end
      if (start) begin
        next_turn <= (chosen_context == CONTEXT_BITS'(NUM_CONTEXTS - 1)) ? '0 : chosen_context + 1'b1;
      end
    end
  end

  // both registers follow the offered descriptor until a claim freezes them, which keeps the
  // claim off their wide enables
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (quarters_left[k] == 3'd0) begin
        slot[k] <= done_addr[k][39:12];
      end
    end
    if (!header_busy) begin
      header_table <= done_table[claim_context];
    end
  end

  // record reads in z-scan order
  // the job that is behind reads first, so both jobs soon reach one index and share the cycle
  assign credit_used = {1'b0, in_flight} + {1'b0, beat_count};
  assign credit = credit_used < (BEAT_LOG2 + 2)'(1 << BEAT_LOG2);
  assign queue_room = (queue_count + (QUEUE_BITS + 1)'(queue_in_flight)) < (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign first_wants = first_valid & ~first_issued[6] & (first_queued ? queue_room : credit);
  assign second_wants = second_valid & ~second_issued[6] & ~first_queued & queue_room;
  assign same_index = {first_quarter, first_issued[5:0]} == {second_quarter, second_issued[5:0]};
  assign second_behind = {second_quarter, second_issued[5:0]} < {first_quarter, first_issued[5:0]};
  assign issue_first = first_wants & (OWN_INDEX | ~second_wants | same_index | ~second_behind);
  assign issue_second = second_wants & (OWN_INDEX | ~first_wants | same_index | second_behind);

  // above two contexts a job reads two records at an even index when both banks are free
  assign credit_pair = credit_used + (BEAT_LOG2 + 2)'(2) <= (BEAT_LOG2 + 2)'(1 << BEAT_LOG2);
  assign queue_room_pair = (queue_count + (QUEUE_BITS + 1)'(queue_in_flight) + (QUEUE_BITS + 1)'(2))
                           <= (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign first_pair = PAIRS & ~first_issued[0] & (first_queued ? queue_room_pair : credit_pair);
  assign second_pair = PAIRS & ~second_issued[0] & queue_room_pair;

  // with more than one context each store gets its own index, so both jobs read in every cycle
  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      twr_rd_index[k] = (issue_second & (OWN_INDEX ? second_context == CONTEXT_BITS'(k) : ~issue_first))
                      ? {second_quarter, second_issued[5:0]} : {first_quarter, first_issued[5:0]};
      twr_rd_pair[k] = (issue_first & (first_context == CONTEXT_BITS'(k)) & first_pair)
                     | (issue_second & (second_context == CONTEXT_BITS'(k)) & second_pair);
    end
  end

  assign take_first = issue_first & twr_rd_ready[first_context][0];
  assign take_second = issue_second & twr_rd_ready[second_context][0];
  assign pair_first = take_first & first_pair & twr_rd_ready[first_context][1];
  assign pair_second = take_second & second_pair & twr_rd_ready[second_context][1];
  assign queue_take = {(pair_first & first_queued) | pair_second, (take_first & first_queued) | take_second};

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      twr_rd_valid[k] = ((issue_first & (first_context == CONTEXT_BITS'(k)))
                      | (issue_second & (second_context == CONTEXT_BITS'(k)))) & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_queued <= 1'b0;
      first_context <= '0;
      first_quarter <= '0;
      first_issued <= '0;
      second_valid <= 1'b0;
      second_context <= '0;
      second_quarter <= '0;
      second_issued <= '0;
    end else begin
      if (to_first || first_complete) begin
        if (second_valid) begin
          first_valid <= 1'b1;
          first_queued <= (second_issued != '0) | take_second;
          first_context <= second_context;
          first_quarter <= second_quarter;
          first_issued <= second_issued + 7'(take_second) + 7'(pair_second);
          second_valid <= 1'b0;
        end else begin
          first_valid <= start;
          first_queued <= 1'b0;
          first_context <= chosen_context;
          first_quarter <= start_quarter;
          first_issued <= '0;
        end
      end else begin
        first_issued <= first_issued + 7'(take_first) + 7'(pair_first);
        if (start) begin
          second_valid <= 1'b1;
          second_context <= chosen_context;
          second_quarter <= start_quarter;
          second_issued <= '0;
        end else begin
          second_issued <= second_issued + 7'(take_second) + 7'(pair_second);
        end
      end
    end
  end

  // read data, two cycles after the take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_d1 <= '0;
      queued_d2 <= '0;
    end else begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        queued_d1[k] <= ((take_first & first_queued & (first_context == CONTEXT_BITS'(k)))
                      | (take_second & (second_context == CONTEXT_BITS'(k))));
      end
      queued_d2 <= queued_d1;
    end
  end

  always_comb begin
    direct_valid = '0;
    direct_record = '0;
    queue_push = '0;
    queue_in = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      for (int j = 0; j < 2; j++) begin
        if (twr_rd_data_valid[k][j] && !queued_d2[k] && (j == 0 || PAIRS)) begin
          direct_valid[j] = 1'b1;
          direct_record[j] = direct_record[j] | twr_rd_data[k][j];
        end
        if (twr_rd_data_valid[k][j] && queued_d2[k] && (j == 0 || PAIRS)) begin
          queue_push[j] = 1'b1;
          queue_in[j] = queue_in[j] | twr_rd_data[k][j];
        end
      end
    end
  end

  // the queue feeds the packer once the direct reads before it have landed
  assign queue_pop = first_valid & first_queued & (queue_count != '0) & (in_flight == '0)
                   & (beat_count != (BEAT_LOG2 + 1)'(1 << BEAT_LOG2));
  assign queue_pop_pair = PAIRS & queue_pop & (queue_count > (QUEUE_BITS + 1)'(1))
                        & (beat_count < (BEAT_LOG2 + 1)'((1 << BEAT_LOG2) - 1));
  assign record_valid = direct_valid[0] | queue_pop;
  assign record_pair = direct_valid[1] | queue_pop_pair;
  assign queue_head_next = (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
  assign queue_tail_next = (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;

  always_comb begin
    queue_out = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_head == QUEUE_BITS'(i)) begin
        queue_out[0] = queue_record[i];
      end
      if (PAIRS && queue_head_next == QUEUE_BITS'(i)) begin
        queue_out[1] = queue_record[i];
      end
    end
  end

  assign record = queue_pop ? queue_out[0] : direct_record[0];
  assign record_next = queue_pop_pair ? queue_out[1] : direct_record[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      queue_in_flight <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      in_flight <= in_flight + {{BEAT_LOG2 {1'b0}}, take_first & ~first_queued} + {{BEAT_LOG2 {1'b0}}, pair_first & ~first_queued}
                 - {{BEAT_LOG2 {1'b0}}, direct_valid[0]} - {{BEAT_LOG2 {1'b0}}, direct_valid[1]};
      queue_in_flight <= queue_in_flight + FLIGHT_BITS'(queue_take[0]) + FLIGHT_BITS'(queue_take[1])
                       - FLIGHT_BITS'(queue_push[0]) - FLIGHT_BITS'(queue_push[1]);
      if (queue_push[1]) begin
        queue_tail <= (queue_tail_next == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail_next + 1'b1;
      end else if (queue_push[0]) begin
        queue_tail <= queue_tail_next;
      end
      if (queue_pop_pair) begin
        queue_head <= (queue_head_next == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head_next + 1'b1;
      end else if (queue_pop) begin
        queue_head <= queue_head_next;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push[0]) + (QUEUE_BITS + 1)'(queue_push[1])
                   - (QUEUE_BITS + 1)'(queue_pop) - (QUEUE_BITS + 1)'(queue_pop_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push[0]) begin
      queue_record[queue_tail] <= queue_in[0];
    end
    if (queue_push[1]) begin
      queue_record[queue_tail_next] <= queue_in[1];
    end
  end

  // packing, record i at bit 82i. two records can make two beats
  assign pack_merged = MERGED_BITS'(pack) | (MERGED_BITS'(record) << {pack_half_fill, 1'b0})
                     | (MERGED_BITS'(record_pair ? record_next : 82'd0) << (8'({pack_half_fill, 1'b0}) + 8'd82));
  assign pack_sum = SUM_BITS'({1'b0, pack_half_fill, 1'b0}) + SUM_BITS'(82) + (record_pair ? SUM_BITS'(82) : '0);
  assign pack_emit_two = PAIRS & record_valid & pack_sum[SUM_BITS-1];
  assign pack_emit = record_valid & (pack_sum[7] | pack_emit_two);

  // the packing register must be clear above its fill, also after a reset in mid-quarter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_half_fill <= '0;
      pack <= '0;
    end else if (record_valid) begin
      pack_half_fill <= pack_sum[6:1];
      pack <= pack_emit_two ? 126'(pack_merged[MERGED_BITS-1:256])
            : pack_emit ? 126'(pack_merged[MERGED_BITS-1:128]) : pack_merged[125:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_count <= '0;
    end else begin
      if (pack_emit) begin
        beat_tail <= beat_tail + 1'b1 + (BEAT_LOG2 + 1)'(pack_emit_two);
      end
      if (beat_pop) begin
        beat_head <= beat_head + 1'b1;
      end
      beat_count <= beat_count + {{BEAT_LOG2 {1'b0}}, pack_emit} + {{BEAT_LOG2 {1'b0}}, pack_emit_two}
                  - {{BEAT_LOG2 {1'b0}}, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pack_emit) begin
      beat_store[beat_tail[BEAT_LOG2-1:0]] <= pack_merged[127:0];
    end
    if (pack_emit_two) begin
      beat_store[BEAT_LOG2'(beat_tail[BEAT_LOG2-1:0] + 1'b1)] <= pack_merged[255:128];
    end
  end

  // job list
  assign job_full = (job_tail == (job_head ^ {1'b1, {JOB_LOG2 {1'b0}}}));
  assign job_tail_next = job_tail + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_tail <= '0;
    end else if (job_push) begin
      job_tail <= job_tail + {{JOB_LOG2 {1'b0}}, 1'b1} + {{JOB_LOG2 {1'b0}}, claim_start};
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_kind[job_tail[JOB_LOG2-1:0]] <= push_kind;
      job_slot[job_tail[JOB_LOG2-1:0]] <= push_slot;
      job_context[job_tail[JOB_LOG2-1:0]] <= start_context;
    end
    if (claim_start) begin
      job_kind[job_tail_next[JOB_LOG2-1:0]] <= 3'd0;
      job_slot[job_tail_next[JOB_LOG2-1:0]] <= push_slot;
    end
  end

  // write addresses run ahead of the data
  assign addr_pending = (job_addr_next != job_tail);
  assign aw_valid = addr_pending & (writes_open != 4'd15) & rst_n;
  assign aw_push = aw_valid & aw_ready;

  always_comb begin
    case (job_kind[job_addr_next[JOB_LOG2-1:0]])
      3'd0: aw_addr = {job_slot[job_addr_next[JOB_LOG2-1:0]], 12'd48};
      3'd1: aw_addr = {job_slot[job_addr_next[JOB_LOG2-1:0]], 12'd704};
      3'd2: aw_addr = {job_slot[job_addr_next[JOB_LOG2-1:0]], 12'd1360};
      3'd3: aw_addr = {job_slot[job_addr_next[JOB_LOG2-1:0]], 12'd2016};
      default: aw_addr = {job_slot[job_addr_next[JOB_LOG2-1:0]], 12'd0};
    endcase
  end

  assign aw_len = (job_kind[job_addr_next[JOB_LOG2-1:0]] == JOB_HEADER) ? 8'd2 : 8'd40;

  // after an axi reset the bursts whose address had gone out are lost, and their remaining
  // beats are still consumed so that the record reads and the packing stay in step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_addr_next <= '0;
      aw_sequence <= '0;
      b_sequence <= '0;
      drop_jobs <= '0;
    end else if (axi_restart) begin
      b_sequence <= aw_sequence;
      drop_jobs <= job_addr_next - job_head;
    end else begin
      if (aw_push) begin
        job_addr_next <= job_addr_next + 1'b1;
        aw_sequence <= aw_sequence + 4'd1;
      end
      if (b_valid) begin
        b_sequence <= b_sequence + 4'd1;
      end
      if (beat_done && beat_last && drop_jobs != '0) begin
        drop_jobs <= drop_jobs - 1'b1;
      end
    end
  end

  assign writes_open = aw_sequence - b_sequence;
  assign b_ready = rst_n;

  // held slots
  // responses return in address order and a slot's last quarter is its last burst, so the
  // response numbered as that burst answers the whole slot
  assign final_push = aw_push & (job_kind[job_addr_next[JOB_LOG2-1:0]] == 3'd3);
  assign final_context = job_context[job_addr_next[JOB_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_sent <= '0;
      held_claim <= '0;
      held_final <= '0;
    end else begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        for (int e = 0; e < 2; e++) begin
          if (axi_restart && held_sent[k][e]) begin
            held[k][e] <= 1'b0;
          end
          if (b_valid && held_sent[k][e] && held_sequence[k][e] == b_sequence) begin
            held[k][e] <= 1'b0;
          end
        end
        if (done_ready[k]) begin
          held[k][held_claim[k]] <= 1'b1;
          held_sent[k][held_claim[k]] <= 1'b0;
          held_claim[k] <= ~held_claim[k];
        end
        if (final_push && final_context == CONTEXT_BITS'(k)) begin
          held_sent[k][held_final[k]] <= 1'b1;
          held_final[k] <= ~held_final[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (done_ready[k]) begin
        held_slot[k][held_claim[k]] <= done_addr[k][39:12];
      end
      if (final_push && final_context == CONTEXT_BITS'(k)) begin
        held_sequence[k][held_final[k]] <= aw_sequence;
      end
    end
  end

  always_comb begin
    read_slot_held = 1'b0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      for (int e = 0; e < 2; e++) begin
        if (held[k][e] && held_slot[k][e] == read_slot) begin
          read_slot_held = 1'b1;
        end
      end
    end
  end

  // header beats come from the header register, quarter beats from the packer
  assign head_kind = job_kind[job_head[JOB_LOG2-1:0]];
  assign head_is_header = (head_kind == JOB_HEADER);
  assign head_present = (job_head != job_tail);
  assign head_addressed = (job_head != job_addr_next);
  assign dropping = (drop_jobs != '0);

  always_comb begin
    case (head_beat[1:0])
      2'd0: header_beat = header_table[127:0];
      2'd1: header_beat = header_table[255:128];
      default: header_beat = {96'd0, header_table[287:256]};
    endcase
  end

  assign beat_available = rst_n & head_present & (head_is_header | (beat_count != '0)) & (head_addressed | dropping);
  assign beat_last = head_is_header ? (head_beat == 6'd2) : (head_beat == 6'd40);
  assign w_valid = beat_available & ~dropping;
  assign w_data = head_is_header ? header_beat : beat_store[beat_head[BEAT_LOG2-1:0]];
  assign w_strb = 16'hffff;
  assign w_last = beat_last;
  assign beat_done = beat_available & (dropping | w_ready);
  assign beat_pop = beat_done & ~head_is_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      head_beat <= '0;
    end else if (beat_done) begin
      if (beat_last) begin
        job_head <= job_head + 1'b1;
        head_beat <= '0;
      end else begin
        head_beat <= head_beat + 6'd1;
      end
    end
  end

endmodule
