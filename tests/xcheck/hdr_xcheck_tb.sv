// ----------------------------------------------------------------------
// hdr_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_xcheck_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic ctrl_phase = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  always #0.561 clk = ~clk;

  // AXI4 master inputs held idle
  logic          m_axi_arready = 1'b0;
  logic [5:0]    m_axi_rid = '0;
  logic [255:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = '0;
  logic          m_axi_rlast = 1'b0;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_awready = 1'b0;
  logic          m_axi_wready = 1'b0;
  logic [5:0]    m_axi_bid = '0;
  logic [1:0]    m_axi_bresp = '0;
  logic          m_axi_bvalid = 1'b0;

  // AXI4-Lite inputs held idle
  logic [11:0]   s_axil_awaddr = '0;
  logic [2:0]    s_axil_awprot = '0;
  logic          s_axil_awvalid = 1'b0;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic [2:0]    s_axil_arprot = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_rready = 1'b0;

  // Outputs
  logic [5:0]    m_axi_arid;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arlock;
  logic [3:0]    m_axi_arcache;
  logic [2:0]    m_axi_arprot;
  logic [3:0]    m_axi_arqos;
  logic          m_axi_arvalid;
  logic          m_axi_rready;
  logic [5:0]    m_axi_awid;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awlock;
  logic [3:0]    m_axi_awcache;
  logic [2:0]    m_axi_awprot;
  logic [3:0]    m_axi_awqos;
  logic          m_axi_awvalid;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_bready;
  logic          s_axil_awready;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          irq;
  logic [15:0]   scan_out;

  hdr_recon dut (.*);

  // Fabric phase
  logic fabric_half = 1'b0;

  always @(posedge clk) begin
    fabric_half <= !fabric_half;
    ctrl_phase  <= fabric_half;
  end

  // Control outputs
  logic [15:0] control;

  assign control = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid,
                    m_axi_bready, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, irq, m_axi_wlast,
                    s_axil_bresp, s_axil_rresp};

  int unknown_cycles = 0;
  int checked_cycles = 0;
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("unknown control output at %0t: %b", $time, control);
        end
      end
    end
  end

  // Reset at the minimum lengths, then idle
  initial begin
    repeat (8) @(posedge clk);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    checking = 1'b0;
    if (unknown_cycles != 0 || checked_cycles == 0) begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked_cycles);
    end
    $finish;
  end

endmodule
