// ----------------------------------------------------------------------
// hdr_clkrst_tb.sv
// Unit testbench of the control clock and resets
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module hdr_clkrst_tb;

  localparam int CLK_HALF_PS = 561;

  logic clk        = 1'b0;
  logic ctrl_phase = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic clk_ctrl;
  logic core_rst;
  logic ctrl_rst;

  always #CLK_HALF_PS clk = !clk;

  hdr_clkrst dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .ctrl_phase (ctrl_phase),
    .test_mode  (test_mode),
    .clk_ctrl   (clk_ctrl),
    .core_rst   (core_rst),
    .ctrl_rst   (ctrl_rst)
  );

  // ====================================================================
  // Edge bookkeeping
  // ====================================================================

  int   errors         = 0;
  int   clk_edges      = 0;
  int   ctrl_edges     = 0;
  int   expected_edges = 0;
  logic random_phase   = 1'b0;
  logic expect_edge;

  task automatic check(input string what, input logic seen, input logic want);
    if (seen !== want) begin
      $display("FAIL %s: got %b, expected %b at %0t", what, seen, want, $time);
      errors++;
    end
  endtask

  // Phase from a core-clock register, alternating or random
  always_ff @(posedge clk) begin
    ctrl_phase <= random_phase ? 1'($urandom) : !ctrl_phase;
  end

  always @(posedge clk) begin
    expect_edge = ctrl_phase || test_mode;
    clk_edges++;
    if (expect_edge) begin
      expected_edges++;
    end
    #(CLK_HALF_PS / 2);
    check("clk_ctrl in the high phase", clk_ctrl, expect_edge);
  end

  always @(negedge clk) begin
    #(CLK_HALF_PS / 2);
    check("clk_ctrl in the low phase", clk_ctrl, 1'b0);
  end

  always @(posedge clk_ctrl) begin
    ctrl_edges++;
  end

  initial begin
    // Alternating phase
    repeat (40) @(posedge clk);
    check("edge count, alternating", ctrl_edges == expected_edges, 1'b1);

    // Random phase
    random_phase = 1'b1;
    repeat (400) @(posedge clk);
    check("edge count, random", ctrl_edges == expected_edges, 1'b1);
    random_phase = 1'b0;

    // Test mode passes every edge
    @(negedge clk);
    test_mode  = 1'b1;
    ctrl_edges = 0;
    clk_edges  = 0;
    repeat (50) @(posedge clk);
    @(negedge clk);
    check("every edge in test mode", ctrl_edges == clk_edges, 1'b1);
    test_mode = 1'b0;

    // Asynchronous assertion, release on the second edge of the domain
    repeat (4) @(posedge clk);
    #100;
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    #1;
    fork
      begin
        check("core_rst after release", core_rst, 1'b1);
        @(posedge clk);
        #1;
        check("core_rst after one edge", core_rst, 1'b1);
        @(posedge clk);
        #1;
        check("core_rst after two edges", core_rst, 1'b0);
      end
      begin
        check("ctrl_rst after release", ctrl_rst, 1'b1);
        @(posedge clk_ctrl);
        #1;
        check("ctrl_rst after one edge", ctrl_rst, 1'b1);
        @(posedge clk_ctrl);
        #1;
        check("ctrl_rst after two edges", ctrl_rst, 1'b0);
      end
    join
    repeat (3) @(posedge clk);
    #200;
    rst_n = 1'b0;
    #1;
    check("core_rst asserts at once", core_rst, 1'b1);
    check("ctrl_rst stays low", ctrl_rst, 1'b0);
    #200;
    ctrl_rst_n = 1'b0;
    #1;
    check("ctrl_rst asserts at once", ctrl_rst, 1'b1);

    // The control gate keeps the phase through both resets
    ctrl_edges     = 0;
    expected_edges = 0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    check("edge count in reset", ctrl_edges == expected_edges && ctrl_edges > 0, 1'b1);

    // Test mode: the pins drive the domains
    test_mode = 1'b1;
    #1;
    check("test core_rst low pin", core_rst, 1'b1);
    check("test ctrl_rst low pin", ctrl_rst, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    #1;
    check("test core_rst follows pin", core_rst, 1'b0);
    check("test ctrl_rst independent", ctrl_rst, 1'b1);
    ctrl_rst_n = 1'b1;
    #1;
    check("test ctrl_rst follows pin", ctrl_rst, 1'b0);
    rst_n = 1'b0;
    #1;
    check("test core_rst follows pin low", core_rst, 1'b1);
    test_mode = 1'b0;
    rst_n     = 1'b1;

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("PASS hdr_clkrst_tb");
    end else begin
      $display("FAIL hdr_clkrst_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL hdr_clkrst_tb: watchdog");
    $finish;
  end

endmodule
