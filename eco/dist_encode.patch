--- a/rtl/lsh_dist_encode.v
+++ b/rtl/lsh_dist_encode.v
@@ -1,6 +1,6 @@
 // ============================================================================
 // lsh_dist_encode.v
-// Saturating linear distance code for one list
+// Exponent and mantissa distance code for one list
 // ============================================================================
 
 module lsh_dist_encode (
@@ -11,15 +11,47 @@
 );
 
   genvar k;
+  genvar p;
 
   generate
     for (k = 0; k < 4; k = k + 1) begin : entry
       wire [17:0] distance = entries[26*k+25 : 26*k+8];
       wire [7:0]  neighbor = entries[26*k+7 : 26*k];
-      wire [17:0] shifted  = distance >> shift;
       wire        empty    = (neighbor == own_id);
-      wire        saturate = |shifted[17:8];
-      wire [7:0]  code     = (empty || saturate) ? 8'hFF : shifted[7:0];
+
+      // Leading one of the distance
+      wire [17:0] above;
+      assign above[17] = 1'b0;
+      for (p = 0; p < 17; p = p + 1) begin : scan
+        assign above[p] = |distance[17:p+1];
+      end
+      wire [17:0] leading = distance & ~above;
+
+      // A leading one at bit p of the distance with p - shift >= 4 gives
+      // exponent p - shift - 3 and the four bits below it, which the shift
+      // does not change. Every place is decoded apart and the one-hot
+      // leading bit selects one, which keeps the shift off the long path.
+      wire [4:0] lowest = {1'b0, shift} + 5'd4;
+
+      reg [3:0] exponent;
+      reg [3:0] mantissa;
+      reg       normal;
+      integer   place;
+
+      always @(*) begin
+        exponent = 4'd0;
+        mantissa = 4'd0;
+        normal = 1'b0;
+        for (place = 4; place < 18; place = place + 1) begin
+          normal = normal | (leading[place] && place[4:0] >= lowest);
+          exponent = exponent | ({4{leading[place] && place[4:0] >= lowest}} & (place[3:0] - shift - 4'd3));
+          mantissa = mantissa | ({4{leading[place]}} & distance[place-1 -: 4]);
+        end
+      end
+
+      // Scaled values under 16 keep exponent 0 and the value itself.
+      wire [17:0] scaled = distance >> shift;
+      wire [7:0]  code   = empty ? 8'hFF : (normal ? {exponent, mantissa} : {4'd0, scaled[3:0]});
 
       assign word[16*k+15 : 16*k] = {code, neighbor};
     end
