diff --git a/model/midge_lane_model.py b/model/midge_lane_model.py
index 5b17863..536555d 100644
--- a/model/midge_lane_model.py
+++ b/model/midge_lane_model.py
@@ -48,9 +48,10 @@ DRIFT_BAND = 1 << 20
 SETTLE_LIMIT = 895
 
 # Eye monitor: windows of 512 cycles from reset at slicer position 0, closed
-# at 192 errors wider than half the level, and a jump of half a UI
+# at 32 samples within half the level of zero, and a jump of half a UI after
+# two closed windows in a row
 EYE_WINDOW = 512
-EYE_CLOSED = 192
+EYE_CLOSED = 32
 EYE_JUMP = 32
 
 
@@ -132,7 +133,8 @@ class LaneModel:
         self.reject_count = 0
         self.settle = 0
         self.eye_cycles = 0
-        self.eye_wide = 0
+        self.eye_count = 0
+        self.eye_closed_before = 0
         self.eye_jump = 0
         self.csr_rvalid = 0
 
@@ -302,18 +304,26 @@ class LaneModel:
         # LMS hold counter
         settle = min(self.settle + 1, SETTLE_LIMIT)
 
-        # Eye monitor. While LMS runs, a window with three eighths of its
-        # slicer errors wider than half the level marks a false lock of the
+        # Eye monitor. While LMS runs, a window with 32 samples at position 0
+        # within half the level of zero (inner decisions whose error, wider
+        # than half the level, points towards zero) marks a false lock of the
         # detector near half a UI from its zero, so the proportional term
-        # carries half a UI for one edge. Windows run from reset.
+        # carries half a UI for one edge, once two windows in a row are
+        # closed. Windows run from reset.
         eye_enable = bool(loop_enable and lms_enable and settled and valid[6])
-        wide = abs(int(self.err6[0])) > (config[SLICER_LEVEL] >> 1)
-        eye_wide = self.eye_wide + int(wide and eye_enable)
+        first_error = int(self.err6[0])
+        first_decision = int(self.d6[0])
+        near_zero = (abs(first_error) > (config[SLICER_LEVEL] >> 1) and abs(first_decision) == 1
+                     and (first_error < 0) == (first_decision > 0))
+        eye_count = self.eye_count + int(near_zero and eye_enable and self.eye_count < EYE_CLOSED)
         eye_cycles = (self.eye_cycles + 1) % EYE_WINDOW
         eye_jump = 0
+        eye_closed_before = self.eye_closed_before
         if eye_cycles == 0:
-            eye_jump = int(eye_enable and eye_wide >= EYE_CLOSED)
-            eye_wide = 0
+            closed = eye_enable and eye_count >= EYE_CLOSED
+            eye_jump = int(closed and self.eye_closed_before)
+            eye_closed_before = int(closed and not self.eye_closed_before)
+            eye_count = 0
 
         # register access
         new_config = dict(config)
@@ -368,8 +378,9 @@ class LaneModel:
             self.mu = mu
             self.window_low = window_low
             self.eye_cycles = eye_cycles
-            self.eye_wide = eye_wide
+            self.eye_count = eye_count
             self.eye_jump = eye_jump
+            self.eye_closed_before = eye_closed_before
             self.config = new_config
             self.csr_rvalid = rvalid
 
