diff --git a/model/midge_cases.py b/model/midge_cases.py
index 6997223..3327036 100644
--- a/model/midge_cases.py
+++ b/model/midge_cases.py
@@ -685,20 +685,25 @@ LOCK_POINTS = {
     -1: [(4, 6), (1, 1), (1, 31), (6, 1), (6, 31)],
 }
 
-# (start phase in 1/64 UI, offset, SLICER_LEVEL of the start-up order) of
-# the segments that follow the points, at the reset values of step and
-# latency. From the first three phases of each run the detector settles at
-# its second zero, near half a UI from its own, unless the eye monitor moves
-# the loop on. The last segment of each run writes a slicer level a quarter
-# below the bench eye's inner level of 32: from phase 0, where the lane
-# locks at the detector's own zero, and from phase 22, where it settles at
-# the second zero. Each is checked over its last SETTLED cycles whatever the
-# model gives.
+# (start phase in 1/64 UI, offset, SLICER_LEVEL of the start-up order, ADC
+# seed) of the segments that follow the points, at the reset values of step
+# and latency. From the first three phases of each run the detector settles
+# at its second zero, near half a UI from its own, unless the eye monitor
+# moves the loop on. The fourth segment of each run writes a slicer level a
+# quarter below the bench eye's inner level of 32: from phase 0, where the
+# lane locks at the detector's own zero, and from phase 22, where it
+# settles at the second zero. The last segment of lock_plus starts at
+# phase 0 with the ADC seed at which the first LMS steps at a tap moment of
+# 0 each take one tap across a whole value before the other, so that the
+# centroid rule refuses them. Each is checked over its last SETTLED cycles
+# whatever the model gives.
+STALL_SEED = 0x7A000631
 PHASE_POINTS = {
-    1: [(23, 0, STARTUP_LEVEL), (34, PPM_10, STARTUP_LEVEL), (40, PPM_10, STARTUP_LEVEL),
-        (0, 0, LOW_LEVEL)],
-    -1: [(31, 0, STARTUP_LEVEL), (36, -PPM_10, STARTUP_LEVEL), (44, -PPM_10, STARTUP_LEVEL),
-         (22, 0, LOW_LEVEL)],
+    1: [(23, 0, STARTUP_LEVEL, LOCK_SEED), (34, PPM_10, STARTUP_LEVEL, LOCK_SEED),
+        (40, PPM_10, STARTUP_LEVEL, LOCK_SEED), (0, 0, LOW_LEVEL, LOCK_SEED),
+        (0, 0, STARTUP_LEVEL, STALL_SEED)],
+    -1: [(31, 0, STARTUP_LEVEL, LOCK_SEED), (36, -PPM_10, STARTUP_LEVEL, LOCK_SEED),
+         (44, -PPM_10, STARTUP_LEVEL, LOCK_SEED), (22, 0, LOW_LEVEL, LOCK_SEED)],
 }
 PHASE_STEP = 4
 PHASE_LATENCY = 6
@@ -773,9 +778,9 @@ def lock_run(sign, table):
     reset with the ADC restarted. The negative run ends with the
     integrator's step to FREQ -528."""
     name = "lock_plus" if sign > 0 else "lock_minus"
-    points = [(step, latency, sign * PPM_100, 0, STARTUP_LEVEL) for step, latency in LOCK_POINTS[sign]]
-    points += [(PHASE_STEP, PHASE_LATENCY, offset, phase, level)
-               for phase, offset, level in PHASE_POINTS[sign]]
+    points = [(step, latency, sign * PPM_100, 0, STARTUP_LEVEL, LOCK_SEED) for step, latency in LOCK_POINTS[sign]]
+    points += [(PHASE_STEP, PHASE_LATENCY, offset, phase, level, seed)
+               for phase, offset, level, seed in PHASE_POINTS[sign]]
     length = RESET_CYCLES + SEGMENT_CYCLES
     step, latency = points[0][:2]
     # one edge more, at which the last window closes
@@ -784,12 +789,12 @@ def lock_run(sign, table):
                   freq_offset=sign * PPM_100, seed=LOCK_SEED)
     start(run)
     segments = []
-    for number, (step, latency, offset, phase, level) in enumerate(points):
+    for number, (step, latency, offset, phase, level, seed) in enumerate(points):
         begin = number * length + 1
         release = begin + RESET_CYCLES
         if number:
             run.reset(begin)
-            run.adc(begin, step, latency, offset, LOCK_SEED, phase=phase)
+            run.adc(begin, step, latency, offset, seed, phase=phase)
         startup_order(run, release, step, latency, level)
         final_reads(run, begin + length - 30)
         segments.append((release, begin + length))
@@ -811,16 +816,22 @@ REWRITE_KI = 20
 
 # A core reset while the lane sits at the detector's second zero from the
 # first start phase, with LMS running and the eye monitor part way through
-# its window, then acquisition from the second start phase
+# its window, then acquisition from the second start phase. The last
+# segment starts at phase 32 at +10 ppm with the ADC seed at which the loop
+# leaves the second zero by itself late in an eye monitor window that has
+# already counted 32 samples near zero.
 REACQUIRE_FIRST = (39, 0)
 REACQUIRE_RESET = 1400
 REACQUIRE_SECOND = (20, -PPM_10)
+LEAVE_POINT = (32, PPM_10)
+LEAVE_SEED = 0x5EED010A
 
 
 def rewrite_run(table):
     rewrite_end = REWRITE_AT + REWRITE_CYCLES
     second = rewrite_end + RESET_CYCLES + REACQUIRE_RESET
-    run = LaneRun("lock_rewrite", second + RESET_CYCLES + SEGMENT_CYCLES, seed=0x13579BDF)
+    third = second + RESET_CYCLES + SEGMENT_CYCLES
+    run = LaneRun("lock_rewrite", third + RESET_CYCLES + SEGMENT_CYCLES, seed=0x13579BDF)
     release = start(run) - 1
     startup_order(run, release, 4, 6)
     final_reads(run, REWRITE_AT - 30)
@@ -843,12 +854,20 @@ def rewrite_run(table):
     run.reset(second)
     run.adc(second, PHASE_STEP, PHASE_LATENCY, offset, LOCK_SEED, phase=phase)
     startup_order(run, second + RESET_CYCLES, PHASE_STEP, PHASE_LATENCY)
+    final_reads(run, third - 30)
+    leave_phase, leave_offset = LEAVE_POINT
+    run.reset(third)
+    run.adc(third, PHASE_STEP, PHASE_LATENCY, leave_offset, LEAVE_SEED, phase=leave_phase)
+    startup_order(run, third + RESET_CYCLES, PHASE_STEP, PHASE_LATENCY)
     final_reads(run, run.cycles - 30)
 
-    segments = [(release, REWRITE_AT), (REWRITE_AT, rewrite_end), (second + RESET_CYCLES, run.cycles)]
-    run.segments = [(4, 6, PPM_100, 0, STARTUP_LEVEL) + segments[0],
-                    (REWRITE_STEP, REWRITE_LATENCY, -PPM_100, 0, STARTUP_LEVEL) + segments[1],
-                    (PHASE_STEP, PHASE_LATENCY, offset, phase, STARTUP_LEVEL) + segments[2]]
+    segments = [(release, REWRITE_AT), (REWRITE_AT, rewrite_end), (second + RESET_CYCLES, third),
+                (third + RESET_CYCLES, run.cycles)]
+    run.segments = [(4, 6, PPM_100, 0, STARTUP_LEVEL, 0x13579BDF) + segments[0],
+                    (REWRITE_STEP, REWRITE_LATENCY, -PPM_100, 0, STARTUP_LEVEL, 0x13579BDF) + segments[1],
+                    (PHASE_STEP, PHASE_LATENCY, offset, phase, STARTUP_LEVEL, LOCK_SEED) + segments[2],
+                    (PHASE_STEP, PHASE_LATENCY, leave_offset, leave_phase, STARTUP_LEVEL, LEAVE_SEED)
+                    + segments[3]]
     run.locks = settle_windows(run, table, segments, segments[2:])
     return run
 
@@ -955,13 +974,13 @@ def main():
         write_run(arguments.out, run)
         print("%-15s %5d cycles  symbol errors %d of %d" % (run.name, run.cycles, run.symbol_errors,
                                                           run.symbols_checked))
-        for (step, latency, offset, phase, level, release, end), lock in zip(run.segments, run.locks):
+        for (step, latency, offset, phase, level, seed, release, end), lock in zip(run.segments, run.locks):
             if lock > end - SETTLED:
                 state = "no lock, last wrong decision %5d (%4d after release)" % (lock - 1, lock - 1 - release)
             else:
                 state = "lock %5d (%4d after release)" % (lock, lock - release)
-            print("  step %d latency %2d offset %+6d phase %2d level %2d  release %5d  %s  check to %5d"
-                  % (step, latency, offset, phase, level, release, state, end))
+            print("  step %d latency %2d offset %+6d phase %2d level %2d seed %08X  release %5d  %s  check to %5d"
+                  % (step, latency, offset, phase, level, seed, release, state, end))
 
 
 if __name__ == "__main__":
