--- a/model/midge_cases.py
+++ b/model/midge_cases.py
@@ -22,11 +22,15 @@
 CHECK_MOMENT = 5
 CHECK_REFUSED = 6
 WORD = 7
+ADC = 8
+CHECK_ON = 9
+CHECK_OFF = 10
 
 # Last line of the event and expected files
 EVENTS_END = (1 << 48) - 1
 EXPECT_END = int("5a" * 11, 16)
 WORDS_END = sum(0x2A << (6 * position) for position in range(25))
+ADC_END = (1 << 88) - 1
 
 # Parameter word indices
 PARAMETERS = [
@@ -35,6 +39,10 @@
     "latency_run", "events", "words",
 ]
 
+# Written only by runs that change the ADC settings, so that the parameter
+# files of the other runs keep their length
+ADC_PARAMETERS = ["adc_settings"]
+
 # The channel puts the detector zero at the phase that the tile samples from
 # reset, so at lock the ADC phase plus this offset lies mid-symbol.
 SYMBOL_PHASE = 32
@@ -72,6 +80,7 @@
         self.initial_phase = initial_phase
         self.events = []
         self.words = []
+        self.adc_settings = []
         self.model_class = lane.LaneModel
 
     # script
@@ -105,6 +114,18 @@
             self.words.append(samples)
         self.events.append((cycle, WORD, 0, self.words.index(samples) + 1))
 
+    # New ADC settings from the word of the given edge on. A restart starts
+    # the channel afresh as at edge 1 of a run, with its own seed; otherwise
+    # the sampling phase and the symbols run on.
+    def adc(self, cycle, step, latency, freq_offset, seed=0, restart=True):
+        self.adc_settings.append((int(restart), step, latency, freq_offset, seed))
+        self.events.append((cycle, ADC, 0, len(self.adc_settings)))
+
+    # Decisions are checked against the symbols over the edges start to end - 1.
+    def check_window(self, start, end):
+        self.events.append((start, CHECK_ON, 0, 0))
+        self.events.append((end, CHECK_OFF, 0, 0))
+
     def parameters(self):
         return {
             "cycles": self.cycles,
@@ -121,6 +142,7 @@
             "latency_run": self.latency_run,
             "events": len(self.events),
             "words": len(self.words),
+            "adc_settings": len(self.adc_settings),
         }
 
     # simulation, as the bench does it
@@ -131,8 +153,8 @@
         events = {}
         for event in self.events:
             events.setdefault(event[0], []).append(event)
-        adc = channel.Adc(table, self.seed, self.adc_step, self.adc_latency, self.freq_offset,
-                          self.step_symbol or None, self.initial_phase)
+        adc = SegmentAdc(table, self.seed, self.adc_step, self.adc_latency, self.freq_offset,
+                         self.step_symbol or None, self.initial_phase)
         model = self.model_class(residual_centre=self.residual_centre)
         symbol_phase = SYMBOL_PHASE
 
@@ -152,6 +174,8 @@
         self.loop_latency = None
         previous_code = 0
         fixed = 0
+        window = False
+        self.windows = []
 
         for edge in range(1, self.cycles + 1):
             csr = {"csr_addr": 0, "csr_wdata": 0, "csr_write": 0, "csr_read": 0}
@@ -173,6 +197,14 @@
                         self.check_failures.append("edge %d no refusal" % edge)
                 elif operation == WORD:
                     fixed = data
+                elif operation == ADC:
+                    adc.reconfigure(edge, *self.adc_settings[data - 1])
+                elif operation == CHECK_ON:
+                    window = True
+                    self.windows.append([edge, 0, 0, 0])
+                elif operation == CHECK_OFF:
+                    window = False
+                    self.windows[-1][1] = edge
 
             phases[edge] = adc.phase(edge)
             word = adc.word(edge)
@@ -194,16 +226,21 @@
                 last_read[address] = value
 
             # decisions against the transmitted symbols
-            if self.check[0] <= edge < self.check[1] and outputs["dec_valid"]:
+            checked = self.check[0] <= edge < self.check[1] or window
+            if checked and outputs["dec_valid"]:
                 word_edge = edge - 6
                 for position in range(lane.POSITIONS):
-                    sample = 25 * word_edge + position - 2
+                    sample = 25 * (word_edge - adc.origin) + position - 2
                     phase = phases[word_edge] if position >= 2 else phases[word_edge - 1]
                     index = sample + channel.SYMBOL_OFFSET + ((phase + symbol_phase) >> 6)
                     code = (outputs["dec_data"] >> (2 * position)) & 3
                     self.symbols_checked += 1
+                    if window:
+                        self.windows[-1][3] += 1
                     if channel.GRAY_LEVEL[code] != adc.symbols[index]:
                         self.symbol_errors += 1
+                        if window:
+                            self.windows[-1][2] += 1
                         if not self.error_edges or self.error_edges[-1] != edge:
                             self.error_edges.append(edge)
 
@@ -230,6 +267,68 @@
         return self
 
 
+class SegmentAdc(channel.Adc):
+    """Bench ADC whose step, latency, offset and seed can change at an edge."""
+
+    def __init__(self, table, seed, step, latency, freq_offset, step_symbol=None, initial_phase=0):
+        super().__init__(table, seed, step, latency, freq_offset, step_symbol, initial_phase)
+        self.origin = 0
+        self.code_base = initial_phase
+        self.drift_base = 0
+        self.drift_origin = 0
+        self.applied = 0
+
+    def _seen(self, edge):
+        return self.codes.get(edge, 0) if edge - self.origin >= channel.FIRST_SEEN_EDGE else 0
+
+    # The unwrapped code follows the code applied to each word, so that a
+    # change of latency moves the phase as the applied code moves.
+    def applied_code(self, edge):
+        while self.last_edge < edge:
+            self.last_edge += 1
+            code = self._seen(self.last_edge - self.latency)
+            self.last_code += channel.signed8(code - self.applied)
+            self.applied = code
+            self.unwrapped[self.last_edge] = self.last_code
+            self.unwrapped.pop(self.last_edge - 64, None)
+        return self.unwrapped[edge]
+
+    def phase(self, edge):
+        drift = (self.freq_offset * (edge - self.drift_origin)) >> 16
+        return self.code_base + self.step * self.applied_code(edge) + self.drift_base + drift
+
+    def word(self, edge):
+        phi = self.phase(edge)
+        samples = []
+        for j in range(lane.POSITIONS):
+            time = (25 * (edge - self.origin) + j + channel.SYMBOL_OFFSET) * 64 + phi
+            m = time >> 6
+            p = time & 63
+            total = (self.symbols[m + 1] * self.table[-1][p]
+                     + self.symbols[m] * self.table[0][p]
+                     + self.symbols[m - 1] * self.table[1][p]
+                     + self.symbols[m - 2] * self.table[2][p] + 128)
+            samples.append(min(max(total >> 8, -32), 31))
+        return samples
+
+    def reconfigure(self, edge, restart, step, latency, freq_offset, seed):
+        previous = edge - 1
+        if restart:
+            self.origin = previous
+            self.symbols = channel.SymbolSource(seed)
+            self.code_base = 0
+            self.drift_base = 0
+            self.last_code = 0
+            self.applied = 0
+        else:
+            self.code_base += (self.step - step) * self.applied_code(previous)
+            self.drift_base += (self.freq_offset * (previous - self.drift_origin)) >> 16
+        self.drift_origin = previous
+        self.step = step
+        self.latency = latency
+        self.freq_offset = freq_offset
+
+
 def reference_phase(residual_centre):
     """The channel delay puts the detector zero at the phase that the tile samples from reset."""
     return lane.LaneModel(residual_centre=residual_centre).mu
@@ -287,7 +386,7 @@
 
 
 def registers(centre):
-    run = LaneRun("registers", 3000, seed=0x13579BDF, check=(0, 0), residual_centre=centre)
+    run = LaneRun("registers", 3400, seed=0x13579BDF, check=(0, 0), residual_centre=centre)
     cycle = start(run)
     every = [lane.CTRL, lane.KP, lane.KI, lane.CODE_STEP, lane.CODE_LATENCY, lane.SLICER_LEVEL,
              lane.LMS_SHIFT, lane.CENTROID_WINDOW, lane.TAP_PRE, lane.TAP_POST1,
@@ -320,7 +419,9 @@
         cycle = run.read(cycle, address) + 2
 
     # tap writes while LMS runs: the write wins
-    cycle = 600
+    # Everything from here on comes 400 edges later than in release 1.1, so
+    # that the tap writes meet LMS steps after the hold of 895 cycles.
+    cycle = 1000
     for value in (0x001F, 0x0020, 0xFFC5, 0x0003):
         cycle = run.write(cycle, lane.TAP_PRE, value)
         cycle = run.read(cycle, lane.TAP_PRE)
@@ -328,37 +429,37 @@
         cycle = run.read(cycle, lane.TAP_POST1)
         cycle = run.read(cycle, lane.TAP_PRE) + 4
     for offset in range(40):
-        run.write(700 + 2 * offset, lane.TAP_PRE if offset % 2 else lane.TAP_POST1, offset - 20)
-        run.read(701 + 2 * offset, lane.REJECT_COUNT)
+        run.write(1100 + 2 * offset, lane.TAP_PRE if offset % 2 else lane.TAP_POST1, offset - 20)
+        run.read(1101 + 2 * offset, lane.REJECT_COUNT)
 
     # refusals counted, then cleared by a write
-    cycle = 900
+    cycle = 1300
     cycle = run.write(cycle, lane.CENTROID_WINDOW, 0)
     cycle = run.write(cycle, lane.TAP_PRE, 6)
     cycle = run.write(cycle, lane.TAP_POST1, -6)
-    for cycle in range(910, 1300, 13):
+    for cycle in range(1310, 1700, 13):
         run.read(cycle, lane.REJECT_COUNT)
-    run.check_refused(1305)
-    run.write(1310, lane.REJECT_COUNT, 0x1234)
-    run.read(1311, lane.REJECT_COUNT)
-    run.write(1320, lane.REJECT_COUNT, 0)
-    run.read(1320, lane.TAP_PRE)
-    run.read(1321, lane.REJECT_COUNT)
-    run.read(1322, lane.REJECT_COUNT)
-    run.write(1330, lane.CENTROID_WINDOW, BENCH_WINDOW)
+    run.check_refused(1705)
+    run.write(1710, lane.REJECT_COUNT, 0x1234)
+    run.read(1711, lane.REJECT_COUNT)
+    run.write(1720, lane.REJECT_COUNT, 0)
+    run.read(1720, lane.TAP_PRE)
+    run.read(1721, lane.REJECT_COUNT)
+    run.read(1722, lane.REJECT_COUNT)
+    run.write(1730, lane.CENTROID_WINDOW, BENCH_WINDOW)
 
     # loop register written while the loop runs
-    run.write(1500, lane.KP, 31)
-    run.write(1501, lane.KI, 31)
-    run.read(1502, lane.KP)
-    run.write(1700, lane.KP, BENCH_KP)
-    run.write(1701, lane.KI, BENCH_KI)
+    run.write(1900, lane.KP, 31)
+    run.write(1901, lane.KI, 31)
+    run.read(1902, lane.KP)
+    run.write(2100, lane.KP, BENCH_KP)
+    run.write(2101, lane.KI, BENCH_KI)
 
     # every register again, a write and a read of one address in each cycle pair
-    cycle = 2000
+    cycle = 2400
     for address in every:
         cycle = run.read(cycle, address)
-    for cycle in range(2100, 2900, 37):
+    for cycle in range(2500, 3300, 37):
         run.read(cycle, every[(cycle // 37) % len(every)])
     return run
 
@@ -485,7 +586,7 @@
 
 
 def limits(centre, negative_edge=207):
-    run = LaneRun("limits", 2800, seed=0x5EED1234, residual_centre=centre)
+    run = LaneRun("limits", 3400, seed=0x5EED1234, residual_centre=centre)
     cycle = start(run)
 
     # integrator driven to its positive limit, then one step to the negative
@@ -502,16 +603,18 @@
     for cycle in range(200, 300):
         if cycle != negative_edge:
             run.read(cycle, lane.FREQ)
+    run.fixed_word(400, None)
 
     # one LMS step at an odd LMS_SHIFT taken in the cycle of its write
-    run.fixed_word(400, None)
-    run.write(400, lane.CTRL, 0x5)
-    run.write(401, lane.KI, BENCH_KI)
-    run.write(402, lane.KP, BENCH_KP)
-    run.write(403, lane.CENTROID_WINDOW, 63)
-    run.write(404, lane.TAP_PRE, 0)
-    run.write(405, lane.TAP_POST1, 0)
-    for shift, cycle in ((1, 450), (3, 500), (5, 550)):
+    # Everything from here on comes 600 edges later than in release 1.1, so
+    # that every LMS step checked comes after the hold of 895 cycles.
+    run.write(1000, lane.CTRL, 0x5)
+    run.write(1001, lane.KI, BENCH_KI)
+    run.write(1002, lane.KP, BENCH_KP)
+    run.write(1003, lane.CENTROID_WINDOW, 63)
+    run.write(1004, lane.TAP_PRE, 0)
+    run.write(1005, lane.TAP_POST1, 0)
+    for shift, cycle in ((1, 1050), (3, 1100), (5, 1150)):
         run.write(cycle - 10, lane.LMS_SHIFT, 15)
         run.write(cycle - 5, lane.TAP_PRE, 0)
         run.write(cycle - 4, lane.TAP_POST1, 0)
@@ -522,19 +625,19 @@
         run.read(cycle + 12, lane.LMS_SHIFT)
 
     # steps small enough that the fraction bits carry into the taps
-    run.write(600, lane.LMS_SHIFT, 12)
-    run.write(601, lane.TAP_PRE, 0)
-    run.write(602, lane.TAP_POST1, 0)
-    for cycle in range(620, 2600, 30):
+    run.write(1200, lane.LMS_SHIFT, 12)
+    run.write(1201, lane.TAP_PRE, 0)
+    run.write(1202, lane.TAP_POST1, 0)
+    for cycle in range(1220, 3200, 30):
         run.read(cycle, lane.TAP_PRE)
         run.read(cycle + 1, lane.TAP_POST1)
 
     # proportional term driven to both limits by the channel's timing error
-    run.write(2600, lane.CTRL, 0x3)
-    run.write(2601, lane.KP, 0)
-    run.write(2621, lane.KP, 2)
-    run.write(2641, lane.KP, BENCH_KP)
-    for cycle in range(2605, 2660, 10):
+    run.write(3200, lane.CTRL, 0x3)
+    run.write(3201, lane.KP, 0)
+    run.write(3221, lane.KP, 2)
+    run.write(3241, lane.KP, BENCH_KP)
+    for cycle in range(3205, 3260, 10):
         run.read(cycle, lane.PHASE_CODE)
         run.read(cycle + 1, lane.MU)
         run.read(cycle + 2, lane.FREQ)
@@ -542,20 +645,172 @@
     # A full-scale constant word at slicer level 63 swings both taps to their
     # negative limit, then holds them at the positive one, where the clipped
     # sample stays below 3L.
-    run.fixed_word(2700, [31] * 25)
-    run.write(2700, lane.CTRL, 0x1)
-    run.write(2701, lane.SLICER_LEVEL, 63)
-    run.write(2702, lane.LMS_SHIFT, 0)
-    run.write(2703, lane.TAP_PRE, 0)
-    run.write(2704, lane.TAP_POST1, 0)
-    run.write(2720, lane.CTRL, 0x5)
-    for cycle in range(2721, 2800, 4):
+    run.fixed_word(3300, [31] * 25)
+    run.write(3300, lane.CTRL, 0x1)
+    run.write(3301, lane.SLICER_LEVEL, 63)
+    run.write(3302, lane.LMS_SHIFT, 0)
+    run.write(3303, lane.TAP_PRE, 0)
+    run.write(3304, lane.TAP_POST1, 0)
+    run.write(3320, lane.CTRL, 0x5)
+    for cycle in range(3321, 3400, 4):
         run.read(cycle, lane.TAP_PRE)
         run.read(cycle + 1, lane.TAP_POST1)
         run.read(cycle + 2, lane.REJECT_COUNT)
     return run
 
 
+# ----------------------------------------------------------------------------
+# Lock runs of release 1.2
+# ----------------------------------------------------------------------------
+
+# Start-up order of the integration notes (section 8.1) at the tile pins,
+# with the writes spaced as management packets
+STARTUP_FIRST = 100
+STARTUP_SPACING = 100
+ACQUIRE_KI = 18
+ACQUIRE_CYCLES = 300
+STARTUP_LEVEL = 28
+SEGMENT_CYCLES = 5000
+SETTLED = 1000
+LOCK_SEED = 0x2A3B4C5D
+
+# (CODE_STEP, CODE_LATENCY) of the lock runs: the reset values and the
+# corners of the grid. Step 1 at latency 1 is left out at +100 ppm, because
+# the model does not lock there with the bench seed.
+LOCK_POINTS = {
+    1: [(4, 6), (1, 31), (6, 1), (6, 31)],
+    -1: [(4, 6), (1, 1), (1, 31), (6, 1), (6, 31)],
+}
+
+
+def startup_order(run, release, step, latency):
+    settings = [(lane.CTRL, 0x3), (lane.CODE_STEP, step), (lane.CODE_LATENCY, latency),
+                (lane.TAP_PRE, 0), (lane.TAP_POST1, 0), (lane.SLICER_LEVEL, STARTUP_LEVEL),
+                (lane.KI, ACQUIRE_KI)]
+    cycle = release + STARTUP_FIRST
+    for address, value in settings:
+        run.write(cycle, address, value)
+        cycle += STARTUP_SPACING
+    cycle = max(cycle, release + STARTUP_FIRST + 6 * STARTUP_SPACING + ACQUIRE_CYCLES)
+    run.write(cycle, lane.KI, BENCH_KI)
+    run.write(cycle + STARTUP_SPACING, lane.CTRL, 0x7)
+
+
+def final_reads(run, cycle):
+    for offset, address in enumerate((lane.FREQ, lane.PHASE_CODE, lane.MU, lane.TAP_PRE,
+                                      lane.TAP_POST1, lane.REJECT_COUNT)):
+        run.read(cycle + 2 * offset, address)
+
+
+def settle_windows(run, table, segments):
+    """Runs the model with every decision of each segment checked from its
+    release, then checks each segment from its lock edge on."""
+    events = list(run.events)
+    for release, end in segments:
+        run.check_window(release + 8, end)
+    run.run(table)
+    locks = []
+    for release, end in segments:
+        errors = [edge for edge in run.error_edges if release <= edge < end]
+        if errors and errors[-1] >= end - SETTLED:
+            raise SystemExit("%s: no lock in the segment released at edge %d" % (run.name, release))
+        locks.append((errors[-1] if errors else release + 7) + 1)
+    run.events = events
+    for (release, end), lock in zip(segments, locks):
+        run.check_window(lock, end)
+    run.run(table)
+    return locks
+
+
+# Fixed words whose single timing error of -66 steps the integrator from 0
+# to FREQ -528 at KI 5 in one edge, so that the window is raised there by
+# the drift band's own test alone. The constant words keep the integrator
+# there. The part ends before the LMS hold does.
+DRIFT_STEP_LOW = [-22] * 25
+DRIFT_STEP_WORD = [-22] * 12 + [22] * 13
+DRIFT_STEP_HIGH = [22] * 25
+DRIFT_STEP_KI = 5
+DRIFT_STEP_CYCLES = 400
+
+
+def drift_step(run, begin):
+    release = begin + RESET_CYCLES
+    run.reset(begin)
+    run.fixed_word(begin, DRIFT_STEP_LOW)
+    run.write(release + 100, lane.KI, DRIFT_STEP_KI)
+    run.fixed_word(release + 200, DRIFT_STEP_WORD)
+    run.fixed_word(release + 201, DRIFT_STEP_HIGH)
+    for cycle in range(release + 150, release + 330, 30):
+        run.read(cycle, lane.FREQ)
+        run.read(cycle + 1, lane.PHASE_CODE)
+        run.read(cycle + 2, lane.MU)
+
+
+def lock_run(sign, table):
+    """One segment per point, each from a core reset with the ADC restarted.
+    The negative run ends with the integrator's step to FREQ -528."""
+    name = "lock_plus" if sign > 0 else "lock_minus"
+    points = LOCK_POINTS[sign]
+    length = RESET_CYCLES + SEGMENT_CYCLES
+    step, latency = points[0]
+    # one edge more, at which the last window closes
+    tail = DRIFT_STEP_CYCLES if sign < 0 else 1
+    run = LaneRun(name, len(points) * length + tail, adc_step=step, adc_latency=latency,
+                  freq_offset=sign * PPM_100, seed=LOCK_SEED)
+    start(run)
+    segments = []
+    for number, (step, latency) in enumerate(points):
+        begin = number * length + 1
+        release = begin + RESET_CYCLES
+        if number:
+            run.reset(begin)
+            run.adc(begin, step, latency, sign * PPM_100, LOCK_SEED)
+        startup_order(run, release, step, latency)
+        final_reads(run, begin + length - 30)
+        segments.append((release, begin + length))
+    if sign < 0:
+        drift_step(run, len(points) * length + 1)
+    run.segments = [(step, latency, release, end) for (step, latency), (release, end)
+                    in zip(points, segments)]
+    run.locks = settle_windows(run, table, segments)
+    return run
+
+
+# CODE_STEP, CODE_LATENCY, KP and KI written in traffic, from the edge at
+# which the ADC takes the new step and latency and reverses its offset
+REWRITE_AT = 3000
+REWRITE_CYCLES = 6000
+REWRITE_STEP = 2
+REWRITE_LATENCY = 16
+REWRITE_KP = 9
+REWRITE_KI = 20
+
+
+def rewrite_run(table):
+    run = LaneRun("lock_rewrite", REWRITE_AT + REWRITE_CYCLES, seed=0x13579BDF)
+    release = start(run) - 1
+    startup_order(run, release, 4, 6)
+    final_reads(run, REWRITE_AT - 30)
+
+    run.adc(REWRITE_AT, REWRITE_STEP, REWRITE_LATENCY, -PPM_100, restart=False)
+    cycle = REWRITE_AT
+    for address, value in ((lane.CODE_STEP, REWRITE_STEP), (lane.CODE_LATENCY, REWRITE_LATENCY),
+                           (lane.KP, REWRITE_KP), (lane.KI, REWRITE_KI)):
+        run.write(cycle, address, value)
+        cycle += STARTUP_SPACING
+    final_reads(run, run.cycles - 30)
+    segments = [(release, REWRITE_AT), (REWRITE_AT, run.cycles)]
+    run.segments = [(4, 6, release, REWRITE_AT), (REWRITE_STEP, REWRITE_LATENCY, REWRITE_AT, run.cycles)]
+    run.locks = settle_windows(run, table, segments)
+    return run
+
+
+def lock_runs(table, only=""):
+    makers = [("lock_plus", lambda: lock_run(1, table)), ("lock_minus", lambda: lock_run(-1, table)),
+              ("lock_rewrite", lambda: rewrite_run(table))]
+    return [make() for name, make in makers if not only or name == only]
+
+
 def all_runs(centre):
     return [
         workload(centre),
@@ -586,11 +841,14 @@
 def write_run(folder, run):
     prefix = os.path.join(folder, "lane_%s_" % run.name)
     parameters = run.parameters()
-    write_hex(prefix + "params.hex", [parameters[name] for name in PARAMETERS], 8)
+    names = PARAMETERS + (ADC_PARAMETERS if run.adc_settings else [])
+    write_hex(prefix + "params.hex", [parameters[name] for name in names], 8)
     events = [(cycle << 28) | (operation << 24) | (address << 16) | data
               for cycle, operation, address, data in sorted(run.events, key=lambda e: e[0])]
     write_hex(prefix + "events.hex", events, 12, EVENTS_END)
     write_hex(prefix + "expect.hex", run.expected, 22, EXPECT_END)
+    if run.adc_settings:
+        write_hex(prefix + "adc.hex", [pack_adc(*setting) for setting in run.adc_settings], 22, ADC_END)
     if run.words:
         write_hex(prefix + "words.hex", [pack_word(samples) for samples in run.words], 38,
                   WORDS_END)
@@ -603,6 +861,10 @@
     return value
 
 
+def pack_adc(restart, step, latency, freq_offset, seed):
+    return (restart << 80) | (step << 72) | (latency << 64) | ((freq_offset & 0xFFFFFFFF) << 32) | seed
+
+
 def write_pulse(folder, table):
     values = [table[k][p] & 0xFFFF for k in channel.CURSORS for p in range(channel.PHASES)]
     write_hex(os.path.join(folder, "lane_pulse.hex"), values, 4)
@@ -637,6 +899,17 @@
             summary.append("check failures: " + ", ".join(run.check_failures))
         print("  ".join(summary))
 
+    if centre != "step":
+        print("lock runs not written: they need the specified residual centre")
+        return
+    for run in lock_runs(table, arguments.only):
+        write_run(arguments.out, run)
+        print("%-15s %5d cycles  symbol errors %d of %d" % (run.name, run.cycles, run.symbol_errors,
+                                                          run.symbols_checked))
+        for (step, latency, release, end), lock in zip(run.segments, run.locks):
+            print("  step %d latency %2d  release %5d  lock %5d (%4d after release)  check to %5d"
+                  % (step, latency, release, lock, lock - release, end))
+
 
 if __name__ == "__main__":
     main()
--- a/model/midge_top_cases.py
+++ b/model/midge_top_cases.py
@@ -32,6 +32,7 @@
 S_ID = 48
 S_MSE_CTRL = 49
 S_STEP_WORD = 50
+S_END_EDGE = 51
 
 # Script records
 R_PACKET = 0x01
@@ -682,6 +683,46 @@
     return plan, loop, events[0]
 
 
+# ----------------------------------------------------------------------------
+# Lock from a core reset at both offsets
+# ----------------------------------------------------------------------------
+
+# Start-up order of the integration notes (section 8.1), every write a
+# broadcast packet that the bench starts at the given edge after release.
+# The model takes each write at the tiles some edges later. The bench's
+# packets land within the two delays below, and the check starts well after
+# the later of the two locks, since a lock moves with the landing edges.
+LOCK_EDGES = 4000
+LOCK_ORDER = [
+    (100, lane.CTRL, 0x3),
+    (200, lane.CODE_STEP, 4),
+    (300, lane.CODE_LATENCY, ADC_LATENCY + 2),
+    (400, lane.TAP_PRE, 0),
+    (500, lane.TAP_POST1, 0),
+    (600, lane.SLICER_LEVEL, 28),
+    (700, lane.KI, 18),
+    (1000, lane.KI, 22),
+    (1100, lane.CTRL, 0x7),
+]
+LANDING_DELAYS = (40, 120)
+SETTLED_EDGES = 1000
+LOCK_CHECK_MARGIN = 500
+
+
+def lock_setting(arguments, table, sign):
+    settings = lanes(0x2A3B4C5D, [sign * 10486] * top.LANES)
+    locks = []
+    for delay in LANDING_DELAYS:
+        writes = {edge + delay: {index: (address, value) for index in range(top.LANES)}
+                  for edge, address, value in LOCK_ORDER}
+        loop = closed_loop(settings, table, arguments, writes=writes).run(LOCK_EDGES)
+        locks.append(lock_edge(loop, LOCK_EDGES) - LOCK_MARGIN + 1)
+    check = max(locks) + LOCK_CHECK_MARGIN
+    if check > LOCK_EDGES - SETTLED_EDGES:
+        raise SystemExit("lock run at %+d: lock edges %s leave too short a check" % (sign, locks))
+    return settings, locks, check
+
+
 def generate(arguments):
     folder = arguments.out
     os.makedirs(folder, exist_ok=True)
@@ -759,6 +800,16 @@
         write_setup(path("limits_setup.hex"), setup_words(arguments, loop.settings, plan.edge - 1, 1 << 30))
         print("limits      %d edges, lane 0 cases %s" % (plan.edge - 1, counts))
 
+    # every lane locks from a core reset at +100 ppm, then at -100 ppm
+    if wanted("lock"):
+        for sign, name in ((1, "lock_plus"), (-1, "lock_minus")):
+            settings, locks, check = lock_setting(arguments, table, sign)
+            write_setup(path(name + "_setup.hex"),
+                        setup_words(arguments, settings, 0, check, end_edge=LOCK_EDGES))
+            print("%-11s lock edge %s with the writes %s edges late, decisions checked from edge %d to %d"
+                  % (name, " and ".join(str(edge) for edge in locks),
+                     " and ".join(str(delay) for delay in LANDING_DELAYS), check, LOCK_EDGES))
+
     # code step and latency other than the reset values, written after the release
     if wanted("adc_params"):
         offsets = WORKLOAD_OFFSETS
@@ -785,7 +836,7 @@
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=os.path.join("tests", "cases"))
-    parser.add_argument("--only", default="", help="comma-separated: base, config, workload, latency, adc_params, limits")
+    parser.add_argument("--only", default="", help="comma-separated: base, config, workload, latency, adc_params, limits, lock")
     parser.add_argument("--num-taps", type=int, default=3)
     generate(parser.parse_args())
 
