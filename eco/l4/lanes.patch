--- a/designs/lsh_builder.json
+++ b/designs/lsh_builder.json
@@ -82,14 +82,14 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=random +seed=1",
-      "+test=random_start +seed=3",
-      "+test=cases +seed=1 +ring_ns=10",
-      "+test=config +seed=1",
-      "+test=resets +seed=1",
-      "+test=status +seed=1",
-      "+test=stall +seed=1"
+      "+test=workload +seed=1 +lanes=4",
+      "+test=random +seed=1 +lanes=4",
+      "+test=random_start +seed=3 +lanes=4",
+      "+test=cases +seed=1 +ring_ns=10 +lanes=4",
+      "+test=config +seed=1 +lanes=4",
+      "+test=resets +seed=1 +lanes=4",
+      "+test=status +seed=1 +lanes=4",
+      "+test=stall +seed=1 +lanes=4"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/lsh_merge.json
+++ b/designs/lsh_merge.json
@@ -70,14 +70,14 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=random +seed=1",
-      "+test=random_start +seed=3",
-      "+test=cases +seed=1 +ring_ns=10",
-      "+test=config +seed=1",
-      "+test=resets +seed=1",
-      "+test=status +seed=1",
-      "+test=stall +seed=1"
+      "+test=workload +seed=1 +lanes=4",
+      "+test=random +seed=1 +lanes=4",
+      "+test=random_start +seed=3 +lanes=4",
+      "+test=cases +seed=1 +ring_ns=10 +lanes=4",
+      "+test=config +seed=1 +lanes=4",
+      "+test=resets +seed=1 +lanes=4",
+      "+test=status +seed=1 +lanes=4",
+      "+test=stall +seed=1 +lanes=4"
     ],
     "instance": "dut.u_merge"
   },
--- a/designs/lsh_tile.json
+++ b/designs/lsh_tile.json
@@ -70,14 +70,14 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=random +seed=1",
-      "+test=random_start +seed=3",
-      "+test=cases +seed=1 +ring_ns=10",
-      "+test=config +seed=1",
-      "+test=resets +seed=1",
-      "+test=status +seed=1",
-      "+test=stall +seed=1"
+      "+test=workload +seed=1 +lanes=4",
+      "+test=random +seed=1 +lanes=4",
+      "+test=random_start +seed=3 +lanes=4",
+      "+test=cases +seed=1 +ring_ns=10 +lanes=4",
+      "+test=config +seed=1 +lanes=4",
+      "+test=resets +seed=1 +lanes=4",
+      "+test=status +seed=1 +lanes=4",
+      "+test=stall +seed=1 +lanes=4"
     ],
     "instance": "dut.u_tile0"
   },
--- a/rtl/lsh_tile.v
+++ b/rtl/lsh_tile.v
@@ -4,7 +4,7 @@
 // ============================================================================
 
 module lsh_tile #(
-  parameter LANES = 3
+  parameter LANES = 4
 ) (
   input  wire        clk,
   input  wire        rst_n,
