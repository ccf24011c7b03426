diff --git a/rtl/midge_eye.v b/rtl/midge_eye.v
index d614814..c1750d7 100644
--- a/rtl/midge_eye.v
+++ b/rtl/midge_eye.v
@@ -27,29 +27,37 @@ module midge_eye (
 
   // Windows run from reset, so that a window ends at the same edge wherever
   // a CTRL write lands. Only enabled cycles are counted, and the count stops
-  // at 32, a sixteenth of the window, which marks a closed eye. A jump needs
-  // two closed windows in a row: a loop held at a false zero keeps the eye
-  // closed window after window, while a cycle slip as the loop pulls in a
-  // frequency step closes one window at most. After a jump the next two
-  // windows must close again.
+  // at 32, a sixteenth of the window. A window is closed when its count
+  // reached 32 and one of its samples near zero fell in its last 64 cycles:
+  // a loop that has left a false zero during the window makes none there.
+  // A jump needs two closed windows in a row: a loop held at a false zero
+  // keeps the eye closed window after window, while a cycle slip as the
+  // loop pulls in a frequency step closes one window at most. After a jump
+  // the next two windows must close again.
   reg [8:0] cycles;
   reg [5:0] count;
+  reg       recent;
   reg       closed_before;
 
   wire       window_end = &cycles;
+  wire       last_part = &cycles[8:6];
+  wire       sample = near_zero & enable;
   wire       closed = count[5];
-  wire [5:0] count_next = count + {5'd0, near_zero & enable & ~closed};
-  wire       closed_now = enable & count_next[5];
+  wire [5:0] count_next = count + {5'd0, sample & ~closed};
+  wire       recent_next = recent | sample;
+  wire       closed_now = enable & count_next[5] & recent_next;
 
   always @(posedge clk_core) begin
     if (reset) begin
       cycles <= 9'd0;
       count <= 6'd0;
+      recent <= 1'b0;
       closed_before <= 1'b0;
       jump <= 1'b0;
     end else begin
       cycles <= cycles + 9'd1;
       count <= window_end ? 6'd0 : count_next;
+      recent <= last_part & recent_next;
       if (window_end)
         closed_before <= closed_now & ~closed_before;
       jump <= window_end & closed_now & closed_before;
diff --git a/rtl/midge_lms.v b/rtl/midge_lms.v
index d0d43de..deb367b 100644
--- a/rtl/midge_lms.v
+++ b/rtl/midge_lms.v
@@ -126,6 +126,13 @@ module midge_lms #(
   // taps in use is kept in a register of its own, so the bound
   // max(CENTROID_WINDOW, |M|) comes from registers while the candidates
   // settle. A step is taken when -bound <= M' <= bound.
+  //
+  // From the 128th refusal in a row on, a refused step is still taken by
+  // every tap whose whole part it leaves unchanged. Taps far from their
+  // lock values with gradients of one sign are otherwise held for good at
+  // a moment of 0 once one of them reaches a whole value before the
+  // others. The whole parts, and with them the moment, still change only
+  // with a step taken in full.
   function [7:0] first_moment;
     input [6*ADAPTIVE-1:0] values;
     reg   [7:0]            total;
@@ -162,30 +169,44 @@ module midge_lms #(
   // Edge 8: tap accumulators and moment behind their clock gate
   // --------------------------------------------------------------------------
 
-  // The gate opens for a step that is taken, so the centroid decision drives
-  // one gate enable rather than the hold multiplexers of every tap bit.
+  // The gate opens for every step and write, so the centroid decision
+  // selects data at the registers, whose clock comes later than the gate's.
   wire any_write = |tap_write;
   wire attempt = lms_enable & gradient_valid & ~any_write;
-  wire step_taken = attempt & accept;
   wire tap_clk;
 
   midge_clock_gate tap_gate (
     .clk       (clk_core),
-    .enable    (reset | any_write | step_taken),
+    .enable    (reset | any_write | attempt),
     .scan_en   (scan_en),
     .gated_clk (tap_clk)
   );
 
+  // Refusals in a row, held at 127
+  reg  [6:0] refused_run;
+  wire       stalled = &refused_run;
+
+  always @(posedge tap_clk) begin
+    if (reset | any_write | accept) begin
+      refused_run <= 7'd0;
+    end else if (~stalled) begin
+      refused_run <= refused_run + 7'd1;
+    end
+  end
+
   wire [17:0] written_value = {tap_value, 12'd0};
 
   generate
     for (a = 0; a < ADAPTIVE; a = a + 1) begin : accumulator_update
+      wire same_whole = candidate_taps[6*a+5:6*a] == taps[6*a+5:6*a];
+      wire take = accept | (stalled & same_whole);
+
       always @(posedge tap_clk) begin
         if (reset) begin
           accumulator_word[18*a+17:18*a] <= 18'd0;
         end else if (tap_write[a]) begin
           accumulator_word[18*a+17:18*a] <= written_value;
-        end else if (~any_write) begin
+        end else if (~any_write & take) begin
           accumulator_word[18*a+17:18*a] <= candidate_word[18*a+17:18*a];
         end
       end
@@ -197,7 +218,7 @@ module midge_lms #(
       moment <= 8'd0;
     end else if (any_write) begin
       moment <= written_moment;
-    end else begin
+    end else if (accept) begin
       moment <= candidate_moment;
     end
   end
