// ----------------------------------------------------------------------
// hdr_regs.sv
// AXI4-Lite register file and interrupt
// ----------------------------------------------------------------------

module hdr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register port
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Core status
  input  logic        core_rst,
  output logic        start_toggle,
  input  logic        core_busy,
  input  logic        done_toggle,
  input  logic        err_pulse,
  input  logic [19:0] tiles_done,
  input  logic [31:0] frame_cycles,

  // Configuration
  output logic [9:0]  reg_width,
  output logic [9:0]  reg_height,
  output logic [27:0] reg_raw_cur,
  output logic [27:0] reg_raw_prev,
  output logic [27:0] reg_luma_cur,
  output logic [27:0] reg_luma_prev,
  output logic [27:0] reg_vec_cur,
  output logic [27:0] reg_vec_prev,
  output logic [27:0] reg_hdr_out,
  output logic [15:0] reg_luma_gain,
  output logic [15:0] reg_xgain,
  output logic [15:0] reg_gain_l,
  output logic [15:0] reg_gain_s,
  output logic [11:0] reg_sat_hi,
  output logic [7:0]  reg_sat_slope,
  output logic [11:0] reg_tol,
  output logic [7:0]  reg_pen_s,
  output logic [7:0]  reg_pen_t,
  output logic [7:0]  reg_pen_u,
  output logic [15:0] reg_seed,
  output logic        reg_cur_long
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_SIZE      = 12'h00C;
  localparam logic [11:0] ADDR_RAW_CUR   = 12'h010;
  localparam logic [11:0] ADDR_RAW_PREV  = 12'h014;
  localparam logic [11:0] ADDR_LUMA_CUR  = 12'h018;
  localparam logic [11:0] ADDR_LUMA_PREV = 12'h01C;
  localparam logic [11:0] ADDR_VEC_CUR   = 12'h020;
  localparam logic [11:0] ADDR_VEC_PREV  = 12'h024;
  localparam logic [11:0] ADDR_HDR_OUT   = 12'h028;
  localparam logic [11:0] ADDR_LUMA_GAIN = 12'h030;
  localparam logic [11:0] ADDR_XGAIN     = 12'h034;
  localparam logic [11:0] ADDR_GAIN      = 12'h038;
  localparam logic [11:0] ADDR_SAT       = 12'h03C;
  localparam logic [11:0] ADDR_TOL       = 12'h040;
  localparam logic [11:0] ADDR_PENALTY   = 12'h044;
  localparam logic [11:0] ADDR_SEED      = 12'h048;
  localparam logic [11:0] ADDR_TILES     = 12'h050;
  localparam logic [11:0] ADDR_CYCLES    = 12'h054;
  localparam logic [11:0] ADDR_REVISION  = 12'h058;

  localparam logic [31:0] BLOCK_ID       = 32'h4844_5231;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  localparam logic [9:0]  WIDTH_MIN      = 10'd24;
  localparam logic [9:0]  WIDTH_MAX      = 10'd960;
  localparam logic [9:0]  HEIGHT_MAX     = 10'd540;

  // ====================================================================
  // Transfer sequencing
  // ====================================================================

  logic        awready_q;
  logic        wready_q;
  logic        write_go;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        read_go;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic [11:0] addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;

  logic        port_idle;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        awready_next;
  logic        wready_next;

  logic        addr_in_map;
  logic [31:0] read_word;

  assign aw_handshake = s_axil_awvalid && awready_q;
  assign w_handshake  = s_axil_wvalid && wready_q;
  assign ar_handshake = s_axil_arvalid && arready_q;

  assign port_idle = !(awready_q || wready_q || write_go || bvalid_q || arready_q || read_go || rvalid_q);

  assign awready_next = awready_q && !aw_handshake;
  assign wready_next  = wready_q && !w_handshake;

  // One transfer at a time. READY is raised the cycle after VALID is seen,
  // so that a write address wins over a read address of the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      write_go  <= 1'b0;
      bvalid_q  <= 1'b0;
      arready_q <= 1'b0;
      read_go   <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      awready_q <= awready_next || (port_idle && s_axil_awvalid);
      wready_q  <= wready_next || (port_idle && s_axil_awvalid);
      write_go  <= (awready_q || wready_q) && !awready_next && !wready_next;
      bvalid_q  <= write_go || (bvalid_q && !s_axil_bready);
      arready_q <= (arready_q && !ar_handshake) || (port_idle && !s_axil_awvalid && s_axil_arvalid);
      read_go   <= ar_handshake;
      rvalid_q  <= read_go || (rvalid_q && !s_axil_rready);
    end
  end

  // Address and write data
  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      addr_q <= s_axil_awaddr;
    end
    if (ar_handshake) begin
      addr_q <= s_axil_araddr;
    end
    if (w_handshake) begin
      write_data_q   <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else begin
      if (write_go) begin
        bresp_q <= addr_in_map ? RESP_OKAY : RESP_SLVERR;
      end
      if (read_go) begin
        rresp_q <= addr_in_map ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_word;
      end
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  // ====================================================================
  // Address decode
  // ====================================================================

  logic select_ctrl;
  logic select_status;
  logic select_size;
  logic select_raw_cur;
  logic select_raw_prev;
  logic select_luma_cur;
  logic select_luma_prev;
  logic select_vec_cur;
  logic select_vec_prev;
  logic select_hdr_out;
  logic select_luma_gain;
  logic select_xgain;
  logic select_gain;
  logic select_sat;
  logic select_tol;
  logic select_penalty;
  logic select_seed;

  assign select_ctrl      = addr_q == ADDR_CTRL;
  assign select_status    = addr_q == ADDR_STATUS;
  assign select_size      = addr_q == ADDR_SIZE;
  assign select_raw_cur   = addr_q == ADDR_RAW_CUR;
  assign select_raw_prev  = addr_q == ADDR_RAW_PREV;
  assign select_luma_cur  = addr_q == ADDR_LUMA_CUR;
  assign select_luma_prev = addr_q == ADDR_LUMA_PREV;
  assign select_vec_cur   = addr_q == ADDR_VEC_CUR;
  assign select_vec_prev  = addr_q == ADDR_VEC_PREV;
  assign select_hdr_out   = addr_q == ADDR_HDR_OUT;
  assign select_luma_gain = addr_q == ADDR_LUMA_GAIN;
  assign select_xgain     = addr_q == ADDR_XGAIN;
  assign select_gain      = addr_q == ADDR_GAIN;
  assign select_sat       = addr_q == ADDR_SAT;
  assign select_tol       = addr_q == ADDR_TOL;
  assign select_penalty   = addr_q == ADDR_PENALTY;
  assign select_seed      = addr_q == ADDR_SEED;

  // ====================================================================
  // Configuration registers
  // ====================================================================

  logic        reg_clk;
  logic        irq_en;
  logic        err_irq_en;

  logic [31:0] write_mask;
  logic [31:0] ctrl_word;
  logic [31:0] size_word;
  logic [31:0] gain_word;
  logic [31:0] sat_word;
  logic [31:0] penalty_word;
  logic [31:0] ctrl_next;
  logic [31:0] size_next;
  logic [31:0] raw_cur_next;
  logic [31:0] raw_prev_next;
  logic [31:0] luma_cur_next;
  logic [31:0] luma_prev_next;
  logic [31:0] vec_cur_next;
  logic [31:0] vec_prev_next;
  logic [31:0] hdr_out_next;
  logic [31:0] luma_gain_next;
  logic [31:0] xgain_next;
  logic [31:0] gain_next;
  logic [31:0] sat_next;
  logic [31:0] tol_next;
  logic [31:0] penalty_next;
  logic [31:0] seed_next;

  function automatic logic [31:0] merged(input logic [31:0] current,
                                         input logic [31:0] data,
                                         input logic [31:0] mask);
    merged = (current & ~mask) | (data & mask);
  endfunction

  assign write_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};

  // Register views
  assign ctrl_word    = {28'd0, err_irq_en, irq_en, reg_cur_long, 1'b0};
  assign size_word    = {6'd0, reg_height, 6'd0, reg_width};
  assign gain_word    = {reg_gain_l, reg_gain_s};
  assign sat_word     = {8'd0, reg_sat_slope, 4'd0, reg_sat_hi};
  assign penalty_word = {8'd0, reg_pen_u, reg_pen_t, reg_pen_s};

  // Byte-merged write values
  assign ctrl_next      = merged(ctrl_word, write_data_q, write_mask);
  assign size_next      = merged(size_word, write_data_q, write_mask);
  assign raw_cur_next   = merged({4'd0, reg_raw_cur}, write_data_q, write_mask);
  assign raw_prev_next  = merged({4'd0, reg_raw_prev}, write_data_q, write_mask);
  assign luma_cur_next  = merged({4'd0, reg_luma_cur}, write_data_q, write_mask);
  assign luma_prev_next = merged({4'd0, reg_luma_prev}, write_data_q, write_mask);
  assign vec_cur_next   = merged({4'd0, reg_vec_cur}, write_data_q, write_mask);
  assign vec_prev_next  = merged({4'd0, reg_vec_prev}, write_data_q, write_mask);
  assign hdr_out_next   = merged({4'd0, reg_hdr_out}, write_data_q, write_mask);
  assign luma_gain_next = merged({16'd0, reg_luma_gain}, write_data_q, write_mask);
  assign xgain_next     = merged({16'd0, reg_xgain}, write_data_q, write_mask);
  assign gain_next      = merged(gain_word, write_data_q, write_mask);
  assign sat_next       = merged(sat_word, write_data_q, write_mask);
  assign tol_next       = merged({20'd0, reg_tol}, write_data_q, write_mask);
  assign penalty_next   = merged(penalty_word, write_data_q, write_mask);
  assign seed_next      = merged({16'd0, reg_seed}, write_data_q, write_mask);

  // The gate opens only in a write cycle, so the selects below need no
  // write qualifier.
  hdr_cg u_reg_cg (
    .clk     (clk),
    .en      (write_go),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      reg_cur_long  <= 1'b0;
      irq_en        <= 1'b0;
      err_irq_en    <= 1'b0;
      reg_width     <= 10'd0;
      reg_height    <= 10'd0;
      reg_raw_cur   <= 28'd0;
      reg_raw_prev  <= 28'd0;
      reg_luma_cur  <= 28'd0;
      reg_luma_prev <= 28'd0;
      reg_vec_cur   <= 28'd0;
      reg_vec_prev  <= 28'd0;
      reg_hdr_out   <= 28'd0;
      reg_luma_gain <= 16'h0040;
      reg_xgain     <= 16'h0100;
      reg_gain_s    <= 16'h0100;
      reg_gain_l    <= 16'h0100;
      reg_sat_hi    <= 12'hF00;
      reg_sat_slope <= 8'h10;
      reg_tol       <= 12'hFFF;
      reg_pen_s     <= 8'd0;
      reg_pen_t     <= 8'd0;
      reg_pen_u     <= 8'd0;
      reg_seed      <= 16'h0001;
    end else begin
      if (select_ctrl) begin
        reg_cur_long <= ctrl_next[1];
        irq_en       <= ctrl_next[2];
        err_irq_en   <= ctrl_next[3];
      end
      if (select_size) begin
        reg_width  <= size_next[9:0];
        reg_height <= size_next[25:16];
      end
      if (select_raw_cur) begin
        reg_raw_cur <= raw_cur_next[27:0];
      end
      if (select_raw_prev) begin
        reg_raw_prev <= raw_prev_next[27:0];
      end
      if (select_luma_cur) begin
        reg_luma_cur <= luma_cur_next[27:0];
      end
      if (select_luma_prev) begin
        reg_luma_prev <= luma_prev_next[27:0];
      end
      if (select_vec_cur) begin
        reg_vec_cur <= vec_cur_next[27:0];
      end
      if (select_vec_prev) begin
        reg_vec_prev <= vec_prev_next[27:0];
      end
      if (select_hdr_out) begin
        reg_hdr_out <= hdr_out_next[27:0];
      end
      if (select_luma_gain) begin
        reg_luma_gain <= luma_gain_next[15:0];
      end
      if (select_xgain) begin
        reg_xgain <= xgain_next[15:0];
      end
      if (select_gain) begin
        reg_gain_s <= gain_next[15:0];
        reg_gain_l <= gain_next[31:16];
      end
      if (select_sat) begin
        reg_sat_hi    <= sat_next[11:0];
        reg_sat_slope <= sat_next[23:16];
      end
      if (select_tol) begin
        reg_tol <= tol_next[11:0];
      end
      if (select_penalty) begin
        reg_pen_s <= penalty_next[7:0];
        reg_pen_t <= penalty_next[15:8];
        reg_pen_u <= penalty_next[23:16];
      end
      if (select_seed) begin
        reg_seed <= seed_next[15:0];
      end
    end
  end

  // ====================================================================
  // Frame control and status
  // ====================================================================

  logic core_rst_seen;
  logic done_seen;
  logic done_event;
  logic busy_flag;
  logic busy;
  logic done;
  logic axi_err;
  logic cfg_err;
  logic abort;
  logic size_valid;
  logic status_write;
  logic start_request;
  logic start_accept;
  logic start_refuse;
  logic done_next;
  logic axi_err_next;
  logic cfg_err_next;
  logic abort_next;
  logic irq_en_next;
  logic err_irq_en_next;

  // core_rst is asserted asynchronously. It is sampled by this one flop
  // alone, so that every decision below sees the same value.
  always_ff @(posedge clk) begin
    core_rst_seen <= core_rst;
    done_seen     <= done_toggle;
  end

  assign done_event = done_toggle != done_seen;
  assign busy       = (busy_flag && !core_rst_seen) || core_busy;

  assign size_valid = (reg_width >= WIDTH_MIN)
                   && (reg_width <= WIDTH_MAX)
                   && (reg_width[2:0] == 3'd0)
                   && (reg_height != 10'd0)
                   && (reg_height <= HEIGHT_MAX);

  // START handling
  assign start_request = write_go && select_ctrl && write_strobe_q[0] && write_data_q[0];
  assign start_accept  = start_request && !busy && !core_rst_seen && size_valid;
  assign start_refuse  = start_request && !busy && !core_rst_seen && !size_valid;

  // Status flags, setting wins over a write of 1
  assign status_write = write_go && select_status && write_strobe_q[0];

  assign done_next    = (busy_flag && done_event && !core_rst_seen) || (done && !(status_write && write_data_q[1]));
  assign axi_err_next = err_pulse || (axi_err && !(status_write && write_data_q[2]));
  assign cfg_err_next = start_refuse || (cfg_err && !(status_write && write_data_q[3]));
  assign abort_next   = (busy_flag && core_rst_seen) || (abort && !(status_write && write_data_q[4]));
  assign irq_en_next  = (write_go && select_ctrl && write_strobe_q[0]) ? write_data_q[2] : irq_en;
  assign err_irq_en_next = (write_go && select_ctrl && write_strobe_q[0]) ? write_data_q[3] : err_irq_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_flag <= 1'b0;
      done      <= 1'b0;
      axi_err   <= 1'b0;
      cfg_err   <= 1'b0;
      abort     <= 1'b0;
      irq       <= 1'b0;
    end else begin
      busy_flag <= start_accept || (busy_flag && !done_event && !core_rst_seen);
      done      <= done_next;
      axi_err   <= axi_err_next;
      cfg_err   <= cfg_err_next;
      abort     <= abort_next;
      irq       <= (irq_en_next && (done_next || axi_err_next || cfg_err_next || abort_next))
                || (err_irq_en_next && (axi_err_next || cfg_err_next || abort_next));
    end
  end

  // The toggle is cleared by the core reset and kept through a control
  // reset, because fetch keeps its copy then and a mismatch would start a
  // frame.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_toggle <= 1'b0;
    end else if (start_accept && !rst) begin
      start_toggle <= !start_toggle;
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  // REVISION names the register map. Its bits come from tie cells that
  // synthesis keeps, so that a metal change can move a bit's connection
  // to the opposite tie of the spare group beside them.
  logic [3:0] revision;

  hdr_revision #(
    .VALUE (4'd1)
  ) u_revision (
    .value (revision)
  );

  always_comb begin
    addr_in_map = 1'b1;
    read_word   = 32'd0;
    case (addr_q)
      ADDR_ID:        read_word = BLOCK_ID;
      ADDR_CTRL:      read_word = ctrl_word;
      ADDR_STATUS:    read_word = {26'd0, core_rst_seen, abort, cfg_err, axi_err, done, busy};
      ADDR_SIZE:      read_word = size_word;
      ADDR_RAW_CUR:   read_word = {4'd0, reg_raw_cur};
      ADDR_RAW_PREV:  read_word = {4'd0, reg_raw_prev};
      ADDR_LUMA_CUR:  read_word = {4'd0, reg_luma_cur};
      ADDR_LUMA_PREV: read_word = {4'd0, reg_luma_prev};
      ADDR_VEC_CUR:   read_word = {4'd0, reg_vec_cur};
      ADDR_VEC_PREV:  read_word = {4'd0, reg_vec_prev};
      ADDR_HDR_OUT:   read_word = {4'd0, reg_hdr_out};
      ADDR_LUMA_GAIN: read_word = {16'd0, reg_luma_gain};
      ADDR_XGAIN:     read_word = {16'd0, reg_xgain};
      ADDR_GAIN:      read_word = gain_word;
      ADDR_SAT:       read_word = sat_word;
      ADDR_TOL:       read_word = {20'd0, reg_tol};
      ADDR_PENALTY:   read_word = penalty_word;
      ADDR_SEED:      read_word = {16'd0, reg_seed};
      ADDR_TILES:     read_word = {12'd0, tiles_done};
      ADDR_CYCLES:    read_word = frame_cycles;
      ADDR_REVISION:  read_word = {28'd0, revision};
      default:        addr_in_map = 1'b0;
    endcase
  end

endmodule
