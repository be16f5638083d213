// ----------------------------------------------------------------------
// hdr_status_tb.sv
// Status and frame counters across a core reset
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module hdr_status_tb;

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
  logic ctrl_rst_core;
  int   cycle      = 0;

  always #CLK_HALF_PS clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fabric phase: high in the core cycle before every control edge
  always_ff @(posedge clk) begin
    ctrl_phase <= !ctrl_phase;
  end

  hdr_clkrst u_clkrst (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .ctrl_phase    (ctrl_phase),
    .test_mode     (1'b0),
    .clk_ctrl      (clk_ctrl),
    .core_rst      (core_rst),
    .ctrl_rst      (ctrl_rst),
    .ctrl_rst_core (ctrl_rst_core)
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

  logic        regs_awready;
  logic        regs_wready;
  logic        regs_bvalid;
  logic        regs_arready;
  logic        regs_rvalid;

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

  hdr_regs u_regs (
    .clk            (clk_ctrl),
    .rst            (ctrl_rst),
    .scan_en        (1'b0),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (regs_awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (regs_wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (regs_bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (regs_arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (regs_rvalid),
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

  // Register port held in control reset, as at the top level
  assign awready = regs_awready && !ctrl_rst;
  assign wready  = regs_wready && !ctrl_rst;
  assign bvalid  = regs_bvalid && !ctrl_rst;
  assign arready = regs_arready && !ctrl_rst;
  assign rvalid  = regs_rvalid && !ctrl_rst;

  // ====================================================================
  // Fetch and write-back
  // ====================================================================

  logic              frame_start;
  logic              flush;
  logic              unit_rst;

  logic              raw_valid;
  logic [255:0]      raw_data;
  logic              raw_ready   = 1'b0;
  logic              lwb_valid   = 1'b0;
  logic [127:0]      lwb_data    = '0;
  logic              lwb_ready;
  logic              luma_free   = 1'b0;
  logic              above_valid;
  logic [127:0]      above_data;
  logic              above_ready = 1'b0;
  logic              above_pop   = 1'b0;
  logic              win_valid;
  logic [255:0]      win_data;
  logic [4:0]        win_strip;
  logic [3:0]        win_trow;
  logic              win_last;
  logic              win_ready   = 1'b0;
  logic              win_free    = 1'b0;
  logic              pvec_valid;
  logic [255:0]      pvec_data;
  logic [1:0]        pvec_macro;
  logic [6:0]        pvec_beat;
  logic              pvec_last;
  logic              pvec_ready  = 1'b0;
  logic [19:0]       me_tiles    = '0;
  logic              vwb_valid   = 1'b0;
  logic [31:0]       vwb_data    = '0;
  logic              vwb_ready;
  logic              creq_valid  = 1'b0;
  logic [39:0]       creq_addr   = '0;
  logic              creq_ready;
  logic              cdat_valid;
  logic [255:0]      cdat_data;
  logic              cdat_ready  = 1'b0;
  logic              cur_free    = 1'b0;
  logic              hwb_valid   = 1'b0;
  logic [255:0]      hwb_data    = '0;
  logic              hwb_ready;

  logic [5:0]        arid;
  logic [39:0]       araddr_m;
  logic [7:0]        arlen;
  logic              fetch_arvalid;
  logic              m_arvalid;
  logic              m_arready = 1'b0;
  logic [5:0]        rid       = '0;
  logic [255:0]      rdata_m   = '0;
  logic [1:0]        rresp_m   = '0;
  logic              rlast     = 1'b0;
  logic              m_rvalid  = 1'b0;
  logic              fetch_rready;
  logic              m_rready;
  logic [5:0]        awid;
  logic [39:0]       awaddr_m;
  logic [7:0]        awlen;
  logic              fetch_awvalid;
  logic              m_awvalid;
  logic              m_awready = 1'b0;
  logic [255:0]      wdata_m;
  logic [31:0]       wstrb_m;
  logic              wlast;
  logic              fetch_wvalid;
  logic              m_wvalid;
  logic              m_wready  = 1'b0;
  logic [5:0]        bid       = '0;
  logic [1:0]        bresp_m   = '0;
  logic              m_bvalid  = 1'b0;
  logic              fetch_bready;
  logic              m_bready;

  hdr_fetch u_fetch (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (1'b0),
    .ctrl_rst       (ctrl_rst_core),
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
    .reg_cur_long   (reg_cur_long),
    .start_toggle   (start_toggle),
    .core_busy      (core_busy),
    .done_toggle    (done_toggle),
    .err_pulse      (err_pulse),
    .tiles_done     (tiles_done),
    .frame_cycles   (frame_cycles),
    .frame_start    (frame_start),
    .flush          (flush),
    .cfg_width      (),
    .cfg_height     (),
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
    .cfg_cur_long   (),
    .raw_valid      (raw_valid),
    .raw_data       (raw_data),
    .raw_ready      (raw_ready),
    .lwb_valid      (lwb_valid),
    .lwb_data       (lwb_data),
    .lwb_ready      (lwb_ready),
    .luma_free      (luma_free),
    .above_valid    (above_valid),
    .above_data     (above_data),
    .above_ready    (above_ready),
    .above_pop      (above_pop),
    .win_valid      (win_valid),
    .win_data       (win_data),
    .win_strip      (win_strip),
    .win_trow       (win_trow),
    .win_last       (win_last),
    .win_ready      (win_ready),
    .win_free       (win_free),
    .pvec_valid     (pvec_valid),
    .pvec_data      (pvec_data),
    .pvec_macro     (pvec_macro),
    .pvec_beat      (pvec_beat),
    .pvec_last      (pvec_last),
    .pvec_ready     (pvec_ready),
    .me_tiles       (me_tiles),
    .vwb_valid      (vwb_valid),
    .vwb_data       (vwb_data),
    .vwb_ready      (vwb_ready),
    .creq_valid     (creq_valid),
    .creq_addr      (creq_addr),
    .creq_ready     (creq_ready),
    .cdat_valid     (cdat_valid),
    .cdat_data      (cdat_data),
    .cdat_ready     (cdat_ready),
    .cur_free       (cur_free),
    .hwb_valid      (hwb_valid),
    .hwb_data       (hwb_data),
    .hwb_ready      (hwb_ready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr_m),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arlock   (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_arvalid  (fetch_arvalid),
    .m_axi_arready  (m_arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata_m),
    .m_axi_rresp    (rresp_m),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (m_rvalid),
    .m_axi_rready   (fetch_rready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr_m),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awlock   (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awqos    (),
    .m_axi_awvalid  (fetch_awvalid),
    .m_axi_awready  (m_awready),
    .m_axi_wdata    (wdata_m),
    .m_axi_wstrb    (wstrb_m),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (fetch_wvalid),
    .m_axi_wready   (m_wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp_m),
    .m_axi_bvalid   (m_bvalid),
    .m_axi_bready   (fetch_bready)
  );

  // NoC port held in core reset, as at the top level
  assign m_arvalid = fetch_arvalid && !core_rst;
  assign m_rready  = fetch_rready && !core_rst;
  assign m_awvalid = fetch_awvalid && !core_rst;
  assign m_wvalid  = fetch_wvalid && !core_rst;
  assign m_bready  = fetch_bready && !core_rst;

  assign unit_rst = core_rst || flush;

  // ====================================================================
  // Frame geometry and walk order
  // ====================================================================

  int     fw;
  int     fh;
  int     ftotal;
  int     fpairs;
  int     frow_beats;
  longint b_raw_prev;
  int     walk_tx[$];
  int     walk_ty[$];

  function automatic bit pass_two_rows(input int p);
    return 2 * p + 1 < fh;
  endfunction

  function automatic bit pass_fetches(input int p);
    return p == 0 || 2 * p + 1 < fh;
  endfunction

  function automatic void build_walk(input int w, input int h, input logic [27:0] raw_prev);
    fw         = w;
    fh         = h;
    ftotal     = w * h;
    fpairs     = (h + 1) / 2;
    frow_beats = w / 8;
    b_raw_prev = longint'(raw_prev) << 7;
    walk_tx.delete();
    walk_ty.delete();
    for (int p = 0; p < fpairs; p++) begin
      for (int tx = 0; tx < fw; tx++) begin
        for (int ty = 2 * p; ty < 2 * p + 2 && ty < fh; ty++) begin
          walk_tx.push_back(tx);
          walk_ty.push_back(ty);
        end
      end
    end
  endfunction

  function automatic logic [255:0] pattern(input longint beat);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) begin
      d[32*k +: 32] = 32'(beat) * 32'h9E3779B1 ^ 32'(k) * 32'h85EBCA6B ^ 32'h5A5A0000;
    end
    return d;
  endfunction

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  // ====================================================================
  // Memory and NoC models
  // ====================================================================

  // Reads return a pattern of the beat address and writes are answered
  // without storing, since only the frame's progress is observed here.
  typedef struct {
    logic [255:0] data;
    logic         last;
    int           due;
    int           id;
  } rbeat_t;

  typedef struct {
    int id;
    int len;
  } aw_t;

  typedef struct {
    int due;
    int id;
  } bresp_t;

  rbeat_t rq[$];
  aw_t    awq[$];
  int     wq_beats = 0;
  bresp_t bq[$];

  int ready_pct   = 70;
  int lat_max     = 40;
  int r_lat_min   = 4;
  int b_lat_min   = 4;
  int r_err_beat  = -1;
  int b_hold_hdr  = -1;

  int r_beats      = 0;
  bit r_err_given  = 1'b0;
  int hdr_b        = 0;
  int last_b_cycle = 0;

  // The adjacent NoC port is reset with rst_n
  function automatic void noc_reset();
    rq.delete();
    awq.delete();
    bq.delete();
    wq_beats = 0;
    m_rvalid = 1'b0;
    m_bvalid = 1'b0;
  endfunction

  task automatic model_ar();
    rbeat_t r;
    int     lat;
    if (!(m_arvalid && m_arready)) return;
    lat = r_lat_min + int'($urandom % lat_max);
    for (int k = 0; k <= int'(arlen); k++) begin
      r.data = pattern(longint'(araddr_m >> 5) + k);
      r.last = (k == int'(arlen));
      r.due  = cycle + lat;
      r.id   = int'(arid);
      rq.push_back(r);
    end
  endtask

  function automatic int r_head(input int id);
    for (int i = 0; i < rq.size(); i++) begin
      if (rq[i].id == id) return i;
    end
    return -1;
  endfunction

  task automatic model_r();
    int ready_heads[$];
    int pick;
    int head;
    if (m_rvalid && m_rready) begin
      if (rresp_m != 2'b00) r_err_given = 1'b1;
      rq.delete(r_head(int'(rid)));
      r_beats++;
      m_rvalid <= 1'b0;
    end else if (m_rvalid) begin
      return;
    end
    for (int i = 0; i < 5; i++) begin
      head = r_head(i);
      if (head >= 0 && rq[head].due <= cycle) ready_heads.push_back(head);
    end
    if (ready_heads.size() == 0 || !chance(85)) return;
    pick = ready_heads[$urandom % ready_heads.size()];
    m_rvalid <= 1'b1;
    rid      <= 6'(rq[pick].id);
    rdata_m  <= rq[pick].data;
    rlast    <= rq[pick].last;
    rresp_m  <= (r_beats == r_err_beat) ? 2'b10 : 2'b00;
  endtask

  task automatic model_aw_w();
    aw_t    aw;
    bresp_t b;
    if (m_awvalid && m_awready) begin
      aw.id  = int'(awid);
      aw.len = int'(awlen);
      awq.push_back(aw);
    end
    if (m_wvalid && m_wready) begin
      wq_beats++;
    end
    while (awq.size() > 0 && wq_beats >= awq[0].len + 1) begin
      aw = awq.pop_front();
      wq_beats -= aw.len + 1;
      b.due = cycle + b_lat_min + int'($urandom % lat_max);
      b.id  = aw.id;
      bq.push_back(b);
    end
  endtask

  function automatic int b_head(input int id);
    for (int i = 0; i < bq.size(); i++) begin
      if (bq[i].id == id) return i;
    end
    return -1;
  endfunction

  task automatic model_b();
    int ready_ids[$];
    int head;
    if (m_bvalid && m_bready) begin
      bq.delete(b_head(int'(bid)));
      if (bid == 6'd0) hdr_b++;
      last_b_cycle = cycle;
      m_bvalid <= 1'b0;
    end else if (m_bvalid) begin
      return;
    end
    if (b_hold_hdr >= 0 && hdr_b >= b_hold_hdr) return;
    for (int i = 0; i < 3; i++) begin
      head = b_head(i);
      if (head >= 0 && bq[head].due <= cycle) ready_ids.push_back(i);
    end
    if (ready_ids.size() == 0 || !chance(80)) return;
    m_bvalid <= 1'b1;
    bid      <= 6'(ready_ids[$urandom % ready_ids.size()]);
    bresp_m  <= 2'b00;
  endtask

  // ====================================================================
  // Luma, estimator, compensator and merge models
  // ====================================================================

  // Credits and handshakes as in the fetch unit testbench, without its
  // data and order checks
  int vwb_q[$];
  int mv_q[$];
  int merge_q[$];

  int raw_rx;
  int lwb_tx;
  int luma_freed;
  int above_rx;
  int strips_rx;
  int groups_rx;
  int me_tile;
  int me_busy;
  int pend_above_pop;
  int pend_win_free;
  int pend_cur_free;
  int comp_req_sent;
  int comp_req_tile;
  int comp_data_rx;
  int merge_beat;
  int unsigned lfsr = 32'h1;

  function automatic void reset_units();
    vwb_q.delete();
    mv_q.delete();
    merge_q.delete();
    raw_rx         = 0;
    lwb_tx         = 0;
    luma_freed     = 0;
    above_rx       = 0;
    strips_rx      = 0;
    groups_rx      = 0;
    me_tile        = 0;
    me_busy        = 0;
    pend_above_pop = 0;
    pend_win_free  = 0;
    pend_cur_free  = 0;
    comp_req_sent  = 0;
    comp_req_tile  = 0;
    comp_data_rx   = 0;
    merge_beat     = 0;
    me_tiles       <= '0;
    raw_ready      <= 1'b0;
    lwb_valid      <= 1'b0;
    luma_free      <= 1'b0;
    above_ready    <= 1'b0;
    above_pop      <= 1'b0;
    win_ready      <= 1'b0;
    win_free       <= 1'b0;
    pvec_ready     <= 1'b0;
    vwb_valid      <= 1'b0;
    creq_valid     <= 1'b0;
    cdat_ready     <= 1'b0;
    cur_free       <= 1'b0;
    hwb_valid      <= 1'b0;
  endfunction

  function automatic int next_rand();
    lfsr = lfsr * 1103515245 + 12345;
    return int'(lfsr >> 8);
  endfunction

  task automatic model_luma();
    if (raw_valid && raw_ready) raw_rx++;
    if (lwb_valid && lwb_ready) lwb_tx++;
    if (luma_free) luma_freed++;
    luma_free <= 1'b0;
    if (luma_freed < lwb_tx && luma_freed < me_tile && !luma_free) begin
      luma_free <= 1'b1;
    end
    raw_ready <= chance(ready_pct);
    if (lwb_tx < raw_rx / 4 && chance(ready_pct)) begin
      lwb_valid <= 1'b1;
      lwb_data  <= 128'(lwb_tx);
    end else begin
      lwb_valid <= 1'b0;
    end
  endtask

  task automatic model_me();
    int tx;
    int ty;
    int p;
    int need_strip;
    int need_group;
    bit above_in;
    bit vectors_in;
    if (above_valid && above_ready) above_rx++;
    if (win_valid && win_ready && win_last) strips_rx++;
    if (pvec_valid && pvec_ready && pvec_last) groups_rx++;
    if (vwb_valid && vwb_ready) void'(vwb_q.pop_front());

    // Tile slot
    if (me_busy > 0) begin
      me_busy--;
      if (me_busy == 0) begin
        tx = walk_tx[me_tile];
        ty = walk_ty[me_tile];
        if (ty % 2 == 0 && ty > 0) pend_above_pop++;
        if (ty % 2 == 1 || !pass_two_rows(ty / 2)) begin
          if (tx >= 13) pend_win_free++;
          if (tx == fw - 1) pend_win_free += 13;
        end
        vwb_q.push_back(me_tile);
        mv_q.push_back(me_tile);
        me_tile++;
      end
    end else if (me_tile < ftotal) begin
      tx = walk_tx[me_tile];
      ty = walk_ty[me_tile];
      p  = ty / 2;
      need_strip = p * fw + ((tx + 12 > fw - 1) ? fw - 1 : tx + 12);
      need_group = p * frow_beats + (((tx + 1 > fw - 1) ? fw - 1 : tx + 1) >> 3);
      above_in   = (ty % 2 == 1) || ty == 0 || above_rx > (p - 1) * fw + tx;
      vectors_in = !pass_fetches(p) || groups_rx > need_group;
      if (raw_rx / 4 > me_tile && above_in && strips_rx > need_strip && vectors_in &&
          vwb_q.size() < 4 && mv_q.size() < 16) begin
        me_busy = 4 + int'($urandom % 24);
        me_tiles <= 20'(me_tile + 1);
      end
    end

    above_pop <= 1'b0;
    win_free  <= 1'b0;
    if (pend_above_pop > 0) begin
      above_pop <= 1'b1;
      pend_above_pop--;
    end
    if (pend_win_free > 0) begin
      win_free <= 1'b1;
      pend_win_free--;
    end
    above_ready <= chance(ready_pct + 20);
    win_ready   <= chance(ready_pct + 10);
    pvec_ready  <= chance(ready_pct);
    if (vwb_q.size() > 0 && chance(ready_pct)) begin
      vwb_valid <= 1'b1;
      vwb_data  <= 32'(vwb_q[0]);
    end else begin
      vwb_valid <= 1'b0;
    end
  endtask

  task automatic model_comp();
    if (creq_valid && creq_ready) begin
      comp_req_sent++;
      if (comp_req_sent == 8) begin
        comp_req_sent = 0;
        comp_req_tile++;
      end
    end
    if (cdat_valid && cdat_ready) begin
      comp_data_rx++;
      if (comp_data_rx == 8) begin
        comp_data_rx = 0;
        comp_req_tile--;
        merge_q.push_back(mv_q.pop_front());
        pend_cur_free++;
      end
    end
    cur_free <= 1'b0;
    if (pend_cur_free > 0) begin
      cur_free <= 1'b1;
      pend_cur_free--;
    end
    if (comp_req_tile < mv_q.size() && !(creq_valid && !creq_ready) && chance(ready_pct)) begin
      creq_valid <= 1'b1;
      creq_addr  <= 40'(b_raw_prev + longint'(next_rand() % (ftotal * 4))) << 5;
    end else if (!(creq_valid && !creq_ready)) begin
      creq_valid <= 1'b0;
    end
    cdat_ready <= chance(ready_pct);

    if (hwb_valid && hwb_ready) begin
      merge_beat++;
      if (merge_beat == 4) begin
        merge_beat = 0;
        void'(merge_q.pop_front());
      end
    end
    if (merge_q.size() > 0 && chance(ready_pct)) begin
      hwb_valid <= 1'b1;
      hwb_data  <= {224'd0, 32'(merge_q[0] * 4 + merge_beat)};
    end else begin
      hwb_valid <= 1'b0;
    end
  endtask

  // The units behind the fetch unit are reset with it, and at each frame
  // start
  always @(posedge clk) begin
    model_ar();
    model_r();
    model_aw_w();
    model_b();
    if (unit_rst || frame_start) begin
      reset_units();
    end else begin
      model_luma();
      model_me();
      model_comp();
    end
    m_arready <= chance(ready_pct);
    m_awready <= chance(ready_pct);
    m_wready  <= chance(ready_pct);
  end

  // ====================================================================
  // Busy cycles and control edges
  // ====================================================================

  // busy_start is the core cycle in which the core leaves idle after an
  // accepted START, sampled in the middle of each cycle
  int   busy_start = -1;
  logic busy_prev  = 1'b0;
  time  ctrl_edge_at = 0;

  always @(negedge clk) begin
    if (core_busy && !busy_prev) busy_start = cycle;
    busy_prev = core_busy;
  end

  always @(posedge clk_ctrl) begin
    ctrl_edge_at = $time;
  end

  // ====================================================================
  // Register port tasks
  // ====================================================================

  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] STATUS    = 12'h008;
  localparam logic [11:0] SIZE      = 12'h00C;
  localparam logic [11:0] RAW_CUR   = 12'h010;
  localparam logic [11:0] RAW_PREV  = 12'h014;
  localparam logic [11:0] LUMA_CUR  = 12'h018;
  localparam logic [11:0] LUMA_PREV = 12'h01C;
  localparam logic [11:0] VEC_CUR   = 12'h020;
  localparam logic [11:0] VEC_PREV  = 12'h024;
  localparam logic [11:0] HDR_OUT   = 12'h028;
  localparam logic [11:0] TILES     = 12'h050;
  localparam logic [11:0] CYCLES    = 12'h054;

  localparam logic [31:0] DONE      = 32'h02;
  localparam logic [31:0] AXI_ERR   = 32'h04;
  localparam logic [31:0] ABORT     = 32'h10;

  // Problems of the sequence itself, reported with the case
  string note;

  // Inputs change at the falling edge of clk_ctrl
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_ctrl);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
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
    if (bresp != 2'b00) note = $sformatf("%s write %03h answered %0d;", note, addr, bresp);
    @(negedge clk_ctrl);
    bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_ctrl);
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!arready) @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_ctrl);
    data = rdata;
    if (rresp != 2'b00) note = $sformatf("%s read %03h answered %0d;", note, addr, rresp);
    @(negedge clk_ctrl);
    rready = 1'b0;
  endtask

  // ====================================================================
  // Frame sequence
  // ====================================================================

  task automatic both_resets();
    @(negedge clk);
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    noc_reset();
    repeat (16) @(negedge clk);
    rst_n      = 1'b1;
    ctrl_rst_n = 1'b1;
    while (core_rst || ctrl_rst) @(negedge clk);
    repeat (4) @(negedge clk);
    r_err_beat = -1;
    b_hold_hdr = -1;
    note       = "";
  endtask

  task automatic configure(input int w, input int h, input logic [27:0] page);
    write_reg(SIZE, {6'd0, 10'(h), 6'd0, 10'(w)});
    write_reg(RAW_CUR,   {4'd0, page + 28'h0001000});
    write_reg(RAW_PREV,  {4'd0, page + 28'h0002000});
    write_reg(LUMA_CUR,  {4'd0, page + 28'h0003000});
    write_reg(LUMA_PREV, {4'd0, page + 28'h0004000});
    write_reg(VEC_CUR,   {4'd0, page + 28'h0005000});
    write_reg(VEC_PREV,  {4'd0, page + 28'h0006000});
    write_reg(HDR_OUT,   {4'd0, page + 28'h0007000});
    build_walk(w, h, page + 28'h0002000);
  endtask

  task automatic start_frame();
    int busy_before;
    busy_before = busy_start;
    r_beats     = 0;
    r_err_given = 1'b0;
    hdr_b       = 0;
    write_reg(CTRL, 32'h1);
    repeat (4) @(negedge clk);
    if (busy_start == busy_before || !core_busy) note = {note, " START not taken;"};
  endtask

  task automatic wait_done();
    logic [31:0] status;
    int          t0;
    t0     = cycle;
    status = '0;
    while (!status[1] && cycle - t0 < 40000) begin
      read_reg(STATUS, status);
      repeat (20) @(negedge clk);
    end
    if (!status[1]) note = {note, " frame did not complete;"};
  endtask

  // rst_n falls in the middle of a core cycle, with ctrl_phase low (the
  // cycle after a control edge) or high (the cycle before one)
  int drop_cycle = 0;

  task automatic drop_rst_n(input logic phase);
    @(negedge clk);
    while (ctrl_phase != phase) @(negedge clk);
    if ($time - ctrl_edge_at != ((phase == 1'b0) ? CLK_HALF_PS : 3 * CLK_HALF_PS)) begin
      note = {note, " control edge not where ctrl_phase places it;"};
    end
    rst_n      = 1'b0;
    drop_cycle = cycle;
    noc_reset();
  endtask

  task automatic release_rst_n(input int length);
    while (cycle - drop_cycle < length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic string verdict(input bit ok);
    return ok ? "PASS" : "FAIL";
  endfunction

  int cases  = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok, input string values);
    cases++;
    if (!ok || note != "") failed++;
    $display("case %-24s %s  %s%s", name, verdict(ok && note == ""), values,
             (note == "") ? "" : {"  bench:", note});
  endtask

  // ====================================================================
  // ABORT, not DONE, for a frame lost to rst_n
  // ====================================================================

  // prior 0: no frame completed since both resets; 1: one frame completed
  // and its DONE cleared; 2: one frame completed and its DONE left set.
  // With axi_err the lost frame's first read beat is answered SLVERR.
  task automatic abort_case(input string name, input logic phase, input int prior, input bit axi_err);
    logic [31:0] status;
    logic [31:0] want;
    both_resets();
    configure(24, 1, 28'h0100000);
    if (prior != 0) begin
      start_frame();
      wait_done();
      if (prior == 1) write_reg(STATUS, DONE);
    end
    if (axi_err) r_err_beat = 0;
    start_frame();
    while (cycle - busy_start < 100) @(negedge clk);
    if (axi_err && !r_err_given) note = {note, " error response not given before the reset;"};
    drop_rst_n(phase);
    release_rst_n(6);
    repeat (30) @(negedge clk);
    read_reg(STATUS, status);
    want = ABORT | ((prior == 2) ? DONE : 32'h0) | (axi_err ? AXI_ERR : 32'h0);
    report(name, status == want, $sformatf("STATUS 0x%02h  expected 0x%02h", status, want));
  endtask

  // ====================================================================
  // TILES and CYCLES kept through rst_n
  // ====================================================================

  // Either a completed 24 x 1 frame and then rst_n with no frame running,
  // or a 24 x 4 frame lost to rst_n after its 30th HDR write response.
  // Write responses are held after the 30th, and rst_n falls at least 5
  // cycles after the last one, so that TILES has settled at 30. With
  // during, rst_n is held for 40 cycles and both counters are also read
  // in the reset.
  //
  // The lost frame's CYCLES is derived from the rule as follows. The
  // frame starts in the core cycle in which the core leaves idle on the
  // accepted START, as a completed frame does, and ends with the reset.
  // Counting from that cycle to the one in which rst_n falls, both
  // included, gives cycles_hi. The last of these is only partly in the
  // frame and the definition does not say whether it counts, so one
  // cycle less is accepted as well. No other slack is allowed.
  task automatic keep_case(input string name, input bit lost, input bit during);
    logic [31:0] tiles_in;
    logic [31:0] cycles_in;
    logic [31:0] tiles_out;
    logic [31:0] cycles_out;
    logic [31:0] want_tiles;
    logic [31:0] cycles_lo;
    logic [31:0] cycles_hi;
    int          length;
    int          t0;
    bit          ok;
    length    = during ? 40 : 8;
    tiles_in  = '0;
    cycles_in = '0;
    both_resets();
    if (!lost) begin
      configure(24, 1, 28'h0200000);
      start_frame();
      wait_done();
      read_reg(TILES, want_tiles);
      read_reg(CYCLES, cycles_lo);
      cycles_hi = cycles_lo;
      if (want_tiles != 32'd24 || cycles_lo == 0) begin
        note = $sformatf("%s completed frame read TILES %0d CYCLES %0d;", note, want_tiles, cycles_lo);
      end
      repeat (10) @(negedge clk);
      drop_rst_n(1'b1);
    end else begin
      configure(24, 4, 28'h0300000);
      b_hold_hdr = 30;
      start_frame();
      t0 = cycle;
      while (hdr_b < 30 && cycle - t0 < 40000) @(negedge clk);
      while (cycle - last_b_cycle < 5 || m_bvalid) @(negedge clk);
      if (hdr_b != 30) note = $sformatf("%s %0d HDR write responses before the reset;", note, hdr_b);
      drop_rst_n(1'b1);
      want_tiles = 32'(hdr_b);
      cycles_hi  = 32'(drop_cycle - busy_start + 1);
      cycles_lo  = cycles_hi - 1;
    end
    if (during) begin
      repeat (2) @(negedge clk);
      read_reg(TILES, tiles_in);
      read_reg(CYCLES, cycles_in);
      if (rst_n) note = {note, " reads in the reset took too long;"};
    end
    release_rst_n(length);
    repeat (30) @(negedge clk);
    read_reg(TILES, tiles_out);
    read_reg(CYCLES, cycles_out);
    ok = tiles_out == want_tiles && cycles_out >= cycles_lo && cycles_out <= cycles_hi;
    if (during) begin
      ok = ok && tiles_in == want_tiles && cycles_in >= cycles_lo && cycles_in <= cycles_hi;
    end
    report(name, ok,
           $sformatf("TILES %0d CYCLES %0d%s  expected TILES %0d CYCLES %0d%s",
                     tiles_out, cycles_out,
                     during ? $sformatf(" (in reset: TILES %0d CYCLES %0d)", tiles_in, cycles_in) : "",
                     want_tiles, cycles_lo,
                     (cycles_hi != cycles_lo) ? $sformatf(" or %0d", cycles_hi) : ""));
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  initial begin
    abort_case("abort-low-done-cleared", 1'b0, 1, 1'b0);
    abort_case("abort-low-done-set", 1'b0, 2, 1'b0);
    abort_case("abort-low-axi-err", 1'b0, 1, 1'b1);
    abort_case("abort-low-first-frame", 1'b0, 0, 1'b0);
    abort_case("abort-high-done-cleared", 1'b1, 1, 1'b0);
    abort_case("abort-high-done-set", 1'b1, 2, 1'b0);
    abort_case("abort-high-axi-err", 1'b1, 1, 1'b1);
    abort_case("abort-high-first-frame", 1'b1, 0, 1'b0);

    keep_case("keep-idle", 1'b0, 1'b0);
    keep_case("keep-idle-in-reset", 1'b0, 1'b1);
    keep_case("keep-lost", 1'b1, 1'b0);
    keep_case("keep-lost-in-reset", 1'b1, 1'b1);

    if (failed == 0) begin
      $display("PASS hdr_status");
    end else begin
      $display("FAIL hdr_status: %0d of %0d cases failed", failed, cases);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL hdr_status: watchdog");
    $finish;
  end

endmodule
