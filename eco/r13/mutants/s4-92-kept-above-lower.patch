Seed 4, mutant 92: the kept tile above also loaded by a lower tile when its clock gate is open
unit: hdr_me
reset: {rst: 1}
constants: {scan_en: 0}

--- a/rtl/hdr_me_support.sv
+++ b/rtl/hdr_me_support.sv
@@ -183,7 +183,7 @@
   );
 
   always_ff @(posedge above_gclk) begin
-    if (load && !tile_lower) begin
+    if (load) begin
       for (int r = 0; r < 4; r++) begin
         for (int c = 0; c < 4; c++) begin
           kept_above[8*(4*r + c) +: 8] <= upper_right[r][c];
