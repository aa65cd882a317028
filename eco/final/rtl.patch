--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/dpi_bank_ram.sv",
     "rtl/dpi_class_map.sv",
     "rtl/dpi_clock_gate.sv",
+    "rtl/dpi_depth_limits.sv",
     "rtl/dpi_dispatch.sv",
     "rtl/dpi_engine.sv",
     "rtl/dpi_match_arb.sv",
--- a/designs/dpi_slice.json
+++ b/designs/dpi_slice.json
@@ -5,6 +5,7 @@
     "rtl/dpi_bank_ram.sv",
     "rtl/dpi_class_map.sv",
     "rtl/dpi_clock_gate.sv",
+    "rtl/dpi_depth_limits.sv",
     "rtl/dpi_engine.sv",
     "rtl/dpi_meta_update.sv",
     "rtl/dpi_reporter.sv",
--- /dev/null
+++ b/rtl/dpi_depth_limits.sv
@@ -0,0 +1,74 @@
+// Depth limit registers
+
+module dpi_depth_limits
+  import dpi_pkg::*;
+(
+  input  logic                          clk,
+  input  logic                          scan_en,
+
+  // limit write
+  input  logic                          write_valid,
+  input  logic [3:0]                    write_index,
+  input  logic [15:0]                   write_limit,
+
+  // one read port for each engine
+  input  logic [ENGINES-1:0][3:0]       read_index,
+  output logic [ENGINES-1:0][15:0]      read_limit,
+
+  // largest of all limits
+  output logic [15:0]                   largest
+);
+
+  // The limits have no reset and keep their contents through a core reset.
+  // They are written so rarely that each is clock-gated instead of taking a
+  // load enable on every bit.
+  logic [DEPTH_LIMITS-1:0][15:0] limit;
+
+  for (genvar index = 0; index < DEPTH_LIMITS; index++) begin : limits
+    logic        gated_clk;
+    logic [15:0] limit_q;
+
+    dpi_clock_gate clock_gate (
+      .clk       (clk),
+      .enable    (write_valid && write_index == 4'(index)),
+      .scan_en   (scan_en),
+      .gated_clk (gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      limit_q <= write_limit;
+    end
+
+    assign limit[index] = limit_q;
+  end
+
+  for (genvar engine = 0; engine < ENGINES; engine++) begin : ports
+    assign read_limit[engine] = limit[read_index[engine]];
+  end
+
+  // Find the largest limit in two registered stages of four-way maxima.
+  // It follows a write two cycles later, and a core reset does not touch
+  // it. Depth writes are taken only while the block is drained and
+  // disabled, so no window can start in those two cycles.
+  logic [3:0][15:0] group_largest_q;
+  logic [15:0]      largest_q;
+
+  function automatic logic [15:0] largest_of_four(input logic [3:0][15:0] value);
+    logic [15:0] low;
+    logic [15:0] high;
+    low = value[0] > value[1] ? value[0] : value[1];
+    high = value[2] > value[3] ? value[2] : value[3];
+    return low > high ? low : high;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < 4; group++) begin
+      group_largest_q[group] <= largest_of_four({limit[4 * group + 3], limit[4 * group + 2],
+                                                 limit[4 * group + 1], limit[4 * group]});
+    end
+    largest_q <= largest_of_four(group_largest_q);
+  end
+
+  assign largest = largest_q;
+
+endmodule
--- a/rtl/dpi_engine.sv
+++ b/rtl/dpi_engine.sv
@@ -37,6 +37,11 @@
   input  logic [7:0]                         bank_write_word,
   input  logic [WORD_W-1:0]                  bank_write_data,
 
+  // depth limits
+  output logic [3:0]                         depth_index,
+  input  logic [15:0]                        depth_limit,
+  input  logic [15:0]                        largest_limit,
+
   // match records
   input  logic                               record_stall,
   output logic                               record_valid,
@@ -122,12 +127,16 @@
   logic [15:0] offset_q;
   logic [15:0] offset_next;
 
+  // record stage
+  logic                record_valid_q;
+  logic [RECORD_W-1:0] record_data_q;
+
   // gate the engine clock when idle
   logic busy;
   logic gate_enable;
 
   assign busy = fetch_active_q | return_q | word_valid_q | byte_valid_q | class_valid_q
-              | read_valid_q | entry_valid_q | write_enable_q;
+              | read_valid_q | entry_valid_q | record_valid_q | write_enable_q;
   assign gate_enable = rst | busy | start_valid | bank_write;
   assign idle = !busy;
 
@@ -433,15 +442,46 @@
     end
   end
 
-  // accept check
-  assign record_valid = entry_valid_q && entry_q[7];
-  assign record_data = {context_flow_q, entry_q[15:8], offset_q};
+  // accept check against the rule's depth limit
+  logic record_candidate;
+  logic within_limit;
+
+  assign depth_index = entry_q[15:12];
+  assign record_candidate = entry_valid_q && entry_q[7];
+  assign within_limit = offset_q <= depth_limit;
+
+  // Register the record after the depth check, to keep the limit select
+  // and compare off the reporter's queue write.
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      record_valid_q <= 1'b0;
+    end
+    else begin
+      record_valid_q <= record_candidate && within_limit;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (record_candidate) begin
+      record_data_q <= {context_flow_q, entry_q[15:8], offset_q};
+    end
+  end
+
+  assign record_valid = record_valid_q;
+  assign record_data = record_data_q;
+
+  // Abandon a window whose last byte lies past the largest limit. At the
+  // last entry the offset register holds that byte's position, and the
+  // slot header still holds the state the window arrived with.
+  logic abandon;
+
+  assign abandon = offset_q > largest_limit;
 
   // window advance
   assign finish_valid = entry_valid_q && entry_last_q;
   assign finish_slot = context_slot_q;
   assign finish_offset = offset_next;
-  assign finish_state = entry_q[STATE_W-1:0];
-  assign finish_done = context_closes_q;
+  assign finish_state = abandon ? slot_state[context_slot_q] : entry_q[STATE_W-1:0];
+  assign finish_done = abandon || context_closes_q;
 
 endmodule
--- a/rtl/dpi_pkg.sv
+++ b/rtl/dpi_pkg.sv
@@ -11,6 +11,7 @@
   localparam int WORDS = 8;
   localparam int ORDER_DEPTH = 72;
   localparam int LOAD_CYCLES = 16;
+  localparam int DEPTH_LIMITS = 16;
 
   // widths
   localparam int META_W = 64;
--- a/rtl/dpi_regs.sv
+++ b/rtl/dpi_regs.sv
@@ -25,8 +25,9 @@
 
   // table load
   output logic               load_start,
-  output logic               load_class,
-  output logic [12:0]        load_field,
+  output logic [1:0]         load_target,
+  output logic [3:0]         load_index,
+  output logic [15:0]        load_field,
   output logic [WORD_W-1:0]  table_word,
   input  logic               load_done
 );
@@ -126,6 +127,7 @@
   logic hit_table_hi;
   logic hit_table_write;
   logic hit_class_write;
+  logic hit_depth;
   logic write;
   logic table_request;
   logic table_allowed;
@@ -139,14 +141,16 @@
   assign hit_table_hi = front_addr_q == REG_TABLE_HI;
   assign hit_table_write = front_addr_q == REG_TABLE_WRITE;
   assign hit_class_write = front_addr_q == REG_CLASS_WRITE;
+  assign hit_depth = (front_addr_q >= REG_DEPTH_FIRST) & (front_addr_q <= REG_DEPTH_LAST);
 
   assign write = access & front_we_q;
-  assign table_request = write & (hit_table_write | hit_class_write);
+  assign table_request = write & (hit_table_write | hit_class_write | hit_depth);
   assign table_allowed = !enable & drained;
 
   assign load_start = table_request & table_allowed;
-  assign load_class = hit_class_write;
-  assign load_field = front_wdata_q[12:0];
+  assign load_target = hit_depth ? TARGET_DEPTH : hit_class_write ? TARGET_CLASS : TARGET_BANK;
+  assign load_index = front_addr_q[3:0];
+  assign load_field = front_wdata_q[15:0];
 
   // Acknowledge one cycle after the access, or once the table load has
   // reached every slice.
@@ -214,6 +218,16 @@
 
   assign table_word = {table_hi_q, table_lo_q};
 
+  // The slices cannot be read, so the depth limits are also kept here for
+  // read back. The copy is written as the broadcast starts and, like the
+  // slices' limits, has no reset.
+  logic [15:0] depth_q [DEPTH_LIMITS];
+
+  always_ff @(posedge clk) begin
+    if (load_start & hit_depth)
+      depth_q[front_addr_q[3:0]] <= front_wdata_q[15:0];
+  end
+
   // count the events
   logic        frame_event_q;
   logic        window_event_q;
@@ -281,6 +295,8 @@
       read_value = table_lo_q;
     if (hit_table_hi)
       read_value = table_hi_q;
+    if (hit_depth)
+      read_value[15:0] = depth_q[front_addr_q[3:0]];
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/dpi_reporter.sv
+++ b/rtl/dpi_reporter.sv
@@ -19,11 +19,11 @@
 
   localparam int DEPTH = 16;
 
-  // The stall flag is registered, so each engine can still deliver four
+  // The stall flag is registered, so each engine can still deliver five
   // records after the count that raises it: one in the cycle the flag is
-  // set, then those in the entry register, the bank read and the read being
-  // issued.
-  localparam int HEADROOM = 4 * ENGINES;
+  // set, then those in the record register, the entry register, the bank
+  // read and the read being issued.
+  localparam int HEADROOM = 5 * ENGINES;
 
   logic [DEPTH-1:0][RECORD_W-1:0] queue_q;
   logic [3:0]                     head_q;
--- a/rtl/dpi_slice.sv
+++ b/rtl/dpi_slice.sv
@@ -88,6 +88,9 @@
   logic [1:0]         bank_write_bank;
   logic [7:0]         bank_write_word;
   logic [WORD_W-1:0]  bank_write_data;
+  logic               depth_write;
+  logic [3:0]         depth_write_index;
+  logic [15:0]        depth_write_limit;
 
   dpi_slice_cfg cfg (
     .clk               (core_clk),
@@ -101,7 +104,10 @@
     .bank_write        (bank_write),
     .bank_write_bank   (bank_write_bank),
     .bank_write_word   (bank_write_word),
-    .bank_write_data   (bank_write_data)
+    .bank_write_data   (bank_write_data),
+    .depth_write       (depth_write),
+    .depth_write_index (depth_write_index),
+    .depth_write_limit (depth_write_limit)
   );
 
   // window store
@@ -184,6 +190,22 @@
     .read_class  (byte_class)
   );
 
+  // depth limits
+  logic [ENGINES-1:0][3:0]  depth_index;
+  logic [ENGINES-1:0][15:0] depth_limit;
+  logic [15:0]              largest_limit;
+
+  dpi_depth_limits depth (
+    .clk         (core_clk),
+    .scan_en     (scan_en),
+    .write_valid (depth_write),
+    .write_index (depth_write_index),
+    .write_limit (depth_write_limit),
+    .read_index  (depth_index),
+    .read_limit  (depth_limit),
+    .largest     (largest_limit)
+  );
+
   // scan engines
   logic                              record_stall;
   logic [ENGINES-1:0]                record_valid;
@@ -214,6 +236,9 @@
       .bank_write_bank (bank_write_bank),
       .bank_write_word (bank_write_word),
       .bank_write_data (bank_write_data),
+      .depth_index     (depth_index[engine]),
+      .depth_limit     (depth_limit[engine]),
+      .largest_limit   (largest_limit),
       .record_stall    (record_stall),
       .record_valid    (record_valid[engine]),
       .record_data     (record_data[engine]),
--- a/rtl/dpi_slice_cfg.sv
+++ b/rtl/dpi_slice_cfg.sv
@@ -20,7 +20,12 @@
   output logic                bank_write,
   output logic [1:0]          bank_write_bank,
   output logic [7:0]          bank_write_word,
-  output logic [WORD_W-1:0]   bank_write_data
+  output logic [WORD_W-1:0]   bank_write_data,
+
+  // depth limit write
+  output logic                depth_write,
+  output logic [3:0]          depth_write_index,
+  output logic [15:0]         depth_write_limit
 );
 
   logic              address_valid_q;
@@ -29,6 +34,7 @@
   logic [7:0]        index_q;
   logic              class_write_q;
   logic              bank_write_q;
+  logic              depth_write_q;
   logic [1:0]        write_bank_q;
   logic [7:0]        write_index_q;
   logic [WORD_W-1:0] data_q;
@@ -59,16 +65,17 @@
     end
   end
 
-  // Decode the target. Depth and reserved targets take no action in this
-  // revision.
+  // Decode the target. The reserved target takes no action.
   always_ff @(posedge clk) begin
     if (rst) begin
       class_write_q <= 1'b0;
       bank_write_q <= 1'b0;
+      depth_write_q <= 1'b0;
     end
     else begin
       class_write_q <= data_word && address_valid_q && target_q == TARGET_CLASS;
       bank_write_q <= data_word && address_valid_q && target_q == TARGET_BANK;
+      depth_write_q <= data_word && address_valid_q && target_q == TARGET_DEPTH;
     end
   end
 
@@ -87,5 +94,8 @@
   assign bank_write_bank = write_bank_q;
   assign bank_write_word = write_index_q;
   assign bank_write_data = data_q;
+  assign depth_write = depth_write_q;
+  assign depth_write_index = write_index_q[3:0];
+  assign depth_write_limit = data_q[15:0];
 
 endmodule
--- a/rtl/dpi_table_load.sv
+++ b/rtl/dpi_table_load.sv
@@ -8,8 +8,9 @@
 
   // write from the register port
   input  logic               start,
-  input  logic               class_target,
-  input  logic [12:0]        field,
+  input  logic [1:0]         target,
+  input  logic [3:0]         index,
+  input  logic [15:0]        field,
   input  logic [WORD_W-1:0]  table_word,
 
   // configuration words toward the column links
@@ -25,8 +26,9 @@
 
   logic               active_q;
   logic [CYCLE_W-1:0] cycle_q;
-  logic               class_q;
-  logic [12:0]        field_q;
+  logic [1:0]         target_q;
+  logic [3:0]         index_q;
+  logic [15:0]        field_q;
 
   // Count a fixed time that covers the column links, the slice input
   // register and the configuration decode.
@@ -48,7 +50,8 @@
 
   always_ff @(posedge clk) begin
     if (start) begin
-      class_q <= class_target;
+      target_q <= target;
+      index_q <= index;
       field_q <= field;
     end
   end
@@ -60,16 +63,21 @@
   always_comb begin
     address_word = '0;
     data_word = '0;
-    if (class_q) begin
-      address_word[15:14] = TARGET_CLASS;
-      address_word[7:0] = field_q[7:0];
-      data_word[CLASS_W-1:0] = field_q[12:8];
-    end
-    else begin
-      address_word[15:14] = TARGET_BANK;
-      address_word[9:0] = field_q[9:0];
-      data_word = table_word;
-    end
+    address_word[15:14] = target_q;
+    case (target_q)
+      TARGET_CLASS: begin
+        address_word[7:0] = field_q[7:0];
+        data_word[CLASS_W-1:0] = field_q[12:8];
+      end
+      TARGET_DEPTH: begin
+        address_word[3:0] = index_q;
+        data_word[15:0] = field_q;
+      end
+      default: begin
+        address_word[9:0] = field_q[9:0];
+        data_word = table_word;
+      end
+    endcase
   end
 
   assign cfg_valid = active_q & (cycle_q < CYCLE_W'(2));
--- a/rtl/lobelia_dpi.sv
+++ b/rtl/lobelia_dpi.sv
@@ -89,8 +89,9 @@
   logic               order_push;
   logic [2:0]         order_slice;
   logic               load_start;
-  logic               load_class;
-  logic [12:0]        load_field;
+  logic [1:0]         load_target;
+  logic [3:0]         load_index;
+  logic [15:0]        load_field;
   logic [WORD_W-1:0]  table_word;
   logic               load_done;
   logic               cfg_valid;
@@ -172,7 +173,8 @@
     .window_sent (window_sent),
     .record_sent (record_sent),
     .load_start  (load_start),
-    .load_class  (load_class),
+    .load_target (load_target),
+    .load_index  (load_index),
     .load_field  (load_field),
     .table_word  (table_word),
     .load_done   (load_done)
@@ -183,7 +185,8 @@
     .clk          (core_clk),
     .rst_n        (core_reset_n),
     .start        (load_start),
-    .class_target (load_class),
+    .target       (load_target),
+    .index        (load_index),
     .field        (load_field),
     .table_word   (table_word),
     .cfg_valid    (cfg_valid),
