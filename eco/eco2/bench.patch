diff --git a/tb/midge_lane_tb.sv b/tb/midge_lane_tb.sv
index c63e83e..33a47b6 100644
--- a/tb/midge_lane_tb.sv
+++ b/tb/midge_lane_tb.sv
@@ -10,7 +10,7 @@ module midge_lane_tb;
   // Sizes and file layout
   // --------------------------------------------------------------------------
 
-  localparam int MAX_CYCLES    = 32768;
+  localparam int MAX_CYCLES    = 49152;
   localparam int MAX_EVENTS    = 2048;
   localparam int SYMBOL_RING   = 4096;
   localparam int HISTORY_RING  = 64;
@@ -237,8 +237,8 @@ module midge_lane_tb;
   endtask
 
   // New ADC settings from the word of this edge on. A restart starts the
-  // channel afresh as at edge 1, with its own seed; otherwise the sampling
-  // phase and the symbols run on.
+  // channel afresh as at edge 1, with its own seed and start phase; otherwise
+  // the sampling phase and the symbols run on.
   task automatic adc_change(int edge_index, logic [87:0] setting);
     int     previous;
     int     step;
@@ -250,7 +250,7 @@ module midge_lane_tb;
       origin = previous;
       prbs_state = setting[30:0];
       generated = 0;
-      code_base = 0;
+      code_base = longint'(setting[86:81]);
       drift_base = 0;
       unwrapped = 0;
       applied_code = 0;
diff --git a/tb/midge_tb.sv b/tb/midge_tb.sv
index 4f3b3e1..39312d5 100644
--- a/tb/midge_tb.sv
+++ b/tb/midge_tb.sv
@@ -44,6 +44,7 @@ module midge_tb;
   localparam int S_MSE_CTRL      = 49;
   localparam int S_STEP_WORD     = 50;
   localparam int S_END_EDGE      = 51;
+  localparam int S_PHASE         = 52;
 
   // script records
   localparam int R_PACKET         = 8'h01;
@@ -212,6 +213,7 @@ module midge_tb;
   longint      adc_step         [LANES];
   longint      adc_latency      [LANES];
   longint      freq_offset      [LANES];
+  longint      start_phase      [LANES];
   longint      freq_start  = 0;
   longint      step_symbol = 0;
   logic [15:0] lane_default [8];
@@ -239,6 +241,7 @@ module midge_tb;
       adc_step[lane]    = signed32(setup[S_LANE + 4 * lane + 1]);
       adc_latency[lane] = signed32(setup[S_LANE + 4 * lane + 2]);
       freq_offset[lane] = signed32(setup[S_LANE + 4 * lane + 3]);
+      start_phase[lane] = signed32(setup[S_PHASE + lane]);
     end
     for (int address = 0; address < 8; address++)
       lane_default[address] = setup[S_DEFAULTS + address][15:0];
@@ -392,7 +395,7 @@ module midge_tb;
     end
     if (fixed_words)
       return fixed_word(e);
-    phi = adc_step[lane] * unwrapped[lane] + drift(lane, e);
+    phi = start_phase[lane] + adc_step[lane] * unwrapped[lane] + drift(lane, e);
     phase_ring[lane][int'((e + EDGE_RING) % EDGE_RING)] = phi;
     for (int j = 0; j < POSITIONS; j++) begin
       time_index = (25 * e + j + SYMBOL_OFFSET) * 64 + phi;
@@ -2133,9 +2136,33 @@ module midge_tb;
     end
   endtask
 
-  task automatic lock_segment(input string name, input bit first);
+  // The same order from the first OK response, each packet sent once the one
+  // before is answered, and KI = 22 at least 300 edges after KI = 18
+  task automatic lock_order_answered(input string name);
+    logic [7:0] address [9] = '{CTRL, CODE_STEP, CODE_LATENCY, TAP_PRE, TAP_POST1, SLICER_LEVEL, KI, KI, CTRL};
+    logic [15:0] value [9];
+    longint answered [9];
+    value = '{16'h0003, 16'(adc_step[0]), 16'(adc_latency[0] + 2), 16'h0000, 16'h0000, 16'd28, 16'd18,
+              16'd22, 16'h0007};
+    for (int k = 0; k < 9; k++) begin
+      if (k == 7)
+        wait_edge(answered[6] + 300);
+      if (k == 0)
+        expect_ok_retry(WRITE, TARGET_ALL, address[k], value[k], 16'h0000);
+      else
+        expect_ok(WRITE, TARGET_ALL, address[k], value[k], 16'h0000);
+      answered[k] = edge_n;
+    end
+    $display("%s: start-up writes answered at edges %0d %0d %0d %0d %0d %0d %0d %0d %0d", name, answered[0],
+             answered[1], answered[2], answered[3], answered[4], answered[5], answered[6], answered[7],
+             answered[8]);
+  endtask
+
+  task automatic lock_segment(input string name, input bit first, input bit answered);
     longint check_from;
     longint end_edge;
+    longint checked_before;
+    int errors_before;
     logic [15:0] freq;
     load_cases(name, "");
     check_from = longint'(lock_edge);
@@ -2153,10 +2180,15 @@ module midge_tb;
       last_wrong[lane] = 0;
     lock_watch = 1'b1;
     wait_edge(1);
-    lock_order();
+    if (answered)
+      lock_order_answered(name);
+    else
+      lock_order();
     if (edge_n >= check_from)
       fail($sformatf("%s: the start-up order ended at edge %0d, after the check edge %0d", name, edge_n,
                      check_from));
+    checked_before = symbols_checked;
+    errors_before = symbol_errors;
     symbol_from = check_from;
     wait_edge(end_edge);
     symbol_from = 64'h7FFF_FFFF_FFFF;
@@ -2170,22 +2202,40 @@ module midge_tb;
                freq_offset[lane], last_wrong[lane], $signed(freq));
       if (got_lost || got_status != OK)
         fail($sformatf("%s: lane %0d FREQ read response %h", name, lane, last_response));
-      else if (freq_offset[lane] > 0 ? !freq[15] || freq == 16'h0000 : freq[15] || freq == 16'h0000)
+      else if (freq_offset[lane] != 0
+               && (freq_offset[lane] > 0 ? !freq[15] || freq == 16'h0000 : freq[15] || freq == 16'h0000))
         fail($sformatf("%s: lane %0d FREQ %0d against offset %0d", name, lane, $signed(freq),
                        freq_offset[lane]));
     end
-    $display("%s: decisions checked from edge %0d to %0d", name, check_from, end_edge);
+    $display("%s: decisions checked from edge %0d to %0d, %0d of %0d symbols differ", name, check_from,
+             end_edge, symbol_errors - errors_before, symbols_checked - checked_before);
   endtask
 
   task automatic run_lock();
-    int checked_before;
-    lock_segment("lock_plus", 1'b1);
+    longint checked_before;
+    lock_segment("lock_plus", 1'b1, 1'b0);
     checked_before = symbols_checked;
     if (symbols_checked == 0)
       fail("lock_plus: no decisions checked");
-    lock_segment("lock_minus", 1'b0);
+    lock_segment("lock_minus", 1'b0, 1'b0);
     if (symbols_checked == checked_before)
       fail("lock_minus: no decisions checked");
+
+    // lanes started across the UI, at 0 ppm and +10 ppm
+    checked_before = symbols_checked;
+    lock_segment("lock_phase_zero", 1'b0, 1'b1);
+    if (symbols_checked == checked_before)
+      fail("lock_phase_zero: no decisions checked");
+    checked_before = symbols_checked;
+    lock_segment("lock_phase_plus", 1'b0, 1'b1);
+    if (symbols_checked == checked_before)
+      fail("lock_phase_plus: no decisions checked");
+
+    // lanes 0, 1, 5, 6 and 7 started at the second zero, at -10 ppm
+    checked_before = symbols_checked;
+    lock_segment("lock_phase_turn", 1'b0, 1'b1);
+    if (symbols_checked == checked_before)
+      fail("lock_phase_turn: no decisions checked");
   endtask
 
   // --------------------------------------------------------------------------
