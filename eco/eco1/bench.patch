--- a/tb/midge_lane_tb.sv
+++ b/tb/midge_lane_tb.sv
@@ -10,7 +10,7 @@
   // Sizes and file layout
   // --------------------------------------------------------------------------
 
-  localparam int MAX_CYCLES    = 8192;
+  localparam int MAX_CYCLES    = 32768;
   localparam int MAX_EVENTS    = 2048;
   localparam int SYMBOL_RING   = 4096;
   localparam int HISTORY_RING  = 64;
@@ -19,11 +19,13 @@
   localparam int SYMBOL_OFFSET = 200;
   localparam int REPORT_LIMIT  = 12;
   localparam int MAX_WORDS     = 16;
+  localparam int MAX_SETTINGS  = 16;
 
   // A missing or short data file leaves zeros, so each file ends in a sentinel.
   localparam logic [87:0] EXPECT_END = 88'h5a5a5a5a5a5a5a5a5a5a5a;
   localparam logic [47:0] EVENTS_END = 48'hffffffffffff;
   localparam logic [149:0] WORDS_END = {25{6'h2a}};
+  localparam logic [87:0] ADC_END = '1;
 
   // parameter words
   localparam int P_CYCLES        = 0;
@@ -40,6 +42,7 @@
   localparam int P_LATENCY_RUN   = 11;
   localparam int P_EVENTS        = 12;
   localparam int P_WORDS         = 13;
+  localparam int P_ADC_SETTINGS  = 14;
 
   // event operations
   localparam int OP_WRITE         = 1;
@@ -49,6 +52,9 @@
   localparam int OP_CHECK_MOMENT  = 5;
   localparam int OP_CHECK_REFUSED = 6;
   localparam int OP_WORD          = 7;
+  localparam int OP_ADC           = 8;
+  localparam int OP_CHECK_ON      = 9;
+  localparam int OP_CHECK_OFF     = 10;
 
   // register addresses used by the checks
   localparam logic [7:0] TAP_PRE      = 8'h10;
@@ -106,6 +112,7 @@
   logic [87:0] expected        [0:MAX_CYCLES];
   logic [15:0] pulse           [0:255];
   logic [149:0] fixed_words    [0:MAX_WORDS];
+  logic [87:0] adc_settings    [0:MAX_SETTINGS];
 
   string test;
   real   period_ns;
@@ -123,6 +130,7 @@
   bit    latency_run;
   int    word_count;
   int    fixed_word;
+  int    setting_count;
 
   // --------------------------------------------------------------------------
   // Channel and ADC state
@@ -135,6 +143,13 @@
   longint      phases    [0:HISTORY_RING-1];
   longint      unwrapped;
 
+  // A restart moves the origin of the symbols and codes to a later edge.
+  int          origin;
+  int          applied_code;
+  longint      code_base;
+  longint      drift_base;
+  int          drift_origin;
+
   // PRBS31 (x^31 + x^28 + 1), two bits per symbol, first bit most significant
   function automatic bit prbs_bit();
     bit next;
@@ -172,7 +187,7 @@
   endfunction
 
   function automatic int seen(int edge_index);
-    if (edge_index < FIRST_SEEN)
+    if (edge_index - origin < FIRST_SEEN)
       return 0;
     return int'(code_seen[edge_index % HISTORY_RING]);
   endfunction
@@ -187,7 +202,9 @@
     return int'($signed(pulse[(cursor + 1) * 64 + phase]));
   endfunction
 
-  // ADC word captured at edge n, sampled at the phase that phase_code set
+  // ADC word captured at edge n, sampled at the phase that phase_code set.
+  // The unwrapped code follows the code applied to each word, so that a
+  // change of latency moves the phase as the applied code moves.
   task automatic adc_word(int edge_index);
     longint phi;
     longint time_index;
@@ -195,13 +212,15 @@
     int     p;
     longint total;
     longint sample;
-    int     source;
-    source = edge_index - adc_latency;
-    unwrapped += signed8(seen(source) - seen(source - 1));
-    phi = longint'(adc_step) * unwrapped + ((freq_offset * edge_index) >>> 16);
+    int     code;
+    code = seen(edge_index - adc_latency);
+    unwrapped += signed8(code - applied_code);
+    applied_code = code;
+    phi = code_base + longint'(adc_step) * unwrapped + drift_base
+        + ((freq_offset * (longint'(edge_index) - longint'(drift_origin))) >>> 16);
     phases[edge_index % HISTORY_RING] = phi;
     for (int j = 0; j < 25; j++) begin
-      time_index = (25 * longint'(edge_index) + j + SYMBOL_OFFSET) * 64 + phi;
+      time_index = (25 * (longint'(edge_index) - longint'(origin)) + longint'(j) + longint'(SYMBOL_OFFSET)) * 64 + phi;
       m = time_index >>> 6;
       p = int'(time_index & 63);
       total = symbol(m + 1) * tap(-1, p) + symbol(m) * tap(0, p) + symbol(m - 1) * tap(1, p)
@@ -217,6 +236,35 @@
       adc_data = fixed_words[fixed_word - 1];
   endtask
 
+  // New ADC settings from the word of this edge on. A restart starts the
+  // channel afresh as at edge 1, with its own seed; otherwise the sampling
+  // phase and the symbols run on.
+  task automatic adc_change(int edge_index, logic [87:0] setting);
+    int     previous;
+    int     step;
+    longint offset;
+    previous = edge_index - 1;
+    step = int'(setting[79:72]);
+    offset = longint'($signed(setting[63:32]));
+    if (setting[80]) begin
+      origin = previous;
+      prbs_state = setting[30:0];
+      generated = 0;
+      code_base = 0;
+      drift_base = 0;
+      unwrapped = 0;
+      applied_code = 0;
+    end
+    else begin
+      code_base += longint'(adc_step - step) * unwrapped;
+      drift_base += (freq_offset * longint'(previous - drift_origin)) >>> 16;
+    end
+    drift_origin = previous;
+    adc_step = step;
+    adc_latency = int'(setting[71:64]);
+    freq_offset = offset;
+  endtask
+
   // --------------------------------------------------------------------------
   // Checking state
   // --------------------------------------------------------------------------
@@ -237,6 +285,13 @@
   int     loop_latency;
   logic [7:0] previous_code;
   bit     read_returned;
+  bit     window_on;
+  int     window_start;
+  int     window_errors;
+  int     window_symbols;
+  int     window_step;
+  int     window_latency;
+  int     windows_closed;
 
   task automatic mismatch(int edge_index, string name, longint expected_value, longint actual_value);
     mismatches++;
@@ -293,16 +348,18 @@
     longint sample;
     longint phase;
     longint index;
-    if (edge_index < check_start || edge_index >= check_end || !dec_valid)
+    if (!(edge_index >= check_start && edge_index < check_end || window_on) || !dec_valid)
       return;
     word_edge = edge_index - 6;
     for (int i = 0; i < 25; i++) begin
-      sample = 25 * longint'(word_edge) + i - 2;
+      sample = 25 * longint'(word_edge - origin) + i - 2;
       phase = (i >= 2) ? phases[word_edge % HISTORY_RING] : phases[(word_edge - 1) % HISTORY_RING];
       index = sample + SYMBOL_OFFSET + ((phase + symbol_phase) >>> 6);
       symbols_checked++;
+      window_symbols += window_on ? 1 : 0;
       if (gray_level(dec_data[2 * i +: 2]) != symbol(index)) begin
         symbol_errors++;
+        window_errors += window_on ? 1 : 0;
         if (symbol_errors <= REPORT_LIMIT)
           $display("DECISION edge %0d position %0d symbol %0d: %0d sent, %0d decided", edge_index,
                    i, index, symbol(index), gray_level(dec_data[2 * i +: 2]));
@@ -356,6 +413,32 @@
           else
             fixed_word = int'(entry[15:0]);
         end
+        OP_ADC: begin
+          if (int'(entry[15:0]) < 1 || int'(entry[15:0]) > setting_count) begin
+            $display("ERROR: edge %0d ADC setting %0d of %0d", edge_index, entry[15:0], setting_count);
+            failures++;
+          end
+          else
+            adc_change(edge_index, adc_settings[int'(entry[15:0]) - 1]);
+        end
+        OP_CHECK_ON: begin
+          window_on = 1'b1;
+          window_start = edge_index;
+          window_step = adc_step;
+          window_latency = adc_latency;
+          window_errors = 0;
+          window_symbols = 0;
+        end
+        OP_CHECK_OFF: begin
+          window_on = 1'b0;
+          windows_closed++;
+          $display("window edges %0d to %0d, ADC step %0d latency %0d: %0d of %0d symbols differ",
+                   window_start, edge_index - 1, window_step, window_latency, window_errors, window_symbols);
+          if (window_symbols == 0) begin
+            $display("ERROR: no decision checked from edge %0d to %0d", window_start, edge_index - 1);
+            failures++;
+          end
+        end
         default: begin
           $display("ERROR: unknown event operation %0d", operation);
           failures++;
@@ -389,6 +472,16 @@
     previous_word = '0;
     read_returned = 1'b0;
     fixed_word = 0;
+    origin = 0;
+    applied_code = 0;
+    code_base = 0;
+    drift_base = 0;
+    drift_origin = 0;
+    window_on = 1'b0;
+    window_start = 0;
+    window_errors = 0;
+    window_symbols = 0;
+    windows_closed = 0;
     for (int k = 0; k < HISTORY_RING; k++) begin
       code_seen[k] = '0;
       phases[k] = 0;
@@ -425,8 +518,11 @@
     latency_run   = parameter_words[P_LATENCY_RUN][0];
     event_count   = int'(parameter_words[P_EVENTS]);
     word_count    = int'(parameter_words[P_WORDS]);
+    setting_count = int'(parameter_words[P_ADC_SETTINGS]);
     if (word_count > 0 && word_count <= MAX_WORDS)
       $readmemh({"tests/cases/lane_", test, "_words.hex"}, fixed_words);
+    if (setting_count > 0 && setting_count <= MAX_SETTINGS)
+      $readmemh({"tests/cases/lane_", test, "_adc.hex"}, adc_settings);
 
     pulse_loaded = 1'b0;
     for (int k = 0; k < 256; k++)
@@ -435,7 +531,8 @@
     if (cycles < 100 || cycles > MAX_CYCLES || event_count > MAX_EVENTS || adc_latency < 1
         || prbs_state == '0 || expected[cycles] !== EXPECT_END || events[event_count] !== EVENTS_END
         || !pulse_loaded || word_count > MAX_WORDS
-        || (word_count > 0 && fixed_words[word_count] !== WORDS_END)) begin
+        || (word_count > 0 && fixed_words[word_count] !== WORDS_END) || setting_count > MAX_SETTINGS
+        || (setting_count > 0 && adc_settings[setting_count] !== ADC_END)) begin
       $display("ERROR: run files of test %s are missing, short or out of range", test);
       failures++;
       return;
@@ -500,10 +597,14 @@
       $display("ERROR: %0d of %0d events applied", event_index, event_count);
       failures++;
     end
-    if (check_end > check_start)
+    if (window_on) begin
+      $display("ERROR: the window from edge %0d was not closed", window_start);
+      failures++;
+    end
+    if (check_end > check_start || windows_closed > 0)
       $display("decisions: %0d of %0d symbols differ from the transmitted symbols", symbol_errors,
                symbols_checked);
-    if (check_end > check_start && (symbol_errors != 0 || symbols_checked == 0))
+    if ((check_end > check_start || windows_closed > 0) && (symbol_errors != 0 || symbols_checked == 0))
       failures++;
     $display("model comparison: %0d mismatches", mismatches);
     if (mismatches != 0)
--- a/tb/midge_tb.sv
+++ b/tb/midge_tb.sv
@@ -43,6 +43,7 @@
   localparam int S_ID            = 48;
   localparam int S_MSE_CTRL      = 49;
   localparam int S_STEP_WORD     = 50;
+  localparam int S_END_EDGE      = 51;
 
   // script records
   localparam int R_PACKET         = 8'h01;
@@ -440,6 +441,24 @@
     end
   endfunction
 
+  // Last edge with a wrong decision, per lane, while the lock is watched
+  bit     lock_watch = 1'b0;
+  longint last_wrong [LANES];
+
+  function automatic void watch_lock(int lane);
+    longint word_edge;
+    longint phase;
+    longint index;
+    word_edge = edge_n - DECISION_DELAY;
+    for (int position = 0; position < POSITIONS; position++) begin
+      phase = (position >= 2) ? phase_ring[lane][int'(word_edge % EDGE_RING)]
+                              : phase_ring[lane][int'((word_edge - 1 + EDGE_RING) % EDGE_RING)];
+      index = 25 * word_edge + position - 2 + SYMBOL_OFFSET + ((phase + SYMBOL_PHASE) >>> 6);
+      if (gray_level(dec_data[lane][2 * position +: 2]) != symbol(lane, index))
+        last_wrong[lane] = edge_n;
+    end
+  endfunction
+
   function automatic void check_symbols(int lane);
     longint word_edge;
     longint phase;
@@ -486,6 +505,8 @@
                          edge_n, dec_valid[lane], phase_code[lane]));
         if (trace_open && edge_n >= 1 && edge_n <= trace_edges)
           compare_trace(lane);
+        if (lock_watch && edge_n >= DECISION_DELAY + 2 && dec_valid[lane] === 1'b1)
+          watch_lock(lane);
         if (edge_n >= symbol_from && edge_n >= DECISION_DELAY + 2 && dec_valid[lane] === 1'b1)
           check_symbols(lane);
       end
@@ -2095,6 +2116,79 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Lock from a core reset at both offsets
+  // --------------------------------------------------------------------------
+
+  // Start-up order of the integration notes (section 8.1), each write a
+  // broadcast packet started at its edge after release
+  task automatic lock_order();
+    longint order_edge [9] = '{100, 200, 300, 400, 500, 600, 700, 1000, 1100};
+    logic [7:0] address [9] = '{CTRL, CODE_STEP, CODE_LATENCY, TAP_PRE, TAP_POST1, SLICER_LEVEL, KI, KI, CTRL};
+    logic [15:0] value [9];
+    value = '{16'h0003, 16'(adc_step[0]), 16'(adc_latency[0] + 2), 16'h0000, 16'h0000, 16'd28, 16'd18,
+              16'd22, 16'h0007};
+    for (int k = 0; k < 9; k++) begin
+      wait_edge(order_edge[k]);
+      expect_ok_retry(WRITE, TARGET_ALL, address[k], value[k], 16'h0000);
+    end
+  endtask
+
+  task automatic lock_segment(input string name, input bit first);
+    longint check_from;
+    longint end_edge;
+    logic [15:0] freq;
+    load_cases(name, "");
+    check_from = longint'(lock_edge);
+    end_edge = longint'(setup[S_END_EDGE]);
+    if (first) begin
+      start(80, 20);
+    end else begin
+      core_align(0.3);
+      core_reset_assert();
+      repeat (CORE_RESET_MIN) @(posedge clk_core);
+      core_reset_release(0.75);
+    end
+    symbol_from = 64'h7FFF_FFFF_FFFF;
+    for (int lane = 0; lane < LANES; lane++)
+      last_wrong[lane] = 0;
+    lock_watch = 1'b1;
+    wait_edge(1);
+    lock_order();
+    if (edge_n >= check_from)
+      fail($sformatf("%s: the start-up order ended at edge %0d, after the check edge %0d", name, edge_n,
+                     check_from));
+    symbol_from = check_from;
+    wait_edge(end_edge);
+    symbol_from = 64'h7FFF_FFFF_FFFF;
+    lock_watch = 1'b0;
+
+    // Integrator at lock: the loop follows the offset with the opposite sign.
+    for (int lane = 0; lane < LANES; lane++) begin
+      access(READ, 8'(lane), FREQ, 16'h0000);
+      freq = got_value;
+      $display("%s: lane %0d offset %0d, last wrong decision at edge %0d, FREQ %0d", name, lane,
+               freq_offset[lane], last_wrong[lane], $signed(freq));
+      if (got_lost || got_status != OK)
+        fail($sformatf("%s: lane %0d FREQ read response %h", name, lane, last_response));
+      else if (freq_offset[lane] > 0 ? !freq[15] || freq == 16'h0000 : freq[15] || freq == 16'h0000)
+        fail($sformatf("%s: lane %0d FREQ %0d against offset %0d", name, lane, $signed(freq),
+                       freq_offset[lane]));
+    end
+    $display("%s: decisions checked from edge %0d to %0d", name, check_from, end_edge);
+  endtask
+
+  task automatic run_lock();
+    int checked_before;
+    lock_segment("lock_plus", 1'b1);
+    checked_before = symbols_checked;
+    if (symbols_checked == 0)
+      fail("lock_plus: no decisions checked");
+    lock_segment("lock_minus", 1'b0);
+    if (symbols_checked == checked_before)
+      fail("lock_minus: no decisions checked");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Test mode reset run
   // --------------------------------------------------------------------------
 
@@ -2177,6 +2271,7 @@
       "adc_params":  run_adc_params();
       "limits":      run_limits();
       "test_mode":   run_test_mode();
+      "lock":        run_lock();
       default:    fail({"unknown test ", test_name});
     endcase
     repeat (20) @(negedge clk_mgmt);
