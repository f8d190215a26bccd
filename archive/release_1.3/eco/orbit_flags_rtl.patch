Error flags of the current orbit, cleared two edges after the strobe that applies an orbit reset

--- a/rtl/top/crossing_control.sv
+++ b/rtl/top/crossing_control.sv
@@ -35,7 +35,10 @@
     output logic [2:0]             slot_clear_index,
     output logic [3:0]             written_pointer,
     output logic [RING*BCID_BITS-1:0] slot_bcid,
-    output logic                   ring_drop
+    output logic                   ring_drop,
+
+    // strobe that applies an orbit reset
+    output logic                   orbit_start
 );
 
     logic [BCID_BITS-1:0] bcid;
@@ -128,6 +131,7 @@
     assign slot_clear       = strobe & new_kept;
     assign slot_clear_index = take_pointer[2:0];
     assign ring_drop        = strobe & aligned_after & ring_full;
+    assign orbit_start      = strobe & pending_now;
 
     // The last beat of a closing crossing reaches its macro at the third edge
     // after the strobe edge, and the written pointer moves at that edge.
--- a/rtl/top/error_flags.sv
+++ b/rtl/top/error_flags.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// error_flags.sv    Sticky error flags at the east edge
+// error_flags.sv    Error flags of the current orbit at the east edge
 // ============================================================================
 
 module error_flags (
@@ -10,6 +10,7 @@
     input  logic       crossing_dropped,
     input  logic       hits_dropped,
     input  logic       config_dropped,
+    input  logic       orbit_start,
 
     output logic [3:0] stat_err
 );
@@ -17,18 +18,37 @@
     // Events are registered in the west block and cross the die in the next
     // cycle, well inside the eight edges that a flag may take.
     logic [3:0] events;
+    logic       orbit_started;
+
+    // The strobe and orbit reset are registered in the west block, so an
+    // orbit reset applied at strobe edge C is registered here at C+1, beside
+    // the events, and the flags fall at edge C+2. The events judged at C
+    // reach the flags at that edge and fall with them, except the dropped
+    // crossing that C opens, which belongs to the new orbit. An event judged
+    // at C+1 or later reaches the flags after the fall and stays. Dropped
+    // hits come from the writers' stage one edge behind the other events, so
+    // those judged at C are kept out of events at C+2 instead.
+    //
+    // orbit_started has no reset, because a spare flop has no reset pin. Its
+    // input comes from registers that the first reset edge clears, so it is
+    // 0 after the next edge.
+    always_ff @(posedge clk) begin
+        orbit_started <= orbit_start;
+    end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             events <= '0;
         end else begin
-            events <= {config_dropped, hits_dropped, crossing_dropped, beat_dropped};
+            events <= {config_dropped, hits_dropped & ~orbit_started, crossing_dropped, beat_dropped};
         end
     end
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             stat_err <= '0;
+        end else if (orbit_started) begin
+            stat_err <= {2'b00, events[1], 1'b0};
         end else begin
             stat_err <= stat_err | events;
         end
--- a/rtl/top/malabo_roi.sv
+++ b/rtl/top/malabo_roi.sv
@@ -101,6 +101,7 @@
     logic [3:0]                written_pointer;
     logic [RING*BCID_BITS-1:0] slot_bcid;
     logic                      ring_drop;
+    logic                      orbit_start;
     logic [3:0]                release_pointer;
 
     crossing_control crossings (
@@ -126,7 +127,8 @@
         .slot_clear_index (slot_clear_index),
         .written_pointer  (written_pointer),
         .slot_bcid        (slot_bcid),
-        .ring_drop        (ring_drop)
+        .ring_drop        (ring_drop),
+        .orbit_start      (orbit_start)
     );
 
     // ========================================================================
@@ -955,6 +957,7 @@
         .crossing_dropped (ring_drop),
         .hits_dropped     (outer_overflow | inner_overflow),
         .config_dropped   (config_error),
+        .orbit_start      (orbit_start),
         .stat_err         (stat_err)
     );
 
