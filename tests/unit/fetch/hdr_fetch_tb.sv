// ----------------------------------------------------------------------
// hdr_fetch_tb.sv
// Unit testbench of the fetch and write-back unit
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module hdr_fetch_tb;

  // ====================================================================
  // Clock and control
  // ====================================================================

  localparam int CLK_HALF_PS = 561;

  logic clk = 1'b0;
  int   cycle = 0;

  always #CLK_HALF_PS clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rst          = 1'b1;
  logic        ctrl_rst     = 1'b0;
  logic        start_toggle = 1'b0;
  logic [9:0]  reg_width    = '0;
  logic [9:0]  reg_height   = '0;
  logic [27:0] reg_raw_cur  = '0;
  logic [27:0] reg_raw_prev = '0;
  logic [27:0] reg_luma_cur = '0;
  logic [27:0] reg_luma_prev = '0;
  logic [27:0] reg_vec_cur  = '0;
  logic [27:0] reg_vec_prev = '0;
  logic [27:0] reg_hdr_out  = '0;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic              core_busy;
  logic              done_toggle;
  logic              err_pulse;
  logic [19:0]       tiles_done;
  logic [31:0]       frame_cycles;
  logic              frame_start;
  logic              flush;
  logic [9:0]        cfg_width;
  logic [9:0]        cfg_height;
  logic [39:0]       cfg_raw_prev;
  logic [15:0]       cfg_luma_gain;
  logic [15:0]       cfg_xgain;
  logic [15:0]       cfg_gain_l;
  logic [15:0]       cfg_gain_s;
  logic [11:0]       cfg_sat_hi;
  logic [7:0]        cfg_sat_slope;
  logic [11:0]       cfg_tol;
  logic [7:0]        cfg_pen_s;
  logic [7:0]        cfg_pen_t;
  logic [7:0]        cfg_pen_u;
  logic [15:0]       cfg_seed;
  logic              cfg_cur_long;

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
  logic [39:0]       araddr;
  logic [7:0]        arlen;
  logic [2:0]        arsize;
  logic [1:0]        arburst;
  logic              arlock;
  logic [3:0]        arcache;
  logic [2:0]        arprot;
  logic [3:0]        arqos;
  logic              arvalid;
  logic              arready = 1'b0;
  logic [5:0]        rid     = '0;
  logic [255:0]      rdata   = '0;
  logic [1:0]        rresp   = '0;
  logic              rlast   = 1'b0;
  logic              rvalid  = 1'b0;
  logic              rready;
  logic [5:0]        awid;
  logic [39:0]       awaddr;
  logic [7:0]        awlen;
  logic [2:0]        awsize;
  logic [1:0]        awburst;
  logic              awlock;
  logic [3:0]        awcache;
  logic [2:0]        awprot;
  logic [3:0]        awqos;
  logic              awvalid;
  logic              awready = 1'b0;
  logic [255:0]      wdata;
  logic [31:0]       wstrb;
  logic              wlast;
  logic              wvalid;
  logic              wready  = 1'b0;
  logic [5:0]        bid     = '0;
  logic [1:0]        bresp   = '0;
  logic              bvalid  = 1'b0;
  logic              bready;

  hdr_fetch u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .ctrl_rst       (ctrl_rst),
    .reg_width      (reg_width),
    .reg_height     (reg_height),
    .reg_raw_cur    (reg_raw_cur),
    .reg_raw_prev   (reg_raw_prev),
    .reg_luma_cur   (reg_luma_cur),
    .reg_luma_prev  (reg_luma_prev),
    .reg_vec_cur    (reg_vec_cur),
    .reg_vec_prev   (reg_vec_prev),
    .reg_hdr_out    (reg_hdr_out),
    .reg_luma_gain  (16'h0040),
    .reg_xgain      (16'h0100),
    .reg_gain_l     (16'h0100),
    .reg_gain_s     (16'h0100),
    .reg_sat_hi     (12'hF00),
    .reg_sat_slope  (8'h10),
    .reg_tol        (12'hFFF),
    .reg_pen_s      (8'd1),
    .reg_pen_t      (8'd2),
    .reg_pen_u      (8'd3),
    .reg_seed       (16'h1234),
    .reg_cur_long   (1'b1),
    .start_toggle   (start_toggle),
    .core_busy      (core_busy),
    .done_toggle    (done_toggle),
    .err_pulse      (err_pulse),
    .tiles_done     (tiles_done),
    .frame_cycles   (frame_cycles),
    .frame_start    (frame_start),
    .flush          (flush),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_raw_prev   (cfg_raw_prev),
    .cfg_luma_gain  (cfg_luma_gain),
    .cfg_xgain      (cfg_xgain),
    .cfg_gain_l     (cfg_gain_l),
    .cfg_gain_s     (cfg_gain_s),
    .cfg_sat_hi     (cfg_sat_hi),
    .cfg_sat_slope  (cfg_sat_slope),
    .cfg_tol        (cfg_tol),
    .cfg_pen_s      (cfg_pen_s),
    .cfg_pen_t      (cfg_pen_t),
    .cfg_pen_u      (cfg_pen_u),
    .cfg_seed       (cfg_seed),
    .cfg_cur_long   (cfg_cur_long),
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
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arlock   (arlock),
    .m_axi_arcache  (arcache),
    .m_axi_arprot   (arprot),
    .m_axi_arqos    (arqos),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_awlock   (awlock),
    .m_axi_awcache  (awcache),
    .m_axi_awprot   (awprot),
    .m_axi_awqos    (awqos),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready)
  );

  // ====================================================================
  // Errors
  // ====================================================================

  int errors = 0;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
    if (errors == 100) begin
      $display("FAIL hdr_fetch: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ====================================================================
  // Data patterns
  // ====================================================================

  function automatic logic [255:0] pattern(input longint beat);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) begin
      d[32*k +: 32] = 32'(beat) * 32'h9E3779B1 ^ 32'(k) * 32'h85EBCA6B ^ 32'(beat >> 32) ^ 32'h5A5A0000;
    end
    return d;
  endfunction

  function automatic logic [127:0] luma_value(input int frame, input int tile);
    logic [127:0] d;
    for (int k = 0; k < 4; k++) begin
      d[32*k +: 32] = 32'(tile) * 32'h01000193 ^ 32'(k) * 32'h7F4A7C15 ^ 32'(frame) << 24;
    end
    return d;
  endfunction

  function automatic logic [255:0] hdr_value(input int frame, input int tile, input int beat);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) begin
      d[32*k +: 32] = 32'(tile * 4 + beat) * 32'hC2B2AE35 ^ 32'(k) * 32'h27D4EB2F ^ 32'(frame) << 20;
    end
    return d;
  endfunction

  function automatic logic [31:0] vec_value(input int frame, input int tile);
    return 32'(tile) * 32'h165667B1 ^ 32'(frame) << 28;
  endfunction

  // ====================================================================
  // Memory
  // ====================================================================

  logic [255:0] mem_data [longint];
  logic [31:0]  mem_mask [longint];

  function automatic logic [255:0] mem_read(input longint beat);
    logic [255:0] d;
    d = pattern(beat);
    if (mem_mask.exists(beat)) begin
      for (int b = 0; b < 32; b++) begin
        if (mem_mask[beat][b]) begin
          d[8*b +: 8] = mem_data[beat][8*b +: 8];
        end
      end
    end
    return d;
  endfunction

  function automatic void mem_write(input longint beat, input logic [255:0] data, input logic [31:0] strb);
    if (!mem_mask.exists(beat)) begin
      mem_mask[beat] = '0;
      mem_data[beat] = '0;
    end
    for (int b = 0; b < 32; b++) begin
      if (strb[b]) begin
        mem_data[beat][8*b +: 8] = data[8*b +: 8];
      end
    end
    mem_mask[beat] = mem_mask[beat] | strb;
  endfunction

  // ====================================================================
  // Frame description
  // ====================================================================

  typedef struct {
    longint addr;
    int     len;
    int     key;
    int     tag;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [4:0]   slot;
    logic [3:0]   trow;
    logic         last;
  } win_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [1:0]   macro;
    logic [6:0]   beat;
    logic         last;
  } pvec_beat_t;

  int      frame_id = 0;
  int      fw;
  int      fh;
  int      ftotal;
  int      fpairs;
  int      frow_beats;
  longint  b_raw;
  longint  b_raw_prev;
  longint  b_luma;
  longint  b_luma_prev;
  longint  b_vec;
  longint  b_vec_prev;
  longint  b_hdr;

  // Walk order: passes of two tile rows, a column at a time, upper first
  int walk_tx[$];
  int walk_ty[$];
  int walk_at[int];

  function automatic int walk_index(input int tx, input int ty);
    return walk_at[ty * 1024 + tx];
  endfunction

  function automatic bit pass_two_rows(input int p);
    return 2 * p + 1 < fh;
  endfunction

  function automatic bit pass_fetches(input int p);
    return p == 0 || 2 * p + 1 < fh;
  endfunction

  // One queue per ID behind an accessor, because an array of queues
  // under a variable index loses entries in the compiled model.
  burst_t     exp_ar0[$];
  burst_t     exp_ar1[$];
  burst_t     exp_ar2[$];
  burst_t     exp_ar3[$];
  burst_t     exp_ar4[$];
  burst_t     exp_aw0[$];
  burst_t     exp_aw1[$];
  burst_t     exp_aw2[$];
  win_beat_t  exp_win[$];
  pvec_beat_t exp_pvec[$];
  int         exp_above_tile[$];

  function automatic void ar_push(input int id, input burst_t b);
    case (id)
      0: exp_ar0.push_back(b);
      1: exp_ar1.push_back(b);
      2: exp_ar2.push_back(b);
      3: exp_ar3.push_back(b);
      default: exp_ar4.push_back(b);
    endcase
  endfunction

  function automatic int ar_size(input int id);
    case (id)
      0: return exp_ar0.size();
      1: return exp_ar1.size();
      2: return exp_ar2.size();
      3: return exp_ar3.size();
      default: return exp_ar4.size();
    endcase
  endfunction

  function automatic burst_t ar_pop(input int id);
    case (id)
      0: return exp_ar0.pop_front();
      1: return exp_ar1.pop_front();
      2: return exp_ar2.pop_front();
      3: return exp_ar3.pop_front();
      default: return exp_ar4.pop_front();
    endcase
  endfunction

  int split_strips = 0;
  int split_key    = 0;

  // A strip is keyed to the upper tile of the column that first reads
  // it, column s-12 of its pass, counted back into the pass before for
  // s < 12
  function automatic int strip_key(input int p, input int s);
    if (pass_two_rows(p) || s < 12) return 2 * fw * p + 2 * (s - 12);
    return 2 * fw * p + (s - 12);
  endfunction

  function automatic void push_split(input int id, input longint addr, input int beats, input int cap, input int tag);
    burst_t b;
    if ((addr % 128) + beats > 128) split_strips++;
    while (beats > 0) begin
      int room;
      int len;
      room = 128 - int'(addr % 128);
      len  = beats;
      if (len > cap) len = cap;
      if (len > room) len = room;
      b.addr = addr;
      b.len  = len - 1;
      b.key  = split_key;
      b.tag  = tag;
      ar_push(id, b);
      addr  += len;
      beats -= len;
    end
  endfunction

  function automatic void build_expectations();
    burst_t b;
    exp_ar0.delete();
    exp_ar1.delete();
    exp_ar2.delete();
    exp_ar3.delete();
    exp_ar4.delete();
    exp_aw0.delete();
    exp_aw1.delete();
    exp_aw2.delete();
    exp_win.delete();
    exp_pvec.delete();
    exp_above_tile.delete();
    walk_tx.delete();
    walk_ty.delete();
    walk_at.delete();

    // Walk order
    for (int p = 0; p < fpairs; p++) begin
      for (int tx = 0; tx < fw; tx++) begin
        for (int ty = 2 * p; ty < 2 * p + 2 && ty < fh; ty++) begin
          walk_at[ty * 1024 + tx] = walk_tx.size();
          walk_tx.push_back(tx);
          walk_ty.push_back(ty);
        end
      end
    end

    // Raw tiles in walk order, keyed by their own index
    for (int t = 0; t < ftotal; t++) begin
      b.addr = b_raw + 4 * (walk_ty[t] * fw + walk_tx[t]);
      b.len  = 3;
      b.key  = t;
      b.tag  = t;
      exp_ar0.push_back(b);
    end

    // Luma tiles above: upper tiles of passes 1 on, the pair beat that
    // the pass before wrote, keyed by the upper tile
    for (int p = 1; p < fpairs; p++) begin
      for (int tx = 0; tx < fw; tx++) begin
        b.addr = b_luma + tx * fpairs + (p - 1);
        b.len  = 0;
        b.key  = walk_index(tx, 2 * p);
        b.tag  = (p - 1) * fw + tx;
        exp_ar1.push_back(b);
        exp_above_tile.push_back(walk_index(tx, 2 * p - 1));
      end
    end

    // Window strips: pairs max(0,p-4) to min(pairs-1,p+3) of each column
    for (int p = 0; p < fpairs; p++) begin
      for (int s = 0; s < fw; s++) begin
        int run;
        int qlo;
        int qhi;
        longint a;
        win_beat_t wb;
        run = p * fw + s;
        qlo = (p - 4 < 0) ? 0 : p - 4;
        qhi = (p + 3 > fpairs - 1) ? fpairs - 1 : p + 3;
        a   = b_luma_prev + longint'(s) * fpairs + qlo;
        split_key = strip_key(p, s);
        push_split(2, a, qhi - qlo + 1, 8, run);
        split_key = 0;
        for (int q = qlo; q <= qhi; q++) begin
          wb.data = pattern(a + q - qlo);
          wb.slot = 5'(run % 32);
          wb.trow = 4'(2 * (q - p + 4));
          wb.last = (q == qhi);
          exp_win.push_back(wb);
        end
      end
    end

    // Previous vectors: rows 0-2 in pass 0, rows 2p+1 and 2p+2 in pass
    // p, a group of single beats for each 8 columns
    for (int p = 0; p < fpairs; p++) begin
      int rows[$];
      if (!pass_fetches(p)) continue;
      if (p == 0) begin
        for (int r = 0; r < 3 && r < fh; r++) rows.push_back(r);
      end else begin
        for (int r = 2 * p + 1; r <= 2 * p + 2 && r < fh; r++) rows.push_back(r);
      end
      for (int g = 0; g < frow_beats; g++) begin
        int key;
        key = walk_index((8 * g - 1 < 0) ? 0 : 8 * g - 1, 2 * p);
        foreach (rows[i]) begin
          pvec_beat_t pb;
          b.addr = b_vec_prev + longint'(rows[i]) * frow_beats + g;
          b.len  = 0;
          b.key  = key;
          b.tag  = rows[i];
          exp_ar3.push_back(b);
          pb.data  = pattern(b.addr);
          pb.macro = 2'(rows[i] % 3);
          pb.beat  = 7'(g);
          pb.last  = (i == rows.size() - 1);
          exp_pvec.push_back(pb);
        end
      end
    end

    // Writes
    for (int t = 0; t < ftotal; t++) begin
      b.addr = b_hdr + 4 * (walk_ty[t] * fw + walk_tx[t]);
      b.len  = 3;
      b.key  = t;
      b.tag  = t;
      exp_aw0.push_back(b);
    end
    for (int p = 0; p < fpairs; p++) begin
      for (int tx = 0; tx < fw; tx++) begin
        b.addr = b_luma + tx * fpairs + p;
        b.len  = 0;
        b.key  = p * fw + tx;
        b.tag  = pass_two_rows(p);
        exp_aw1.push_back(b);
      end
    end

    // Vector beats in the walk order of their last tile, which completes
    // them, and keyed by that tile
    for (int p = 0; p < fpairs; p++) begin
      for (int k = 0; k < frow_beats; k++) begin
        for (int ty = 2 * p; ty < 2 * p + 2 && ty < fh; ty++) begin
          b.addr = b_vec + longint'(ty) * frow_beats + k;
          b.len  = 0;
          b.key  = walk_index(8 * k + 7, ty);
          b.tag  = ty;
          exp_aw2.push_back(b);
        end
      end
    end
  endfunction

  // ====================================================================
  // Unit and memory models
  // ====================================================================

  typedef struct {
    logic [255:0] data;
    logic         last;
    int           due;
    int           id;
  } rbeat_t;

  typedef struct {
    int           id;
    longint       addr;
    int           len;
    logic [31:0]  strb;
  } aw_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } wbeat_t;

  typedef struct {
    int           due;
    int           id;
    longint       addr;
    int           beats;
    logic [255:0] data [4];
    logic [31:0]  strb [4];
  } bresp_t;

  rbeat_t  rq[$];
  aw_t     awq[$];
  wbeat_t  wq[$];
  bresp_t  bq[$];
  longint  comp_exp[$];
  int      vwb_q[$];
  int      mv_q[$];
  int      merge_q[$];
  bit      luma_done[longint];

  // Cycles at which a count reached the value of the index, for the
  // order check
  int      me_time[$];
  int      luma_free_time[$];
  int      cur_free_time[$];
  int      luma_b_time[$];
  int      above_pop_time[$];
  int      win_free_time[$];
  int      creq_time[$];
  int      win_ar_time;

  // AW count at the vector word of each walk tile
  int      vec_aw_at[$];

  // Knobs
  int  ready_pct   = 70;
  int  lat_max     = 120;
  int  b_lat_min   = 4;
  int  r_lat_min   = 4;
  int  me_slot     = 0;
  int  rate_first;
  int  rate_last;
  int  rate_from   = -1;
  int  rate_to     = -1;
  int  wready_pct  = 70;
  int  rvalid_pct  = 85;
  int  r_err_at    = -1;
  int  b_err_at    = -1;
  int  aw_hold_vec  = 0;
  int  aw_hold_word = 0;
  int  aw_hold_len  = 0;
  bit  models_on   = 1'b0;

  // Counters
  int  r_beats;
  int  b_count;
  int  raw_rx;
  int  raw_ar;
  int  lwb_tx;
  int  luma_freed;
  int  above_rx;
  int  above_ar;
  int  above_popped;
  int  strips_rx;
  int  win_freed;
  int  groups_rx;
  int  me_tile;
  int  me_busy;
  int  pend_above_pop;
  int  pend_win_free;
  int  pend_cur_free;
  int  cur_freed;
  int  comp_req_sent;
  int  comp_req_tile;
  int  comp_data_rx;
  int  merge_beat;
  int  hdr_sent;
  int  luma_b;
  int  ar_count;
  int  aw_count;
  int  aw_vec;
  int  aw_hold_left;
  int  aw_hold_at;
  int  ar_prev1;
  int  ar_prev2;
  int  last_key;
  int  err_edges;
  int  err_len;
  int  err_short;
  logic err_prev = 1'b0;
  int unsigned lfsr = 32'h1;

  // Coverage of the rules, over all frames
  int  order_blocked = 0;
  int  key_ties      = 0;
  int  at_lookahead  = 0;
  int  strips_at_lookahead = 0;
  int  win_at_credit = 0;
  int  fixed_waits   = 0;
  int  vec_both_held = 0;
  int  vec_lower_held = 0;

  function automatic void reset_models();
    rq.delete();
    bq.delete();
    awq.delete();
    wq.delete();
    comp_exp.delete();
    vwb_q.delete();
    mv_q.delete();
    merge_q.delete();
    luma_done.delete();
    me_time.delete();
    luma_free_time.delete();
    cur_free_time.delete();
    luma_b_time.delete();
    above_pop_time.delete();
    win_free_time.delete();
    creq_time.delete();
    vec_aw_at.delete();
    me_time.push_back(cycle);
    luma_free_time.push_back(cycle);
    cur_free_time.push_back(cycle);
    luma_b_time.push_back(cycle);
    above_pop_time.push_back(cycle);
    win_free_time.push_back(cycle);
    win_ar_time = cycle + 16;
    r_beats = 0;
    b_count = 0;
    raw_rx = 0;
    raw_ar = 0;
    lwb_tx = 0;
    luma_freed = 0;
    above_rx = 0;
    above_ar = 0;
    above_popped = 0;
    strips_rx = 0;
    win_freed = 0;
    groups_rx = 0;
    me_tile = 0;
    me_busy = 0;
    pend_above_pop = 0;
    pend_win_free = 0;
    pend_cur_free = 0;
    cur_freed = 0;
    comp_req_sent = 0;
    comp_req_tile = 0;
    comp_data_rx = 0;
    merge_beat = 0;
    hdr_sent = 0;
    luma_b = 0;
    aw_vec = 0;
    aw_hold_left = 0;
    aw_hold_at = -1;
    ar_prev1 = -1000000;
    ar_prev2 = -1000000;
    last_key = -1;
  endfunction

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int next_rand();
    lfsr = lfsr * 1103515245 + 12345;
    return int'(lfsr >> 8);
  endfunction

  // --------------------------------------------------------------------
  // Order of the keyed streams
  // --------------------------------------------------------------------

  // A request was granted after the AR two before it left the pins, so a
  // stream with a lower key that was ready more than ORDER_SLACK cycles
  // before that should have gone first. ORDER_SLACK covers the registered
  // inputs, the registered choice and the cycle after a grant.
  localparam int ORDER_SLACK = 6;
  localparam int LOOKAHEAD   = 12;

  function automatic int later(input int a, input int b);
    return (a < 0 || b < 0) ? -1 : ((a > b) ? a : b);
  endfunction

  function automatic int at_count(ref int times[$], input int n);
    if (n <= 0) return times[0];
    if (n < times.size()) return times[n];
    return -1;
  endfunction

  function automatic int lookahead_time(input int key);
    return at_count(me_time, key - LOOKAHEAD + 1);
  endfunction

  function automatic int raw_ready_time();
    int t;
    t = lookahead_time(exp_ar0[0].key);
    t = later(t, at_count(luma_free_time, raw_ar - 15));
    t = later(t, at_count(cur_free_time, raw_ar - 31));
    return t;
  endfunction

  function automatic int above_ready_time();
    int t;
    t = lookahead_time(exp_ar1[0].key);
    t = later(t, at_count(luma_b_time, above_ar + 1));
    t = later(t, at_count(above_pop_time, above_ar - 15));
    return t;
  endfunction

  function automatic void order_check(input int id, input int key);
    int bound;
    int t;
    string name;
    bound = ar_prev2 + 1 - ORDER_SLACK;
    if (id != 3 && exp_ar3.size() > 0 && exp_ar3[0].key <= key) begin
      t = lookahead_time(exp_ar3[0].key);
      if (t >= 0 && t <= bound) begin
        fail($sformatf("AR id %0d key %0d went before vector key %0d, ready since cycle %0d",
                       id, key, exp_ar3[0].key, t));
      end else begin
        order_blocked++;
      end
    end
    if (exp_ar1.size() > 0 && ((id == 0 && exp_ar1[0].key <= key) || (id == 3 && exp_ar1[0].key < key))) begin
      t = above_ready_time();
      if (t >= 0 && t <= bound) begin
        fail($sformatf("AR id %0d key %0d went before above key %0d, ready since cycle %0d",
                       id, key, exp_ar1[0].key, t));
      end else begin
        order_blocked++;
      end
    end
    if (id != 0 && exp_ar0.size() > 0 && exp_ar0[0].key < key) begin
      t = raw_ready_time();
      if (t >= 0 && t <= bound) begin
        fail($sformatf("AR id %0d key %0d went before raw key %0d, ready since cycle %0d",
                       id, key, exp_ar0[0].key, t));
      end else begin
        order_blocked++;
      end
    end
    if (key >= int'(me_tiles) + LOOKAHEAD) begin
      fail($sformatf("AR id %0d key %0d with the estimator at %0d tiles", id, key, me_tiles));
    end
    if (key == int'(me_tiles) + LOOKAHEAD - 1) at_lookahead++;
    if (key == last_key) key_ties++;
    last_key = key;
  endfunction

  // Window strips go first and compensation second. A strip is ready once
  // its slot is free, its key is within the lookahead and the strip before
  // it has left (the setup cycles after START are skipped), and a
  // compensation read once it has been accepted.
  function automatic void priority_check(input int id);
    int bound;
    int t;
    bound = ar_prev2 + 1 - ORDER_SLACK;
    if (exp_ar2.size() > 0) begin
      t = later(win_ar_time, at_count(win_free_time, exp_ar2[0].tag - 31));
      t = later(t, lookahead_time(exp_ar2[0].key));
      if (t >= 0 && t <= bound) begin
        fail($sformatf("AR id %0d went before window strip %0d, ready since cycle %0d", id, exp_ar2[0].tag, t));
      end else begin
        fixed_waits++;
      end
    end
    if (id != 4 && creq_time.size() > 0) begin
      if (creq_time[0] <= bound) begin
        fail($sformatf("AR id %0d went before a compensation read accepted at cycle %0d", id, creq_time[0]));
      end else begin
        fixed_waits++;
      end
    end
  endfunction

  // --------------------------------------------------------------------
  // AR and R
  // --------------------------------------------------------------------

  task automatic model_ar();
    burst_t e;
    int id;
    longint a;
    int lat;
    rbeat_t r;
    if (!(arvalid && arready)) return;
    ar_count++;
    id = int'(arid);
    a  = longint'(araddr >> 5);
    if (araddr[4:0] != 0) fail("AR address not beat aligned");
    if (arsize != 3'd5 || arburst != 2'd1 || arlock || arcache != 4'b0010 || arprot != 0) fail("AR fixed fields");
    if (id > 4) begin
      fail($sformatf("AR id %0d", id));
      return;
    end
    if (arqos != ((id == 2) ? 4'd15 : 4'd0)) fail($sformatf("AR qos %0d on id %0d", arqos, id));
    if ((a % 128) + arlen + 1 > 128) fail($sformatf("AR crosses 4 KB: id %0d addr %h len %0d", id, araddr, arlen));
    if (ar_size(id) == 0) begin
      fail($sformatf("unexpected AR id %0d addr %h", id, araddr));
    end else begin
      e = ar_pop(id);
      if (e.addr != a || e.len != int'(arlen)) begin
        fail($sformatf("AR id %0d: addr %h len %0d, expected %h len %0d", id, araddr, arlen, e.addr << 5, e.len));
      end
      if (id != 2) priority_check(id);
      case (id)
        0: begin
          if (e.tag - luma_freed >= 16) fail("raw read beyond the luma credit");
          if (e.tag - cur_freed >= 32) fail("raw read beyond the compensation credit");
          order_check(id, e.key);
          raw_ar++;
        end
        1: begin
          if (!luma_done.exists(a)) fail($sformatf("above read %0d at %h before its luma write response", e.tag, araddr));
          if (luma_b < e.tag + 1) fail($sformatf("above read %0d before luma write response %0d", e.tag, e.tag));
          if (above_ar + 1 - above_popped > 16) fail("more than 16 above tiles outstanding");
          order_check(id, e.key);
          above_ar++;
        end
        2: begin
          if (e.tag >= 32 + win_freed) fail($sformatf("strip %0d beyond the window credit", e.tag));
          if (e.tag == 31 + win_freed) win_at_credit++;
          if (e.key >= int'(me_tiles) + LOOKAHEAD) fail($sformatf("strip %0d key %0d with the estimator at %0d tiles", e.tag, e.key, me_tiles));
          if (e.key == int'(me_tiles) + LOOKAHEAD - 1) strips_at_lookahead++;
          win_ar_time = cycle;
        end
        3: begin
          order_check(id, e.key);
        end
        default: begin
          void'(creq_time.pop_front());
        end
      endcase
    end
    ar_prev2 = ar_prev1;
    ar_prev1 = cycle;
    lat = r_lat_min + int'($urandom % lat_max);
    for (int k = 0; k <= int'(arlen); k++) begin
      r.data = mem_read(a + k);
      r.last = (k == int'(arlen));
      r.due  = cycle + lat;
      r.id   = id;
      rq.push_back(r);
    end
  endtask

  // Index of the oldest beat of each ID, or -1
  function automatic int r_head(input int id);
    for (int i = 0; i < rq.size(); i++) begin
      if (rq[i].id == id) return i;
    end
    return -1;
  endfunction

  task automatic model_r();
    int ready_ids[$];
    int pick;
    int head;
    rbeat_t r;
    if (rvalid && rready) begin
      rq.delete(r_head(int'(rid)));
      r_beats++;
      rvalid <= 1'b0;
    end else if (rvalid) begin
      return;
    end
    for (int i = 0; i < 5; i++) begin
      head = r_head(i);
      if (head >= 0 && rq[head].due <= cycle) ready_ids.push_back(head);
    end
    if (ready_ids.size() == 0 || !chance(rvalid_pct)) return;
    pick = ready_ids[$urandom % ready_ids.size()];
    r = rq[pick];
    rvalid <= 1'b1;
    rid    <= 6'(r.id);
    rdata  <= r.data;
    rlast  <= r.last;
    rresp  <= (r_beats == r_err_at) ? 2'b10 : 2'b00;
  endtask

  // --------------------------------------------------------------------
  // AW, W and B
  // --------------------------------------------------------------------

  // Vector beats go out in the walk order of the tile that completes
  // them. An AW that overtakes is reported once, and the beat that it
  // overtook stays expected next.
  function automatic void vector_out_of_order(input longint addr, input burst_t e);
    for (int i = 0; i < exp_aw2.size(); i++) begin
      if (exp_aw2[i].addr == addr) begin
        fail($sformatf("vector AW at %h (row %0d, complete at walk tile %0d) went before %h (row %0d, complete at walk tile %0d)",
                       addr << 5, exp_aw2[i].tag, exp_aw2[i].key, e.addr << 5, e.tag, e.key));
        exp_aw2.delete(i);
        exp_aw2.push_front(e);
        return;
      end
    end
    fail($sformatf("unexpected vector AW at %h, expected %h", addr << 5, e.addr << 5));
  endfunction

  // The stage holds two requests, so a beat that had two other AW ahead
  // of it after the next beat of the other row was complete was still
  // waiting for its grant beside that beat.
  function automatic void vector_held_check(input burst_t e);
    burst_t next;
    if (exp_aw2.size() == 0) return;
    next = exp_aw2[0];
    if (next.tag % 2 == e.tag % 2 || next.key >= vec_aw_at.size()) return;
    if (aw_count - 1 - vec_aw_at[next.key] >= 2) begin
      vec_both_held++;
      if (e.tag % 2 == 1) vec_lower_held++;
    end
  endfunction

  task automatic model_aw_w();
    burst_t e;
    aw_t aw;
    wbeat_t w;
    bresp_t b;
    if (awvalid && awready) begin
      aw_count++;
      aw.id   = int'(awid);
      aw.addr = longint'(awaddr >> 5);
      aw.len  = int'(awlen);
      aw.strb = '1;
      if (awaddr[4:0] != 0) fail("AW address not beat aligned");
      if (awsize != 3'd5 || awburst != 2'd1 || awlock || awcache != 4'b0010 || awprot != 0 || awqos != 0) fail("AW fixed fields");
      if (aw.id > 2) begin
        fail($sformatf("AW id %0d", aw.id));
      end else begin
        bit found;
        found = 1'b1;
        if (aw.id == 0 && exp_aw0.size() > 0) begin
          e = exp_aw0.pop_front();
        end else if (aw.id == 1 && exp_aw1.size() > 0) begin
          e = exp_aw1.pop_front();
          if (e.tag == 0) aw.strb = 32'h0000FFFF;
        end else if (aw.id == 2 && exp_aw2.size() > 0) begin
          e = exp_aw2.pop_front();
          if (e.addr != aw.addr) begin
            vector_out_of_order(aw.addr, e);
            e.addr = aw.addr;
          end else begin
            vector_held_check(e);
          end
        end else begin
          found = 1'b0;
          fail($sformatf("unexpected AW id %0d addr %h", aw.id, awaddr));
        end
        if (found && (e.addr != aw.addr || e.len != aw.len)) begin
          fail($sformatf("AW id %0d: addr %h len %0d, expected %h len %0d", aw.id, awaddr, awlen, e.addr << 5, e.len));
        end
      end
      if (aw.id == 2) aw_vec++;
      awq.push_back(aw);
    end

    // AWREADY held low from the given vector word, once the vector AW
    // before it have been issued
    if (aw_hold_len > 0 && aw_hold_at < 0 && vec_aw_at.size() >= aw_hold_word && aw_vec >= aw_hold_vec) begin
      aw_hold_at   = cycle;
      aw_hold_left = aw_hold_len;
    end else if (aw_hold_left > 0) begin
      aw_hold_left--;
    end

    if (wvalid && wready) begin
      w.data = wdata;
      w.strb = wstrb;
      w.last = wlast;
      wq.push_back(w);
    end
    while (awq.size() > 0 && wq.size() >= awq[0].len + 1) begin
      int beats;
      aw = awq.pop_front();
      beats = aw.len + 1;
      b.due   = cycle + b_lat_min + int'($urandom % lat_max);
      b.id    = aw.id;
      b.addr  = aw.addr;
      b.beats = beats;
      for (int k = 0; k < beats; k++) begin
        w = wq.pop_front();
        if (w.last != (k == beats - 1)) fail($sformatf("WLAST wrong on beat %0d of id %0d", k, aw.id));
        if (w.strb != aw.strb) fail($sformatf("WSTRB %h on id %0d at %h, expected %h", w.strb, aw.id, aw.addr << 5, aw.strb));
        b.data[k] = w.data;
        b.strb[k] = w.strb;
      end
      if (aw.id <= 2) bq.push_back(b);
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
    int pick;
    int head;
    bresp_t b;
    if (bvalid && bready) begin
      head = b_head(int'(bid));
      b = bq[head];
      bq.delete(head);
      for (int k = 0; k < b.beats; k++) begin
        mem_write(b.addr + k, b.data[k], b.strb[k]);
      end
      if (b.id == 1) begin
        luma_b++;
        luma_b_time.push_back(cycle);
        luma_done[b.addr] = 1'b1;
      end
      b_count++;
      bvalid <= 1'b0;
    end else if (bvalid) begin
      return;
    end
    for (int i = 0; i < 3; i++) begin
      head = b_head(i);
      if (head >= 0 && bq[head].due <= cycle) ready_ids.push_back(i);
    end
    if (ready_ids.size() == 0 || !chance(80)) return;
    pick = ready_ids[$urandom % ready_ids.size()];
    bvalid <= 1'b1;
    bid    <= 6'(pick);
    bresp  <= (b_count == b_err_at) ? 2'b10 : 2'b00;
  endtask

  // --------------------------------------------------------------------
  // Luma extraction, raw beats in and luma write-back out
  // --------------------------------------------------------------------

  task automatic model_luma();
    if (raw_valid && raw_ready) begin
      int t;
      logic [255:0] want;
      t = raw_rx / 4;
      want = pattern(b_raw + 4 * (walk_ty[t] * fw + walk_tx[t]) + raw_rx % 4);
      if (raw_data !== want) fail($sformatf("raw beat %0d data", raw_rx));
      raw_rx++;
    end
    if (lwb_valid && lwb_ready) begin
      lwb_tx++;
    end
    if (luma_free) begin
      luma_freed++;
      luma_free_time.push_back(cycle);
    end
    luma_free <= 1'b0;
    if (luma_freed < lwb_tx && luma_freed < me_tile && !luma_free) begin
      luma_free <= 1'b1;
    end
    raw_ready <= chance(ready_pct);
    if (lwb_tx < raw_rx / 4 && chance(ready_pct)) begin
      lwb_valid <= 1'b1;
      lwb_data  <= luma_value(frame_id, lwb_tx);
    end else begin
      lwb_valid <= 1'b0;
    end
  endtask

  // --------------------------------------------------------------------
  // Motion estimator
  // --------------------------------------------------------------------

  task automatic model_me();
    int tx;
    int ty;
    int p;
    int need_strip;
    int need_group;
    bit above_in;
    bit vectors_in;
    if (above_valid && above_ready) begin
      logic [127:0] want;
      want = luma_value(frame_id, exp_above_tile[above_rx]);
      if (above_data !== want) fail($sformatf("above tile %0d data %h, expected %h", above_rx, above_data, want));
      above_rx++;
    end
    if (win_valid && win_ready) begin
      if (exp_win.size() == 0) begin
        fail("unexpected window beat");
      end else begin
        win_beat_t e;
        e = exp_win.pop_front();
        if (win_data !== e.data || win_strip != e.slot || win_trow != e.trow || win_last != e.last) begin
          fail($sformatf("window beat of strip %0d: slot %0d trow %0d last %0d, expected slot %0d trow %0d last %0d%s",
                         strips_rx, win_strip, win_trow, win_last, e.slot, e.trow, e.last,
                         (win_data !== e.data) ? ", data differs" : ""));
        end
        if (e.last) strips_rx++;
      end
    end
    if (pvec_valid && pvec_ready) begin
      if (exp_pvec.size() == 0) begin
        fail("unexpected vector beat");
      end else begin
        pvec_beat_t e;
        e = exp_pvec.pop_front();
        if (pvec_data !== e.data || pvec_macro != e.macro || pvec_beat != e.beat || pvec_last != e.last) begin
          fail($sformatf("vector beat of group %0d: macro %0d beat %0d last %0d, expected macro %0d beat %0d last %0d%s",
                         groups_rx, pvec_macro, pvec_beat, pvec_last, e.macro, e.beat, e.last,
                         (pvec_data !== e.data) ? ", data differs" : ""));
        end
        if (e.last) groups_rx++;
      end
    end
    if (vwb_valid && vwb_ready) begin
      void'(vwb_q.pop_front());
      vec_aw_at.push_back(aw_count);
    end
    if (above_pop) begin
      above_popped++;
      above_pop_time.push_back(cycle);
    end
    if (win_free) begin
      win_freed++;
      win_free_time.push_back(cycle);
    end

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
        me_busy = (me_slot != 0) ? me_slot : 4 + int'($urandom % 24);
        if (me_tile == rate_from) rate_first = cycle;
        if (me_tile == rate_to) rate_last = cycle;
        me_tiles <= 20'(me_tile + 1);
        me_time.push_back(cycle);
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
      vwb_data  <= vec_value(frame_id, vwb_q[0]);
    end else begin
      vwb_valid <= 1'b0;
    end
  endtask

  // --------------------------------------------------------------------
  // Compensator and merge
  // --------------------------------------------------------------------

  task automatic model_comp();
    if (creq_valid && creq_ready) begin
      comp_exp.push_back(longint'(creq_addr >> 5));
      creq_time.push_back(cycle);
      begin
        burst_t b;
        b.addr = longint'(creq_addr >> 5);
        b.len  = 0;
        b.key  = 0;
        b.tag  = 0;
        exp_ar4.push_back(b);
      end
      comp_req_sent++;
      if (comp_req_sent == 8) begin
        comp_req_sent = 0;
        comp_req_tile++;
      end
    end
    if (cdat_valid && cdat_ready) begin
      longint a;
      if (comp_exp.size() == 0) begin
        fail("unexpected compensation beat");
      end else begin
        a = comp_exp.pop_front();
        if (cdat_data !== pattern(a)) fail("compensation beat data");
      end
      comp_data_rx++;
      if (comp_data_rx == 8) begin
        comp_data_rx = 0;
        comp_req_tile--;
        merge_q.push_back(mv_q.pop_front());
        pend_cur_free++;
      end
    end
    if (cur_free) begin
      cur_freed++;
      cur_free_time.push_back(cycle);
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
        hdr_sent++;
      end
    end
    if (merge_q.size() > 0 && chance(ready_pct)) begin
      hwb_valid <= 1'b1;
      hwb_data  <= hdr_value(frame_id, merge_q[0], merge_beat);
    end else begin
      hwb_valid <= 1'b0;
    end
  endtask

  // --------------------------------------------------------------------
  // Channel readiness and error pulse
  // --------------------------------------------------------------------

  always @(posedge clk) begin
    if (models_on) begin
      model_ar();
      model_r();
      model_aw_w();
      model_b();
      model_luma();
      model_me();
      model_comp();
    end
    arready <= chance(ready_pct);
    awready <= chance(ready_pct) && aw_hold_left == 0;
    wready  <= chance(wready_pct);
    if (err_pulse && !err_prev) err_edges++;
    if (err_pulse) err_len++;
    if (!err_pulse && err_prev) begin
      if (err_len < 2) err_short++;
      err_len = 0;
    end
    err_prev <= err_pulse;
  end

  // ====================================================================
  // Final checks
  // ====================================================================

  // Every output beat in memory, at its raster address, with the values
  // that the walk order put there
  function automatic void check_memory();
    int bad;
    bad = 0;
    for (int ty = 0; ty < fh; ty++) begin
      for (int tx = 0; tx < fw; tx++) begin
        for (int k = 0; k < 4; k++) begin
          longint a;
          a = b_hdr + 4 * (ty * fw + tx) + k;
          if (!mem_mask.exists(a) || mem_mask[a] != '1 || mem_data[a] !== hdr_value(frame_id, walk_index(tx, ty), k)) bad++;
        end
      end
    end
    for (int tx = 0; tx < fw; tx++) begin
      for (int j = 0; j < fpairs; j++) begin
        longint a;
        logic [31:0] want_mask;
        a = b_luma + tx * fpairs + j;
        want_mask = (2 * j + 1 < fh) ? 32'hFFFFFFFF : 32'h0000FFFF;
        if (!mem_mask.exists(a) || mem_mask[a] != want_mask) begin
          bad++;
        end else begin
          if (mem_data[a][127:0] !== luma_value(frame_id, walk_index(tx, 2 * j))) bad++;
          if (2 * j + 1 < fh && mem_data[a][255:128] !== luma_value(frame_id, walk_index(tx, 2 * j + 1))) bad++;
        end
      end
    end
    for (int ty = 0; ty < fh; ty++) begin
      for (int k = 0; k < frow_beats; k++) begin
        longint a;
        logic [255:0] want;
        a = b_vec + ty * frow_beats + k;
        for (int i = 0; i < 8; i++) want[32*i +: 32] = vec_value(frame_id, walk_index(8 * k + i, ty));
        if (!mem_mask.exists(a) || mem_mask[a] != '1 || mem_data[a] !== want) bad++;
      end
    end
    if (bad != 0) fail($sformatf("%0d output beats wrong in memory", bad));
  endfunction

  function automatic void check_queues_empty(input string when);
    for (int i = 0; i < 5; i++) begin
      if (ar_size(i) != 0) fail($sformatf("%s: %0d AR of id %0d missing", when, ar_size(i), i));
    end
    if (rq.size() != 0) fail($sformatf("%s: %0d R beats pending", when, rq.size()));
    if (exp_aw0.size() != 0) fail($sformatf("%s: %0d HDR AW missing", when, exp_aw0.size()));
    if (exp_aw1.size() != 0) fail($sformatf("%s: %0d luma AW missing", when, exp_aw1.size()));
    if (exp_aw2.size() != 0) fail($sformatf("%s: %0d vector AW missing", when, exp_aw2.size()));
    if (bq.size() != 0) fail($sformatf("%s: %0d B pending", when, bq.size()));
    if (exp_win.size() != 0) fail($sformatf("%s: %0d window beats missing", when, exp_win.size()));
    if (exp_pvec.size() != 0) fail($sformatf("%s: %0d vector beats missing", when, exp_pvec.size()));
  endfunction

  // ====================================================================
  // Sequencer
  // ====================================================================

  int frame_starts = 0;
  int flush_count  = 0;

  // Queues must be empty and the channels quiet whenever flush is high
  always @(posedge clk) begin
    if (frame_start) frame_starts++;
    if (flush) begin
      flush_count++;
      if (!core_busy) fail("busy dropped before flush");
      if (rq.size() != 0) fail("flush with read beats outstanding");
      if (bq.size() != 0) fail("flush with write responses outstanding");
      if (awq.size() != 0 || wq.size() != 0) fail("flush with an incomplete write burst");
      if (rvalid || bvalid) fail("flush with a response on the bus");
    end
  end

  task automatic configure(input int w, input int h, input int page);
    fw     = w;
    fh     = h;
    ftotal = w * h;
    fpairs = (h + 1) / 2;
    frow_beats = w / 8;
    reg_width     = 10'(w);
    reg_height    = 10'(h);
    reg_raw_cur   = 28'(page + 28'h0001000);
    reg_raw_prev  = 28'(page + 28'h0002000);
    reg_luma_cur  = 28'(page + 28'h0003000);
    reg_luma_prev = 28'(page + 28'h0004000);
    reg_vec_cur   = 28'(page + 28'h0005000);
    reg_vec_prev  = 28'(page + 28'h0006000);
    reg_hdr_out   = 28'(page + 28'h0007000);
    b_raw       = longint'(reg_raw_cur) << 7;
    b_raw_prev  = longint'(reg_raw_prev) << 7;
    b_luma      = longint'(reg_luma_cur) << 7;
    b_luma_prev = longint'(reg_luma_prev) << 7;
    b_vec       = longint'(reg_vec_cur) << 7;
    b_vec_prev  = longint'(reg_vec_prev) << 7;
    b_hdr       = longint'(reg_hdr_out) << 7;
    frame_id++;
    reset_models();
    build_expectations();
    me_tiles = 20'd0;
  endtask

  task automatic start_frame();
    int starts;
    starts = frame_starts;
    @(negedge clk);
    start_toggle = !start_toggle;
    models_on    = 1'b1;
    repeat (3) @(negedge clk);
    if (frame_starts != starts + 1) fail("START not taken");
    if (cfg_width != reg_width || cfg_height != reg_height || cfg_raw_prev != {reg_raw_prev, 12'd0}) fail("configuration copy");
    if (!core_busy) fail("not busy after START");

    // Register writes while busy, in the setup cycles, belong to the next
    // frame
    reg_width     = 10'd40;
    reg_height    = 10'd7;
    reg_raw_cur   = 28'h0F00000;
    reg_raw_prev  = 28'h0F10000;
    reg_luma_cur  = 28'h0F20000;
    reg_luma_prev = 28'h0F30000;
    reg_vec_cur   = 28'h0F40000;
    reg_vec_prev  = 28'h0F50000;
    reg_hdr_out   = 28'h0F60000;
  endtask

  task automatic run_frame(input string name, input int w, input int h, input int page);
    logic done_before;
    int   t0;
    int   starts;
    configure(w, h, page);
    done_before = done_toggle;
    t0 = cycle;
    start_frame();
    // A second START while busy changes nothing
    repeat (50) @(negedge clk);
    starts = frame_starts;
    start_toggle = !start_toggle;
    while (done_toggle == done_before && cycle - t0 < 20000 + 200 * ftotal) @(negedge clk);
    if (done_toggle == done_before) fail($sformatf("%s: frame did not finish", name));
    if (b_count != ftotal + fpairs * fw + fh * frow_beats || bq.size() != 0 || awq.size() != 0) begin
      fail($sformatf("%s: done with %0d write responses of %0d", name, b_count, ftotal + fpairs * fw + fh * frow_beats));
    end
    @(negedge clk);
    if (core_busy) fail($sformatf("%s: busy after done", name));
    if (frame_starts != starts) fail($sformatf("%s: START while busy was taken", name));
    if (tiles_done != 20'(ftotal)) fail($sformatf("%s: tiles_done %0d", name, tiles_done));
    if (frame_cycles == 0) fail($sformatf("%s: frame_cycles zero", name));
    repeat (20) @(negedge clk);
    check_queues_empty(name);
    check_memory();
    $display("frame %-10s %4d x %-4d tiles %6d  cycles %7d  AR %6d  AW %6d  errors %0d",
             name, w, h, ftotal, frame_cycles, ar_count, aw_count, errors);
    ar_count = 0;
    aw_count = 0;
    models_on = 1'b0;
  endtask

  // Stopped frame: control reset in mid-traffic
  task automatic run_stopped_frame(input int w, input int h, input int page, input int stop_after);
    int allow_ar;
    int allow_aw;
    int ar_at_stop;
    int aw_at_stop;
    int starts;
    int t0;
    int flushes;
    int drain_cycles;
    configure(w, h, page);
    start_frame();
    repeat (stop_after) @(negedge clk);

    // Requests already in the pin register or its skid entry may complete
    allow_ar   = arvalid ? 2 : 0;
    allow_aw   = awvalid ? 2 : 0;
    ar_at_stop = ar_count;
    aw_at_stop = aw_count;
    starts     = frame_starts;
    flushes    = flush_count;
    t0         = cycle;
    ctrl_rst   = 1'b1;

    // The register block clears its toggle in reset, and a START after
    // the reset while still busy must be dropped.
    repeat (2) @(negedge clk);
    start_toggle = 1'b0;
    repeat (6) @(negedge clk);
    ctrl_rst = 1'b0;
    @(negedge clk);
    if (core_busy) start_toggle = !start_toggle;

    while (flush_count == flushes && cycle - t0 < 20000) @(negedge clk);
    if (flush_count != flushes + 1) fail("no flush after control reset");
    while (!flush && core_busy) @(negedge clk);
    drain_cycles = cycle - t0;
    if (ar_count - ar_at_stop > allow_ar) fail($sformatf("%0d AR after control reset", ar_count - ar_at_stop));
    if (aw_count - aw_at_stop > allow_aw) fail($sformatf("%0d AW after control reset", aw_count - aw_at_stop));
    @(negedge clk);
    if (flush) fail("flush longer than one cycle");
    if (core_busy) fail("busy after flush");
    if (frame_starts != starts) fail("START during the drain was taken");
    models_on = 1'b0;
    ar_at_stop = ar_count;
    aw_at_stop = aw_count;
    repeat (200) @(negedge clk);
    if (arvalid || awvalid || wvalid) fail("request after the drain");
    $display("frame %-10s %4d x %-4d stopped after %0d cycles, drained in %0d, errors %0d",
             "stopped", w, h, stop_after, drain_cycles, errors);
    ar_count = 0;
    aw_count = 0;
  endtask

  // Core reset in mid-traffic, with the NoC port reset alongside
  task automatic run_reset_frame(input int w, input int h, input int page, input int reset_after);
    int starts;
    configure(w, h, page);
    start_frame();
    repeat (reset_after) @(negedge clk);
    starts    = frame_starts;
    models_on = 1'b0;
    rst       = 1'b1;
    rvalid    = 1'b0;
    bvalid    = 1'b0;
    reset_models();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    if (core_busy || arvalid || awvalid || wvalid) fail("active after core reset");
    if (frame_starts != starts) fail("frame started by the core reset");
    $display("frame %-10s %4d x %-4d reset after %0d cycles, errors %0d", "reset", w, h, reset_after, errors);
    ar_count = 0;
    aw_count = 0;
  endtask

  // AWREADY low from the vector word that completes the last beat of
  // row 2p, once the beats before it have been issued
  task automatic run_held_frame(input string name, input int w, input int h, input int page, input int pass);
    aw_hold_vec  = (w / 8) * 2 * (pass + 1) - 2;
    aw_hold_word = 2 * w * (pass + 1) - 1;
    run_frame(name, w, h, page);
    if (aw_hold_at < 0) fail($sformatf("%s: AWREADY never held", name));
    $display("      AWREADY low %0d cycles from cycle %0d, at the last vector word of row %0d",
             aw_hold_len, aw_hold_at, 2 * pass);
  endtask

  real tile_cycles;

  initial begin
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (core_busy || arvalid || awvalid || wvalid) fail("active after reset");

    run_frame("small", 24, 5, 28'h0000000);
    run_frame("one-row", 24, 1, 28'h0100000);
    run_frame("two-row", 24, 2, 28'h0120000);
    run_frame("three-row", 24, 3, 28'h0140000);
    run_frame("tall", 24, 20, 28'h0160000);
    run_frame("four-row", 48, 4, 28'h0180000);
    lat_max = 200;
    run_frame("wide", 136, 3, 28'h0200000);
    run_frame("widest", 960, 3, 28'h0240000);
    lat_max = 120;
    ready_pct = 50;
    r_err_at = 300;
    b_err_at = 40;
    err_edges = 0;
    err_short = 0;
    run_frame("errors", 32, 12, 28'h0300000);
    if (err_edges != 2 || err_short != 0) fail($sformatf("error pulses: %0d edges, %0d short", err_edges, err_short));
    r_err_at = -1;
    b_err_at = -1;
    ready_pct = 90;
    run_frame("fast", 48, 10, 28'h0400000);
    ready_pct = 70;
    b_lat_min = 400;
    run_stopped_frame(48, 10, 28'h0500000, 1500);
    run_stopped_frame(40, 8, 28'h0600000, 40);
    run_stopped_frame(24, 4, 28'h0640000, 0);
    b_lat_min = 4;
    wready_pct = 15;
    run_stopped_frame(32, 6, 28'h0680000, 900);
    wready_pct = 70;
    run_frame("after", 24, 9, 28'h0700000);

    // Slow write responses hold the luma tiles above behind their luma
    // writes while the raw tiles go on
    b_lat_min = 900;
    run_frame("slow-b", 24, 6, 28'h0720000);
    b_lat_min = 4;
    run_reset_frame(40, 6, 28'h0740000, 700);
    run_frame("after-rst", 32, 4, 28'h0780000);

    // AWREADY held low from the last vector word of a pass's upper row,
    // with reads of 34 to 266 cycles. Before a one-row pass the next row
    // fills a beat while the last beat of the lower row still waits for
    // its grant.
    r_lat_min = 34;
    lat_max = 233;
    aw_hold_len = 900;
    run_held_frame("aw-held", 24, 3, 28'h07A0000, 0);
    run_held_frame("aw-held", 24, 5, 28'h07C0000, 0);
    run_held_frame("aw-held", 24, 5, 28'h07E0000, 1);
    run_held_frame("aw-held", 32, 5, 28'h0820000, 0);
    run_held_frame("aw-held", 32, 5, 28'h0840000, 1);
    aw_hold_len = 0;
    r_lat_min = 4;
    lat_max = 120;

    // Sustained rate over the inner passes with 200-cycle reads, every
    // channel ready and a 20-cycle estimator slot
    ready_pct = 100;
    wready_pct = 100;
    r_lat_min = 200;
    lat_max = 1;
    me_slot = 19;
    rvalid_pct = 100;
    rate_from = 2 * 96;
    rate_to = 6 * 96;
    run_frame("rate", 96, 8, 28'h0800000);
    tile_cycles = real'(rate_last - rate_first) / real'(rate_to - rate_from);
    $display("FIGURE tile_cycles %0.2f", tile_cycles);
    if (tile_cycles > 20.5) fail("fetch does not sustain 20 cycles a tile");

    // The rules must have been reached, not only kept
    $display("rules: %0d lower keys held by credit, %0d equal keys, %0d requests at the lookahead, %0d strips at the credit, %0d strips at the lookahead, %0d strips split, %0d requests with a strip or compensation read waiting",
             order_blocked, key_ties, at_lookahead, win_at_credit, strips_at_lookahead, split_strips, fixed_waits);
    $display("rules: %0d vector beats waiting beside a complete beat of the other row, %0d of them of a lower row",
             vec_both_held, vec_lower_held);
    if (order_blocked == 0 || key_ties == 0 || at_lookahead == 0 || win_at_credit == 0 || strips_at_lookahead == 0
        || split_strips == 0 || fixed_waits == 0 || vec_both_held == 0 || vec_lower_held == 0) begin
      fail("a request rule was never reached");
    end

    if (errors == 0) begin
      $display("PASS hdr_fetch");
    end else begin
      $display("FAIL hdr_fetch: %0d errors", errors);
    end
    $finish;
  end

endmodule
