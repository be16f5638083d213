// ----------------------------------------------------------------------
// hdr_fetch_w.sv
// Write-back queues, AW and W channels, write responses
// ----------------------------------------------------------------------

module hdr_fetch_w (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         load,
  input  logic         issue_en,
  input  logic         accept_en,

  // Frame
  input  logic [27:0]  base_hdr,
  input  logic [27:0]  base_luma,
  input  logic [27:0]  base_vec,
  input  logic [9:0]   width_m1,
  input  logic [9:0]   pairs,

  // Write-back streams
  input  logic         hwb_valid,
  input  logic [255:0] hwb_data,
  output logic         hwb_ready,
  input  logic         lwb_valid,
  input  logic [127:0] lwb_data,
  output logic         lwb_ready,
  input  logic         vwb_valid,
  input  logic [31:0]  vwb_data,
  output logic         vwb_ready,

  // Responses
  output logic         hdr_written,
  output logic         luma_written,
  output logic         vec_written,
  output logic         resp_error,
  output logic         writes_idle,

  // AXI4 AW, W, B
  output logic [5:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  localparam logic [1:0] SRC_HDR  = 2'd0;
  localparam logic [1:0] SRC_LUMA = 2'd1;
  localparam logic [1:0] SRC_VEC  = 2'd2;

  localparam int REQ_WIDTH = 2 + 35 + 1;

  logic       w_load;
  logic       w_fire;
  logic [1:0] w_source;
  logic       w_last_beat;
  logic       grant_hdr;
  logic       grant_luma;
  logic       grant_vec;
  logic       grant_any;

  // ====================================================================
  // HDR tile queue
  // ====================================================================

  // A tile is requested only when all four beats are held here, so the W
  // beats of an accepted AW never wait on the merge unit.
  logic [255:0] hdr_data [4];
  logic [3:0]   hdr_gclk;
  logic [1:0]   hdr_wr;
  logic [1:0]   hdr_rd;
  logic [2:0]   hdr_count;
  logic [1:0]   hdr_beat;
  logic         hdr_granted;
  logic [34:0]  hdr_addr;
  logic         hdr_push;
  logic         hdr_pop;
  logic         hdr_req;

  assign hwb_ready = accept_en & (hdr_count != 3'd4);
  assign hdr_push  = hwb_valid & hwb_ready;
  assign hdr_pop   = w_fire & (w_source == SRC_HDR);
  assign hdr_req   = (hdr_count == 3'd4) & ~hdr_granted;

  for (genvar i = 0; i < 4; i++) begin : g_hdr
    hdr_cg u_cg_hdr (
      .clk     (clk),
      .en      (hdr_push & (hdr_wr == 2'(i))),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (hdr_gclk[i])
    );

    logic [255:0] data;

    always_ff @(posedge hdr_gclk[i]) begin
      data <= hwb_data;
    end

    assign hdr_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hdr_wr      <= 2'd0;
      hdr_rd      <= 2'd0;
      hdr_count   <= 3'd0;
      hdr_beat    <= 2'd0;
      hdr_granted <= 1'b0;
      hdr_addr    <= 35'd0;
    end else begin
      if (hdr_push) begin
        hdr_wr <= hdr_wr + 2'd1;
      end
      if (hdr_pop) begin
        hdr_rd   <= hdr_rd + 2'd1;
        hdr_beat <= hdr_beat + 2'd1;
      end
      hdr_count <= hdr_count + 3'(hdr_push) - 3'(hdr_pop);
      if (grant_hdr) begin
        hdr_granted <= 1'b1;
      end else if (hdr_pop & (hdr_beat == 2'd3)) begin
        hdr_granted <= 1'b0;
      end
      if (load) begin
        hdr_addr <= {base_hdr, 7'd0};
      end else if (grant_hdr) begin
        hdr_addr <= hdr_addr + 35'd4;
      end
    end
  end

  // ====================================================================
  // Luma tile queue
  // ====================================================================

  logic [127:0] luma_data [2];
  logic [1:0]   luma_gclk;
  logic         luma_wr;
  logic         luma_rd;
  logic [1:0]   luma_count;
  logic         luma_granted;
  logic         luma_upper;
  logic [34:0]  luma_addr;
  logic         luma_odd;
  logic         luma_push;
  logic         luma_pop;
  logic         luma_req;

  assign lwb_ready = accept_en & (luma_count != 2'd2);
  assign luma_push = lwb_valid & lwb_ready;
  assign luma_pop  = w_fire & (w_source == SRC_LUMA);
  assign luma_req  = (luma_count != 2'd0) & ~luma_granted;

  for (genvar i = 0; i < 2; i++) begin : g_luma
    hdr_cg u_cg_luma (
      .clk     (clk),
      .en      (luma_push & (luma_wr == 1'(i))),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (luma_gclk[i])
    );

    logic [127:0] data;

    always_ff @(posedge luma_gclk[i]) begin
      data <= lwb_data;
    end

    assign luma_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      luma_wr      <= 1'b0;
      luma_rd      <= 1'b0;
      luma_count   <= 2'd0;
      luma_granted <= 1'b0;
      luma_upper   <= 1'b0;
    end else begin
      if (luma_push) begin
        luma_wr <= ~luma_wr;
      end
      if (luma_pop) begin
        luma_rd <= ~luma_rd;
      end
      luma_count <= luma_count + 2'(luma_push) - 2'(luma_pop);
      if (grant_luma) begin
        luma_granted <= 1'b1;
        luma_upper   <= luma_odd;
      end else if (luma_pop) begin
        luma_granted <= 1'b0;
      end
    end
  end

  hdr_fetch_lwalk u_luma_walk (
    .clk      (clk),
    .rst      (clear),
    .load     (load),
    .base     (base_luma),
    .step     (grant_luma),
    .width_m1 (width_m1),
    .pairs    (pairs),
    .addr     (luma_addr),
    .odd      (luma_odd)
  );

  // ====================================================================
  // Vector collector
  // ====================================================================

  // Eight vectors of one tile row make a beat (W is a multiple of 8)
  logic [31:0] vec_word [8];
  logic [7:0]  vec_gclk;
  logic [3:0]  vec_count;
  logic        vec_granted;
  logic [34:0] vec_addr;
  logic        vec_push;
  logic        vec_pop;
  logic        vec_req;

  assign vwb_ready = accept_en & (vec_count != 4'd8);
  assign vec_push  = vwb_valid & vwb_ready;
  assign vec_pop   = w_fire & (w_source == SRC_VEC);
  assign vec_req   = (vec_count == 4'd8) & ~vec_granted;

  for (genvar i = 0; i < 8; i++) begin : g_vec
    hdr_cg u_cg_vec (
      .clk     (clk),
      .en      (vec_push & (vec_count[2:0] == 3'(i))),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (vec_gclk[i])
    );

    logic [31:0] word;

    always_ff @(posedge vec_gclk[i]) begin
      word <= vwb_data;
    end

    assign vec_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      vec_count   <= 4'd0;
      vec_granted <= 1'b0;
      vec_addr    <= 35'd0;
    end else begin
      if (vec_pop) begin
        vec_count <= 4'd0;
      end else if (vec_push) begin
        vec_count <= vec_count + 4'd1;
      end
      if (grant_vec) begin
        vec_granted <= 1'b1;
      end else if (vec_pop) begin
        vec_granted <= 1'b0;
      end
      if (load) begin
        vec_addr <= {base_vec, 7'd0};
      end else if (grant_vec) begin
        vec_addr <= vec_addr + 35'd1;
      end
    end
  end

  // ====================================================================
  // AW arbitration
  // ====================================================================

  logic                 stage_ready;
  logic [5:0]           writes_open;
  logic                 can_issue;
  logic [REQ_WIDTH-1:0] req_data;
  logic [REQ_WIDTH-1:0] pin_data;
  logic                 b_done;

  // Luma first, since the row below waits for its response
  assign can_issue  = issue_en & stage_ready & ~writes_open[5];
  assign grant_luma = can_issue & luma_req;
  assign grant_vec  = can_issue & ~luma_req & vec_req;
  assign grant_hdr  = can_issue & ~luma_req & ~vec_req & hdr_req;
  assign grant_any  = grant_luma | grant_vec | grant_hdr;

  always_comb begin
    if (luma_req) begin
      req_data = {SRC_LUMA, luma_addr, 1'b0};
    end else if (vec_req) begin
      req_data = {SRC_VEC, vec_addr, 1'b0};
    end else begin
      req_data = {SRC_HDR, hdr_addr, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      writes_open <= 6'd0;
    end else begin
      writes_open <= writes_open + 6'(grant_any) - 6'(b_done);
    end
  end

  hdr_fetch_ostage #(
    .WIDTH (REQ_WIDTH)
  ) u_aw_stage (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (grant_any),
    .in_ready  (stage_ready),
    .in_data   (req_data),
    .out_valid (m_axi_awvalid),
    .out_data  (pin_data),
    .out_ready (m_axi_awready)
  );

  assign m_axi_awid    = {4'd0, pin_data[37:36]};
  assign m_axi_awaddr  = {pin_data[35:1], 5'd0};
  assign m_axi_awlen   = {6'd0, {2{pin_data[0]}}};
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0010;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;

  // ====================================================================
  // W order
  // ====================================================================

  // At most one burst per source is granted and not yet sent, so the
  // queue never fills.
  logic [1:0] order_source [4];
  logic [1:0] order_wr;
  logic [1:0] order_rd;
  logic [2:0] order_count;
  logic       order_pop;

  assign w_source    = order_source[order_rd];
  assign w_last_beat = (w_source != SRC_HDR) | (hdr_beat == 2'd3);
  assign order_pop   = w_fire & w_last_beat;

  always_ff @(posedge clk) begin
    if (clear) begin
      order_wr    <= 2'd0;
      order_rd    <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (grant_any) begin
        order_wr <= order_wr + 2'd1;
      end
      if (order_pop) begin
        order_rd <= order_rd + 2'd1;
      end
      order_count <= order_count + 3'(grant_any) - 3'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      order_source[order_wr] <= req_data[37:36];
    end
  end

  // ====================================================================
  // W pin register
  // ====================================================================

  // WREADY reaches only the load enable and the queue pops, and the beat
  // itself comes from registers.
  logic         w_strobe_lo;
  logic         w_strobe_hi;
  logic         w_gclk;
  logic [255:0] w_beat;

  assign w_load = ~m_axi_wvalid | m_axi_wready;
  assign w_fire = w_load & (order_count != 3'd0);

  always_comb begin
    case (w_source)
      SRC_LUMA: w_beat = {luma_data[luma_rd], luma_data[luma_rd]};
      SRC_VEC:  w_beat = {vec_word[7], vec_word[6], vec_word[5], vec_word[4],
                          vec_word[3], vec_word[2], vec_word[1], vec_word[0]};
      default:  w_beat = hdr_data[hdr_rd];
    endcase
  end

  hdr_cg u_cg_w (
    .clk     (clk),
    .en      (w_fire),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    m_axi_wdata <= w_beat;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast  <= 1'b0;
      w_strobe_lo  <= 1'b0;
      w_strobe_hi  <= 1'b0;
    end else begin
      if (w_load) begin
        m_axi_wvalid <= w_fire;
      end
      if (w_fire) begin
        m_axi_wlast <= w_last_beat;
        w_strobe_lo <= (w_source != SRC_LUMA) | ~luma_upper;
        w_strobe_hi <= (w_source != SRC_LUMA) | luma_upper;
      end
    end
  end

  assign m_axi_wstrb = {{16{w_strobe_hi}}, {16{w_strobe_lo}}};

  // ====================================================================
  // B register
  // ====================================================================

  logic       b_valid;
  logic [1:0] b_id;
  logic       b_error;

  always_ff @(posedge clk) begin
    if (clear) begin
      m_axi_bready <= 1'b0;
      b_valid      <= 1'b0;
      b_id         <= 2'd0;
      b_error      <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid      <= m_axi_bvalid & m_axi_bready;
      b_id         <= m_axi_bid[1:0];
      b_error      <= (m_axi_bresp != 2'b00);
    end
  end

  assign b_done       = b_valid;
  assign hdr_written  = b_valid & (b_id == 2'd0);
  assign luma_written = b_valid & (b_id == 2'd1);
  assign vec_written  = b_valid & (b_id == 2'd2);
  assign resp_error   = b_valid & b_error;
  assign writes_idle  = (writes_open == 6'd0) & (order_count == 3'd0) & ~m_axi_wvalid;

endmodule
