z-range flag in bit 254 of the ROI word, formed in the output queue

--- a/rtl/top/output_queue.sv
+++ b/rtl/top/output_queue.sv
@@ -48,6 +48,30 @@
         end
     end
 
+    // z-range flag
+    // Bit 254 is set when a layer's z window reaches an end of the signed
+    // range. The tiles send it as 0, so the word takes it here.
+    localparam int LAYER_BITS  = 56;
+    localparam int Z_LOW_AT    = 32;
+    localparam int Z_HIGH_AT   = 44;
+
+    logic         z_edge;
+    logic [255:0] in_word;
+
+    always_comb begin
+        z_edge = 1'b0;
+        for (int layer = 0; layer < LAYERS; layer++) begin
+            if (in_data[LAYER_BITS*layer+Z_LOW_AT +: Z_BITS] == {1'b1, {(Z_BITS-1){1'b0}}}) begin
+                z_edge = 1'b1;
+            end
+            if (in_data[LAYER_BITS*layer+Z_HIGH_AT +: Z_BITS] == {1'b0, {(Z_BITS-1){1'b1}}}) begin
+                z_edge = 1'b1;
+            end
+        end
+    end
+
+    assign in_word = {in_data[255], z_edge, in_data[253:0]};
+
     assign room = ({1'b0, spare_used} + {2'b0, head_valid} + {2'b0, grant_valid} + {2'b0, column_valid}) < 3'(OUT_QUEUE_DEPTH);
 
     // output register
@@ -70,8 +94,8 @@
         end
     end
 
-    assign taken_data  = spare_any ? spare_head : in_data;
-    assign held_data   = head_valid ? roi_data : in_data;
+    assign taken_data  = spare_any ? spare_head : in_word;
+    assign held_data   = head_valid ? roi_data : in_word;
     assign taken_valid = in_valid | spare_any;
     assign held_valid  = in_valid | head_valid;
 
@@ -108,7 +132,7 @@
 
     always_ff @(posedge clk) begin
         if (push) begin
-            spare[write_pointer] <= in_data;
+            spare[write_pointer] <= in_word;
         end
     end
 
