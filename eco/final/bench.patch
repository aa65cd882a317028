--- a/design.json
+++ b/design.json
@@ -40,16 +40,16 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=passes",
-      "+test=pauses",
-      "+test=framing",
+      "+test=passes,pauses",
+      "+test=framing,test_mode",
       "+test=backpressure,record_burst",
       "+test=reset_traffic",
       "+test=reset_access",
       "+test=tables",
-      "+test=test_mode",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=depth_drop,depth_limit,depth_random",
+      "+test=depth_reset,depth_ack"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/dpi_slice.json
+++ b/designs/dpi_slice.json
@@ -36,7 +36,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload"]
+    "plusargs": ["+test=workload", "+test=depth_drop,depth_limit,depth_random", "+test=depth_reset,depth_ack"]
   },
   "spec": "doc/plan.rst",
   "model": "model/dpi_model.py",
