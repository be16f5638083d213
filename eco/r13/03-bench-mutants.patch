--- a/tb/hdr_noc_model.sv
+++ b/tb/hdr_noc_model.sv
@@ -73,7 +73,10 @@
   bit          reorder_writes   = 1'b0;
   int          write_latency    = 4;
   bit          ar_hold          = 1'b0;
+  bit          wait_for_valid   = 1'b0;
   longint      w_stall_until    = 0;
+  int          w_pause_beat     = -1;
+  int          w_pause_cycles   = 64;
   longint      read_error_beat  = -1;
   longint      write_error_resp = -1;
   bit          enabled          = 1'b0;
@@ -141,6 +144,7 @@
   longint r_order         = -1;
   longint current_order   = -1;
   int     aw_beat         = 0;
+  int     w_burst_beat    = 0;
   int     b_slot          = 0;
   int     response_number = -1;
 
@@ -405,6 +409,7 @@
       r_order         = -1;
       current_order   = -1;
       aw_beat         = 0;
+      w_burst_beat    = 0;
       response_number = -1;
 
       arready <= 1'b0;
@@ -473,6 +478,11 @@
         beat.last = wlast;
         w_queue.push_back(beat);
         w_beat_count++;
+
+        // Pause inside a burst, with its first beats taken and the rest held
+        if (w_burst_beat == w_pause_beat && !wlast)
+          w_stall_until = cycle + w_pause_cycles;
+        w_burst_beat = wlast ? 0 : w_burst_beat + 1;
       end
       match_write_data();
 
@@ -507,10 +517,14 @@
           bvalid <= 1'b0;
       end
 
-      // Ready back-pressure
-      arready <= enabled && !ar_hold && chance(ar_ready_percent);
-      awready <= enabled && chance(aw_ready_percent);
-      wready  <= enabled && cycle >= w_stall_until && chance(w_ready_percent);
+      // Ready back-pressure. AXI4 lets a subordinate wait for VALID before
+      // it raises READY, so READY may also come only in the cycle after a
+      // VALID that is still waiting.
+      arready <= enabled && !ar_hold && chance(ar_ready_percent) &&
+                 (!wait_for_valid || (arvalid && !arready));
+      awready <= enabled && chance(aw_ready_percent) && (!wait_for_valid || (awvalid && !awready));
+      wready  <= enabled && cycle >= w_stall_until && chance(w_ready_percent) &&
+                 (!wait_for_valid || (wvalid && !wready));
     end
   end
 
--- a/tb/hdr_recon_tb.sv
+++ b/tb/hdr_recon_tb.sv
@@ -67,6 +67,7 @@
   localparam int          PASS_ROWS         = 2;
   localparam int          FIRST_INSIDE_PASS = 4;
   localparam real         TILE_CYCLES_8K60  = 28.6;
+  localparam real         TILE_SLOT_CYCLES  = 20.0;
 
   localparam logic [11:0] REG_OFFSET   [REGISTERS] = '{
     12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
@@ -1134,6 +1135,12 @@
     $display("FIGURE frame_end_ns %0.1f", noc.last_b_cycle * period_ns);
     if (figure > 24.0)
       fail($sformatf("workload: %0.2f cycles a tile, the specification allows 24", figure));
+
+    // Coherent motion runs at the estimator's slot, so a lost cycle in any
+    // unit shows here long before it reaches the target.
+    if (figure > TILE_SLOT_CYCLES)
+      fail($sformatf("workload: %0.2f cycles a tile for coherent motion, the tile slot is %0.0f", figure,
+                     TILE_SLOT_CYCLES));
     clear_done();
   endtask
 
@@ -1180,7 +1187,12 @@
     clear_done();
   endtask
 
-  task automatic test_case(input string name, input bit random_traffic);
+  // With wait_for_valid the NoC raises each READY only after VALID, so a
+  // master that waits for READY before it presents a request stalls. A
+  // pause beat holds WREADY low for a while after that beat of every
+  // burst, while the tiles behind it are still produced.
+  task automatic test_case(input string name, input bit random_traffic, input bit wait_for_valid = 1'b0,
+                           input int pause_beat = -1);
     power_up(1'b0);
     if (random_traffic) begin
       noc.random_state     = 32'h9E37_79B9 ^ seed ^ name.len();
@@ -1191,17 +1203,50 @@
       noc.w_ready_percent  = 75;
       noc.write_latency    = 12;
     end
+    noc.wait_for_valid = wait_for_valid;
+    noc.w_pause_beat   = pause_beat;
     run_case(name);
     $display("FIGURE cycles %0d", frame_cycles);
     clear_done();
   endtask
 
+  function automatic logic [31:0] programmed_value(input int index);
+    logic [31:0] value;
+
+    value = REG_RESET[index];
+    for (int i = 0; i < reg_count - 1; i++)
+      if (reg_lines[i][43:32] == REG_OFFSET[index])
+        value = reg_lines[i][31:0];
+    return value;
+  endfunction
+
+  // Every configuration register is written once the frame has started,
+  // each with bits 8 and 24 flipped, which moves every buffer out of the
+  // memory window. A unit that reads a register instead of the copy taken
+  // at START then reads or writes elsewhere, or computes other data.
+  task automatic run_case_written_while_busy(input string name);
+    logic [31:0] busy_value [18];
+
+    load_case(name);
+    preload_memory();
+    program_case();
+    start_frame(frame.ctrl);
+    for (int i = 3; i < 18; i++) begin
+      busy_value[i] = (programmed_value(i) ^ 32'h0100_0100) & REG_WRITABLE[i];
+      reg_write(REG_OFFSET[i], busy_value[i]);
+    end
+    wait_frame(frame.ctrl[2]);
+    check_frame_end(1'b0);
+    for (int i = 3; i < 18; i++)
+      expect_reg(REG_OFFSET[i], busy_value[i], '1, $sformatf("%s: configuration written while busy", name));
+  endtask
+
   // The smallest frame, then a tall one in the same run, so that a frame
   // also starts right after another and middle rows see the whole
   // vertical search range inside the frame.
   task automatic test_narrow_tall();
     test_case("narrow", 1'b0);
-    run_case("tall");
+    run_case_written_while_busy("tall");
     $display("FIGURE cycles_tall %0d", frame_cycles);
     clear_done();
   endtask
@@ -2312,8 +2357,8 @@
       "incoherent": test_incoherent();
       "registers":  test_registers();
       "narrow":     test_narrow_tall();
-      "edges":      test_case("edges", 1'b1);
-      "oddrows":    test_case("oddrows", 1'b1);
+      "edges":      test_case("edges", 1'b1, 1'b0, 2);
+      "oddrows":    test_case("oddrows", 1'b1, 1'b1);
       "reset_core": test_reset_core();
       "reset_ctrl": test_reset_ctrl();
       "reset_both": test_reset_both();
