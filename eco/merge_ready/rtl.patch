diff --git a/rtl/tok_val_merge.sv b/rtl/tok_val_merge.sv
index 3e11c1b..f2ef0f6 100644
--- a/rtl/tok_val_merge.sv
+++ b/rtl/tok_val_merge.sv
@@ -3,8 +3,11 @@
 // port; the lane's ready is a register that opens one of them, so a word
 // goes from the lane pin into a register with no logic on the way. A lane
 // with a whole chunk staged asks for the beat register, which serves the
-// asking lanes round-robin. val_flush_ok tells the lanes whether a partial
-// chunk may be written now.
+// asking lanes round-robin. A lane's ready stays high on its staged chunk
+// when that chunk is sure to be granted in the next cycle, so the first word
+// of the next chunk loads at the edge that grants it and a lane alone passes
+// one word per cycle. val_flush_ok tells the lanes whether a partial chunk
+// may be written now.
 
 module tok_val_merge #(
     parameter int LANES = 8
@@ -46,12 +49,50 @@ module tok_val_merge #(
     logic [LANES-1:0][255:0] second_data;
     logic [LANES-1:0][5:0]   second_bytes;
     logic [LANES-1:0]        grant;
+    logic                    advance;
 
     assign lane_tready = open_q;
 
+    // Next state of the staging
+    // A word taken on the first register starts a chunk, or ends it if it is
+    // marked, and a word taken on the second register ends it. A chunk leaves
+    // at the edge that grants it.
+    logic [LANES-1:0] take;
+    logic [LANES-1:0] second_next;
+    logic [LANES-1:0] complete_next;
+
+    assign take = lane_tvalid & open_q;
+
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_next
+        assign second_next[lane] = take[lane] ? ~second_q[lane] & ~lane_tend[lane] : second_q[lane];
+        assign complete_next[lane] = take[lane] ? second_q[lane] | lane_tend[lane]
+                                                : complete_q[lane] & ~grant[lane];
+    end
+
+    // Grant in the next cycle
+    // A staged chunk is sure to be granted in the next cycle when no other
+    // lane can hold one then and the beat register will advance. A lane can
+    // hold a chunk in the next cycle if it holds one now or takes a word now.
+    // The register advances if it will be empty, or if it is empty now and
+    // the output slice is ready, since nothing can then fill the slice's
+    // spare entry. The round-robin order is left out, so that the lane pins
+    // reach the ready registers through a few gates only.
+    logic [LANES-1:0] busy;
+    logic [LANES-1:0] others_busy;
+    logic             beat_valid_next;
+    logic             advance_next;
+
+    assign busy = complete_q | take;
+
+    for (genvar lane = 0; lane < LANES; lane++) begin : g_others
+        assign others_busy[lane] = |(busy & ~(LANES'(1) << lane));
+    end
+
+    assign beat_valid_next = advance ? |complete_q : beat_valid;
+    assign advance_next = ~beat_valid_next | (beat_ready & ~beat_valid);
+
     // Per-lane staging
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-        logic         take;
         logic         first_clk;
         logic         second_clk;
         logic [255:0] first_word;
@@ -60,25 +101,15 @@ module tok_val_merge #(
         logic [255:0] second_word;
         logic [5:0]   second_count;
 
-        assign take = lane_tvalid[lane] & open_q[lane];
-
         always_ff @(posedge clk) begin
             if (!rst_n) begin
                 open_q[lane] <= 1'b1;
                 second_q[lane] <= 1'b0;
                 complete_q[lane] <= 1'b0;
-            end else if (grant[lane]) begin
-                open_q[lane] <= 1'b1;
-                second_q[lane] <= 1'b0;
-                complete_q[lane] <= 1'b0;
-            end else if (take) begin
-                if (second_q[lane] || lane_tend[lane]) begin
-                    open_q[lane] <= 1'b0;
-                    second_q[lane] <= 1'b0;
-                    complete_q[lane] <= 1'b1;
-                end else begin
-                    second_q[lane] <= 1'b1;
-                end
+            end else begin
+                open_q[lane] <= ~complete_next[lane] | (advance_next & ~others_busy[lane]);
+                second_q[lane] <= second_next[lane];
+                complete_q[lane] <= complete_next[lane];
             end
         end
 
@@ -122,7 +153,6 @@ module tok_val_merge #(
     logic [LANES-1:0] masked;
     logic [LANES-1:0] candidates;
     logic [LANES-1:0] pick;
-    logic             advance;
 
     assign advance = ~beat_valid | beat_ready;
     assign masked = complete_q & after_last_q;
