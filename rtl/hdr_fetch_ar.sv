// ----------------------------------------------------------------------
// hdr_fetch_ar.sv
// Read request streams, AR arbitration and pin stage
// ----------------------------------------------------------------------

module hdr_fetch_ar (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        load,
  input  logic        setup,
  input  logic        issue_en,
  input  logic        accept_en,

  // Frame
  input  logic [27:0] base_raw,
  input  logic [27:0] base_luma,
  input  logic [27:0] base_luma_prev,
  input  logic [27:0] base_vec_prev,
  input  logic [9:0]  width,
  input  logic [9:0]  height,
  input  logic [9:0]  width_m1,
  input  logic [9:0]  pairs,
  input  logic [6:0]  row_beats,
  input  logic [19:0] total,
  input  logic [19:0] strip_total,
  input  logic [19:0] above_total,

  // Credits and progress from the units
  input  logic        luma_free,
  input  logic        cur_free,
  input  logic        luma_written,
  input  logic        above_pop,
  input  logic        win_free,
  input  logic [19:0] me_tiles,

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

  localparam logic [19:0] LOOKAHEAD = 20'd12;

  logic [19:0] me_limit;

  logic                 stage_ready;
  logic                 can_issue;
  logic                 grant_raw;
  logic                 grant_above;
  logic                 grant_win;
  logic                 grant_pvec;
  logic                 grant_comp;
  logic                 grant_ordered;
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
  logic        raw_open;

  // At most 16 tiles ahead of the luma FIFO and 32 ahead of compensation.
  // The tile count is also the key of the next raw request.
  assign raw_open = (raw_tile != total) & ~raw_lead_luma[4] & ~raw_lead_cur[5];

  always_ff @(posedge clk) begin
    if (clear | load) begin
      raw_tile      <= 20'd0;
      raw_lead_luma <= 5'd0;
      raw_lead_cur  <= 6'd0;
    end else begin
      if (grant_raw) begin
        raw_tile <= raw_tile + 20'd1;
      end
      raw_lead_luma <= raw_lead_luma + 5'(grant_raw) - 5'(luma_free);
      raw_lead_cur  <= raw_lead_cur + 6'(grant_raw) - 6'(cur_free);
    end
  end

  hdr_fetch_twalk u_raw_walk (
    .clk     (clk),
    .rst     (clear),
    .scan_en (scan_en),
    .load    (load),
    .base    (base_raw),
    .step    (grant_raw),
    .width   (width),
    .height  (height),
    .addr    (raw_addr)
  );

  // ====================================================================
  // Luma tiles above the pass
  // ====================================================================

  logic [19:0] above_tile;
  logic [19:0] above_ready_tiles;
  logic [19:0] above_key;
  logic [9:0]  above_lower_row;
  logic [4:0]  above_queued;
  logic [34:0] above_addr;
  logic        above_last_column;
  logic        above_single;
  logic        above_open;

  // Column tx of pass p reads the pair beat that pass p-1 wrote, only
  // after its write response, and at most 16 are outstanding or waiting
  // in the estimator's queue.
  assign above_open   = (above_tile != above_total) & (above_ready_tiles != 20'd0) & (above_queued < 5'd16);
  assign above_single = (above_lower_row == height);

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

  // Key of column tx of pass p: 2Wp + 2tx, or 2Wp + tx in a one-row pass
  always_ff @(posedge clk) begin
    if (clear) begin
      above_key       <= 20'd0;
      above_lower_row <= 10'd0;
    end else if (setup) begin
      above_key       <= {9'd0, width, 1'b0};
      above_lower_row <= 10'd3;
    end else if (grant_above) begin
      above_key <= above_key + (above_single ? 20'd1 : 20'd2);
      if (above_last_column) begin
        above_lower_row <= above_lower_row + 10'd2;
      end
    end
  end

  hdr_fetch_lwalk u_above_walk (
    .clk         (clk),
    .rst         (clear),
    .scan_en     (scan_en),
    .load        (load),
    .base        (base_luma),
    .step        (grant_above),
    .width_m1    (width_m1),
    .pairs       (pairs),
    .addr        (above_addr),
    .last_column (above_last_column)
  );

  // ====================================================================
  // Window strips
  // ====================================================================

  localparam logic [1:0] WS_IDLE = 2'd0;
  localparam logic [1:0] WS_ADDR = 2'd1;
  localparam logic [1:0] WS_LEN  = 2'd2;
  localparam logic [1:0] WS_REQ  = 2'd3;

  logic [1:0]  win_state;
  logic        win_start;
  logic [19:0] win_strip;
  logic [9:0]  win_column;
  logic [34:0] win_column_addr;
  logic [34:0] win_base;
  logic [5:0]  win_credit;
  logic [34:0] win_addr;
  logic [3:0]  win_left;
  logic [2:0]  win_len_m1;
  logic        win_pass_step;
  logic        win_strip_end;
  logic        win_req;
  logic [8:0]  win_pair_lo;
  logic [2:0]  win_last_beat;
  logic [8:0]  win_pass;
  logic        win_one_row;
  logic signed [20:0] win_key;
  logic        win_key_ok;

  assign win_start     = (win_state == WS_IDLE) & issue_en & (win_strip != strip_total) & (win_credit != 6'd0)
                         & win_key_ok;
  assign win_req       = (win_state == WS_REQ);
  assign win_strip_end = grant_win & (win_left == 4'(win_len_m1) + 4'd1);
  assign win_pass_step = win_strip_end & (win_column == width_m1);

  always_ff @(posedge clk) begin
    if (clear | load) begin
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

  // 32 strip slots, one returned for each released strip
  always_ff @(posedge clk) begin
    if (clear | load) begin
      win_credit <= 6'd32;
    end else begin
      win_credit <= win_credit - 6'(win_start) + 6'(win_free);
    end
  end

  // Column address s*pairs kept as a running sum
  logic column_clk;

  hdr_cg u_cg_column (
    .clk     (clk),
    .en      (load || win_strip_end),
    .test_en (scan_en),
    .rst     (clear),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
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
  logic split_clk;

  hdr_cg u_cg_split (
    .clk     (clk),
    .en      (win_state == WS_ADDR || win_state == WS_LEN || grant_win),
    .test_en (scan_en),
    .rst     (clear),
    .gclk    (split_clk)
  );

  always_ff @(posedge split_clk) begin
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

  // A strip is first used by column s-12 of its pass (by column 0 for
  // s < 12), and it is keyed to that column's upper tile, counting the
  // columns before 0 back into the pass before. The first 13 strips of a
  // pass then go out one a column over the last columns of the pass
  // before instead of together as soon as their slots are free, which at
  // small widths would put 104 beats ahead of the tiles needed next.
  assign win_one_row = ({win_pass, 1'b1} >= height);
  assign win_key_ok  = (win_key < $signed({1'b0, me_limit}));

  always_ff @(posedge clk) begin
    if (clear | load) begin
      win_pass <= 9'd0;
      win_key  <= -21'sd24;
    end else if (win_strip_end) begin
      if (win_pass_step) begin
        win_pass <= win_pass + 9'd1;
        win_key  <= win_key + 21'sd2;
      end else if (win_one_row && (win_column >= 10'd12)) begin
        win_key <= win_key + 21'sd1;
      end else begin
        win_key <= win_key + 21'sd2;
      end
    end
  end

  hdr_fetch_strip u_win_pass (
    .clk        (clk),
    .rst        (clear),
    .setup      (setup),
    .step       (win_pass_step),
    .pairs      (pairs),
    .pair_lo    (win_pair_lo),
    .last_beat  (win_last_beat),
    .trow_first ()
  );

  // ====================================================================
  // Previous vector beats
  // ====================================================================

  logic [34:0] pvec_addr;
  logic [12:0] pvec_rows;
  logic [12:0] pvec_back;
  logic [19:0] pvec_key;
  logic [1:0]  pvec_row;
  logic [6:0]  pvec_beat;
  logic        pvec_last;
  logic        pvec_pass_end;
  logic        pvec_single;
  logic        pvec_done;
  logic        pvec_open;
  logic [3:0]  pvec_columns;
  logic [4:0]  pvec_step;

  assign pvec_open = ~pvec_done;

  hdr_fetch_vwalk u_pvec_walk (
    .clk       (clk),
    .rst       (clear),
    .setup     (setup),
    .step      (grant_pvec),
    .height    (height),
    .row_beats (row_beats),
    .row       (pvec_row),
    .macro     (),
    .beat      (pvec_beat),
    .last      (pvec_last),
    .pass_end  (pvec_pass_end),
    .done      (pvec_done)
  );

  // Beat address r*W/8 + b. A new group returns from its last row to its
  // first and one beat on, and a new pass starts one beat after the last
  // beat of the pass before.
  assign pvec_rows = pvec_row[1] ? {5'd0, row_beats, 1'b0} : (pvec_row[0] ? {6'd0, row_beats} : 13'd0);
  assign pvec_back = 13'd1 - pvec_rows;

  logic pvec_clk;

  hdr_cg u_cg_pvec (
    .clk     (clk),
    .en      (load || grant_pvec),
    .test_en (scan_en),
    .rst     (clear),
    .gclk    (pvec_clk)
  );

  always_ff @(posedge pvec_clk) begin
    if (clear) begin
      pvec_addr <= 35'd0;
    end else if (load) begin
      pvec_addr <= {base_vec_prev, 7'd0};
    end else if (grant_pvec) begin
      if (!pvec_last) begin
        pvec_addr <= pvec_addr + 35'(row_beats);
      end else if (!pvec_pass_end) begin
        pvec_addr <= pvec_addr + {{22{pvec_back[12]}}, pvec_back};
      end else begin
        pvec_addr <= pvec_addr + 35'd1;
      end
    end
  end

  // The key of group b is the walk index of the upper tile of column
  // max(8b-1, 0), the first tile that waits for it: steps of 7 columns,
  // then 8, two tiles a column unless the frame has one row. From the
  // last group, at column W-9, the next pass starts 18 tiles on.
  assign pvec_columns = (pvec_beat == 7'd0) ? 4'd7 : 4'd8;
  assign pvec_step    = pvec_single ? {1'b0, pvec_columns} : {pvec_columns, 1'b0};

  always_ff @(posedge clk) begin
    if (clear) begin
      pvec_key    <= 20'd0;
      pvec_single <= 1'b0;
    end else if (setup) begin
      pvec_key    <= 20'd0;
      pvec_single <= (height == 10'd1);
    end else if (grant_pvec & pvec_last) begin
      if (!pvec_pass_end) begin
        pvec_key <= pvec_key + 20'(pvec_step);
      end else begin
        pvec_key <= pvec_key + 20'd18;
      end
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

  logic comp_clk;

  hdr_cg u_cg_comp (
    .clk     (clk),
    .en      (comp_push),
    .test_en (scan_en),
    .rst     (clear),
    .gclk    (comp_clk)
  );

  always_ff @(posedge comp_clk) begin
    if (comp_push) begin
      comp_addr[comp_wr] <= creq_addr[39:5];
    end
  end

  // ====================================================================
  // Ordered streams
  // ====================================================================

  // Raw tiles, tiles above and vector beats go out by the walk index of
  // the first tile that uses them, ties to vectors, then above, then raw,
  // and never 12 tiles or more ahead of the estimator. A stream held by
  // its own credit does not hold back the others. The choice is
  // registered, and it is dropped in the cycle after an ordered grant
  // because that grant moved the keys it was made from.
  logic        raw_ok;
  logic        above_ok;
  logic        pvec_ok;
  logic        pvec_first;
  logic        above_first;
  logic        raw_first;
  logic [2:0]  pick;

  always_ff @(posedge clk) begin
    me_limit <= me_tiles + LOOKAHEAD;
  end

  assign raw_ok      = raw_open & (raw_tile < me_limit);
  assign above_ok    = above_open & (above_key < me_limit);
  assign pvec_ok     = pvec_open & (pvec_key < me_limit);
  assign pvec_first  = pvec_ok & (~above_ok | (pvec_key <= above_key)) & (~raw_ok | (pvec_key <= raw_tile));
  assign above_first = above_ok & ~pvec_first & (~raw_ok | (above_key <= raw_tile));
  assign raw_first   = raw_ok & ~pvec_first & ~above_first;

  always_ff @(posedge clk) begin
    if (clear | load | grant_ordered) begin
      pick <= 3'd0;
    end else begin
      pick <= {pvec_first, above_first, raw_first};
    end
  end

  // ====================================================================
  // Arbitration
  // ====================================================================

  // Window strips first, then compensation, then the ordered streams
  assign can_issue     = issue_en & stage_ready;
  assign grant_win     = can_issue & win_req;
  assign grant_comp    = can_issue & ~win_req & comp_req;
  assign grant_pvec    = can_issue & ~win_req & ~comp_req & pick[2];
  assign grant_above   = can_issue & ~win_req & ~comp_req & pick[1];
  assign grant_raw     = can_issue & ~win_req & ~comp_req & pick[0];
  assign grant_ordered = grant_pvec | grant_above | grant_raw;
  assign grant_any     = grant_win | grant_comp | grant_ordered;

  // Request word of ID, beat address, length less one and QoS flag
  always_comb begin
    if (win_req) begin
      req_data = {ID_WIN, win_addr, 1'b0, win_len_m1, 1'b1};
    end else if (comp_req) begin
      req_data = {ID_COMP, comp_addr[comp_rd], 4'd0, 1'b0};
    end else if (pick[2]) begin
      req_data = {ID_PVEC, pvec_addr, 4'd0, 1'b0};
    end else if (pick[1]) begin
      req_data = {ID_ABOVE, above_addr, 4'd0, 1'b0};
    end else begin
      req_data = {ID_RAW, raw_addr, 4'd3, 1'b0};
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
