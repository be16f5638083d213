// ----------------------------------------------------------------------
// hdr_scan_tb.sv
// Shift test of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 256;

  // Shift clock, 100 MHz
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Test mode with the resets released
  logic ctrl_phase = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  hdr_recon dut (.*);

  // Chain table
  // One word per chain from the netlist: length in bits 23:4, and bit 0
  // set where the chain inverts (each scan flop gives QN).
  logic [23:0] table_words [CHAINS];
  int          length      [CHAINS];
  logic        inverts     [CHAINS];
  int          longest;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_words[c]) || table_words[c][23:4] == 0) begin
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, c);
      end
      length[c]  = table_words[c][23:4];
      inverts[c] = table_words[c][0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  end

  // Shift
  // Each cycle the output is sampled and the next bit driven on the
  // falling edge, so that scan_out before rising edge k carries the bit
  // that went in at edge k - length.
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];
  int   errors;
  int   unknown;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    repeat (longest + EXTRA) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        received[c].push_back(scan_out[c]);
        scan_in[c] = $urandom_range(1, 0);
        sent[c].push_back(scan_in[c]);
      end
    end
    @(negedge clk);

    errors  = 0;
    unknown = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int chain_errors;
      chain_errors = 0;
      for (int k = length[c]; k < received[c].size(); k++) begin
        if ($isunknown(received[c][k])) begin
          unknown++;
          chain_errors++;
        end else if (received[c][k] !== (sent[c][k - length[c]] ^ inverts[c])) begin
          chain_errors++;
        end
      end
      if (chain_errors != 0) begin
        $display("chain %0d: %0d of %0d bits wrong after %0d flops", c, chain_errors,
                 received[c].size() - length[c], length[c]);
        errors += chain_errors;
      end
    end

    if (errors != 0) begin
      $display("FAIL scan shift: %0d wrong bits (%0d unknown) over %0d chains", errors, unknown, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: %0d chains of up to %0d flops, %0d bits each checked", CHAINS, longest, EXTRA);
    end
    $finish;
  end

endmodule
