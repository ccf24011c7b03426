diff --git a/tb/midge_tb.sv b/tb/midge_tb.sv
index 39312d5..3e2afbb 100644
--- a/tb/midge_tb.sv
+++ b/tb/midge_tb.sv
@@ -2138,11 +2138,11 @@ module midge_tb;
 
   // The same order from the first OK response, each packet sent once the one
   // before is answered, and KI = 22 at least 300 edges after KI = 18
-  task automatic lock_order_answered(input string name);
+  task automatic lock_order_answered(input string name, input int level);
     logic [7:0] address [9] = '{CTRL, CODE_STEP, CODE_LATENCY, TAP_PRE, TAP_POST1, SLICER_LEVEL, KI, KI, CTRL};
     logic [15:0] value [9];
     longint answered [9];
-    value = '{16'h0003, 16'(adc_step[0]), 16'(adc_latency[0] + 2), 16'h0000, 16'h0000, 16'd28, 16'd18,
+    value = '{16'h0003, 16'(adc_step[0]), 16'(adc_latency[0] + 2), 16'h0000, 16'h0000, 16'(level), 16'd18,
               16'd22, 16'h0007};
     for (int k = 0; k < 9; k++) begin
       if (k == 7)
@@ -2158,7 +2158,7 @@ module midge_tb;
              answered[8]);
   endtask
 
-  task automatic lock_segment(input string name, input bit first, input bit answered);
+  task automatic lock_segment(input string name, input bit first, input bit answered, input int level = 28);
     longint check_from;
     longint end_edge;
     longint checked_before;
@@ -2181,7 +2181,7 @@ module midge_tb;
     lock_watch = 1'b1;
     wait_edge(1);
     if (answered)
-      lock_order_answered(name);
+      lock_order_answered(name, level);
     else
       lock_order();
     if (edge_n >= check_from)
@@ -2236,6 +2236,14 @@ module midge_tb;
     lock_segment("lock_phase_turn", 1'b0, 1'b1);
     if (symbols_checked == checked_before)
       fail("lock_phase_turn: no decisions checked");
+
+    // SLICER_LEVEL 24 in the start-up order, a quarter below the eye's
+    // inner level: lanes 0 to 4 from phase 0 at 0, +10, -10, +100 and
+    // -100 ppm, lanes 5, 6 and 7 from the second zero
+    checked_before = symbols_checked;
+    lock_segment("lock_phase_level", 1'b0, 1'b1, 24);
+    if (symbols_checked == checked_before)
+      fail("lock_phase_level: no decisions checked");
   endtask
 
   // --------------------------------------------------------------------------
