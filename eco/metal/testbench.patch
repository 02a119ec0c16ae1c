--- a/tb/lsh_builder_tb_model.svh
+++ b/tb/lsh_builder_tb_model.svh
@@ -67,6 +67,12 @@
   return {4'(place - 3), 4'(scaled >> (place - 4))};
 endfunction
 
+// Distance cut: a scaled distance of 16384 or more, exponent 11 and above, is
+// written as an empty entry
+function automatic bit distance_cut(int d, logic [3:0] shift);
+  return (d >> shift) >= 16384;
+endfunction
+
 // ----------------------------------------------------------------------------
 // Event model
 // ----------------------------------------------------------------------------
@@ -118,7 +124,7 @@
       end
     end
     for (int k = 0; k < 4; k++)
-      if (best[k] == '1)
+      if (best[k] == '1 || distance_cut(int'(best[k][25:8]), config_shift(cfg)))
         model_list[tile][own][k] = {8'hFF, own[7:0]};
       else
         model_list[tile][own][k] = {distance_code(int'(best[k][25:8]), config_shift(cfg)), best[k][7:0]};
--- a/tb/lsh_builder_tb.sv
+++ b/tb/lsh_builder_tb.sv
@@ -444,6 +444,8 @@
           fail($sformatf("event %0d hit %0d entry %0d: neighbor after an empty entry", ev.number, own, k));
         if (int'(id) >= ev.size)
           fail($sformatf("event %0d hit %0d entry %0d: ID %0d outside the event", ev.number, own, k, id));
+        if (code > 8'hAF)
+          fail($sformatf("event %0d hit %0d entry %0d: code %h beyond the distance cut", ev.number, own, k, code));
         if (seen[id])
           fail($sformatf("event %0d hit %0d: ID %0d repeated (%s)", ev.number, own, id, entry_text(word)));
         if (k > 0 && {code, id} <= previous)
@@ -1238,6 +1240,17 @@
       fail($sformatf("five-hit line: hit 0 gives %s", entry_text(ev.word[0])));
   endtask
 
+  // Hit 0 of the cut case's first event sees hits 1, 2 and 3 at d = 16385,
+  // 16384 and 16383 at shift 0. Only hit 3 stays, at code AF (hex), so its
+  // word must list 3 and seven empty entries.
+  task automatic check_cut_case(lsh_event ev);
+    logic [135:0] expected;
+    wait_idle(1);
+    expected = {{7{8'hFF, 8'h00}}, 8'hAF, 8'h03, 8'h00};
+    if (ev.word[0] !== expected)
+      fail($sformatf("distance cut: hit 0 gives %s", entry_text(ev.word[0])));
+  endtask
+
   // Case files: hits {7'b0, last, hit}, five configuration lines per event,
   // expected words and compare masks in output order.
   localparam int CASE_LINES = 4096;
@@ -1332,6 +1345,8 @@
     run_case_file("config3");
     run_case_file("sustained");
     run_case_file("distance_code");
+    run_case_file("cut");
+    check_cut_case(case_first);
     wait_idle(1);
   endtask
 
--- a/tb/unit/lsh_tile_tb.sv
+++ b/tb/unit/lsh_tile_tb.sv
@@ -18,6 +18,7 @@
   localparam KIND_DUPLICATE = 3;
   localparam KIND_FIRST_BUCKET = 4;
   localparam KIND_LAST_BUCKET = 5;
+  localparam KIND_CORNER = 6;
 
   // ---------------------------------------------------------------------------
   // Clock, reset and design
@@ -87,6 +88,7 @@
 
   int errors = 0;
   int words_checked = 0;
+  int entries_cut = 0;
 
   task automatic fail(input string message);
     errors++;
@@ -137,6 +139,11 @@
     return {4'd0, scaled[3:0]};
   endfunction
 
+  // Exponent 11 and above is written as an empty entry
+  function automatic bit distance_cut(input int d, input bit [3:0] shift);
+    return (d >> shift) >= 16384;
+  endfunction
+
   task automatic compute_expected(input int e);
     int        n;
     int        count;
@@ -183,11 +190,14 @@
       end
       for (int k = 0; k < 4; k++) begin
         if (key[k][7:0] == own) begin
-          code = 8'hFF;
+          word[16*k +: 16] = {8'hFF, own};
+        end else if (distance_cut(int'(key[k][25:8]), event_shift[e])) begin
+          word[16*k +: 16] = {8'hFF, own};
+          entries_cut++;
         end else begin
           code = distance_code(int'(key[k][25:8]), event_shift[e]);
+          word[16*k +: 16] = {code, key[k][7:0]};
         end
-        word[16*k +: 16] = {code, key[k][7:0]};
       end
       expected[e][order[i]] = word;
     end
@@ -265,6 +275,10 @@
           // Every plane weighs x0 by -1, and x0 is positive
           coords = {near(8'd0, 3), near(8'd0, 3), near(8'd0, 3), 8'($urandom_range(12, 1))};
         end
+        KIND_CORNER: begin
+          // Hit ID p at corner p of the range, 65025 apart per differing coordinate
+          for (int c = 0; c < 4; c++) coords[8*c +: 8] = ids[p][c] ? 8'h7F : 8'h80;
+        end
         default: begin
           coords = $urandom;
         end
@@ -456,6 +470,12 @@
       add_event($urandom_range(80, 13), KIND_CLUSTER, shift, 10, 10, 0, 0);
     end
 
+    // Distance cut: random hits at shift 0 lose part of their lists, and
+    // corners one coordinate apart are cut at shift 1 and kept at shift 2
+    add_event(256, KIND_RANDOM, 0, 0, 0, 0, 0);
+    add_event(16, KIND_CORNER, 1, 0, 0, 0, 0);
+    add_event(16, KIND_CORNER, 2, 0, 0, 0, 0);
+
     // Back-to-back small events, so that whole events are in flight
     for (int i = 0; i < 8; i++) begin
       add_event($urandom_range(3, 1), KIND_CLUSTER, $urandom_range(15, 0), 0, 0, (i % 2) == 1, 0);
@@ -534,6 +554,11 @@
       fail($sformatf("%0d cycles per event against a goal of %0d", interval, 3072 / LANES + 32));
     end
 
+    $display("%0d entries cut in the expected lists", entries_cut);
+    if (entries_cut == 0) begin
+      fail("no expected entry is cut");
+    end
+
     $display("%0d events, %0d words checked, %0d errors", event_count, words_checked, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
