--- a/rtl/tok_lane.sv
+++ b/rtl/tok_lane.sv
@@ -303,6 +303,8 @@
         .cfg_adopt       (cfg_adopt),
         .cfg_active      (cfg_active),
         .beat_accepted   (skid_valid),
+        .beat_last       (skid_last),
+        .beat_ends       (skid_user[31:0]),
         .records_written (records_written),
         .in_level        (in_level),
         .val_level       (val_level),
--- a/rtl/tok_lane_regs.sv
+++ b/rtl/tok_lane_regs.sv
@@ -32,6 +32,8 @@
 
     // Lane activity
     input  logic        beat_accepted,
+    input  logic        beat_last,
+    input  logic [31:0] beat_ends,
     input  logic [1:0]  records_written,
     input  logic [7:0]  in_level,
     input  logic [7:0]  val_level,
@@ -57,7 +59,7 @@
     localparam logic [3:0] ADDR_VAL_MAX    = 4'd13;
     localparam logic [3:0] ADDR_OFF_MAX    = 4'd14;
 
-    localparam int STATS_WIDTH = 32 + 32 + 8 + 8 + 7;
+    localparam int STATS_WIDTH = 1 + 32 + 32 + 8 + 8 + 7;
 
     // ------------------------------------------------------------------
     // Ring side
@@ -137,8 +139,9 @@
     logic [7:0]  copy_in_max;
     logic [7:0]  copy_val_max;
     logic [6:0]  copy_off_max;
+    logic        copy_last_error;
 
-    assign {copy_beats, copy_records, copy_in_max, copy_val_max, copy_off_max} = stats_copy;
+    assign {copy_last_error, copy_beats, copy_records, copy_in_max, copy_val_max, copy_off_max} = stats_copy;
 
     // Status from the clk side
     logic active_ring;
@@ -196,7 +199,7 @@
             ADDR_PART:       rd_data = shadow_part;
             ADDR_ENABLE:     rd_data = {15'd0, shadow_enable};
             ADDR_COMMIT:     rd_data = {15'd0, commit_pending};
-            ADDR_STATUS:     rd_data = {14'd0, commit_pending, active_ring};
+            ADDR_STATUS:     rd_data = {13'd0, copy_last_error, commit_pending, active_ring};
             ADDR_BEATS_LO:   rd_data = copy_beats[15:0];
             ADDR_BEATS_HI:   rd_data = beats_high;
             ADDR_RECORDS_LO: rd_data = copy_records[15:0];
@@ -353,6 +356,18 @@
         end
     end
 
+    // Protocol error: a last beat that holds no terminator. It reads the
+    // registered beat, so the lane's input pins keep their loads.
+    logic last_error;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            last_error <= 1'b0;
+        end else if (beat_accepted && beat_last && (beat_ends == 32'd0)) begin
+            last_error <= 1'b1;
+        end
+    end
+
     // Statistics handshake, clk side
     always_ff @(posedge clk) begin
         if (!ring_rst_clk_n) begin
@@ -366,7 +381,7 @@
 
     always_ff @(posedge clk) begin
         if (stats_req_clk && !stats_ack) begin
-            stats_hold <= {beats, records, in_max, val_max, off_max};
+            stats_hold <= {last_error, beats, records, in_max, val_max, off_max};
         end
     end
 
