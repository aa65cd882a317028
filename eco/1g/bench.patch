Testbench and bench runs of the 1.0 GHz speed grade, applied after eco/final.
The core period of the runs is 1000 ps; the register-port and reset runs
(reset_traffic, reset_access with test_mode, tables) put +period_ns=1.007
ahead of the period that sign-off appends, so that the config clock edges
walk across the core cycle. The minimum core reset is 18 cycles.

--- a/design.json
+++ b/design.json
@@ -24,7 +24,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
+    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
@@ -41,11 +41,11 @@
       "+test=workload",
       "+test=latency",
       "+test=passes,pauses",
-      "+test=framing,test_mode",
+      "+test=framing",
       "+test=backpressure,record_burst",
-      "+test=reset_traffic",
-      "+test=reset_access",
-      "+test=tables",
+      "+test=reset_traffic +period_ns=1.007",
+      "+test=reset_access,test_mode +period_ns=1.007",
+      "+test=tables +period_ns=1.007",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=depth_drop,depth_limit,depth_random",
--- a/designs/dpi_slice.json
+++ b/designs/dpi_slice.json
@@ -16,7 +16,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
+    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": true},
   "bench": {
--- a/tb/lobelia_dpi_tb.sv
+++ b/tb/lobelia_dpi_tb.sv
@@ -53,7 +53,9 @@
   localparam int MIN_WINDOWS_HELD = 62;
 
   // minimum reset lengths, in cycles of each reset's own clock
-  localparam int CORE_RESET_CYCLES = 16;
+  // The 1.0 GHz speed grade's minimum core reset is 18 cycles (18 ns), which
+  // outlasts four config cycles (16 ns) as 16 cycles do at 900 MHz.
+  localparam int CORE_RESET_CYCLES = 18;
   localparam int CFG_RESET_CYCLES = 8;
 
   // Ports must be quiet by the fourth core edge, or the third config edge,
