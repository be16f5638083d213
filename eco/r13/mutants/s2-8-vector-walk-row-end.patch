Seed 2, mutant 8: the vector walk's last row after a pass always one row further
unit: hdr_fetch
reset: {rst: 1}
constants: {scan_en: 0}

--- a/rtl/hdr_fetch_vwalk.sv
+++ b/rtl/hdr_fetch_vwalk.sv
@@ -60,7 +60,7 @@
       end else begin
         row         <= 2'd0;
         row_last    <= ((next_first + 10'd1) < height) ? 2'd1 : 2'd0;
-        row_end     <= ((next_first + 10'd1) < height) ? next_first + 10'd1 : next_first;
+        row_end     <= next_first + 10'd1;
         beat        <= 7'd0;
         macro       <= macro_next;
         macro_first <= macro_next;
