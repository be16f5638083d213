// ----------------------------------------------------------------------
// hdr_fetch_ar.sv
// Read request streams, AR arbitration and pin stage
// ----------------------------------------------------------------------

module hdr_fetch_ar (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic        setup,
  input  logic        issue_en,
  input  logic        accept_en,

  // Frame
  input  logic [27:0] base_raw,
  input  logic [27:0] base_luma,
  input  logic [27:0] base_luma_prev,
  input  logic [27:0] base_vec_prev,
  input  logic [9:0]  height,
  input  logic [9:0]  width_m1,
  input  logic [9:0]  pairs,
  input  logic [6:0]  row_beats,
  input  logic [19:0] total,
  input  logic [19:0] above_total,

  // Credits and progress from the units
  input  logic        luma_free,
  input  logic        cur_free,
  input  logic        luma_written,
  input  logic        above_pop,
  input  logic        win_free,
  input  logic [9:0]  me_row,

  // Compensation requests
  input  logic        creq_valid,
  input  logic [39:0] creq_addr,
  output logic        creq_ready,

  // Response accounting
  input  logic        burst_done,
  output logic        reads_idle,

  // AXI4 AR
  output logic [5:0]  m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready
);

  localparam logic [2:0] ID_RAW   = 3'd0;
  localparam logic [2:0] ID_ABOVE = 3'd1;
  localparam logic [2:0] ID_WIN   = 3'd2;
  localparam logic [2:0] ID_PVEC  = 3'd3;
  localparam logic [2:0] ID_COMP  = 3'd4;

  localparam int REQ_WIDTH = 3 + 35 + 4 + 1;

  logic                 stage_ready;
  logic                 can_issue;
  logic                 grant_raw;
  logic                 grant_above;
  logic                 grant_win;
  logic                 grant_pvec;
  logic                 grant_comp;
  logic                 grant_any;
  logic [REQ_WIDTH-1:0] req_data;
  logic [REQ_WIDTH-1:0] pin_data;

  // ====================================================================
  // Current raw tiles
  // ====================================================================

  logic [19:0] raw_tile;
  logic [34:0] raw_addr;
  logic [4:0]  raw_lead_luma;
  logic [5:0]  raw_lead_cur;
  logic        raw_req;

  // At most 16 tiles ahead of the luma FIFO and 32 ahead of compensation
  assign raw_req = (raw_tile != total) & ~raw_lead_luma[4] & ~raw_lead_cur[5];

  always_ff @(posedge clk) begin
    if (clear) begin
      raw_tile      <= 20'd0;
      raw_addr      <= 35'd0;
      raw_lead_luma <= 5'd0;
      raw_lead_cur  <= 6'd0;
    end else if (load) begin
      raw_tile      <= 20'd0;
      raw_addr      <= {base_raw, 7'd0};
      raw_lead_luma <= 5'd0;
      raw_lead_cur  <= 6'd0;
    end else begin
      if (grant_raw) begin
        raw_tile <= raw_tile + 20'd1;
        raw_addr <= raw_addr + 35'd4;
      end
      raw_lead_luma <= raw_lead_luma + 5'(grant_raw) - 5'(luma_free);
      raw_lead_cur  <= raw_lead_cur + 6'(grant_raw) - 6'(cur_free);
    end
  end

  // ====================================================================
  // Luma tiles of the row above
  // ====================================================================

  logic [19:0] above_tile;
  logic [19:0] above_ready_tiles;
  logic [4:0]  above_queued;
  logic [34:0] above_addr;
  logic        above_req;

  // A luma tile is read only after its own write response arrived, and
  // at most 16 are outstanding or waiting in the estimator's queue.
  assign above_req = (above_tile != above_total) & (above_ready_tiles != 20'd0) & (above_queued < 5'd16);

  always_ff @(posedge clk) begin
    if (clear | load) begin
      above_tile        <= 20'd0;
      above_ready_tiles <= 20'd0;
      above_queued      <= 5'd0;
    end else begin
      if (grant_above) begin
        above_tile <= above_tile + 20'd1;
      end
      above_ready_tiles <= above_ready_tiles + 20'(luma_written) - 20'(grant_above);
      above_queued      <= above_queued + 5'(grant_above) - 5'(above_pop);
    end
  end

  hdr_fetch_lwalk u_above_walk (
    .clk      (clk),
    .rst      (clear),
    .load     (load),
    .base     (base_luma),
    .step     (grant_above),
    .width_m1 (width_m1),
    .pairs    (pairs),
    .addr     (above_addr),
    .odd      ()
  );

  // ====================================================================
  // Window strips
  // ====================================================================

  localparam logic [1:0] WS_IDLE = 2'd0;
  localparam logic [1:0] WS_ADDR = 2'd1;
  localparam logic [1:0] WS_LEN  = 2'd2;
  localparam logic [1:0] WS_REQ  = 2'd3;

  logic [1:0]        win_state;
  logic              win_start;
  logic [19:0]       win_strip;
  logic [9:0]        win_column;
  logic [34:0]       win_column_addr;
  logic [34:0]       win_base;
  logic [5:0]        win_credit;
  logic [34:0]       win_addr;
  logic [3:0]        win_left;
  logic [2:0]        win_len_m1;
  logic              win_row_step;
  logic              win_strip_end;
  logic              win_req;
  logic [8:0]        win_pair_lo;
  logic [2:0]        win_last_beat;

  assign win_start     = (win_state == WS_IDLE) & issue_en & (win_strip != total) & (win_credit != 6'd0);
  assign win_req       = (win_state == WS_REQ);
  assign win_strip_end = grant_win & (win_left == 4'(win_len_m1) + 4'd1);
  assign win_row_step  = win_strip_end & (win_column == width_m1);

  always_ff @(posedge clk) begin
    if (clear) begin
      win_state <= WS_IDLE;
    end else if (load) begin
      win_state <= WS_IDLE;
    end else begin
      case (win_state)
        WS_IDLE: begin
          if (win_start) begin
            win_state <= WS_ADDR;
          end
        end
        WS_ADDR: begin
          win_state <= WS_LEN;
        end
        WS_LEN: begin
          win_state <= WS_REQ;
        end
        default: begin
          if (win_strip_end) begin
            win_state <= WS_IDLE;
          end else if (grant_win) begin
            win_state <= WS_LEN;
          end
        end
      endcase
    end
  end

  // 36 strip slots, one returned for each released strip
  always_ff @(posedge clk) begin
    if (clear | load) begin
      win_credit <= 6'd36;
    end else begin
      win_credit <= win_credit - 6'(win_start) + 6'(win_free);
    end
  end

  // Column address s*HP kept as a running sum
  always_ff @(posedge clk) begin
    if (clear) begin
      win_strip       <= 20'd0;
      win_column      <= 10'd0;
      win_column_addr <= 35'd0;
      win_base        <= 35'd0;
    end else if (load) begin
      win_strip       <= 20'd0;
      win_column      <= 10'd0;
      win_column_addr <= {base_luma_prev, 7'd0};
      win_base        <= {base_luma_prev, 7'd0};
    end else if (win_strip_end) begin
      win_strip <= win_strip + 20'd1;
      if (win_column == width_m1) begin
        win_column      <= 10'd0;
        win_column_addr <= win_base;
      end else begin
        win_column      <= win_column + 10'd1;
        win_column_addr <= win_column_addr + 35'(pairs);
      end
    end
  end

  // Split at 4 KB. The inverted low address bits count the beats left
  // to the boundary, less one.
  always_ff @(posedge clk) begin
    if (clear) begin
      win_addr   <= 35'd0;
      win_left   <= 4'd0;
      win_len_m1 <= 3'd0;
    end else begin
      if (win_state == WS_ADDR) begin
        win_addr <= win_column_addr + 35'(win_pair_lo);
        win_left <= 4'(win_last_beat) + 4'd1;
      end else if (grant_win) begin
        win_addr <= win_addr + 35'(win_len_m1) + 35'd1;
        win_left <= win_left - 4'(win_len_m1) - 4'd1;
      end
      if (win_state == WS_LEN) begin
        win_len_m1 <= (7'(win_left - 4'd1) > ~win_addr[6:0]) ? ~win_addr[2:0] : 3'(win_left - 4'd1);
      end
    end
  end

  hdr_fetch_strip u_win_rows (
    .clk        (clk),
    .rst        (clear),
    .setup      (setup),
    .step       (win_row_step),
    .height     (height),
    .pair_lo    (win_pair_lo),
    .last_beat  (win_last_beat),
    .trow_first ()
  );

  // ====================================================================
  // Previous vector rows
  // ====================================================================

  localparam logic [1:0] PV_IDLE = 2'd0;
  localparam logic [1:0] PV_LEN  = 2'd1;
  localparam logic [1:0] PV_REQ  = 2'd2;

  logic [1:0]  pvec_state;
  logic [9:0]  pvec_row;
  logic [34:0] pvec_addr;
  logic [6:0]  pvec_left;
  logic [3:0]  pvec_len_m1;
  logic [6:0]  pvec_left_m1;
  logic        pvec_row_end;
  logic        pvec_req;

  // Row m goes out once the estimator has started row m-2
  assign pvec_req     = (pvec_state == PV_REQ);
  assign pvec_left_m1 = pvec_left - 7'd1;
  assign pvec_row_end = grant_pvec & (pvec_left == 7'(pvec_len_m1) + 7'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      pvec_state  <= PV_IDLE;
      pvec_row    <= 10'd0;
      pvec_addr   <= 35'd0;
      pvec_left   <= 7'd0;
      pvec_len_m1 <= 4'd0;
    end else if (load) begin
      pvec_state  <= PV_IDLE;
      pvec_row    <= 10'd0;
      pvec_addr   <= {base_vec_prev, 7'd0};
      pvec_left   <= 7'd0;
      pvec_len_m1 <= 4'd0;
    end else begin
      case (pvec_state)
        PV_IDLE: begin
          if (issue_en & (pvec_row != height) & ({1'b0, pvec_row} <= {1'b0, me_row} + 11'd2)) begin
            pvec_state <= PV_LEN;
            pvec_left  <= row_beats;
          end
        end
        PV_LEN: begin
          pvec_state <= PV_REQ;
          if ((pvec_left_m1 > 7'd15) && (~pvec_addr[6:0] > 7'd15)) begin
            pvec_len_m1 <= 4'd15;
          end else if (pvec_left_m1 > ~pvec_addr[6:0]) begin
            pvec_len_m1 <= ~pvec_addr[3:0];
          end else begin
            pvec_len_m1 <= 4'(pvec_left_m1);
          end
        end
        default: begin
          if (grant_pvec) begin
            pvec_addr <= pvec_addr + 35'(pvec_len_m1) + 35'd1;
            pvec_left <= pvec_left - 7'(pvec_len_m1) - 7'd1;
            if (pvec_row_end) begin
              pvec_state <= PV_IDLE;
              pvec_row   <= pvec_row + 10'd1;
            end else begin
              pvec_state <= PV_LEN;
            end
          end
        end
      endcase
    end
  end

  // ====================================================================
  // Compensation requests
  // ====================================================================

  logic [34:0] comp_addr [2];
  logic        comp_wr;
  logic        comp_rd;
  logic [1:0]  comp_count;
  logic        comp_push;
  logic        comp_req;

  assign creq_ready = accept_en & (comp_count != 2'd2);
  assign comp_push  = creq_valid & creq_ready;
  assign comp_req   = (comp_count != 2'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      comp_wr    <= 1'b0;
      comp_rd    <= 1'b0;
      comp_count <= 2'd0;
    end else begin
      if (comp_push) begin
        comp_wr <= ~comp_wr;
      end
      if (grant_comp) begin
        comp_rd <= ~comp_rd;
      end
      comp_count <= comp_count + 2'(comp_push) - 2'(grant_comp);
    end
  end

  always_ff @(posedge clk) begin
    if (comp_push) begin
      comp_addr[comp_wr] <= creq_addr[39:5];
    end
  end

  // ====================================================================
  // Arbitration
  // ====================================================================

  // Window strips first, the other four in turn
  logic [3:0] rr_req;
  logic [3:0] rr_grant;
  logic [1:0] rr_last;
  logic [1:0] rr_index;
  logic       rr_found;

  assign can_issue = issue_en & stage_ready;
  assign grant_win = can_issue & win_req;
  assign rr_req    = {comp_req, pvec_req, above_req, raw_req};

  always_comb begin
    rr_grant = 4'd0;
    rr_found = 1'b0;
    rr_index = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      rr_index = rr_last + 2'(k);
      if (!rr_found && rr_req[rr_index]) begin
        rr_grant[rr_index] = 1'b1;
        rr_found           = 1'b1;
      end
    end
  end

  assign grant_raw   = can_issue & ~win_req & rr_grant[0];
  assign grant_above = can_issue & ~win_req & rr_grant[1];
  assign grant_pvec  = can_issue & ~win_req & rr_grant[2];
  assign grant_comp  = can_issue & ~win_req & rr_grant[3];
  assign grant_any   = grant_win | grant_raw | grant_above | grant_pvec | grant_comp;

  always_ff @(posedge clk) begin
    if (clear | load) begin
      rr_last <= 2'd3;
    end else if (grant_raw) begin
      rr_last <= 2'd0;
    end else if (grant_above) begin
      rr_last <= 2'd1;
    end else if (grant_pvec) begin
      rr_last <= 2'd2;
    end else if (grant_comp) begin
      rr_last <= 2'd3;
    end
  end

  // Request word of ID, beat address, length less one and QoS flag
  always_comb begin
    req_data = '0;
    if (grant_win) begin
      req_data = {ID_WIN, win_addr, 1'b0, win_len_m1, 1'b1};
    end else if (rr_grant[0]) begin
      req_data = {ID_RAW, raw_addr, 4'd3, 1'b0};
    end else if (rr_grant[1]) begin
      req_data = {ID_ABOVE, above_addr, 4'd0, 1'b0};
    end else if (rr_grant[2]) begin
      req_data = {ID_PVEC, pvec_addr, pvec_len_m1, 1'b0};
    end else if (rr_grant[3]) begin
      req_data = {ID_COMP, comp_addr[comp_rd], 4'd0, 1'b0};
    end
  end

  // ====================================================================
  // Outstanding bursts
  // ====================================================================

  logic [9:0] reads_open;

  always_ff @(posedge clk) begin
    if (clear) begin
      reads_open <= 10'd0;
    end else begin
      reads_open <= reads_open + 10'(grant_any) - 10'(burst_done);
    end
  end

  assign reads_idle = (reads_open == 10'd0);

  // ====================================================================
  // AR pin stage
  // ====================================================================

  hdr_fetch_ostage #(
    .WIDTH (REQ_WIDTH)
  ) u_ar_stage (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (grant_any),
    .in_ready  (stage_ready),
    .in_data   (req_data),
    .out_valid (m_axi_arvalid),
    .out_data  (pin_data),
    .out_ready (m_axi_arready)
  );

  assign m_axi_arid    = {3'd0, pin_data[42:40]};
  assign m_axi_araddr  = {pin_data[39:5], 5'd0};
  assign m_axi_arlen   = {4'd0, pin_data[4:1]};
  assign m_axi_arqos   = {4{pin_data[0]}};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0010;
  assign m_axi_arprot  = 3'd0;

endmodule
