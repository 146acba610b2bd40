diff --git a/rtl/orford_context.sv b/rtl/orford_context.sv
index e91fba5..abb2d3e 100644
--- a/rtl/orford_context.sv
+++ b/rtl/orford_context.sv
@@ -64,6 +64,7 @@ module orford_context
   logic                   col_from_l0;
   logic                   tmvp_enable;
   logic [2:0]             max_merge;
+  logic [2:0]             merge_level;
   logic [27:0]            cur_base;
   logic [27:0]            col_base;
   logic [1:0][14:0][15:0] poc16;
@@ -196,6 +197,7 @@ module orford_context
     .col_from_l0(col_from_l0),
     .tmvp_enable(tmvp_enable),
     .max_merge(max_merge),
+    .merge_level(merge_level),
     .cur_base(cur_base),
     .col_base(col_base),
     .poc16(poc16),
@@ -240,6 +242,7 @@ module orford_context
     .height_ctus(height_ctus),
     .tmvp_enable(tmvp_enable),
     .col_base(col_base),
+    .merge_level(merge_level),
     .entry_valid(entry_valid),
     .entry_parity(entry_parity),
     .entry_edges_done(entry_edges_done),
diff --git a/rtl/orford_ctx_config.sv b/rtl/orford_ctx_config.sv
index 85f3164..a046d61 100644
--- a/rtl/orford_ctx_config.sv
+++ b/rtl/orford_ctx_config.sv
@@ -15,6 +15,7 @@ module orford_ctx_config
   output logic                    col_from_l0,
   output logic                    tmvp_enable,
   output logic [2:0]              max_merge,
+  output logic [2:0]              merge_level,
   output logic [27:0]             cur_base,
   output logic [27:0]             col_base,
   output logic [1:0][14:0][15:0]  poc16,
@@ -51,6 +52,7 @@ module orford_ctx_config
       col_from_l0 <= 1'b1;
       tmvp_enable <= 1'b0;
       max_merge <= 3'd6;
+      merge_level <= '0;
       cur_base <= '0;
       col_base <= '0;
       b_slice <= 1'b0;
@@ -67,6 +69,7 @@ module orford_ctx_config
         col_from_l0 <= item[CFG_COL_FROM_L0];
         tmvp_enable <= item[CFG_TMVP_ENABLE];
         max_merge <= item[CFG_MAX_MERGE_HI:CFG_MAX_MERGE_LO];
+        merge_level <= item[CFG_MERGE_LEVEL_HI:CFG_MERGE_LEVEL_LO];
         b_slice <= item[CFG_NUM_REF_L1_HI:CFG_NUM_REF_L1_LO] != '0;
         width_ctus <= 7'((item[CFG_WIDTH8_HI:CFG_WIDTH8_LO] + 10'd15) >> 4);
         height_ctus <= 7'((item[CFG_HEIGHT8_HI:CFG_HEIGHT8_LO] + 10'd15) >> 4);
diff --git a/rtl/orford_final_motion.sv b/rtl/orford_final_motion.sv
index ebe134f..2ff4924 100644
--- a/rtl/orford_final_motion.sv
+++ b/rtl/orford_final_motion.sv
@@ -155,20 +155,23 @@ module orford_final_motion
     same = a[81:0] == b[81:0];
   endfunction
 
+  logic             fm_inter;
   logic             fold;
   logic [4:0]       matches_slot;
   logic [4:0]       matches_entry;
   logic [4:0][87:0] spatial;
   logic [4:0]       avail;
 
-  assign fold = fm_record[81:80] != DIR_NONE;
+  // the previous cu joins the history only when it ends its merge estimation region
+  assign fm_inter = fm_record[81:80] != DIR_NONE;
+  assign fold = fm_inter && l2_info.ends_region;
 
   always_comb begin
     for (int i = 0; i < 5; i++) begin
       matches_slot[i] = same(fm_record, t3_record[i]);
       matches_entry[i] = same(fm_record, history[i]);
       spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
-      avail[i] = t3_posavail[i] && (t3_pending[i] ? fold : t3_record[i][81:80] != DIR_NONE);
+      avail[i] = t3_posavail[i] && (t3_pending[i] ? fm_inter : t3_record[i][81:80] != DIR_NONE);
     end
   end
 
diff --git a/rtl/orford_neighbor_fetch.sv b/rtl/orford_neighbor_fetch.sv
index ebc78ca..a7aa14e 100644
--- a/rtl/orford_neighbor_fetch.sv
+++ b/rtl/orford_neighbor_fetch.sv
@@ -22,6 +22,7 @@ module orford_neighbor_fetch
   input  logic [6:0]            height_ctus,
   input  logic                  tmvp_enable,
   input  logic [27:0]           col_base,
+  input  logic [2:0]            merge_level,
 
   // cu table
   input  logic [7:0]            entry_valid,
@@ -140,6 +141,7 @@ module orford_neighbor_fetch
   // decoded when the cu is taken from the queue
   logic [5:0]      s_yh;
   logic [4:0]      s_posavail;
+  logic            s_ends_region;
   logic [4:0]      s_store_type;
   logic [4:0][1:0] s_bank;
   logic [4:0][7:0] s_addr;
@@ -521,6 +523,35 @@ module orford_neighbor_fetch
     end
   end
 
+  // merge estimation region of the cu. bit 5 of the mask always stays, so level 5 and the
+  // reserved 6 and 7 give one region per ctu, and a neighbour outside the ctu never matches
+  logic [5:0]      n_region_mask;
+  logic [4:0][5:0] n_region_x;
+  logic [4:0][5:0] n_region_y;
+  logic [4:0]      n_in_region;
+  logic            n_ends_region;
+
+  assign n_region_mask = {1'b1, 5'(5'h1f << merge_level)};
+
+  always_comb begin
+    n_region_x[SLOT_A0] = 6'(in_x4) - 6'd1;
+    n_region_y[SLOT_A0] = in_yh;
+    n_region_x[SLOT_A1] = 6'(in_x4) - 6'd1;
+    n_region_y[SLOT_A1] = in_yh - 6'd1;
+    n_region_x[SLOT_B0] = in_xw;
+    n_region_y[SLOT_B0] = 6'(in_y4) - 6'd1;
+    n_region_x[SLOT_B1] = in_xw - 6'd1;
+    n_region_y[SLOT_B1] = 6'(in_y4) - 6'd1;
+    n_region_x[SLOT_B2] = 6'(in_x4) - 6'd1;
+    n_region_y[SLOT_B2] = 6'(in_y4) - 6'd1;
+    for (int i = 0; i < 5; i++) begin
+      n_in_region[i] = ((n_region_x[i] ^ 6'(in_x4)) & n_region_mask) == '0
+                       && ((n_region_y[i] ^ 6'(in_y4)) & n_region_mask) == '0;
+    end
+  end
+
+  assign n_ends_region = ((in_xw ^ 6'(in_x4)) & n_region_mask) != '0 && ((in_yh ^ 6'(in_y4)) & n_region_mask) != '0;
+
   // where each neighbour is read
   always_comb begin
     n_sx[SLOT_A0] = in_x4 - 5'd1;
@@ -630,7 +661,8 @@ module orford_neighbor_fetch
   always_ff @(posedge clk) begin
     if (accept) begin
       s_yh <= in_yh;
-      s_posavail <= n_posavail;
+      s_posavail <= in_kind == KIND_MERGE ? n_posavail & ~n_in_region : n_posavail;
+      s_ends_region <= n_ends_region;
       s_store_type <= n_store_type;
       s_bank <= n_bank;
       s_addr <= n_addr;
@@ -942,6 +974,7 @@ module orford_neighbor_fetch
     out_info.clear_history = first && ctu_clear;
     out_info.parity = parity;
     out_info.temporal = s_temporal;
+    out_info.ends_region = s_ends_region;
     if (kind == KIND_MERGE) begin
       out_info.merge_idx = s_item[SLOT_MERGE_IDX_HI:SLOT_MERGE_IDX_LO];
     end
diff --git a/rtl/orford_pkg.sv b/rtl/orford_pkg.sv
index 4df0ff1..5bb9bb0 100644
--- a/rtl/orford_pkg.sv
+++ b/rtl/orford_pkg.sv
@@ -190,8 +190,10 @@ package orford_pkg;
   localparam int OUT_BI_SLOT0_MV_L1_Y_HI = 29;
   localparam int OUT_BI_SLOT0_MV_L1_Y_LO = 12;
 
-  // cu as it travels through a context
+  // cu as it travels through a context. ends_region stands first, so that the other fields keep
+  // their bit positions in every register that carries them
   typedef struct packed {
+    logic        ends_region;
     logic [2:0]  kind;
     logic        first;
     logic [4:0]  x4;
