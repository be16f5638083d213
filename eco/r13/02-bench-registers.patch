--- a/tb/hdr_recon_tb.sv
+++ b/tb/hdr_recon_tb.sv
@@ -46,10 +46,12 @@
   localparam logic [11:0] SEED         = 12'h048;
   localparam logic [11:0] TILES        = 12'h050;
   localparam logic [11:0] CYCLES       = 12'h054;
+  localparam logic [11:0] REVISION     = 12'h058;
 
   localparam logic [31:0] START        = 32'h01;
   localparam logic [31:0] CUR_LONG     = 32'h02;
   localparam logic [31:0] IRQ_EN       = 32'h04;
+  localparam logic [31:0] ERR_IRQ_EN   = 32'h08;
 
   localparam logic [31:0] BUSY         = 32'h01;
   localparam logic [31:0] DONE         = 32'h02;
@@ -59,8 +61,9 @@
   localparam logic [31:0] CORE_RST     = 32'h20;
 
   localparam logic [31:0] BLOCK_ID     = 32'h4844_5231;
+  localparam logic [31:0] METAL_REV    = 32'h0000_0001;
 
-  localparam int          REGISTERS    = 20;
+  localparam int          REGISTERS    = 21;
 
   // Tile rows are measured in passes of two. The search window of pass p
   // covers luma rows 8p-32 to 8p+31.
@@ -70,19 +73,22 @@
 
   localparam logic [11:0] REG_OFFSET   [REGISTERS] = '{
     12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
-    12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h050, 12'h054};
+    12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h050, 12'h054,
+    12'h058};
 
   localparam logic [31:0] REG_RESET    [REGISTERS] = '{
     32'h4844_5231, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
     32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
     32'h0000_0000, 32'h0000_0040, 32'h0000_0100, 32'h0100_0100, 32'h0010_0F00,
-    32'h0000_0FFF, 32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_0000};
+    32'h0000_0FFF, 32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_0000,
+    METAL_REV};
 
   localparam logic [31:0] REG_WRITABLE [REGISTERS] = '{
-    32'h0000_0000, 32'h0000_0006, 32'h0000_0000, 32'h03FF_03FF, 32'h0FFF_FFFF,
+    32'h0000_0000, 32'h0000_000E, 32'h0000_0000, 32'h03FF_03FF, 32'h0FFF_FFFF,
     32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
     32'h0FFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h00FF_0FFF,
-    32'h0000_0FFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_0000, 32'h0000_0000};
+    32'h0000_0FFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_0000, 32'h0000_0000,
+    32'h0000_0000};
 
   // ======================================================================
   // Run settings
@@ -475,6 +481,16 @@
     if (irq === 1'b1)
       irq_seen = 1'b1;
 
+  // irq after each fabric edge, for requests that meet in one cycle
+  longint fabric_edge = 0;
+  logic   irq_trace [$];
+
+  always @(posedge clk_fabric) begin
+    fabric_edge++;
+    #(0.25 * period_ns);
+    irq_trace.push_back(irq);
+  end
+
   // AW handshakes of the HDR tiles, for the tile rate
   typedef struct {
     logic [39:0] addr;
@@ -584,6 +600,31 @@
       fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
   endtask
 
+  function automatic logic irq_after(input longint number);
+    if (number < 1 || number > irq_trace.size())
+      return 1'bx;
+    return irq_trace[number - 1];
+  endfunction
+
+  // First fabric edge after the given one that leaves irq at value, or -1
+  function automatic longint irq_change(input longint after, input logic value);
+    for (longint number = after + 1; number <= irq_trace.size(); number++)
+      if (irq_trace[number - 1] === value)
+        return number;
+    return -1;
+  endfunction
+
+  // Returns just after the given fabric edge, so that a register access
+  // called there starts on the next one.
+  task automatic to_fabric_edge(input longint number);
+    if (fabric_edge >= number)
+      fail($sformatf("fabric edge %0d already passed (now %0d)", number, fabric_edge));
+    while (fabric_edge < number) begin
+      @(posedge clk_fabric);
+      #(0.05 * period_ns);
+    end
+  endtask
+
   // ======================================================================
   // Resets
   // ======================================================================
@@ -1235,35 +1276,147 @@
     clear_done();
   endtask
 
+  // One frame of the short case with an error read beat and an error write
+  // response, started just after a fabric edge. A register write is called
+  // write_edge edges after that one when write_edge is positive.
+  task automatic error_frame(input logic [31:0] ctrl, input longint write_edge, input logic [11:0] addr,
+                             input logic [31:0] data, output longint launch, output longint launch_cycle);
+    preload_memory();
+    program_case();
+    noc.read_error_beat  = noc.r_beat_count + 150;
+    noc.write_error_resp = noc.response_number + 13;
+    launch = fabric_edge + 1;
+    to_fabric_edge(launch);
+    launch_cycle = noc.cycle;
+    start_frame(ctrl);
+    if (write_edge > 0) begin
+      to_fabric_edge(launch + write_edge);
+      reg_write(addr, data);
+    end
+    wait_frame(1'b0);
+    check_frame_end(1'b1);
+  endtask
+
+  // The first frame runs with ERR_IRQ_EN alone. The same frame then runs
+  // again with a CTRL write that lands on irq in the cycle in which
+  // AXI_ERR does, so the frames must repeat cycle for cycle.
   task automatic test_axierr();
+    logic [31:0] plain;
+    longint      launch;
+    longint      launch_cycle;
+    longint      error_edge;
+    longint      error_cycle;
+    longint      reference;
+    longint      enable_edges;
+    longint      disable_edges;
+    longint      clear_edges;
+    longint      rise;
+
     power_up(1'b0);
-    noc.read_error_beat  = 150;
-    noc.write_error_resp = 12;
-    run_case("short", 1'b1);
+    load_case("short");
+    plain = frame.ctrl & ~(IRQ_EN | ERR_IRQ_EN);
+
+    error_frame(plain | ERR_IRQ_EN, 0, CTRL, 32'h0, launch, launch_cycle);
     if (noc.first_error_cycle < 0)
       fail("axierr: no error response was sent");
     else if (irq_rise_cycle < noc.first_error_cycle || irq_rise_cycle >= noc.last_b_cycle)
       fail($sformatf("axierr: irq rose at cycle %0d, the first error response was at %0d and the frame ended at %0d",
                      irq_rise_cycle, noc.first_error_cycle, noc.last_b_cycle));
+    error_edge  = irq_change(launch, 1'b1) - launch;
+    error_cycle = noc.first_error_cycle - launch_cycle;
+
+    // Enable latencies with AXI_ERR pending
+    reference = fabric_edge + 2;
+    to_fabric_edge(reference);
+    reg_write(CTRL, 32'h0);
+    wait_fabric(6);
+    disable_edges = irq_change(reference, 1'b0) - reference;
+    reference = fabric_edge + 2;
+    to_fabric_edge(reference);
+    reg_write(CTRL, ERR_IRQ_EN);
+    wait_fabric(6);
+    enable_edges = irq_change(reference, 1'b1) - reference;
+
+    // Clearing the last error drops irq with DONE still pending
+    reference = fabric_edge + 2;
+    to_fabric_edge(reference);
     reg_write(STATUS, AXI_ERR);
+    wait_fabric(6);
+    clear_edges = irq_change(reference, 1'b0) - reference;
     expect_reg(STATUS, DONE, '1, "status after clearing AXI_ERR");
-    check_irq(1'b1, "DONE still set");
+    check_irq(1'b0, "DONE pending with ERR_IRQ_EN alone");
+    reg_write(CTRL, IRQ_EN | ERR_IRQ_EN);
+    check_irq(1'b1, "DONE pending with both enables");
     clear_done();
+
+    $display("axierr: irq shows AXI_ERR %0d edges after START, and ERR_IRQ_EN set %0d, cleared %0d, W1C %0d",
+             error_edge, enable_edges, disable_edges, clear_edges);
+    if (error_edge <= enable_edges || error_edge <= disable_edges + 1 || error_edge <= clear_edges ||
+        enable_edges <= 0 || disable_edges <= 0 || clear_edges <= 0) begin
+      fail("axierr: latencies leave no room for a write that meets AXI_ERR");
+      return;
+    end
+
+    // ERR_IRQ_EN set in the cycle in which AXI_ERR is set
+    error_frame(plain, error_edge - enable_edges, CTRL, (plain & ~START) | ERR_IRQ_EN, launch, launch_cycle);
+    if (noc.first_error_cycle - launch_cycle != error_cycle)
+      fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
+                     noc.first_error_cycle - launch_cycle, error_cycle));
+    rise = irq_change(launch, 1'b1);
+    if (rise - launch != error_edge)
+      fail($sformatf("axierr: ERR_IRQ_EN set with AXI_ERR, irq rose %0d edges after START, expected %0d",
+                     rise - launch, error_edge));
+    reg_write(STATUS, DONE | AXI_ERR);
+    check_irq(1'b0, "after clearing DONE and AXI_ERR");
+
+    // ERR_IRQ_EN cleared in that cycle, then one cycle late
+    for (int late = 0; late < 2; late++) begin
+      error_frame(plain | ERR_IRQ_EN, error_edge - disable_edges + late, CTRL, plain & ~START, launch,
+                  launch_cycle);
+      if (noc.first_error_cycle - launch_cycle != error_cycle)
+        fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
+                       noc.first_error_cycle - launch_cycle, error_cycle));
+      rise = irq_change(launch, 1'b1);
+      if (late == 0 && rise >= 0)
+        fail($sformatf("axierr: ERR_IRQ_EN cleared with AXI_ERR, irq rose %0d edges after START", rise - launch));
+      if (late == 1 && (rise - launch != error_edge || irq_change(rise, 1'b0) != rise + 1))
+        fail($sformatf("axierr: ERR_IRQ_EN cleared a cycle late, irq rose %0d edges after START for %0d, not %0d for 1",
+                       rise - launch, irq_change(rise, 1'b0) - rise, error_edge));
+      reg_write(STATUS, late ? DONE : DONE | AXI_ERR);
+      check_irq(1'b0, "after clearing DONE");
+    end
+
+    // AXI_ERR left pending and cleared in the cycle in which it is set again
+    error_frame(plain | ERR_IRQ_EN, error_edge - clear_edges, STATUS, AXI_ERR, launch, launch_cycle);
+    if (noc.first_error_cycle - launch_cycle != error_cycle)
+      fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
+                     noc.first_error_cycle - launch_cycle, error_cycle));
+    rise = irq_change(launch, 1'b1);
+    if (rise < 0 || rise - launch >= error_edge || irq_change(rise, 1'b0) >= 0)
+      fail($sformatf("axierr: AXI_ERR cleared as it was set again, irq rose %0d edges after START and fell %0d after",
+                     rise - launch, irq_change(rise, 1'b0) - rise));
+    reg_write(STATUS, DONE | AXI_ERR);
+    check_irq(1'b0, "after clearing DONE and AXI_ERR");
   endtask
 
   // ----------------------------------------------------------------------
   // Registers
   // ----------------------------------------------------------------------
 
+  // The START write sets CFG_ERR and writes both enables, so irq must
+  // follow the written enables alone, without a pulse when they clear.
   task automatic refuse_size(input logic [31:0] size, input logic [31:0] ctrl);
     int traffic_before;
 
     reg_write(SIZE, size);
     traffic_before = traffic();
+    irq_seen = 1'b0;
     reg_write(CTRL, ctrl);
     wait_fabric(2);
     expect_reg(STATUS, CFG_ERR, '1, $sformatf("START with SIZE %h", size));
-    check_irq(ctrl[2], $sformatf("CFG_ERR with IRQ_EN %b", ctrl[2]));
+    check_irq(ctrl[2] | ctrl[3], $sformatf("CFG_ERR with IRQ_EN %b and ERR_IRQ_EN %b", ctrl[2], ctrl[3]));
+    if (!(ctrl[2] | ctrl[3]) && irq_seen)
+      fail($sformatf("irq pulsed at a START with SIZE %h that cleared both enables", size));
     wait_cycles(64);
     if (traffic() != traffic_before)
       fail($sformatf("NoC traffic after a refused START with SIZE %h", size));
@@ -1324,6 +1477,165 @@
     check_irq(1'b0, "after clearing ABORT");
   endtask
 
+  // ----------------------------------------------------------------------
+  // Register writes meeting an error flag
+  // ----------------------------------------------------------------------
+
+  // Edges from the call of each event to the edge after which irq shows it
+  longint abort_latency   = -1;
+  longint enable_latency  = -1;
+  longint disable_latency = -1;
+  longint clear_latency   = -1;
+
+  // A frame whose reads are held, so that a core reset sets ABORT
+  task automatic start_held_frame(input logic [31:0] enables);
+    arm_model();
+    reg_write(CTRL, START | enables);
+    expect_reg(STATUS, BUSY, BUSY, "START of a held frame");
+  endtask
+
+  // A core reset at 0.4 core cycles after one fabric edge and a register
+  // write called after another; a negative edge leaves the event out.
+  task automatic reset_and_write(input longint reset_edge, input longint write_edge, input logic [11:0] addr,
+                                 input logic [31:0] data);
+    fork
+      if (reset_edge >= 0) begin
+        to_fabric_edge(reset_edge);
+        #(0.35 * period_ns);
+        core_reset(4);
+      end
+      if (write_edge >= 0) begin
+        to_fabric_edge(write_edge);
+        reg_write(addr, data);
+      end
+    join
+    wait_fabric(6);
+  endtask
+
+  function automatic longint latency(input longint from, input logic value, input string what);
+    longint position;
+
+    position = irq_change(from, value);
+    if (position < 0) begin
+      fail($sformatf("%s: irq never went to %b", what, value));
+      return -1;
+    end
+    return position - from;
+  endfunction
+
+  task automatic calibrate_meetings();
+    longint reference;
+
+    // ABORT alone with ERR_IRQ_EN set
+    start_held_frame(ERR_IRQ_EN);
+    reference = fabric_edge + 2;
+    reset_and_write(reference, -1, CTRL, 32'h0);
+    abort_latency = latency(reference, 1'b1, "ABORT with ERR_IRQ_EN");
+    expect_reg(STATUS, ABORT, '1, "status after a core reset of a held frame");
+
+    // ERR_IRQ_EN cleared and set again with ABORT pending
+    reference = fabric_edge + 2;
+    reset_and_write(-1, reference, CTRL, 32'h0);
+    disable_latency = latency(reference, 1'b0, "ERR_IRQ_EN cleared with ABORT pending");
+    reference = fabric_edge + 2;
+    reset_and_write(-1, reference, CTRL, ERR_IRQ_EN);
+    enable_latency = latency(reference, 1'b1, "ERR_IRQ_EN set with ABORT pending");
+
+    // Two errors pending: irq falls only with the last one cleared
+    reg_write(SIZE, 32'h0000_0010);
+    reg_write(CTRL, START | ERR_IRQ_EN);
+    expect_reg(STATUS, ABORT | CFG_ERR, '1, "refused START with ABORT pending");
+    reference = fabric_edge + 2;
+    reset_and_write(-1, reference, STATUS, ABORT);
+    if (irq_change(reference - 1, 1'b0) >= 0)
+      fail("irq fell when ABORT was cleared with CFG_ERR pending and ERR_IRQ_EN set");
+    expect_reg(STATUS, CFG_ERR, '1, "status after clearing ABORT");
+    reference = fabric_edge + 2;
+    reset_and_write(-1, reference, STATUS, CFG_ERR);
+    clear_latency = latency(reference, 1'b0, "last error cleared with ERR_IRQ_EN set");
+    expect_reg(STATUS, 32'h0, '1, "status after clearing CFG_ERR");
+    reg_write(CTRL, 32'h0);
+    reg_write(SIZE, 32'h0002_0018);
+    $display("registers: irq latency in fabric edges, ABORT %0d, ERR_IRQ_EN set %0d and cleared %0d, W1C %0d",
+             abort_latency, enable_latency, disable_latency, clear_latency);
+  endtask
+
+  // One write lands offset edges after ABORT would show on irq. Kinds: 0
+  // sets ERR_IRQ_EN, 1 clears it, 2 moves the enable to IRQ_EN, 3 clears
+  // the last other error (CFG_ERR) with ERR_IRQ_EN set, 4 clears an ABORT
+  // left from the frame before, which setting must win.
+  task automatic meet_abort(input int kind, input int offset);
+    string       name [5] = '{"ERR_IRQ_EN set", "ERR_IRQ_EN cleared", "ERR_IRQ_EN moved to IRQ_EN", "CFG_ERR cleared",
+                              "ABORT cleared"};
+    logic [31:0] enabled;
+    logic [11:0] addr;
+    logic [31:0] data;
+    longint      write_latency;
+    longint      target;
+    logic        expected;
+    bit          flag;
+    bit          written;
+
+    case (kind)
+      0:       begin enabled = 32'h0;      addr = CTRL;   data = ERR_IRQ_EN; write_latency = enable_latency;  end
+      1:       begin enabled = ERR_IRQ_EN; addr = CTRL;   data = 32'h0;      write_latency = disable_latency; end
+      2:       begin enabled = ERR_IRQ_EN; addr = CTRL;   data = IRQ_EN;     write_latency = enable_latency;  end
+      3:       begin enabled = ERR_IRQ_EN; addr = STATUS; data = CFG_ERR;    write_latency = clear_latency;   end
+      default: begin enabled = ERR_IRQ_EN; addr = STATUS; data = ABORT;      write_latency = clear_latency;   end
+    endcase
+    if (kind == 3) begin
+      reg_write(SIZE, 32'h0000_0010);
+      reg_write(CTRL, START | enabled);
+      reg_write(SIZE, 32'h0002_0018);
+    end
+    if (kind == 4) begin
+      start_held_frame(enabled);
+      after_edge(0.4);
+      core_reset(4);
+      wait_fabric(4);
+    end
+    start_held_frame(enabled);
+
+    target = fabric_edge + 4 + ((abort_latency > write_latency - offset) ? abort_latency : write_latency - offset);
+    reset_and_write(target - abort_latency, target + offset - write_latency, addr, data);
+
+    for (longint position = target - 3; position <= target + 4; position++) begin
+      flag    = position >= target;
+      written = position >= target + offset;
+      case (kind)
+        0:       expected = flag & written;
+        1:       expected = flag & !written;
+        2:       expected = flag;
+        3:       expected = flag | !written;
+        default: expected = (offset > 0) ? !written : flag | !written;
+      endcase
+      if (irq_after(position) !== expected) begin
+        fail($sformatf("%s %0d edges after ABORT: irq %b at edge %0d from ABORT, expected %b", name[kind], offset,
+                       irq_after(position), position - target, expected));
+        break;
+      end
+    end
+
+    expect_reg(STATUS, (kind == 4 && offset > 0) ? 32'h0 : ABORT, '1, $sformatf("status after %s %0d edges after ABORT",
+                                                                            name[kind], offset));
+    expect_reg(CTRL, (kind >= 3) ? enabled : data, '1, $sformatf("CTRL after %s %0d edges after ABORT", name[kind],
+                                                               offset));
+    reg_write(CTRL, 32'h0);
+    reg_write(STATUS, ABORT);
+    check_irq(1'b0, "after clearing ABORT");
+  endtask
+
+  task automatic test_meetings();
+    noc.ar_hold = 1'b1;
+    reg_write(SIZE, 32'h0002_0018);
+    calibrate_meetings();
+    if (abort_latency > 0 && enable_latency > 0 && disable_latency > 0 && clear_latency > 0)
+      for (int kind = 0; kind < 5; kind++)
+        for (int offset = -1; offset <= 1; offset++)
+          meet_abort(kind, offset);
+    noc.ar_hold = 1'b0;
+  endtask
+
   bit irq_watching = 1'b0;
 
   task automatic test_registers();
@@ -1335,8 +1647,12 @@
     longint      write_cycle;
     longint      read_cycle;
     bit          completed;
-    logic [11:0] bad_addr [6] = '{12'h02C, 12'h04C, 12'h058, 12'h0FC, 12'h7FC, 12'hFFC};
+    logic [11:0] bad_addr [17] = '{12'h02C, 12'h04C, 12'h05C, 12'h060, 12'h07C, 12'h0FC, 12'h7FC, 12'hFFC,
+                                   12'h059, 12'h05A, 12'h05B, 12'h0D8, 12'h158, 12'h258, 12'h458, 12'h858,
+                                   12'hC58};
     logic [31:0] busy_value [18];
+    logic [31:0] enables [3] = '{32'h0, IRQ_EN, ERR_IRQ_EN};
+    logic [3:0]  strobe;
 
     power_up(1'b0);
 
@@ -1361,31 +1677,33 @@
     check_irq(1'b0, "after the field sweep");
 
     // Writes elsewhere leave CTRL and irq alone: with CFG_ERR pending and
-    // IRQ_EN clear, writes of bit 2 to other registers must not raise irq
-    // in any cycle, and with IRQ_EN set, writes that clear bit 2 must not
-    // drop it.
-    for (int enable = 0; enable < 2; enable++) begin
-      reg_write(CTRL, enable ? 32'h0000_0006 : 32'h0000_0002);
+    // both enables clear, writes of bits 2 and 3 to other registers must
+    // not raise irq in any cycle, and with either enable set, writes that
+    // clear them must not drop it.
+    foreach (enables[mode]) begin
+      reg_write(CTRL, enables[mode] | CUR_LONG);
       reg_write(SIZE, 32'h0000_0010);
-      reg_write(CTRL, enable ? 32'h0000_0007 : 32'h0000_0003);
+      reg_write(CTRL, enables[mode] | CUR_LONG | START);
       wait_fabric(4);
       irq_watching = 1'b1;
       fork
         while (irq_watching) begin
           @(posedge clk_fabric);
-          if (irq_watching && irq !== 1'(enable))
-            fail($sformatf("irq %b during writes to other registers with IRQ_EN %0d", irq, enable));
+          if (irq_watching && irq !== 1'(mode != 0))
+            fail($sformatf("irq %b during writes to other registers with CTRL %h", irq, enables[mode] | CUR_LONG));
         end
         begin
           for (int i = 0; i < REGISTERS; i++) begin
             if (REG_OFFSET[i] != CTRL && REG_OFFSET[i] != STATUS)
-              reg_write(REG_OFFSET[i], enable ? (REG_RESET[i] & ~32'h0000_0004) : (REG_RESET[i] | 32'h0000_0004));
+              reg_write(REG_OFFSET[i], (mode != 0) ? (REG_RESET[i] & ~(IRQ_EN | ERR_IRQ_EN)) :
+                                                    (REG_RESET[i] | IRQ_EN | ERR_IRQ_EN));
           end
           wait_fabric(4);
           irq_watching = 1'b0;
         end
       join
-      expect_reg(CTRL, enable ? 32'h0000_0006 : 32'h0000_0002, '1, "CTRL after writes to the other registers");
+      expect_reg(CTRL, enables[mode] | CUR_LONG, '1, "CTRL after writes to the other registers");
+      expect_reg(REVISION, METAL_REV, '1, "REVISION after writes to the other registers");
       reg_write(STATUS, CFG_ERR);
     end
     for (int i = 0; i < REGISTERS; i++) begin
@@ -1406,6 +1724,46 @@
     expect_reg(SIZE, 32'h0000_0020, '1, "SIZE after strobe 0001");
     reg_write(GAIN, REG_RESET[13]);
 
+    // ERR_IRQ_EN lies in byte 0 of CTRL. With CFG_ERR pending, irq must
+    // follow the bit as it reads back.
+    reg_write(SIZE, 32'h0000_0010);
+    reg_write(CTRL, START);
+    for (int lane = 1; lane < 4; lane++) begin
+      strobe = 4'b0001 << lane;
+      reg_write(CTRL, 32'h0808_0808, strobe);
+      expect_reg(CTRL, 32'h0, '1, $sformatf("CTRL after writing bit 3 of each byte with strobes %b", strobe));
+      check_irq(1'b0, $sformatf("ERR_IRQ_EN written with strobes %b", strobe));
+    end
+    reg_write(CTRL, 32'h0808_0808, 4'b0000);
+    expect_reg(CTRL, 32'h0, '1, "CTRL after strobes 0000");
+    reg_write(CTRL, 32'h0808_0808, 4'b0001);
+    expect_reg(CTRL, ERR_IRQ_EN, '1, "CTRL after writing bit 3 of each byte with strobes 0001");
+    check_irq(1'b1, "ERR_IRQ_EN written with strobes 0001");
+    for (int lane = 1; lane < 4; lane++) begin
+      strobe = 4'b0001 << lane;
+      reg_write(CTRL, 32'hF2F2_F2F2, strobe);
+      expect_reg(CTRL, ERR_IRQ_EN, '1, $sformatf("CTRL after clearing bit 3 of each byte with strobes %b", strobe));
+      check_irq(1'b1, $sformatf("ERR_IRQ_EN cleared with strobes %b", strobe));
+    end
+    reg_write(CTRL, 32'hF2F2_F2F2, 4'b1110);
+    expect_reg(CTRL, ERR_IRQ_EN, '1, "CTRL after strobes 1110");
+    reg_write(CTRL, 32'hF2F2_F2F2, 4'b0001);
+    expect_reg(CTRL, CUR_LONG, '1, "CTRL after clearing bit 3 with strobes 0001");
+    check_irq(1'b0, "ERR_IRQ_EN cleared with strobes 0001");
+    reg_write(CTRL, 32'h0);
+    reg_write(STATUS, CFG_ERR);
+
+    // REVISION ignores writes of every byte and answers OKAY
+    for (int lane = 0; lane < 4; lane++) begin
+      strobe = 4'b0001 << lane;
+      reg_write(REVISION, ~METAL_REV, strobe);
+      expect_reg(REVISION, METAL_REV, '1, $sformatf("REVISION after a write with strobes %b", strobe));
+    end
+    reg_write(REVISION, 32'h0);
+    reg_read(REVISION, data);
+    if (data !== METAL_REV)
+      fail($sformatf("REVISION reads %h after a write of 0, expected %h", data, METAL_REV));
+
     // Addresses outside the map
     reg_write(SIZE, 32'h0002_0018);
     foreach (bad_addr[i]) begin
@@ -1417,6 +1775,8 @@
     reg_write(12'h40C, 32'h0005_0030, 4'hF, SLVERR);
     reg_write(12'h80C, 32'h0005_0030, 4'hF, SLVERR);
     expect_reg(SIZE, 32'h0002_0018, '1, "SIZE after unmapped writes");
+    expect_reg(CTRL, 32'h0, '1, "CTRL after unmapped writes");
+    expect_reg(REVISION, METAL_REV, '1, "REVISION after unmapped writes");
 
     // Read and write arriving together
     fabric.transfer(1'b1, SEED, 32'h0000_BEEF, 4'hF, 1'b1, SEED, write_resp, data, read_resp, write_cycle,
@@ -1428,6 +1788,19 @@
     else if (data !== 32'h0000_BEEF)
       fail($sformatf("read of SEED served after the write returned %h", data));
     reg_write(SEED, REG_RESET[17]);
+    fabric.transfer(1'b1, CTRL, ERR_IRQ_EN | CUR_LONG, 4'hF, 1'b1, CTRL, write_resp, data, read_resp, write_cycle,
+                    read_cycle, completed);
+    if (!completed || write_resp !== OKAY || read_resp !== OKAY)
+      fail("read and write of CTRL together not completed");
+    else if (data !== (ERR_IRQ_EN | CUR_LONG))
+      fail($sformatf("read of CTRL served after the write of %h returned %h", ERR_IRQ_EN | CUR_LONG, data));
+    reg_write(CTRL, 32'h0);
+    fabric.transfer(1'b1, REVISION, 32'h0000_000E, 4'hF, 1'b1, REVISION, write_resp, data, read_resp, write_cycle,
+                    read_cycle, completed);
+    if (!completed || write_resp !== OKAY || read_resp !== OKAY)
+      fail($sformatf("read and write of REVISION together: responses %b and %b", write_resp, read_resp));
+    else if (data !== METAL_REV)
+      fail($sformatf("read of REVISION with a write in the same cycle returned %h", data));
 
     // Refused sizes
     load_case("short");
@@ -1440,17 +1813,24 @@
     refuse_size(32'h0000_0018, START | IRQ_EN);
     refuse_size(32'h021D_0018, START | IRQ_EN);
     refuse_size(32'h0002_0010, START);
+    refuse_size(32'h0002_0019, START | ERR_IRQ_EN);
+    refuse_size(32'h0000_0018, START | IRQ_EN | ERR_IRQ_EN);
+    refuse_size(32'h021D_0018, START | ERR_IRQ_EN);
+    refuse_size(32'h0002_03C8, START | IRQ_EN);
+    refuse_size(32'h0002_0000, START | ERR_IRQ_EN);
+    refuse_size(32'h0002_0010, START);
 
-    // Accepted at width 24, with writes while busy
+    // Accepted at width 24, with writes while busy. DONE alone must not
+    // raise irq through ERR_IRQ_EN.
     reg_write(SIZE, {6'b0, 10'(frame.height), 6'b0, 10'(frame.width)});
-    start_frame(frame.ctrl & ~IRQ_EN);
+    start_frame((frame.ctrl & ~IRQ_EN) | ERR_IRQ_EN);
     expect_reg(STATUS, BUSY, '1, "status of a running frame");
 
     for (int i = 3; i < 18; i++) begin
       busy_value[i] = (32'hA5C3_96E1 ^ (32'h0101_0101 * i)) & REG_WRITABLE[i];
       reg_write(REG_OFFSET[i], busy_value[i]);
     end
-    reg_write(CTRL, START | (frame.ctrl & ~IRQ_EN) ^ CUR_LONG);
+    reg_write(CTRL, START | ERR_IRQ_EN | (frame.ctrl & ~IRQ_EN) ^ CUR_LONG);
 
     previous = 0;
     for (int i = 0; i < 4; i++) begin
@@ -1465,12 +1845,16 @@
     wait_frame(1'b0);
     check_frame_end(1'b0);
     if (irq_seen)
-      fail("irq rose with IRQ_EN clear");
+      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
     for (int i = 3; i < 18; i++)
       expect_reg(REG_OFFSET[i], busy_value[i], '1, "configuration written while busy");
-    expect_reg(CTRL, ((frame.ctrl & ~IRQ_EN) ^ CUR_LONG) & ~START, '1, "CTRL written while busy");
+    expect_reg(CTRL, (((frame.ctrl & ~IRQ_EN) ^ CUR_LONG) & ~START) | ERR_IRQ_EN, '1, "CTRL written while busy");
     expect_no_traffic(300, "START while busy");
     expect_reg(STATUS, DONE, '1, "status after START while busy");
+    reg_write(CTRL, ERR_IRQ_EN);
+    check_irq(1'b0, "ERR_IRQ_EN alone with DONE pending");
+    if (irq_seen)
+      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
     reg_write(CTRL, IRQ_EN);
     check_irq(1'b1, "IRQ_EN set with DONE pending");
     clear_done();
@@ -1508,6 +1892,7 @@
     check_irq(1'b0, "after clearing ABORT");
     noc.ar_hold = 1'b0;
 
+    test_meetings();
     start_wide_frame();
   endtask
 
@@ -1891,7 +2276,7 @@
     expect_reg(STATUS, ABORT, '1, $sformatf("status after the core reset %s", what));
     check_config_kept($sformatf("registers after the core reset %s", what));
     expect_reg(CTRL, frame.ctrl & ~START, '1, $sformatf("CTRL after the core reset %s", what));
-    check_irq(frame.ctrl[2], "ABORT");
+    check_irq(frame.ctrl[2] | frame.ctrl[3], "ABORT");
     if (traffic() != traffic_before)
       fail($sformatf("NoC traffic after the core reset %s", what));
     reg_write(STATUS, ABORT);
@@ -1908,7 +2293,8 @@
   endtask
 
   task automatic test_reset_core();
-    int traffic_before;
+    int          traffic_before;
+    logic [31:0] case_ctrl;
 
     power_up(1'b0);
     load_case("short");
@@ -1924,7 +2310,9 @@
     abort_by_core_reset("during a write burst");
     rerun_frame();
 
-    // During a read burst
+    // During a read burst, with ERR_IRQ_EN alone
+    case_ctrl  = frame.ctrl;
+    frame.ctrl = (case_ctrl & ~IRQ_EN) | ERR_IRQ_EN;
     start_frame(frame.ctrl);
     wait_cycles(300);
     do
@@ -1933,6 +2321,9 @@
     #(0.6 * period_ns);
     abort_by_core_reset("during a read burst");
     rerun_frame();
+    if (irq_seen)
+      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
+    frame.ctrl = case_ctrl;
 
     // While BREADY is high, which must fall with the reset itself
     start_frame(frame.ctrl);
@@ -1989,7 +2380,7 @@
     load_case("short");
     preload_memory();
     program_case();
-    start_frame(frame.ctrl);
+    start_frame(frame.ctrl | ERR_IRQ_EN);
     wait (noc_check.hdr_writes >= 6);
     while (noc.reads_open() == 0)
       @(posedge clk);
@@ -2085,7 +2476,7 @@
 
       preload_memory();
       program_case();
-      start_frame(frame.ctrl);
+      start_frame(frame.ctrl | ERR_IRQ_EN);
       wait_cycles(200 + (state >> 4) % 1200);
 
       do
@@ -2156,6 +2547,7 @@
     expect_reg(SEED, 32'h0000_C0DE, '1, what);
     expect_reg(GAIN, 32'h0203_0405, '1, what);
     refuse_size(32'h0001_0010, START | IRQ_EN);
+    refuse_size(32'h0001_0010, START | ERR_IRQ_EN);
     reg_write(SEED, REG_RESET[17]);
     reg_write(GAIN, REG_RESET[13]);
   endtask
