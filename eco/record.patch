diff --git a/rtl/proved/orford_final_motion.sv b/rtl/proved/orford_final_motion.sv
index 6fbc85a..a288744 100644
--- a/rtl/proved/orford_final_motion.sv
+++ b/rtl/proved/orford_final_motion.sv
@@ -154,20 +154,23 @@ module orford_final_motion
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
 
diff --git a/rtl/record/orford_final_motion.sv b/rtl/record/orford_final_motion.sv
index 3051e63..cff2803 100644
--- a/rtl/record/orford_final_motion.sv
+++ b/rtl/record/orford_final_motion.sv
@@ -165,7 +165,7 @@ module orford_final_motion
   end
 
   always_comb begin
-    fold = fm_record[81:80] != DIR_NONE;
+    fold = fm_record[81:80] != DIR_NONE && l2_info.ends_region;
     removed = 3'd5;
     for (int j = 4; j >= 0; j--) begin
       history_same[j] = 3'(j) < history_count && history[j][81:0] == fm_record[81:0];
diff --git a/rtl/proved/2/orford_final_motion.sv b/rtl/proved/2/orford_final_motion.sv
--- a/rtl/proved/2/orford_final_motion.sv
+++ b/rtl/proved/2/orford_final_motion.sv
@@ -158,20 +158,23 @@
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
 
diff --git a/rtl/proved/3/orford_final_motion.sv b/rtl/proved/3/orford_final_motion.sv
--- a/rtl/proved/3/orford_final_motion.sv
+++ b/rtl/proved/3/orford_final_motion.sv
@@ -158,20 +158,23 @@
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
 
