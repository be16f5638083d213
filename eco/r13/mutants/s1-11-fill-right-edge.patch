Seed 1, mutant 11: bit 0 of j inverted for j = 6 in the right-edge test of the fill alignment
unit: hdr_comp
reset: {rst: 1}
constants: {scan_en: 0}

--- a/rtl/hdr_comp_fill.sv
+++ b/rtl/hdr_comp_fill.sv
@@ -255,7 +255,7 @@
       if (j < 32'(head_left)) begin
         aligned[j]     = source_even[0];
         aligned[j + 8] = source_odd[0];
-      end else if (j + 32'(head_right) >= 8) begin
+      end else if (((j == 6) ? 7 : j) + 32'(head_right) >= 8) begin
         aligned[j]     = even_row[7];
         aligned[j + 8] = odd_row[7];
       end else begin
