diff -ruN a/model/midge_top_cases.py b/model/midge_top_cases.py
--- a/model/midge_top_cases.py
+++ b/model/midge_top_cases.py
@@ -470,7 +470,10 @@
 LATENCY_EDGES = 400
 STEP_WORD = 1500
 ADC_PARAMS_EDGES = 4000
-ADC_PARAMS_STEP = 3
+# A window STEP + 1 wide holds the reset residual of 4 only for a step of 4
+# or more. A smaller step, written while the residual is still 4, moves the
+# code at the edge at which the packet lands, which the trace can't know.
+ADC_PARAMS_STEP = 5
 ADC_PARAMS_LATENCY = 6
 ADC_PARAMS_FREQ_START = 700
 
