module orford_motion_store
  import orford_pkg::*;
#(
  parameter bit TWR_PAIRS = 1'b0,
  parameter bit EARLY_QUARTERS = 1'b0,
  parameter int ENTRY_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // cu table allocation, in decoding order
  input  logic                  alloc,
  input  logic [4:0]            alloc_x4,
  input  logic [4:0]            alloc_y4,
  input  logic [2:0]            alloc_log2w,
  input  logic [2:0]            alloc_log2h,
  input  logic                  alloc_parity,
  input  logic                  alloc_last_of_ctu,
  input  logic                  alloc_last_row,
  input  logic [5:0]            alloc_ctu_col,
  input  logic [10:0]           alloc_ctu_addr,
  output logic [ENTRY_BITS-1:0]            alloc_tag,
  output logic                             table_full,

  output logic [(1<<ENTRY_BITS)-1:0]       entry_valid,
  output logic [(1<<ENTRY_BITS)-1:0]       entry_parity,
  output logic [(1<<ENTRY_BITS)-1:0]       entry_edges_done,
  output logic [(1<<ENTRY_BITS)-1:0][4:0]  entry_x4,
  output logic [(1<<ENTRY_BITS)-1:0][4:0]  entry_y4,
  output logic [(1<<ENTRY_BITS)-1:0][2:0]  entry_log2w,
  output logic [(1<<ENTRY_BITS)-1:0][2:0]  entry_log2h,
  output logic [ENTRY_BITS:0]              fm_unretired,
  output logic                  loop_room,
  output logic                  idle,

  // final motion and the newest records
  input  logic                  fm_write,
  input  logic [2:0]            fm_tag,
  input  logic [RECENT_RECORDS-1:0]       recent_valid,
  input  logic [RECENT_RECORDS-1:0][2:0]  recent_tag,
  input  logic [RECENT_RECORDS-1:0][87:0] recent_record,
  input  logic [4:0][ENTRY_BITS-1:0]      kept_entry,
  output logic [4:0][87:0]                kept_record,

  // neighbour reads, ahead of everything else
  input  logic [3:0]            read_ce,
  input  logic [3:0][7:0]       read_addr,
  output logic [3:0][87:0]      read_data,

  // temporal writer
  input  logic [27:0]           cur_base,
  input  logic [287:0]          slot_table,
  output logic                  done_valid,
  input  logic                  done_ready,
  output logic [39:0]           done_addr,
  output logic [287:0]          done_table,
  output logic [2:0]            done_quarters,
  input  logic                  twr_rd_valid,
  input  logic                  twr_rd_pair,
  output logic [1:0]            twr_rd_ready,
  input  logic [7:0]            twr_rd_index,
  output logic [1:0][81:0]      twr_rd_data,
  output logic [1:0]            twr_rd_data_valid,

  // line buffer writes
  output logic                  lb_wr_valid,
  input  logic                  lb_wr_ready,
  output logic [10:0]           lb_wr_addr,
  output logic [87:0]           lb_wr_data,
  input  logic                  lb_wr_done,

  output logic                  wave_out,
  output logic                  wave_out_last
);

  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int UNRETIRED_BITS = ENTRY_BITS + 1;
  localparam bit OWN_RECORDS = ENTRY_BITS > 3;

  localparam logic [1:0] PHASE_EDGE = 2'd0;
  localparam logic [1:0] PHASE_INNER = 2'd1;
  localparam logic [1:0] PHASE_DONE = 2'd2;

  logic [ENTRIES-1:0]        fm_done;
  logic [ENTRIES-1:0]        done_stored;
  logic                      fm_written;
  logic [ENTRY_BITS-1:0]     fm_entry;
  logic [ENTRY_BITS-1:0]     written_tag;
  logic [ENTRIES-1:0]        written_select;
  logic [UNRETIRED_BITS-1:0] unretired_stored;
  logic [UNRETIRED_BITS-1:0] unretired_stored_more;
  logic [ENTRIES-1:0]        last_of_ctu;
  logic [ENTRIES-1:0]        last_row;
  logic [ENTRIES-1:0][5:0]   ctu_col;
  logic [ENTRIES-1:0][10:0]  ctu_addr;
  logic [ENTRY_BITS-1:0]     head;
  logic [ENTRY_BITS-1:0]     alloc_pointer;

  logic [1:0]        phase;
  logic signed [6:0] edge_left;
  logic signed [6:0] edge_down;
  logic [5:0]        edge_y;
  logic [5:0]        edge_x;
  logic [3:0]        lane_done;
  logic [4:0]        inner_x4;
  logic [4:0]        inner_y4;
  logic [5:0]        lb_index;
  logic [6:0]        lb_outstanding;

  logic [1:0]        desc_count;
  logic              desc_head;
  logic              desc_tail;
  logic [1:0][27:0]  desc_slot;
  logic              desc_pending;
  logic              desc_push;
  logic              ctu_retire;
  logic              early_push;
  logic [3:0]        head_corners;
  logic [3:0]        second_corners;
  logic [3:0]        ctu_quarters;
  logic              ctu_pushed;
  logic [1:0]        desc_live;
  logic              read_live;
  logic              desc_pop;
  logic              wave_pending;
  logic              wave_pending_last;
  logic [6:0]        wave_wait;
  logic              reading;
  logic [8:0]        served;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_rdata;
  logic [3:0]        bank_rvalid;

  // head entry
  logic              head_active;
  logic [4:0]        hx;
  logic [4:0]        hy;
  logic [5:0]        hw;
  logic [5:0]        hh;
  logic [5:0]        edge_length;
  logic [5:0]        inner_x0;
  logic [5:0]        inner_y0;
  logic [5:0]        inner_x_last;
  logic [5:0]        inner_y_last;
  logic              inner_empty;
  logic [87:0]       head_record;

  // next entry, written beside a small head
  logic [ENTRY_BITS-1:0] second;
  logic              pair;
  logic [87:0]       second_record;
  logic [4:0]        second_x;
  logic [4:0]        second_y;
  logic [5:0]        second_h;

  logic [3:0]        lane_valid;
  logic [3:0][4:0]   lane_x4;
  logic [3:0][4:0]   lane_y4;
  logic [3:0][1:0]   lane_bank;
  logic [3:0]        lane_write;
  logic [3:0]        lane_open;
  logic [3:0]        second_lane;
  logic [3:0]        second_bank;
  logic [3:0]        lane_left;
  logic              group_complete;
  logic              pair_retire;
  logic              walk_done;
  logic [3:0]        bank_busy;
  logic [3:0]        open_bank;
  logic [3:0]        yield;

  logic [1:0]        twr_bank;
  logic [1:0]        pair_bank;
  logic              pair_wanted;
  logic              twr_take;
  logic              pair_take;
  logic              take_d1;
  logic              take_d2;
  logic              pair_d1;
  logic              pair_d2;
  logic [1:0]        twr_bank_d1;
  logic [1:0]        twr_bank_d2;

  logic              lb_done;
  logic              lb_push;
  logic              retire;

  // geometry of the head entry and the next one, kept in registers that follow the head, so
  // that the write lanes start from flops rather than from a pick among the table's entries
  typedef struct packed {
    logic [4:0] x4;
    logic [4:0] y4;
    logic [5:0] w;
    logic [5:0] h;
    logic [4:0] right_x4;
    logic [4:0] bottom_y4;
    logic [5:0] corner;
    logic [5:0] edge_length;
    logic [5:0] inner_x_last;
    logic [5:0] inner_y_last;
    logic       inner_empty;
    logic       bottom_row;
    logic       two_unit;
  } geometry_t;

  function automatic geometry_t geometry(input logic [4:0] x4, input logic [4:0] y4, input logic [2:0] log2w,
                                         input logic [2:0] log2h, input logic last_of_ctu);
    geometry.x4 = x4;
    geometry.y4 = y4;
    geometry.w = 6'd1 << log2w;
    geometry.h = 6'd1 << log2h;
    geometry.right_x4 = 5'(6'(x4) + geometry.w - 6'd1);
    geometry.bottom_y4 = 5'(6'(y4) + geometry.h - 6'd1);
    geometry.corner = 6'(x4) + geometry.w + geometry.h - 6'd2;
    geometry.edge_length = geometry.w + geometry.h - 6'd1;
    geometry.inner_x_last = 6'(x4) + geometry.w - 6'd2;
    geometry.inner_y_last = 6'(y4) + geometry.h - 6'd2;
    // no 8x8 top-left unit inside: one unit wide or high, or two starting at an odd unit
    geometry.inner_empty = log2w == 3'd0 || log2h == 3'd0 || (log2w == 3'd1 && x4[0]) || (log2h == 3'd1 && y4[0]);
    geometry.bottom_row = 6'(y4) + geometry.h == 6'd32;
    // two-unit cus without line buffer writes, not last in their ctu
    geometry.two_unit = 4'(log2w) + 4'(log2h) <= 4'd1 && !geometry.bottom_row && !last_of_ctu;
  endfunction

  geometry_t [ENTRIES-1:0] entry_geometry;
  geometry_t       head_view;
  geometry_t       second_view;
  geometry_t       alloc_view;

  assign alloc_view = geometry(alloc_x4, alloc_y4, alloc_log2w, alloc_log2h, alloc_last_of_ctu);

  // a view is refreshed from its entry while that cu has not finished its loop, and moves
  // with the head when the head retires, so that the late retire only enables the view
  // registers. A view that moves onto an entry written in the same cycle is stale for a cycle,
  // which is harmless because cus finish their loop in table order and that entry has not.
  logic second_finished;

  assign second_finished = entry_valid[head + ENTRY_BITS'(1)] & fm_done[head + ENTRY_BITS'(1)];

  always_ff @(posedge clk) begin
    if (!head_active || retire) begin
      if (!head_active) begin
        head_view <= entry_geometry[head];
      end else if (pair_retire) begin
        head_view <= entry_geometry[head + ENTRY_BITS'(2)];
      end else begin
        head_view <= entry_geometry[head + ENTRY_BITS'(1)];
      end
    end
    if (!second_finished || retire) begin
      if (!second_finished) begin
        second_view <= entry_geometry[head + ENTRY_BITS'(1)];
      end else if (pair_retire) begin
        second_view <= entry_geometry[head + ENTRY_BITS'(3)];
      end else begin
        second_view <= entry_geometry[head + ENTRY_BITS'(2)];
      end
    end
  end

  // the edge walk's place, as the head's distance to the ends of its edge and as the unit
  // that it has reached, so that the lanes compare and add small constants. With n units
  // of the edge written, edge_left holds edge_length - n and edge_down h - n, both signed,
  // and edge_y holds y4 + n and edge_x corner - n, modulo 64. They load with head_view, and
  // a head that is not active has written nothing, since an allocation never takes a valid
  // entry's slot.
  geometry_t head_next;

  always_comb begin
    if (!head_active) begin
      head_next = entry_geometry[head];
    end else if (pair_retire) begin
      head_next = entry_geometry[head + ENTRY_BITS'(2)];
    end else begin
      head_next = entry_geometry[head + ENTRY_BITS'(1)];
    end
  end

  always_ff @(posedge clk) begin
    if (!head_active || retire) begin
      edge_left <= 7'(head_next.edge_length);
      edge_down <= 7'(head_next.h);
      edge_y <= 6'(head_next.y4);
      edge_x <= head_next.corner;
    end else if (!rst_n) begin
      edge_left <= 7'(head_view.edge_length);
      edge_down <= 7'(head_view.h);
      edge_y <= 6'(head_view.y4);
      edge_x <= head_view.corner;
    end else if (group_complete && phase == PHASE_EDGE) begin
      edge_left <= edge_left - 7'sd4;
      edge_down <= edge_down - 7'sd4;
      edge_y <= edge_y + 6'd4;
      edge_x <= edge_x - 6'd4;
    end
  end

  // table
  assign alloc_tag = alloc_pointer;
  assign table_full = entry_valid[alloc_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      done_stored <= '0;
      entry_edges_done <= '0;
      alloc_pointer <= '0;
      head <= '0;
    end else begin
      // the write that came a cycle before goes first, so an allocation in the
      // cycle between clears it, as it would have cleared the write's own flag
      if (fm_written) begin
        done_stored[written_tag] <= 1'b1;
      end
      if (alloc) begin
        entry_valid[alloc_pointer] <= 1'b1;
        done_stored[alloc_pointer] <= 1'b0;
        entry_edges_done[alloc_pointer] <= 1'b0;
        alloc_pointer <= alloc_pointer + ENTRY_BITS'(1);
      end
      if (head_active && phase == PHASE_EDGE && group_complete && edge_left <= 7'sd4) begin
        entry_edges_done[head] <= 1'b1;
      end
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head <= head + ENTRY_BITS'(1);
        if (pair_retire) begin
          entry_valid[second] <= 1'b0;
          head <= head + ENTRY_BITS'(2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_parity[alloc_pointer] <= alloc_parity;
      entry_x4[alloc_pointer] <= alloc_x4;
      entry_y4[alloc_pointer] <= alloc_y4;
      entry_log2w[alloc_pointer] <= alloc_log2w;
      entry_log2h[alloc_pointer] <= alloc_log2h;
      entry_geometry[alloc_pointer] <= alloc_view;
      last_of_ctu[alloc_pointer] <= alloc_last_of_ctu;
      last_row[alloc_pointer] <= alloc_last_row;
      ctu_col[alloc_pointer] <= alloc_ctu_col;
      ctu_addr[alloc_pointer] <= alloc_ctu_addr;
    end
  end

  // write of the loop, a cycle late
  // fm_write follows mo_ready late in the cycle, so it only sets fm_written. The done flag and
  // the count of finished cus still in the table take the write a cycle later, and readers
  // in that cycle see it through fm_done and fm_unretired.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_written <= 1'b0;
    end else begin
      fm_written <= fm_write;
    end
    written_tag <= fm_entry;
    written_select <= ENTRIES'(1) << fm_entry;
  end

  assign fm_done = done_stored | (written_select & {ENTRIES{fm_written}});

  // retire is late, so the sums are made from the register alone and retire picks
  logic [UNRETIRED_BITS-1:0] unretired_kept;
  logic [UNRETIRED_BITS-1:0] unretired_added;
  logic [UNRETIRED_BITS-1:0] unretired_less_one;
  logic [UNRETIRED_BITS-1:0] unretired_less_two;
  logic [UNRETIRED_BITS-1:0] unretired_more_one;

  assign unretired_less_one = unretired_stored - UNRETIRED_BITS'(1);
  assign unretired_less_two = unretired_stored - UNRETIRED_BITS'(2);
  assign unretired_more_one = unretired_stored_more;
  assign unretired_kept = !retire ? unretired_stored : pair_retire ? unretired_less_two : unretired_less_one;
  assign unretired_added = !retire ? unretired_more_one : pair_retire ? unretired_less_one : unretired_stored;

  // the count plus one is kept beside it for the view. The loop's start reads a register of
  // its own, which fm_write only selects, as the count's update waits for fm_written.
  // Its compare after a write is made on the count plus one, as wide as the count itself,
  // so that it wraps as the record's compare of the count does.
  logic [UNRETIRED_BITS-1:0] unretired_next;
  logic [UNRETIRED_BITS-1:0] unretired_next_more;
  logic                      room;

  assign unretired_next = fm_written ? unretired_added : unretired_kept;
  assign unretired_next_more = unretired_next + UNRETIRED_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unretired_stored <= '0;
      unretired_stored_more <= UNRETIRED_BITS'(1);
      room <= 1'b1;
    end else begin
      unretired_stored <= unretired_next;
      unretired_stored_more <= unretired_next_more;
      room <= fm_write ? unretired_next_more < UNRETIRED_BITS'(RECENT_RECORDS) : unretired_next < UNRETIRED_BITS'(RECENT_RECORDS);
    end
  end

  assign fm_unretired = fm_written ? unretired_stored_more : unretired_stored;
  // a store that keeps its own records never holds the loop
  assign loop_room = OWN_RECORDS | room;

  logic [5:0] edge_written;

  assign edge_written = edge_y - 6'(hy);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fm_unretired == UNRETIRED_BITS'($countones(entry_valid & fm_done)));
      assert (!head_active || head_view == entry_geometry[head]);
      assert (!pair || second_view == entry_geometry[second]);
      assert (!(alloc && entry_valid[alloc_pointer]));
      // the walk registers follow the head view, which is unknown in four states until an
      // allocation has written the entry that it shows; the compare is false only then
      if (head_view == head_view) begin
        assert (head_active || edge_y == 6'(hy));
        assert (edge_written[1:0] == 2'd0 && edge_x == head_view.corner - edge_written);
        assert (phase != PHASE_EDGE || (edge_left == 7'(edge_length) - 7'(edge_written)
                                        && edge_down == 7'(hh) - 7'(edge_written)));
      end
    end
  end

  assign idle = entry_valid == '0 && desc_count == '0 && !wave_pending;

  // record of the head entry, still among the newest records, or kept by the store
  logic [87:0] head_kept;
  logic [87:0] second_kept;

  always_comb begin
    head_record = '0;
    for (int r = 0; r < RECENT_RECORDS; r++) begin
      if (recent_valid[r] && recent_tag[r] == 3'(head)) begin
        head_record = recent_record[r];
      end
    end
    if (OWN_RECORDS) begin
      head_record = head_kept;
    end
  end

  always_comb begin
    second_record = '0;
    for (int r = 0; r < RECENT_RECORDS; r++) begin
      if (recent_valid[r] && recent_tag[r] == 3'(second)) begin
        second_record = recent_record[r];
      end
    end
    if (OWN_RECORDS) begin
      second_record = second_kept;
    end
  end

  // a deeper table outlives the newest records, so each entry keeps its record, which the loop's
  // write shows as the newest record a cycle later
  if (OWN_RECORDS) begin : g_records
    logic [ENTRIES-1:0][87:0] entry_record;
    logic [ENTRY_BITS-1:0]    finish_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finish_pointer <= '0;
      end else if (fm_written) begin
        finish_pointer <= finish_pointer + ENTRY_BITS'(1);
      end
      if (fm_written) begin
        entry_record[written_tag] <= recent_record[0];
      end
    end

    assign fm_entry = finish_pointer;

    for (genvar i = 0; i < 5; i++) begin : g_kept
      assign kept_record[i] = entry_record[kept_entry[i]];
    end
    assign head_kept = fm_written && written_tag == head ? recent_record[0] : entry_record[head];
    assign second_kept = fm_written && written_tag == second ? recent_record[0] : entry_record[second];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!fm_write || (fm_tag == 3'(finish_pointer) && !fm_written));
      end
    end
  end else begin : g_newest
    assign fm_entry = fm_tag;
    assign kept_record = '0;
    assign head_kept = '0;
    assign second_kept = '0;
  end

  assign head_active = entry_valid[head] & fm_done[head];
  assign second = head + ENTRY_BITS'(1);
  assign pair = head_active & entry_valid[second] & fm_done[second] & head_view.two_unit & second_view.two_unit;
  assign second_x = second_view.x4;
  assign second_y = second_view.y4;
  assign second_h = second_view.h;
  assign hx = head_view.x4;
  assign hy = head_view.y4;
  assign hw = head_view.w;
  assign hh = head_view.h;
  assign edge_length = head_view.edge_length;
  assign inner_x0 = 6'(hx) + 6'(hx[0]);
  assign inner_y0 = 6'(hy) + 6'(hy[0]);
  assign inner_x_last = head_view.inner_x_last;
  assign inner_y_last = head_view.inner_y_last;
  assign inner_empty = head_view.inner_empty;

  // write lanes: the right column top down, then the bottom row leftwards, four units a cycle
  // in four different banks; then the top-left units of the 8x8 blocks inside, two a cycle.
  // a small head leaves lanes 2 and 3 to the next cu when that one is small too
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [5:0] ux;
      logic [5:0] uy;
      ux = '0;
      uy = '0;
      lane_valid[j] = 1'b0;
      second_lane[j] = 1'b0;
      if (pair && j >= 2) begin
        second_lane[j] = 1'b1;
        lane_valid[j] = 6'(j - 2) < second_view.edge_length;
        if (6'(j - 2) < second_h) begin
          ux = 6'(second_view.right_x4);
          uy = 6'(second_y) + 6'(j - 2);
        end else begin
          ux = second_view.corner - 6'd1;
          uy = 6'(second_view.bottom_y4);
        end
      end else if (phase == PHASE_EDGE) begin
        lane_valid[j] = $signed(7'(j)) < edge_left;
        if ($signed(7'(j)) < edge_down) begin
          ux = 6'(head_view.right_x4);
          uy = edge_y + 6'(j);
        end else begin
          ux = edge_x - 6'(j);
          uy = 6'(head_view.bottom_y4);
        end
      end else if (phase == PHASE_INNER && j < 2) begin
        ux = 6'(inner_x4) + 6'(2 * j);
        uy = 6'(inner_y4);
        lane_valid[j] = ux <= inner_x_last;
      end
      lane_x4[j] = ux[4:0];
      lane_y4[j] = uy[4:0];
      lane_bank[j] = 2'(ux[4:0] - uy[4:0]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic       top_left;
      logic [7:0] zscan;
      top_left = ~lane_x4[j][0] & ~lane_y4[j][0];
      zscan = {lane_y4[j][4], lane_x4[j][4], lane_y4[j][3], lane_x4[j][3],
               lane_y4[j][2], lane_x4[j][2], lane_y4[j][1], lane_x4[j][1]};
      // an 8x8 entry of the next ctu waits until the temporal writer has read the old one
      lane_open[j] = head_active & lane_valid[j] & ~lane_done[j]
                   & ~(top_left & ((desc_pending & ~desc_live[desc_head]) | (reading & ~read_live & 9'(zscan) >= served)));
    end
  end

  // the second cu gives way to the head in a shared bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic head_wants;
      head_wants = 1'b0;
      second_bank[b] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (lane_valid[j] && !lane_done[j] && lane_bank[j] == 2'(b)) begin
          if (second_lane[j]) begin
            second_bank[b] = 1'b1;
          end else begin
            head_wants = 1'b1;
          end
        end
      end
      second_bank[b] = second_bank[b] & ~head_wants;
    end
    for (int j = 0; j < 4; j++) begin
      lane_write[j] = lane_open[j] & ~bank_busy[lane_bank[j]] & (~second_lane[j] | second_bank[lane_bank[j]]);
    end
  end

  // the head retires once its own lanes are written. a second cu with a lane still open moves up
  // and keeps its written lanes
  assign lane_left = lane_valid & ~(lane_done | lane_write);
  assign group_complete = head_active && phase != PHASE_DONE && (lane_left & ~second_lane) == '0;
  assign pair_retire = pair && (lane_left & second_lane) == '0;

  // the walk ends with this group, so a small cu retires in the cycle of its only group
  assign walk_done = phase == PHASE_DONE
                  || (group_complete && phase == PHASE_EDGE && edge_left <= 7'sd4 && inner_empty)
                  || (group_complete && phase == PHASE_INNER && 6'(inner_x4) + 6'd4 > inner_x_last
                      && 6'(inner_y4) + 6'd2 > inner_y_last);

  always_ff @(posedge clk) begin
    if (!rst_n || retire) begin
      phase <= PHASE_EDGE;
      lane_done <= (rst_n && pair && !pair_retire) ? {2'b00, lane_done[3:2] | lane_write[3:2]} : 4'b0000;
      inner_x4 <= '0;
      inner_y4 <= '0;
    end else if (group_complete) begin
      lane_done <= '0;
      if (phase == PHASE_EDGE) begin
        if (edge_left <= 7'sd4) begin
          phase <= inner_empty ? PHASE_DONE : PHASE_INNER;
          inner_x4 <= inner_x0[4:0];
          inner_y4 <= inner_y0[4:0];
        end
      end else begin
        if (6'(inner_x4) + 6'd4 > inner_x_last) begin
          inner_x4 <= inner_x0[4:0];
          inner_y4 <= inner_y4 + 5'd2;
          if (6'(inner_y4) + 6'd2 > inner_y_last) begin
            phase <= PHASE_DONE;
          end
        end else begin
          inner_x4 <= inner_x4 + 5'd4;
        end
      end
    end else begin
      lane_done <= lane_done | lane_write;
    end
  end

  // line buffer: the bottom row of the ctu, one record a cycle
  assign lb_done = !head_view.bottom_row || lb_index == hw;
  assign lb_wr_valid = head_active & ~lb_done;
  assign lb_wr_addr = 11'(ctu_col[head]) * 11'd32 + 11'(hx) + 11'(lb_index);
  assign lb_wr_data = head_record;
  assign lb_push = lb_wr_valid & lb_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_index <= '0;
      lb_outstanding <= '0;
    end else begin
      if (retire) begin
        lb_index <= '0;
      end else if (lb_push) begin
        lb_index <= lb_index + 6'd1;
      end
      lb_outstanding <= lb_outstanding + 7'(lb_push) - 7'(lb_wr_done);
    end
  end

  // retirement; the last cu of a ctu needs a free descriptor and no ctu still draining its line
  // buffer writes
  assign retire = head_active && walk_done && lb_done
               && (!last_of_ctu[head] || (desc_count != 2'd2 && !wave_pending))
               && (!early_push || desc_count != 2'd2);
  assign ctu_retire = retire & last_of_ctu[head];
  assign desc_push = (ctu_retire & ~(EARLY_QUARTERS & ctu_pushed)) | (retire & early_push);

  // above one context a ctu's descriptor goes to the writer once its first quarter is complete,
  // and the writer reads each later quarter once that one is, so the slot goes out while the ctu
  // is written back. a quarter is complete when the cu that holds its bottom-right 4x4 unit
  // retires, because a later cu in decoding order never covers a unit above and left of an
  // earlier one. a quarter whose corner lies outside the picture completes with the ctu
  function automatic logic [3:0] corners(input geometry_t view);
    for (int q = 0; q < 4; q++) begin
      corners[q] = view.x4 <= (q[0] ? 5'd31 : 5'd15) && view.right_x4 >= (q[0] ? 5'd31 : 5'd15)
                && view.y4 <= (q[1] ? 5'd31 : 5'd15) && view.bottom_y4 >= (q[1] ? 5'd31 : 5'd15);
    end
  endfunction

  assign head_corners = corners(head_view);
  assign second_corners = corners(second_view);
  assign early_push = EARLY_QUARTERS & ~ctu_pushed & ~last_of_ctu[head] & (ctu_quarters[0] | head_corners[0]);

  if (EARLY_QUARTERS) begin : g_early
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctu_quarters <= '0;
        ctu_pushed <= 1'b0;
        desc_live <= '0;
        read_live <= 1'b0;
      end else begin
        if (ctu_retire) begin
          ctu_quarters <= '0;
          ctu_pushed <= 1'b0;
          desc_live <= '0;
          read_live <= 1'b0;
        end else begin
          if (retire) begin
            ctu_quarters <= ctu_quarters | head_corners | (pair_retire ? second_corners : 4'd0);
          end
          if (desc_push) begin
            ctu_pushed <= 1'b1;
            desc_live[desc_tail] <= 1'b1;
          end
          if (desc_pop) begin
            read_live <= desc_live[desc_head];
          end
        end
      end
    end

    assign done_quarters = !read_live ? 3'd4 : !ctu_quarters[0] ? 3'd0 : !ctu_quarters[1] ? 3'd1
                         : !ctu_quarters[2] ? 3'd2 : !ctu_quarters[3] ? 3'd3 : 3'd4;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(twr_take && read_live && !ctu_quarters[twr_rd_index[7:6]]));
      end
    end
  end else begin : g_late
    assign ctu_quarters = '0;
    assign ctu_pushed = 1'b0;
    assign desc_live = '0;
    assign read_live = 1'b0;
    assign done_quarters = 3'd4;
  end
  assign desc_pop = done_valid & done_ready;
  assign desc_pending = desc_count != '0;

  // a finished ctu is announced to the next row once its line buffer writes are done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_pending <= 1'b0;
      wave_pending_last <= 1'b0;
      wave_wait <= '0;
      wave_out <= 1'b0;
      wave_out_last <= 1'b0;
    end else begin
      wave_out <= 1'b0;
      wave_out_last <= 1'b0;
      if (ctu_retire) begin
        wave_pending <= 1'b1;
        wave_pending_last <= last_row[head];
        wave_wait <= lb_outstanding - 7'(lb_wr_done);
      end else if (wave_pending) begin
        if (wave_wait == '0) begin
          wave_pending <= 1'b0;
          wave_out <= 1'b1;
          wave_out_last <= wave_pending_last;
        end else begin
          wave_wait <= wave_wait - 7'(lb_wr_done);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
      desc_head <= 1'b0;
      desc_tail <= 1'b0;
      reading <= 1'b0;
      served <= '0;
    end else begin
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
      desc_head <= desc_head ^ desc_pop;
      desc_tail <= desc_tail ^ desc_push;
      if (done_valid && done_ready) begin
        reading <= 1'b1;
        served <= '0;
      end else if (twr_take) begin
        served <= served + 9'd1 + 9'(pair_take);
        if (served == 9'd255 || (pair_take && served == 9'd254)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // the free slot follows the head entry, so the late retire stays off its enable. a push always
  // finds its slot free, and the slot then holds the right address
  always_ff @(posedge clk) begin
    if (desc_count != 2'd2) begin
      desc_slot[desc_tail] <= cur_base + 28'(ctu_addr[head]);
    end
  end

  assign done_valid = desc_pending & ~reading;
  assign done_addr = {desc_slot[desc_head], 12'd0};
  assign done_table = slot_table;

  // temporal writer reads the top-left unit of 8x8 block twr_rd_index, in banks 0 and 2. a pair
  // read also takes the next block, which lies at the same address of the other bank
  assign twr_bank = {twr_rd_index[0] ^ twr_rd_index[1], 1'b0};
  assign pair_bank = {~twr_bank[1], 1'b0};
  assign pair_wanted = TWR_PAIRS & twr_rd_pair;

  // a write lane that lost its bank to the writer wins it in the next cycle. the lane is still
  // open then, so the registered flag alone keeps the writer off the bank
  always_comb begin
    open_bank = '0;
    for (int j = 0; j < 4; j++) begin
      if (lane_open[j]) begin
        open_bank[lane_bank[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yield <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        yield[b] <= open_bank[b] & ((twr_take & (twr_bank == 2'(b))) | (pair_take & (pair_bank == 2'(b))));
      end
    end
  end

  assign twr_rd_ready[0] = reading & ~read_ce[twr_bank] & ~yield[twr_bank];
  assign twr_rd_ready[1] = TWR_PAIRS & reading & ~read_ce[pair_bank] & ~yield[pair_bank];
  assign twr_take = twr_rd_valid & twr_rd_ready[0];
  assign pair_take = twr_take & pair_wanted & twr_rd_ready[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_d1 <= 1'b0;
      take_d2 <= 1'b0;
      pair_d1 <= 1'b0;
      pair_d2 <= 1'b0;
    end else begin
      take_d1 <= twr_take;
      take_d2 <= take_d1;
      pair_d1 <= pair_take;
      pair_d2 <= pair_d1;
    end
    twr_bank_d1 <= twr_bank;
    twr_bank_d2 <= twr_bank_d1;
  end

  assign twr_rd_data_valid = {pair_d2, take_d2};
  assign twr_rd_data[0] = bank_rdata[twr_bank_d2][81:0];
  assign twr_rd_data[1] = bank_rdata[{~twr_bank_d2[1], 1'b0}][81:0];

  // banks: neighbour reads, then the temporal writer, then write-back
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = read_ce[b] | (twr_take & twr_bank == 2'(b)) | (pair_take & pair_bank == 2'(b));
    end
  end

  // each bank's access is settled as if no neighbour read came, and the late read enable picks last
  logic [3:0]      free_ce;
  logic [3:0]      free_we;
  logic [3:0][7:0] free_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic writer_here;
      writer_here = twr_rd_valid && reading && !yield[b]
                    && (twr_bank == 2'(b) || (pair_wanted && twr_rd_ready[0] && pair_bank == 2'(b)));
      free_ce[b] = writer_here;
      free_we[b] = 1'b0;
      free_addr[b] = read_addr[b];
      if (writer_here) begin
        free_addr[b] = {twr_rd_index[7], twr_rd_index[5], twr_rd_index[3], twr_rd_index[1], 1'b0,
                        twr_rd_index[6], twr_rd_index[4], twr_rd_index[2]};
      end
      for (int j = 0; j < 4; j++) begin
        if (lane_open[j] && lane_bank[j] == 2'(b) && !writer_here && (!second_lane[j] || second_bank[b])) begin
          free_ce[b] = 1'b1;
          free_we[b] = 1'b1;
          free_addr[b] = {lane_y4[j], lane_x4[j][4:2]};
        end
      end
      bank_ce[b] = read_ce[b] | free_ce[b];
      bank_we[b] = ~read_ce[b] & free_we[b];
      bank_addr[b] = read_ce[b] ? read_addr[b] : free_addr[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    orford_sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata({40'd0, second_bank[b] ? second_record : head_record}),
      .rdata(bank_rdata[b]),
      .rvalid(bank_rvalid[b])
    );
    assign read_data[b] = bank_rdata[b][87:0];
  end

endmodule
