diff -ruN a/model/midge_lane_model.py b/model/midge_lane_model.py
--- a/model/midge_lane_model.py
+++ b/model/midge_lane_model.py
@@ -40,6 +40,13 @@
 
 GRAY_CODE = {3: 0b10, 1: 0b11, -1: 0b01, -3: 0b00}
 
+# Integrator magnitude (FREQ 16) beyond which the residual window follows
+# the drift
+DRIFT_BAND = 1 << 20
+
+# Cycles of LMS hold after reset
+SETTLE_LIMIT = 895
+
 
 # ----------------------------------------------------------------------------
 # Fixed-point arithmetic
@@ -114,8 +121,10 @@
         self.phase_code = 0
         self.history = [0] * HISTORY
         self.mu = self.centre()
+        self.window_low = 0
         self.accumulator = {j: 0 for j in self.tap_indices}
         self.reject_count = 0
+        self.settle = 0
         self.csr_rvalid = 0
 
     # derived values
@@ -127,6 +136,8 @@
 
     # The specification centres the residual at CODE_STEP ("step"). The loop
     # analysis also runs the earlier centre of 32 to show why it was dropped.
+    # The window of the residual starts STEP below the centre and is STEP + 1
+    # wide, moved by window_low.
     def centre(self):
         if self.residual_centre == "step":
             return self.step_size()
@@ -222,7 +233,8 @@
         reject_clear = self.csr_write_q and self.csr_addr_q == REJECT_COUNT
         accumulator = dict(self.accumulator)
         reject_count = self.reject_count
-        if running and not tap_write and lms_enable and valid[7]:
+        settled = self.settle == SETTLE_LIMIT
+        if running and not tap_write and lms_enable and settled and valid[7]:
             shift = config[LMS_SHIFT]
             candidate = {j: saturate(self.accumulator[j] - ((self.gradient7[j] << 12) >> shift), 18)
                          for j in self.tap_indices}
@@ -253,8 +265,8 @@
         if running and loop_enable and valid[9]:
             q = saturate(self.r + self.p + self.f, 32)
             whole = q >> 24
-            centre = self.centre()
-            increment = 1 if whole >= centre + step else (-1 if whole < centre - step else 0)
+            low = self.centre() - step + self.window_low
+            increment = 1 if whole >= low + step + 1 else (-1 if whole < low else 0)
             r = q - increment * step * (1 << 24)
             code = (self.code + increment) & 0xFF
 
@@ -266,6 +278,19 @@
         history = [self.code] + self.history[:-1]
         phase_code = self.code
 
+        # The window leads the drift by about the phase that CODE_LATENCY
+        # cycles of 100 ppm add. Pending down-steps would otherwise take mu
+        # below 0, and pending up-steps would hold it far above the code step.
+        if self.f < -DRIFT_BAND or (self.window_low > 0 and self.f < -(DRIFT_BAND >> 1)):
+            window_low = (latency + 3) >> 2
+        elif self.f >= DRIFT_BAND or (self.window_low < 0 and self.f >= DRIFT_BAND >> 1):
+            window_low = -(latency >> 3)
+        else:
+            window_low = 0
+
+        # LMS hold counter
+        settle = min(self.settle + 1, SETTLE_LIMIT)
+
         # register access
         new_config = dict(config)
         rvalid = 0
@@ -309,6 +334,7 @@
             self.err_valid = dec_valid
             self.accumulator = accumulator
             self.reject_count = reject_count
+            self.settle = settle
             self.p = p
             self.f = f
             self.r = r
@@ -316,6 +342,7 @@
             self.history = history
             self.phase_code = phase_code
             self.mu = mu
+            self.window_low = window_low
             self.config = new_config
             self.csr_rvalid = rvalid
 
