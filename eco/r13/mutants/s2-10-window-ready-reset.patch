Seed 2, mutant 10: window beat READY not held low in the core reset
unit: hdr_recon
reset: {rst_n: 0, ctrl_rst_n: 0}
constants: {scan_en: 0, test_mode: 0}

--- a/rtl/hdr_me_window.sv
+++ b/rtl/hdr_me_window.sv
@@ -47,7 +47,7 @@
     .full      (beat_full)
   );
 
-  assign win_ready = !beat_full && !rst;
+  assign win_ready = !beat_full;
 
   // A beat starts on an even luma tile row of the window
   assert property (@(posedge clk) disable iff (rst) win_valid && win_ready |-> !win_trow[0]);
