diff --git a/model/midge_cases.py b/model/midge_cases.py
index 4e0cbc7..6997223 100644
--- a/model/midge_cases.py
+++ b/model/midge_cases.py
@@ -672,6 +672,7 @@ STARTUP_SPACING = 100
 ACQUIRE_KI = 18
 ACQUIRE_CYCLES = 300
 STARTUP_LEVEL = 28
+LOW_LEVEL = 24
 SEGMENT_CYCLES = 5000
 SETTLED = 1000
 LOCK_SEED = 0x2A3B4C5D
@@ -684,22 +685,28 @@ LOCK_POINTS = {
     -1: [(4, 6), (1, 1), (1, 31), (6, 1), (6, 31)],
 }
 
-# (start phase in 1/64 UI, offset) of the segments that follow the points,
-# at the reset values of step and latency. From these phases the detector
-# settles at its second zero, near half a UI from its own, unless the eye
-# monitor moves the loop on, so each is checked over its last SETTLED
-# cycles whatever the model gives.
+# (start phase in 1/64 UI, offset, SLICER_LEVEL of the start-up order) of
+# the segments that follow the points, at the reset values of step and
+# latency. From the first three phases of each run the detector settles at
+# its second zero, near half a UI from its own, unless the eye monitor moves
+# the loop on. The last segment of each run writes a slicer level a quarter
+# below the bench eye's inner level of 32: from phase 0, where the lane
+# locks at the detector's own zero, and from phase 22, where it settles at
+# the second zero. Each is checked over its last SETTLED cycles whatever the
+# model gives.
 PHASE_POINTS = {
-    1: [(23, 0), (34, PPM_10), (40, PPM_10)],
-    -1: [(31, 0), (36, -PPM_10), (44, -PPM_10)],
+    1: [(23, 0, STARTUP_LEVEL), (34, PPM_10, STARTUP_LEVEL), (40, PPM_10, STARTUP_LEVEL),
+        (0, 0, LOW_LEVEL)],
+    -1: [(31, 0, STARTUP_LEVEL), (36, -PPM_10, STARTUP_LEVEL), (44, -PPM_10, STARTUP_LEVEL),
+         (22, 0, LOW_LEVEL)],
 }
 PHASE_STEP = 4
 PHASE_LATENCY = 6
 
 
-def startup_order(run, release, step, latency):
+def startup_order(run, release, step, latency, level=STARTUP_LEVEL):
     settings = [(lane.CTRL, 0x3), (lane.CODE_STEP, step), (lane.CODE_LATENCY, latency),
-                (lane.TAP_PRE, 0), (lane.TAP_POST1, 0), (lane.SLICER_LEVEL, STARTUP_LEVEL),
+                (lane.TAP_PRE, 0), (lane.TAP_POST1, 0), (lane.SLICER_LEVEL, level),
                 (lane.KI, ACQUIRE_KI)]
     cycle = release + STARTUP_FIRST
     for address, value in settings:
@@ -766,8 +773,9 @@ def lock_run(sign, table):
     reset with the ADC restarted. The negative run ends with the
     integrator's step to FREQ -528."""
     name = "lock_plus" if sign > 0 else "lock_minus"
-    points = [(step, latency, sign * PPM_100, 0) for step, latency in LOCK_POINTS[sign]]
-    points += [(PHASE_STEP, PHASE_LATENCY, offset, phase) for phase, offset in PHASE_POINTS[sign]]
+    points = [(step, latency, sign * PPM_100, 0, STARTUP_LEVEL) for step, latency in LOCK_POINTS[sign]]
+    points += [(PHASE_STEP, PHASE_LATENCY, offset, phase, level)
+               for phase, offset, level in PHASE_POINTS[sign]]
     length = RESET_CYCLES + SEGMENT_CYCLES
     step, latency = points[0][:2]
     # one edge more, at which the last window closes
@@ -776,13 +784,13 @@ def lock_run(sign, table):
                   freq_offset=sign * PPM_100, seed=LOCK_SEED)
     start(run)
     segments = []
-    for number, (step, latency, offset, phase) in enumerate(points):
+    for number, (step, latency, offset, phase, level) in enumerate(points):
         begin = number * length + 1
         release = begin + RESET_CYCLES
         if number:
             run.reset(begin)
             run.adc(begin, step, latency, offset, LOCK_SEED, phase=phase)
-        startup_order(run, release, step, latency)
+        startup_order(run, release, step, latency, level)
         final_reads(run, begin + length - 30)
         segments.append((release, begin + length))
     if sign < 0:
@@ -838,9 +846,9 @@ def rewrite_run(table):
     final_reads(run, run.cycles - 30)
 
     segments = [(release, REWRITE_AT), (REWRITE_AT, rewrite_end), (second + RESET_CYCLES, run.cycles)]
-    run.segments = [(4, 6, PPM_100, 0) + segments[0],
-                    (REWRITE_STEP, REWRITE_LATENCY, -PPM_100, 0) + segments[1],
-                    (PHASE_STEP, PHASE_LATENCY, offset, phase) + segments[2]]
+    run.segments = [(4, 6, PPM_100, 0, STARTUP_LEVEL) + segments[0],
+                    (REWRITE_STEP, REWRITE_LATENCY, -PPM_100, 0, STARTUP_LEVEL) + segments[1],
+                    (PHASE_STEP, PHASE_LATENCY, offset, phase, STARTUP_LEVEL) + segments[2]]
     run.locks = settle_windows(run, table, segments, segments[2:])
     return run
 
@@ -947,13 +955,13 @@ def main():
         write_run(arguments.out, run)
         print("%-15s %5d cycles  symbol errors %d of %d" % (run.name, run.cycles, run.symbol_errors,
                                                           run.symbols_checked))
-        for (step, latency, offset, phase, release, end), lock in zip(run.segments, run.locks):
+        for (step, latency, offset, phase, level, release, end), lock in zip(run.segments, run.locks):
             if lock > end - SETTLED:
                 state = "no lock, last wrong decision %5d (%4d after release)" % (lock - 1, lock - 1 - release)
             else:
                 state = "lock %5d (%4d after release)" % (lock, lock - release)
-            print("  step %d latency %2d offset %+6d phase %2d  release %5d  %s  check to %5d"
-                  % (step, latency, offset, phase, release, state, end))
+            print("  step %d latency %2d offset %+6d phase %2d level %2d  release %5d  %s  check to %5d"
+                  % (step, latency, offset, phase, level, release, state, end))
 
 
 if __name__ == "__main__":
diff --git a/model/midge_top_cases.py b/model/midge_top_cases.py
index 5a092f7..713ea2c 100644
--- a/model/midge_top_cases.py
+++ b/model/midge_top_cases.py
@@ -742,8 +742,17 @@ PHASE_SPREAD = [PHASE_FIRST + PHASE_SPACING * index for index in range(top.LANES
 # lock_phase_turn starts lanes 0, 1, 5, 6 and 7, which start at the detector's
 # own zero above, at its second zero, at -10 ppm
 PHASE_TURN = [35, 37, 5, 13, 61, 36, 38, 39]
-PHASE_RUNS = (("lock_phase_zero", 0, PHASE_SPREAD), ("lock_phase_plus", 1049, PHASE_SPREAD),
-              ("lock_phase_turn", -1049, PHASE_TURN))
+
+# lock_phase_level writes SLICER_LEVEL 24 in the start-up order, a quarter
+# below the bench eye's inner level of 32, with lanes 0 to 4 started at
+# phase 0 at 0, +10, -10, +100 and -100 ppm and lanes 5, 6 and 7 at phases
+# from which the detector settles at its second zero
+LEVEL_PHASES = [0, 0, 0, 0, 0, 25, 29, 22]
+LEVEL_OFFSETS = [0, 1049, -1049, 10486, -10486, 0, 0, 0]
+PHASE_RUNS = (("lock_phase_zero", [0] * top.LANES, PHASE_SPREAD, 28),
+              ("lock_phase_plus", [1049] * top.LANES, PHASE_SPREAD, 28),
+              ("lock_phase_turn", [-1049] * top.LANES, PHASE_TURN, 28),
+              ("lock_phase_level", LEVEL_OFFSETS, LEVEL_PHASES, 24))
 PHASE_ORDER = [
     (lane.CTRL, 0x3),
     (lane.CODE_STEP, 4),
@@ -758,12 +767,13 @@ PHASE_ORDER = [
 PHASE_LANDING = [90, 226, 362, 497, 633, 769, 905, 1340, 1476]
 
 
-def phase_setting(arguments, table, offset, phases):
-    settings = lanes(0x2A3B4C5D, [offset] * top.LANES)
+def phase_setting(arguments, table, offsets, phases, level=28):
+    settings = lanes(0x2A3B4C5D, offsets)
     for setting, phase in zip(settings, phases):
         setting.phase = phase
+    order = [(address, level if address == lane.SLICER_LEVEL else value) for address, value in PHASE_ORDER]
     writes = {edge: {index: write for index in range(top.LANES)}
-              for edge, write in zip(PHASE_LANDING, PHASE_ORDER)}
+              for edge, write in zip(PHASE_LANDING, order)}
     loop = closed_loop(settings, table, arguments, writes=writes).run(PHASE_EDGES)
     return settings, [loop.last_error_edge(index, PHASE_EDGES) for index in range(top.LANES)]
 
@@ -855,8 +865,8 @@ def generate(arguments):
                   % (name, " and ".join(str(edge) for edge in locks),
                      " and ".join(str(delay) for delay in LANDING_DELAYS), check, LOCK_EDGES))
         check = PHASE_EDGES - SETTLED_EDGES
-        for name, offset, phases in PHASE_RUNS:
-            settings, last = phase_setting(arguments, table, offset, phases)
+        for name, offsets, phases, level in PHASE_RUNS:
+            settings, last = phase_setting(arguments, table, offsets, phases, level)
             write_setup(path(name + "_setup.hex"),
                         setup_words(arguments, settings, 0, check, end_edge=PHASE_EDGES))
             print("%-15s phases %s, last wrong decision at edges %s, decisions checked from edge %d to %d"
