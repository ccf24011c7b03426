diff --git a/model/midge_lane_model.py b/model/midge_lane_model.py
index 62fce78..5b17863 100644
--- a/model/midge_lane_model.py
+++ b/model/midge_lane_model.py
@@ -47,6 +47,12 @@ DRIFT_BAND = 1 << 20
 # Cycles of LMS hold after reset
 SETTLE_LIMIT = 895
 
+# Eye monitor: windows of 512 cycles from reset at slicer position 0, closed
+# at 192 errors wider than half the level, and a jump of half a UI
+EYE_WINDOW = 512
+EYE_CLOSED = 192
+EYE_JUMP = 32
+
 
 # ----------------------------------------------------------------------------
 # Fixed-point arithmetic
@@ -125,6 +131,9 @@ class LaneModel:
         self.accumulator = {j: 0 for j in self.tap_indices}
         self.reject_count = 0
         self.settle = 0
+        self.eye_cycles = 0
+        self.eye_wide = 0
+        self.eye_jump = 0
         self.csr_rvalid = 0
 
     # derived values
@@ -256,6 +265,8 @@ class LaneModel:
         if running and loop_enable and valid[8]:
             scaled = self.e_sum8 << 24
             p = saturate(scaled >> config[KP], 32)
+            if self.eye_jump:
+                p = EYE_JUMP << 24
             f = saturate(self.f + saturate(scaled >> config[KI], 32), 32)
 
         # edge 10: phase residual and code
@@ -291,6 +302,19 @@ class LaneModel:
         # LMS hold counter
         settle = min(self.settle + 1, SETTLE_LIMIT)
 
+        # Eye monitor. While LMS runs, a window with three eighths of its
+        # slicer errors wider than half the level marks a false lock of the
+        # detector near half a UI from its zero, so the proportional term
+        # carries half a UI for one edge. Windows run from reset.
+        eye_enable = bool(loop_enable and lms_enable and settled and valid[6])
+        wide = abs(int(self.err6[0])) > (config[SLICER_LEVEL] >> 1)
+        eye_wide = self.eye_wide + int(wide and eye_enable)
+        eye_cycles = (self.eye_cycles + 1) % EYE_WINDOW
+        eye_jump = 0
+        if eye_cycles == 0:
+            eye_jump = int(eye_enable and eye_wide >= EYE_CLOSED)
+            eye_wide = 0
+
         # register access
         new_config = dict(config)
         rvalid = 0
@@ -343,6 +367,9 @@ class LaneModel:
             self.phase_code = phase_code
             self.mu = mu
             self.window_low = window_low
+            self.eye_cycles = eye_cycles
+            self.eye_wide = eye_wide
+            self.eye_jump = eye_jump
             self.config = new_config
             self.csr_rvalid = rvalid
 
diff --git a/model/midge_top_model.py b/model/midge_top_model.py
index 5c07222..b173e84 100644
--- a/model/midge_top_model.py
+++ b/model/midge_top_model.py
@@ -372,12 +372,13 @@ SYMBOL_PHASE = 32
 
 
 class LaneSetting:
-    def __init__(self, seed, adc_step=4, adc_latency=4, freq_offset=0, step_symbol=0):
+    def __init__(self, seed, adc_step=4, adc_latency=4, freq_offset=0, step_symbol=0, phase=0):
         self.seed = seed
         self.adc_step = adc_step
         self.adc_latency = adc_latency
         self.freq_offset = freq_offset
         self.step_symbol = step_symbol
+        self.phase = phase
 
 
 class ClosedLoop:
@@ -392,7 +393,7 @@ class ClosedLoop:
         self.table = table
         self.model = TopModel(num_taps)
         self.adcs = [channel.Adc(table, setting.seed, setting.adc_step, setting.adc_latency,
-                                 setting.freq_offset, setting.step_symbol or None)
+                                 setting.freq_offset, setting.step_symbol or None, setting.phase)
                      for setting in settings]
         self.writes = writes or {}
         self.edge_index = FIRST_WORD_EDGE - 1
