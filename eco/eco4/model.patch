diff --git a/model/midge_lane_model.py b/model/midge_lane_model.py
index 536555d..ea1ecdd 100644
--- a/model/midge_lane_model.py
+++ b/model/midge_lane_model.py
@@ -47,11 +47,16 @@ DRIFT_BAND = 1 << 20
 # Cycles of LMS hold after reset
 SETTLE_LIMIT = 895
 
+# Refused LMS steps in a row after which a refused step is still taken by
+# the taps whose whole parts it leaves unchanged
+STALL_LIMIT = 127
+
 # Eye monitor: windows of 512 cycles from reset at slicer position 0, closed
-# at 32 samples within half the level of zero, and a jump of half a UI after
-# two closed windows in a row
+# at 32 samples within half the level of zero with one of them in the last
+# 64 cycles, and a jump of half a UI after two closed windows in a row
 EYE_WINDOW = 512
 EYE_CLOSED = 32
+EYE_RECENT = 64
 EYE_JUMP = 32
 
 
@@ -131,9 +136,11 @@ class LaneModel:
         self.window_low = 0
         self.accumulator = {j: 0 for j in self.tap_indices}
         self.reject_count = 0
+        self.refused_run = 0
         self.settle = 0
         self.eye_cycles = 0
         self.eye_count = 0
+        self.eye_recent = 0
         self.eye_closed_before = 0
         self.eye_jump = 0
         self.csr_rvalid = 0
@@ -244,6 +251,7 @@ class LaneModel:
         reject_clear = self.csr_write_q and self.csr_addr_q == REJECT_COUNT
         accumulator = dict(self.accumulator)
         reject_count = self.reject_count
+        refused_run = self.refused_run
         settled = self.settle == SETTLE_LIMIT
         if running and not tap_write and lms_enable and settled and valid[7]:
             shift = config[LMS_SHIFT]
@@ -253,11 +261,20 @@ class LaneModel:
             new_moment = abs(self.moment({j: candidate[j] >> 12 for j in self.tap_indices}))
             if new_moment <= config[CENTROID_WINDOW] or new_moment <= old_moment:
                 accumulator = candidate
+                refused_run = 0
             else:
+                # from the 128th refusal in a row on, each tap whose whole part
+                # the step leaves unchanged still takes it
                 reject_count = min(reject_count + 1, 0xFFFF)
+                if self.refused_run == STALL_LIMIT:
+                    for j in self.tap_indices:
+                        if candidate[j] >> 12 == taps[j]:
+                            accumulator[j] = candidate[j]
+                refused_run = min(self.refused_run + 1, STALL_LIMIT)
         if running and tap_write:
             value = wrap_signed(self.csr_wdata_q, 6)
             accumulator[TAP_ADDRESSES[self.csr_addr_q]] = value << 12
+            refused_run = 0
         if running and reject_clear:
             reject_count = 0
 
@@ -306,21 +323,24 @@ class LaneModel:
 
         # Eye monitor. While LMS runs, a window with 32 samples at position 0
         # within half the level of zero (inner decisions whose error, wider
-        # than half the level, points towards zero) marks a false lock of the
-        # detector near half a UI from its zero, so the proportional term
-        # carries half a UI for one edge, once two windows in a row are
-        # closed. Windows run from reset.
+        # than half the level, points towards zero), one of them in its last
+        # 64 cycles, marks a false lock of the detector near half a UI from
+        # its zero, so the proportional term carries half a UI for one edge,
+        # once two windows in a row are closed. Windows run from reset.
         eye_enable = bool(loop_enable and lms_enable and settled and valid[6])
         first_error = int(self.err6[0])
         first_decision = int(self.d6[0])
         near_zero = (abs(first_error) > (config[SLICER_LEVEL] >> 1) and abs(first_decision) == 1
                      and (first_error < 0) == (first_decision > 0))
-        eye_count = self.eye_count + int(near_zero and eye_enable and self.eye_count < EYE_CLOSED)
+        eye_sample = near_zero and eye_enable
+        eye_count = self.eye_count + int(eye_sample and self.eye_count < EYE_CLOSED)
+        recent = bool(self.eye_recent or eye_sample)
+        eye_recent = int(self.eye_cycles >= EYE_WINDOW - EYE_RECENT and recent)
         eye_cycles = (self.eye_cycles + 1) % EYE_WINDOW
         eye_jump = 0
         eye_closed_before = self.eye_closed_before
         if eye_cycles == 0:
-            closed = eye_enable and eye_count >= EYE_CLOSED
+            closed = eye_enable and eye_count >= EYE_CLOSED and recent
             eye_jump = int(closed and self.eye_closed_before)
             eye_closed_before = int(closed and not self.eye_closed_before)
             eye_count = 0
@@ -368,6 +388,7 @@ class LaneModel:
             self.err_valid = dec_valid
             self.accumulator = accumulator
             self.reject_count = reject_count
+            self.refused_run = refused_run
             self.settle = settle
             self.p = p
             self.f = f
@@ -379,6 +400,7 @@ class LaneModel:
             self.window_low = window_low
             self.eye_cycles = eye_cycles
             self.eye_count = eye_count
+            self.eye_recent = eye_recent
             self.eye_jump = eye_jump
             self.eye_closed_before = eye_closed_before
             self.config = new_config
