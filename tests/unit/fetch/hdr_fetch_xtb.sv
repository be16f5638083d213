// ----------------------------------------------------------------------
// hdr_fetch_xtb.sv
// Four-state reset check of the fetch unit outputs
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module hdr_fetch_xtb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #561 clk = !clk;

  // ====================================================================
  // Device under test, every input held low
  // ====================================================================

  // Both resets, as at power-on: the status outputs keep their values
  // through either reset alone.

  logic              core_busy;
  logic              done_toggle;
  logic              err_pulse;
  logic [19:0]       tiles_done;
  logic [31:0]       frame_cycles;
  logic              frame_start;
  logic              flush;
  logic [9:0]        cfg_width;
  logic [9:0]        cfg_height;
  logic              cfg_cur_long;
  logic              raw_valid;
  logic              lwb_ready;
  logic              above_valid;
  logic              win_valid;
  logic              pvec_valid;
  logic              vwb_ready;
  logic              creq_ready;
  logic              cdat_valid;
  logic              hwb_ready;
  logic [5:0]        arid;
  logic [7:0]        arlen;
  logic [3:0]        arqos;
  logic              arvalid;
  logic              rready;
  logic [5:0]        awid;
  logic [7:0]        awlen;
  logic              awvalid;
  logic [31:0]       wstrb;
  logic              wlast;
  logic              wvalid;
  logic              bready;

  hdr_fetch u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .ctrl_rst       (rst),
    .reg_width      (10'd24),
    .reg_height     (10'd4),
    .reg_raw_cur    (28'd1),
    .reg_raw_prev   (28'd2),
    .reg_luma_cur   (28'd3),
    .reg_luma_prev  (28'd4),
    .reg_vec_cur    (28'd5),
    .reg_vec_prev   (28'd6),
    .reg_hdr_out    (28'd7),
    .reg_luma_gain  (16'd0),
    .reg_xgain      (16'd0),
    .reg_gain_l     (16'd0),
    .reg_gain_s     (16'd0),
    .reg_sat_hi     (12'd0),
    .reg_sat_slope  (8'd0),
    .reg_tol        (12'd0),
    .reg_pen_s      (8'd0),
    .reg_pen_t      (8'd0),
    .reg_pen_u      (8'd0),
    .reg_seed       (16'd0),
    .reg_cur_long   (1'b0),
    .start_toggle   (1'b0),
    .core_busy      (core_busy),
    .done_toggle    (done_toggle),
    .err_pulse      (err_pulse),
    .tiles_done     (tiles_done),
    .frame_cycles   (frame_cycles),
    .frame_start    (frame_start),
    .flush          (flush),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_raw_prev   (),
    .cfg_luma_gain  (),
    .cfg_xgain      (),
    .cfg_gain_l     (),
    .cfg_gain_s     (),
    .cfg_sat_hi     (),
    .cfg_sat_slope  (),
    .cfg_tol        (),
    .cfg_pen_s      (),
    .cfg_pen_t      (),
    .cfg_pen_u      (),
    .cfg_seed       (),
    .cfg_cur_long   (cfg_cur_long),
    .raw_valid      (raw_valid),
    .raw_data       (),
    .raw_ready      (1'b0),
    .lwb_valid      (1'b0),
    .lwb_data       (128'd0),
    .lwb_ready      (lwb_ready),
    .luma_free      (1'b0),
    .above_valid    (above_valid),
    .above_data     (),
    .above_ready    (1'b0),
    .above_pop      (1'b0),
    .win_valid      (win_valid),
    .win_data       (),
    .win_strip      (),
    .win_trow       (),
    .win_last       (),
    .win_ready      (1'b0),
    .win_free       (1'b0),
    .pvec_valid     (pvec_valid),
    .pvec_data      (),
    .pvec_macro     (),
    .pvec_beat      (),
    .pvec_last      (),
    .pvec_ready     (1'b0),
    .me_tiles       (20'd0),
    .vwb_valid      (1'b0),
    .vwb_data       (32'd0),
    .vwb_ready      (vwb_ready),
    .creq_valid     (1'b0),
    .creq_addr      (40'd0),
    .creq_ready     (creq_ready),
    .cdat_valid     (cdat_valid),
    .cdat_data      (),
    .cdat_ready     (1'b0),
    .cur_free       (1'b0),
    .hwb_valid      (1'b0),
    .hwb_data       (256'd0),
    .hwb_ready      (hwb_ready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arlock   (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (arqos),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (6'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (rready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awlock   (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awqos    (),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (6'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (bready)
  );

  // ====================================================================
  // Check
  // ====================================================================

  logic [255:0] control;

  assign control = {core_busy, done_toggle, err_pulse, tiles_done, frame_cycles, frame_start, flush,
                    cfg_width, cfg_height, cfg_cur_long, raw_valid, lwb_ready, above_valid, win_valid,
                    pvec_valid, vwb_ready, creq_ready, cdat_valid, hwb_ready, arid, arlen, arqos, arvalid,
                    rready, awid, awlen, awvalid, wstrb, wlast, wvalid, bready};

  initial begin
    int bad;
    bad = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if ($isunknown(control)) bad++;
    end
    if (bad == 0) begin
      $display("PASS hdr_fetch reset");
    end else begin
      $display("FAIL hdr_fetch reset: unknown control outputs %b", control);
    end
    $finish;
  end

endmodule
