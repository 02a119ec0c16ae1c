--- a/tb/lsh_builder_tb_model.svh
+++ b/tb/lsh_builder_tb_model.svh
@@ -54,10 +54,17 @@
   return d;
 endfunction
 
+// Exponent and mantissa code, truncated
 function automatic logic [7:0] distance_code(int d, logic [3:0] shift);
   int scaled;
+  int place;
   scaled = d >> shift;
-  return (scaled > 255) ? 8'hFF : scaled[7:0];
+  if (scaled < 16)
+    return 8'(scaled);
+  place = 4;
+  while ((scaled >> (place + 1)) != 0)
+    place++;
+  return {4'(place - 3), 4'(scaled >> (place - 4))};
 endfunction
 
 // ----------------------------------------------------------------------------
--- a/tb/lsh_builder_tb.sv
+++ b/tb/lsh_builder_tb.sv
@@ -1227,12 +1227,13 @@
       @(posedge clk);
   endtask
 
-  // Hit 0 of the five-hit line sees hits 3, 1, 4 and 2 at growing distance,
-  // all at code 255, so its word must list 1, 2, 3, 4 and four empty entries.
+  // Hit 0 of the five-hit line sees hits 3, 1, 4 and 2 at d = 400, 900, 1600
+  // and 2500, which take the codes 59, 6C, 79 and 83 (hex) at shift 0, so its
+  // word must list 3, 1, 4, 2 and four empty entries.
   task automatic check_line_case(lsh_event ev);
     logic [135:0] expected;
     wait_idle(1);
-    expected = {{4{8'hFF, 8'h00}}, 8'hFF, 8'h04, 8'hFF, 8'h03, 8'hFF, 8'h02, 8'hFF, 8'h01, 8'h00};
+    expected = {{4{8'hFF, 8'h00}}, 8'h83, 8'h02, 8'h79, 8'h04, 8'h6C, 8'h01, 8'h59, 8'h03, 8'h00};
     if (ev.word[0] !== expected)
       fail($sformatf("five-hit line: hit 0 gives %s", entry_text(ev.word[0])));
   endtask
@@ -1330,6 +1331,7 @@
     run_case_file("protocol_error");
     run_case_file("config3");
     run_case_file("sustained");
+    run_case_file("distance_code");
     wait_idle(1);
   endtask
 
--- a/tb/unit/lsh_tile_tb.sv
+++ b/tb/unit/lsh_tile_tb.sv
@@ -126,6 +126,17 @@
     return d;
   endfunction
 
+  function automatic bit [7:0] distance_code(input int d, input bit [3:0] shift);
+    bit [17:0] scaled;
+    scaled = 18'(d >> shift);
+    for (int place = 17; place >= 4; place--) begin
+      if (scaled[place]) begin
+        return {4'(place - 3), scaled[place-1 -: 4]};
+      end
+    end
+    return {4'd0, scaled[3:0]};
+  endfunction
+
   task automatic compute_expected(input int e);
     int        n;
     int        count;
@@ -173,10 +184,8 @@
       for (int k = 0; k < 4; k++) begin
         if (key[k][7:0] == own) begin
           code = 8'hFF;
-        end else if ((key[k][25:8] >> event_shift[e]) > 255) begin
-          code = 8'hFF;
         end else begin
-          code = 8'(key[k][25:8] >> event_shift[e]);
+          code = distance_code(int'(key[k][25:8]), event_shift[e]);
         end
         word[16*k +: 16] = {code, key[k][7:0]};
       end
