--- a/design.json
+++ b/design.json
@@ -71,10 +71,10 @@
       "+test=rows",
       "+test=pending_bank",
       "+test=dead_load",
-      "+test=reset_core",
-      "+test=reset_reg",
-      "+test=modes +seed=3",
-      "+test=regport"
+      "+test=resets",
+      "+test=mode_limit +seed=3",
+      "+test=regport",
+      "+test=fp_limit +seed=4"
     ]
   },
   "spec": "doc/plan.rst",
