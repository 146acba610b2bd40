module orford_tb_axi_memory #(
  parameter int WORDS = 65536,
  parameter int QUEUE_DEPTH = 64,
  parameter int MAX_READS = 16,
  parameter int MAX_WRITES = 16,
  parameter int MAX_WRITES_WITHOUT_DATA = 2
) (
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  int           core_resets,
  input  logic         core_rst_n,
  output int           error_count,
  output int           reads_open,
  output int           writes_open,
  output int           responses_waiting,
  output int           read_bursts,
  output int           write_bursts
);

  // settings, written by the testbench top
  longint unsigned base_address = 0;
  int read_latency = 2;
  int response_latency = 1;
  int ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int valid_pct = 100;
  // a write burst reaches the memory only when its response is given, 100 to 300 cycles after its last beat
  logic writes_at_response = 1'b0;
  // wready stays low at this beat of a 41-beat burst until the next AXI reset, which clears it
  int w_hold_beat = -1;
  logic w_holding = 1'b0;

  logic [127:0] words [WORDS];
  logic [127:0] expect_words [WORDS];
  logic [127:0] mask_words [WORDS];

  longint unsigned cycle = 0;

  // read queue
  logic [39:0] ar_address [QUEUE_DEPTH];
  logic [7:0] ar_length [QUEUE_DEPTH];
  longint unsigned ar_cycle [QUEUE_DEPTH];
  int ar_head;
  int ar_count;
  int r_beat;

  // write queues: bursts waiting for data, then for their response
  logic [39:0] aw_address [QUEUE_DEPTH];
  logic [7:0] aw_length [QUEUE_DEPTH];
  int aw_core_resets [QUEUE_DEPTH];
  int aw_head;
  int aw_count;
  int w_beat;
  longint unsigned b_cycle [QUEUE_DEPTH];
  logic [39:0] b_address [QUEUE_DEPTH];
  logic [7:0] b_length [QUEUE_DEPTH];
  int b_head;
  int b_count;

  // bursts held back until their response, and the burst that is taking its beats
  localparam int HELD_BEATS = 64;
  logic [39:0] held_address [QUEUE_DEPTH];
  int held_beats [QUEUE_DEPTH];
  logic [127:0] held_data [QUEUE_DEPTH][HELD_BEATS];
  logic [15:0] held_strobes [QUEUE_DEPTH][HELD_BEATS];
  logic [127:0] open_data [HELD_BEATS];
  logic [15:0] open_strobes [HELD_BEATS];

  // previous cycle, for the stable payload rule
  logic ar_stalled;
  logic [50:0] ar_payload;
  logic aw_stalled;
  logic [50:0] aw_payload;
  logic w_stalled;
  logic [144:0] w_payload;

  assign reads_open = ar_count;
  assign writes_open = aw_count + b_count;
  assign responses_waiting = b_count;

  task automatic fail(string message);
    error_count = error_count + 1;
    if (error_count <= 20)
      $display("BENCH ERROR axi %s at %0t", message, $realtime);
  endtask

  function automatic logic chance(int pct);
    return ($urandom_range(99, 0) < pct);
  endfunction

  function automatic logic in_window(logic [39:0] address, int beats);
    longint unsigned first;
    first = longint'(address);
    if (first < base_address)
      return 1'b0;
    return ((first - base_address) / 16 + beats <= WORDS);
  endfunction

  function automatic int word_index(logic [39:0] address);
    return int'((longint'(address) - base_address) >> 4);
  endfunction

  task automatic check_address(string channel, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                               logic [1:0] burst);
    if (size !== 3'd4)
      fail($sformatf("%s size %0d, expected 4 (16 bytes)", channel, size));
    if (burst !== 2'b01)
      fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (address[3:0] !== 4'd0)
      fail($sformatf("%s address %h not aligned to 16 bytes", channel, address));
    if (int'(address[11:0]) + (int'(length) + 1) * 16 > 4096)
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KiB boundary", channel, address, int'(length) + 1));
    if (!in_window(address, int'(length) + 1))
      fail($sformatf("%s burst at %h of %0d beats leaves the memory window", channel, address, int'(length) + 1));
  endtask

  function automatic logic overlaps(logic [39:0] first, logic [7:0] first_length, logic [39:0] second,
                                    logic [7:0] second_length);
    longint unsigned first_end;
    longint unsigned second_end;
    first_end = longint'(first) + (longint'(first_length) + 1) * 16;
    second_end = longint'(second) + (longint'(second_length) + 1) * 16;
    return longint'(first) < second_end && longint'(second) < first_end;
  endfunction

  // a read must not meet a write of the same words that has not had its response
  task automatic check_read_after_write(logic [39:0] address, logic [7:0] length);
    int entry;
    for (int i = 0; i < aw_count; i++) begin
      entry = (aw_head + i) % QUEUE_DEPTH;
      if (overlaps(address, length, aw_address[entry], aw_length[entry]))
        fail($sformatf("AR at %h meets the write burst at %h, which has not had its response", address,
                       aw_address[entry]));
    end
    for (int i = 0; i < b_count; i++) begin
      entry = (b_head + i) % QUEUE_DEPTH;
      if (overlaps(address, length, b_address[entry], b_length[entry]))
        fail($sformatf("AR at %h meets the write burst at %h, which has not had its response", address,
                       b_address[entry]));
    end
  endtask

  // called by the testbench top before anything else, so that no initial block order matters
  task automatic clear();
    error_count = 0;
    read_bursts = 0;
    write_bursts = 0;
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      expect_words[i] = '0;
      mask_words[i] = '0;
    end
  endtask

  task automatic load(string path);
    $readmemh(path, words);
  endtask

  task automatic load_expectation(string expect_path, string mask_path);
    $readmemh(expect_path, expect_words);
    $readmemh(mask_path, mask_words);
  endtask

  function automatic int compare_expectation();
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (((words[i] ^ expect_words[i]) & mask_words[i]) != '0) begin
        mismatches++;
        if (mismatches <= 10)
          $display("BENCH ERROR memory word %0d (address %h) expected %h actual %h mask %h", i,
                   base_address + longint'(i) * 16, expect_words[i], words[i], mask_words[i]);
      end
    end
    return mismatches;
  endfunction

  task automatic store_beat(logic [39:0] address, logic [127:0] data, logic [15:0] strobes);
    int index;
    if (!in_window(address, 1))
      return;
    index = word_index(address);
    for (int b = 0; b < 16; b++)
      if (strobes[b])
        words[index][b*8 +: 8] = data[b*8 +: 8];
  endtask

  task automatic store_held(int entry);
    for (int i = 0; i < held_beats[entry]; i++)
      store_beat(held_address[entry] + 40'(i * 16), held_data[entry][i], held_strobes[entry][i]);
  endtask

  function automatic logic [127:0] read_word(logic [39:0] address);
    if (!in_window(address, 1))
      return '0;
    return words[word_index(address)];
  endfunction


  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'd0;
      axi_rdata <= '0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
      ar_head = 0;
      ar_count = 0;
      r_beat = 0;
      aw_head = 0;
      aw_count = 0;
      w_beat = 0;
      b_head = 0;
      b_count = 0;
      ar_stalled <= 1'b0;
      aw_stalled <= 1'b0;
      w_stalled <= 1'b0;
      w_hold_beat = -1;
      w_holding = 1'b0;
    end else begin
      cycle <= cycle + 1;

      // payload held while valid and not ready
      if (ar_stalled && !(axi_arvalid === 1'b1 && ar_payload === {axi_araddr, axi_arlen, axi_arsize}))
        fail("AR valid or payload changed before ready");
      if (aw_stalled && !(axi_awvalid === 1'b1 && aw_payload === {axi_awaddr, axi_awlen, axi_awsize}))
        fail("AW valid or payload changed before ready");
      if (w_stalled && !(axi_wvalid === 1'b1 && w_payload === {axi_wdata, axi_wstrb, axi_wlast}))
        fail("W valid or payload changed before ready");
      ar_stalled <= (axi_arvalid === 1'b1) && !axi_arready;
      ar_payload <= {axi_araddr, axi_arlen, axi_arsize};
      aw_stalled <= (axi_awvalid === 1'b1) && !axi_awready;
      aw_payload <= {axi_awaddr, axi_awlen, axi_awsize};
      w_stalled <= (axi_wvalid === 1'b1) && !axi_wready;
      w_payload <= {axi_wdata, axi_wstrb, axi_wlast};

      if ($isunknown(axi_arvalid) || $isunknown(axi_awvalid) || $isunknown(axi_wvalid) ||
          $isunknown(axi_rready) || $isunknown(axi_bready))
        fail("unknown valid or ready");
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        fail("unknown AR payload");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        fail("unknown AW payload");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast}))
        fail("unknown W strobes or last");

      // read address
      if (axi_arvalid === 1'b1 && axi_arready) begin
        check_address("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        check_read_after_write(axi_araddr, axi_arlen);
        ar_address[(ar_head + ar_count) % QUEUE_DEPTH] = axi_araddr;
        ar_length[(ar_head + ar_count) % QUEUE_DEPTH] = axi_arlen;
        ar_cycle[(ar_head + ar_count) % QUEUE_DEPTH] = cycle;
        ar_count = ar_count + 1;
        read_bursts <= read_bursts + 1;
        if (ar_count > MAX_READS)
          fail($sformatf("%0d reads outstanding, at most %0d allowed", ar_count, MAX_READS));
      end
      axi_arready <= (ar_count < QUEUE_DEPTH - 1) && chance(ready_pct);

      // read data, in order
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          ar_head = (ar_head + 1) % QUEUE_DEPTH;
          ar_count = ar_count - 1;
          r_beat = 0;
        end else begin
          r_beat = r_beat + 1;
        end
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (ar_count > 0 && cycle >= ar_cycle[ar_head] + longint'(read_latency) && chance(valid_pct)) begin
          axi_rvalid <= 1'b1;
          axi_rdata <= read_word(ar_address[ar_head] + 40'(r_beat * 16));
          axi_rresp <= in_window(ar_address[ar_head], int'(ar_length[ar_head]) + 1) ? 2'b00 : 2'b10;
          axi_rlast <= (r_beat == int'(ar_length[ar_head]));
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // write address
      if (axi_awvalid === 1'b1 && axi_awready) begin
        check_address("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        aw_address[(aw_head + aw_count) % QUEUE_DEPTH] = axi_awaddr;
        aw_length[(aw_head + aw_count) % QUEUE_DEPTH] = axi_awlen;
        aw_core_resets[(aw_head + aw_count) % QUEUE_DEPTH] = core_rst_n ? core_resets : core_resets - 1;
        aw_count = aw_count + 1;
        write_bursts <= write_bursts + 1;
        if (aw_count > MAX_WRITES_WITHOUT_DATA)
          fail($sformatf("%0d write bursts wait for their data, at most %0d allowed", aw_count,
                         MAX_WRITES_WITHOUT_DATA));
        if (aw_count + b_count > MAX_WRITES)
          fail($sformatf("%0d writes outstanding, at most %0d allowed", aw_count + b_count, MAX_WRITES));
      end

      // write data, accepted only for a burst whose address has been taken
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (aw_count == 0) begin
          fail("W beat without a burst");
        end else begin
          logic [39:0] address;
          int entry;
          address = aw_address[aw_head] + 40'(w_beat * 16);
          if (axi_wlast !== (w_beat == int'(aw_length[aw_head])))
            fail($sformatf("WLAST %b at beat %0d of a %0d-beat burst at %h", axi_wlast, w_beat,
                           int'(aw_length[aw_head]) + 1, aw_address[aw_head]));
          // zero strobes only for a burst that a core reset has cut short
          if (axi_wstrb !== 16'hffff && axi_wstrb !== 16'h0000)
            fail($sformatf("write beat with partial strobes %h at %h", axi_wstrb, address));
          if (axi_wstrb === 16'h0000 && aw_core_resets[aw_head] == core_resets)
            fail($sformatf("write beat without strobes at %h, and no core reset since its address", address));
          if (!writes_at_response) begin
            store_beat(address, axi_wdata, axi_wstrb);
          end else if (w_beat < HELD_BEATS) begin
            open_data[w_beat] = axi_wdata;
            open_strobes[w_beat] = axi_wstrb;
          end else begin
            fail($sformatf("write burst at %h longer than %0d beats", aw_address[aw_head], HELD_BEATS));
          end
          if (w_beat == int'(aw_length[aw_head]) || axi_wlast === 1'b1) begin
            entry = (b_head + b_count) % QUEUE_DEPTH;
            b_cycle[entry] = cycle;
            b_address[entry] = aw_address[aw_head];
            b_length[entry] = aw_length[aw_head];
            if (writes_at_response) begin
              b_cycle[entry] = cycle + longint'($urandom_range(300, 100)) - longint'(response_latency);
              held_address[entry] = aw_address[aw_head];
              held_beats[entry] = (w_beat + 1 < HELD_BEATS) ? w_beat + 1 : HELD_BEATS;
              for (int i = 0; i < held_beats[entry]; i++) begin
                held_data[entry][i] = open_data[i];
                held_strobes[entry][i] = open_strobes[i];
              end
            end
            b_count = b_count + 1;
            aw_head = (aw_head + 1) % QUEUE_DEPTH;
            aw_count = aw_count - 1;
            w_beat = 0;
          end else begin
            w_beat = w_beat + 1;
          end
        end
      end
      axi_awready <= (aw_count + b_count < QUEUE_DEPTH - 1) && chance(aw_ready_pct);
      w_holding = (aw_count > 0) && w_hold_beat >= 0 && aw_length[aw_head] == 8'd40 && w_beat == w_hold_beat;
      axi_wready <= (aw_count > 0) && !w_holding && chance(w_ready_pct);

      // write response, in order
      if (axi_bvalid && axi_bready === 1'b1) begin
        if (writes_at_response)
          store_held(b_head);
        b_head = (b_head + 1) % QUEUE_DEPTH;
        b_count = b_count - 1;
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        axi_bvalid <= (b_count > 0) && cycle >= b_cycle[b_head] + longint'(response_latency) && chance(valid_pct);
        axi_bresp <= 2'b00;
      end
    end
  end

endmodule
