RTL of the 1.0 GHz speed grade, applied after eco/final.
The top's core outputs win_ready, meta_valid and match_valid keep their AND
with the synchronized core reset after the output flop, but take the reset
term from a parallel copy of the synchronizer's last stage placed at the
pin, in place of the reset's fan-out across the spine (the speed grade's
timing: u_core_reset.sampled_n_reg to meta_valid and match_valid).

--- a/rtl/dpi_sync.sv
+++ b/rtl/dpi_sync.sv
@@ -3,7 +3,9 @@
 module dpi_sync (
   input  logic clk,
   input  logic d,
-  output logic q
+  output logic q,
+  // the first stage, for parallel copies of the last stage
+  output logic first
 );
 
   // No reset, because the input is a level that must pass through a
@@ -16,5 +18,6 @@
   end
 
   assign q = stage[1];
+  assign first = stage[0];
 
 endmodule
--- a/rtl/dpi_reset_sync.sv
+++ b/rtl/dpi_reset_sync.sv
@@ -1,22 +1,42 @@
 // Reset synchronizer
 
-module dpi_reset_sync (
-  input  logic clk,
-  input  logic rst_n,
-  input  logic scan_mode,
-  output logic rst_sync_n
+module dpi_reset_sync #(
+  // parallel copies of the last stage, for output gates at the pin edges
+  parameter int COPIES = 1
+) (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              scan_mode,
+  output logic              rst_sync_n,
+  output logic [COPIES-1:0] rst_copy_n
 );
 
   logic sampled_n;
+  logic first_n;
 
   dpi_sync sync (
-    .clk (clk),
-    .d   (rst_n),
-    .q   (sampled_n)
+    .clk   (clk),
+    .d     (rst_n),
+    .q     (sampled_n),
+    .first (first_n)
   );
 
   // Pass the port straight through in test mode so that the tester
   // controls the reset of every scan flop.
   assign rst_sync_n = scan_mode ? rst_n : sampled_n;
 
+  // Each copy loads the first stage on the same edge as the last stage, so
+  // it holds the same level in every cycle, and is bypassed in test mode as
+  // the last stage is. A copy stands beside the output gate that it feeds,
+  // away from the reset's fan-out.
+  for (genvar i = 0; i < COPIES; i++) begin : copies
+    logic copy_n;
+
+    always_ff @(posedge clk) begin
+      copy_n <= first_n;
+    end
+
+    assign rst_copy_n[i] = scan_mode ? rst_n : copy_n;
+  end
+
 endmodule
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
+  // The reset term is a copy of the synchronized reset beside the pin.
+  assign win_ready = ready_q & port_rst_n;
 
   // report the status
   logic drained_q;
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
+  // The reset term is a copy of the synchronized reset beside the pin.
+  assign meta_valid = meta_valid_q & port_rst_n;
   assign meta_data = meta_data_q;
   assign sent = meta_valid & meta_ready;
   assign idle = (turn_q == '0) & !skid_valid_q & !meta_valid_q;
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
+  // The reset term is a copy of the synchronized reset beside the pin.
+  assign match_valid = match_valid_q & port_rst_n;
   assign match_data = match_data_q;
   assign sent = match_valid & match_ready;
 
--- a/rtl/lobelia_dpi.sv
+++ b/rtl/lobelia_dpi.sv
@@ -40,21 +40,26 @@
 );
 
   // synchronize the resets
-  logic core_reset_n;
-  logic cfg_reset_n;
-
-  dpi_reset_sync u_core_reset (
+  logic       core_reset_n;
+  logic       cfg_reset_n;
+  logic [2:0] core_port_reset_n;
+
+  // Three copies of the core reset's last stage gate win_ready, meta_valid
+  // and match_valid at their pins.
+  dpi_reset_sync #(.COPIES(3)) u_core_reset (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .scan_mode  (scan_mode),
-    .rst_sync_n (core_reset_n)
+    .rst_sync_n (core_reset_n),
+    .rst_copy_n (core_port_reset_n)
   );
 
   dpi_reset_sync u_cfg_reset (
     .clk        (cfg_clk),
     .rst_n      (cfg_rst_n),
     .scan_mode  (scan_mode),
-    .rst_sync_n (cfg_reset_n)
+    .rst_sync_n (cfg_reset_n),
+    .rst_copy_n ()
   );
 
   // One register per column carries the core reset to its two slices.
@@ -102,6 +107,7 @@
   dpi_dispatch u_dispatch (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[0]),
     .win_valid   (win_valid),
     .win_ready   (win_ready),
     .win_first   (win_first),
@@ -129,6 +135,7 @@
   dpi_meta_merge u_meta_merge (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[1]),
     .order_push  (order_push),
     .order_slice (order_slice),
     .slice_valid (slice_meta_valid),
@@ -145,6 +152,7 @@
   dpi_match_arb u_match_arb (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .port_rst_n  (core_port_reset_n[2]),
     .slice_valid (slice_match_valid),
     .slice_ready (slice_match_ready),
     .slice_data  (slice_match_data),
