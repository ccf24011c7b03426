diff --git a/model/midge_cases.py b/model/midge_cases.py
index 8aec90e..4e0cbc7 100644
--- a/model/midge_cases.py
+++ b/model/midge_cases.py
@@ -51,6 +51,7 @@ SYMBOL_PHASE = 32
 COMPARE_FROM = 4
 RESET_CYCLES = 64
 PPM_100 = 10486
+PPM_10 = 1049
 
 # Loop settings written by the bench (see the loop analysis)
 BENCH_KP = 10
@@ -115,10 +116,11 @@ class LaneRun:
         self.events.append((cycle, WORD, 0, self.words.index(samples) + 1))
 
     # New ADC settings from the word of the given edge on. A restart starts
-    # the channel afresh as at edge 1 of a run, with its own seed; otherwise
-    # the sampling phase and the symbols run on.
-    def adc(self, cycle, step, latency, freq_offset, seed=0, restart=True):
-        self.adc_settings.append((int(restart), step, latency, freq_offset, seed))
+    # the channel afresh as at edge 1 of a run, with its own seed and its
+    # sampling phase at the given phase (1/64 UI); otherwise the sampling
+    # phase and the symbols run on.
+    def adc(self, cycle, step, latency, freq_offset, seed=0, restart=True, phase=0):
+        self.adc_settings.append((int(restart), step, latency, freq_offset, seed, phase))
         self.events.append((cycle, ADC, 0, len(self.adc_settings)))
 
     # Decisions are checked against the symbols over the edges start to end - 1.
@@ -311,12 +313,12 @@ class SegmentAdc(channel.Adc):
             samples.append(min(max(total >> 8, -32), 31))
         return samples
 
-    def reconfigure(self, edge, restart, step, latency, freq_offset, seed):
+    def reconfigure(self, edge, restart, step, latency, freq_offset, seed, phase):
         previous = edge - 1
         if restart:
             self.origin = previous
             self.symbols = channel.SymbolSource(seed)
-            self.code_base = 0
+            self.code_base = phase
             self.drift_base = 0
             self.last_code = 0
             self.applied = 0
@@ -682,6 +684,18 @@ LOCK_POINTS = {
     -1: [(4, 6), (1, 1), (1, 31), (6, 1), (6, 31)],
 }
 
+# (start phase in 1/64 UI, offset) of the segments that follow the points,
+# at the reset values of step and latency. From these phases the detector
+# settles at its second zero, near half a UI from its own, unless the eye
+# monitor moves the loop on, so each is checked over its last SETTLED
+# cycles whatever the model gives.
+PHASE_POINTS = {
+    1: [(23, 0), (34, PPM_10), (40, PPM_10)],
+    -1: [(31, 0), (36, -PPM_10), (44, -PPM_10)],
+}
+PHASE_STEP = 4
+PHASE_LATENCY = 6
+
 
 def startup_order(run, release, step, latency):
     settings = [(lane.CTRL, 0x3), (lane.CODE_STEP, step), (lane.CODE_LATENCY, latency),
@@ -702,9 +716,10 @@ def final_reads(run, cycle):
         run.read(cycle + 2 * offset, address)
 
 
-def settle_windows(run, table, segments):
+def settle_windows(run, table, segments, settled=()):
     """Runs the model with every decision of each segment checked from its
-    release, then checks each segment from its lock edge on."""
+    release, then checks each segment from its lock edge on, or over its
+    last SETTLED cycles if it is one of settled."""
     events = list(run.events)
     for release, end in segments:
         run.check_window(release + 8, end)
@@ -712,12 +727,12 @@ def settle_windows(run, table, segments):
     locks = []
     for release, end in segments:
         errors = [edge for edge in run.error_edges if release <= edge < end]
-        if errors and errors[-1] >= end - SETTLED:
+        if errors and errors[-1] >= end - SETTLED and (release, end) not in settled:
             raise SystemExit("%s: no lock in the segment released at edge %d" % (run.name, release))
         locks.append((errors[-1] if errors else release + 7) + 1)
     run.events = events
     for (release, end), lock in zip(segments, locks):
-        run.check_window(lock, end)
+        run.check_window(end - SETTLED if (release, end) in settled else lock, end)
     run.run(table)
     return locks
 
@@ -747,32 +762,33 @@ def drift_step(run, begin):
 
 
 def lock_run(sign, table):
-    """One segment per point, each from a core reset with the ADC restarted.
-    The negative run ends with the integrator's step to FREQ -528."""
+    """One segment per point, then one per start phase, each from a core
+    reset with the ADC restarted. The negative run ends with the
+    integrator's step to FREQ -528."""
     name = "lock_plus" if sign > 0 else "lock_minus"
-    points = LOCK_POINTS[sign]
+    points = [(step, latency, sign * PPM_100, 0) for step, latency in LOCK_POINTS[sign]]
+    points += [(PHASE_STEP, PHASE_LATENCY, offset, phase) for phase, offset in PHASE_POINTS[sign]]
     length = RESET_CYCLES + SEGMENT_CYCLES
-    step, latency = points[0]
+    step, latency = points[0][:2]
     # one edge more, at which the last window closes
     tail = DRIFT_STEP_CYCLES if sign < 0 else 1
     run = LaneRun(name, len(points) * length + tail, adc_step=step, adc_latency=latency,
                   freq_offset=sign * PPM_100, seed=LOCK_SEED)
     start(run)
     segments = []
-    for number, (step, latency) in enumerate(points):
+    for number, (step, latency, offset, phase) in enumerate(points):
         begin = number * length + 1
         release = begin + RESET_CYCLES
         if number:
             run.reset(begin)
-            run.adc(begin, step, latency, sign * PPM_100, LOCK_SEED)
+            run.adc(begin, step, latency, offset, LOCK_SEED, phase=phase)
         startup_order(run, release, step, latency)
         final_reads(run, begin + length - 30)
         segments.append((release, begin + length))
     if sign < 0:
         drift_step(run, len(points) * length + 1)
-    run.segments = [(step, latency, release, end) for (step, latency), (release, end)
-                    in zip(points, segments)]
-    run.locks = settle_windows(run, table, segments)
+    run.segments = [point + segment for point, segment in zip(points, segments)]
+    run.locks = settle_windows(run, table, segments, segments[len(LOCK_POINTS[sign]):])
     return run
 
 
@@ -785,9 +801,18 @@ REWRITE_LATENCY = 16
 REWRITE_KP = 9
 REWRITE_KI = 20
 
+# A core reset while the lane sits at the detector's second zero from the
+# first start phase, with LMS running and the eye monitor part way through
+# its window, then acquisition from the second start phase
+REACQUIRE_FIRST = (39, 0)
+REACQUIRE_RESET = 1400
+REACQUIRE_SECOND = (20, -PPM_10)
+
 
 def rewrite_run(table):
-    run = LaneRun("lock_rewrite", REWRITE_AT + REWRITE_CYCLES, seed=0x13579BDF)
+    rewrite_end = REWRITE_AT + REWRITE_CYCLES
+    second = rewrite_end + RESET_CYCLES + REACQUIRE_RESET
+    run = LaneRun("lock_rewrite", second + RESET_CYCLES + SEGMENT_CYCLES, seed=0x13579BDF)
     release = start(run) - 1
     startup_order(run, release, 4, 6)
     final_reads(run, REWRITE_AT - 30)
@@ -798,10 +823,25 @@ def rewrite_run(table):
                            (lane.KP, REWRITE_KP), (lane.KI, REWRITE_KI)):
         run.write(cycle, address, value)
         cycle += STARTUP_SPACING
+    final_reads(run, rewrite_end - 30)
+
+    # reset in a false lock, then acquisition from the second phase
+    phase, offset = REACQUIRE_FIRST
+    run.reset(rewrite_end)
+    run.adc(rewrite_end, PHASE_STEP, PHASE_LATENCY, offset, LOCK_SEED, phase=phase)
+    startup_order(run, rewrite_end + RESET_CYCLES, PHASE_STEP, PHASE_LATENCY)
+    final_reads(run, second - 30)
+    phase, offset = REACQUIRE_SECOND
+    run.reset(second)
+    run.adc(second, PHASE_STEP, PHASE_LATENCY, offset, LOCK_SEED, phase=phase)
+    startup_order(run, second + RESET_CYCLES, PHASE_STEP, PHASE_LATENCY)
     final_reads(run, run.cycles - 30)
-    segments = [(release, REWRITE_AT), (REWRITE_AT, run.cycles)]
-    run.segments = [(4, 6, release, REWRITE_AT), (REWRITE_STEP, REWRITE_LATENCY, REWRITE_AT, run.cycles)]
-    run.locks = settle_windows(run, table, segments)
+
+    segments = [(release, REWRITE_AT), (REWRITE_AT, rewrite_end), (second + RESET_CYCLES, run.cycles)]
+    run.segments = [(4, 6, PPM_100, 0) + segments[0],
+                    (REWRITE_STEP, REWRITE_LATENCY, -PPM_100, 0) + segments[1],
+                    (PHASE_STEP, PHASE_LATENCY, offset, phase) + segments[2]]
+    run.locks = settle_windows(run, table, segments, segments[2:])
     return run
 
 
@@ -861,8 +901,9 @@ def pack_word(samples):
     return value
 
 
-def pack_adc(restart, step, latency, freq_offset, seed):
-    return (restart << 80) | (step << 72) | (latency << 64) | ((freq_offset & 0xFFFFFFFF) << 32) | seed
+def pack_adc(restart, step, latency, freq_offset, seed, phase):
+    return ((phase << 81) | (restart << 80) | (step << 72) | (latency << 64)
+            | ((freq_offset & 0xFFFFFFFF) << 32) | seed)
 
 
 def write_pulse(folder, table):
@@ -906,9 +947,13 @@ def main():
         write_run(arguments.out, run)
         print("%-15s %5d cycles  symbol errors %d of %d" % (run.name, run.cycles, run.symbol_errors,
                                                           run.symbols_checked))
-        for (step, latency, release, end), lock in zip(run.segments, run.locks):
-            print("  step %d latency %2d  release %5d  lock %5d (%4d after release)  check to %5d"
-                  % (step, latency, release, lock, lock - release, end))
+        for (step, latency, offset, phase, release, end), lock in zip(run.segments, run.locks):
+            if lock > end - SETTLED:
+                state = "no lock, last wrong decision %5d (%4d after release)" % (lock - 1, lock - 1 - release)
+            else:
+                state = "lock %5d (%4d after release)" % (lock, lock - release)
+            print("  step %d latency %2d offset %+6d phase %2d  release %5d  %s  check to %5d"
+                  % (step, latency, offset, phase, release, state, end))
 
 
 if __name__ == "__main__":
diff --git a/model/midge_top_cases.py b/model/midge_top_cases.py
index f5ab363..5a092f7 100644
--- a/model/midge_top_cases.py
+++ b/model/midge_top_cases.py
@@ -33,6 +33,7 @@ S_ID = 48
 S_MSE_CTRL = 49
 S_STEP_WORD = 50
 S_END_EDGE = 51
+S_PHASE = 52
 
 # Script records
 R_PACKET = 0x01
@@ -80,14 +81,14 @@ class TopAdc(top.channel.Adc):
 
     def __init__(self, table, setting, freq_start):
         super().__init__(table, setting.seed, setting.adc_step, setting.adc_latency,
-                         setting.freq_offset, setting.step_symbol or None)
+                         setting.freq_offset, setting.step_symbol or None, setting.phase)
         self.freq_start = freq_start
 
     def phase(self, edge):
         if self.freq_start == 0:
             return super().phase(edge)
         drift = (self.freq_offset * (edge - self.freq_start)) >> 16 if edge >= self.freq_start else 0
-        return self.step * self.applied_code(edge) + drift
+        return self.initial_phase + self.step * self.applied_code(edge) + drift
 
 
 def closed_loop(settings, table, arguments, freq_start=0, writes=None):
@@ -229,6 +230,7 @@ def setup_words(arguments, settings, trace_edges, lock, **extra):
     for index, setting in enumerate(settings):
         base = S_LANE + 4 * index
         words[base:base + 4] = [setting.seed, setting.adc_step, setting.adc_latency, setting.freq_offset]
+        words[S_PHASE + index] = setting.phase
     for address, (_, reset) in lane.CONFIG_FIELDS.items():
         words[S_DEFAULTS + address] = reset
     words[S_ID] = top.ID_VALUE
@@ -726,6 +728,46 @@ def lock_setting(arguments, table, sign):
     return settings, locks, check
 
 
+# Start phases across the UI, lane L at 5 + 8L in 1/64 UI, so that some
+# lanes start where the detector settles at its second zero. The bench sends
+# the start-up order from the first OK response, each packet once the one
+# before is answered, and KI = 22 at least 300 edges after KI = 18. The
+# landing edges below are those of the bench, for the model's report only.
+# The decisions of every lane are checked over the last SETTLED_EDGES.
+PHASE_FIRST = 5
+PHASE_SPACING = 8
+PHASE_EDGES = 5000
+PHASE_SPREAD = [PHASE_FIRST + PHASE_SPACING * index for index in range(top.LANES)]
+
+# lock_phase_turn starts lanes 0, 1, 5, 6 and 7, which start at the detector's
+# own zero above, at its second zero, at -10 ppm
+PHASE_TURN = [35, 37, 5, 13, 61, 36, 38, 39]
+PHASE_RUNS = (("lock_phase_zero", 0, PHASE_SPREAD), ("lock_phase_plus", 1049, PHASE_SPREAD),
+              ("lock_phase_turn", -1049, PHASE_TURN))
+PHASE_ORDER = [
+    (lane.CTRL, 0x3),
+    (lane.CODE_STEP, 4),
+    (lane.CODE_LATENCY, ADC_LATENCY + 2),
+    (lane.TAP_PRE, 0),
+    (lane.TAP_POST1, 0),
+    (lane.SLICER_LEVEL, 28),
+    (lane.KI, 18),
+    (lane.KI, 22),
+    (lane.CTRL, 0x7),
+]
+PHASE_LANDING = [90, 226, 362, 497, 633, 769, 905, 1340, 1476]
+
+
+def phase_setting(arguments, table, offset, phases):
+    settings = lanes(0x2A3B4C5D, [offset] * top.LANES)
+    for setting, phase in zip(settings, phases):
+        setting.phase = phase
+    writes = {edge: {index: write for index in range(top.LANES)}
+              for edge, write in zip(PHASE_LANDING, PHASE_ORDER)}
+    loop = closed_loop(settings, table, arguments, writes=writes).run(PHASE_EDGES)
+    return settings, [loop.last_error_edge(index, PHASE_EDGES) for index in range(top.LANES)]
+
+
 def generate(arguments):
     folder = arguments.out
     os.makedirs(folder, exist_ok=True)
@@ -812,6 +854,14 @@ def generate(arguments):
             print("%-11s lock edge %s with the writes %s edges late, decisions checked from edge %d to %d"
                   % (name, " and ".join(str(edge) for edge in locks),
                      " and ".join(str(delay) for delay in LANDING_DELAYS), check, LOCK_EDGES))
+        check = PHASE_EDGES - SETTLED_EDGES
+        for name, offset, phases in PHASE_RUNS:
+            settings, last = phase_setting(arguments, table, offset, phases)
+            write_setup(path(name + "_setup.hex"),
+                        setup_words(arguments, settings, 0, check, end_edge=PHASE_EDGES))
+            print("%-15s phases %s, last wrong decision at edges %s, decisions checked from edge %d to %d"
+                  % (name, " ".join(str(setting.phase) for setting in settings),
+                     " ".join(str(edge) for edge in last), check, PHASE_EDGES))
 
     # code step and latency other than the reset values, written after the release
     if wanted("adc_params"):
