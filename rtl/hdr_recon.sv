// ----------------------------------------------------------------------
// hdr_recon.sv
// Motion-compensated HDR reconstructor, top level
// ----------------------------------------------------------------------

module hdr_recon (
  input  logic           clk,
  input  logic           ctrl_phase,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // NoC read master
  output logic [5:0]     m_axi_arid,
  output logic [39:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic [3:0]     m_axi_arqos,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic [5:0]     m_axi_rid,
  input  logic [255:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,

  // NoC write master
  output logic [5:0]     m_axi_awid,
  output logic [39:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_awlock,
  output logic [3:0]     m_axi_awcache,
  output logic [2:0]     m_axi_awprot,
  output logic [3:0]     m_axi_awqos,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [255:0]   m_axi_wdata,
  output logic [31:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [5:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,

  // Register port
  input  logic [11:0]    s_axil_awaddr,
  input  logic [2:0]     s_axil_awprot,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic [2:0]     s_axil_arprot,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic           irq
);

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk_ctrl;
  logic core_rst;
  logic ctrl_rst;
  logic ctrl_rst_core;
  logic flush;
  logic unit_rst;

  hdr_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .ctrl_phase    (ctrl_phase),
    .test_mode     (test_mode),
    .clk_ctrl      (clk_ctrl),
    .core_rst      (core_rst),
    .ctrl_rst      (ctrl_rst),
    .ctrl_rst_core (ctrl_rst_core)
  );

  assign unit_rst = core_rst || flush;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ====================================================================
  // Registers
  // ====================================================================

  logic        start_toggle;
  logic        core_busy;
  logic        done_toggle;
  logic        err_pulse;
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

  logic        regs_awready;
  logic        regs_wready;
  logic        regs_bvalid;
  logic        regs_arready;
  logic        regs_rvalid;

  hdr_regs u_regs (
    .clk            (clk_ctrl),
    .rst            (ctrl_rst),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (regs_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (regs_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (regs_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (regs_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (regs_rvalid),
    .s_axil_rready  (s_axil_rready),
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

  // The synchronized reset asserts asynchronously, so these gates hold
  // the handshakes low from the asserting edge of ctrl_rst_n.
  assign s_axil_awready = regs_awready && !ctrl_rst;
  assign s_axil_wready  = regs_wready && !ctrl_rst;
  assign s_axil_bvalid  = regs_bvalid && !ctrl_rst;
  assign s_axil_arready = regs_arready && !ctrl_rst;
  assign s_axil_rvalid  = regs_rvalid && !ctrl_rst;

  // ====================================================================
  // Fetch and write-back
  // ====================================================================

  logic         frame_start;
  logic [9:0]   cfg_width;
  logic [9:0]   cfg_height;
  logic [39:0]  cfg_raw_prev;
  logic [15:0]  cfg_luma_gain;
  logic [15:0]  cfg_xgain;
  logic [15:0]  cfg_gain_l;
  logic [15:0]  cfg_gain_s;
  logic [11:0]  cfg_sat_hi;
  logic [7:0]   cfg_sat_slope;
  logic [11:0]  cfg_tol;
  logic [7:0]   cfg_pen_s;
  logic [7:0]   cfg_pen_t;
  logic [7:0]   cfg_pen_u;
  logic [15:0]  cfg_seed;
  logic         cfg_cur_long;

  logic         raw_valid;
  logic [255:0] raw_data;
  logic         raw_ready;
  logic         luma_raw_valid;
  logic         luma_raw_ready;
  logic         merge_raw_valid;
  logic         merge_raw_ready;

  logic         lwb_valid;
  logic [127:0] lwb_data;
  logic         lwb_ready;
  logic         luma_free;

  logic         above_valid;
  logic [127:0] above_data;
  logic         above_ready;
  logic         above_pop;

  logic         win_valid;
  logic [255:0] win_data;
  logic [4:0]   win_strip;
  logic [3:0]   win_trow;
  logic         win_last;
  logic         win_ready;
  logic         win_free;

  logic         pvec_valid;
  logic [255:0] pvec_data;
  logic [1:0]   pvec_macro;
  logic [6:0]   pvec_beat;
  logic         pvec_last;
  logic         pvec_ready;
  logic [19:0]  me_tiles;

  logic         vwb_valid;
  logic [31:0]  vwb_data;
  logic         vwb_ready;

  logic         creq_valid;
  logic [39:0]  creq_addr;
  logic         creq_ready;
  logic         cdat_valid;
  logic [255:0] cdat_data;
  logic         cdat_ready;
  logic         cur_free;

  logic         hwb_valid;
  logic [255:0] hwb_data;
  logic         hwb_ready;

  logic         fetch_arvalid;
  logic         fetch_rready;
  logic         fetch_awvalid;
  logic         fetch_wvalid;
  logic         fetch_bready;

  hdr_fetch u_fetch (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ctrl_rst      (ctrl_rst_core),
    .reg_width     (reg_width),
    .reg_height    (reg_height),
    .reg_raw_cur   (reg_raw_cur),
    .reg_raw_prev  (reg_raw_prev),
    .reg_luma_cur  (reg_luma_cur),
    .reg_luma_prev (reg_luma_prev),
    .reg_vec_cur   (reg_vec_cur),
    .reg_vec_prev  (reg_vec_prev),
    .reg_hdr_out   (reg_hdr_out),
    .reg_luma_gain (reg_luma_gain),
    .reg_xgain     (reg_xgain),
    .reg_gain_l    (reg_gain_l),
    .reg_gain_s    (reg_gain_s),
    .reg_sat_hi    (reg_sat_hi),
    .reg_sat_slope (reg_sat_slope),
    .reg_tol       (reg_tol),
    .reg_pen_s     (reg_pen_s),
    .reg_pen_t     (reg_pen_t),
    .reg_pen_u     (reg_pen_u),
    .reg_seed      (reg_seed),
    .reg_cur_long  (reg_cur_long),
    .start_toggle  (start_toggle),
    .core_busy     (core_busy),
    .done_toggle   (done_toggle),
    .err_pulse     (err_pulse),
    .tiles_done    (tiles_done),
    .frame_cycles  (frame_cycles),
    .frame_start   (frame_start),
    .flush         (flush),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_raw_prev  (cfg_raw_prev),
    .cfg_luma_gain (cfg_luma_gain),
    .cfg_xgain     (cfg_xgain),
    .cfg_gain_l    (cfg_gain_l),
    .cfg_gain_s    (cfg_gain_s),
    .cfg_sat_hi    (cfg_sat_hi),
    .cfg_sat_slope (cfg_sat_slope),
    .cfg_tol       (cfg_tol),
    .cfg_pen_s     (cfg_pen_s),
    .cfg_pen_t     (cfg_pen_t),
    .cfg_pen_u     (cfg_pen_u),
    .cfg_seed      (cfg_seed),
    .cfg_cur_long  (cfg_cur_long),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data),
    .raw_ready     (raw_ready),
    .lwb_valid     (lwb_valid),
    .lwb_data      (lwb_data),
    .lwb_ready     (lwb_ready),
    .luma_free     (luma_free),
    .above_valid   (above_valid),
    .above_data    (above_data),
    .above_ready   (above_ready),
    .above_pop     (above_pop),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .win_strip     (win_strip),
    .win_trow      (win_trow),
    .win_last      (win_last),
    .win_ready     (win_ready),
    .win_free      (win_free),
    .pvec_valid    (pvec_valid),
    .pvec_data     (pvec_data),
    .pvec_macro    (pvec_macro),
    .pvec_beat     (pvec_beat),
    .pvec_last     (pvec_last),
    .pvec_ready    (pvec_ready),
    .me_tiles      (me_tiles),
    .vwb_valid     (vwb_valid),
    .vwb_data      (vwb_data),
    .vwb_ready     (vwb_ready),
    .creq_valid    (creq_valid),
    .creq_addr     (creq_addr),
    .creq_ready    (creq_ready),
    .cdat_valid    (cdat_valid),
    .cdat_data     (cdat_data),
    .cdat_ready    (cdat_ready),
    .cur_free      (cur_free),
    .hwb_valid     (hwb_valid),
    .hwb_data      (hwb_data),
    .hwb_ready     (hwb_ready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (fetch_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (fetch_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (fetch_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (fetch_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (fetch_bready)
  );

  // Held low from the asserting edge of rst_n, as on the register port
  assign m_axi_arvalid = fetch_arvalid && !core_rst;
  assign m_axi_rready  = fetch_rready && !core_rst;
  assign m_axi_awvalid = fetch_awvalid && !core_rst;
  assign m_axi_wvalid  = fetch_wvalid && !core_rst;
  assign m_axi_bready  = fetch_bready && !core_rst;

  // ====================================================================
  // Raw beat fan-out
  // ====================================================================

  // Luma and merge each take a beat only when the other can take it too.
  // Neither unit's raw_ready may depend on its raw_valid, or this closes
  // a loop.
  assign raw_ready       = luma_raw_ready && merge_raw_ready;
  assign luma_raw_valid  = raw_valid && merge_raw_ready;
  assign merge_raw_valid = raw_valid && luma_raw_ready;

  // ====================================================================
  // Luma extraction
  // ====================================================================

  logic         luma_valid;
  logic [127:0] luma_data;
  logic         luma_ready;

  hdr_luma u_luma (
    .clk           (clk),
    .rst           (unit_rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_luma_gain (cfg_luma_gain),
    .raw_valid     (luma_raw_valid),
    .raw_data      (raw_data),
    .raw_ready     (luma_raw_ready),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_ready    (luma_ready),
    .lwb_valid     (lwb_valid),
    .lwb_data      (lwb_data),
    .lwb_ready     (lwb_ready),
    .luma_free     (luma_free)
  );

  // ====================================================================
  // Motion estimator
  // ====================================================================

  logic        mv_valid;
  logic [15:0] mv_self;
  logic [15:0] mv_nbr;
  logic        mv_ready;

  hdr_me u_me (
    .clk         (clk),
    .rst         (unit_rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .cfg_width   (cfg_width),
    .cfg_height  (cfg_height),
    .cfg_pen_s   (cfg_pen_s),
    .cfg_pen_t   (cfg_pen_t),
    .cfg_pen_u   (cfg_pen_u),
    .cfg_seed    (cfg_seed),
    .luma_valid  (luma_valid),
    .luma_data   (luma_data),
    .luma_ready  (luma_ready),
    .above_valid (above_valid),
    .above_data  (above_data),
    .above_ready (above_ready),
    .above_pop   (above_pop),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_strip   (win_strip),
    .win_trow    (win_trow),
    .win_last    (win_last),
    .win_ready   (win_ready),
    .win_free    (win_free),
    .pvec_valid  (pvec_valid),
    .pvec_data   (pvec_data),
    .pvec_macro  (pvec_macro),
    .pvec_beat   (pvec_beat),
    .pvec_last   (pvec_last),
    .pvec_ready  (pvec_ready),
    .me_tiles    (me_tiles),
    .vwb_valid   (vwb_valid),
    .vwb_data    (vwb_data),
    .vwb_ready   (vwb_ready),
    .mv_valid    (mv_valid),
    .mv_self     (mv_self),
    .mv_nbr      (mv_nbr),
    .mv_ready    (mv_ready)
  );

  // ====================================================================
  // Compensator
  // ====================================================================

  logic         cur_rd_valid;
  logic [7:0]   cur_rd_addr;
  logic         cur_rd_ready;
  logic         cur_rd_data_valid;
  logic [127:0] cur_rd_data;

  logic         px_valid;
  logic [47:0]  px_cur;
  logic [47:0]  px_syn;
  logic         px_ready;

  hdr_comp u_comp (
    .clk               (clk),
    .rst               (unit_rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_raw_prev      (cfg_raw_prev),
    .cfg_xgain         (cfg_xgain),
    .cfg_tol           (cfg_tol),
    .mv_valid          (mv_valid),
    .mv_self           (mv_self),
    .mv_nbr            (mv_nbr),
    .mv_ready          (mv_ready),
    .creq_valid        (creq_valid),
    .creq_addr         (creq_addr),
    .creq_ready        (creq_ready),
    .cdat_valid        (cdat_valid),
    .cdat_data         (cdat_data),
    .cdat_ready        (cdat_ready),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_addr       (cur_rd_addr),
    .cur_rd_ready      (cur_rd_ready),
    .cur_rd_data_valid (cur_rd_data_valid),
    .cur_rd_data       (cur_rd_data),
    .cur_free          (cur_free),
    .px_valid          (px_valid),
    .px_cur            (px_cur),
    .px_syn            (px_syn),
    .px_ready          (px_ready)
  );

  // ====================================================================
  // HDR merge
  // ====================================================================

  hdr_merge u_merge (
    .clk               (clk),
    .rst               (unit_rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_cur_long      (cfg_cur_long),
    .cfg_gain_l        (cfg_gain_l),
    .cfg_gain_s        (cfg_gain_s),
    .cfg_sat_hi        (cfg_sat_hi),
    .cfg_sat_slope     (cfg_sat_slope),
    .raw_valid         (merge_raw_valid),
    .raw_data          (raw_data),
    .raw_ready         (merge_raw_ready),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_addr       (cur_rd_addr),
    .cur_rd_ready      (cur_rd_ready),
    .cur_rd_data_valid (cur_rd_data_valid),
    .cur_rd_data       (cur_rd_data),
    .px_valid          (px_valid),
    .px_cur            (px_cur),
    .px_syn            (px_syn),
    .px_ready          (px_ready),
    .hwb_valid         (hwb_valid),
    .hwb_data          (hwb_data),
    .hwb_ready         (hwb_ready)
  );

endmodule
