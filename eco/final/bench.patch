--- a/design.json
+++ b/design.json
@@ -50,7 +50,12 @@
       "+test=tables",
       "+test=test_mode",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=depth_drop",
+      "+test=depth_limit",
+      "+test=depth_reset",
+      "+test=depth_ack",
+      "+test=depth_random"
     ]
   },
   "spec": "doc/plan.rst",
