Release 1.4: a seed whose tower reached full scale (flag bit 15) is never
reported as isolated. The build applies this to the copy of the 1.1 RTL with
patch -p1.

--- a/rtl/candidate_output.sv
+++ b/rtl/candidate_output.sv
@@ -14,6 +14,19 @@
   localparam int WORD_CANDS = OUTPUT_CANDS / 2;
 
   logic second_word;
+  logic [127:0] next_data;
+
+  // A seed whose tower reached full scale (flag bit 15) is never isolated.
+  always_comb begin
+    if (sorted_valid)
+      next_data = sorted[WORD_CANDS-1:0];
+    else if (second_word)
+      next_data = sorted[OUTPUT_CANDS-1:WORD_CANDS];
+    else
+      next_data = '0;
+    for (int slot = 0; slot < WORD_CANDS; slot++)
+      next_data[slot * CAND_BITS + CAND_ISO_BIT] &= !next_data[slot * CAND_BITS + CAND_BITS - 1];
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -25,12 +38,7 @@
       second_word <= sorted_valid;
       cand_valid <= sorted_valid || second_word;
       cand_first <= sorted_valid;
-      if (sorted_valid)
-        cand_data <= sorted[WORD_CANDS-1:0];
-      else if (second_word)
-        cand_data <= sorted[OUTPUT_CANDS-1:WORD_CANDS];
-      else
-        cand_data <= '0;
+      cand_data <= next_data;
     end
   end
 
