RTL of the 1.0 GHz speed grade, applied after eco/final.
The top's core outputs win_ready, meta_valid and match_valid keep their AND
with the synchronized core reset after the output flop, but take the reset
term from test bypass gates of their own on the synchronizer's last stage
(dpi_reset_gate, kept apart in synthesis), in place of the reset's fan-out
across the spine (the speed grade's timing: u_core_reset.sampled_n_reg to
meta_valid and match_valid).

--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/dpi_meta_update.sv",
     "rtl/dpi_regs.sv",
     "rtl/dpi_reporter.sv",
+    "rtl/dpi_reset_gate.sv",
     "rtl/dpi_reset_sync.sv",
     "rtl/dpi_slice.sv",
     "rtl/dpi_slice_cfg.sv",
--- a/designs/dpi_slice.json
+++ b/designs/dpi_slice.json
@@ -26,6 +26,7 @@
       "rtl/dpi_match_arb.sv",
       "rtl/dpi_meta_merge.sv",
       "rtl/dpi_regs.sv",
+      "rtl/dpi_reset_gate.sv",
       "rtl/dpi_reset_sync.sv",
       "rtl/dpi_sync.sv",
       "rtl/dpi_table_load.sv",
--- a/rtl/dpi_dispatch.sv
+++ b/rtl/dpi_dispatch.sv
@@ -5,6 +5,7 @@
 (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           port_rst_n,
 
   // window input
   input  logic                           win_valid,
@@ -365,7 +366,8 @@
 
   // Gate ready with the synchronized reset so that it falls as soon as the
   // reset is seen, one cycle ahead of the register.
-  assign win_ready = ready_q & rst_n;
+  // The reset term comes from a bypass gate of this output's own.
+  assign win_ready = ready_q & port_rst_n;
 
   // report the status
   logic drained_q;
--- a/rtl/dpi_match_arb.sv
+++ b/rtl/dpi_match_arb.sv
@@ -5,6 +5,7 @@
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             port_rst_n,
 
   // slice record links
   input  logic [SLICES-1:0]                slice_valid,
@@ -142,7 +143,8 @@
 
   // Gate valid with the synchronized reset so that it falls as soon as the
   // reset is seen, one cycle ahead of the register.
-  assign match_valid = match_valid_q & rst_n;
+  // The reset term comes from a bypass gate of this output's own.
+  assign match_valid = match_valid_q & port_rst_n;
   assign match_data = match_data_q;
   assign sent = match_valid & match_ready;
 
--- a/rtl/dpi_meta_merge.sv
+++ b/rtl/dpi_meta_merge.sv
@@ -5,6 +5,7 @@
 (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           port_rst_n,
 
   // window order from the dispatcher
   input  logic                           order_push,
@@ -185,7 +186,8 @@
 
   // Gate valid with the synchronized reset so that it falls as soon as the
   // reset is seen, one cycle ahead of the register.
-  assign meta_valid = meta_valid_q & rst_n;
+  // The reset term comes from a bypass gate of this output's own.
+  assign meta_valid = meta_valid_q & port_rst_n;
   assign meta_data = meta_data_q;
   assign sent = meta_valid & meta_ready;
   assign idle = (turn_q == '0) & !skid_valid_q & !meta_valid_q;
--- /dev/null
+++ b/rtl/dpi_reset_gate.sv
@@ -0,0 +1,14 @@
+// Reset test bypass gate
+
+module dpi_reset_gate (
+  input  logic rst_n,
+  input  logic scan_mode,
+  input  logic sampled_n,
+  output logic rst_sync_n
+);
+
+  // Pass the port straight through in test mode so that the tester
+  // controls the reset of every scan flop.
+  assign rst_sync_n = scan_mode ? rst_n : sampled_n;
+
+endmodule
--- a/rtl/dpi_reset_sync.sv
+++ b/rtl/dpi_reset_sync.sv
@@ -4,19 +4,22 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_mode,
-  output logic rst_sync_n
+  output logic rst_sync_n,
+  // the last stage, for bypass gates of other loads
+  output logic sampled_n
 );
 
-  logic sampled_n;
-
   dpi_sync sync (
     .clk (clk),
     .d   (rst_n),
     .q   (sampled_n)
   );
 
-  // Pass the port straight through in test mode so that the tester
-  // controls the reset of every scan flop.
-  assign rst_sync_n = scan_mode ? rst_n : sampled_n;
+  dpi_reset_gate gate (
+    .rst_n      (rst_n),
+    .scan_mode  (scan_mode),
+    .sampled_n  (sampled_n),
+    .rst_sync_n (rst_sync_n)
+  );
 
 endmodule
--- a/rtl/lobelia_dpi.sv
+++ b/rtl/lobelia_dpi.sv
@@ -40,23 +40,39 @@
 );
 
   // synchronize the resets
-  logic core_reset_n;
-  logic cfg_reset_n;
+  logic       core_reset_n;
+  logic       core_sampled_n;
+  logic       cfg_reset_n;
+  logic [2:0] core_port_reset_n;
 
   dpi_reset_sync u_core_reset (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .scan_mode  (scan_mode),
-    .rst_sync_n (core_reset_n)
+    .rst_sync_n (core_reset_n),
+    .sampled_n  (core_sampled_n)
   );
 
   dpi_reset_sync u_cfg_reset (
     .clk        (cfg_clk),
     .rst_n      (cfg_rst_n),
     .scan_mode  (scan_mode),
-    .rst_sync_n (cfg_reset_n)
+    .rst_sync_n (cfg_reset_n),
+    .sampled_n  ()
   );
 
+  // Gate win_ready, meta_valid and match_valid with bypass gates of their
+  // own on the last stage, so that their branches carry none of the reset's
+  // fan-out.
+  for (genvar group = 0; group < 3; group++) begin : port_reset
+    dpi_reset_gate gate (
+      .rst_n      (core_rst_n),
+      .scan_mode  (scan_mode),
+      .sampled_n  (core_sampled_n),
+      .rst_sync_n (core_port_reset_n[group])
+    );
+  end
+
   // One register per column carries the core reset to its two slices.
   logic [COLUMNS-1:0] slice_reset_n_q;
 
@@ -102,6 +118,7 @@
   dpi_dispatch u_dispatch (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[0]),
     .win_valid   (win_valid),
     .win_ready   (win_ready),
     .win_first   (win_first),
@@ -129,6 +146,7 @@
   dpi_meta_merge u_meta_merge (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[1]),
     .order_push  (order_push),
     .order_slice (order_slice),
     .slice_valid (slice_meta_valid),
@@ -145,6 +163,7 @@
   dpi_match_arb u_match_arb (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[2]),
     .slice_valid (slice_match_valid),
     .slice_ready (slice_match_ready),
     .slice_data  (slice_match_data),
