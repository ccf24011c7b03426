diff --git a/rtl/midge_eye.v b/rtl/midge_eye.v
index 721c9b9..d614814 100644
--- a/rtl/midge_eye.v
+++ b/rtl/midge_eye.v
@@ -7,13 +7,19 @@ module midge_eye (
   input  wire       reset,
   input  wire       enable,
   input  wire [9:0] first_error,
+  input  wire [1:0] first_decision,
   input  wire [5:0] level,
   output reg        jump
 );
 
-  // Errors wider than half the level
+  // Samples within half the level of zero: an inner decision (Gray code
+  // {positive, inner}) whose error, wider than half the level, points back
+  // towards zero. Symbols sit at the levels, so these are samples taken
+  // across a transition; a slicer level that differs from the eye's level
+  // moves the samples of each symbol together, not towards zero.
   wire [9:0] magnitude = first_error[9] ? -first_error : first_error;
   wire       wide = magnitude > {5'd0, level[5:1]};
+  wire       near_zero = wide & first_decision[0] & (first_error[9] == first_decision[1]);
 
   // --------------------------------------------------------------------------
   // Window of 512 cycles
@@ -21,24 +27,32 @@ module midge_eye (
 
   // Windows run from reset, so that a window ends at the same edge wherever
   // a CTRL write lands. Only enabled cycles are counted, and the count stops
-  // at 192, three eighths of the window, which marks a closed eye.
+  // at 32, a sixteenth of the window, which marks a closed eye. A jump needs
+  // two closed windows in a row: a loop held at a false zero keeps the eye
+  // closed window after window, while a cycle slip as the loop pulls in a
+  // frequency step closes one window at most. After a jump the next two
+  // windows must close again.
   reg [8:0] cycles;
-  reg [7:0] count;
+  reg [5:0] count;
+  reg       closed_before;
 
   wire       window_end = &cycles;
-  wire       closed = count[7] & count[6];
-  wire [7:0] count_next = count + {7'd0, wide & enable & ~closed};
-  wire       closed_next = count_next[7] & count_next[6];
+  wire       closed = count[5];
+  wire [5:0] count_next = count + {5'd0, near_zero & enable & ~closed};
+  wire       closed_now = enable & count_next[5];
 
   always @(posedge clk_core) begin
     if (reset) begin
       cycles <= 9'd0;
-      count <= 8'd0;
+      count <= 6'd0;
+      closed_before <= 1'b0;
       jump <= 1'b0;
     end else begin
       cycles <= cycles + 9'd1;
-      count <= window_end ? 8'd0 : count_next;
-      jump <= window_end & enable & closed_next;
+      count <= window_end ? 6'd0 : count_next;
+      if (window_end)
+        closed_before <= closed_now & ~closed_before;
+      jump <= window_end & closed_now & closed_before;
     end
   end
 
diff --git a/rtl/midge_lane.v b/rtl/midge_lane.v
index b3e2520..3513b6a 100644
--- a/rtl/midge_lane.v
+++ b/rtl/midge_lane.v
@@ -214,12 +214,13 @@ module midge_lane #(
   wire eye_jump;
 
   midge_eye eye (
-    .clk_core    (clk_core),
-    .reset       (reset),
-    .enable      (loop_enable & lms_enable & settled & valid[6]),
-    .first_error (first_error),
-    .level       (slicer_level),
-    .jump        (eye_jump)
+    .clk_core       (clk_core),
+    .reset          (reset),
+    .enable         (loop_enable & lms_enable & settled & valid[6]),
+    .first_error    (first_error),
+    .first_decision (decision_word[1:0]),
+    .level          (slicer_level),
+    .jump           (eye_jump)
   );
 
   midge_loop loop (
