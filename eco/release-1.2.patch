--- a/design.json
+++ b/design.json
@@ -87,7 +87,8 @@
       "+test=tall",
       "+test=resets +seed=2 +fab_phase_ns=4.9",
       "+test=link_bist",
-      "+test=reset_minimum +power_up=minimum"
+      "+test=reset_minimum +power_up=minimum",
+      "+test=step_floor"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/zel.sv
+++ b/rtl/zel.sv
@@ -109,6 +109,7 @@
   logic grid_write;
   logic [9:0] grid_addr;
   logic [31:0] grid_data;
+  logic [9:0] step_min;
 
   zel_front u_front (
     .clk            (clk_pix),
@@ -126,6 +127,7 @@
     .grid_write     (grid_write),
     .grid_addr      (grid_addr),
     .grid_data      (grid_data),
+    .step_min       (step_min),
     .bist_ls        (bist_req[6:0]),
     .ls_rdata       (bist_macro_rdata[6:0])
   );
@@ -282,6 +284,7 @@
     .cg_test    (cg_test),
     .tag        (contour_tag),
     .lanes      (contour_lanes),
+    .step_min   (step_min),
     .fifo_write (fifo_write),
     .fifo_wdata (fifo_wdata),
     .fifo_free  (fifo_free),
--- a/rtl/zel_contour.sv
+++ b/rtl/zel_contour.sv
@@ -10,6 +10,9 @@
   input  zel_pkg::tag_t tag,
   input  zel_pkg::lane_result_t [LANES-1:0] lanes,
 
+  // STEP-HEIGHT FLOOR: the front's shadow register, taken for each frame at its frame start here
+  input  logic [9:0] step_min,
+
   // RECORD FIFO
   output logic fifo_write,
   output logic [63:0] fifo_wdata,
@@ -56,7 +59,21 @@
   logic [LANES-1:0][11:0] cap_angle;
   logic [LANES-1:0][9:0] cap_step;
   logic tag_gclk;
+  logic [9:0] step_floor;
+
+  // The floor in force for a candidate is its own frame's. The previous frame's last candidates
+  // are still in the lanes when the next frame start reaches the front, so the filter keeps its
+  // own copy, loaded when the frame start reaches the contour writer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      step_floor <= '0;
+    end else if (tag.frame_start) begin
+      step_floor <= step_min;
+    end
+  end
 
+  // A candidate whose step height is below its frame's floor is removed here, ahead of the
+  // numbering: the compare is registered into cap_valid, so the link loop gains no logic.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_slot <= 1'b0;
@@ -68,7 +85,7 @@
       cap_frame_start <= tag.frame_start;
       cap_frame_end <= tag.frame_end;
       for (int lane = 0; lane < LANES; lane++) begin
-        cap_valid[lane] <= tag.slot & lanes[lane].valid;
+        cap_valid[lane] <= tag.slot & lanes[lane].valid & (lanes[lane].step >= step_floor);
       end
     end
   end
--- a/rtl/zel_front.sv
+++ b/rtl/zel_front.sv
@@ -22,6 +22,9 @@
   output logic [9:0] grid_addr,
   output logic [31:0] grid_data,
 
+  // STEP-HEIGHT FLOOR
+  output logic [9:0] step_min,
+
   // LINE STORE BIST
   input  zel_pkg::bist_req_t [6:0] bist_ls,
   output logic [6:0][31:0] ls_rdata
@@ -69,6 +72,7 @@
     .x1               (x1),
     .y0               (y0),
     .y1               (y1),
+    .step_min         (step_min),
     .grid_write       (grid_write),
     .grid_addr        (grid_addr),
     .grid_data        (grid_data)
--- a/rtl/zel_input.sv
+++ b/rtl/zel_input.sv
@@ -30,6 +30,7 @@
   output logic [10:0] x1,
   output logic [10:0] y0,
   output logic [10:0] y1,
+  output logic [9:0] step_min,
 
   // GRID NODES
   output logic grid_write,
@@ -202,6 +203,7 @@
   logic [10:0] pending_x1;
   logic [10:0] pending_y0;
   logic [10:0] pending_y1;
+  logic [9:0] pending_step_min;
 
   assign register_write = packet_payload & !packet_grid;
 
@@ -212,6 +214,7 @@
       pending_x1 <= 11'd2047;
       pending_y0 <= '0;
       pending_y1 <= 11'd1535;
+      pending_step_min <= '0;
     end else if (register_write) begin
       case (packet_addr)
         11'd0: pending_threshold <= in_data[15:0];
@@ -219,6 +222,7 @@
         11'd2: pending_x1 <= in_data[10:0];
         11'd3: pending_y0 <= in_data[10:0];
         11'd4: pending_y1 <= in_data[10:0];
+        11'd5: pending_step_min <= in_data[9:0];
         default: ;
       endcase
     end
@@ -231,12 +235,14 @@
       x1 <= 11'd2047;
       y0 <= '0;
       y1 <= 11'd1535;
+      step_min <= '0;
     end else if (new_frame) begin
       threshold <= pending_threshold;
       x0 <= pending_x0;
       x1 <= pending_x1;
       y0 <= pending_y0;
       y1 <= pending_y1;
+      step_min <= pending_step_min;
     end
   end
 
