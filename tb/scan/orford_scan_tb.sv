module orford_scan_tb;

  localparam int CHAINS = 16;
  localparam int AXI_CHAIN = 15;
  localparam int FILL_MARGIN = 32;
  localparam int HOLD_STEPS = 16;
  localparam int REPORT_LIMIT = 8;

  // chain lengths, MAX_LENGTH, PROBES and the probe wires
  `include "orford_scan_chains.svh"

  localparam int MAX_STEPS = MAX_LENGTH + FILL_MARGIN + 2 * HOLD_STEPS;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  orford dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cu_valid(1'b0),
    .cu_ready(),
    .cu_data(128'd0),
    .mo_valid(),
    .mo_ready(1'b0),
    .mo_data(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready()
  );

  // probe table: chain in bits 31:24, position from scan_in (1 first) in bits 23:0
  logic [31:0] probe_place [PROBES];

  logic history [CHAINS][MAX_STEPS];
  logic out_history [CHAINS][MAX_STEPS + 1];
  logic held [PROBES];
  int   count [CHAINS];
  int   flop_errors [CHAINS];
  int   out_errors [CHAINS];
  int   hold_errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int   errors = 0;

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (feedback)
      lfsr[chain] = lfsr[chain] ^ 32'h80200003;
    return feedback;
  endfunction

  function automatic logic expected_bit(int chain, int position);
    return history[chain][count[chain] - position] ^ logic'(position % 2);
  endfunction

  // one shift edge on the clocks that are enabled; a chain on a stopped clock must hold
  task automatic shift(input logic core_on, input logic fabric_on);
    logic [CHAINS-1:0] moving;
    #2;
    for (int k = 0; k < CHAINS; k++) begin
      moving[k] = k == AXI_CHAIN ? fabric_on : core_on;
      scan_in[k] = next_bit(k);
      if (moving[k])
        history[k][count[k]] = scan_in[k];
    end
    #3;
    clk = core_on;
    axi_clk = fabric_on;
    #5;
    clk = 1'b0;
    axi_clk = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      if (moving[k])
        count[k]++;
    end
  endtask

  // compare every probed flop and every scan_out after the falling edge
  task automatic check(input logic core_on, input logic fabric_on);
    for (int p = 0; p < PROBES; p++) begin
      int chain;
      int position;
      logic want;
      chain = int'(probe_place[p][31:24]);
      position = int'(probe_place[p][23:0]);
      if ((chain == AXI_CHAIN) ? !fabric_on : !core_on) begin
        if (probe[p] !== held[p]) begin
          hold_errors[chain]++;
          if (hold_errors[chain] <= REPORT_LIMIT)
            $display("SCAN HOLD chain %0d position %0d probe %0d moved to %b on a stopped clock", chain, position,
              p, probe[p]);
        end
      end else if (count[chain] >= position) begin
        want = expected_bit(chain, position);
        if (probe[p] !== want) begin
          flop_errors[chain]++;
          if (flop_errors[chain] <= REPORT_LIMIT)
            $display("SCAN FLOP chain %0d position %0d probe %0d step %0d expected %b got %b", chain, position, p,
              count[chain], want, probe[p]);
        end
      end
      held[p] = probe[p];
    end
    for (int k = 0; k < CHAINS; k++) begin
      out_history[k][count[k]] = scan_out[k];
      if (count[k] >= LENGTH[k] && LENGTH[k] > 0) begin
        logic want;
        want = expected_bit(k, LENGTH[k]);
        if (scan_out[k] !== want) begin
          out_errors[k]++;
          if (out_errors[k] <= REPORT_LIMIT)
            $display("SCAN OUT chain %0d step %0d expected %b got %b", k, count[k], want, scan_out[k]);
        end
      end
    end
  endtask

  // the shortest delay and polarity that explain a chain's whole scan_out record
  task automatic measure(input int chain, output int length, output int inverted);
    length = -1;
    inverted = -1;
    for (int d = 1; d <= MAX_LENGTH + FILL_MARGIN / 2 && length < 0; d++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        logic fits;
        fits = 1'b1;
        for (int n = d; n <= count[chain]; n++) begin
          if (out_history[chain][n] !== (history[chain][n - d] ^ logic'(polarity)))
            fits = 1'b0;
        end
        if (fits) begin
          length = d;
          inverted = polarity;
        end
      end
    end
  endtask

  initial begin
    string probe_file;
    int seed;
    if (!$value$plusargs("probes=%s", probe_file)) begin
      $display("SCAN FAIL no +probes= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(probe_file, probe_place);
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234567 * (k + 1) + 32'(seed);
      count[k] = 0;
      flop_errors[k] = 0;
      out_errors[k] = 0;
      hold_errors[k] = 0;
    end
    for (int p = 0; p < PROBES; p++) begin
      if ($isunknown(probe_place[p]) || int'(probe_place[p][31:24]) >= CHAINS) begin
        $display("SCAN FAIL probe table entry %0d is %h", p, probe_place[p]);
        $finish;
      end
    end

    // fill every chain on both clocks, then each clock alone
    for (int step = 0; step < MAX_LENGTH + FILL_MARGIN; step++) begin
      shift(1'b1, 1'b1);
      check(1'b1, 1'b1);
    end
    for (int step = 0; step < HOLD_STEPS; step++) begin
      shift(1'b1, 1'b0);
      check(1'b1, 1'b0);
    end
    for (int step = 0; step < HOLD_STEPS; step++) begin
      shift(1'b0, 1'b1);
      check(1'b0, 1'b1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int inverted;
      measure(k, length, inverted);
      $display("SCAN CHAIN %0d length %0d measured %0d inverted %0d steps %0d flop errors %0d out errors %0d hold errors %0d",
        k, LENGTH[k], length, inverted, count[k], flop_errors[k], out_errors[k], hold_errors[k]);
      errors += flop_errors[k] + out_errors[k] + hold_errors[k];
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
