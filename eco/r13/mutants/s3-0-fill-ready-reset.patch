Seed 3, mutant 0: compensation data READY not held low in the core reset
unit: hdr_recon
reset: {rst_n: 0, ctrl_rst_n: 0}
constants: {scan_en: 0, test_mode: 0}

--- a/rtl/hdr_comp_fill.sv
+++ b/rtl/hdr_comp_fill.sv
@@ -124,7 +124,7 @@
   logic       row_bottom;
   logic [2:0] bottom_sum;
 
-  assign cdat_ready  = !rst;
+  assign cdat_ready  = 1'b1;
   assign beat        = cdat_valid && cdat_ready;
   assign row_reuse   = head_reuse[beat_row];
   assign row_done    = beat && (got_first || row_reuse || head_dup);
