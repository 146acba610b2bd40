diff --git a/rtl/proved/2/orford_final_motion.sv b/rtl/proved/2/orford_final_motion.sv
index 7f80120..7a3ff68 100644
--- a/rtl/proved/2/orford_final_motion.sv
+++ b/rtl/proved/2/orford_final_motion.sv
@@ -14,6 +14,7 @@ module orford_final_motion
   input  logic                   in_valid,
   output logic                   in_ready,
   input  cu_info_t               in_info,
+  input  logic                   in_ends_region,
   input  logic [4:0]             in_posavail,
   input  logic [4:0]             in_pending,
   input  logic [4:0][2:0]        in_tag,
@@ -56,6 +57,7 @@ module orford_final_motion
   // register ahead of the loop
   logic              t3_valid;
   cu_info_t          t3_info;
+  logic              t3_ends_region;
   logic [4:0]        t3_posavail;
   logic [4:0]        t3_pending;
   logic [4:0][2:0]   t3_tag;
@@ -67,6 +69,7 @@ module orford_final_motion
   // loop state
   logic              l2_valid;
   cu_info_t          l2_info;
+  logic              l2_ends_region;
   logic [1:0]        l2_kind;
   logic [87:0]       l2_record;
   logic [87:0]       l2_first;
@@ -125,6 +128,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       t3_info <= in_info;
+      t3_ends_region <= in_ends_region;
       t3_posavail <= in_posavail;
       t3_tag <= in_tag;
       t3_col_avail <= in_col_avail;
@@ -158,20 +162,23 @@ module orford_final_motion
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
+  assign fold = fm_inter && l2_ends_region;
 
   always_comb begin
     for (int i = 0; i < 5; i++) begin
       matches_slot[i] = same(fm_record, t3_record[i]);
       matches_entry[i] = same(fm_record, history[i]);
       spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
-      avail[i] = t3_posavail[i] && (t3_pending[i] ? fold : t3_record[i][81:80] != DIR_NONE);
+      avail[i] = t3_posavail[i] && (t3_pending[i] ? fm_inter : t3_record[i][81:80] != DIR_NONE);
     end
   end
 
@@ -628,6 +635,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (start) begin
       l2_info <= t3_info;
+      l2_ends_region <= t3_ends_region;
       l2_kind <= merge_kind;
       l2_record <= picked[0];
       l2_first <= picked[1];
diff --git a/rtl/proved/3/orford_final_motion.sv b/rtl/proved/3/orford_final_motion.sv
index 396b917..8d6d8d7 100644
--- a/rtl/proved/3/orford_final_motion.sv
+++ b/rtl/proved/3/orford_final_motion.sv
@@ -13,6 +13,7 @@ module orford_final_motion
   input  logic                   in_valid,
   output logic                   in_ready,
   input  cu_info_t               in_info,
+  input  logic                   in_ends_region,
   input  logic [4:0]             in_posavail,
   input  logic [4:0]             in_pending,
   input  logic [4:0][2:0]        in_tag,
@@ -55,6 +56,7 @@ module orford_final_motion
   // register ahead of the loop
   logic              t3_valid;
   cu_info_t          t3_info;
+  logic              t3_ends_region;
   logic [4:0]        t3_posavail;
   logic [4:0]        t3_pending;
   logic [4:0][2:0]   t3_tag;
@@ -66,6 +68,7 @@ module orford_final_motion
   // loop state
   logic              l2_valid;
   cu_info_t          l2_info;
+  logic              l2_ends_region;
   logic [1:0]        l2_kind;
   logic [87:0]       l2_record;
   logic [87:0]       l2_first;
@@ -125,6 +128,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       t3_info <= in_info;
+      t3_ends_region <= in_ends_region;
       t3_posavail <= in_posavail;
       t3_tag <= in_tag;
       t3_col_avail <= in_col_avail;
@@ -158,20 +162,23 @@ module orford_final_motion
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
+  assign fold = fm_inter && l2_ends_region;
 
   always_comb begin
     for (int i = 0; i < 5; i++) begin
       matches_slot[i] = same(fm_record, t3_record[i]);
       matches_entry[i] = same(fm_record, history[i]);
       spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
-      avail[i] = t3_posavail[i] && (t3_pending[i] ? fold : t3_record[i][81:80] != DIR_NONE);
+      avail[i] = t3_posavail[i] && (t3_pending[i] ? fm_inter : t3_record[i][81:80] != DIR_NONE);
     end
   end
 
@@ -628,6 +635,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (start) begin
       l2_info <= t3_info;
+      l2_ends_region <= t3_ends_region;
       l2_kind <= merge_kind;
       l2_record <= picked[0];
       l2_first <= picked[1];
diff --git a/rtl/proved/orford_final_motion.sv b/rtl/proved/orford_final_motion.sv
index a555d01..c82f0d4 100644
--- a/rtl/proved/orford_final_motion.sv
+++ b/rtl/proved/orford_final_motion.sv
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
@@ -121,6 +124,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       t3_info <= in_info;
+      t3_ends_region <= in_ends_region;
       t3_posavail <= in_posavail;
       t3_tag <= in_tag;
       t3_col_avail <= in_col_avail;
@@ -154,20 +158,23 @@ module orford_final_motion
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
+  assign fold = fm_inter && l2_ends_region;
 
   always_comb begin
     for (int i = 0; i < 5; i++) begin
       matches_slot[i] = same(fm_record, t3_record[i]);
       matches_entry[i] = same(fm_record, history[i]);
       spatial[i] = t3_pending[i] ? fm_record : t3_record[i];
-      avail[i] = t3_posavail[i] && (t3_pending[i] ? fold : t3_record[i][81:80] != DIR_NONE);
+      avail[i] = t3_posavail[i] && (t3_pending[i] ? fm_inter : t3_record[i][81:80] != DIR_NONE);
     end
   end
 
@@ -603,6 +610,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (start) begin
       l2_info <= t3_info;
+      l2_ends_region <= t3_ends_region;
       l2_kind <= merge_kind;
       l2_record <= picked[0];
       l2_first <= picked[1];
diff --git a/rtl/record/orford_final_motion.sv b/rtl/record/orford_final_motion.sv
index 15c3f6c..ef12c7a 100644
--- a/rtl/record/orford_final_motion.sv
+++ b/rtl/record/orford_final_motion.sv
@@ -10,6 +10,7 @@ module orford_final_motion
   input  logic                   in_valid,
   output logic                   in_ready,
   input  cu_info_t               in_info,
+  input  logic                   in_ends_region,
   input  logic [4:0]             in_posavail,
   input  logic [4:0]             in_pending,
   input  logic [4:0][2:0]        in_tag,
@@ -51,6 +52,7 @@ module orford_final_motion
   // register ahead of the loop
   logic              t3_valid;
   cu_info_t          t3_info;
+  logic              t3_ends_region;
   logic [4:0]        t3_posavail;
   logic [4:0]        t3_pending;
   logic [4:0][2:0]   t3_tag;
@@ -62,6 +64,7 @@ module orford_final_motion
   // loop state
   logic              l2_valid;
   cu_info_t          l2_info;
+  logic              l2_ends_region;
   logic [1:0]        l2_kind;
   logic [87:0]       l2_record;
   logic [87:0]       l2_first;
@@ -120,6 +123,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       t3_info <= in_info;
+      t3_ends_region <= in_ends_region;
       t3_posavail <= in_posavail;
       t3_tag <= in_tag;
       t3_col_avail <= in_col_avail;
@@ -165,10 +169,11 @@ module orford_final_motion
   end
 
   // the history update reads the fold through a kept point, as rtl/ does (the Orford
-  // specification, ECO readiness)
+  // specification, ECO readiness). The previous cu joins the history only when it
+  // ends its merge estimation region.
   orford_keep_gate u_history_fold (
     .a(fm_record[81:80] != DIR_NONE),
-    .b(1'b1),
+    .b(l2_ends_region),
     .y(fold)
   );
 
@@ -276,6 +281,7 @@ module orford_final_motion
   always_ff @(posedge clk) begin
     if (start) begin
       l2_info <= t3_info;
+      l2_ends_region <= t3_ends_region;
       l2_kind <= merge_kind;
       l2_record <= merge_record;
       l2_first <= merge_first;
