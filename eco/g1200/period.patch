# The 1.2 GHz grade of the four-lane derivative: clk at 0.83333 ns (1.2 GHz,
# 30 times the bunch-crossing clock) in the design files and the SDC of each
# level, the partitions keeping 223 ps of the period inside and 610 ps outside.

--- a/constraints/lsh_builder.sdc
+++ b/constraints/lsh_builder.sdc
@@ -13,7 +13,7 @@
     set core_period 10000.0
     set ring_period 10000.0
 } else {
-    set core_period 892.857
+    set core_period 833.33
     set ring_period 20000.0
 }
 create_clock -name clk      -period $core_period [get_ports clk]
@@ -90,7 +90,7 @@
     # reset synchronizers, so only their wire to the first stage is bounded.
     set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
     set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
-    set_max_delay 892.857 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
+    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
     set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
 
     # Scan ports keep their shift budgets. Every flop ignores its scan input
--- a/constraints/lsh_merge.sdc
+++ b/constraints/lsh_merge.sdc
@@ -12,7 +12,7 @@
 if {$mode eq "shift"} {
     set period 10000.0
 } else {
-    set period 892.857
+    set period 833.33
 }
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 27.0 [get_clocks clk]
@@ -57,12 +57,12 @@
 set scan_outputs [get_ports {scan_out[*]}]
 
 # Every port is registered at its pin. The partition keeps about 223 ps of
-# the functional period on its side and leaves 670 ps outside. Shift mode
+# the functional period on its side and leaves 610 ps outside. Shift mode
 # gives every port 4 ns outside.
 if {$mode eq "shift"} {
     set external 4000.0
 } else {
-    set external 670.0
+    set external 610.0
 }
 set_input_delay  {*}$outside -max $external [concat $data_inputs $scan_inputs]
 set_input_delay  {*}$outside -min 0.0       [concat $data_inputs $scan_inputs]
--- a/constraints/lsh_tile.sdc
+++ b/constraints/lsh_tile.sdc
@@ -12,7 +12,7 @@
 if {$mode eq "shift"} {
     set period 10000.0
 } else {
-    set period 892.857
+    set period 833.33
 }
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 27.0 [get_clocks clk]
@@ -62,12 +62,12 @@
 set scan_outputs [get_ports {scan_out[*]}]
 
 # Every port is registered at its pin. The partition keeps about 223 ps of
-# the functional period on its side and leaves 670 ps outside. Shift mode
+# the functional period on its side and leaves 610 ps outside. Shift mode
 # gives every port 4 ns outside.
 if {$mode eq "shift"} {
     set external 4000.0
 } else {
-    set external 670.0
+    set external 610.0
 }
 set_input_delay  {*}$outside -max $external [concat $data_inputs $scan_inputs]
 set_input_delay  {*}$outside -min 0.0       [concat $data_inputs $scan_inputs]
--- a/designs/lsh_builder.json
+++ b/designs/lsh_builder.json
@@ -48,8 +48,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.89286,
-      "target_ns": 0.89286
+      "period_ns": 0.83333,
+      "target_ns": 0.83333
     },
     {
       "port": "ring_clk",
--- a/designs/lsh_merge.json
+++ b/designs/lsh_merge.json
@@ -13,8 +13,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.89286,
-      "target_ns": 0.89286
+      "period_ns": 0.83333,
+      "target_ns": 0.83333
     }
   ],
   "reset": {
--- a/designs/lsh_tile.json
+++ b/designs/lsh_tile.json
@@ -28,8 +28,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.89286,
-      "target_ns": 0.89286
+      "period_ns": 0.83333,
+      "target_ns": 0.83333
     }
   ],
   "reset": {
