--- a/rtl/hdr_regs.sv
+++ b/rtl/hdr_regs.sv
@@ -85,9 +85,13 @@
   localparam logic [11:0] ADDR_SEED      = 12'h048;
   localparam logic [11:0] ADDR_TILES     = 12'h050;
   localparam logic [11:0] ADDR_CYCLES    = 12'h054;
+  localparam logic [11:0] ADDR_REVISION  = 12'h058;
 
   localparam logic [31:0] BLOCK_ID       = 32'h4844_5231;
 
+  // Metal revision, drawn from spare tie cells
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+
   localparam logic [1:0]  RESP_OKAY      = 2'b00;
   localparam logic [1:0]  RESP_SLVERR    = 2'b10;
 
@@ -241,6 +245,9 @@
 
   logic        reg_clk;
   logic        irq_en;
+  logic        err_irq_en;
+  logic        err_irq_en_n;
+  logic        err_irq_en_next;
 
   logic [31:0] write_mask;
   logic [31:0] ctrl_word;
@@ -274,7 +281,7 @@
   assign write_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};
 
   // Register views
-  assign ctrl_word    = {29'd0, irq_en, reg_cur_long, 1'b0};
+  assign ctrl_word    = {28'd0, err_irq_en, irq_en, reg_cur_long, 1'b0};
   assign size_word    = {6'd0, reg_height, 6'd0, reg_width};
   assign gain_word    = {reg_gain_l, reg_gain_s};
   assign sat_word     = {8'd0, reg_sat_slope, 4'd0, reg_sat_hi};
@@ -390,6 +397,15 @@
     end
   end
 
+  // ERR_IRQ_EN is held by a spare scan flop on the gate above, which has
+  // no reset pin and only an inverted output. The flop stores the inverse,
+  // and the reset is taken into D.
+  always_ff @(posedge reg_clk) begin
+    err_irq_en_n <= rst || !err_irq_en_next;
+  end
+
+  assign err_irq_en = !err_irq_en_n;
+
   // ====================================================================
   // Frame control and status
   // ====================================================================
@@ -444,6 +460,8 @@
   assign abort_next   = (busy_flag && core_rst_seen) || (abort && !(status_write && write_data_q[4]));
   assign irq_en_next  = (write_go && select_ctrl && write_strobe_q[0]) ? write_data_q[2] : irq_en;
 
+  assign err_irq_en_next = (write_go && select_ctrl && write_strobe_q[0]) ? write_data_q[3] : err_irq_en;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy_flag <= 1'b0;
@@ -458,7 +476,8 @@
       axi_err   <= axi_err_next;
       cfg_err   <= cfg_err_next;
       abort     <= abort_next;
-      irq       <= irq_en_next && (done_next || axi_err_next || cfg_err_next || abort_next);
+      irq       <= (irq_en_next && (done_next || axi_err_next || cfg_err_next || abort_next))
+                || (err_irq_en_next && (axi_err_next || cfg_err_next || abort_next));
     end
   end
 
@@ -501,6 +520,7 @@
       ADDR_SEED:      read_word = {16'd0, reg_seed};
       ADDR_TILES:     read_word = {12'd0, tiles_done};
       ADDR_CYCLES:    read_word = frame_cycles;
+      ADDR_REVISION:  read_word = {28'd0, METAL_REVISION};
       default:        addr_in_map = 1'b0;
     endcase
   end
