diff --git a/design.json b/design.json
index ff64828..16b7749 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=reset_axi",
       "+test=resets +seed=1",
       "+test=resets +seed=2",
-      "+test=scaling"
+      "+test=scaling",
+      "+test=eco_levels +mo_ready_pct=70 +seed=3"
     ]
   },
   "spec": "doc/specification.rst",
