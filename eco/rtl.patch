diff --git a/rtl/orford_context.sv b/rtl/orford_context.sv
index fcaa071..b5b1f69 100644
--- a/rtl/orford_context.sv
+++ b/rtl/orford_context.sv
@@ -72,6 +72,7 @@ module orford_context
   logic                   col_from_l0;
   logic                   tmvp_enable;
   logic [2:0]             max_merge;
+  logic [2:0]             merge_level;
   logic [27:0]            cur_base;
   logic [27:0]            col_base;
   logic [1:0][14:0][15:0] poc16;
@@ -89,6 +90,7 @@ module orford_context
   logic            s_busy;
   logic            s_exit;
   cu_info_t        s_info;
+  logic            s_ends_region;
   logic [4:0]      s_posavail;
   logic [4:0][2:0] s_source;
   logic [4:0][2:0] s_tag;
@@ -134,6 +136,7 @@ module orford_context
 
   // flight and scaling stages
   typedef struct packed {
+    logic            ends_region;
     cu_info_t        info;
     logic [4:0]      posavail;
     logic [4:0][2:0] source;
@@ -207,6 +210,7 @@ module orford_context
     .col_from_l0(col_from_l0),
     .tmvp_enable(tmvp_enable),
     .max_merge(max_merge),
+    .merge_level(merge_level),
     .cur_base(cur_base),
     .col_base(col_base),
     .poc16(poc16),
@@ -252,6 +256,7 @@ module orford_context
     .height_ctus(height_ctus),
     .tmvp_enable(tmvp_enable),
     .col_base(col_base),
+    .merge_level(merge_level),
     .entry_valid(entry_valid),
     .entry_parity(entry_parity),
     .entry_edges_done(entry_edges_done),
@@ -287,6 +292,7 @@ module orford_context
     .wave_in_picture(wave_in_picture),
     .out_valid(s_exit),
     .out_info(s_info),
+    .out_ends_region(s_ends_region),
     .out_posavail(s_posavail),
     .out_source(s_source),
     .out_tag(s_tag),
@@ -394,6 +400,7 @@ module orford_context
   endfunction
 
   always_comb begin
+    s_cu.ends_region = s_ends_region;
     s_cu.info = s_info;
     s_cu.posavail = s_posavail;
     s_cu.source = s_source;
@@ -568,6 +575,7 @@ module orford_context
     .in_valid(t2_valid | present_t1 | present_g),
     .in_ready(fm_in_ready),
     .in_info(fm_cu.info),
+    .in_ends_region(fm_cu.ends_region),
     .in_posavail(fm_cu.posavail),
     .in_pending(fm_in_pending),
     .in_tag(fm_cu.tag),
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
index a3b38dc..5d42cf5 100644
--- a/rtl/orford_final_motion.sv
+++ b/rtl/orford_final_motion.sv
@@ -10,6 +10,7 @@ module orford_final_motion
   input  logic                   in_valid,
   output logic                   in_ready,
   input  cu_info_t               in_info,
+  input  logic                   in_ends_region,
   input  logic [4:0]             in_posavail,
   input  logic [4:0]             in_pending,
   input  logic [4:0][2:0]        in_tag,
@@ -52,6 +53,7 @@ module orford_final_motion
   // register ahead of the loop
   logic              t3_valid;
   cu_info_t          t3_info;
+  logic              t3_ends_region;
   logic [4:0]        t3_posavail;
   logic [4:0]        t3_pending;
   logic [4:0][2:0]   t3_tag;
@@ -63,6 +65,7 @@ module orford_final_motion
   // loop state
   logic              l2_valid;
   cu_info_t          l2_info;
+  logic              l2_ends_region;
   logic [1:0]        l2_kind;
   logic [87:0]       l2_record;
   logic [87:0]       l2_first;
@@ -122,6 +125,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       t3_info <= in_info;
+      t3_ends_region <= in_ends_region;
       t3_posavail <= in_posavail;
       t3_tag <= in_tag;
       t3_col_avail <= in_col_avail;
@@ -166,10 +170,11 @@ module orford_final_motion
 
   // The history side reads the fold through a kept point, apart from the availability of pending
   // neighbours, so that synthesis shares no literal between the two (the Orford specification, ECO
-  // readiness). Its second input is tied high here.
+  // readiness). The previous cu joins the history only when it ends its merge
+  // estimation region.
   orford_keep_gate u_history_fold (
     .a(fold),
-    .b(1'b1),
+    .b(l2_ends_region),
     .y(history_fold)
   );
 
@@ -635,6 +640,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (start) begin
       l2_info <= t3_info;
+      l2_ends_region <= t3_ends_region;
       l2_kind <= merge_kind;
       l2_record <= picked[0];
       l2_first <= picked[1];
diff --git a/rtl/orford_neighbor_fetch.sv b/rtl/orford_neighbor_fetch.sv
index 1499bbe..7f0f038 100644
--- a/rtl/orford_neighbor_fetch.sv
+++ b/rtl/orford_neighbor_fetch.sv
@@ -23,6 +23,7 @@ module orford_neighbor_fetch
   input  logic [6:0]            height_ctus,
   input  logic                  tmvp_enable,
   input  logic [27:0]           col_base,
+  input  logic [2:0]            merge_level,
 
   // cu table
   input  logic [(1<<ENTRY_BITS)-1:0]       entry_valid,
@@ -70,6 +71,7 @@ module orford_neighbor_fetch
   // to the next stage
   output logic                  out_valid,
   output cu_info_t              out_info,
+  output logic                  out_ends_region,
   output logic [4:0]            out_posavail,
   output logic [4:0][2:0]       out_source,
   output logic [4:0][2:0]       out_tag,
@@ -144,6 +146,7 @@ module orford_neighbor_fetch
   // decoded when the cu is taken from the queue
   logic [5:0]      s_yh;
   logic [4:0]      s_posavail;
+  logic            s_ends_region;
   logic [4:0]      s_store_type;
   logic [4:0][1:0] s_bank;
   logic [4:0][7:0] s_addr;
@@ -526,6 +529,38 @@ module orford_neighbor_fetch
     end
   end
 
+  // the region-end term travels beside the cu's info, which keeps its width
+  assign out_ends_region = s_ends_region;
+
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
@@ -635,7 +670,8 @@ module orford_neighbor_fetch
   always_ff @(posedge clk) begin
     if (accept) begin
       s_yh <= in_yh;
-      s_posavail <= n_posavail;
+      s_posavail <= in_kind == KIND_MERGE ? n_posavail & ~n_in_region : n_posavail;
+      s_ends_region <= n_ends_region;
       s_store_type <= n_store_type;
       s_bank <= n_bank;
       s_addr <= n_addr;
