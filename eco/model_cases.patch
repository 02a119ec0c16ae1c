--- a/model/lsh_model.py
+++ b/model/lsh_model.py
@@ -24,7 +24,7 @@
 
 # Distance code of the result banks: "linear" for the frozen design,
 # "log" (exponent and mantissa) for the late change
-CODE = "linear"
+CODE = "log"
 
 HIT_DIGITS       = 12
 SHIFT_DIGITS     = 1
