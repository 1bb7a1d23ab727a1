--- a/rtl/icr_ring.sv
+++ b/rtl/icr_ring.sv
@@ -33,9 +33,9 @@
   localparam logic [7:0]  ADDRESS_ID        = 8'h07;
   localparam logic [9:0]  CEILING_RESET     = 10'd600;
 
-  // Block code 0x1C, ring depth in bits 7:4, metal revision in bits 3:0 (2 for release 1.1)
+  // Block code 0x1C, ring depth in bits 7:4, metal revision in bits 3:0 (3 for release 1.2)
   localparam logic [15:0] IDENTIFIER        = 16'h1C00 | 16'(RING_DEPTH << 4);
-  localparam logic [3:0]  REVISION          = 4'd2;
+  localparam logic [3:0]  REVISION          = 4'd3;
 
   // CROSSING SIGNALS
   logic        config_request;      // clk_ring, config_data is stable while it is high
@@ -67,6 +67,8 @@
   logic        config_idle;
   logic        config_start;
   logic        snapshot_capture;
+  logic        frame_new;           // a snapshot was written since FRAME was last read
+  logic        frame_lost;          // a snapshot was overwritten before FRAME was read
 
   logic [3:0]  word_hop;
   logic        word_write;
@@ -78,6 +80,8 @@
   logic        word_addressed;
   logic        write_control;
   logic        write_ceiling;
+  logic        frame_select;
+  logic        frame_clear;
   logic [15:0] register_value;
   logic [31:0] word_out;
   logic [3:0]  revision_value;
@@ -115,6 +119,10 @@
   assign write_control  = word_addressed && word_write && (word_address == ADDRESS_CONTROL);
   assign write_ceiling  = word_addressed && word_write && (word_address == ADDRESS_CEILING);
 
+  // A write to FRAME is answered with both status bits and clears neither.
+  assign frame_select = word_addressed && (word_address == ADDRESS_FRAME);
+  assign frame_clear  = frame_select && !word_write;
+
   // Each bit is changed in metal alone by moving its load to the other tie of its pair.
   for (genvar index = 0; index < 4; index++) begin : revision
     icr_revision_bit #(.VALUE(REVISION[index])) revision_bit (
@@ -131,7 +139,7 @@
       ADDRESS_REHITS:    register_value = rehits;
       ADDRESS_OVERFLOWS: register_value = overflows;
       ADDRESS_DISCARDS:  register_value = discards;
-      ADDRESS_FRAME:     register_value = {frame_done, 9'd0, frame_tag};
+      ADDRESS_FRAME:     register_value = {frame_done, frame_lost, frame_new, 7'd0, frame_tag};
       ADDRESS_ID:        register_value = {IDENTIFIER[15:4], revision_value};
       default:           register_value = 16'd0;
     endcase
@@ -193,6 +201,17 @@
     end
   end
 
+  // Status bits of FRAME, cleared by a read of it
+  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n) begin
+      frame_new  <= 1'b0;
+      frame_lost <= 1'b0;
+    end else begin
+      frame_new  <= snapshot_capture || (frame_new && !frame_clear);
+      frame_lost <= !frame_clear && (frame_lost || (snapshot_capture && frame_new));
+    end
+  end
+
   always_ff @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
       snapshot_acknowledge <= 1'b0;
