Seed 2, mutant 112: the vector word's macro follows the pass parity except when a word is pushed
unit: hdr_me
reset: {rst: 1}
constants: {scan_en: 0}

--- a/rtl/hdr_me_vectors.sv
+++ b/rtl/hdr_me_vectors.sv
@@ -258,9 +258,11 @@
       end
       if (word_push && (done_tx[1:0] == 2'd3)) begin
         word_pending <= 1'b1;
-        word_macro   <= done_odd_pass;
         word_addr    <= done_tx[9:2];
       end
+      if (!(word_push && (done_tx[1:0] == 2'd3))) begin
+        word_macro   <= done_odd_pass;
+      end
     end
   end
 
