module orford_tb;

  localparam int CONTEXTS = 4;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_ITEMS = 65536;
  localparam int PHASE_FIRST = 0;
  localparam int PHASE_SECOND = 1;
  localparam int WHOLE_STREAM = 2;
  localparam int MEMORY_WORDS = 65536;
  localparam logic [127:0] UNUSED = '1;
  localparam int AXI_PERIOD_PS = 1250;
  localparam int STALL_LIMIT = 20000;
  localparam int QUIET_CYCLES = 400;
  localparam int LATENCY_LIMIT = 14;
  // one 8x4 or 4x8 cu every two cycles per context, less the half percent that the goal allows
  localparam real SMALL_CU_RATE_MIN = 497.5;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  // the pins start high so that the first assertion is an edge for the asynchronous reset flops
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic cu_valid = 1'b0;
  logic cu_ready;
  logic [127:0] cu_data = '0;
  logic mo_valid;
  logic mo_ready = 1'b0;
  logic [127:0] mo_data;
  logic [15:0] scan_out;

  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;

  // inputs reach the pins 100 ps after the edge that sets them, as behind a real input delay, so that no flop
  // on a gated clock, whose edge comes a delta later, can take the new value
  logic cu_valid_pin;
  logic [127:0] cu_data_pin;
  logic mo_ready_pin;
  logic axi_arready_pin;
  logic [127:0] axi_rdata_pin;
  logic [1:0] axi_rresp_pin;
  logic axi_rlast_pin;
  logic axi_rvalid_pin;
  logic axi_awready_pin;
  logic axi_wready_pin;
  logic [1:0] axi_bresp_pin;
  logic axi_bvalid_pin;

  assign #100ps cu_valid_pin = cu_valid;
  assign #100ps cu_data_pin = cu_data;
  assign #100ps mo_ready_pin = mo_ready;
  assign #100ps axi_arready_pin = axi_arready;
  assign #100ps axi_rdata_pin = axi_rdata;
  assign #100ps axi_rresp_pin = axi_rresp;
  assign #100ps axi_rlast_pin = axi_rlast;
  assign #100ps axi_rvalid_pin = axi_rvalid;
  assign #100ps axi_awready_pin = axi_awready;
  assign #100ps axi_wready_pin = axi_wready;
  assign #100ps axi_bresp_pin = axi_bresp;
  assign #100ps axi_bvalid_pin = axi_bvalid;

  int core_resets = 0;
  int axi_errors;
  int axi_reads_open;
  int axi_writes_open;
  int axi_responses_waiting;
  int axi_read_bursts;
  int axi_write_bursts;

  orford dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .cu_valid(cu_valid_pin),
    .cu_ready(cu_ready),
    .cu_data(cu_data_pin),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready_pin),
    .mo_data(mo_data),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready_pin),
    .axi_rdata(axi_rdata_pin),
    .axi_rresp(axi_rresp_pin),
    .axi_rlast(axi_rlast_pin),
    .axi_rvalid(axi_rvalid_pin),
    .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready_pin),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready_pin),
    .axi_bresp(axi_bresp_pin),
    .axi_bvalid(axi_bvalid_pin),
    .axi_bready(axi_bready)
  );

  orford_tb_axi_memory #(
    .WORDS(MEMORY_WORDS)
  ) memory (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .core_resets(core_resets),
    .core_rst_n(core_rst_n),
    .error_count(axi_errors),
    .reads_open(axi_reads_open),
    .writes_open(axi_writes_open),
    .responses_waiting(axi_responses_waiting),
    .read_bursts(axi_read_bursts),
    .write_bursts(axi_write_bursts)
  );

  // run settings
  string test_name;
  string case_name;
  string case_root;
  string case_dir;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int mo_ready_pct;
  string ready_pattern;
  logic ready_start;
  int stall_min;
  int stall_max;
  int stall_resets;
  int long_stalls;
  int max_cycles = 600000;
  int cu_gap_pct;
  int cu_gap_max;
  int single_cus;
  int sweep_cycles;
  logic show_latency;
  logic [39:0] field_offset;

  // case contents
  logic [127:0] beats [MAX_BEATS];
  logic [127:0] expected [CONTEXTS * MAX_ITEMS];
  int phases;
  int beat_first [3];
  int beat_count [3];
  int item_first [3][CONTEXTS];
  int item_count [3][CONTEXTS];

  // scoreboard
  longint unsigned cycle = 0;
  int errors = 0;
  int expect_first [CONTEXTS];
  int expect_count [CONTEXTS];
  int received [CONTEXTS];
  int sent [CONTEXTS];
  longint unsigned sent_cycle [CONTEXTS * MAX_ITEMS];
  logic sent_alone [CONTEXTS * MAX_ITEMS];
  longint unsigned sent_read_cycles [CONTEXTS * MAX_ITEMS];
  longint unsigned read_cycles = 0;
  longint unsigned received_cycle [CONTEXTS * MAX_ITEMS];
  int latency_max = 0;
  int latency_samples = 0;
  int latency_of [CONTEXTS * MAX_ITEMS];
  int repeat_items = 0;
  int latency_histogram [64];
  int items_total = 0;

  // driver
  logic drive_on = 1'b0;
  logic restart_now = 1'b0;
  int play_index = 0;
  int play_end = 0;
  int part = 0;
  logic presented_split = 1'b0;
  int gap_left = 0;
  int single_left = 0;
  int quiet = 0;
  int idle = 0;

  // resets
  realtime core_fell = 0.0;
  realtime axi_fell = 0.0;
  realtime core_shortest = 1.0e9;
  realtime axi_shortest = 1.0e9;
  int core_release_edges = -1;
  logic core_reset_seen = 1'b0;
  logic axi_reset_seen = 1'b0;
  int core_low_axi_cycles = 0;
  logic arvalid_before = 1'b0;
  logic awvalid_before = 1'b0;
  longint unsigned axi_cycle = 0;

  task automatic error(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH ERROR %s (cycle %0d)", message, cycle);
    if (errors >= 200)
      stop("too many errors");
  endtask

  task automatic stop(string message);
    $display("BENCH ERROR %s (cycle %0d)", message, cycle);
    if (test_name == "latency" && latency_samples > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH FAIL %s: %0d errors", test_name, errors + axi_errors + 1);
    $finish;
  endtask

  function automatic logic chance(int pct);
    return ($urandom_range(99, 0) < pct);
  endfunction

  // input beats
  function automatic logic is_cu_kind(logic [2:0] kind);
    return (kind == 3'd1) || (kind == 3'd2) || (kind == 3'd3);
  endfunction

  function automatic int cus_in_beat(logic [127:0] beat);
    if (beat[63:61] == 3'd4)
      return 1;
    if (beat[63:61] == 3'd5)
      return 0;
    return int'(is_cu_kind(beat[63:61])) + int'(is_cu_kind(beat[127:125]));
  endfunction

  // a beat with two cus is sent as two beats when cus go one at a time
  function automatic logic two_short_cus(logic [127:0] beat);
    return is_cu_kind(beat[63:61]) && is_cu_kind(beat[127:125]);
  endfunction

  function automatic logic [127:0] beat_part(logic [127:0] beat, logic second_half, logic split);
    if (!split)
      return beat;
    return second_half ? {64'd0, beat[127:64]} : {64'd0, beat[63:0]};
  endfunction

  task automatic note_sent(logic [127:0] beat, logic alone);
    int k;
    if (beat[63:61] == 3'd4 || is_cu_kind(beat[63:61])) begin
      k = int'(beat[60:59]);
      sent_cycle[k * MAX_ITEMS + sent[k]] = cycle;
      sent_alone[k * MAX_ITEMS + sent[k]] = alone;
      sent_read_cycles[k * MAX_ITEMS + sent[k]] = read_cycles;
      sent[k] = sent[k] + 1;
    end
    if (beat[63:61] != 3'd4 && beat[63:61] != 3'd5 && is_cu_kind(beat[127:125])) begin
      k = int'(beat[124:123]);
      sent_cycle[k * MAX_ITEMS + sent[k]] = cycle;
      sent_alone[k * MAX_ITEMS + sent[k]] = alone;
      sent_read_cycles[k * MAX_ITEMS + sent[k]] = read_cycles;
      sent[k] = sent[k] + 1;
    end
  endtask

  function automatic int cus_in_flight();
    int n;
    n = 0;
    for (int k = 0; k < CONTEXTS; k++)
      n += sent[k] - received[k];
    return n;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic string state_text();
    return {$sformatf("%0d cus in flight, %0d beats unsent, items out %0d %0d %0d %0d, ", cus_in_flight(),
                      play_end - play_index, received[0], received[1], received[2], received[3]),
            $sformatf("AXI reads open %0d, writes open %0d, ", axi_reads_open, axi_writes_open),
            $sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b cu_valid %b cu_ready %b mo_valid %b",
                      axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, cu_valid, cu_ready, mo_valid)};
  endfunction

  // cu driver
  always @(posedge clk) begin
    logic [127:0] beat;
    logic split;

    if (cu_valid && cu_ready === 1'b1 && !restart_now) begin
      note_sent(cu_data, single_left > 0);
      if (single_left > 0)
        single_left = single_left - cus_in_beat(cu_data);
      if (presented_split && part == 0) begin
        part = 1;
      end else begin
        part = 0;
        play_index = play_index + 1;
      end
    end

    if (restart_now)
      restart_now <= 1'b0;

    if (cu_valid && cu_ready !== 1'b1 && !restart_now) begin
      cu_valid <= 1'b1;
    end else if (!drive_on || play_index >= play_end) begin
      cu_valid <= 1'b0;
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      cu_valid <= 1'b0;
    end else if (cu_gap_pct > 0 && chance(cu_gap_pct)) begin
      gap_left = $urandom_range(cu_gap_max - 1, 0);
      cu_valid <= 1'b0;
    end else begin
      beat = beats[play_index];
      split = (part == 1) || (single_left > 0 && two_short_cus(beat));
      if (single_left > 0 && cus_in_beat(beat) > 0 && (cus_in_flight() > 0 || quiet < 32)) begin
        cu_valid <= 1'b0;
      end else begin
        cu_valid <= 1'b1;
        cu_data <= beat_part(beat, part == 1, split);
        presented_split <= split;
      end
    end
  end

  // motion out
  function automatic string item_difference(logic [127:0] expected_item, logic [127:0] item);
    string text;
    text = $sformatf("at x4 %0d y4 %0d size %0dx%0d:", expected_item[58:54], expected_item[53:49],
                     4 << expected_item[48:46], 4 << expected_item[45:43]);
    if (expected_item[63:43] != item[63:43])
      text = {text, " header"};
    if (expected_item[63:62] == 2'd2) begin
      if (expected_item[41:38] != item[41:38])
        text = {text, $sformatf(" ref_idx_l0 %0d/%0d", expected_item[41:38], item[41:38])};
      if (expected_item[37:34] != item[37:34])
        text = {text, $sformatf(" ref_idx_l1 %0d/%0d", expected_item[37:34], item[37:34])};
      if (expected_item[33:31] != item[33:31])
        text = {text, $sformatf(" bcw_idx %0d/%0d", expected_item[33:31], item[33:31])};
      if (expected_item[30] != item[30])
        text = {text, $sformatf(" hpel_if %0d/%0d", expected_item[30], item[30])};
      if (expected_item[127:110] != item[127:110])
        text = {text, $sformatf(" mv_l0_x %0d/%0d", $signed(expected_item[127:110]), $signed(item[127:110]))};
      if (expected_item[109:92] != item[109:92])
        text = {text, $sformatf(" mv_l0_y %0d/%0d", $signed(expected_item[109:92]), $signed(item[109:92]))};
      if (expected_item[91:74] != item[91:74])
        text = {text, $sformatf(" mv_l1_x %0d/%0d", $signed(expected_item[91:74]), $signed(item[91:74]))};
      if (expected_item[29:12] != item[29:12])
        text = {text, $sformatf(" mv_l1_y %0d/%0d", $signed(expected_item[29:12]), $signed(item[29:12]))};
    end else begin
      if (expected_item[42] != item[42])
        text = {text, $sformatf(" intra %0d/%0d", expected_item[42], item[42])};
      if (expected_item[41] != item[41])
        text = {text, $sformatf(" list %0d/%0d", expected_item[41], item[41])};
      if (expected_item[40:37] != item[40:37])
        text = {text, $sformatf(" ref_idx %0d/%0d", expected_item[40:37], item[40:37])};
      if (expected_item[36] != item[36])
        text = {text, $sformatf(" hpel_if %0d/%0d", expected_item[36], item[36])};
      if (expected_item[35:18] != item[35:18])
        text = {text, $sformatf(" mv_x %0d/%0d", $signed(expected_item[35:18]), $signed(item[35:18]))};
      if (expected_item[17:0] != item[17:0])
        text = {text, $sformatf(" mv_y %0d/%0d", $signed(expected_item[17:0]), $signed(item[17:0]))};
    end
    return text;
  endfunction

  task automatic take_item(logic [127:0] item);
    int k;
    int index;
    int latency;
    k = int'(item[61:60]);
    index = received[k];
    if (index >= expect_count[k]) begin
      error($sformatf("context %0d item %0d unexpected, actual %h", k, index, item));
    end else if (item !== expected[k * MAX_ITEMS + expect_first[k] + index]) begin
      error($sformatf("context %0d item %0d expected %h actual %h (%s)", k, index,
                      expected[k * MAX_ITEMS + expect_first[k] + index], item,
                      item_difference(expected[k * MAX_ITEMS + expect_first[k] + index], item)));
    end
    if (index < MAX_ITEMS) begin
      received_cycle[k * MAX_ITEMS + index] = cycle;
      // a cu that waited for collocated data over AXI is left out of the latency figure
      if (index < sent[k] && sent_alone[k * MAX_ITEMS + index] &&
          sent_read_cycles[k * MAX_ITEMS + index] == read_cycles) begin
        latency = int'(cycle - sent_cycle[k * MAX_ITEMS + index]);
        if (show_latency)
          $display("bench: context %0d item %0d %s took %0d cycles", k, index, item_difference(item, item), latency);
        latency_samples = latency_samples + 1;
        latency_of[k * MAX_ITEMS + index] = latency;
        latency_histogram[(latency < 63) ? latency : 63]++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    received[k] = index + 1;
    items_total = items_total + 1;
  endtask

  task automatic take_beat(logic [127:0] beat);
    case (beat[63:62])
      2'd0:
        error($sformatf("motion out beat %h has an empty slot 0", beat));
      2'd1: begin
        take_item({64'd0, beat[63:0]});
        if (beat[127:126] == 2'd1) begin
          if (beat[125:124] == beat[61:60])
            error($sformatf("motion out beat %h carries two items of context %0d", beat, beat[61:60]));
          take_item({64'd0, beat[127:64]});
        end else if (beat[127:126] != 2'd0) begin
          error($sformatf("motion out beat %h has kind %0d in slot 1", beat, beat[127:126]));
        end else if (beat[127:64] != 64'd0) begin
          error($sformatf("motion out beat %h has an empty slot 1 that is not zero", beat));
        end
      end
      2'd2:
        take_item(beat);
      default:
        error($sformatf("motion out beat %h has kind 3 in slot 0", beat));
    endcase
  endtask

  // mo_ready patterns
  int ready_step = 0;
  int ready_left = 0;
  logic ready_level = 1'b1;
  int walk_low = 1;
  int walk_high = 1;
  int walk_lead = 0;
  int long_stalls_left = 0;
  logic ready_forced_low = 1'b0;

  // walk: low runs of 1 to 8 cycles, each followed by high runs of 1 to 3, and every sweep
  // shifted by one more leading high cycle, so that stalls start at every offset of the loop
  function automatic logic walk_next();
    if (ready_left == 0) begin
      if (!ready_level) begin
        ready_level = 1'b1;
        ready_left = walk_high;
        if (walk_high < 3) begin
          walk_high = walk_high + 1;
        end else begin
          walk_high = 1;
          if (walk_low < 8) begin
            walk_low = walk_low + 1;
          end else begin
            walk_low = 1;
            walk_lead = (walk_lead + 1) % 4;
            ready_left = ready_left + walk_lead;
          end
        end
      end else begin
        ready_level = 1'b0;
        ready_left = walk_low;
      end
    end
    ready_left = ready_left - 1;
    return ready_level;
  endfunction

  // long: stalls of stall_min to stall_max cycles between open runs of 100 to 400, as many as
  // long_stalls allows, then open
  function automatic logic long_next();
    if (ready_left == 0) begin
      ready_level = !ready_level || long_stalls_left == 0;
      if (!ready_level)
        long_stalls_left = long_stalls_left - 1;
      ready_left = ready_level ? $urandom_range(400, 100) : $urandom_range(stall_max, stall_min);
    end
    ready_left = ready_left - 1;
    return ready_level;
  endfunction

  function automatic logic ready_next();
    logic level;
    case (ready_pattern)
      "toggle": level = ((ready_step % 2) == 0) ? ready_start : !ready_start;
      "walk": level = walk_next();
      "long": level = long_next();
      default: level = (mo_ready_pct >= 100) || chance(mo_ready_pct);
    endcase
    ready_step = ready_step + 1;
    return level && !ready_forced_low;
  endfunction

  // stall starts by cycles since the last transfer, counted while cus are in flight
  localparam int STALL_OFFSETS = 5;
  int stall_offset_count [STALL_OFFSETS];
  int since_transfer = STALL_OFFSETS;
  logic ready_before = 1'b1;

  always @(posedge clk) begin
    if (!mo_ready && ready_before && core_rst_n && cus_in_flight() > 0)
      stall_offset_count[(since_transfer < STALL_OFFSETS) ? since_transfer : STALL_OFFSETS - 1]++;
    if (mo_valid === 1'b1 && mo_ready)
      since_transfer <= 0;
    else if (since_transfer < STALL_OFFSETS)
      since_transfer <= since_transfer + 1;
    ready_before <= mo_ready;
  end

  // a refused beat stays on mo_data until it is taken, also over the first edge of a core reset, and mo_data
  // is zero while mo_valid is low outside that reset's first two cycles. a reset pin that falls within 2 ps
  // of an edge leaves that edge open, so the checks skip it
  int beats_taken = 0;
  int beats_refused = 0;
  logic mo_held = 1'b0;
  logic [127:0] mo_held_data;
  logic core_pin_before = 1'b1;
  int core_low_edges = 0;
  int mo_skip = 0;
  realtime clk_edge_before = 0.0;

  always @(posedge clk) begin
    logic fell;
    logic register_valid;
    fell = core_pin_before && !core_rst_n;
    if (fell && ($realtime - core_fell < 0.002 || core_fell - clk_edge_before < 0.002))
      mo_skip = 3;

    if (mo_valid === 1'b1 && mo_ready)
      take_beat(mo_data);
    if (mo_held && core_rst_n && mo_valid !== 1'b1)
      error("mo_valid fell before mo_ready");
    if (mo_skip == 0 && core_low_edges >= 3) begin
      if (mo_held && mo_data !== mo_held_data)
        error($sformatf("mo_data changed from %h to %h before mo_ready%s", mo_held_data, mo_data,
                        core_rst_n ? "" : " in a core reset"));
      else if (!mo_held && !fell && mo_valid !== 1'b1 && mo_data !== '0)
        error($sformatf("mo_data %h while mo_valid is low", mo_data));
    end

    // the register's own valid is the port's, except in the cycle in which reset pulls the port low
    register_valid = fell ? (mo_data !== '0) : (mo_valid === 1'b1);
    if (mo_valid === 1'b1 && mo_ready)
      beats_taken <= beats_taken + 1;
    if (core_rst_n && register_valid && !mo_ready)
      beats_refused <= beats_refused + 1;
    mo_held <= register_valid && !mo_ready;
    mo_held_data <= mo_data;
    core_pin_before <= core_rst_n;
    if (!core_rst_n && core_low_edges < 3)
      core_low_edges <= core_low_edges + 1;
    if (mo_skip > 0)
      mo_skip = mo_skip - 1;
    clk_edge_before = $realtime;
    mo_ready <= ready_next();
  end

  // activity, for quiet periods and the watchdog
  always @(posedge clk) begin
    if (axi_arvalid === 1'b1 || axi_reads_open > 0)
      read_cycles <= read_cycles + 1;
    if (mo_valid === 1'b1 || axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1 ||
        axi_rvalid || axi_bvalid || axi_reads_open > 0 || axi_writes_open > 0)
      quiet <= 0;
    else
      quiet <= quiet + 1;
    if ((cu_valid && cu_ready === 1'b1) || (mo_valid === 1'b1 && mo_ready) ||
        (axi_arvalid === 1'b1 && axi_arready) || (axi_rvalid && axi_rready === 1'b1) ||
        (axi_awvalid === 1'b1 && axi_awready) || (axi_wvalid === 1'b1 && axi_wready) ||
        (axi_bvalid && axi_bready === 1'b1) || !core_rst_n || !axi_rst_n)
      idle <= 0;
    else
      idle <= idle + 1;
    if (idle > STALL_LIMIT && cus_in_flight() + (play_end - play_index) + axi_reads_open + axi_writes_open > 0)
      stop($sformatf("watchdog: no transfer on any port for %0d cycles, %s", STALL_LIMIT, state_text()));
  end

  always @(negedge core_rst_n) begin
    core_resets = core_resets + 1;
    core_fell = $realtime;
  end

  always @(posedge core_rst_n)
    if ($realtime - core_fell < core_shortest)
      core_shortest = $realtime - core_fell;

  always @(negedge axi_rst_n)
    axi_fell = $realtime;

  always @(posedge axi_rst_n)
    if ($realtime - axi_fell < axi_shortest)
      axi_shortest = $realtime - axi_fell;

  // handshake outputs while each domain is in reset, looked at 1 ps after each clock edge when the pin was
  // low at the edge too, so that a pin falling in the same time step as the look is left to the next one
  always @(posedge clk or negedge clk) begin
    logic low_at_edge;
    low_at_edge = !core_rst_n;
    #1ps;
    if (!core_rst_n)
      core_reset_seen <= 1'b1;
    if (core_reset_seen || !core_rst_n) begin
      if (low_at_edge && !core_rst_n && (cu_ready !== 1'b0 || mo_valid !== 1'b0))
        error($sformatf("cu_ready %b mo_valid %b while core_rst_n is low", cu_ready, mo_valid));
      if ($isunknown({cu_ready, mo_valid}))
        error($sformatf("cu_ready %b mo_valid %b unknown after reset", cu_ready, mo_valid));
    end
  end

  // cu_ready rises in the first cycle after the synchronized core reset releases
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges >= 0) begin
      if (cu_ready === 1'b1) begin
        core_release_edges <= -1;
      end else if (core_release_edges >= 3) begin
        error("cu_ready still low at the fourth clk edge after core_rst_n released");
        core_release_edges <= -1;
      end else begin
        core_release_edges <= core_release_edges + 1;
      end
    end
  end

  always @(posedge axi_clk or negedge axi_clk) begin
    logic low_at_edge;
    low_at_edge = !axi_rst_n;
    #1ps;
    if (!axi_rst_n)
      axi_reset_seen <= 1'b1;
    if (axi_reset_seen || !axi_rst_n) begin
      if (low_at_edge && !axi_rst_n && {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready} !== 5'd0)
        error($sformatf("arvalid rready awvalid wvalid bready %b%b%b%b%b while axi_rst_n is low",
                        axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready));
      if ($isunknown({axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready}))
        error("AXI valid or ready unknown after reset");
    end
  end

  // registered outputs change only at their clock edge, never when the inputs move 100 ps later
  int axi_start_ps = 0;

  function automatic logic away_from_edge(int first_edge_ps, int period_ps);
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    return (now_ps - first_edge_ps) % period_ps >= 50;
  endfunction

  always @(cu_ready)
    if (core_rst_n && axi_rst_n && cycle > 0 && away_from_edge(clk_high_ps, clk_high_ps + clk_low_ps))
      error($sformatf("cu_ready changed away from the clk edge at %0t", $realtime));

  // the AXI outputs follow axi_clk alone while axi_rst_n is high, also through a core reset
  logic [4:0] axi_handshakes_before = '0;

  always @(axi_arvalid or axi_araddr or axi_arlen or axi_arsize or axi_arburst or axi_rready or axi_awvalid or
           axi_awaddr or axi_awlen or axi_awsize or axi_awburst or axi_wvalid or axi_wdata or axi_wstrb or
           axi_wlast or axi_bready) begin
    if (axi_rst_n && axi_cycle > 0 && away_from_edge(axi_start_ps + AXI_PERIOD_PS / 2, AXI_PERIOD_PS))
      error($sformatf("an AXI output changed away from the axi_clk edge at %0t%s, %s %b to %b", $realtime,
                      core_rst_n ? "" : " in a core reset", "arvalid rready awvalid wvalid bready",
                      axi_handshakes_before, {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready}));
    axi_handshakes_before = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready};
  end

  // a core reset alone lets started bursts finish, with no data, and starts no new one
  localparam int CORE_RESET_GRACE = 8;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
    if (core_rst_n)
      core_low_axi_cycles <= 0;
    else
      core_low_axi_cycles <= core_low_axi_cycles + 1;
    if (axi_rst_n && !core_rst_n && core_low_axi_cycles > CORE_RESET_GRACE) begin
      if (axi_arvalid === 1'b1 && !arvalid_before)
        error("new read burst while core_rst_n is low");
      if (axi_awvalid === 1'b1 && !awvalid_before)
        error("new write burst while core_rst_n is low");
      if (axi_wvalid === 1'b1 && axi_wready && axi_wstrb !== 16'd0)
        error($sformatf("write beat with strobes %h while core_rst_n is low", axi_wstrb));
    end
    arvalid_before <= axi_rst_n && axi_arvalid === 1'b1 && !axi_arready;
    awvalid_before <= axi_rst_n && axi_awvalid === 1'b1 && !axi_awready;
  end

  // the bursts of a slot on AR: header, then quarters 0 to 3, and the next slot only after quarter 3.
  // a reset lets the loader resume a slot at any burst
  int ar_part_before = 4;
  logic [27:0] ar_slot_before = '0;
  logic ar_reset_between = 1'b1;

  function automatic int slot_part(logic [11:0] offset, logic [7:0] length);
    case ({offset, length})
      {12'd0, 8'd2}: return 0;
      {12'd48, 8'd40}: return 1;
      {12'd704, 8'd40}: return 2;
      {12'd1360, 8'd40}: return 3;
      {12'd2016, 8'd40}: return 4;
      default: return -1;
    endcase
  endfunction

  always @(posedge axi_clk) begin
    int part;
    if (!core_rst_n || !axi_rst_n) begin
      ar_reset_between <= 1'b1;
    end else if (axi_arvalid === 1'b1 && axi_arready) begin
      part = slot_part(axi_araddr[11:0], axi_arlen);
      if (part < 0)
        error($sformatf("read burst at %h, length %0d, is no part of a slot", axi_araddr, axi_arlen));
      else if (!ar_reset_between && part == 0 && ar_part_before != 4)
        error($sformatf("read of slot %h starts before quarter 3 of slot %h", axi_araddr[39:12], ar_slot_before));
      else if (!ar_reset_between && part > 0 && (part != ar_part_before + 1 || axi_araddr[39:12] != ar_slot_before))
        error($sformatf("read burst %0d of slot %h follows burst %0d of slot %h", part, axi_araddr[39:12],
                        ar_part_before, ar_slot_before));
      ar_part_before <= part;
      ar_slot_before <= axi_araddr[39:12];
      ar_reset_between <= 1'b0;
    end
  end

  // after a core reset alone the loader and the writer start afresh, so the first address that each
  // channel presents after the release is a slot header and never a burst resumed from before the reset
  logic core_reset_alone = 1'b0;
  logic ar_fresh = 1'b0;
  logic aw_fresh = 1'b0;

  always @(negedge core_rst_n)
    core_reset_alone = axi_rst_n;

  always @(negedge axi_rst_n) begin
    core_reset_alone = 1'b0;
    ar_fresh = 1'b0;
    aw_fresh = 1'b0;
  end

  always @(posedge core_rst_n) begin
    ar_fresh = core_reset_alone;
    aw_fresh = core_reset_alone;
  end

  always @(posedge axi_clk) begin
    if (core_rst_n && axi_rst_n && ar_fresh && axi_arvalid === 1'b1 && !arvalid_before) begin
      if (slot_part(axi_araddr[11:0], axi_arlen) != 0)
        error($sformatf("first read burst after a core reset alone is at %h, length %0d, not a slot header",
                        axi_araddr, axi_arlen));
      ar_fresh = 1'b0;
    end
    if (core_rst_n && axi_rst_n && aw_fresh && axi_awvalid === 1'b1 && !awvalid_before) begin
      if (slot_part(axi_awaddr[11:0], axi_awlen) != 0)
        error($sformatf("first write burst after a core reset alone is at %h, length %0d, not a slot header",
                        axi_awaddr, axi_awlen));
      aw_fresh = 1'b0;
    end
  end

  // clocks
  logic clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_high_ps * 1ps) clk = 1'b1;
      #(clk_low_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    axi_start_ps = $urandom_range(AXI_PERIOD_PS - 1, 0);
    #(axi_start_ps * 1ps);
    forever begin
      #(AXI_PERIOD_PS / 2 * 1ps) axi_clk = 1'b1;
      #((AXI_PERIOD_PS - AXI_PERIOD_PS / 2) * 1ps) axi_clk = 1'b0;
    end
  end

  // settings
  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  function automatic logic file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.847;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
      if (test_name == "backpressure")
        case_name = "mixed";
      if (test_name == "latency" && !file_exists({case_root, "/latency/cu.hex"}))
        case_name = "directed";
      if (test_name == "stalls")
        case_name = "directed";
      if (test_name == "reset_edges")
        case_name = "resets";
    end
    case_dir = {case_root, "/", case_name};

    for (int i = 0; i < 64; i++)
      latency_histogram[i] = 0;
    for (int i = 0; i < CONTEXTS * MAX_ITEMS; i++)
      latency_of[i] = -1;
    mo_ready_pct = 100;
    ready_pattern = "random";
    cu_gap_pct = 0;
    cu_gap_max = 1;
    single_cus = 0;
    sweep_cycles = 24;
    memory.read_latency = 4;
    memory.response_latency = 2;
    memory.ready_pct = 100;
    memory.valid_pct = 100;
    case (test_name)
      "workload": begin
        memory.read_latency = 1;
        memory.response_latency = 1;
      end
      "rate": begin
        memory.read_latency = 1;
        memory.response_latency = 0;
      end
      "directed": begin
        cu_gap_pct = 10;
        cu_gap_max = 16;
        memory.read_latency = 16;
      end
      "backpressure": begin
        mo_ready_pct = 50;
        cu_gap_pct = 10;
        cu_gap_max = 16;
        memory.ready_pct = 60;
        memory.valid_pct = 60;
        memory.read_latency = 200;
        memory.response_latency = 20;
      end
      "latency":
        single_cus = 256;
      "reset_axi":
        memory.response_latency = 40;
      "resets": begin
        mo_ready_pct = 80;
        memory.ready_pct = 80;
        memory.valid_pct = 80;
      end
      default: ;
    endcase
    mo_ready_pct = plusarg_int("mo_ready_pct", mo_ready_pct);
    ready_start = 1'b1;
    stall_min = plusarg_int("stall_min", 200);
    stall_max = plusarg_int("stall_max", 600);
    stall_resets = plusarg_int("stall_resets", 24);
    long_stalls = plusarg_int("long_stalls", 40);
    cu_gap_pct = plusarg_int("cu_gap_pct", cu_gap_pct);
    cu_gap_max = plusarg_int("cu_gap_max", cu_gap_max);
    single_cus = plusarg_int("single", single_cus);
    sweep_cycles = plusarg_int("sweep", sweep_cycles);
    show_latency = $test$plusargs("show_latency");
    if (!$value$plusargs("field_offset=%h", field_offset))
      field_offset = (test_name == "directed") ? 40'hff_fff0_0000 : 40'd0;
    memory.read_latency = plusarg_int("axi_latency", memory.read_latency);
    memory.response_latency = plusarg_int("axi_response_latency", memory.response_latency);
    memory.ready_pct = plusarg_int("axi_ready_pct", memory.ready_pct);
    memory.aw_ready_pct = plusarg_int("aw_ready_pct", memory.ready_pct);
    memory.w_ready_pct = plusarg_int("w_ready_pct", memory.ready_pct);
    memory.writes_at_response = $test$plusargs("writes_at_response");
    memory.valid_pct = plusarg_int("axi_valid_pct", memory.valid_pct);
    clocks_on = 1'b1;
    $display("bench: test %s, case %s, seed %0d, clk %0d ps, mo_ready %0d%%, AXI read latency %0d, ready %0d%%",
             test_name, case_dir, seed, clk_high_ps + clk_low_ps, mo_ready_pct, memory.read_latency,
             memory.ready_pct);
    if (memory.aw_ready_pct != memory.ready_pct || memory.w_ready_pct != memory.ready_pct)
      $display("bench: AXI awready %0d%%, wready %0d%%", memory.aw_ready_pct, memory.w_ready_pct);
    if (memory.writes_at_response)
      $display("bench: AXI writes reach the memory with their response, 100 to 300 cycles after the last beat");
    if (field_offset != 40'd0)
      $display("bench: fields and memory window moved up by %h", field_offset);
  endtask

  // case files
  function automatic int used_length(int first, int limit, logic beats_array);
    int n;
    n = 0;
    if (beats_array) begin
      while (first + n < limit && beats[first + n] !== UNUSED)
        n++;
    end else begin
      while (first + n < limit && expected[first + n] !== UNUSED)
        n++;
    end
    return n;
  endfunction

  // case.txt holds one name and number a line
  task automatic read_case_numbers(output int split, output int split_items [CONTEXTS]);
    int fd;
    int value;
    string key;
    split = -1;
    for (int k = 0; k < CONTEXTS; k++)
      split_items[k] = -1;
    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0)
      return;
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      if (key == "phase2_beat")
        split = value;
      if (key == "window_base")
        memory.base_address = longint'(value);
      if (key == "repeat_items")
        repeat_items = value;
      if (key == "window_words" && value > MEMORY_WORDS)
        stop($sformatf("the case needs a memory window of %0d words", value));
      for (int k = 0; k < CONTEXTS; k++)
        if (key == $sformatf("phase1_items%0d", k))
          split_items[k] = value;
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int split;
    int split_items [CONTEXTS];

    memory.clear();
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = UNUSED;
    for (int i = 0; i < CONTEXTS * MAX_ITEMS; i++)
      expected[i] = UNUSED;
    if (!file_exists({case_dir, "/cu.hex"}))
      stop({"missing ", case_dir, "/cu.hex"});
    $readmemh({case_dir, "/cu.hex"}, beats);
    beat_first[WHOLE_STREAM] = 0;
    beat_count[WHOLE_STREAM] = used_length(0, MAX_BEATS, 1'b1);
    for (int k = 0; k < CONTEXTS; k++) begin
      string path;
      path = $sformatf("%s/out%0d.hex", case_dir, k);
      item_first[WHOLE_STREAM][k] = 0;
      item_count[WHOLE_STREAM][k] = 0;
      if (file_exists(path)) begin
        $readmemh(path, expected, k * MAX_ITEMS);
        item_count[WHOLE_STREAM][k] = used_length(k * MAX_ITEMS, (k + 1) * MAX_ITEMS, 1'b0);
      end
    end

    // a reset case comes in two phases, and the second starts at phase2_beat
    read_case_numbers(split, split_items);

    // moving the fields and the memory window together reaches the upper address bits
    if (field_offset != 40'd0) begin
      for (int i = 0; i < beat_count[WHOLE_STREAM]; i++) begin
        if (beats[i][63:61] == 3'd5 && beats[i][56:53] == 4'd1) begin
          beats[i][127:100] = beats[i][127:100] + field_offset[39:12];
          beats[i][99:72] = beats[i][99:72] + field_offset[39:12];
        end
      end
      memory.base_address = memory.base_address + longint'(field_offset);
    end
    if (split < 0 || split >= beat_count[WHOLE_STREAM])
      split = beat_count[WHOLE_STREAM];
    phases = (split < beat_count[WHOLE_STREAM]) ? 2 : 1;
    beat_first[PHASE_FIRST] = 0;
    beat_count[PHASE_FIRST] = split;
    beat_first[PHASE_SECOND] = split;
    beat_count[PHASE_SECOND] = beat_count[WHOLE_STREAM] - split;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (split_items[k] < 0 || phases == 1)
        split_items[k] = item_count[WHOLE_STREAM][k];
      item_first[PHASE_FIRST][k] = 0;
      item_count[PHASE_FIRST][k] = split_items[k];
      item_first[PHASE_SECOND][k] = split_items[k];
      item_count[PHASE_SECOND][k] = item_count[WHOLE_STREAM][k] - split_items[k];
    end
    $display("bench: %0d beats, items per context %0d %0d %0d %0d, second phase from beat %0d",
             beat_count[WHOLE_STREAM], item_count[WHOLE_STREAM][0], item_count[WHOLE_STREAM][1],
             item_count[WHOLE_STREAM][2], item_count[WHOLE_STREAM][3], split);

    if (file_exists({case_dir, "/mem_init.hex"}))
      memory.load({case_dir, "/mem_init.hex"});
    if (file_exists({case_dir, "/mem_expect.hex"}) && file_exists({case_dir, "/mem_mask.hex"}))
      memory.load_expectation({case_dir, "/mem_expect.hex"}, {case_dir, "/mem_mask.hex"});
  endtask

  // phases
  task automatic start_phase(int p);
    @(negedge clk);
    for (int k = 0; k < CONTEXTS; k++) begin
      expect_first[k] = item_first[p][k];
      expect_count[k] = item_count[p][k];
      received[k] = 0;
      sent[k] = 0;
    end
    play_index = beat_first[p];
    play_end = beat_first[p] + beat_count[p];
    part = 0;
    gap_left = 0;
    restart_now = 1'b1;
    drive_on = 1'b1;
  endtask

  function automatic logic phase_outputs_done();
    for (int k = 0; k < CONTEXTS; k++)
      if (received[k] < expect_count[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int outputs_received();
    int n;
    n = 0;
    for (int k = 0; k < CONTEXTS; k++)
      n += received[k];
    return n;
  endfunction

  function automatic int outputs_expected();
    int n;
    n = 0;
    for (int k = 0; k < CONTEXTS; k++)
      n += expect_count[k];
    return n;
  endfunction

  task automatic wait_phase_done();
    while (play_index < play_end || cu_valid || !phase_outputs_done())
      @(negedge clk);
    while (quiet < QUIET_CYCLES)
      @(negedge clk);
  endtask

  task automatic wait_outputs(int count);
    while (outputs_received() < count && !phase_outputs_done())
      @(negedge clk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // resets; the minimum length covers 16 edges of each clock
  function automatic int minimum_reset_ps();
    int core_ps;
    core_ps = 16 * (clk_high_ps + clk_low_ps);
    return (core_ps > 16 * AXI_PERIOD_PS) ? core_ps : 16 * AXI_PERIOD_PS;
  endfunction

  task automatic assert_resets(logic core, logic axi);
    #($urandom_range(AXI_PERIOD_PS - 1, 0) * 1ps);
    if (core)
      core_rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
  endtask

  task automatic release_resets();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // a core reset restarts the cu stream at next_phase, presented from inside the reset on
  task automatic pulse_resets(logic core, logic axi, int length_ps, int next_phase);
    realtime asserted;
    assert_resets(core, axi);
    asserted = $realtime;
    if (core) begin
      @(negedge clk);
      drive_on = 1'b0;
      wait_clk(2);
      start_phase(next_phase);
    end
    #(length_ps * 1ps - ($realtime - asserted));
    release_resets();
  endtask

  // runs
  task automatic power_up();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(minimum_reset_ps() * 1ps);
    wait_clk(8);
    release_resets();
    wait_clk(4);
  endtask

  task automatic report_throughput();
    longint unsigned window_first;
    longint unsigned window_last;
    int busy;
    int count;
    real window;
    real rate;
    window_first = 0;
    window_last = 64'hffff_ffff_ffff_ffff;
    busy = 0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (expect_count[k] > 0) begin
        busy++;
        if (received_cycle[k * MAX_ITEMS] > window_first)
          window_first = received_cycle[k * MAX_ITEMS];
        if (received_cycle[k * MAX_ITEMS + expect_count[k] - 1] < window_last)
          window_last = received_cycle[k * MAX_ITEMS + expect_count[k] - 1];
      end
    end
    count = 0;
    for (int k = 0; k < CONTEXTS; k++)
      for (int i = 0; i < expect_count[k]; i++)
        if (received_cycle[k * MAX_ITEMS + i] > window_first && received_cycle[k * MAX_ITEMS + i] <= window_last)
          count++;
    if (busy == 0 || window_last <= window_first) begin
      error("no window with every context busy");
      return;
    end
    window = real'(window_last - window_first);
    $display("bench: steady window cycles %0d to %0d, %0d contexts, %0d cus", window_first, window_last, busy,
             count);
    if (window < 8000.0)
      error($sformatf("steady window of %0.0f cycles is shorter than 8000", window));
    rate = 1000.0 * count / window / busy;
    $display("FIGURE cu_per_kcycle_per_context %0.1f", rate);
    $display("FIGURE cu_per_kcycle %0.1f", 1000.0 * count / window);
    if (rate < SMALL_CU_RATE_MIN)
      error($sformatf("%0.1f cus per kcycle and context, at least %0.1f expected", rate, SMALL_CU_RATE_MIN));
  endtask

  task automatic run_plain();
    power_up();
    start_phase(WHOLE_STREAM);
    wait_phase_done();
  endtask

  // the stated small-cu rate, measured while every context is busy. an item leaves 11 to 13 cycles after its beat,
  // so each end of a span can move by that spread and each end of the window can cut one 2-cycle slot. one cycle
  // a CTU is allowed for the holds that the near-full store banks 0 and 2 can cause
  localparam int CTU_CYCLES = 1024;
  localparam int LATENCY_SPREAD = 2;
  localparam int CTU_ALLOWANCE = 1;

  function automatic logic ends_ctu(int k, int index);
    logic [127:0] next_item;
    if (index + 1 >= expect_count[k])
      return 1'b1;
    next_item = expected[k * MAX_ITEMS + expect_first[k] + index + 1];
    return next_item[58:49] == 10'd0;
  endfunction

  task automatic report_rate();
    longint unsigned window_first;
    longint unsigned window_last;
    longint unsigned at;
    longint unsigned end_first;
    longint unsigned end_before;
    longint unsigned longest;
    longint unsigned longest_all;
    real period;
    real rate;
    real ctu_low;
    real ctu_high;
    real cu_low;
    real cu_high;
    int busy;
    int total;
    int count;
    int ends;
    real window;
    real least;

    window_first = 0;
    window_last = 64'hffff_ffff_ffff_ffff;
    busy = 0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (expect_count[k] > 0) begin
        busy++;
        if (received_cycle[k * MAX_ITEMS] > window_first)
          window_first = received_cycle[k * MAX_ITEMS];
        if (received_cycle[k * MAX_ITEMS + expect_count[k] - 1] < window_last)
          window_last = received_cycle[k * MAX_ITEMS + expect_count[k] - 1];
      end
    end
    if (busy == 0 || window_last <= window_first + 2 * CTU_CYCLES) begin
      error("no window of two CTUs with every context busy");
      return;
    end
    window = real'(window_last - window_first);
    least = (window - 2.0 * (2 + LATENCY_SPREAD)) / 2.0 * CTU_CYCLES / (CTU_CYCLES + CTU_ALLOWANCE);
    $display("bench: window of %0.0f cycles from cycle %0d, %0d contexts busy, at least %0.1f cus a context",
             window, window_first, busy, least);

    total = 0;
    longest_all = 0;
    ctu_low = 1.0e9;
    ctu_high = 0.0;
    cu_low = 1.0e9;
    cu_high = 0.0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (expect_count[k] == 0)
        continue;
      count = 0;
      ends = 0;
      end_first = 0;
      end_before = 0;
      longest = 0;
      for (int i = 0; i < expect_count[k]; i++) begin
        at = received_cycle[k * MAX_ITEMS + i];
        if (at <= window_first || at > window_last)
          continue;
        count++;
        if (ends_ctu(k, i)) begin
          if (ends == 0)
            end_first = at;
          else if (at - end_before > longest)
            longest = at - end_before;
          end_before = at;
          ends++;
        end
      end
      total += count;
      rate = count / window;
      cu_low = (rate < cu_low) ? rate : cu_low;
      cu_high = (rate > cu_high) ? rate : cu_high;
      $display("FIGURE cu_per_cycle_context%0d %0.4f", k, rate);
      if (count < least)
        error($sformatf("context %0d gave %0d cus in %0.0f cycles, at least %0.1f expected", k, count, window, least));
      if (ends < 2) begin
        error($sformatf("context %0d ended %0d CTUs in the window, two needed", k, ends));
        continue;
      end
      period = real'(end_before - end_first) / (ends - 1);
      ctu_low = (period < ctu_low) ? period : ctu_low;
      ctu_high = (period > ctu_high) ? period : ctu_high;
      longest_all = (longest > longest_all) ? longest : longest_all;
      $display("FIGURE ctu_cycles_context%0d %0.1f", k, period);
      $display("FIGURE ctu_cycles_longest_context%0d %0d", k, longest);
      if (end_before - end_first > longint'(ends - 1) * (CTU_CYCLES + CTU_ALLOWANCE) + 2 * LATENCY_SPREAD)
        error($sformatf("context %0d ended %0d CTUs in %0d cycles, at most %0d expected", k, ends - 1,
                        end_before - end_first, (ends - 1) * (CTU_CYCLES + CTU_ALLOWANCE) + 2 * LATENCY_SPREAD));
      if (longest > CTU_CYCLES + CTU_ALLOWANCE + 2 * LATENCY_SPREAD)
        error($sformatf("context %0d took %0d cycles for one CTU, at most %0d expected", k, longest,
                        CTU_CYCLES + CTU_ALLOWANCE + 2 * LATENCY_SPREAD));
    end
    $display("FIGURE cu_per_cycle %0.4f", total / window);
    $display("bench: rate %0.4f cus a cycle, %0.4f to %0.4f a context, ctus of %0.1f to %0.1f cycles, longest %0d",
             total / window, cu_low, cu_high, ctu_low, ctu_high, longest_all);
    if (total < busy * least)
      error($sformatf("%0d cus in %0.0f cycles, %0.4f a cycle, at least %0.4f expected", total, window,
                      total / window, busy * least / window));
  endtask

  task automatic run_rate();
    power_up();
    start_phase(WHOLE_STREAM);
    wait_phase_done();
    report_rate();
  endtask

  task automatic run_workload();
    power_up();
    start_phase(WHOLE_STREAM);
    wait_phase_done();
    report_throughput();
  endtask

  task automatic run_latency();
    single_left = single_cus;
    power_up();
    start_phase(WHOLE_STREAM);
    wait_phase_done();
    if (latency_samples == 0)
      error("no cu was sent alone");
    $display("bench: latency over %0d cus sent alone", latency_samples);
    for (int i = 0; i < 64; i++)
      if (latency_histogram[i] > 0)
        $display("bench: %0d cus took %0d cycles", latency_histogram[i], i);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      error($sformatf("syntax in to motion out took %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    compare_repeated_latency();
  endtask

  // the items from repeat_items on repeat the cus of the first picture in a later one, which must take
  // exactly as many cycles as they did there
  task automatic compare_repeated_latency();
    int compared;
    int first;
    int again;
    compared = 0;
    if (repeat_items == 0)
      return;
    for (int i = 0; i < repeat_items && i + repeat_items < expect_count[0]; i++) begin
      first = latency_of[i];
      again = latency_of[i + repeat_items];
      if (first >= 0 && again >= 0) begin
        compared++;
        if (again != first)
          error($sformatf("context 0 item %0d took %0d cycles, and %0d as item %0d in the first picture",
                          i + repeat_items, again, first, i));
      end
    end
    $display("bench: %0d cus of the later picture compared with the first", compared);
    if (compared == 0)
      error("no cu of the later picture could be compared with the first");
  endtask

  function automatic int first_phase_items();
    int n;
    n = 0;
    for (int k = 0; k < CONTEXTS; k++)
      n += item_count[PHASE_FIRST][k];
    return n;
  endfunction

  // power-up with the AXI reset released last. by then the core has asked for its first slot, which must
  // be on AR within 8 axi_clk and 3 clk cycles of the release
  localparam int AXI_LAST_HOLD = 64;

  task automatic power_up_axi_last();
    realtime released;
    realtime limit;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(minimum_reset_ps() * 1ps);
    wait_clk(8);
    core_rst_n = 1'b1;
    start_phase(PHASE_FIRST);
    wait_clk(AXI_LAST_HOLD);
    #($urandom_range(AXI_PERIOD_PS - 1, 0) * 1ps);
    axi_rst_n = 1'b1;
    released = $realtime;
    limit = (8 * AXI_PERIOD_PS + 3 * (clk_high_ps + clk_low_ps)) / 1000.0;
    wait (axi_arvalid === 1'b1);
    $display("bench: first read address %0.3f ns after the AXI reset, which ended last", $realtime - released);
    if ($realtime - released > limit)
      error($sformatf("first read address %0.3f ns after the AXI reset, limit %0.3f ns", $realtime - released,
                      limit));
  endtask

  // the core reset comes while a write burst is open, if one opens soon
  task automatic run_reset_core();
    power_up_axi_last();
    wait_outputs(first_phase_items() * $urandom_range(70, 30) / 100);
    for (int i = 0; i < 4000 && axi_writes_open == 0; i++)
      @(negedge clk);
    $display("bench: core reset after %0d of %0d items, %0d AXI writes open", outputs_received(),
             outputs_expected(), axi_writes_open);
    pulse_resets(1'b1, 1'b0, minimum_reset_ps(), phases - 1);
    wait_phase_done();
  endtask

  // the core runs on through both AXI resets, so every item of the stream is checked
  task automatic run_reset_axi();
    power_up();
    start_phase(WHOLE_STREAM);
    wait_outputs(first_phase_items() * $urandom_range(40, 20) / 100);
    for (int i = 0; i < 4000 && axi_reads_open == 0; i++)
      @(negedge clk);
    $display("bench: AXI reset after %0d items with %0d reads open", outputs_received(), axi_reads_open);
    pulse_resets(1'b0, 1'b1, minimum_reset_ps(), WHOLE_STREAM);
    wait_outputs(first_phase_items() * $urandom_range(80, 60) / 100);
    while (axi_responses_waiting == 0 && outputs_received() < first_phase_items())
      @(negedge clk);
    $display("bench: AXI reset after %0d items with %0d write responses waiting", outputs_received(),
             axi_responses_waiting);
    if (axi_responses_waiting == 0)
      error("no write burst waited for its response before the second phase");
    pulse_resets(1'b0, 1'b1, minimum_reset_ps(), WHOLE_STREAM);

    // beat 30 on the bus and beats 31 to 38 in the W FIFO leave the writer at the second-to-last
    // beat of the quarter, which must be dropped with the rest of the burst after the reset
    memory.w_hold_beat = 30;
    for (int i = 0; i < STALL_LIMIT && !memory.w_holding; i++)
      @(negedge clk);
    if (!memory.w_holding)
      error("no quarter burst reached beat 30 after the second AXI reset");
    wait_clk(200);
    $display("bench: AXI reset after %0d items with beat 30 of a quarter held", outputs_received());
    pulse_resets(1'b0, 1'b1, minimum_reset_ps(), WHOLE_STREAM);
    wait_phase_done();
  endtask

  // both pins at the minimum length, one asserted up to 16 clk cycles after the other, in random order
  task automatic pulse_staggered(int next_phase);
    realtime first_asserted;
    logic core_first;
    int lag_ps;
    core_first = chance(50);
    lag_ps = $urandom_range(16 * (clk_high_ps + clk_low_ps), 0);
    assert_resets(core_first, !core_first);
    first_asserted = $realtime;
    #(lag_ps * 1ps);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    @(negedge clk);
    drive_on = 1'b0;
    wait_clk(2);
    start_phase(next_phase);
    #(first_asserted + minimum_reset_ps() * 1ps - $realtime);
    if (core_first)
      core_rst_n = 1'b1;
    else
      axi_rst_n = 1'b1;
    #(lag_ps * 1ps);
    release_resets();
  endtask

  // one reset in traffic: 0 core, 1 AXI, 2 both together, 3 both staggered
  task automatic reset_in_traffic(int kind);
    case (kind)
      0: pulse_resets(1'b1, 1'b0, minimum_reset_ps(), PHASE_FIRST);
      1: pulse_resets(1'b0, 1'b1, minimum_reset_ps(), PHASE_FIRST);
      2: pulse_resets(1'b1, 1'b1, minimum_reset_ps(), PHASE_FIRST);
      default: pulse_staggered(PHASE_FIRST);
    endcase
    if (kind == 1) begin
      wait_phase_done();
      start_phase(PHASE_FIRST);
    end
  endtask

  task automatic run_resets();
    int bursts;
    int waited;
    int kind;

    // from the power-up state, both at the minimum length
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(minimum_reset_ps() * 1ps);
    release_resets();
    start_phase(PHASE_FIRST);

    // each alone and both together, at random points of the first phase
    for (kind = 0; kind < 4; kind++) begin
      wait_outputs(first_phase_items() * $urandom_range(90, 5) / 100);
      wait_clk($urandom_range(40, 0));
      $display("bench: reset kind %0d at a random point, %0d items out", kind, outputs_received());
      reset_in_traffic(kind);
    end

    // every kind in each axi cycle of a window that opens at a read address, then at a write address
    for (int direction = 0; direction < 2; direction++) begin
      for (int step = 0; step < 3 * sweep_cycles; step++) begin
        int offset;
        offset = step / 3;
        kind = step % 3;
        bursts = (direction == 0) ? axi_read_bursts : axi_write_bursts;
        waited = 0;
        while (((direction == 0) ? axi_read_bursts : axi_write_bursts) == bursts && waited < STALL_LIMIT) begin
          if (play_index >= play_end && phase_outputs_done())
            start_phase(PHASE_FIRST);
          @(posedge axi_clk);
          waited++;
        end
        if (waited >= STALL_LIMIT) begin
          if (direction == 0)
            error("no read burst to sweep over");
          else
            error("no write burst to sweep over");
          break;
        end
        repeat (offset) @(posedge axi_clk);
        reset_in_traffic(kind);
      end
    end
    $display("bench: %0d resets swept over %0d AXI cycles after a read and a write address", 6 * sweep_cycles,
             sweep_cycles);

    // then a fresh stream
    if (phases > 1)
      pulse_resets(1'b1, 1'b1, minimum_reset_ps(), PHASE_SECOND);
    wait_phase_done();
  endtask

  task automatic report_stall_offsets();
    string text;
    text = "";
    for (int i = 0; i < STALL_OFFSETS - 1; i++)
      text = {text, $sformatf(" %0d:%0d", i, stall_offset_count[i])};
    text = {text, $sformatf(" %0d+:%0d", STALL_OFFSETS - 1, stall_offset_count[STALL_OFFSETS - 1])};
    $display("bench: stall starts by cycles after the last transfer:%s", text);
    if (ready_pattern == "walk")
      for (int i = 0; i < STALL_OFFSETS - 1; i++)
        if (stall_offset_count[i] == 0)
          error($sformatf("no stall started %0d cycles after a transfer", i));
  endtask

  // stall segments, each a case under one mo_ready pattern from power-up
  localparam int STALL_SEGMENTS = 9;

  task automatic stall_segment(int segment);
    case (segment)
      0: begin case_name = "directed"; ready_pattern = "toggle"; ready_start = 1'b1; end
      1: begin case_name = "directed"; ready_pattern = "toggle"; ready_start = 1'b0; end
      2: begin case_name = "directed"; ready_pattern = "walk"; end
      3: begin case_name = "directed"; ready_pattern = "long"; end
      4: begin case_name = "mixed"; ready_pattern = "toggle"; ready_start = 1'b0; end
      5: begin case_name = "mixed"; ready_pattern = "walk"; end
      6: begin case_name = "scaling"; ready_pattern = "walk"; end
      7: begin case_name = "workload"; ready_pattern = "long"; end
      default: begin case_name = "reset_core"; ready_pattern = "walk"; end
    endcase
    case_dir = {case_root, "/", case_name};
    ready_step = 0;
    ready_left = 0;
    ready_level = 1'b1;
    walk_low = 1;
    walk_high = 1;
    walk_lead = 0;
    long_stalls_left = long_stalls;
    for (int i = 0; i < STALL_OFFSETS; i++)
      stall_offset_count[i] = 0;
  endtask

  task automatic run_stalls();
    int first;
    int last;
    first = plusarg_int("segment", 0);
    max_cycles = plusarg_int("max_cycles", 1200000);
    last = $test$plusargs("segment=") ? first : STALL_SEGMENTS - 1;
    for (int segment = first; segment <= last; segment++) begin
      if (segment > first)
        errors = errors + axi_errors + memory.compare_expectation();
      stall_segment(segment);
      load_case();
      if (ready_pattern == "toggle" && ready_start)
        $display("bench: stall segment %0d, case %s, mo_ready toggle, high first", segment, case_name);
      else if (ready_pattern == "toggle")
        $display("bench: stall segment %0d, case %s, mo_ready toggle, low first", segment, case_name);
      else
        $display("bench: stall segment %0d, case %s, mo_ready %s", segment, case_name, ready_pattern);
      if (case_name == "reset_core") begin
        run_stall_reset();
      end else begin
        power_up();
        start_phase(WHOLE_STREAM);
        wait_phase_done();
        report_stall_offsets();
      end
    end
  endtask

  // a core reset asserted within the cycle that follows the current edge, away from both edges
  task automatic reset_core_in_cycle(int next_phase);
    realtime asserted;
    #($urandom_range(clk_high_ps + clk_low_ps - 100, 50) * 1ps);
    core_rst_n = 1'b0;
    asserted = $realtime;
    @(negedge clk);
    drive_on = 1'b0;
    wait_clk(2);
    start_phase(next_phase);
    #(minimum_reset_ps() * 1ps - ($realtime - asserted));
    core_rst_n = 1'b1;
    ready_forced_low = 1'b0;
  endtask

  // core resets alternately in a stall, a few cycles after a beat was refused, and in the cycle right
  // after a transfer, each time restarting phase 1, then phase 2 after a last reset
  task automatic run_stall_reset();
    int count;
    int in_stall;
    int after_transfer;
    int waited;

    power_up();
    start_phase(PHASE_FIRST);
    in_stall = 0;
    after_transfer = 0;
    for (int i = 0; i < stall_resets; i++) begin
      wait_outputs(first_phase_items() * $urandom_range(60, 5) / 100);
      if (i % 2 == 0) begin
        ready_forced_low = 1'b1;
        count = beats_refused;
        for (waited = 0; waited < STALL_LIMIT && beats_refused == count; waited++) begin
          @(posedge clk);
          #1ps;
        end
        repeat ($urandom_range(6, 0)) @(posedge clk);
        in_stall++;
      end else begin
        count = beats_taken;
        for (waited = 0; waited < STALL_LIMIT && beats_taken == count; waited++) begin
          @(posedge clk);
          #1ps;
        end
        after_transfer++;
      end
      if (waited >= STALL_LIMIT) begin
        error("no beat to reset against");
        break;
      end
      reset_core_in_cycle(PHASE_FIRST);
    end
    $display("bench: %0d core resets in a stall, %0d in the cycle after a transfer", in_stall, after_transfer);
    if (phases > 1) begin
      wait_clk($urandom_range(40, 0));
      pulse_resets(1'b1, 1'b0, minimum_reset_ps(), PHASE_SECOND);
    end
    wait_phase_done();
    report_stall_offsets();
  endtask

  // a reset pin falls 300 ps after an axi_clk edge that set rvalid and bvalid
  task automatic reset_between_axi_edges(logic core, int next_phase);
    realtime asserted;
    int waited;
    for (waited = 0; waited < STALL_LIMIT; waited++) begin
      @(posedge axi_clk);
      #1ps;
      if (axi_rvalid && axi_bvalid)
        break;
    end
    if (waited >= STALL_LIMIT)
      error("no cycle with both rvalid and bvalid high");
    #299ps;
    $display("bench: %0s asserted alone with rvalid %b rready %b bvalid %b bready %b", core ? "core" : "AXI",
             axi_rvalid_pin, axi_rready, axi_bvalid_pin, axi_bready);
    if (core)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    asserted = $realtime;
    if (core) begin
      @(negedge clk);
      drive_on = 1'b0;
      wait_clk(2);
      start_phase(next_phase);
    end
    #(minimum_reset_ps() * 1ps - ($realtime - asserted));
    release_resets();
  endtask

  task automatic run_reset_edges();
    power_up();
    start_phase(PHASE_FIRST);
    wait_outputs(first_phase_items() * $urandom_range(40, 20) / 100);
    reset_between_axi_edges(1'b1, PHASE_FIRST);
    wait_outputs(first_phase_items() * $urandom_range(40, 20) / 100);
    reset_between_axi_edges(1'b0, PHASE_FIRST);
    wait_phase_done();
    pulse_resets(1'b1, 1'b1, minimum_reset_ps(), PHASE_SECOND);
    wait_phase_done();
  endtask

  // verdict
  task automatic finish_run();
    for (int k = 0; k < CONTEXTS; k++)
      if (received[k] != expect_count[k])
        error($sformatf("context %0d: %0d of %0d items received", k, received[k], expect_count[k]));
    if (axi_reads_open != 0 || axi_writes_open != 0)
      error($sformatf("AXI bursts left open at the end: %0d reads, %0d writes", axi_reads_open, axi_writes_open));
    errors = errors + memory.compare_expectation();
    $display("bench: %0d items, %0d AXI read bursts, %0d write bursts, %0d cycles", items_total, axi_read_bursts,
             axi_write_bursts, cycle);
    $display("bench: %0d core resets, shortest %0.3f ns, shortest AXI reset %0.3f ns", core_resets, core_shortest,
             axi_shortest);
    $display("FIGURE cycles %0d", cycle);
    if (errors + axi_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors + axi_errors);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (cycle >= longint'(max_cycles))
      stop($sformatf("watchdog: run longer than %0d cycles, %s", max_cycles, state_text()));

  initial begin
    settings();
    load_case();
    max_cycles = plusarg_int("max_cycles", max_cycles);
    case (test_name)
      "workload": run_workload();
      "rate": run_rate();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "resets": run_resets();
      "reset_edges": run_reset_edges();
      "stalls": run_stalls();
      default: run_plain();
    endcase
    finish_run();
  end

endmodule
