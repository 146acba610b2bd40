module orford_line_buffer #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [NUM_CONTEXTS-1:0][1:0]        rd_valid,
  input  logic [NUM_CONTEXTS-1:0][1:0][10:0]  rd_addr,
  output logic [NUM_CONTEXTS-1:0][1:0]        rd_grant,
  output logic [NUM_CONTEXTS-1:0][1:0][87:0]  rd_data,

  input  logic [NUM_CONTEXTS-1:0]             wr_valid,
  output logic [NUM_CONTEXTS-1:0]             wr_ready,
  input  logic [NUM_CONTEXTS-1:0][10:0]       wr_addr,
  input  logic [NUM_CONTEXTS-1:0][87:0]       wr_data,
  output logic [NUM_CONTEXTS-1:0]             wr_done
);

  localparam int N = NUM_CONTEXTS;
  localparam int PORTS = 2 * N;
  localparam int QUEUE_DEPTH = 4;

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][95:0] bank_wdata;
  logic [7:0][95:0] bank_rdata;
  logic [7:0]       bank_rvalid;

  logic [N-1:0]        head_valid;
  logic [N-1:0][10:0]  head_addr;
  logic [N-1:0][87:0]  head_data;
  logic [N-1:0]        head_pop;

  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0][10:0] port_addr;

  logic [N-1:0]           read_slot;
  logic [PORTS-1:0]       port_grant;

  logic [7:0][7:0]        read_addr;
  logic [7:0]             write_want;
  logic [7:0][N-1:0]      write_pick;
  logic [7:0]             write_turn;

  logic [PORTS-1:0][2:0]  bank_d1;
  logic [PORTS-1:0][2:0]  bank_d2;

  for (genvar k = 0; k < N; k++) begin : g_ports
    assign port_valid[2*k] = rd_valid[k][0];
    assign port_valid[2*k+1] = rd_valid[k][1];
    assign port_addr[2*k] = rd_addr[k][0];
    assign port_addr[2*k+1] = rd_addr[k][1];
    assign rd_grant[k][0] = port_grant[2*k];
    assign rd_grant[k][1] = port_grant[2*k+1];
  end

  // the read slot rotates over the contexts and gives the first choice of banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= N'(1);
    end else begin
      read_slot <= N'({read_slot, read_slot[N-1]});
    end
  end

  // per-context write queues
  for (genvar k = 0; k < N; k++) begin : g_write_queue
    logic [QUEUE_DEPTH-1:0][98:0] entries;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic       push;

    assign push = wr_valid[k] & wr_ready[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        wr_ready[k] <= 1'b0;
        wr_done[k] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + 2'(push);
        read_pointer <= read_pointer + 2'(head_pop[k]);
        count <= count + 3'(push) - 3'(head_pop[k]);
        wr_ready[k] <= (count + 3'(push) - 3'(head_pop[k])) < 3'(QUEUE_DEPTH - 1);
        wr_done[k] <= head_pop[k];
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_pointer] <= {wr_addr[k], wr_data[k]};
      end
    end

    assign head_valid[k] = count != '0;
    assign head_addr[k] = entries[read_pointer][98:88];
    assign head_data[k] = entries[read_pointer][87:0];
  end

  // reads ask in every cycle that their cu waits, so a queued write that a read kept out of its
  // bank takes that bank in the next cycle, ahead of the reads
  logic [7:0] bank_read;

  // the slot's context reads first, then the others in turn in the banks left over. the two ports
  // of one context read neighbouring columns and never meet in a bank. a grant without a request
  // is ignored by the context
  always_comb begin
    logic [7:0] taken;
    taken = write_turn;
    port_grant = '0;
    bank_read = '0;
    read_addr = '0;
    for (int step = 0; step < N; step++) begin
      for (int k = 0; k < N; k++) begin
        if (read_slot[(k + N - step) % N]) begin
          for (int j = 0; j < 2; j++) begin
            port_grant[2*k+j] = ~taken[port_addr[2*k+j][2:0]];
          end
          for (int j = 0; j < 2; j++) begin
            if (port_valid[2*k+j] && port_grant[2*k+j]) begin
              bank_read[port_addr[2*k+j][2:0]] = 1'b1;
              read_addr[port_addr[2*k+j][2:0]] = port_addr[2*k+j][10:3];
            end
          end
          taken = taken | bank_read;
        end
      end
    end
  end

  // bank arbitration: granted reads, else the first queued write. the write's address and data
  // do not depend on the reads, and it pops when no read takes its bank
  always_comb begin
    write_want = '0;
    write_pick = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < N; k++) begin
        if (!write_want[b] && head_valid[k] && head_addr[k][2:0] == 3'(b)) begin
          write_want[b] = 1'b1;
          write_pick[b][k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < N; k++) begin
      head_pop[k] = head_valid[k] && write_pick[head_addr[k][2:0]][k] && !bank_read[head_addr[k][2:0]];
    end
  end

  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    bank_addr = '0;
    bank_wdata = '0;
    for (int b = 0; b < 8; b++) begin
      bank_ce[b] = bank_read[b] | write_want[b];
      bank_we[b] = ~bank_read[b];
      for (int k = 0; k < N; k++) begin
        if (write_pick[b][k]) begin
          bank_addr[b] = head_addr[k][10:3];
          bank_wdata[b] = {8'd0, head_data[k]};
        end
      end
      if (bank_read[b]) begin
        bank_addr[b] = read_addr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
    end else begin
      write_turn <= write_want & bank_read;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    orford_sram_lb_bank u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b]),
      .rvalid(bank_rvalid[b])
    );
  end

  // read data returns two edges after the grant
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      bank_d1[p] <= port_addr[p][2:0];
      bank_d2[p] <= bank_d1[p];
    end
  end

  for (genvar k = 0; k < N; k++) begin : g_read_data
    assign rd_data[k][0] = bank_rdata[bank_d2[2*k]][87:0];
    assign rd_data[k][1] = bank_rdata[bank_d2[2*k+1]][87:0];
  end

endmodule
