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
  input  logic         lower_skip,
  input  logic         issue_en,
  input  logic         accept_en,

  // Frame
  input  logic [27:0]  base_hdr,
  input  logic [27:0]  base_luma,
  input  logic [27:0]  base_vec,
  input  logic [9:0]   width,
  input  logic [9:0]   height,
  input  logic [9:0]   width_m1,
  input  logic [9:0]   pairs,
  input  logic [6:0]   row_beats,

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

  localparam logic [1:0] SRC_HDR       = 2'd0;
  localparam logic [1:0] SRC_LUMA      = 2'd1;
  localparam logic [1:0] SRC_VEC_UPPER = 2'd2;
  localparam logic [1:0] SRC_VEC_LOWER = 2'd3;

  localparam int REQ_WIDTH = 2 + 35 + 1;

  logic       w_load;
  logic       w_fire;
  logic [1:0] w_source;
  logic       w_last_beat;
  logic       grant_hdr;
  logic       grant_luma;
  logic       grant_upper;
  logic       grant_lower;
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
    end
  end

  hdr_fetch_twalk u_hdr_walk (
    .clk     (clk),
    .rst     (clear),
    .scan_en (scan_en),
    .load    (load),
    .base    (base_hdr),
    .step    (grant_hdr),
    .width   (width),
    .height  (height),
    .addr    (hdr_addr)
  );

  // ====================================================================
  // Luma column beat
  // ====================================================================

  // The upper and lower luma tiles of a column share one pair beat, which
  // is requested once the column is complete. A one-row pass writes
  // bytes 0 to 15 only.
  logic [127:0] luma_upper;
  logic [127:0] luma_lower;
  logic         luma_upper_gclk;
  logic         luma_lower_gclk;
  logic         luma_have;
  logic         luma_granted;
  logic         luma_pair;
  logic [34:0]  luma_addr;
  logic         luma_tile_lower;
  logic         luma_tile_pair;
  logic         luma_column_end;
  logic         luma_push;
  logic         luma_pop;
  logic         luma_req;

  assign lwb_ready = accept_en & ~luma_have;
  assign luma_push = lwb_valid & lwb_ready;
  assign luma_pop  = w_fire & (w_source == SRC_LUMA);
  assign luma_req  = luma_have & ~luma_granted;

  hdr_walk u_luma_tile (
    .clk        (clk),
    .rst        (clear),
    .load       (load),
    .step       (luma_push),
    .width      (width),
    .height     (height),
    .tx         (),
    .ty         (),
    .pass       (),
    .lower      (luma_tile_lower),
    .two_rows   (luma_tile_pair),
    .column_end (luma_column_end),
    .pass_end   (),
    .last       ()
  );

  hdr_cg u_cg_luma_upper (
    .clk     (clk),
    .en      (luma_push & ~luma_tile_lower),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (luma_upper_gclk)
  );

  hdr_cg u_cg_luma_lower (
    .clk     (clk),
    .en      (luma_push & luma_tile_lower),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (luma_lower_gclk)
  );

  always_ff @(posedge luma_upper_gclk) begin
    luma_upper <= lwb_data;
  end

  always_ff @(posedge luma_lower_gclk) begin
    luma_lower <= lwb_data;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      luma_have    <= 1'b0;
      luma_granted <= 1'b0;
      luma_pair    <= 1'b0;
    end else begin
      if (luma_push & luma_column_end) begin
        luma_have <= 1'b1;
        luma_pair <= luma_tile_pair;
      end else if (luma_pop) begin
        luma_have <= 1'b0;
      end
      if (grant_luma) begin
        luma_granted <= 1'b1;
      end else if (luma_pop) begin
        luma_granted <= 1'b0;
      end
    end
  end

  hdr_fetch_lwalk u_luma_walk (
    .clk         (clk),
    .rst         (clear),
    .scan_en     (scan_en),
    .load        (load),
    .base        (base_luma),
    .step        (grant_luma),
    .width_m1    (width_m1),
    .pairs       (pairs),
    .addr        (luma_addr),
    .last_column ()
  );

  // ====================================================================
  // Vector beats
  // ====================================================================

  // One assembler for each tile row of the pass. Both load the base of
  // row 0, and the lower one moves to row 1 in setup, once the row length
  // is known.
  logic         vec_tile_lower;
  logic         vec_upper_full;
  logic         vec_lower_full;
  logic         vec_push;
  logic         upper_req;
  logic         lower_req;
  logic         lower_older;
  logic         pick_upper;
  logic         pick_lower;
  logic [34:0]  upper_addr;
  logic [34:0]  lower_addr;
  logic [255:0] upper_beat;
  logic [255:0] lower_beat;

  assign vwb_ready = accept_en & (vec_tile_lower ? ~vec_lower_full : ~vec_upper_full);
  assign vec_push  = vwb_valid & vwb_ready;

  hdr_walk u_vec_tile (
    .clk        (clk),
    .rst        (clear),
    .load       (load),
    .step       (vec_push),
    .width      (width),
    .height     (height),
    .tx         (),
    .ty         (),
    .pass       (),
    .lower      (vec_tile_lower),
    .two_rows   (),
    .column_end (),
    .pass_end   (),
    .last       ()
  );

  hdr_fetch_vbeat u_vec_upper (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load),
    .load_addr ({base_vec, 7'd0}),
    .skip      (1'b0),
    .row_beats (row_beats),
    .push      (vec_push & ~vec_tile_lower),
    .data      (vwb_data),
    .full      (vec_upper_full),
    .req       (upper_req),
    .grant     (grant_upper),
    .pop       (w_fire & (w_source == SRC_VEC_UPPER)),
    .addr      (upper_addr),
    .beat      (upper_beat)
  );

  hdr_fetch_vbeat u_vec_lower (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .scan_en   (scan_en),
    .load      (load),
    .load_addr ({base_vec, 7'd0}),
    .skip      (lower_skip),
    .row_beats (row_beats),
    .push      (vec_push & vec_tile_lower),
    .data      (vwb_data),
    .full      (vec_lower_full),
    .req       (lower_req),
    .grant     (grant_lower),
    .pop       (w_fire & (w_source == SRC_VEC_LOWER)),
    .addr      (lower_addr),
    .beat      (lower_beat)
  );

  // Older beat first. A two-row pass completes the upper beat first, but
  // in a one-row pass every tile goes to the upper assembler, which can
  // fill a beat while the lower one still holds the row above. Requests
  // rise on a push, one a cycle, so a side that requests alone is older.
  always_ff @(posedge clk) begin
    if (clear) begin
      lower_older <= 1'b0;
    end else if (upper_req & ~lower_req) begin
      lower_older <= 1'b0;
    end else if (lower_req & ~upper_req) begin
      lower_older <= 1'b1;
    end
  end

  assign pick_upper = upper_req & ~(lower_req & lower_older);
  assign pick_lower = lower_req & ~pick_upper;

  // ====================================================================
  // AW arbitration
  // ====================================================================

  logic                 stage_ready;
  logic [5:0]           writes_open;
  logic                 can_issue;
  logic [REQ_WIDTH-1:0] req_data;
  logic [REQ_WIDTH-1:0] pin_data;
  logic                 b_done;

  // Luma first, since the next pass waits for its response
  assign can_issue   = issue_en & stage_ready & ~writes_open[5];
  assign grant_luma  = can_issue & luma_req;
  assign grant_upper = can_issue & ~luma_req & pick_upper;
  assign grant_lower = can_issue & ~luma_req & pick_lower;
  assign grant_hdr   = can_issue & ~luma_req & ~upper_req & ~lower_req & hdr_req;
  assign grant_any   = grant_luma | grant_upper | grant_lower | grant_hdr;

  always_comb begin
    if (luma_req) begin
      req_data = {SRC_LUMA, luma_addr, 1'b0};
    end else if (pick_upper) begin
      req_data = {SRC_VEC_UPPER, upper_addr, 1'b0};
    end else if (pick_lower) begin
      req_data = {SRC_VEC_LOWER, lower_addr, 1'b0};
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

  assign m_axi_awid    = {4'd0, pin_data[37], pin_data[36] & ~pin_data[37]};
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
  logic         w_strobe_hi;
  logic         w_gclk;
  logic [255:0] w_beat;

  assign w_load = ~m_axi_wvalid | m_axi_wready;
  assign w_fire = w_load & (order_count != 3'd0);

  always_comb begin
    case (w_source)
      SRC_LUMA:      w_beat = {luma_lower, luma_upper};
      SRC_VEC_UPPER: w_beat = upper_beat;
      SRC_VEC_LOWER: w_beat = lower_beat;
      default:       w_beat = hdr_data[hdr_rd];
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
      w_strobe_hi  <= 1'b0;
    end else begin
      if (w_load) begin
        m_axi_wvalid <= w_fire;
      end
      if (w_fire) begin
        m_axi_wlast <= w_last_beat;
        w_strobe_hi <= (w_source != SRC_LUMA) | luma_pair;
      end
    end
  end

  // Every beat writes its lower half
  assign m_axi_wstrb = {{16{w_strobe_hi}}, 16'hFFFF};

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
