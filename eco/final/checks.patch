--- a/tests/checks/reset_unknown_bench.sv
+++ b/tests/checks/reset_unknown_bench.sv
@@ -174,6 +174,14 @@
     write_register(REG_CLASS_WRITE, {19'd0, 5'd1, MATCH_BYTE});
   endtask
 
+  // depth limits
+  // The limits have no reset, and no window starts before they have been
+  // written. Each is set to its largest value, so that no match is dropped.
+  task automatic load_depth_limits();
+    for (int index = 0; index < DEPTH_LIMITS; index++)
+      write_register(REG_DEPTH_FIRST + 16'(index), 32'h0000ffff);
+  endtask
+
   // one window of 64 bytes with three matches
   task automatic send_window();
     logic [511:0] bytes;
@@ -211,6 +219,8 @@
     repeat (20) @(posedge core_clk);
     $display("xsim: loading one DFA state and two class-map entries");
     load_tables();
+    $display("xsim: loading the %0d depth limits", DEPTH_LIMITS);
+    load_depth_limits();
     write_register(REG_CTRL, 32'h1);
     $display("xsim: scanning on at core edge %0d, sending a window", core_cycles);
     send_window();
