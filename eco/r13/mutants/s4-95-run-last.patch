Seed 4, mutant 95: the last-tile flag cleared outside reset instead of in it
unit: hdr_me
reset: {rst: 1}
constants: {scan_en: 0}

--- a/rtl/hdr_me_ctrl.sv
+++ b/rtl/hdr_me_ctrl.sv
@@ -220,11 +220,18 @@
 
   // Position of the tile in its slot
   always_ff @(posedge clk) begin
+    if (!rst) begin
+      run_last <= 1'b0;
+    end else if (tile_start) begin
+      run_last <= next_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       run_tx         <= '0;
       run_column_end <= 1'b0;
       run_odd_pass   <= 1'b0;
-      run_last       <= 1'b0;
       tile_tx0       <= 1'b0;
       tile_ty0       <= 1'b0;
       tile_lower     <= 1'b0;
@@ -233,7 +240,6 @@
       run_tx         <= next_tx;
       run_column_end <= next_column_end;
       run_odd_pass   <= next_pass[0];
-      run_last       <= next_last;
       tile_tx0       <= (next_tx == 10'd0);
       tile_ty0       <= (next_ty == 10'd0);
       tile_lower     <= next_lower;
