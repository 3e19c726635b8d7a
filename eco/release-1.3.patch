diff --git a/design.json b/design.json
index b0abd5d..7075a6d 100644
--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=resets +seed=2 +fab_phase_ns=4.9",
       "+test=link_bist",
       "+test=reset_minimum +power_up=minimum",
-      "+test=step_floor"
+      "+test=removed_count"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/zel_contour.sv b/rtl/zel_contour.sv
index ef09870..14e51a2 100644
--- a/rtl/zel_contour.sv
+++ b/rtl/zel_contour.sv
@@ -54,6 +54,7 @@ module zel_contour #(
   logic cap_row_last;
   logic cap_frame_short;
   logic [LANES-1:0] cap_valid;
+  logic [LANES-1:0] cap_removed;
   logic [LANES-1:0][15:0] cap_x;
   logic [LANES-1:0][15:0] cap_position_y;
   logic [LANES-1:0][11:0] cap_angle;
@@ -80,12 +81,14 @@ module zel_contour #(
       cap_frame_start <= 1'b0;
       cap_frame_end <= 1'b0;
       cap_valid <= '0;
+      cap_removed <= '0;
     end else begin
       cap_slot <= tag.slot;
       cap_frame_start <= tag.frame_start;
       cap_frame_end <= tag.frame_end;
       for (int lane = 0; lane < LANES; lane++) begin
         cap_valid[lane] <= tag.slot & lanes[lane].valid & (lanes[lane].step >= step_floor);
+        cap_removed[lane] <= tag.slot & lanes[lane].valid & (lanes[lane].step < step_floor);
       end
     end
   end
@@ -427,6 +430,106 @@ module zel_contour #(
     end
   end
 
+  // REMOVED COUNT
+  // The candidates that the floor removed since the frame's previous row marker. A candidate
+  // below its frame's floor is registered as removed beside cap_valid. The count runs in three
+  // slices one cycle apart, each taking the carry of the slice below from a register, so that
+  // no path runs the whole count: bits 1:0 at the capture stage, bits 5:2 one cycle later and
+  // bits 10:6 two cycles later. At a row-end event each slice in its own cycle is held with the
+  // removals up to that slot and restarts. Every event restarts the count: a frame start as the
+  // specification says, and a frame end too, which no marker can see, since nothing is counted
+  // between a frame end and the next frame start. A count past 2,047 sets the sticky
+  // saturation bit, and the marker then reads 2,047.
+  logic [LANES-1:0] removed_now;
+  logic [1:0] removed_slot;
+  logic [2:0] removed_low_sum;
+  logic [1:0] removed_low;
+  logic removed_low_carry;
+  logic [4:0] removed_mid_sum;
+  logic [3:0] removed_mid;
+  logic removed_mid_carry;
+  logic [5:0] removed_high_sum;
+  logic [4:0] removed_high;
+  logic removed_saturated;
+  logic row_marked;
+  logic stage_row_marked;
+  logic late_event;
+  logic late_row_marked;
+  logic [1:0] held_low;
+  logic [3:0] held_mid;
+  logic [4:0] held_high;
+  logic held_saturated;
+  logic [10:0] row_removed;
+
+  always_comb begin
+    removed_slot = 2'd0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      removed_now[lane] = frame_open & cap_removed[lane];
+      removed_slot = removed_slot + {1'b0, removed_now[lane]};
+    end
+  end
+
+  // Bits 1:0, at the capture stage
+  assign removed_low_sum = {1'b0, removed_low} + {1'b0, removed_slot};
+  assign row_marked = event_push & (event_kind == ROW_END);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      removed_low <= '0;
+      removed_low_carry <= 1'b0;
+      held_low <= '0;
+    end else begin
+      removed_low <= event_push ? 2'd0 : removed_low_sum[1:0];
+      removed_low_carry <= removed_low_sum[2];
+      if (row_marked) begin
+        held_low <= removed_low_sum[1:0];
+      end
+    end
+  end
+
+  // Bits 5:2, one cycle later
+  assign stage_row_marked = stage_event & (stage_event_kind == ROW_END);
+  assign removed_mid_sum = {1'b0, removed_mid} + {4'd0, removed_low_carry};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      removed_mid <= '0;
+      removed_mid_carry <= 1'b0;
+      held_mid <= '0;
+      late_event <= 1'b0;
+      late_row_marked <= 1'b0;
+    end else begin
+      removed_mid <= stage_event ? 4'd0 : removed_mid_sum[3:0];
+      removed_mid_carry <= removed_mid_sum[4];
+      late_event <= stage_event;
+      late_row_marked <= stage_row_marked;
+      if (stage_row_marked) begin
+        held_mid <= removed_mid_sum[3:0];
+      end
+    end
+  end
+
+  // Bits 10:6 and the saturation, two cycles later
+  assign removed_high_sum = {1'b0, removed_high} + {5'd0, removed_mid_carry};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      removed_high <= '0;
+      removed_saturated <= 1'b0;
+      held_high <= '0;
+      held_saturated <= 1'b0;
+    end else begin
+      removed_high <= late_event ? 5'd0 : removed_high_sum[4:0];
+      removed_saturated <= !late_event & (removed_saturated | removed_high_sum[5]);
+      if (late_row_marked) begin
+        held_high <= removed_high_sum[4:0];
+        held_saturated <= removed_saturated | removed_high_sum[5];
+      end
+    end
+  end
+
+  assign row_removed = held_saturated ? 11'h7FF : {held_high, held_mid, held_low};
+
   assign window_restart = stage_restart;
   assign window_restart_words = stage_restart_words;
 
@@ -497,6 +600,7 @@ module zel_contour #(
     .event_count (stage_event_count),
     .event_capped(stage_event_capped),
     .event_short (stage_event_short),
+    .row_removed (row_removed),
     .queue_filled(queue_filled),
     .queue_data  (queue_data),
     .queue_read  (queue_read),
diff --git a/rtl/zel_record_writer.sv b/rtl/zel_record_writer.sv
index 7509eb6..56135a3 100644
--- a/rtl/zel_record_writer.sv
+++ b/rtl/zel_record_writer.sv
@@ -13,6 +13,8 @@ module zel_record_writer #(
   input  logic [8:0] event_count,
   input  logic [10:0] event_capped,
   input  logic event_short,
+  // The removed count of the row marker that is built, held by the contour writer
+  input  logic [10:0] row_removed,
 
   // RECORD QUEUE
   input  logic [1:0] queue_filled,
@@ -244,19 +246,26 @@ module zel_record_writer #(
 
   // WORDS
   logic [63:0] word;
+  (* keep *) logic [63:0] word_without_removed;
+  logic row_offer;
   logic fifo_gclk;
 
   // A queued record leaves out bits 63 and 46, bit 16 of x and of y, which are zero.
   always_comb begin
     if (offer_record) begin
-      word = {1'b0, offer_data[61:46], 1'b0, offer_data[45:0]};
+      word_without_removed = {1'b0, offer_data[61:46], 1'b0, offer_data[45:0]};
     end else if (offer_kind == ROW_END) begin
-      word = {2'b10, offer_y, row_delivered, offer_count, row_drops, row_cut, 16'd0};
+      word_without_removed = {2'b10, offer_y, row_delivered, offer_count, row_drops, row_cut, 16'd0};
     end else begin
-      word = {2'b11, offer_y, frame_delivered, frame_dropped, interrupted, offer_short, lost_marker, 8'd0};
+      word_without_removed = {2'b11, offer_y, frame_delivered, frame_dropped, interrupted, offer_short, lost_marker, 8'd0};
     end
   end
 
+  // The removed count takes bits 10:0 of a row marker, which are zero in the word of the previous
+  // release. That word is kept whole so that a metal-only change finds it in the layout.
+  assign row_offer = !offer_record & (offer_kind == ROW_END);
+  assign word = {word_without_removed[63:11], row_offer ? row_removed : word_without_removed[10:0]};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_write <= 1'b0;
