--- a/rtl/tok_array.sv
+++ b/rtl/tok_array.sv
@@ -276,6 +276,7 @@
     logic [63:0]  val_beat_keep;
     logic [2:0]   val_beat_id;
     logic         val_beat_ready;
+    logic         val_beat_ready_next;
 
     tok_val_merge #(
         .LANES (LANES)
@@ -293,7 +294,8 @@
         .beat_data     (val_beat_data),
         .beat_keep     (val_beat_keep),
         .beat_id       (val_beat_id),
-        .beat_ready    (val_beat_ready)
+        .beat_ready    (val_beat_ready),
+        .beat_ready_next (val_beat_ready_next)
     );
 
     tok_out_slice #(
@@ -306,6 +308,7 @@
         .in_valid  (val_beat_valid),
         .in_data   ({val_beat_id, val_beat_keep, val_beat_data}),
         .in_ready  (val_beat_ready),
+        .in_ready_next (val_beat_ready_next),
         .out_valid (val_tvalid),
         .out_data  ({val_tid, val_tkeep, val_tdata}),
         .out_ready (val_tready)
@@ -348,6 +351,7 @@
         .in_valid  (off_beat_valid),
         .in_data   ({off_beat_id, off_beat_user, off_beat_keep, off_beat_data}),
         .in_ready  (off_beat_ready),
+        .in_ready_next (),
         .out_valid (off_tvalid),
         .out_data  ({off_tid, off_tuser, off_tkeep, off_tdata}),
         .out_ready (off_tready)
--- a/rtl/tok_out_slice.sv
+++ b/rtl/tok_out_slice.sv
@@ -3,6 +3,7 @@
 // ready completes a transfer, so the pin ready only has to reach one clock
 // gate. The second entry catches the beat that was already on its way when
 // the output stalled, which lets the ready back to the merge be a register.
+// The merge also reads that register's next state to plan a cycle ahead.
 
 module tok_out_slice #(
     parameter int WIDTH = 8
@@ -15,6 +16,7 @@
     input  logic             in_valid,
     input  logic [WIDTH-1:0] in_data,
     output logic             in_ready,
+    output logic             in_ready_next,
 
     output logic             out_valid,
     output logic [WIDTH-1:0] out_data,
@@ -68,14 +70,13 @@
         skid_data <= in_data;
     end
 
+    logic skid_valid_next;
+
+    assign skid_valid_next = rst_n & ~out_free & (skid_valid | in_fire);
+    assign in_ready_next = ~skid_valid_next;
+
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
-            skid_valid <= 1'b0;
-        end else if (skid_valid) begin
-            skid_valid <= ~out_free;
-        end else begin
-            skid_valid <= in_fire & ~out_free;
-        end
+        skid_valid <= skid_valid_next;
     end
 
 endmodule
--- a/rtl/tok_val_merge.sv
+++ b/rtl/tok_val_merge.sv
@@ -4,10 +4,10 @@
 // goes from the lane pin into a register with no logic on the way. A lane
 // with a whole chunk staged asks for the beat register, which serves the
 // asking lanes round-robin. A lane's ready stays high on its staged chunk
-// when that chunk is sure to be granted in the next cycle, so the first word
-// of the next chunk loads at the edge that grants it and a lane alone passes
-// one word per cycle. val_flush_ok tells the lanes whether a partial chunk
-// may be written now.
+// when that chunk will be granted in the next cycle, so the first word of
+// the next chunk loads at the edge that grants it and a lane passes one word
+// per cycle whenever the beat register has room for it. val_flush_ok tells
+// the lanes whether a partial chunk may be written now.
 
 module tok_val_merge #(
     parameter int LANES = 8
@@ -27,7 +27,8 @@
     output logic [511:0]            beat_data,
     output logic [63:0]             beat_keep,
     output logic [2:0]              beat_id,
-    input  logic                    beat_ready
+    input  logic                    beat_ready,
+    input  logic                    beat_ready_next
 );
 
     // Byte count to keep mask
@@ -70,26 +71,22 @@
     end
 
     // Grant in the next cycle
-    // A staged chunk is sure to be granted in the next cycle when no other
-    // lane can hold one then and the beat register will advance. A lane can
-    // hold a chunk in the next cycle if it holds one now or takes a word now.
-    // The register advances if it will be empty, or if it is empty now and
-    // the output slice is ready, since nothing can then fill the slice's
-    // spare entry. The round-robin order is left out, so that the lane pins
-    // reach the ready registers through a few gates only.
-    logic [LANES-1:0] busy;
-    logic [LANES-1:0] others_busy;
+    // The round-robin choice is made a cycle early, on the next state of the
+    // staging flags, the round-robin order and the beat register, and on the
+    // output slice's ready of the next cycle. A lane's ready then stays high
+    // on a staged chunk exactly when the chunk leaves at the next edge.
+    logic [LANES-1:0] after_last_next;
     logic             beat_valid_next;
     logic             advance_next;
-
-    assign busy = complete_q | take;
-
-    for (genvar lane = 0; lane < LANES; lane++) begin : g_others
-        assign others_busy[lane] = |(busy & ~(LANES'(1) << lane));
-    end
+    logic [LANES-1:0] masked_next;
+    logic [LANES-1:0] candidates_next;
+    logic [LANES-1:0] grant_next;
 
     assign beat_valid_next = advance ? |complete_q : beat_valid;
-    assign advance_next = ~beat_valid_next | (beat_ready & ~beat_valid);
+    assign advance_next = ~beat_valid_next | beat_ready_next;
+    assign masked_next = complete_next & after_last_next;
+    assign candidates_next = (|masked_next) ? masked_next : complete_next;
+    assign grant_next = advance_next ? candidates_next & (~candidates_next + LANES'(1)) : '0;
 
     // Per-lane staging
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -107,7 +104,7 @@
                 second_q[lane] <= 1'b0;
                 complete_q[lane] <= 1'b0;
             end else begin
-                open_q[lane] <= ~complete_next[lane] | (advance_next & ~others_busy[lane]);
+                open_q[lane] <= ~complete_next[lane] | grant_next[lane];
                 second_q[lane] <= second_next[lane];
                 complete_q[lane] <= complete_next[lane];
             end
@@ -160,13 +157,20 @@
     assign pick = candidates & (~candidates + LANES'(1));
     assign grant = advance ? pick : '0;
 
+    always_comb begin
+        after_last_next = after_last_q;
+        if (|grant) begin
+            for (int i = 0; i < LANES; i++) begin
+                after_last_next[i] = (i > 0) && (|(grant & LANES'((1 << i) - 1)));
+            end
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             after_last_q <= '0;
-        end else if (|grant) begin
-            for (int i = 0; i < LANES; i++) begin
-                after_last_q[i] <= (i > 0) && (|(grant & LANES'((1 << i) - 1)));
-            end
+        end else begin
+            after_last_q <= after_last_next;
         end
     end
 
@@ -214,8 +218,8 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             beat_valid <= 1'b0;
-        end else if (advance) begin
-            beat_valid <= |complete_q;
+        end else begin
+            beat_valid <= beat_valid_next;
         end
     end
 
