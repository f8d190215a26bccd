Testbench checks of the error flags of the current orbit

--- a/tb/malabo_roi_tb.sv
+++ b/tb/malabo_roi_tb.sv
@@ -38,6 +38,8 @@
 
     localparam logic [3:0] RECORD_CROSSING = 4'h1;
     localparam logic [3:0] RECORD_ROI      = 4'h2;
+    localparam logic [3:0] RECORD_ORBIT    = 4'h3;
+    localparam logic [3:0] RECORD_FLAG     = 4'h4;
     localparam logic [3:0] RECORD_COUNT    = 4'hF;
 
     localparam int KEEP   = 0;
@@ -51,6 +53,7 @@
     localparam int LATENCY_LIMIT   = 13;
     localparam int RATE_LIMIT      = 28;
     localparam int FLAG_EDGES      = 8;
+    localparam int FALL_EDGES      = 2;
 
     // ------------------------------------------------------------------------
     // Design under test
@@ -140,6 +143,8 @@
     int           flag_bit    [EVENT_MAX];
     logic         flag_must   [EVENT_MAX];
     int           flag_count;
+    int           orbit_start [EVENT_MAX];
+    int           orbit_starts;
 
     // beats and ready-low windows per stream (0 outer, 1 inner)
     logic [255:0] beat_word   [2][BEAT_MAX];
@@ -246,6 +251,7 @@
         orbit_count  = 0;
         ready_count  = 0;
         flag_count   = 0;
+        orbit_starts = 0;
         beat_count   = '{0, 0};
         low_count    = '{0, 0};
         end_edge     = 0;
@@ -304,12 +310,9 @@
                     ready_level[ready_count] = record[40];
                     ready_count++;
                 end
-                OP_FLAG: begin
-                    flag_edge[flag_count] = edge_value;
-                    flag_bit[flag_count]  = int'(record[41:40]);
-                    flag_must[flag_count] = record[42];
-                    flag_count++;
-                end
+                // only the first causes after each reset; the expectations
+                // list the first cause in each orbit
+                OP_FLAG: ;
                 OP_LATENCY: latency_crossing = argument;
                 OP_MEASURE: begin
                     if (windows < WINDOW_MAX) begin
@@ -390,13 +393,21 @@
                     roi_first[key] = roi_count;
                 end
                 roi_count++;
+            end else if (entry[3:0] == RECORD_ORBIT) begin
+                orbit_start[orbit_starts] = int'(entry[27:4]);
+                orbit_starts++;
+            end else if (entry[3:0] == RECORD_FLAG) begin
+                flag_edge[flag_count] = int'(entry[27:4]);
+                flag_bit[flag_count]  = int'(entry[29:28]);
+                flag_must[flag_count] = entry[30];
+                flag_count++;
             end else begin
                 fail("unknown expectation record");
             end
         end
         if (reset_count >= EVENT_MAX || strobe_count >= EVENT_MAX || orbit_count >= EVENT_MAX
                 || trains >= EVENT_MAX || windows > WINDOW_MAX || solids > SOLID_MAX
-                || ready_count >= EVENT_MAX || flag_count >= EVENT_MAX
+                || ready_count >= EVENT_MAX || flag_count >= EVENT_MAX || orbit_starts >= EVENT_MAX
                 || low_count[0] >= EVENT_MAX || low_count[1] >= EVENT_MAX
                 || beat_count[0] >= BEAT_MAX || beat_count[1] >= BEAT_MAX
                 || crossing_count >= CROSSING_MAX || roi_count >= EXPECT_MAX)
@@ -432,6 +443,7 @@
     int   orbit_position  = 0;
     int   ready_position  = 0;
     int   flag_position   = 0;
+    int   start_position  = 0;
     int   low_position [2] = '{0, 0};
     int   beat_head    [2] = '{0, 0};
     int   first_reset = -1;
@@ -676,8 +688,32 @@
                 end
     endtask
 
-    task automatic judge_flags(input int edge_value);
+    // A flag shows the causes of the current orbit. The orbit reset applied
+    // at strobe edge C ends the old orbit at edge C+2. From then on only a
+    // cause judged after C, or the crossing that C opens, may set a flag.
+    task automatic note_flag(input int position);
         int bit_index;
+        int due;
+        bit_index = flag_bit[position];
+        due = flag_edge[position] + FLAG_EDGES + 1;
+        flag_allowed[bit_index] = 1'b1;
+        if (flag_must[position] && (flag_due[bit_index] == 0 || due < flag_due[bit_index]))
+            flag_due[bit_index] = due;
+    endtask
+
+    task automatic open_orbit(input int start);
+        for (int bit_index = 0; bit_index < 4; bit_index++) begin
+            flag_allowed[bit_index] = 1'b0;
+            flag_due[bit_index] = 0;
+        end
+        for (int position = flag_position - 1; position >= 0 && flag_edge[position] >= start; position--)
+            if (flag_edge[position] > last_reset && (flag_edge[position] > start || flag_bit[position] == 1))
+                note_flag(position);
+    endtask
+
+    task automatic judge_flags(input int edge_value);
+        int   bit_index;
+        logic fall;
         if (reset_earlier) begin
             for (bit_index = 0; bit_index < 4; bit_index++) begin
                 flag_allowed[bit_index] = 1'b0;
@@ -685,13 +721,17 @@
             end
         end
         while (flag_position < flag_count && flag_edge[flag_position] < edge_value) begin
-            if (flag_edge[flag_position] > last_reset) begin
-                flag_allowed[flag_bit[flag_position]] = 1'b1;
-                if (flag_must[flag_position] && flag_due[flag_bit[flag_position]] == 0)
-                    flag_due[flag_bit[flag_position]] = flag_edge[flag_position] + FLAG_EDGES + 1;
-            end
+            if (flag_edge[flag_position] > last_reset)
+                note_flag(flag_position);
             flag_position++;
         end
+        fall = 1'b0;
+        while (start_position < orbit_starts && orbit_start[start_position] + FALL_EDGES < edge_value) begin
+            open_orbit(orbit_start[start_position]);
+            if (orbit_start[start_position] + FALL_EDGES == edge_value - 1)
+                fall = 1'b1;
+            start_position++;
+        end
         if ($isunknown(stat_err)) begin
             fail("stat_err unknown");
             return;
@@ -703,19 +743,20 @@
             return;
         end
 
-        // A sticky flag's miss is reported once, so that the run still
+        // A flag's miss is reported once an orbit, so that the run still
         // reaches its final checks and figures.
         for (bit_index = 0; bit_index < 4; bit_index++) begin
             if (stat_err[bit_index] && !flag_allowed[bit_index]) begin
-                fail($sformatf("stat_err[%0d] set without a cause", bit_index));
+                fail($sformatf("stat_err[%0d] set without a cause in its orbit", bit_index));
                 flag_allowed[bit_index] = 1'b1;
             end
             if (!stat_err[bit_index] && flag_due[bit_index] != 0 && edge_value >= flag_due[bit_index]) begin
                 fail($sformatf("stat_err[%0d] not set within %0d edges", bit_index, FLAG_EDGES));
                 flag_due[bit_index] = 0;
             end
-            if (!stat_err[bit_index] && flags_before[bit_index])
-                fail($sformatf("stat_err[%0d] fell without a reset", bit_index));
+            if (!stat_err[bit_index] && flags_before[bit_index] && !fall)
+                fail($sformatf("stat_err[%0d] fell without a reset, or not %0d edges after an orbit reset",
+                               bit_index, FALL_EDGES));
         end
         flags_before = stat_err;
     endtask
