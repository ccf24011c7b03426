diff -ruN a/rtl/midge_lane.v b/rtl/midge_lane.v
--- a/rtl/midge_lane.v
+++ b/rtl/midge_lane.v
@@ -79,6 +79,7 @@
   wire [4:0]                kp;
   wire [4:0]                ki;
   wire [3:0]                code_step;
+  wire [4:0]                code_latency;
   wire [4:0]                code_latency_next;
   wire [5:0]                slicer_level;
   wire [3:0]                lms_shift_next;
@@ -112,6 +113,7 @@
     .kp                (kp),
     .ki                (ki),
     .code_step         (code_step),
+    .code_latency      (code_latency),
     .code_latency_next (code_latency_next),
     .slicer_level      (slicer_level),
     .lms_shift_next    (lms_shift_next),
@@ -123,6 +125,25 @@
   );
 
   // --------------------------------------------------------------------------
+  // LMS hold
+  // --------------------------------------------------------------------------
+
+  // LMS waits after reset, so that the taps do not adapt while the timing
+  // loop acquires.
+  localparam [9:0] SETTLE_CYCLES = 10'd895;
+
+  reg  [9:0] settle;
+  wire       settled = (settle == SETTLE_CYCLES);
+
+  always @(posedge clk_core) begin
+    if (reset) begin
+      settle <= 10'd0;
+    end else if (~settled) begin
+      settle <= settle + 10'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Datapath
   // --------------------------------------------------------------------------
 
@@ -180,7 +201,7 @@
     .window_sign      (window_sign),
     .slice_error_sign (slice_error_sign),
     .gradient_valid   (valid[7]),
-    .lms_enable       (lms_enable),
+    .lms_enable       (lms_enable & settled),
     .lms_shift_next   (lms_shift_next),
     .centroid_window  (centroid_window),
     .tap_write        (tap_write),
@@ -201,6 +222,7 @@
     .kp                 (kp),
     .ki                 (ki),
     .code_step          (code_step),
+    .code_latency       (code_latency),
     .code_latency_next  (code_latency_next),
     .code               (code),
     .mu                 (mu),
diff -ruN a/rtl/midge_lane_regs.v b/rtl/midge_lane_regs.v
--- a/rtl/midge_lane_regs.v
+++ b/rtl/midge_lane_regs.v
@@ -23,6 +23,7 @@
   output wire [4:0]                kp,
   output wire [4:0]                ki,
   output wire [3:0]                code_step,
+  output wire [4:0]                code_latency,
   output wire [4:0]                code_latency_next,
   output wire [5:0]                slicer_level,
   output wire [3:0]                lms_shift_next,
@@ -100,6 +101,7 @@
   assign kp              = config_word[12:8];
   assign ki              = config_word[20:16];
   assign code_step       = config_word[27:24];
+  assign code_latency    = config_word[36:32];
   assign code_latency_next = (write & (address == ADDRESS_CODE_LATENCY)) ? write_data[4:0] : config_word[36:32];
   assign slicer_level    = config_word[45:40];
   assign lms_shift_next  = (write & (address == ADDRESS_LMS_SHIFT)) ? write_data[3:0] : config_word[51:48];
diff -ruN a/rtl/midge_loop.v b/rtl/midge_loop.v
--- a/rtl/midge_loop.v
+++ b/rtl/midge_loop.v
@@ -13,6 +13,7 @@
   input  wire [4:0]  kp,
   input  wire [4:0]  ki,
   input  wire [3:0]  code_step,
+  input  wire [4:0]  code_latency,
   input  wire [4:0]  code_latency_next,
   output reg  [7:0]  code,
   output reg  [5:0]  mu,
@@ -95,13 +96,43 @@
   assign frequency = integrator[31:16];
 
   // --------------------------------------------------------------------------
+  // Residual window
+  // --------------------------------------------------------------------------
+
+  reg [4:0] window_low;
+
+  // The window leads the drift by about the phase that CODE_LATENCY cycles
+  // of 100 ppm add, so that the code steps in flight keep mu above 0 while
+  // the phase falls and small while it rises. It moves beyond FREQ 16 and
+  // returns within FREQ 8, where release 1.1 had its lower edge.
+  wire       raised = ~window_low[4] & |window_low[3:0];
+  wire       lowered = window_low[4];
+  wire       drift_down = integrator[31] & (~&integrator[30:20] | (raised & ~&integrator[30:19]));
+  wire       drift_up = ~integrator[31] & (|integrator[30:20] | (lowered & |integrator[30:19]));
+  wire [5:0] latency_lead = {1'b0, code_latency} + 6'd3;
+  wire [4:0] latency_lag = {3'd0, code_latency[4:3]};
+  wire [4:0] window_next = drift_down ? {1'b0, latency_lead[5:2]} : (drift_up ? -latency_lag : 5'd0);
+
+  always @(posedge clk_core) begin
+    if (reset) begin
+      window_low <= 5'd0;
+    end else begin
+      window_low <= window_next;
+    end
+  end
+
+  // Lower and upper bounds of the integer residual, STEP + 1 apart
+  wire [9:0] window_floor = {{5{window_low[4]}}, window_low};
+  wire [9:0] window_ceiling = window_floor + {6'd0, step} + 10'd1;
+
+  // --------------------------------------------------------------------------
   // Edge 10: phase residual and phase code
   // --------------------------------------------------------------------------
 
   // r + p + f is reduced to carry-save form. The low 24 bits pass to the
   // residual unchanged, so only their carry reaches the top ten bits, and the
   // top is worked out for both values of that carry: sum, saturation, the
-  // comparisons against 0 and 2*STEP and the stepped residual.
+  // comparisons against the window and the stepped residual.
   reg  [31:0] residual;
   wire [33:0] residual_wide = {{2{residual[31]}}, residual};
   wire [33:0] proportional_wide = {{2{proportional[31]}}, proportional};
@@ -116,7 +147,6 @@
   wire [9:0]  high_sum = partial_sum[33:24];
   wire [9:0]  high_carry = partial_carry[33:24];
   wire [9:0]  wide_step = {6'd0, step};
-  wire [9:0]  double_step = {5'd0, step, 1'b0};
 
   wire [7:0]  high_choice [0:1];
   wire [1:0]  advance_choice;
@@ -132,11 +162,12 @@
       wire [9:0] high = high_sum + high_carry + CARRY_IN;
       wire [7:0] minus = high_sum[7:0] + high_carry[7:0] + CARRY_IN[7:0] - wide_step[7:0];
       wire [7:0] plus = high_sum[7:0] + high_carry[7:0] + CARRY_IN[7:0] + wide_step[7:0];
-      wire [9:0] beyond = high_sum + high_carry + CARRY_IN - double_step;
+      wire [9:0] beyond = high_sum + high_carry + CARRY_IN - window_ceiling;
+      wire [9:0] below = high_sum + high_carry + CARRY_IN - window_floor;
       wire       positive_overflow = ~high[9] & (high[8] | high[7]);
       wire       negative_overflow = high[9] & ~(high[8] & high[7]);
       wire       advance = ~beyond[9];
-      wire       retard = high[9];
+      wire       retard = below[9];
       wire [7:0] limit = positive_overflow ? 8'd127 - {4'd0, step} : 8'd128 + {4'd0, step};
 
       assign high_choice[v] = (positive_overflow | negative_overflow) ? limit : (advance ? minus : (retard ? plus : high[7:0]));
