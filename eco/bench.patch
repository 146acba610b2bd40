diff --git a/design.json b/design.json
index be7e004..1063fb8 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=mixed",
       "+test=directed",
       "+test=backpressure",
-      "+test=backpressure +case=directed +seed=2",
+      "+test=backpressure +case=eco_levels +seed=3",
       "+test=latency",
       "+test=reset_core",
       "+test=reset_axi",
