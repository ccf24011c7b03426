diff --git a/designs/midge.json b/designs/midge.json
index 928d102..131d887 100644
--- a/designs/midge.json
+++ b/designs/midge.json
@@ -9,6 +9,7 @@
     "rtl/midge_slicer.v",
     "rtl/midge_ted.v",
     "rtl/midge_loop.v",
+    "rtl/midge_eye.v",
     "rtl/midge_lms.v",
     "rtl/midge_lane_regs.v",
     "rtl/midge_lane.v",
diff --git a/designs/midge_lane.json b/designs/midge_lane.json
index 57529b7..412922c 100644
--- a/designs/midge_lane.json
+++ b/designs/midge_lane.json
@@ -7,6 +7,7 @@
     "rtl/midge_slicer.v",
     "rtl/midge_ted.v",
     "rtl/midge_loop.v",
+    "rtl/midge_eye.v",
     "rtl/midge_lms.v",
     "rtl/midge_lane_regs.v",
     "rtl/midge_lane.v"
diff --git a/rtl/midge.v b/rtl/midge.v
index 470d39f..4241bcb 100644
--- a/rtl/midge.v
+++ b/rtl/midge.v
@@ -307,7 +307,9 @@ module midge #(
       );
 
       // Tile
-      midge_lane tile (
+      midge_lane #(
+        .NUM_TAPS (NUM_TAPS)
+      ) tile (
         .clk_core   (clk_core),
         .rst_n      (tile_rst_n),
         .adc_data   (adc_word),
diff --git a/rtl/midge_eye.v b/rtl/midge_eye.v
new file mode 100644
index 0000000..721c9b9
--- /dev/null
+++ b/rtl/midge_eye.v
@@ -0,0 +1,45 @@
+// ============================================================================
+// midge_eye.v  Eye monitor for false timing lock
+// ============================================================================
+
+module midge_eye (
+  input  wire       clk_core,
+  input  wire       reset,
+  input  wire       enable,
+  input  wire [9:0] first_error,
+  input  wire [5:0] level,
+  output reg        jump
+);
+
+  // Errors wider than half the level
+  wire [9:0] magnitude = first_error[9] ? -first_error : first_error;
+  wire       wide = magnitude > {5'd0, level[5:1]};
+
+  // --------------------------------------------------------------------------
+  // Window of 512 cycles
+  // --------------------------------------------------------------------------
+
+  // Windows run from reset, so that a window ends at the same edge wherever
+  // a CTRL write lands. Only enabled cycles are counted, and the count stops
+  // at 192, three eighths of the window, which marks a closed eye.
+  reg [8:0] cycles;
+  reg [7:0] count;
+
+  wire       window_end = &cycles;
+  wire       closed = count[7] & count[6];
+  wire [7:0] count_next = count + {7'd0, wide & enable & ~closed};
+  wire       closed_next = count_next[7] & count_next[6];
+
+  always @(posedge clk_core) begin
+    if (reset) begin
+      cycles <= 9'd0;
+      count <= 8'd0;
+      jump <= 1'b0;
+    end else begin
+      cycles <= cycles + 9'd1;
+      count <= window_end ? 8'd0 : count_next;
+      jump <= window_end & enable & closed_next;
+    end
+  end
+
+endmodule
diff --git a/rtl/midge_lane.v b/rtl/midge_lane.v
index 15a0a97..b3e2520 100644
--- a/rtl/midge_lane.v
+++ b/rtl/midge_lane.v
@@ -211,6 +211,17 @@ module midge_lane #(
     .reject_count     (reject_count)
   );
 
+  wire eye_jump;
+
+  midge_eye eye (
+    .clk_core    (clk_core),
+    .reset       (reset),
+    .enable      (loop_enable & lms_enable & settled & valid[6]),
+    .first_error (first_error),
+    .level       (slicer_level),
+    .jump        (eye_jump)
+  );
+
   midge_loop loop (
     .clk_core           (clk_core),
     .scan_en            (scan_en),
@@ -219,6 +230,7 @@ module midge_lane #(
     .error_valid        (valid[8]),
     .proportional_valid (valid[9]),
     .loop_enable        (loop_enable),
+    .jump               (eye_jump),
     .kp                 (kp),
     .ki                 (ki),
     .code_step          (code_step),
diff --git a/rtl/midge_loop.v b/rtl/midge_loop.v
index ffcf945..18e64e2 100644
--- a/rtl/midge_loop.v
+++ b/rtl/midge_loop.v
@@ -10,6 +10,7 @@ module midge_loop (
   input  wire        error_valid,
   input  wire        proportional_valid,
   input  wire        loop_enable,
+  input  wire        jump,
   input  wire [4:0]  kp,
   input  wire [4:0]  ki,
   input  wire [3:0]  code_step,
@@ -68,9 +69,13 @@ module midge_loop (
 
   wire filter_run = loop_enable & error_valid;
 
+  // A jump from the eye monitor replaces the proportional term with half a
+  // UI for one edge.
   always @(posedge clk_core) begin
     if (reset | ~filter_run) begin
       proportional <= 32'd0;
+    end else if (jump) begin
+      proportional <= 32'h20000000;
     end else begin
       proportional <= proportional_next;
     end
