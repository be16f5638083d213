// ----------------------------------------------------------------------
// hdr_regs_tb.sv
// Unit testbench of the register block
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module hdr_regs_tb;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  localparam int CLK_HALF_PS = 561;

  logic clk        = 1'b0;
  logic ctrl_phase = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic clk_ctrl;
  logic core_rst;
  logic ctrl_rst;

  always #CLK_HALF_PS clk = !clk;

  // Fabric phase: high in the core cycle before every second edge
  always_ff @(posedge clk) begin
    ctrl_phase <= !ctrl_phase;
  end

  hdr_clkrst u_clkrst (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .ctrl_phase (ctrl_phase),
    .test_mode  (1'b0),
    .clk_ctrl   (clk_ctrl),
    .core_rst   (core_rst),
    .ctrl_rst   (ctrl_rst)
  );

  // ====================================================================
  // Register block
  // ====================================================================

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic        irq;

  logic        start_toggle;
  logic        core_busy;
  logic        done_toggle;
  logic        err_pulse = 1'b0;
  logic [19:0] tiles_done;
  logic [31:0] frame_cycles;

  logic [9:0]  reg_width;
  logic [9:0]  reg_height;
  logic [27:0] reg_raw_cur;
  logic [27:0] reg_raw_prev;
  logic [27:0] reg_luma_cur;
  logic [27:0] reg_luma_prev;
  logic [27:0] reg_vec_cur;
  logic [27:0] reg_vec_prev;
  logic [27:0] reg_hdr_out;
  logic [15:0] reg_luma_gain;
  logic [15:0] reg_xgain;
  logic [15:0] reg_gain_l;
  logic [15:0] reg_gain_s;
  logic [11:0] reg_sat_hi;
  logic [7:0]  reg_sat_slope;
  logic [11:0] reg_tol;
  logic [7:0]  reg_pen_s;
  logic [7:0]  reg_pen_t;
  logic [7:0]  reg_pen_u;
  logic [15:0] reg_seed;
  logic        reg_cur_long;

  hdr_regs dut (
    .clk            (clk_ctrl),
    .rst            (ctrl_rst),
    .scan_en        (1'b0),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .core_rst       (core_rst),
    .start_toggle   (start_toggle),
    .core_busy      (core_busy),
    .done_toggle    (done_toggle),
    .err_pulse      (err_pulse),
    .tiles_done     (tiles_done),
    .frame_cycles   (frame_cycles),
    .reg_width      (reg_width),
    .reg_height     (reg_height),
    .reg_raw_cur    (reg_raw_cur),
    .reg_raw_prev   (reg_raw_prev),
    .reg_luma_cur   (reg_luma_cur),
    .reg_luma_prev  (reg_luma_prev),
    .reg_vec_cur    (reg_vec_cur),
    .reg_vec_prev   (reg_vec_prev),
    .reg_hdr_out    (reg_hdr_out),
    .reg_luma_gain  (reg_luma_gain),
    .reg_xgain      (reg_xgain),
    .reg_gain_l     (reg_gain_l),
    .reg_gain_s     (reg_gain_s),
    .reg_sat_hi     (reg_sat_hi),
    .reg_sat_slope  (reg_sat_slope),
    .reg_tol        (reg_tol),
    .reg_pen_s      (reg_pen_s),
    .reg_pen_t      (reg_pen_t),
    .reg_pen_u      (reg_pen_u),
    .reg_seed       (reg_seed),
    .reg_cur_long   (reg_cur_long)
  );

  // ====================================================================
  // Fake core
  // ====================================================================

  int unsigned frame_length = 40;
  logic        finish_now   = 1'b0;
  logic        start_seen;
  int unsigned remaining;
  int unsigned frames_started = 0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_seen     <= 1'b0;
      core_busy      <= 1'b0;
      done_toggle    <= 1'b0;
      remaining      <= 0;
      tiles_done     <= '0;
      frame_cycles   <= '0;
    end else if (start_toggle != start_seen) begin
      start_seen     <= start_toggle;
      core_busy      <= 1'b1;
      remaining      <= frame_length;
      tiles_done     <= '0;
      frame_cycles   <= '0;
      frames_started <= frames_started + 1;
    end else if (core_busy) begin
      frame_cycles <= frame_cycles + 1;
      remaining    <= remaining - 1;
      if (remaining == 1 || finish_now) begin
        core_busy   <= 1'b0;
        done_toggle <= !done_toggle;
        tiles_done  <= 20'hABCDE;
      end
    end
  end

  // ====================================================================
  // Checking
  // ====================================================================

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("FAIL %s: got %08h, expected %08h", what, seen, want);
      errors++;
    end
  endtask

  // The interrupt follows the status flags at every control edge
  always @(negedge clk_ctrl) begin
    if (!ctrl_rst && irq !== (dut.irq_en && (dut.done || dut.axi_err || dut.cfg_err || dut.abort))) begin
      $display("FAIL irq %b at %0t", irq, $time);
      errors++;
    end
  end

  // ====================================================================
  // Register port tasks
  // ====================================================================

  // Inputs change at the falling edge of clk_ctrl, and a handshake is
  // taken at the rising edge after a falling edge that saw both signals.
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    @(negedge clk_ctrl);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strb;
    wvalid  = 1'b1;
    bready  = 1'b1;
    fork
      begin
        while (!awready) @(negedge clk_ctrl);
        @(negedge clk_ctrl);
        awvalid = 1'b0;
      end
      begin
        while (!wready) @(negedge clk_ctrl);
        @(negedge clk_ctrl);
        wvalid = 1'b0;
      end
    join
    while (!bvalid) @(negedge clk_ctrl);
    resp = bresp;
    @(negedge clk_ctrl);
    bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge clk_ctrl);
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!arready) @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_ctrl);
    data = rdata;
    resp = rresp;
    @(negedge clk_ctrl);
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    write_reg(addr, data, 4'hF, resp);
    check($sformatf("bresp %03h", addr), {30'd0, resp}, 32'd0);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0]  resp;
    read_reg(addr, data, resp);
    check($sformatf("read %03h", addr), data, want);
    check($sformatf("rresp %03h", addr), {30'd0, resp}, 32'd0);
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(negedge clk_ctrl);
  endtask

  // ====================================================================
  // Register table
  // ====================================================================

  localparam int COUNT = 20;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] writable;
  } reg_entry_t;

  reg_entry_t map [COUNT] = '{
    '{12'h000, 32'h4844_5231, 32'h0000_0000},
    '{12'h004, 32'h0000_0000, 32'h0000_0006},
    '{12'h008, 32'h0000_0000, 32'h0000_0000},
    '{12'h00C, 32'h0000_0000, 32'h03FF_03FF},
    '{12'h010, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h014, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h018, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h01C, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h020, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h024, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h028, 32'h0000_0000, 32'h0FFF_FFFF},
    '{12'h030, 32'h0000_0040, 32'h0000_FFFF},
    '{12'h034, 32'h0000_0100, 32'h0000_FFFF},
    '{12'h038, 32'h0100_0100, 32'hFFFF_FFFF},
    '{12'h03C, 32'h0010_0F00, 32'h00FF_0FFF},
    '{12'h040, 32'h0000_0FFF, 32'h0000_0FFF},
    '{12'h044, 32'h0000_0000, 32'h00FF_FFFF},
    '{12'h048, 32'h0000_0001, 32'h0000_FFFF},
    '{12'h050, 32'h0000_0000, 32'h0000_0000},
    '{12'h054, 32'h0000_0000, 32'h0000_0000}
  };

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SIZE   = 12'h00C;
  localparam logic [11:0] TILES  = 12'h050;
  localparam logic [11:0] CYCLES = 12'h054;

  localparam logic [31:0] BUSY     = 32'h01;
  localparam logic [31:0] DONE     = 32'h02;
  localparam logic [31:0] AXI_ERR  = 32'h04;
  localparam logic [31:0] CFG_ERR  = 32'h08;
  localparam logic [31:0] ABORT    = 32'h10;
  localparam logic [31:0] CORE_RST = 32'h20;

  logic [31:0] data;
  logic [1:0]  resp;
  logic [31:0] model [COUNT];
  logic        toggle_before;

  task automatic try_start(input logic [9:0] width, input logic [9:0] height, input logic accepted);
    toggle_before = start_toggle;
    write_ok(SIZE, {6'd0, height, 6'd0, width});
    write_ok(CTRL, 32'h1);
    wait_ctrl(2);
    check($sformatf("start %0d x %0d", width, height), {31'd0, start_toggle != toggle_before}, {31'd0, accepted});
    if (accepted) begin
      expect_reg(STATUS, BUSY);
    end else begin
      expect_reg(STATUS, CFG_ERR);
      write_ok(STATUS, CFG_ERR);
      expect_reg(STATUS, 32'h0);
    end
  endtask

  task automatic wait_idle();
    while (core_busy || dut.busy_flag) @(negedge clk_ctrl);
  endtask

  initial begin
    // Both resets at their minimum lengths
    repeat (8) @(posedge clk);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    while (core_rst || ctrl_rst) @(posedge clk);

    // Reset values
    for (int i = 0; i < COUNT; i++) begin
      expect_reg(map[i].addr, map[i].reset);
    end
    check("reg_tol", {20'd0, reg_tol}, 32'hFFF);
    check("reg_seed", {16'd0, reg_seed}, 32'h1);

    // RW fields, all ones then all zeros
    for (int i = 0; i < COUNT; i++) begin
      if (map[i].addr != CTRL && map[i].addr != STATUS) begin
        write_ok(map[i].addr, 32'hFFFF_FFFF);
        expect_reg(map[i].addr, map[i].writable == 0 ? map[i].reset : map[i].writable);
        write_ok(map[i].addr, 32'h0);
        expect_reg(map[i].addr, map[i].writable == 0 ? map[i].reset : 32'h0);
      end
    end
    write_ok(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, 32'h6);
    check("cur_long", {31'd0, reg_cur_long}, 32'h1);
    write_ok(CTRL, 32'h0);

    // Live outputs
    write_ok(12'h010, 32'h0123_4567);
    write_ok(12'h028, 32'h0765_4321);
    write_ok(12'h038, 32'hBEEF_CAFE);
    write_ok(12'h03C, 32'h00A5_0ABC);
    write_ok(12'h044, 32'h0011_2233);
    check("reg_raw_cur", {4'd0, reg_raw_cur}, 32'h0123_4567);
    check("reg_hdr_out", {4'd0, reg_hdr_out}, 32'h0765_4321);
    check("reg_gain_l", {16'd0, reg_gain_l}, 32'hBEEF);
    check("reg_gain_s", {16'd0, reg_gain_s}, 32'hCAFE);
    check("reg_sat_hi", {20'd0, reg_sat_hi}, 32'hABC);
    check("reg_sat_slope", {24'd0, reg_sat_slope}, 32'hA5);
    check("reg_pen_u", {24'd0, reg_pen_u}, 32'h11);
    check("reg_pen_t", {24'd0, reg_pen_t}, 32'h22);
    check("reg_pen_s", {24'd0, reg_pen_s}, 32'h33);

    // WSTRB per byte
    write_ok(12'h038, 32'h0);
    write_reg(12'h038, 32'hFFFF_FFFF, 4'b0100, resp);
    expect_reg(12'h038, 32'h00FF_0000);
    write_reg(12'h038, 32'h1234_5678, 4'b1001, resp);
    expect_reg(12'h038, 32'h12FF_0078);
    write_ok(SIZE, 32'h0);
    write_reg(SIZE, 32'hFFFF_FFFF, 4'b0010, resp);
    expect_reg(SIZE, 32'h0000_0300);
    write_reg(SIZE, 32'hFFFF_FFFF, 4'b1000, resp);
    expect_reg(SIZE, 32'h0300_0300);

    // Random byte writes against a model
    for (int i = 0; i < COUNT; i++) begin
      read_reg(map[i].addr, model[i], resp);
    end
    for (int n = 0; n < 300; n++) begin
      int          i;
      logic [31:0] value;
      logic [3:0]  strb;
      i     = $urandom_range(COUNT - 1);
      value = $urandom;
      strb  = 4'($urandom);
      if (map[i].addr == CTRL || map[i].addr == STATUS) begin
        continue;
      end
      if ($urandom_range(1) == 1) begin
        write_reg(map[i].addr, value, strb, resp);
        check("random bresp", {30'd0, resp}, 32'd0);
        model[i] = (model[i] & ~(strobe_mask(strb) & map[i].writable)) | (value & strobe_mask(strb) & map[i].writable);
      end else begin
        expect_reg(map[i].addr, model[i]);
      end
    end

    // Outside the map and unaligned
    begin
      logic [11:0] holes [6] = '{12'h02C, 12'h04C, 12'h058, 12'hFFC, 12'h005, 12'h80A};
      for (int i = 0; i < 6; i++) begin
        read_reg(holes[i], data, resp);
        check("hole rdata", data, 32'h0);
        check("hole rresp", {30'd0, resp}, 32'h2);
        write_reg(holes[i], 32'hFFFF_FFFF, 4'hF, resp);
        check("hole bresp", {30'd0, resp}, 32'h2);
      end
      write_reg(12'h000, 32'h0, 4'hF, resp);
      check("ID write bresp", {30'd0, resp}, 32'h0);
      expect_reg(12'h000, 32'h4844_5231);
    end

    // START acceptance and refusal
    try_start(10'd16, 10'd1, 1'b0);
    try_start(10'd968, 10'd1, 1'b0);
    try_start(10'd30, 10'd1, 1'b0);
    try_start(10'd24, 10'd0, 1'b0);
    try_start(10'd24, 10'd541, 1'b0);
    try_start(10'd0, 10'd1, 1'b0);
    frame_length = 60;
    try_start(10'd24, 10'd1, 1'b1);
    wait_idle();
    expect_reg(STATUS, DONE);
    expect_reg(TILES, 32'hABCDE);
    expect_reg(CYCLES, 32'd60);
    write_ok(STATUS, DONE);
    try_start(10'd960, 10'd540, 1'b1);
    wait_idle();
    write_ok(STATUS, DONE);
    expect_reg(STATUS, 32'h0);

    // START ignored while BUSY, even with a bad size
    frame_length = 400;
    try_start(10'd64, 10'd8, 1'b1);
    toggle_before = start_toggle;
    write_ok(CTRL, 32'h1);
    write_ok(SIZE, 32'h0);
    write_ok(CTRL, 32'h1);
    check("start while busy", {31'd0, start_toggle}, {31'd0, toggle_before});
    expect_reg(STATUS, BUSY);
    check("frames", frames_started, 32'd3);
    wait_idle();
    expect_reg(STATUS, DONE);

    // W1C with the frame ending in the write cycle: setting wins
    write_ok(STATUS, DONE);
    write_ok(SIZE, {6'd0, 10'd4, 6'd0, 10'd32});
    frame_length = 100000;
    write_ok(CTRL, 32'h1);
    wait_ctrl(2);
    expect_reg(STATUS, BUSY);
    fork
      write_ok(STATUS, DONE | AXI_ERR);
      begin
        @(negedge clk_ctrl iff dut.write_go);
        finish_now = 1'b1;
        err_pulse  = 1'b1;
        @(negedge clk);
        @(negedge clk);
        finish_now = 1'b0;
        err_pulse  = 1'b0;
      end
    join
    expect_reg(STATUS, DONE | AXI_ERR);
    write_ok(STATUS, DONE | AXI_ERR);
    expect_reg(STATUS, 32'h0);

    // Interrupt
    write_ok(12'h038, 32'h0);
    write_ok(SIZE, {6'd0, 10'd2, 6'd0, 10'd16});
    write_ok(CTRL, 32'h1);
    check("irq disabled", {31'd0, irq}, 32'h0);
    write_ok(CTRL, 32'h4);
    check("irq on cfg_err", {31'd0, irq}, 32'h1);
    write_ok(STATUS, CFG_ERR);
    check("irq cleared", {31'd0, irq}, 32'h0);
    @(negedge clk);
    err_pulse = 1'b1;
    @(negedge clk);
    @(negedge clk);
    err_pulse = 1'b0;
    wait_ctrl(2);
    check("irq on axi_err", {31'd0, irq}, 32'h1);
    expect_reg(STATUS, AXI_ERR);
    write_ok(STATUS, AXI_ERR);
    frame_length = 30;
    write_ok(SIZE, {6'd0, 10'd2, 6'd0, 10'd24});
    write_ok(CTRL, 32'h5);
    wait_idle();
    wait_ctrl(2);
    check("irq on done", {31'd0, irq}, 32'h1);
    write_ok(STATUS, DONE);
    check("irq after clear", {31'd0, irq}, 32'h0);

    // Core reset at its minimum length in mid-frame
    frame_length = 100000;
    write_ok(CTRL, 32'h5);
    wait_ctrl(3);
    expect_reg(STATUS, BUSY);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while (core_rst) @(posedge clk);
    expect_reg(STATUS, ABORT);
    check("irq on abort", {31'd0, irq}, 32'h1);
    write_ok(STATUS, ABORT);

    // Long core reset: CORE_RST reads 1, START ignored
    frame_length = 100000;
    write_ok(CTRL, 32'h5);
    wait_ctrl(3);
    @(posedge clk);
    rst_n = 1'b0;
    expect_reg(STATUS, ABORT | CORE_RST);
    toggle_before = start_toggle;
    write_ok(CTRL, 32'h5);
    check("start in core reset", {31'd0, start_toggle}, {31'd0, toggle_before});
    expect_reg(STATUS, ABORT | CORE_RST);
    @(posedge clk);
    rst_n = 1'b1;

    // START in the first control cycle after the core reset ends
    while (core_rst) @(posedge clk);
    frame_length = 20;
    write_ok(CTRL, 32'h5);
    wait_ctrl(2);
    check("frames after core reset", {31'd0, core_busy}, 32'h1);
    wait_idle();
    expect_reg(STATUS, DONE | ABORT);
    write_ok(STATUS, DONE | ABORT);
    expect_reg(STATUS, 32'h0);
    check("irq idle", {31'd0, irq}, 32'h0);

    // Control reset in mid-frame: registers back to reset values, BUSY
    // follows the core, no DONE for the frame it lost
    write_ok(12'h048, 32'h0000_BEEF);
    frame_length = 200;
    write_ok(CTRL, 32'h5);
    wait_ctrl(3);
    @(posedge clk);
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    ctrl_rst_n = 1'b1;
    while (ctrl_rst) @(posedge clk);
    expect_reg(12'h048, 32'h1);
    expect_reg(CTRL, 32'h0);
    expect_reg(STATUS, BUSY);
    toggle_before = start_toggle;
    write_ok(SIZE, {6'd0, 10'd1, 6'd0, 10'd24});
    write_ok(CTRL, 32'h1);
    check("start while core drains", {31'd0, start_toggle}, {31'd0, toggle_before});
    wait_idle();
    wait_ctrl(4);
    expect_reg(STATUS, 32'h0);
    frame_length = 20;
    write_ok(CTRL, 32'h1);
    wait_idle();
    expect_reg(STATUS, DONE);
    write_ok(STATUS, DONE);

    // Write and read addresses in one cycle: the write goes first
    @(negedge clk_ctrl);
    awaddr  = 12'h040;
    awvalid = 1'b1;
    wdata   = 32'h0000_0123;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = 12'h040;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!bvalid) begin
      check("arready before the write response", {31'd0, arready}, 32'h0);
      check("rvalid before the write response", {31'd0, rvalid}, 32'h0);
      if (awready && wready) begin
        @(negedge clk_ctrl);
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end else begin
        @(negedge clk_ctrl);
      end
    end
    @(negedge clk_ctrl);
    bready = 1'b0;
    while (!arready) @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_ctrl);
    check("read after write", rdata, 32'h123);
    @(negedge clk_ctrl);
    rready = 1'b0;

    // W before AW
    @(negedge clk_ctrl);
    wdata  = 32'h0000_0456;
    wstrb  = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    wait_ctrl(3);
    awaddr  = 12'h040;
    awvalid = 1'b1;
    while (!(awready && wready)) @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid) @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    bready = 1'b0;
    expect_reg(12'h040, 32'h456);

    wait_ctrl(4);
    if (errors == 0) begin
      $display("PASS hdr_regs_tb");
    end else begin
      $display("FAIL hdr_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL hdr_regs_tb: watchdog");
    $finish;
  end

endmodule
