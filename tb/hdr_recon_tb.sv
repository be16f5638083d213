// ----------------------------------------------------------------------
// hdr_recon_tb.sv
// Self-checking testbench of hdr_recon
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_recon_tb;

  // ======================================================================
  // Constants
  // ======================================================================

  localparam logic [39:0] WINDOW_BASE  = 40'h00_8000_0000;
  localparam int          WINDOW_BEATS = 8192;
  localparam int          MAX_LINES    = 8200;
  localparam int          MAX_REGS     = 64;
  localparam int          MAX_COMP     = 8192;
  localparam int          WIDE_WIDTH   = 520;
  localparam int          WIDE_HEIGHT  = 33;
  localparam int          WIDE_STRIPS  = 16;
  localparam int          WIDE_RAWS    = 8;
  localparam int          ABOVE_STOP   = 16400;
  localparam int          SHORT_STOP_TILES = 5760;
  localparam longint      PRODUCT_FRAME_CYCLES = 14000000;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;

  localparam logic [11:0] ID_REG       = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] SIZE         = 12'h00C;
  localparam logic [11:0] RAW_CUR      = 12'h010;
  localparam logic [11:0] RAW_PREV     = 12'h014;
  localparam logic [11:0] LUMA_CUR     = 12'h018;
  localparam logic [11:0] LUMA_PREV    = 12'h01C;
  localparam logic [11:0] VEC_CUR      = 12'h020;
  localparam logic [11:0] VEC_PREV     = 12'h024;
  localparam logic [11:0] HDR_OUT      = 12'h028;
  localparam logic [11:0] LUMA_GAIN    = 12'h030;
  localparam logic [11:0] XGAIN        = 12'h034;
  localparam logic [11:0] GAIN         = 12'h038;
  localparam logic [11:0] SAT          = 12'h03C;
  localparam logic [11:0] TOL          = 12'h040;
  localparam logic [11:0] PENALTY      = 12'h044;
  localparam logic [11:0] SEED         = 12'h048;
  localparam logic [11:0] TILES        = 12'h050;
  localparam logic [11:0] CYCLES       = 12'h054;
  localparam logic [11:0] REVISION     = 12'h058;

  localparam logic [31:0] START        = 32'h01;
  localparam logic [31:0] CUR_LONG     = 32'h02;
  localparam logic [31:0] IRQ_EN       = 32'h04;
  localparam logic [31:0] ERR_IRQ_EN   = 32'h08;

  localparam logic [31:0] BUSY         = 32'h01;
  localparam logic [31:0] DONE         = 32'h02;
  localparam logic [31:0] AXI_ERR      = 32'h04;
  localparam logic [31:0] CFG_ERR      = 32'h08;
  localparam logic [31:0] ABORT        = 32'h10;
  localparam logic [31:0] CORE_RST     = 32'h20;

  localparam logic [31:0] BLOCK_ID     = 32'h4844_5231;
  localparam logic [31:0] METAL_REV    = 32'h0000_0001;

  localparam int          REGISTERS    = 21;

  // Tile rows are measured in passes of two. The search window of pass p
  // covers luma rows 8p-32 to 8p+31.
  localparam int          PASS_ROWS         = 2;
  localparam int          FIRST_INSIDE_PASS = 4;
  localparam real         TILE_CYCLES_8K60  = 28.6;
  localparam real         TILE_SLOT_CYCLES  = 20.0;

  localparam logic [11:0] REG_OFFSET   [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
    12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h050, 12'h054,
    12'h058};

  localparam logic [31:0] REG_RESET    [REGISTERS] = '{
    32'h4844_5231, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0040, 32'h0000_0100, 32'h0100_0100, 32'h0010_0F00,
    32'h0000_0FFF, 32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_0000,
    METAL_REV};

  localparam logic [31:0] REG_WRITABLE [REGISTERS] = '{
    32'h0000_0000, 32'h0000_000E, 32'h0000_0000, 32'h03FF_03FF, 32'h0FFF_FFFF,
    32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
    32'h0FFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h00FF_0FFF,
    32'h0000_0FFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000};

  // ======================================================================
  // Run settings
  // ======================================================================

  real         period_ns       = 1.122;
  string       test_name       = "workload";
  int unsigned seed            = 1;
  int          first_row       = -1;
  int          last_row        = -1;
  int          fabric_parity   = 0;
  longint      watchdog_cycles = 100000;
  bit          clocks_on       = 1'b0;

  // ======================================================================
  // Pins
  // ======================================================================

  logic         clk          = 1'b0;
  logic         clk_fabric   = 1'b0;
  logic         ctrl_phase   = 1'b0;
  logic         rst_n        = 1'b0;
  logic         ctrl_rst_n   = 1'b0;
  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  // ======================================================================
  // Design, NoC, its checks and fabric
  // ======================================================================

  hdr_recon dut (
    .clk            (clk),
    .ctrl_phase     (ctrl_phase),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  hdr_noc_model noc (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  hdr_noc_checker noc_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  hdr_fabric_driver fabric (
    .clk     (clk_fabric),
    .rst_n   (ctrl_rst_n),
    .awaddr  (s_axil_awaddr),
    .awprot  (s_axil_awprot),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arprot  (s_axil_arprot),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // ======================================================================
  // Clocks
  // ======================================================================

  longint  edge_count       = 0;
  realtime fabric_rise_time = -1.0;

  // Both clocks come from one process, so a fabric edge and its core edge
  // fall in the same time step in every simulator.
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count++;
      if ((edge_count % 2) == fabric_parity) begin
        clk_fabric       = 1'b1;
        fabric_rise_time = $realtime;
      end else
        clk_fabric = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    ctrl_phase <= ((edge_count + 1) % 2) == fabric_parity;

  // ======================================================================
  // Failure reporting
  // ======================================================================

  int    errors        = 0;
  string first_failure = "";

  function automatic void fail(string message);
    errors++;
    if (first_failure == "")
      first_failure = message;
    if (errors <= 20)
      $display("ERROR: %s (cycle %0d, test %s)", message, noc.cycle, test_name);
  endfunction

  function automatic int total_errors();
    return errors + noc_check.errors + fabric.errors;
  endfunction

  function automatic void finish_bench();
    $display("request order: raw credit certainly free at %0d of %0d other requests, luma above at %0d of %0d",
             noc_check.raw_free, noc_check.raw_passed_by, noc_check.above_free, noc_check.above_passed_by);
    $display("request order: overtakes excused as held by credit, %0d of raw tiles and %0d of luma tiles above",
             noc_check.raw_excused, noc_check.above_excused);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: test %s, %0d errors (bench %0d, NoC %0d, register port %0d), first: %s", test_name,
               total_errors(), errors, noc_check.errors, fabric.errors, first_failure);
      $error("hdr_recon_tb: test %s failed", test_name);
    end
    $finish;
  endfunction

  always @(posedge clk)
    if (total_errors() > 40)
      finish_bench();

  initial begin
    wait (clocks_on);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  // ======================================================================
  // Monitors
  // ======================================================================

  bit      align_check       = 1'b0;
  realtime ctrl_reset_time   = -1.0;
  int      ctrl_reset_edges  = 0;
  longint  reg_write_cycle   = 0;
  int      reg_aw_handshakes = 0;
  longint  irq_rise_cycle    = -1;
  bit      irq_seen          = 1'b0;

  // Register-port outputs may change only with the fabric clock, apart
  // from the asynchronous drop at a control reset.
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or
           s_axil_rvalid or s_axil_rdata or s_axil_rresp or irq)
    if (align_check && !test_mode && $realtime != fabric_rise_time && $realtime != ctrl_reset_time)
      fail($sformatf("register port output changed at %0.3f ns, between fabric clock edges", $realtime));

  always @(negedge ctrl_rst_n) begin
    #0.001;
    if (align_check && !ctrl_rst_n)
      check_register_port_idle("at the control reset edge");
  end

  always @(posedge clk_fabric) begin
    if (!ctrl_rst_n) begin
      ctrl_reset_edges++;
      if (align_check) begin
        check_register_port_idle("during the control reset");
        if (ctrl_reset_edges >= 2 && irq !== 1'b0)
          fail("irq not low during the control reset");
      end
    end else begin
      ctrl_reset_edges = 0;
      if (align_check && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        fail("unknown VALID, READY or irq on the register port");
    end
    if (s_axil_wvalid && s_axil_wready)
      reg_write_cycle = noc.cycle;
    if (s_axil_awvalid && s_axil_awready)
      reg_aw_handshakes++;
  end

  always @(posedge irq)
    if (irq_rise_cycle < 0)
      irq_rise_cycle = noc.cycle;

  always @(posedge clk)
    if (irq === 1'b1)
      irq_seen = 1'b1;

  // irq after each fabric edge, for requests that meet in one cycle
  longint fabric_edge = 0;
  logic   irq_trace [$];

  always @(posedge clk_fabric) begin
    fabric_edge++;
    #(0.25 * period_ns);
    irq_trace.push_back(irq);
  end

  // AW handshakes of the HDR tiles, for the tile rate
  typedef struct {
    logic [39:0] addr;
    longint      cycle;
  } hdr_aw_t;

  hdr_aw_t hdr_aw_log[$];
  int      hdr_aw_count = 0;

  always @(posedge clk)
    if (m_axi_awvalid && m_axi_awready && m_axi_awid == 6'd0) begin
      hdr_aw_log.push_back('{m_axi_awaddr, noc.cycle});
      hdr_aw_count++;
    end

  function automatic void check_register_port_idle(string when);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
        s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail($sformatf("register port VALID or READY not low %s", when));
  endfunction

  // ======================================================================
  // Settings and waits
  // ======================================================================

  function automatic void read_settings();
    string name;

    if ($value$plusargs("test=%s", name))
      test_name = name;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_row=%d", first_row));
    void'($value$plusargs("last_row=%d", last_row));
    if (test_name == "phase")
      fabric_parity = 1;

    case (test_name)
      "registers", "reset_both", "phase", "latency": watchdog_cycles = 120000;
      "reset_core":                                 watchdog_cycles = 1200000;
      "frame8k":                                    watchdog_cycles = PRODUCT_FRAME_CYCLES + 100000;
      default:                                      watchdog_cycles = 60000;
    endcase
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // Reset pins move at a fraction of a core cycle after an edge, never on it.
  task automatic after_edge(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
  endtask

  // ======================================================================
  // Register access
  // ======================================================================

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expected = 2'b00);
    logic [1:0] resp;
    bit         completed;

    fabric.write(addr, data, strb, resp, completed);
    if (!completed)
      fail($sformatf("register write to %h not completed", addr));
    else if (resp !== expected)
      fail($sformatf("register write to %h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] resp;
    bit         completed;

    fabric.read(addr, data, resp, completed);
    if (!completed)
      fail($sformatf("register read of %h not completed", addr));
    else if (resp !== expected)
      fail($sformatf("register read of %h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;

    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic check_reset_values(input string what, input bit with_state);
    for (int i = 0; i < REGISTERS; i++) begin
      if (!with_state && (REG_OFFSET[i] == STATUS || REG_OFFSET[i] == TILES || REG_OFFSET[i] == CYCLES))
        continue;
      expect_reg(REG_OFFSET[i], REG_RESET[i], '1, what);
    end
  endtask

  task automatic check_irq(input logic expected, input string what);
    wait_fabric(2);
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  function automatic logic irq_after(input longint number);
    if (number < 1 || number > irq_trace.size())
      return 1'bx;
    return irq_trace[number - 1];
  endfunction

  // First fabric edge after the given one that leaves irq at value, or -1
  function automatic longint irq_change(input longint after, input logic value);
    for (longint number = after + 1; number <= irq_trace.size(); number++)
      if (irq_trace[number - 1] === value)
        return number;
    return -1;
  endfunction

  // Returns just after the given fabric edge, so that a register access
  // called there starts on the next one.
  task automatic to_fabric_edge(input longint number);
    if (fabric_edge >= number)
      fail($sformatf("fabric edge %0d already passed (now %0d)", number, fabric_edge));
    while (fabric_edge < number) begin
      @(posedge clk_fabric);
      #(0.05 * period_ns);
    end
  endtask

  // ======================================================================
  // Resets
  // ======================================================================

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic control_reset(input int length);
    ctrl_rst_n      = 1'b0;
    ctrl_reset_time = $realtime;
    #(length * period_ns);
    ctrl_rst_n = 1'b1;
  endtask

  function automatic void noc_enable(input bit on);
    noc.enabled        = on;
    noc_check.checking = on;
  endfunction

  task automatic power_up(input bit random_start);
    noc_enable(1'b0);

    // A random start asserts both resets before the first clock edge and
    // holds each for exactly its minimum length, so nothing runs unreset.
    if (random_start) begin
      rst_n      = 1'b1;
      ctrl_rst_n = 1'b1;
      #(0.3 * period_ns);
      noc_enable(1'b1);
      rst_n           = 1'b0;
      ctrl_rst_n      = 1'b0;
      ctrl_reset_time = $realtime;
      #(4 * period_ns);
      rst_n = 1'b1;
      #(4 * period_ns);
    end else begin
      rst_n      = 1'b0;
      ctrl_rst_n = 1'b0;
      wait_cycles(2);
      noc_enable(1'b1);
      wait_cycles(10);
      after_edge(0.3);
    end
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_fabric(1);
    align_check = 1'b1;
  endtask

  // ======================================================================
  // Test cases
  // ======================================================================

  typedef struct {
    int          width;
    int          height;
    logic [39:0] raw_cur;
    logic [39:0] raw_prev;
    logic [39:0] luma_cur;
    logic [39:0] luma_prev;
    logic [39:0] vec_cur;
    logic [39:0] vec_prev;
    logic [39:0] hdr_out;
    logic [31:0] ctrl;
    int          luma_gain;
  } frame_t;

  logic [295:0] mem_in_lines  [0:MAX_LINES-1];
  logic [295:0] mem_out_lines [0:MAX_LINES-1];
  logic [63:0]  reg_lines     [0:MAX_REGS-1];
  logic [63:0]  comp_lines    [0:MAX_COMP-1];
  int           comp_count;
  int           mem_in_count;
  int           mem_out_count;
  int           reg_count;
  string        case_name;
  frame_t       frame;
  longint       start_cycle;
  logic [31:0]  frame_cycles;

  function automatic int tiles();
    return frame.width * frame.height;
  endfunction

  function automatic int passes();
    return (frame.height + 1) / 2;
  endfunction

  function automatic int luma_bytes();
    return frame.width * passes() * 32;
  endfunction

  function automatic bit in_range(logic [39:0] addr, logic [39:0] base, int bytes);
    return addr >= base && {24'b0, addr} < {24'b0, base} + bytes;
  endfunction

  function automatic bit in_outputs(logic [39:0] addr);
    return in_range(addr, frame.hdr_out, tiles() * 128) || in_range(addr, frame.luma_cur, luma_bytes()) ||
           in_range(addr, frame.vec_cur, tiles() * 4);
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < MAX_LINES; i++) begin
      mem_in_lines[i]  = '1;
      mem_out_lines[i] = '1;
    end
    for (int i = 0; i < MAX_REGS; i++)
      reg_lines[i] = '1;
    for (int i = 0; i < MAX_COMP; i++)
      comp_lines[i] = '1;
    $readmemh({"tests/cases/", name, "/mem_in.hex"}, mem_in_lines);
    $readmemh({"tests/cases/", name, "/mem_out.hex"}, mem_out_lines);
    $readmemh({"tests/cases/", name, "/regs.hex"}, reg_lines);
    $readmemh({"tests/cases/", name, "/comp.hex"}, comp_lines);

    mem_in_count = 0;
    while (mem_in_count < MAX_LINES && mem_in_lines[mem_in_count][295:256] !== 40'hFF_FFFF_FFFF)
      mem_in_count++;
    mem_out_count = 0;
    while (mem_out_count < MAX_LINES && mem_out_lines[mem_out_count][295:256] !== 40'hFF_FFFF_FFFF)
      mem_out_count++;
    reg_count = 0;
    while (reg_count < MAX_REGS && reg_lines[reg_count] !== 64'hFFFF_FFFF_FFFF_FFFF)
      reg_count++;
    comp_count = 0;
    while (comp_count < MAX_COMP && comp_lines[comp_count] !== 64'hFFFF_FFFF_FFFF_FFFF)
      comp_count++;
    if (mem_in_count == 0 || mem_in_count == MAX_LINES || mem_out_count == 0 || mem_out_count == MAX_LINES ||
        reg_count < 2 || reg_count == MAX_REGS || comp_count == 0 || comp_count == MAX_COMP)
      fail($sformatf("case %s: files missing or without their end line", name));

    parse_registers(name);
  endtask

  task automatic parse_registers(input string name);
    logic [31:0] addr;
    logic [31:0] data;

    frame = '{default: '0};
    for (int i = 0; i < reg_count; i++) begin
      addr = reg_lines[i][63:32];
      data = reg_lines[i][31:0];
      case (addr[11:0])
        SIZE: begin
          frame.width  = int'(data[9:0]);
          frame.height = int'(data[25:16]);
        end
        RAW_CUR:   frame.raw_cur   = {data[27:0], 12'h000};
        RAW_PREV:  frame.raw_prev  = {data[27:0], 12'h000};
        LUMA_CUR:  frame.luma_cur  = {data[27:0], 12'h000};
        LUMA_PREV: frame.luma_prev = {data[27:0], 12'h000};
        VEC_CUR:   frame.vec_cur   = {data[27:0], 12'h000};
        VEC_PREV:  frame.vec_prev  = {data[27:0], 12'h000};
        HDR_OUT:   frame.hdr_out   = {data[27:0], 12'h000};
        CTRL:      frame.ctrl      = data;
        LUMA_GAIN: frame.luma_gain = int'(data[15:0]);
        default: ;
      endcase
    end
    if (reg_lines[reg_count-1][43:32] != CTRL || !reg_lines[reg_count-1][0])
      fail($sformatf("case %s: last register write is not a START", name));
  endtask

  task automatic preload_memory();
    logic [39:0] addr;

    for (int i = 0; i < WINDOW_BEATS; i++)
      noc.memory[i] = '0;
    for (int i = 0; i < mem_in_count; i++) begin
      addr = mem_in_lines[i][295:256];
      if (addr < WINDOW_BASE || addr >= WINDOW_BASE + WINDOW_BEATS * 32 || addr[4:0] != 0)
        fail($sformatf("case %s: input beat at %h outside the window", case_name, addr));
      else
        noc.memory[(addr - WINDOW_BASE) >> 5] = mem_in_lines[i][255:0];
    end
  endtask

  task automatic program_case();
    for (int i = 0; i < reg_count - 1; i++)
      reg_write(reg_lines[i][43:32], reg_lines[i][31:0]);
  endtask

  task automatic arm_model();
    hdr_aw_log.delete();
    hdr_aw_count = 0;
    noc.frame_start();
    noc_check.frame_start(frame.width, frame.height, frame.raw_cur, frame.raw_prev, frame.luma_cur,
                          frame.luma_prev, frame.vec_cur, frame.vec_prev, frame.hdr_out);
  endtask

  task automatic start_frame(input logic [31:0] ctrl);
    arm_model();
    irq_rise_cycle = -1;
    irq_seen       = 1'b0;
    reg_write(CTRL, ctrl);
    start_cycle = reg_write_cycle;
  endtask

  // ======================================================================
  // Frame end
  // ======================================================================

  task automatic wait_frame(input bit by_irq);
    logic [31:0] status;
    longint      deadline;

    deadline = noc.cycle + 80000;
    status   = '0;
    if (by_irq) begin
      while (irq !== 1'b1 && noc.cycle < deadline)
        @(posedge clk);
      reg_read(STATUS, status);
    end

    // An error raises irq before DONE, so polling takes over
    while (!status[1] && noc.cycle < deadline) begin
      wait_cycles(64);
      reg_read(STATUS, status);
    end
    if (noc.cycle >= deadline)
      fail($sformatf("case %s: frame not done after 80000 cycles", case_name));
  endtask

  task automatic compare_memory();
    logic [39:0]  addr;
    logic [255:0] got;
    logic [255:0] expected;
    int           differing;
    int           byte_index;

    differing = 0;
    for (int i = 0; i < mem_out_count; i++) begin
      addr     = mem_out_lines[i][295:256];
      expected = mem_out_lines[i][255:0];
      got      = noc.memory[(addr - WINDOW_BASE) >> 5];
      if (got !== expected) begin
        if (differing == 0) begin
          byte_index = 0;
          while (byte_index < 31 && got[8*byte_index +: 8] === expected[8*byte_index +: 8])
            byte_index++;
          fail($sformatf("case %s: output beat at %h differs first at byte %0d (address %h): got %h, expected %h",
                         case_name, addr, byte_index, addr + byte_index, got, expected));
        end
        differing++;
      end
    end
    if (differing > 0)
      fail($sformatf("case %s: %0d of %0d output beats differ", case_name, differing, mem_out_count));

    for (int i = 0; i < mem_in_count; i++) begin
      addr = mem_in_lines[i][295:256];
      if (!in_outputs(addr) && noc.memory[(addr - WINDOW_BASE) >> 5] !== mem_in_lines[i][255:0])
        fail($sformatf("case %s: input beat at %h was overwritten", case_name, addr));
    end
  endtask

  // True when the reads from position on are the beats of lines first to
  // last of comp.hex, in any order.
  function automatic bit block_matches(input int position, input int first, input int last);
    bit used [8];
    bit found;

    if (last - first > 8 || position + (last - first) > noc_check.comp_addresses.size())
      return 1'b0;

    used = '{default: 1'b0};
    for (int i = first; i < last; i++) begin
      found = 1'b0;
      for (int j = 0; j < last - first; j++)
        if (!found && !used[j] && noc_check.comp_addresses[position + j] == comp_lines[i][39:0]) begin
          used[j] = 1'b1;
          found   = 1'b1;
        end
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The compensation reads follow the expected blocks one by one.
  task automatic check_compensation_reads();
    int    position;
    int    first;
    int    last;
    string seen;

    position = 0;
    first    = 0;
    while (first < comp_count) begin
      last = first;
      while (last < comp_count && comp_lines[last][63:40] == comp_lines[first][63:40])
        last++;

      if (!block_matches(position, first, last)) begin
        seen = "";
        for (int j = position; j < position + 8 && j < noc_check.comp_addresses.size(); j++)
          seen = {seen, $sformatf(" %h", noc_check.comp_addresses[j])};
        fail($sformatf("case %s: compensation block %0d differs from read %0d on, expected %0d reads, seen%s",
                       case_name, comp_lines[first][63:40], position, last - first, seen));
        return;
      end
      position += last - first;
      first     = last;
    end

    if (noc_check.comp_reads != position)
      fail($sformatf("case %s: %0d compensation reads, expected %0d", case_name, noc_check.comp_reads, position));
  endtask

  task automatic check_frame_end(input bit axi_error);
    logic [31:0] data;
    longint      measured;

    expect_reg(STATUS, DONE | (axi_error ? AXI_ERR : 32'h0), '1, "status after the frame");

    if (!noc.idle())
      fail($sformatf("case %s: NoC transfers outstanding after DONE (reads %0d, writes %0d, W beats %0d)",
                     case_name, noc.reads_open(), noc.aw_queue.size() + noc.b_queue.size(), noc.w_queue.size()));
    if (noc_check.raw_reads != tiles())
      fail($sformatf("case %s: %0d raw tile reads, expected %0d", case_name, noc_check.raw_reads, tiles()));
    if (noc_check.above_reads != frame.width * (passes() - 1))
      fail($sformatf("case %s: %0d luma above reads, expected %0d", case_name, noc_check.above_reads,
                     frame.width * (passes() - 1)));
    if (noc_check.strips_requested != noc_check.expected_strips())
      fail($sformatf("case %s: %0d window strips, expected %0d", case_name, noc_check.strips_requested,
                     noc_check.expected_strips()));
    if (noc_check.vector_reads != noc_check.expected_vector_reads())
      fail($sformatf("case %s: %0d previous vector reads, expected %0d", case_name, noc_check.vector_reads,
                     noc_check.expected_vector_reads()));
    if (noc_check.hdr_writes != tiles() || noc_check.hdr_responses != tiles())
      fail($sformatf("case %s: %0d HDR writes and %0d responses, expected %0d", case_name, noc_check.hdr_writes,
                     noc_check.hdr_responses, tiles()));
    if (noc_check.luma_writes != frame.width * passes())
      fail($sformatf("case %s: %0d luma writes, expected one a column of each pass, %0d", case_name,
                     noc_check.luma_writes, frame.width * passes()));
    check_compensation_reads();
    if (noc_check.vector_writes != tiles() / 8)
      fail($sformatf("case %s: %0d vector writes, expected %0d", case_name, noc_check.vector_writes,
                     tiles() / 8));
    for (int t = 0; t < tiles(); t++)
      if (noc_check.hdr_written[t] != 1) begin
        fail($sformatf("case %s: HDR tile (%0d, %0d) written %0d times", case_name, t % frame.width, t / frame.width,
                       noc_check.hdr_written[t]));
        break;
      end

    expect_reg(TILES, tiles(), '1, "TILES after the frame");
    reg_read(CYCLES, data);
    frame_cycles = data;
    measured     = noc.last_b_cycle - start_cycle;
    if (longint'(data) < measured - 16 || longint'(data) > measured + 16)
      fail($sformatf("case %s: CYCLES %0d, the bench counts %0d from START to the last write response", case_name,
                     data, measured));

    compare_memory();
  endtask

  task automatic clear_done();
    reg_write(STATUS, DONE);
    expect_reg(STATUS, 32'h0, '1, "status after clearing DONE");
    check_irq(1'b0, "after clearing DONE");
  endtask

  task automatic run_case(input string name, input bit axi_error = 1'b0);
    load_case(name);
    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(axi_error);
  endtask

  // ======================================================================
  // Tile rate
  // ======================================================================

  // Mean cycles a tile over tile rows first to last, from the AW handshake
  // of the last HDR tile written before them to that of their last tile,
  // over the tiles written in between. The tile comes from the address, so
  // any walk order is measured alike, provided the rows are written as one
  // unbroken run, each tile once, after some other tile. Returns why the
  // log cannot be measured, or an empty string.
  function automatic string measure_tile_cycles(input hdr_aw_t log[$], input logic [39:0] base, input int width,
                                                input int height, input int first, input int last,
                                                output real cycles);
    int     position [];
    int     tiles;
    int     tile;
    int     earliest;
    int     latest;
    longint offset;

    cycles = 0.0;
    if (first < 0 || last < first)
      return $sformatf("no rows %0d to %0d", first, last);
    if (last >= height)
      return $sformatf("the frame has %0d tile rows, too few for row %0d", height, last);

    tiles    = width * (last - first + 1);
    position = new[width * height];
    foreach (position[t])
      position[t] = -1;
    earliest = log.size();
    latest   = -1;
    foreach (log[i]) begin
      offset = longint'(log[i].addr) - longint'(base);
      if (offset < 0 || offset % 128 != 0 || offset >= longint'(width) * height * 128)
        return $sformatf("HDR write %0d at %h is no tile of the frame", i, log[i].addr);
      tile = int'(offset / 128);
      if (tile / width < first || tile / width > last)
        continue;
      if (position[tile] >= 0)
        return $sformatf("tile (%0d, %0d) written twice", tile % width, tile / width);
      position[tile] = i;
      if (i < earliest)
        earliest = i;
      latest = i;
    end

    for (int t = first * width; t < (last + 1) * width; t++)
      if (position[t] < 0)
        return $sformatf("tile (%0d, %0d) not written", t % width, t / width);
    if (latest - earliest + 1 != tiles)
      return $sformatf("rows %0d to %0d not contiguous in write order, %0d other tiles written among them", first,
                       last, latest - earliest + 1 - tiles);
    if (earliest == 0)
      return $sformatf("no tile written before row %0d", first);

    cycles = real'(log[latest].cycle - log[earliest - 1].cycle) / real'(tiles);
    return "";
  endfunction

  // A rate that a run requires fails it when it cannot be measured. Each
  // pass of the rows is also shown on its own where it can be measured.
  function automatic real tile_rate(input string what, input int first, input int last, input bit required);
    real   cycles;
    real   pass_cycles;
    string problem;

    problem = measure_tile_cycles(hdr_aw_log, frame.hdr_out, frame.width, frame.height, first, last, cycles);
    if (problem != "") begin
      if (required)
        fail($sformatf("%s: tile rate over rows %0d to %0d not measured: %s", what, first, last, problem));
      else
        $display("%s: tile rate over rows %0d to %0d not measured: %s", what, first, last, problem);
      return 0.0;
    end
    for (int row = first; row <= last && last - first >= PASS_ROWS; row += PASS_ROWS)
      if (measure_tile_cycles(hdr_aw_log, frame.hdr_out, frame.width, frame.height, row,
                              (row + PASS_ROWS - 1 < last) ? row + PASS_ROWS - 1 : last, pass_cycles) == "")
        $display("%s: rows %0d to %0d, %0.2f cycles a tile", what, row,
                 (row + PASS_ROWS - 1 < last) ? row + PASS_ROWS - 1 : last, pass_cycles);
    $display("%s: rows %0d to %0d, %0.2f cycles a tile", what, first, last, cycles);
    return cycles;
  endfunction

  // Measures synthetic logs of a 4 x 6 frame whose tiles follow each other
  // at uneven intervals: two that must measure and seven that must not.
  task automatic check_measurement();
    logic [39:0] base;
    hdr_aw_t     rows_log[$];
    hdr_aw_t     passes_log[$];
    hdr_aw_t     bad_log[$];
    hdr_aw_t     entry;
    real         cycles;
    string       problem;
    int          cases;

    base = 40'h00_8000_1000;
    for (int i = 0; i < 24; i++) begin
      rows_log.push_back('{base + 40'(i * 128), longint'(100 + 24 * i + (i * 7) % 5)});
      entry.addr  = base + 40'((((i / 8) * 2 + i % 2) * 4 + (i % 8) / 2) * 128);
      entry.cycle = rows_log[i].cycle;
      passes_log.push_back(entry);
    end

    cases   = 0;
    problem = measure_tile_cycles(rows_log, base, 4, 6, 2, 3, cycles);
    cases++;
    if (problem != "" || cycles != real'(rows_log[15].cycle - rows_log[7].cycle) / 8.0)
      fail($sformatf("measurement self-test: rows in row order give %0.3f (%s)", cycles, problem));
    problem = measure_tile_cycles(passes_log, base, 4, 6, 2, 5, cycles);
    cases++;
    if (problem != "" || cycles != real'(passes_log[23].cycle - passes_log[7].cycle) / 16.0)
      fail($sformatf("measurement self-test: passes give %0.3f (%s)", cycles, problem));

    for (int fault = 0; fault < 7; fault++) begin
      bad_log = rows_log;
      case (fault)
        0: bad_log.delete(13);
        1: bad_log.insert(12, bad_log[9]);
        2: bad_log.insert(13, bad_log[21]);
        3: bad_log[14].addr = base + 40'(24 * 128);
        default: ;
      endcase
      case (fault)
        4:       problem = measure_tile_cycles(passes_log, base, 4, 6, 3, 4, cycles);
        5:       problem = measure_tile_cycles(bad_log, base, 4, 6, 4, 7, cycles);
        6:       problem = measure_tile_cycles(bad_log, base, 4, 6, 0, 1, cycles);
        default: problem = measure_tile_cycles(bad_log, base, 4, 6, 2, 3, cycles);
      endcase
      cases++;
      if (problem == "")
        fail($sformatf("measurement self-test: faulty log %0d measured %0.2f cycles a tile", fault, cycles));
      else
        $display("measurement self-test: faulty log %0d refused: %s", fault, problem);
    end
    $display("measurement self-test: %0d logs", cases);
  endtask

  function automatic int traffic();
    return noc.ar_count + noc.aw_count + noc.w_beat_count;
  endfunction

  task automatic expect_no_traffic(input int cycles, input string what);
    int traffic_before;

    traffic_before = traffic();
    wait_cycles(cycles);
    if (traffic() != traffic_before)
      fail($sformatf("%s: NoC traffic without an accepted START", what));
  endtask

  // ======================================================================
  // Runs
  // ======================================================================

  // The workload is measured over the passes after the first.
  task automatic test_workload();
    real figure;

    check_measurement();
    power_up(1'b0);
    run_case("workload");
    if (first_row < 0)
      first_row = PASS_ROWS;
    if (last_row < 0)
      last_row = frame.height - 1;
    figure = tile_rate("workload", first_row, last_row, 1'b1);
    if (figure > 0.0)
      $display("FIGURE tile_cycles %0.2f", figure);
    $display("FIGURE cycles %0d", frame_cycles);
    $display("FIGURE frame_start_ns %0.1f", start_cycle * period_ns);
    $display("FIGURE frame_end_ns %0.1f", noc.last_b_cycle * period_ns);
    if (figure > 24.0)
      fail($sformatf("workload: %0.2f cycles a tile, the specification allows 24", figure));

    // Coherent motion runs at the estimator's slot, so a lost cycle in any
    // unit shows here long before it reaches the target.
    if (figure > TILE_SLOT_CYCLES)
      fail($sformatf("workload: %0.2f cycles a tile for coherent motion, the tile slot is %0.0f", figure,
                     TILE_SLOT_CYCLES));
    clear_done();
  endtask

  // Only the passes whose search window lies inside the frame are measured,
  // so that every window strip is read at its full height, and there must
  // be three of them.
  task automatic test_incoherent();
    real figure;
    int  last_pass;

    check_measurement();
    power_up(1'b0);
    load_case("incoherent");
    last_pass = (4 * frame.height - 32) / 8;
    if (last_pass - FIRST_INSIDE_PASS + 1 < 3)
      fail($sformatf("incoherent: a frame of %0d tile rows has %0d passes whose window lies inside it, not 3",
                     frame.height, last_pass - FIRST_INSIDE_PASS + 1));
    if (first_row < 0)
      first_row = FIRST_INSIDE_PASS * PASS_ROWS;
    if (last_row < 0)
      last_row = last_pass * PASS_ROWS + PASS_ROWS - 1;

    // Once the measured rows are written ARREADY is low half the time, so
    // that a tile's vectors reach the compensator while it still requests
    // the beats of the tile before.
    fork
      begin
        wait (hdr_aw_count >= (last_row + 1) * frame.width);
        noc.ar_ready_percent = 50;
      end
    join_none
    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);

    figure = tile_rate("incoherent", first_row, last_row, 1'b1);
    $display("incoherent: %0.2f read beats a tile over the frame", real'(noc.r_beat_count) / real'(tiles()));
    if (figure > 0.0)
      $display("FIGURE tile_cycles_incoherent %0.2f", figure);
    if (figure > TILE_CYCLES_8K60)
      fail($sformatf("incoherent: %0.2f cycles a tile, 8K60 allows %0.1f", figure, TILE_CYCLES_8K60));
    clear_done();
  endtask

  // With wait_for_valid the NoC raises each READY only after VALID, so a
  // master that waits for READY before it presents a request stalls. A
  // pause beat holds WREADY low for a while after that beat of every
  // burst, while the tiles behind it are still produced.
  task automatic test_case(input string name, input bit random_traffic, input bit wait_for_valid = 1'b0,
                           input int pause_beat = -1);
    power_up(1'b0);
    if (random_traffic) begin
      noc.random_state     = 32'h9E37_79B9 ^ seed ^ name.len();
      noc.interleave       = 1'b1;
      noc.reorder_writes   = 1'b1;
      noc.ar_ready_percent = 70;
      noc.aw_ready_percent = 60;
      noc.w_ready_percent  = 75;
      noc.write_latency    = 12;
    end
    noc.wait_for_valid = wait_for_valid;
    noc.w_pause_beat   = pause_beat;
    run_case(name);
    $display("FIGURE cycles %0d", frame_cycles);
    clear_done();
  endtask

  function automatic logic [31:0] programmed_value(input int index);
    logic [31:0] value;

    value = REG_RESET[index];
    for (int i = 0; i < reg_count - 1; i++)
      if (reg_lines[i][43:32] == REG_OFFSET[index])
        value = reg_lines[i][31:0];
    return value;
  endfunction

  // Every configuration register is written once the frame has started,
  // each with bits 8 and 24 flipped, which moves every buffer out of the
  // memory window. A unit that reads a register instead of the copy taken
  // at START then reads or writes elsewhere, or computes other data.
  task automatic run_case_written_while_busy(input string name);
    logic [31:0] busy_value [18];

    load_case(name);
    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    for (int i = 3; i < 18; i++) begin
      busy_value[i] = (programmed_value(i) ^ 32'h0100_0100) & REG_WRITABLE[i];
      reg_write(REG_OFFSET[i], busy_value[i]);
    end
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);
    for (int i = 3; i < 18; i++)
      expect_reg(REG_OFFSET[i], busy_value[i], '1, $sformatf("%s: configuration written while busy", name));
  endtask

  // The smallest frame, then a tall one in the same run, so that a frame
  // also starts right after another and middle rows see the whole
  // vertical search range inside the frame.
  task automatic test_narrow_tall();
    test_case("narrow", 1'b0);
    run_case_written_while_busy("tall");
    $display("FIGURE cycles_tall %0d", frame_cycles);
    clear_done();
  endtask

  task automatic test_latency();
    power_up(1'b0);
    noc.round_trip = 400;
    noc.honour_qos = 1'b1;
    fork
      begin
        wait (noc_check.hdr_writes >= 4);
        noc.w_stall_until = noc.cycle + 1000;
      end
      begin
        wait (noc_check.hdr_writes >= 80);
        noc.aw_ready_percent = 0;
        wait_cycles(300);
        noc.aw_ready_percent = 100;
        wait (noc_check.hdr_writes >= 120);
        noc.ar_ready_percent = 0;
        wait_cycles(300);
        noc.ar_ready_percent = 100;
      end
    join_none
    run_case("workload");
    $display("latency: %0.2f cycles a tile at a 400-cycle round trip, frame of %0d cycles",
             tile_rate("latency", PASS_ROWS, frame.height - 1, 1'b0), frame_cycles);
    if (noc.stalled_w_cycles < 800)
      fail($sformatf("latency: W beats waited %0d cycles in the stall, expected more than 800",
                     noc.stalled_w_cycles));
    clear_done();
  endtask

  // One frame of the short case with an error read beat and an error write
  // response, started just after a fabric edge. A register write is called
  // write_edge edges after that one when write_edge is positive.
  task automatic error_frame(input logic [31:0] ctrl, input longint write_edge, input logic [11:0] addr,
                             input logic [31:0] data, output longint launch, output longint launch_cycle);
    preload_memory();
    program_case();
    noc.read_error_beat  = noc.r_beat_count + 150;
    noc.write_error_resp = noc.response_number + 13;
    launch = fabric_edge + 1;
    to_fabric_edge(launch);
    launch_cycle = noc.cycle;
    start_frame(ctrl);
    if (write_edge > 0) begin
      to_fabric_edge(launch + write_edge);
      reg_write(addr, data);
    end
    wait_frame(1'b0);
    check_frame_end(1'b1);
  endtask

  // The first frame runs with ERR_IRQ_EN alone. The same frame then runs
  // again with a CTRL write that lands on irq in the cycle in which
  // AXI_ERR does, so the frames must repeat cycle for cycle.
  task automatic test_axierr();
    logic [31:0] plain;
    longint      launch;
    longint      launch_cycle;
    longint      error_edge;
    longint      error_cycle;
    longint      reference;
    longint      enable_edges;
    longint      disable_edges;
    longint      clear_edges;
    longint      rise;

    power_up(1'b0);
    load_case("short");
    plain = frame.ctrl & ~(IRQ_EN | ERR_IRQ_EN);

    error_frame(plain | ERR_IRQ_EN, 0, CTRL, 32'h0, launch, launch_cycle);
    if (noc.first_error_cycle < 0)
      fail("axierr: no error response was sent");
    else if (irq_rise_cycle < noc.first_error_cycle || irq_rise_cycle >= noc.last_b_cycle)
      fail($sformatf("axierr: irq rose at cycle %0d, the first error response was at %0d and the frame ended at %0d",
                     irq_rise_cycle, noc.first_error_cycle, noc.last_b_cycle));
    error_edge  = irq_change(launch, 1'b1) - launch;
    error_cycle = noc.first_error_cycle - launch_cycle;

    // Enable latencies with AXI_ERR pending
    reference = fabric_edge + 2;
    to_fabric_edge(reference);
    reg_write(CTRL, 32'h0);
    wait_fabric(6);
    disable_edges = irq_change(reference, 1'b0) - reference;
    reference = fabric_edge + 2;
    to_fabric_edge(reference);
    reg_write(CTRL, ERR_IRQ_EN);
    wait_fabric(6);
    enable_edges = irq_change(reference, 1'b1) - reference;

    // Clearing the last error drops irq with DONE still pending
    reference = fabric_edge + 2;
    to_fabric_edge(reference);
    reg_write(STATUS, AXI_ERR);
    wait_fabric(6);
    clear_edges = irq_change(reference, 1'b0) - reference;
    expect_reg(STATUS, DONE, '1, "status after clearing AXI_ERR");
    check_irq(1'b0, "DONE pending with ERR_IRQ_EN alone");
    reg_write(CTRL, IRQ_EN | ERR_IRQ_EN);
    check_irq(1'b1, "DONE pending with both enables");
    clear_done();

    $display("axierr: irq shows AXI_ERR %0d edges after START, and ERR_IRQ_EN set %0d, cleared %0d, W1C %0d",
             error_edge, enable_edges, disable_edges, clear_edges);
    if (error_edge <= enable_edges || error_edge <= disable_edges + 1 || error_edge <= clear_edges ||
        enable_edges <= 0 || disable_edges <= 0 || clear_edges <= 0) begin
      fail("axierr: latencies leave no room for a write that meets AXI_ERR");
      return;
    end

    // ERR_IRQ_EN set in the cycle in which AXI_ERR is set
    error_frame(plain, error_edge - enable_edges, CTRL, (plain & ~START) | ERR_IRQ_EN, launch, launch_cycle);
    if (noc.first_error_cycle - launch_cycle != error_cycle)
      fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
                     noc.first_error_cycle - launch_cycle, error_cycle));
    rise = irq_change(launch, 1'b1);
    if (rise - launch != error_edge)
      fail($sformatf("axierr: ERR_IRQ_EN set with AXI_ERR, irq rose %0d edges after START, expected %0d",
                     rise - launch, error_edge));
    reg_write(STATUS, DONE | AXI_ERR);
    check_irq(1'b0, "after clearing DONE and AXI_ERR");

    // ERR_IRQ_EN cleared in that cycle, then one cycle late
    for (int late = 0; late < 2; late++) begin
      error_frame(plain | ERR_IRQ_EN, error_edge - disable_edges + late, CTRL, plain & ~START, launch,
                  launch_cycle);
      if (noc.first_error_cycle - launch_cycle != error_cycle)
        fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
                       noc.first_error_cycle - launch_cycle, error_cycle));
      rise = irq_change(launch, 1'b1);
      if (late == 0 && rise >= 0)
        fail($sformatf("axierr: ERR_IRQ_EN cleared with AXI_ERR, irq rose %0d edges after START", rise - launch));
      if (late == 1 && (rise - launch != error_edge || irq_change(rise, 1'b0) != rise + 1))
        fail($sformatf("axierr: ERR_IRQ_EN cleared a cycle late, irq rose %0d edges after START for %0d, not %0d for 1",
                       rise - launch, irq_change(rise, 1'b0) - rise, error_edge));
      reg_write(STATUS, late ? DONE : DONE | AXI_ERR);
      check_irq(1'b0, "after clearing DONE");
    end

    // AXI_ERR left pending and cleared in the cycle in which it is set again
    error_frame(plain | ERR_IRQ_EN, error_edge - clear_edges, STATUS, AXI_ERR, launch, launch_cycle);
    if (noc.first_error_cycle - launch_cycle != error_cycle)
      fail($sformatf("axierr: the first error response came %0d cycles after START, %0d in the first frame",
                     noc.first_error_cycle - launch_cycle, error_cycle));
    rise = irq_change(launch, 1'b1);
    if (rise < 0 || rise - launch >= error_edge || irq_change(rise, 1'b0) >= 0)
      fail($sformatf("axierr: AXI_ERR cleared as it was set again, irq rose %0d edges after START and fell %0d after",
                     rise - launch, irq_change(rise, 1'b0) - rise));
    reg_write(STATUS, DONE | AXI_ERR);
    check_irq(1'b0, "after clearing DONE and AXI_ERR");
  endtask

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  // The START write sets CFG_ERR and writes both enables, so irq must
  // follow the written enables alone, without a pulse when they clear.
  task automatic refuse_size(input logic [31:0] size, input logic [31:0] ctrl);
    int traffic_before;

    reg_write(SIZE, size);
    traffic_before = traffic();
    irq_seen = 1'b0;
    reg_write(CTRL, ctrl);
    wait_fabric(2);
    expect_reg(STATUS, CFG_ERR, '1, $sformatf("START with SIZE %h", size));
    check_irq(ctrl[2] | ctrl[3], $sformatf("CFG_ERR with IRQ_EN %b and ERR_IRQ_EN %b", ctrl[2], ctrl[3]));
    if (!(ctrl[2] | ctrl[3]) && irq_seen)
      fail($sformatf("irq pulsed at a START with SIZE %h that cleared both enables", size));
    wait_cycles(64);
    if (traffic() != traffic_before)
      fail($sformatf("NoC traffic after a refused START with SIZE %h", size));
    reg_write(STATUS, 32'h0);
    expect_reg(STATUS, CFG_ERR, '1, "CFG_ERR after writing 0");
    reg_write(STATUS, CFG_ERR);
    expect_reg(STATUS, 32'h0, '1, "CFG_ERR after writing 1");
    check_irq(1'b0, "after clearing CFG_ERR");
  endtask

  // A frame of 520 x 33 tiles has 17 luma pairs a column, so its 4-beat
  // strips lie 544 bytes apart and strip 15 is the first one split at 4 KB.
  // A tile row of raw or HDR data takes 65 KB, more than 512 tiles, and only
  // the first columns of each buffer lie inside the memory window. A core
  // reset stops the frame once 16 strips and the raw tiles of the first
  // four columns of both rows are out.
  task automatic start_wide_frame();
    longint deadline;

    frame = '{default: '0};
    frame.width     = WIDE_WIDTH;
    frame.height    = WIDE_HEIGHT;
    frame.raw_cur   = WINDOW_BASE;
    frame.raw_prev  = WINDOW_BASE + 40'h0_2000;
    frame.hdr_out   = WINDOW_BASE + 40'h0_4000;
    frame.luma_prev = WINDOW_BASE + 40'h2_0000;
    frame.luma_cur  = WINDOW_BASE + 40'h2_8000;
    frame.vec_prev  = WINDOW_BASE + 40'h3_0000;
    frame.vec_cur   = WINDOW_BASE + 40'h3_4000;
    for (int i = 0; i < WINDOW_BEATS; i++)
      noc.memory[i] = '0;

    reg_write(SIZE, {6'b0, 10'(frame.height), 6'b0, 10'(frame.width)});
    reg_write(RAW_CUR, 32'(frame.raw_cur >> 12));
    reg_write(RAW_PREV, 32'(frame.raw_prev >> 12));
    reg_write(LUMA_CUR, 32'(frame.luma_cur >> 12));
    reg_write(LUMA_PREV, 32'(frame.luma_prev >> 12));
    reg_write(VEC_CUR, 32'(frame.vec_cur >> 12));
    reg_write(VEC_PREV, 32'(frame.vec_prev >> 12));
    reg_write(HDR_OUT, 32'(frame.hdr_out >> 12));
    start_frame(START | IRQ_EN);

    deadline = noc.cycle + 2000;
    while ((noc_check.strips_requested < WIDE_STRIPS || noc_check.raw_reads < WIDE_RAWS) &&
           noc.cycle < deadline)
      @(posedge clk);
    if (noc_check.strips_requested < WIDE_STRIPS || noc_check.raw_reads < WIDE_RAWS)
      fail($sformatf("520 x 33 frame: %0d window strips and %0d raw tile reads, expected %0d and %0d",
                     noc_check.strips_requested, noc_check.raw_reads, WIDE_STRIPS, WIDE_RAWS));

    after_edge(0.4);
    core_reset(4);
    wait_cycles(8);
    expect_reg(STATUS, ABORT, '1, "status after a core reset of the 520 x 33 frame");
    check_irq(1'b1, "ABORT of the 520 x 33 frame");
    reg_write(STATUS, ABORT);
    expect_reg(STATUS, 32'h0, '1, "status after clearing ABORT");
    check_irq(1'b0, "after clearing ABORT");
  endtask

  // ----------------------------------------------------------------------
  // Register writes meeting an error flag
  // ----------------------------------------------------------------------

  // Edges from the call of each event to the edge after which irq shows it
  longint abort_latency   = -1;
  longint enable_latency  = -1;
  longint disable_latency = -1;
  longint clear_latency   = -1;

  // A frame whose reads are held, so that a core reset sets ABORT
  task automatic start_held_frame(input logic [31:0] enables);
    arm_model();
    reg_write(CTRL, START | enables);
    expect_reg(STATUS, BUSY, BUSY, "START of a held frame");
  endtask

  // A core reset at 0.4 core cycles after one fabric edge and a register
  // write called after another; a negative edge leaves the event out.
  task automatic reset_and_write(input longint reset_edge, input longint write_edge, input logic [11:0] addr,
                                 input logic [31:0] data);
    fork
      if (reset_edge >= 0) begin
        to_fabric_edge(reset_edge);
        #(0.35 * period_ns);
        core_reset(4);
      end
      if (write_edge >= 0) begin
        to_fabric_edge(write_edge);
        reg_write(addr, data);
      end
    join
    wait_fabric(6);
  endtask

  function automatic longint latency(input longint from, input logic value, input string what);
    longint position;

    position = irq_change(from, value);
    if (position < 0) begin
      fail($sformatf("%s: irq never went to %b", what, value));
      return -1;
    end
    return position - from;
  endfunction

  task automatic calibrate_meetings();
    longint reference;

    // ABORT alone with ERR_IRQ_EN set
    start_held_frame(ERR_IRQ_EN);
    reference = fabric_edge + 2;
    reset_and_write(reference, -1, CTRL, 32'h0);
    abort_latency = latency(reference, 1'b1, "ABORT with ERR_IRQ_EN");
    expect_reg(STATUS, ABORT, '1, "status after a core reset of a held frame");

    // ERR_IRQ_EN cleared and set again with ABORT pending
    reference = fabric_edge + 2;
    reset_and_write(-1, reference, CTRL, 32'h0);
    disable_latency = latency(reference, 1'b0, "ERR_IRQ_EN cleared with ABORT pending");
    reference = fabric_edge + 2;
    reset_and_write(-1, reference, CTRL, ERR_IRQ_EN);
    enable_latency = latency(reference, 1'b1, "ERR_IRQ_EN set with ABORT pending");

    // Two errors pending: irq falls only with the last one cleared
    reg_write(SIZE, 32'h0000_0010);
    reg_write(CTRL, START | ERR_IRQ_EN);
    expect_reg(STATUS, ABORT | CFG_ERR, '1, "refused START with ABORT pending");
    reference = fabric_edge + 2;
    reset_and_write(-1, reference, STATUS, ABORT);
    if (irq_change(reference - 1, 1'b0) >= 0)
      fail("irq fell when ABORT was cleared with CFG_ERR pending and ERR_IRQ_EN set");
    expect_reg(STATUS, CFG_ERR, '1, "status after clearing ABORT");
    reference = fabric_edge + 2;
    reset_and_write(-1, reference, STATUS, CFG_ERR);
    clear_latency = latency(reference, 1'b0, "last error cleared with ERR_IRQ_EN set");
    expect_reg(STATUS, 32'h0, '1, "status after clearing CFG_ERR");
    reg_write(CTRL, 32'h0);
    reg_write(SIZE, 32'h0002_0018);
    $display("registers: irq latency in fabric edges, ABORT %0d, ERR_IRQ_EN set %0d and cleared %0d, W1C %0d",
             abort_latency, enable_latency, disable_latency, clear_latency);
  endtask

  // One write lands offset edges after ABORT would show on irq. Kinds: 0
  // sets ERR_IRQ_EN, 1 clears it, 2 moves the enable to IRQ_EN, 3 clears
  // the last other error (CFG_ERR) with ERR_IRQ_EN set, 4 clears an ABORT
  // left from the frame before, which setting must win.
  task automatic meet_abort(input int kind, input int offset);
    string       name [5] = '{"ERR_IRQ_EN set", "ERR_IRQ_EN cleared", "ERR_IRQ_EN moved to IRQ_EN", "CFG_ERR cleared",
                              "ABORT cleared"};
    logic [31:0] enabled;
    logic [11:0] addr;
    logic [31:0] data;
    longint      write_latency;
    longint      target;
    logic        expected;
    bit          flag;
    bit          written;

    case (kind)
      0:       begin enabled = 32'h0;      addr = CTRL;   data = ERR_IRQ_EN; write_latency = enable_latency;  end
      1:       begin enabled = ERR_IRQ_EN; addr = CTRL;   data = 32'h0;      write_latency = disable_latency; end
      2:       begin enabled = ERR_IRQ_EN; addr = CTRL;   data = IRQ_EN;     write_latency = enable_latency;  end
      3:       begin enabled = ERR_IRQ_EN; addr = STATUS; data = CFG_ERR;    write_latency = clear_latency;   end
      default: begin enabled = ERR_IRQ_EN; addr = STATUS; data = ABORT;      write_latency = clear_latency;   end
    endcase
    if (kind == 3) begin
      reg_write(SIZE, 32'h0000_0010);
      reg_write(CTRL, START | enabled);
      reg_write(SIZE, 32'h0002_0018);
    end
    if (kind == 4) begin
      start_held_frame(enabled);
      after_edge(0.4);
      core_reset(4);
      wait_fabric(4);
    end
    start_held_frame(enabled);

    target = fabric_edge + 4 + ((abort_latency > write_latency - offset) ? abort_latency : write_latency - offset);
    reset_and_write(target - abort_latency, target + offset - write_latency, addr, data);

    for (longint position = target - 3; position <= target + 4; position++) begin
      flag    = position >= target;
      written = position >= target + offset;
      case (kind)
        0:       expected = flag & written;
        1:       expected = flag & !written;
        2:       expected = flag;
        3:       expected = flag | !written;
        default: expected = (offset > 0) ? !written : flag | !written;
      endcase
      if (irq_after(position) !== expected) begin
        fail($sformatf("%s %0d edges after ABORT: irq %b at edge %0d from ABORT, expected %b", name[kind], offset,
                       irq_after(position), position - target, expected));
        break;
      end
    end

    expect_reg(STATUS, (kind == 4 && offset > 0) ? 32'h0 : ABORT, '1, $sformatf("status after %s %0d edges after ABORT",
                                                                            name[kind], offset));
    expect_reg(CTRL, (kind >= 3) ? enabled : data, '1, $sformatf("CTRL after %s %0d edges after ABORT", name[kind],
                                                               offset));
    reg_write(CTRL, 32'h0);
    reg_write(STATUS, ABORT);
    check_irq(1'b0, "after clearing ABORT");
  endtask

  task automatic test_meetings();
    noc.ar_hold = 1'b1;
    reg_write(SIZE, 32'h0002_0018);
    calibrate_meetings();
    if (abort_latency > 0 && enable_latency > 0 && disable_latency > 0 && clear_latency > 0)
      for (int kind = 0; kind < 5; kind++)
        for (int offset = -1; offset <= 1; offset++)
          meet_abort(kind, offset);
    noc.ar_hold = 1'b0;
  endtask

  bit irq_watching = 1'b0;

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] ones;
    logic [31:0] previous;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    longint      write_cycle;
    longint      read_cycle;
    bit          completed;
    logic [11:0] bad_addr [17] = '{12'h02C, 12'h04C, 12'h05C, 12'h060, 12'h07C, 12'h0FC, 12'h7FC, 12'hFFC,
                                   12'h059, 12'h05A, 12'h05B, 12'h0D8, 12'h158, 12'h258, 12'h458, 12'h858,
                                   12'hC58};
    logic [31:0] busy_value [18];
    logic [31:0] enables [3] = '{32'h0, IRQ_EN, ERR_IRQ_EN};
    logic [3:0]  strobe;

    power_up(1'b0);

    // Reset values
    check_reset_values("after power-up", 1'b1);
    check_irq(1'b0, "after power-up");

    // Field widths and read-only registers
    for (int i = 0; i < REGISTERS; i++) begin
      ones = (REG_OFFSET[i] == CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      if (REG_OFFSET[i] == STATUS)
        continue;
      reg_write(REG_OFFSET[i], ones);
      expect_reg(REG_OFFSET[i], (REG_WRITABLE[i] == 0) ? REG_RESET[i] : REG_WRITABLE[i], '1,
                 "after writing ones");
      reg_write(REG_OFFSET[i], 32'h0);
      expect_reg(REG_OFFSET[i], (REG_WRITABLE[i] == 0) ? REG_RESET[i] : 32'h0, '1, "after writing zeros");
      reg_write(REG_OFFSET[i], REG_RESET[i]);
    end
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'h0, '1, "STATUS after writing ones while idle");
    check_irq(1'b0, "after the field sweep");

    // Writes elsewhere leave CTRL and irq alone: with CFG_ERR pending and
    // both enables clear, writes of bits 2 and 3 to other registers must
    // not raise irq in any cycle, and with either enable set, writes that
    // clear them must not drop it.
    foreach (enables[mode]) begin
      reg_write(CTRL, enables[mode] | CUR_LONG);
      reg_write(SIZE, 32'h0000_0010);
      reg_write(CTRL, enables[mode] | CUR_LONG | START);
      wait_fabric(4);
      irq_watching = 1'b1;
      fork
        while (irq_watching) begin
          @(posedge clk_fabric);
          if (irq_watching && irq !== 1'(mode != 0))
            fail($sformatf("irq %b during writes to other registers with CTRL %h", irq, enables[mode] | CUR_LONG));
        end
        begin
          for (int i = 0; i < REGISTERS; i++) begin
            if (REG_OFFSET[i] != CTRL && REG_OFFSET[i] != STATUS)
              reg_write(REG_OFFSET[i], (mode != 0) ? (REG_RESET[i] & ~(IRQ_EN | ERR_IRQ_EN)) :
                                                    (REG_RESET[i] | IRQ_EN | ERR_IRQ_EN));
          end
          wait_fabric(4);
          irq_watching = 1'b0;
        end
      join
      expect_reg(CTRL, enables[mode] | CUR_LONG, '1, "CTRL after writes to the other registers");
      expect_reg(REVISION, METAL_REV, '1, "REVISION after writes to the other registers");
      reg_write(STATUS, CFG_ERR);
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (REG_OFFSET[i] != STATUS)
        reg_write(REG_OFFSET[i], REG_RESET[i]);
    end
    check_irq(1'b0, "after the CTRL isolation writes");

    // Byte strobes
    reg_write(GAIN, 32'h1122_3344);
    reg_write(GAIN, 32'hAABB_CCDD, 4'b0101);
    expect_reg(GAIN, 32'h11BB_33DD, '1, "GAIN after strobes 0101");
    reg_write(GAIN, 32'h5566_7788, 4'b1010);
    expect_reg(GAIN, 32'h55BB_77DD, '1, "GAIN after strobes 1010");
    reg_write(GAIN, 32'h0000_0000, 4'b0000);
    expect_reg(GAIN, 32'h55BB_77DD, '1, "GAIN after strobes 0000");
    reg_write(SIZE, 32'h0000_0120, 4'b0001);
    expect_reg(SIZE, 32'h0000_0020, '1, "SIZE after strobe 0001");
    reg_write(GAIN, REG_RESET[13]);

    // ERR_IRQ_EN lies in byte 0 of CTRL. With CFG_ERR pending, irq must
    // follow the bit as it reads back.
    reg_write(SIZE, 32'h0000_0010);
    reg_write(CTRL, START);
    for (int lane = 1; lane < 4; lane++) begin
      strobe = 4'b0001 << lane;
      reg_write(CTRL, 32'h0808_0808, strobe);
      expect_reg(CTRL, 32'h0, '1, $sformatf("CTRL after writing bit 3 of each byte with strobes %b", strobe));
      check_irq(1'b0, $sformatf("ERR_IRQ_EN written with strobes %b", strobe));
    end
    reg_write(CTRL, 32'h0808_0808, 4'b0000);
    expect_reg(CTRL, 32'h0, '1, "CTRL after strobes 0000");
    reg_write(CTRL, 32'h0808_0808, 4'b0001);
    expect_reg(CTRL, ERR_IRQ_EN, '1, "CTRL after writing bit 3 of each byte with strobes 0001");
    check_irq(1'b1, "ERR_IRQ_EN written with strobes 0001");
    for (int lane = 1; lane < 4; lane++) begin
      strobe = 4'b0001 << lane;
      reg_write(CTRL, 32'hF2F2_F2F2, strobe);
      expect_reg(CTRL, ERR_IRQ_EN, '1, $sformatf("CTRL after clearing bit 3 of each byte with strobes %b", strobe));
      check_irq(1'b1, $sformatf("ERR_IRQ_EN cleared with strobes %b", strobe));
    end
    reg_write(CTRL, 32'hF2F2_F2F2, 4'b1110);
    expect_reg(CTRL, ERR_IRQ_EN, '1, "CTRL after strobes 1110");
    reg_write(CTRL, 32'hF2F2_F2F2, 4'b0001);
    expect_reg(CTRL, CUR_LONG, '1, "CTRL after clearing bit 3 with strobes 0001");
    check_irq(1'b0, "ERR_IRQ_EN cleared with strobes 0001");
    reg_write(CTRL, 32'h0);
    reg_write(STATUS, CFG_ERR);

    // REVISION ignores writes of every byte and answers OKAY
    for (int lane = 0; lane < 4; lane++) begin
      strobe = 4'b0001 << lane;
      reg_write(REVISION, ~METAL_REV, strobe);
      expect_reg(REVISION, METAL_REV, '1, $sformatf("REVISION after a write with strobes %b", strobe));
    end
    reg_write(REVISION, 32'h0);
    reg_read(REVISION, data);
    if (data !== METAL_REV)
      fail($sformatf("REVISION reads %h after a write of 0, expected %h", data, METAL_REV));

    // Addresses outside the map
    reg_write(SIZE, 32'h0002_0018);
    foreach (bad_addr[i]) begin
      reg_read(bad_addr[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("read of unmapped %h returned %h", bad_addr[i], data));
      reg_write(bad_addr[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_write(12'h40C, 32'h0005_0030, 4'hF, SLVERR);
    reg_write(12'h80C, 32'h0005_0030, 4'hF, SLVERR);
    expect_reg(SIZE, 32'h0002_0018, '1, "SIZE after unmapped writes");
    expect_reg(CTRL, 32'h0, '1, "CTRL after unmapped writes");
    expect_reg(REVISION, METAL_REV, '1, "REVISION after unmapped writes");

    // Read and write arriving together
    fabric.transfer(1'b1, SEED, 32'h0000_BEEF, 4'hF, 1'b1, SEED, write_resp, data, read_resp, write_cycle,
                    read_cycle, completed);
    if (!completed || write_resp !== OKAY || read_resp !== OKAY)
      fail("read and write of SEED together not completed");
    else if (read_cycle < write_cycle)
      fail($sformatf("read of SEED answered at fabric cycle %0d before the write at %0d", read_cycle, write_cycle));
    else if (data !== 32'h0000_BEEF)
      fail($sformatf("read of SEED served after the write returned %h", data));
    reg_write(SEED, REG_RESET[17]);
    fabric.transfer(1'b1, CTRL, ERR_IRQ_EN | CUR_LONG, 4'hF, 1'b1, CTRL, write_resp, data, read_resp, write_cycle,
                    read_cycle, completed);
    if (!completed || write_resp !== OKAY || read_resp !== OKAY)
      fail("read and write of CTRL together not completed");
    else if (data !== (ERR_IRQ_EN | CUR_LONG))
      fail($sformatf("read of CTRL served after the write of %h returned %h", ERR_IRQ_EN | CUR_LONG, data));
    reg_write(CTRL, 32'h0);
    fabric.transfer(1'b1, REVISION, 32'h0000_000E, 4'hF, 1'b1, REVISION, write_resp, data, read_resp, write_cycle,
                    read_cycle, completed);
    if (!completed || write_resp !== OKAY || read_resp !== OKAY)
      fail($sformatf("read and write of REVISION together: responses %b and %b", write_resp, read_resp));
    else if (data !== METAL_REV)
      fail($sformatf("read of REVISION with a write in the same cycle returned %h", data));

    // Refused sizes
    load_case("short");
    preload_memory();
    program_case();
    refuse_size(32'h0002_0010, START | IRQ_EN);
    refuse_size(32'h0002_03C8, START | IRQ_EN);
    refuse_size(32'h0002_0019, START | IRQ_EN);
    refuse_size(32'h0002_0000, START | IRQ_EN);
    refuse_size(32'h0000_0018, START | IRQ_EN);
    refuse_size(32'h021D_0018, START | IRQ_EN);
    refuse_size(32'h0002_0010, START);
    refuse_size(32'h0002_0019, START | ERR_IRQ_EN);
    refuse_size(32'h0000_0018, START | IRQ_EN | ERR_IRQ_EN);
    refuse_size(32'h021D_0018, START | ERR_IRQ_EN);
    refuse_size(32'h0002_03C8, START | IRQ_EN);
    refuse_size(32'h0002_0000, START | ERR_IRQ_EN);
    refuse_size(32'h0002_0010, START);

    // Accepted at width 24, with writes while busy. DONE alone must not
    // raise irq through ERR_IRQ_EN.
    reg_write(SIZE, {6'b0, 10'(frame.height), 6'b0, 10'(frame.width)});
    start_frame((frame.ctrl & ~IRQ_EN) | ERR_IRQ_EN);
    expect_reg(STATUS, BUSY, '1, "status of a running frame");

    for (int i = 3; i < 18; i++) begin
      busy_value[i] = (32'hA5C3_96E1 ^ (32'h0101_0101 * i)) & REG_WRITABLE[i];
      reg_write(REG_OFFSET[i], busy_value[i]);
    end
    reg_write(CTRL, START | ERR_IRQ_EN | (frame.ctrl & ~IRQ_EN) ^ CUR_LONG);

    previous = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read(TILES, data);
      if (data < previous || data > noc_check.hdr_responses)
        fail($sformatf("TILES %0d while %0d HDR tiles have their response (previous read %0d)", data,
                       noc_check.hdr_responses, previous));
      previous = data;
      wait_cycles(200);
    end

    wait_frame(1'b0);
    check_frame_end(1'b0);
    if (irq_seen)
      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
    for (int i = 3; i < 18; i++)
      expect_reg(REG_OFFSET[i], busy_value[i], '1, "configuration written while busy");
    expect_reg(CTRL, (((frame.ctrl & ~IRQ_EN) ^ CUR_LONG) & ~START) | ERR_IRQ_EN, '1, "CTRL written while busy");
    expect_no_traffic(300, "START while busy");
    expect_reg(STATUS, DONE, '1, "status after START while busy");
    reg_write(CTRL, ERR_IRQ_EN);
    check_irq(1'b0, "ERR_IRQ_EN alone with DONE pending");
    if (irq_seen)
      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
    reg_write(CTRL, IRQ_EN);
    check_irq(1'b1, "IRQ_EN set with DONE pending");
    clear_done();

    // Counters restart at the next START
    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_cycles(150);
    reg_read(TILES, data);
    if (data >= tiles())
      fail($sformatf("TILES %0d early in the next frame, not restarted", data));
    reg_read(CYCLES, data);
    if (data >= frame_cycles)
      fail($sformatf("CYCLES %0d early in the next frame, the last frame took %0d", data, frame_cycles));
    wait_frame(1'b1);
    check_frame_end(1'b0);
    clear_done();

    // Largest size accepted
    noc.ar_hold = 1'b1;
    frame.width  = 960;
    frame.height = 540;
    arm_model();
    reg_write(SIZE, 32'h021C_03C0);
    reg_write(CTRL, START | IRQ_EN);
    expect_reg(STATUS, BUSY, '1, "START with 960 x 540 tiles");
    after_edge(0.4);
    core_reset(4);
    wait_cycles(8);
    expect_reg(STATUS, ABORT, '1, "status after a core reset of the 960 x 540 frame");
    check_irq(1'b1, "ABORT with IRQ_EN");
    reg_write(STATUS, ABORT);
    expect_reg(STATUS, 32'h0, '1, "status after clearing ABORT");
    check_irq(1'b0, "after clearing ABORT");
    noc.ar_hold = 1'b0;

    test_meetings();
    start_wide_frame();
  endtask

  // ----------------------------------------------------------------------
  // Product-size frame
  // ----------------------------------------------------------------------

  // Inputs come from the NoC model's generated memory above the window and
  // the outputs are kept there by beat address. The loop bounds below are
  // variables, which keeps the simulator from unrolling the sample loops
  // into the run's process.
  int beat_bytes      = 32;
  int support_samples = 64;
  int beat_words      = 8;
  int tile_beats      = 4;

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic logic [31:0] beat_digest(logic [255:0] data);
    logic [31:0] digest;

    digest = 32'h811C_9DC5;
    for (int w = 0; w < beat_words; w++)
      digest = (digest ^ data[32*w +: 32]) * 32'h0100_0193;
    return digest;
  endfunction

  // Sum of the raw samples at columns 2x and 2x+1 of raw row y, one word
  function automatic int raw_pair_sum(int x, int y);
    logic [39:0] addr;
    logic [31:0] word;

    addr = frame.raw_cur + 40'(((y >> 3) * frame.width + (x >> 2)) * 128 + 32 * ((y & 7) >> 1) + 16 * (y & 1) +
                               4 * (x & 3));
    word = noc.generated_word(addr);
    return int'(word[11:0]) + int'(word[27:16]);
  endfunction

  function automatic int luma_cur_sample(int x, int y);
    int sum;

    sum = raw_pair_sum(x, 2 * y) + raw_pair_sum(x, 2 * y + 1);
    return clamp((sum * frame.luma_gain) >> 12, 0, 255);
  endfunction

  function automatic int luma_prev_sample(int x, int y);
    logic [39:0] addr;
    logic [31:0] word;

    addr = frame.luma_prev + 40'(((x >> 2) * passes() + (y >> 3)) * 32 + ((y >> 2) & 1) * 16 + 4 * (y & 3) + (x & 3));
    word = noc.generated_word({addr[39:2], 2'b00});
    return int'(word[8*addr[1:0] +: 8]);
  endfunction

  function automatic logic [255:0] expected_luma_beat(int tx, int pair);
    logic [255:0] data;
    int           ty;

    data = '0;
    for (int k = 0; k < beat_bytes; k++) begin
      ty = 2 * pair + k / 16;
      if (ty < frame.height)
        data[8*k +: 8] = 8'(luma_cur_sample(4 * tx + k % 4, 4 * ty + (k % 16) / 4));
    end
    return data;
  endfunction

  function automatic int support_sad(int tx, int ty, int dx, int dy);
    int sum;
    int current;
    int previous;

    sum = 0;
    for (int k = 0; k < support_samples; k++) begin
      current  = luma_cur_sample(clamp(4 * tx - 4 + k % 8, 0, 4 * frame.width - 1),
                                 clamp(4 * ty - 4 + k / 8, 0, 4 * frame.height - 1));
      previous = luma_prev_sample(clamp(4 * tx - 4 + k % 8 + dx, 0, 4 * frame.width - 1),
                                  clamp(4 * ty - 4 + k / 8 + dy, 0, 4 * frame.height - 1));
      sum += (current > previous) ? current - previous : previous - current;
    end
    return sum;
  endfunction

  task automatic start_product_frame(input int height);
    for (int i = 0; i < MAX_REGS; i++)
      reg_lines[i] = '1;
    $readmemh("tests/cases/frame8k/regs.hex", reg_lines);
    reg_count = 0;
    while (reg_count < MAX_REGS && reg_lines[reg_count] !== 64'hFFFF_FFFF_FFFF_FFFF)
      reg_count++;
    case_name = "frame8k";
    parse_registers(case_name);
    if (frame.width != 960 || frame.height != 540 || frame.raw_cur < 40'h10_0000_0000)
      fail($sformatf("frame8k: registers give %0d x %0d tiles at %h, not the product frame at high addresses",
                     frame.width, frame.height, frame.raw_cur));

    noc.outside_writes.delete();
    noc_check.window_only = 1'b0;
    program_case();
    if (height != frame.height) begin
      frame.height = height;
      reg_write(SIZE, {6'b0, 10'(frame.height), 6'b0, 10'(frame.width)});
    end
    start_frame(frame.ctrl);
  endtask

  // Group and row of the vector beat written k-th
  function automatic void vector_beat_place(input int k, output int group, output int ty);
    int pass;
    int rest;

    pass = k / (2 * noc_check.vector_groups());
    rest = k - 2 * noc_check.vector_groups() * pass;
    if (noc_check.two_rows(pass)) begin
      group = rest / 2;
      ty    = 2 * pass + rest % 2;
    end else begin
      group = rest;
      ty    = 2 * pass;
    end
  endfunction

  // Walk indices of the tiles whose HDR, luma and vector beats must have
  // been written, every beat exactly once at its address and nothing else
  // outside the window. The luma beats and the vector beats of complete
  // groups also carry the data checked here: luma from the generated raw
  // frame, and vectors within the search range with the SAD of their own
  // support and match.
  task automatic check_product_outputs(input int done, input bit with_properties);
    logic [39:0]  addr;
    longint       key;
    int           expected;
    int           required;
    int           tx;
    int           ty;
    int           group;
    int           bad_data;
    int           bad_vectors;
    int           word;
    int           dx;
    int           dy;
    int           sad;
    int           match;
    logic [255:0] data;

    expected = 0;
    for (int t = 0; t < done; t++) begin
      noc_check.walk_tile(t, tx, ty);
      for (int b = 0; b < tile_beats; b++) begin
        addr = frame.hdr_out + 40'((ty * frame.width + tx) * 128 + 32 * b);
        expect_written(addr, $sformatf("HDR beat %0d of tile (%0d, %0d)", b, tx, ty));
        expected++;
      end
    end

    noc_check.walk_tile(done - 1, tx, ty);
    required = (ty / 2) * frame.width + tx + 1;
    if (noc_check.luma_writes < required)
      fail($sformatf("%s: %0d luma beats written, the %0d tiles done need %0d", case_name, noc_check.luma_writes,
                     done, required));
    bad_data = 0;
    for (int k = 0; k < noc_check.luma_writes; k++) begin
      addr = noc_check.luma_pair_addr(frame.luma_cur, k % frame.width, k / frame.width);
      expect_written(addr, $sformatf("luma beat of column %0d, pass %0d", k % frame.width, k / frame.width));
      expected++;
      key = longint'(addr >> 5);
      if (with_properties && noc.outside_writes.exists(key)) begin
        data = expected_luma_beat(k % frame.width, k / frame.width);
        if (noc.outside_writes[key].data !== data) begin
          if (bad_data == 0)
            fail($sformatf("%s: luma beat at %h is %h, expected %h", case_name, addr, noc.outside_writes[key].data,
                           data));
          bad_data++;
        end
      end
    end

    required    = 0;
    bad_vectors = 0;
    for (int k = 0; k < noc_check.vector_writes; k++) begin
      vector_beat_place(k, group, ty);
      addr = frame.vec_cur + 40'((ty * frame.width + 8 * group) * 4);
      expect_written(addr, $sformatf("vector beat of row %0d, tiles %0d to %0d", ty, 8 * group, 8 * group + 7));
      expected++;
      key = longint'(addr >> 5);
      if (with_properties && noc.outside_writes.exists(key))
        for (int i = 0; i < beat_words; i++) begin
          data  = noc.outside_writes[key].data;
          dx    = int'($signed(data[32*i +: 8]));
          dy    = int'($signed(data[32*i + 8 +: 8]));
          sad   = int'(data[32*i + 16 +: 16]);
          match = support_sad(8 * group + i, ty, dx, dy);
          if (dx < -48 || dx > 48 || dy < -24 || dy > 24 || sad != match) begin
            if (bad_vectors == 0)
              fail($sformatf("%s: vector of tile (%0d, %0d) is (%0d, %0d) with SAD %0d, its support gives %0d",
                             case_name, 8 * group + i, ty, dx, dy, sad, match));
            bad_vectors++;
          end
        end
    end
    while (required < frame.height * noc_check.vector_groups()) begin
      vector_beat_place(required, group, ty);
      if (noc_check.walk_index(8 * group + 7, ty) >= done)
        break;
      required++;
    end
    if (noc_check.vector_writes < required)
      fail($sformatf("%s: %0d vector beats written, the %0d tiles done complete %0d", case_name,
                     noc_check.vector_writes, done, required));

    if (bad_data > 0)
      fail($sformatf("%s: %0d of %0d luma beats differ from the generated raw frame", case_name, bad_data,
                     noc_check.luma_writes));
    if (bad_vectors > 0)
      fail($sformatf("%s: %0d of %0d vectors outside the search range or with another SAD", case_name, bad_vectors,
                     8 * noc_check.vector_writes));
    if (noc.outside_writes.size() != expected)
      fail($sformatf("%s: %0d beats written outside the window, expected %0d", case_name,
                     noc.outside_writes.size(), expected));
    $display("%s: %0d tiles done, %0d HDR, %0d luma and %0d vector beats written once each%s", case_name, done,
             4 * done, noc_check.luma_writes, noc_check.vector_writes,
             with_properties ? ", luma and vectors checked against the generated inputs" : "");
  endtask

  function automatic void expect_written(input logic [39:0] addr, input string what);
    longint key;

    key = longint'(addr >> 5);
    if (!noc.outside_writes.exists(key))
      fail($sformatf("%s: %s at %h not written", case_name, what, addr));
    else if (noc.outside_writes[key].count != 1)
      fail($sformatf("%s: %s at %h written %0d times", case_name, what, addr, noc.outside_writes[key].count));
  endfunction

  // Compares the written beats with the reference model's digests, one
  // line {address, digest} each. Returns the number of lines compared.
  task automatic compare_digests(input string path, output int compared);
    int           file;
    int           differing;
    string        line;
    logic [71:0]  entry;
    longint       key;
    logic [31:0]  got;

    compared  = 0;
    differing = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s: cannot read %s", case_name, path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 18 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", entry) != 1) begin
        fail($sformatf("%s: unreadable line in %s: %s", case_name, path, line));
        break;
      end
      if (entry == '1)
        break;
      key = longint'(entry[71:37]);
      if (!noc.outside_writes.exists(key)) begin
        if (differing == 0)
          fail($sformatf("%s: beat at %h not written", case_name, entry[71:32]));
        differing++;
      end else begin
        got = beat_digest(noc.outside_writes[key].data);
        if (got !== entry[31:0]) begin
          if (differing < 4)
            fail($sformatf("%s: beat at %h has digest %h, the model gives %h", case_name, entry[71:32], got,
                           entry[31:0]));
          differing++;
        end
      end
      compared++;
    end
    $fclose(file);
    if (compared == 0)
      fail($sformatf("%s: no expected beats in %s", case_name, path));
    if (differing > 0)
      fail($sformatf("%s: %0d of %0d beats differ from the reference model", case_name, differing, compared));
    $display("%s: %0d beats compared with the reference model (%s), %0d differ", case_name, compared, path,
             differing);
  endtask

  // The frame runs until the given numbers of luma tiles above have been
  // requested and of tiles done, then the read channel is held until the
  // writes have stopped, and a core reset ends it.
  task automatic stop_product_frame(input int height, input int above_target, input int tile_target,
                                    input longint cycles, input string expect_path);
    longint deadline;
    int     traffic_before;
    int     done;
    int     compared;
    longint stop_cycle;

    start_product_frame(height);
    case_name = $sformatf("frame %0d x %0d", frame.width, frame.height);
    deadline  = noc.cycle + cycles;
    while ((noc_check.above_reads < above_target || noc_check.hdr_responses < tile_target) && noc.cycle < deadline)
      wait_cycles(256);
    if (noc_check.above_reads < above_target || noc_check.hdr_responses < tile_target)
      fail($sformatf("%s: %0d luma above reads and %0d tiles done after %0d cycles, expected %0d and %0d", case_name,
                     noc_check.above_reads, noc_check.hdr_responses, cycles, above_target,
                     tile_target));
    stop_cycle = noc.cycle;

    noc.ar_hold = 1'b1;
    do begin
      traffic_before = traffic();
      wait_cycles(1000);
    end while ((traffic() != traffic_before || noc.aw_queue.size() + noc.w_queue.size() + noc.b_queue.size() > 0) &&
               noc.cycle < deadline + 20000);
    done = noc_check.hdr_responses;
    expect_reg(TILES, done, '1, $sformatf("TILES of the stopped %s", case_name));
    $display("%s: %0d luma above reads, %0d window strips and %0d tiles done in %0d cycles, %0.2f cycles a tile",
             case_name, noc_check.above_reads, noc_check.strips_requested, done, stop_cycle - start_cycle,
             real'(stop_cycle - start_cycle) / real'(done));

    after_edge(0.4);
    core_reset(4);
    wait_cycles(8);
    expect_reg(STATUS, ABORT, '1, $sformatf("status after a core reset of the %s", case_name));
    check_irq(1'b1, $sformatf("ABORT of the %s", case_name));
    reg_write(STATUS, ABORT);
    expect_reg(STATUS, 32'h0, '1, "status after clearing ABORT");
    noc.ar_hold = 1'b0;

    if (done > 0)
      check_product_outputs(done, 1'b1);
    if (expect_path != "")
      compare_digests(expect_path, compared);
    noc_check.window_only = 1'b1;
  endtask

  // A frame of three rows runs to its end, so that the last pass is one
  // tile row of the full width.
  task automatic finish_product_frame(input int height, input longint cycles);
    longint deadline;

    start_product_frame(height);
    case_name = $sformatf("frame %0d x %0d", frame.width, frame.height);
    deadline  = noc.cycle + cycles;
    while (irq !== 1'b1 && noc.cycle < deadline)
      wait_cycles(256);
    expect_reg(STATUS, DONE, '1, $sformatf("status at the end of the %s", case_name));
    expect_reg(TILES, tiles(), '1, $sformatf("TILES at the end of the %s", case_name));
    if (!noc.idle())
      fail($sformatf("%s: NoC transfers outstanding after DONE", case_name));
    if (noc_check.hdr_responses != tiles() || noc_check.luma_writes != frame.width * passes() ||
        noc_check.vector_writes != tiles() / 8)
      fail($sformatf("%s: %0d HDR tiles answered, %0d luma and %0d vector beats written", case_name,
                     noc_check.hdr_responses, noc_check.luma_writes, noc_check.vector_writes));
    $display("%s: done in %0d cycles, %0.2f cycles a tile", case_name, noc.last_b_cycle - start_cycle,
             real'(noc.last_b_cycle - start_cycle) / real'(tiles()));
    check_product_outputs(tiles(), 1'b1);
    noc_check.window_only = 1'b1;
    clear_done();
  endtask

  // ----------------------------------------------------------------------
  // Core reset alone
  // ----------------------------------------------------------------------

  task automatic check_config_kept(input string what);
    for (int i = 0; i < reg_count - 1; i++)
      expect_reg(reg_lines[i][43:32], reg_lines[i][31:0], '1, what);
  endtask

  task automatic abort_by_core_reset(input string what);
    int traffic_before;

    core_reset(4);
    expect_reg(STATUS, ABORT, ~CORE_RST, $sformatf("first access after the core reset %s", what));
    traffic_before = traffic();
    wait_cycles(8);
    expect_reg(STATUS, ABORT, '1, $sformatf("status after the core reset %s", what));
    check_config_kept($sformatf("registers after the core reset %s", what));
    expect_reg(CTRL, frame.ctrl & ~START, '1, $sformatf("CTRL after the core reset %s", what));
    check_irq(frame.ctrl[2] | frame.ctrl[3], "ABORT");
    if (traffic() != traffic_before)
      fail($sformatf("NoC traffic after the core reset %s", what));
    reg_write(STATUS, ABORT);
    expect_reg(STATUS, 32'h0, '1, "status after clearing ABORT");
    check_irq(1'b0, "after clearing ABORT");
  endtask

  task automatic rerun_frame();
    preload_memory();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);
    clear_done();
  endtask

  task automatic test_reset_core();
    int          traffic_before;
    logic [31:0] case_ctrl;

    power_up(1'b0);
    load_case("short");
    preload_memory();
    program_case();

    // During a write burst
    start_frame(frame.ctrl);
    do
      @(posedge clk);
    while (!(m_axi_wvalid && m_axi_wready && !m_axi_wlast));
    #(0.3 * period_ns);
    abort_by_core_reset("during a write burst");
    rerun_frame();

    // During a read burst, with ERR_IRQ_EN alone
    case_ctrl  = frame.ctrl;
    frame.ctrl = (case_ctrl & ~IRQ_EN) | ERR_IRQ_EN;
    start_frame(frame.ctrl);
    wait_cycles(300);
    do
      @(posedge clk);
    while (!(m_axi_rvalid && m_axi_rready && !m_axi_rlast));
    #(0.6 * period_ns);
    abort_by_core_reset("during a read burst");
    rerun_frame();
    if (irq_seen)
      fail("irq rose for DONE with IRQ_EN clear and ERR_IRQ_EN set");
    frame.ctrl = case_ctrl;

    // While BREADY is high, which must fall with the reset itself
    start_frame(frame.ctrl);
    wait_cycles(300);
    do
      after_edge(0.3);
    while (m_axi_bready !== 1'b1);
    abort_by_core_reset("with BREADY high");
    rerun_frame();

    // Long reset while idle, with a START inside it
    after_edge(0.2);
    fork
      core_reset(60);
      begin
        wait_cycles(4);
        expect_reg(STATUS, CORE_RST, '1, "status during the core reset");
        reg_write(CTRL, frame.ctrl);
        expect_reg(STATUS, CORE_RST, '1, "status after START during the core reset");
      end
    join
    expect_reg(STATUS, 32'h0, ~CORE_RST, "first access after the long core reset");
    traffic_before = traffic();
    wait_cycles(300);
    if (traffic() != traffic_before)
      fail("NoC traffic after a START during the core reset");
    expect_reg(STATUS, 32'h0, '1, "status after the long core reset");

    rerun_frame();

    // Product-size frames stopped part-way. The 540 rows take the luma
    // above reads past 16,384. At 38 rows the frame's total of luma above
    // reads, 17,280, passes 16,384 itself, and the first passes run through
    // reads that a total without its bit 14 would not allow.
    stop_product_frame(540, ABOVE_STOP, 0, 1000000, "tests/cases/frame8k/expect.hex");
    stop_product_frame(38, 0, SHORT_STOP_TILES, 200000, "");
    finish_product_frame(3, 150000);
  endtask

  // ----------------------------------------------------------------------
  // Control reset alone
  // ----------------------------------------------------------------------

  task automatic test_reset_ctrl();
    logic [31:0] status;
    logic [1:0]  unused_resp;
    bit          completed;
    bit          draining;
    int          handshakes_before;
    longint      deadline;
    longint      idle_since;

    power_up(1'b0);
    load_case("short");
    preload_memory();
    program_case();
    start_frame(frame.ctrl | ERR_IRQ_EN);
    wait (noc_check.hdr_writes >= 6);
    while (noc.reads_open() == 0)
      @(posedge clk);

    // Reset during a register write, with the frame in flight
    handshakes_before = reg_aw_handshakes;
    fork
      fabric.write(SEED, 32'h0000_1357, 4'hF, unused_resp, completed);
      begin
        do
          @(posedge clk_fabric);
        while (reg_aw_handshakes == handshakes_before && !(s_axil_awvalid && s_axil_awready));
        #(0.3 * period_ns);
        noc_check.stop_cycle = noc.cycle + 8;
        control_reset(8);
      end
    join
    if (noc.idle())
      fail("control reset: the frame had nothing outstanding, the test proves nothing");

    expect_reg(STATUS, BUSY, '1, "first access after the control reset");

    // START while draining
    reg_write(SIZE, {6'b0, 10'(frame.height), 6'b0, 10'(frame.width)});
    draining = !noc.idle();
    reg_write(CTRL, START);
    if (!draining)
      fail("control reset: the core drained before the START, the test proves nothing");

    for (int i = 0; i < REGISTERS; i++)
      if (REG_OFFSET[i] != STATUS && REG_OFFSET[i] != TILES && REG_OFFSET[i] != CYCLES && REG_OFFSET[i] != SIZE)
        expect_reg(REG_OFFSET[i], REG_RESET[i], '1, "register after the control reset");
    check_irq(1'b0, "after the control reset");

    // Drain
    deadline   = noc.cycle + 4000;
    idle_since = -1;
    status     = BUSY;
    while (status[0] && noc.cycle < deadline) begin
      reg_read(STATUS, status);
      if (noc.idle() && idle_since < 0)
        idle_since = noc.cycle;
      if (status[0] && idle_since >= 0 && noc.cycle - idle_since > 100)
        break;
    end
    if (status[0])
      fail($sformatf("BUSY still 1 %0d cycles after the control reset, the last transfer ended at cycle %0d",
                     noc.cycle - noc_check.stop_cycle, idle_since));
    else if (!noc.idle())
      fail($sformatf("BUSY read 0 with transfers outstanding (reads %0d, writes %0d, W beats %0d)", noc.reads_open(),
                     noc.aw_queue.size() + noc.b_queue.size(), noc.w_queue.size()));
    if (status & (DONE | AXI_ERR | CFG_ERR | ABORT | CORE_RST))
      fail($sformatf("status %h after the drain", status));
    noc_check.stop_cycle = -1;
    expect_no_traffic(300, "START during the drain");
    expect_reg(STATUS, 32'h0, '1, "status after the drain");
    check_irq(1'b0, "after the drain");

    // Clean frame
    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);
    clear_done();
  endtask

  // ----------------------------------------------------------------------
  // Both resets
  // ----------------------------------------------------------------------

  task automatic test_reset_both();
    int unsigned state;
    int          phase;
    int          mode;
    int          lag;
    real         fraction;
    int          traffic_before;
    logic [31:0] data;

    state = 32'h2545_F491 ^ seed;
    power_up(1'b1);
    expect_reg(ID_REG, BLOCK_ID, '1, "first access after power-up");
    check_reset_values("after power-up from a random state", 1'b1);
    load_case("short");

    for (int iteration = 0; iteration < 6; iteration++) begin
      phase = iteration % 2;
      mode  = iteration / 2;
      state = state * 1103515245 + 12345;
      lag   = 1 + (state >> 16) % 3;
      fraction = 0.2 + 0.3 * ((state >> 8) % 3);

      preload_memory();
      program_case();
      start_frame(frame.ctrl | ERR_IRQ_EN);
      wait_cycles(200 + (state >> 4) % 1200);

      do
        @(posedge clk);
      while (((edge_count - fabric_parity) % 2) != phase);
      #(fraction * period_ns);
      noc_check.stop_cycle = noc.cycle + 8;

      case (mode)
        0:
          fork
            core_reset(4);
            control_reset(8);
          join
        1:
          fork
            core_reset(4);
            begin
              #(lag * period_ns);
              control_reset(8);
            end
          join
        default:
          fork
            control_reset(8);
            begin
              #((lag + 4) * period_ns);
              core_reset(4);
            end
          join
      endcase
      noc_check.stop_cycle = -1;

      expect_reg(ID_REG, BLOCK_ID, '1, $sformatf("first access after both resets, phase %0d mode %0d", phase, mode));
      traffic_before = traffic();
      wait_cycles(16);
      check_reset_values($sformatf("after both resets, phase %0d mode %0d", phase, mode), 1'b0);
      expect_reg(STATUS, 32'h0, (mode == 0) ? '1 : ~ABORT, $sformatf("status after both resets, mode %0d", mode));
      if (mode == 0) begin
        expect_reg(TILES, 32'h0, '1, "TILES after both resets");
        expect_reg(CYCLES, 32'h0, '1, "CYCLES after both resets");
      end else begin
        reg_read(STATUS, data);
        if (data[4])
          reg_write(STATUS, ABORT);
      end
      check_irq(1'b0, "after both resets");
      if (traffic() != traffic_before)
        fail($sformatf("NoC traffic after both resets, phase %0d mode %0d", phase, mode));
    end

    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);
    clear_done();
  endtask

  // ----------------------------------------------------------------------
  // Opposite fabric phase
  // ----------------------------------------------------------------------

  task automatic register_traffic(input string what);
    expect_reg(ID_REG, BLOCK_ID, '1, what);
    reg_write(SEED, 32'h0000_C0DE);
    reg_write(GAIN, 32'h0203_0405);
    expect_reg(SEED, 32'h0000_C0DE, '1, what);
    expect_reg(GAIN, 32'h0203_0405, '1, what);
    refuse_size(32'h0001_0010, START | IRQ_EN);
    refuse_size(32'h0001_0010, START | ERR_IRQ_EN);
    reg_write(SEED, REG_RESET[17]);
    reg_write(GAIN, REG_RESET[13]);
  endtask

  task automatic test_phase();
    power_up(1'b0);
    check_reset_values("after power-up in the opposite phase", 1'b1);
    register_traffic("register traffic in the opposite phase");
    run_case("short");
    clear_done();

    for (int phase = 0; phase < 2; phase++) begin
      do
        @(posedge clk);
      while (((edge_count - fabric_parity) % 2) != phase);
      #(0.5 * period_ns);
      control_reset(8);
      expect_reg(ID_REG, BLOCK_ID, '1, $sformatf("first access after a control reset in cycle %0d", phase));
      check_reset_values("after a control reset in the opposite phase", 1'b0);
      register_traffic("register traffic after a control reset");
    end

    // Scan shift under both resets, then release at the minimum lengths
    after_edge(0.5);
    align_check     = 1'b0;
    rst_n           = 1'b0;
    ctrl_rst_n      = 1'b0;
    ctrl_reset_time = $realtime;
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    for (int i = 0; i < 40; i++) begin
      scan_in = 16'(i * 40503);
      @(posedge clk);
    end
    #(0.5 * period_ns);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    after_edge(0.5);
    fork
      core_reset(4);
      control_reset(8);
    join
    align_check = 1'b1;
    expect_reg(ID_REG, BLOCK_ID, '1, "first access after scan shift and reset");
    check_reset_values("after scan shift and reset", 1'b1);
    register_traffic("register traffic after scan shift");

    // Control reset in test mode, where the pin drives the domain past its
    // synchronizer. The pin is released long enough before test_mode falls
    // that the synchronizer has released too, so only the direct path can
    // have reset SEED.
    reg_write(SEED, 32'h0000_C0DE);
    after_edge(0.2);
    align_check = 1'b0;
    test_mode   = 1'b1;
    wait_cycles(4);
    after_edge(0.3);
    ctrl_rst_n      = 1'b0;
    ctrl_reset_time = $realtime;
    wait_cycles(8);
    after_edge(0.3);
    ctrl_rst_n = 1'b1;
    wait_cycles(8);
    after_edge(0.2);
    test_mode = 1'b0;
    wait_fabric(2);
    align_check = 1'b1;
    expect_reg(SEED, REG_RESET[17], '1, "SEED after a control reset in test mode");
    expect_reg(ID_REG, BLOCK_ID, '1, "ID after a control reset in test mode");

    preload_memory();
    program_case();
    start_frame(frame.ctrl);
    wait_frame(frame.ctrl[2]);
    check_frame_end(1'b0);
    clear_done();
  endtask

  // ----------------------------------------------------------------------
  // Whole product-size frame, outside the sign-off runs
  // ----------------------------------------------------------------------

  task automatic test_frame8k();
    string       expect_path;
    logic [31:0] status;
    logic [31:0] data;
    longint      deadline;
    longint      measured;
    int          compared;
    real         steady;
    string       problem;

    if (!$value$plusargs("expect=%s", expect_path))
      expect_path = "";
    power_up(1'b0);
    start_product_frame(540);

    deadline = noc.cycle + PRODUCT_FRAME_CYCLES;
    while (irq !== 1'b1 && noc.cycle < deadline)
      wait_cycles(1000);
    reg_read(STATUS, status);
    if (status !== DONE)
      fail($sformatf("frame8k: status %h after %0d cycles, expected DONE alone", status, noc.cycle - start_cycle));

    if (!noc.idle())
      fail("frame8k: NoC transfers outstanding after DONE");
    if (noc_check.raw_reads != tiles() || noc_check.above_reads != frame.width * (passes() - 1) ||
        noc_check.strips_requested != noc_check.expected_strips() ||
        noc_check.vector_reads != noc_check.expected_vector_reads())
      fail($sformatf("frame8k: reads raw %0d, above %0d, strips %0d, vectors %0d", noc_check.raw_reads,
                     noc_check.above_reads, noc_check.strips_requested, noc_check.vector_reads));
    if (noc_check.hdr_writes != tiles() || noc_check.hdr_responses != tiles() ||
        noc_check.luma_writes != frame.width * passes() || noc_check.vector_writes != tiles() / 8)
      fail($sformatf("frame8k: writes HDR %0d (%0d answered), luma %0d, vectors %0d", noc_check.hdr_writes,
                     noc_check.hdr_responses, noc_check.luma_writes, noc_check.vector_writes));
    expect_reg(TILES, tiles(), '1, "TILES after the product frame");
    reg_read(CYCLES, data);
    frame_cycles = data;
    measured     = noc.last_b_cycle - start_cycle;
    if (longint'(data) < measured - 16 || longint'(data) > measured + 16)
      fail($sformatf("frame8k: CYCLES %0d, the bench counts %0d", data, measured));

    check_product_outputs(tiles(), 1'b0);
    if (expect_path == "")
      fail("frame8k: no +expect file of the reference model");
    else
      compare_digests(expect_path, compared);

    problem = measure_tile_cycles(hdr_aw_log, frame.hdr_out, frame.width, frame.height, PASS_ROWS, frame.height - 1,
                                  steady);
    if (problem != "")
      fail($sformatf("frame8k: tile rate not measured: %s", problem));
    $display("FIGURE frame8k_cycles %0d", frame_cycles);
    $display("FIGURE frame8k_tile_cycles %0.2f", real'(frame_cycles) / real'(tiles()));
    $display("FIGURE frame8k_steady_tile_cycles %0.2f", steady);
    $display("FIGURE frame8k_compared_beats %0d", compared);
    clear_done();
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  initial begin
    read_settings();
    fabric.drive_delay = period_ns * 0.1;
    noc.random_state   = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    clocks_on          = 1'b1;
    $display("hdr_recon_tb: test %s, clock period %0.3f ns, fabric phase %0d", test_name, period_ns, fabric_parity);

    case (test_name)
      "workload":   test_workload();
      "incoherent": test_incoherent();
      "registers":  test_registers();
      "narrow":     test_narrow_tall();
      "edges":      test_case("edges", 1'b1, 1'b0, 2);
      "oddrows":    test_case("oddrows", 1'b1, 1'b1);
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "reset_both": test_reset_both();
      "phase":      test_phase();
      "latency":    test_latency();
      "axierr":     test_axierr();
      "frame8k":    test_frame8k();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    finish_bench();
  end

endmodule
