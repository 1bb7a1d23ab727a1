--- a/model/icr_model.sv
+++ b/model/icr_model.sv
@@ -12,6 +12,8 @@
     int unsigned rehits;
     int unsigned overflows;
     int unsigned discards;
+    bit          status_new;   // FRAME's status bits just after this frame's snapshot
+    bit          status_lost;
   } frame_counts_t;
 
   // Register addresses
@@ -25,7 +27,7 @@
   localparam bit [7:0] ADDRESS_ID        = 8'h07;
 
   localparam bit [9:0] CEILING_RESET = 10'd600;
-  localparam bit [3:0] METAL_REVISION = 4'd2;  // ID bits 3:0, raised by every release that changes the layout
+  localparam bit [3:0] METAL_REVISION = 4'd3;  // ID bits 3:0, raised by every release that changes the layout
 
   function automatic bit [31:0] make_event(int row, int column, int tag, int charge);
     bit [31:0] word;
@@ -36,6 +38,15 @@
     return word;
   endfunction
 
+  // Status bits {LOST, NEW} of FRAME after one clk_ring edge, with or without a snapshot and a read of FRAME
+  function automatic bit [1:0] frame_status_next(bit [1:0] status, bit capture, bit read_frame);
+    bit status_new;
+    bit status_lost;
+    status_new = capture || (status[0] && !read_frame);
+    status_lost = !read_frame && (status[1] || (capture && status[0]));
+    return {status_lost, status_new};
+  endfunction
+
   class icr_model;
 
     int ring_depth;
@@ -48,6 +59,8 @@
     bit [15:0] overflows_register;
     bit [15:0] discards_register;
     bit        frame_done_register;
+    bit        frame_new_register;
+    bit        frame_lost_register;
     bit [5:0]  frame_tag_register;
 
     // CONFIGURATION IN USE
@@ -142,6 +155,8 @@
       overflows_register = 0;
       discards_register = 0;
       frame_done_register = 0;
+      frame_new_register = 0;
+      frame_lost_register = 0;
       frame_tag_register = 0;
     endfunction
 
@@ -159,13 +174,31 @@
         ADDRESS_REHITS:    return rehits_register;
         ADDRESS_OVERFLOWS: return overflows_register;
         ADDRESS_DISCARDS:  return discards_register;
-        ADDRESS_FRAME:     return {frame_done_register, 9'd0, frame_tag_register};
+        ADDRESS_FRAME:     return {frame_done_register, frame_lost_register, frame_new_register, 7'd0,
+                                   frame_tag_register};
         ADDRESS_ID:        return identifier();
         default:           return 16'd0;
       endcase
     endfunction
 
-    // Returns the register's value after the write, as the ring response carries it
+    function void status_edge(bit capture, bit read_frame);
+      bit [1:0] status;
+      status = frame_status_next({frame_lost_register, frame_new_register}, capture, read_frame);
+      frame_lost_register = status[1];
+      frame_new_register = status[0];
+    endfunction
+
+    // A read taken at hop 0 returns the value before its edge, and a read of FRAME clears the status bits
+    function bit [15:0] take_read(bit [7:0] address);
+      bit [15:0] value;
+      value = read_register(address);
+      if (address == ADDRESS_FRAME) begin
+        status_edge(0, 1);
+      end
+      return value;
+    endfunction
+
+    // Returns the register's value after the write, as the ring response carries it. A write clears nothing.
     function bit [15:0] write_register(bit [7:0] address, bit [15:0] data);
       if (address == ADDRESS_CONTROL) begin
         merge_enable_register = data[0];
@@ -203,6 +236,9 @@
       counts.rehits = rehits;
       counts.overflows = overflows;
       counts.discards = discards;
+      status_edge(1, 0);
+      counts.status_new = frame_new_register;
+      counts.status_lost = frame_lost_register;
       frames.push_back(counts);
       frames_done++;
 
