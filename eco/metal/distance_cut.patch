--- a/rtl/lsh_result_banks.v
+++ b/rtl/lsh_result_banks.v
@@ -64,6 +64,25 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Distance cut
+  // ---------------------------------------------------------------------------
+  // An entry whose code has exponent 11 or more (8'hB0 and above) is written
+  // as an empty entry, {8'hFF, own ID}. The own ID is the write address, so
+  // an empty entry, which has code 8'hFF and the own ID, comes out the same.
+  wire [63:0] write_word;
+
+  genvar k;
+
+  generate
+    for (k = 0; k < 4; k = k + 1) begin : cut
+      wire [7:0] code = word[16*k+15 : 16*k+8];
+      wire       far  = code[7] & (code[6] | (code[5] & code[4]));
+
+      assign write_word[16*k+15 : 16*k] = far ? {8'hFF, write_addr} : word[16*k+15 : 16*k];
+    end
+  endgenerate
+
+  // ---------------------------------------------------------------------------
   // Banks
   // ---------------------------------------------------------------------------
 
@@ -82,7 +101,7 @@
         .ce_in   (read | write),
         .we_in   (write),
         .addr_in (read ? read_addr : write_addr),
-        .wd_in   (word),
+        .wd_in   (write_word),
         .rd_out  (bank_data[b])
       );
     end
