// ----------------------------------------------------------------------
// hdr_fetch.sv
// AXI4 read and write masters, frame control
// ----------------------------------------------------------------------

module hdr_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              ctrl_rst,

  // Live registers
  input  logic [9:0]        reg_width,
  input  logic [9:0]        reg_height,
  input  logic [27:0]       reg_raw_cur,
  input  logic [27:0]       reg_raw_prev,
  input  logic [27:0]       reg_luma_cur,
  input  logic [27:0]       reg_luma_prev,
  input  logic [27:0]       reg_vec_cur,
  input  logic [27:0]       reg_vec_prev,
  input  logic [27:0]       reg_hdr_out,
  input  logic [15:0]       reg_luma_gain,
  input  logic [15:0]       reg_xgain,
  input  logic [15:0]       reg_gain_l,
  input  logic [15:0]       reg_gain_s,
  input  logic [11:0]       reg_sat_hi,
  input  logic [7:0]        reg_sat_slope,
  input  logic [11:0]       reg_tol,
  input  logic [7:0]        reg_pen_s,
  input  logic [7:0]        reg_pen_t,
  input  logic [7:0]        reg_pen_u,
  input  logic [15:0]       reg_seed,
  input  logic              reg_cur_long,
  input  logic              start_toggle,

  // Status
  output logic              core_busy,
  output logic              done_toggle,
  output logic              err_pulse,
  output logic [19:0]       tiles_done,
  output logic [31:0]       frame_cycles,

  // Frame copy
  output logic              frame_start,
  output logic              flush,
  output logic [9:0]        cfg_width,
  output logic [9:0]        cfg_height,
  output logic [39:0]       cfg_raw_prev,
  output logic [15:0]       cfg_luma_gain,
  output logic [15:0]       cfg_xgain,
  output logic [15:0]       cfg_gain_l,
  output logic [15:0]       cfg_gain_s,
  output logic [11:0]       cfg_sat_hi,
  output logic [7:0]        cfg_sat_slope,
  output logic [11:0]       cfg_tol,
  output logic [7:0]        cfg_pen_s,
  output logic [7:0]        cfg_pen_t,
  output logic [7:0]        cfg_pen_u,
  output logic [15:0]       cfg_seed,
  output logic              cfg_cur_long,

  // Streams
  output logic              raw_valid,
  output logic [255:0]      raw_data,
  input  logic              raw_ready,
  input  logic              lwb_valid,
  input  logic [127:0]      lwb_data,
  output logic              lwb_ready,
  input  logic              luma_free,
  output logic              above_valid,
  output logic [127:0]      above_data,
  input  logic              above_ready,
  input  logic              above_pop,
  output logic              win_valid,
  output logic [255:0]      win_data,
  output logic [4:0]        win_strip,
  output logic [3:0]        win_trow,
  output logic              win_last,
  input  logic              win_ready,
  input  logic              win_free,
  output logic              pvec_valid,
  output logic [255:0]      pvec_data,
  output logic [1:0]        pvec_macro,
  output logic [6:0]        pvec_beat,
  output logic              pvec_last,
  input  logic              pvec_ready,
  input  logic [19:0]       me_tiles,
  input  logic              vwb_valid,
  input  logic [31:0]       vwb_data,
  output logic              vwb_ready,
  input  logic              creq_valid,
  input  logic [39:0]       creq_addr,
  output logic              creq_ready,
  output logic              cdat_valid,
  output logic [255:0]      cdat_data,
  input  logic              cdat_ready,
  input  logic              cur_free,
  input  logic              hwb_valid,
  input  logic [255:0]      hwb_data,
  output logic              hwb_ready,

  // AXI4 master
  output logic [5:0]        m_axi_arid,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arlock,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic [3:0]        m_axi_arqos,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [5:0]        m_axi_rid,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  output logic [5:0]        m_axi_awid,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awlock,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic [3:0]        m_axi_awqos,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [5:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam logic [2:0] ST_IDLE  = 3'd0;
  localparam logic [2:0] ST_SETUP = 3'd1;
  localparam logic [2:0] ST_RUN   = 3'd2;
  localparam logic [2:0] ST_DRAIN = 3'd3;
  localparam logic [2:0] ST_FLUSH = 3'd4;

  localparam logic [3:0] SETUP_LAST = 4'd11;

  logic [2:0]  state;
  logic        start_toggle_q;
  logic        start_accept;
  logic [3:0]  setup_count;
  logic        clear;
  logic        setup;
  logic        issue_en;
  logic        accept_en;
  logic        discard;
  logic        frame_done;
  logic        frame_end;
  logic        status_clear;
  logic        drained;
  logic        reads_idle;
  logic        writes_idle;
  logic        burst_done;
  logic        read_error;
  logic        write_error;
  logic        hdr_written;
  logic        luma_written;
  logic        vec_written;

  // ====================================================================
  // Frame control
  // ====================================================================

  // ctrl_rst is the core's synchronized copy of the control reset.
  // The toggle is followed in every cycle, so a START that arrives while
  // busy, draining or in control reset is dropped rather than queued. The
  // register block clears the toggle during a core reset, and that change
  // is no START.
  assign start_accept = (state == ST_IDLE) & (start_toggle ^ start_toggle_q) & ~ctrl_rst & ~rst;
  assign setup        = (state == ST_SETUP);
  assign issue_en     = (state == ST_RUN) & ~ctrl_rst;
  assign accept_en    = (state == ST_SETUP) | (state == ST_RUN);
  assign discard      = (state == ST_DRAIN);
  assign drained      = reads_idle & writes_idle;
  assign clear        = rst | flush;
  assign core_busy    = (state != ST_IDLE);
  assign frame_end    = (state == ST_RUN) & ~ctrl_rst & frame_done;

  // The status that the register block reads (done_toggle, tiles_done,
  // frame_cycles) survives either reset alone, so that the control domain
  // never sees a core reset's effect before the reset itself. Both resets
  // together clear it.
  assign status_clear = rst & ctrl_rst;

  always_ff @(posedge clk) begin
    start_toggle_q <= start_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      setup_count <= 4'd0;
      frame_start <= 1'b0;
      flush       <= 1'b0;
    end else begin
      frame_start <= start_accept;
      flush       <= (state == ST_DRAIN) & drained;
      case (state)
        ST_IDLE: begin
          setup_count <= 4'd0;
          if (start_accept) begin
            state <= ST_SETUP;
          end
        end
        ST_SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (ctrl_rst) begin
            state <= ST_DRAIN;
          end else if (setup_count == SETUP_LAST) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (ctrl_rst) begin
            state <= ST_DRAIN;
          end else if (frame_done) begin
            state <= ST_IDLE;
          end
        end
        ST_DRAIN: begin
          if (drained) begin
            state <= ST_FLUSH;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      done_toggle <= 1'b0;
    end else if (frame_end & ~rst) begin
      done_toggle <= ~done_toggle;
    end
  end

  // ====================================================================
  // Configuration copy
  // ====================================================================

  logic        cfg_gclk;
  logic [27:0] cfg_raw_prev_base;

  hdr_cg u_cg_cfg (
    .clk     (clk),
    .en      (start_accept),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    if (rst) begin
      cfg_width         <= 10'd0;
      cfg_height        <= 10'd0;
      cfg_raw_prev_base <= 28'd0;
      cfg_luma_gain     <= 16'd0;
      cfg_xgain         <= 16'd0;
      cfg_gain_l        <= 16'd0;
      cfg_gain_s        <= 16'd0;
      cfg_sat_hi        <= 12'd0;
      cfg_sat_slope     <= 8'd0;
      cfg_tol           <= 12'd0;
      cfg_pen_s         <= 8'd0;
      cfg_pen_t         <= 8'd0;
      cfg_pen_u         <= 8'd0;
      cfg_seed          <= 16'd0;
      cfg_cur_long      <= 1'b0;
    end else begin
      cfg_width         <= reg_width;
      cfg_height        <= reg_height;
      cfg_raw_prev_base <= reg_raw_prev;
      cfg_luma_gain     <= reg_luma_gain;
      cfg_xgain         <= reg_xgain;
      cfg_gain_l        <= reg_gain_l;
      cfg_gain_s        <= reg_gain_s;
      cfg_sat_hi        <= reg_sat_hi;
      cfg_sat_slope     <= reg_sat_slope;
      cfg_tol           <= reg_tol;
      cfg_pen_s         <= reg_pen_s;
      cfg_pen_t         <= reg_pen_t;
      cfg_pen_u         <= reg_pen_u;
      cfg_seed          <= reg_seed;
      cfg_cur_long      <= reg_cur_long;
    end
  end

  assign cfg_raw_prev = {cfg_raw_prev_base, 12'd0};

  // ====================================================================
  // Frame geometry
  // ====================================================================

  // W*H by shift and add over the first ten setup cycles, to keep a
  // 10x10 multiplier out of the core clock. A pass of each pair of rows
  // writes a luma beat and reads a window strip for each column, so the
  // pass totals are W*ceil(H/2).
  logic [19:0] total;
  logic [19:0] pass_total;
  logic [19:0] above_total;
  logic [19:0] mul_cand;
  logic [9:0]  mul_plier;
  logic [9:0]  width_m1;
  logic [9:0]  pairs;
  logic [6:0]  row_beats;
  logic        lower_skip;

  always_ff @(posedge clk) begin
    if (rst | start_accept) begin
      total     <= 20'd0;
      mul_cand  <= {10'd0, reg_width};
      mul_plier <= reg_height;
    end else if (setup) begin
      if (mul_plier[0]) begin
        total <= total + mul_cand;
      end
      mul_cand  <= mul_cand << 1;
      mul_plier <= mul_plier >> 1;
    end
  end

  // The row length is valid from the second setup cycle on
  assign lower_skip = setup & (setup_count == 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_total  <= 20'd0;
      above_total <= 20'd0;
      width_m1    <= 10'd0;
      pairs       <= 10'd0;
      row_beats   <= 7'd0;
    end else if (setup) begin
      pass_total  <= 20'((21'(total) + (cfg_height[0] ? 21'(cfg_width) : 21'd0)) >> 1);
      above_total <= pass_total - {10'd0, cfg_width};
      width_m1    <= cfg_width - 10'd1;
      pairs       <= (cfg_height + 10'd1) >> 1;
      row_beats   <= cfg_width[9:3];
    end
  end

  // ====================================================================
  // Completion and counters
  // ====================================================================

  logic [19:0] luma_count;
  logic [16:0] vec_count;
  logic        hdr_complete;
  logic        luma_complete;
  logic        vec_complete;
  logic        error_q1;
  logic        error_q2;

  // A response taken before the core reset still counts in the edge
  // after it, since hdr_written comes from a register.
  always_ff @(posedge clk) begin
    if (status_clear | start_accept) begin
      tiles_done <= 20'd0;
    end else begin
      tiles_done <= tiles_done + 20'(hdr_written);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_accept) begin
      luma_count    <= 20'd0;
      vec_count     <= 17'd0;
      hdr_complete  <= 1'b0;
      luma_complete <= 1'b0;
      vec_complete  <= 1'b0;
    end else begin
      luma_count    <= luma_count + 20'(luma_written);
      vec_count     <= vec_count + 17'(vec_written);
      hdr_complete  <= (tiles_done == total);
      luma_complete <= (luma_count == pass_total);
      vec_complete  <= (vec_count == total[19:3]);
    end
  end

  assign frame_done = hdr_complete & luma_complete & vec_complete & reads_idle;

  always_ff @(posedge clk) begin
    if (status_clear | start_accept) begin
      frame_cycles <= 32'd0;
    end else if (accept_en & (frame_cycles != 32'hFFFF_FFFF)) begin
      frame_cycles <= frame_cycles + 32'd1;
    end
  end

  // Stretched to two cycles for the half-rate register block. Not reset,
  // so that an error response taken before a core reset still reaches
  // the register block; both sources are cleared by the reset.
  always_ff @(posedge clk) begin
    error_q1 <= read_error | write_error;
    error_q2 <= error_q1;
  end

  assign err_pulse = error_q1 | error_q2;

  // ====================================================================
  // Read requests
  // ====================================================================

  hdr_fetch_ar u_ar (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .load           (start_accept),
    .setup          (setup),
    .issue_en       (issue_en),
    .accept_en      (accept_en),
    .base_raw       (reg_raw_cur),
    .base_luma      (reg_luma_cur),
    .base_luma_prev (reg_luma_prev),
    .base_vec_prev  (reg_vec_prev),
    .width          (cfg_width),
    .height         (cfg_height),
    .width_m1       (width_m1),
    .pairs          (pairs),
    .row_beats      (row_beats),
    .total          (total),
    .strip_total    (pass_total),
    .above_total    (above_total),
    .luma_free      (luma_free),
    .cur_free       (cur_free),
    .luma_written   (luma_written),
    .above_pop      (above_pop),
    .win_free       (win_free),
    .me_tiles       (me_tiles),
    .creq_valid     (creq_valid),
    .creq_addr      (creq_addr),
    .creq_ready     (creq_ready),
    .burst_done     (burst_done),
    .reads_idle     (reads_idle),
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
    .m_axi_arready  (m_axi_arready)
  );

  // ====================================================================
  // Read responses
  // ====================================================================

  hdr_fetch_r u_r (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .setup        (setup),
    .discard      (discard),
    .height       (cfg_height),
    .width_m1     (width_m1),
    .pairs        (pairs),
    .row_beats    (row_beats),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .raw_ready    (raw_ready),
    .above_valid  (above_valid),
    .above_data   (above_data),
    .above_ready  (above_ready),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_strip    (win_strip),
    .win_trow     (win_trow),
    .win_last     (win_last),
    .win_ready    (win_ready),
    .pvec_valid   (pvec_valid),
    .pvec_data    (pvec_data),
    .pvec_macro   (pvec_macro),
    .pvec_beat    (pvec_beat),
    .pvec_last    (pvec_last),
    .pvec_ready   (pvec_ready),
    .cdat_valid   (cdat_valid),
    .cdat_data    (cdat_data),
    .cdat_ready   (cdat_ready),
    .burst_done   (burst_done),
    .resp_error   (read_error)
  );

  // ====================================================================
  // Writes
  // ====================================================================

  hdr_fetch_w u_w (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .scan_en       (scan_en),
    .load          (start_accept),
    .lower_skip    (lower_skip),
    .issue_en      (issue_en),
    .accept_en     (accept_en),
    .base_hdr      (reg_hdr_out),
    .base_luma     (reg_luma_cur),
    .base_vec      (reg_vec_cur),
    .width         (cfg_width),
    .height        (cfg_height),
    .width_m1      (width_m1),
    .pairs         (pairs),
    .row_beats     (row_beats),
    .hwb_valid     (hwb_valid),
    .hwb_data      (hwb_data),
    .hwb_ready     (hwb_ready),
    .lwb_valid     (lwb_valid),
    .lwb_data      (lwb_data),
    .lwb_ready     (lwb_ready),
    .vwb_valid     (vwb_valid),
    .vwb_data      (vwb_data),
    .vwb_ready     (vwb_ready),
    .hdr_written   (hdr_written),
    .luma_written  (luma_written),
    .vec_written   (vec_written),
    .resp_error    (write_error),
    .writes_idle   (writes_idle),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

endmodule
