--- a/constraints/cpmd_func.sdc
+++ b/constraints/cpmd_func.sdc
@@ -98,6 +98,13 @@
 # Bound the reset port in place of a clocked delay, because it is asserted
 # asynchronously and released through the APB reset synchronizer.
 set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
+# Bound the port's path into core_clk, the first stage of the core's APB
+# reset flag, to half a core_clk period. prst_n clears the request toggle at
+# once and the toggle crosses through one stage more than the flag, so the
+# flag stays ahead as long as its path is less than a period longer than the
+# toggle's. The other half covers clock skew and a late resolution of the
+# flag's first stage.
+set_max_delay 6.4 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks core_clk]
 set_false_path -hold -from [get_ports presetn]
 
 # Clock domain crossings
