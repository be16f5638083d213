// ----------------------------------------------------------------------
// hdr_me_ctrl.sv
// Estimator tile sequencing and slot schedule
// ----------------------------------------------------------------------

module hdr_me_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_start,
  input  logic [9:0] cfg_width,
  input  logic [9:0] cfg_height,
  input  logic       luma_avail,
  input  logic       above_avail,
  input  logic [9:0] strip_row,
  input  logic [9:0] strip_col,
  input  logic [9:0] vector_rows,
  input  logic       prep_done,
  input  logic       prep_busy,
  input  logic       vwb_pop,
  input  logic       mv_pop,
  input  logic       tile_done,
  input  logic       last_issue,
  output logic       tile_start,
  output logic [4:0] slot,
  output logic [4:0] slot_next,
  output logic       fire_valid,
  output logic [2:0] fire_index,
  output logic       fire_half,
  output logic [9:0] next_tx,
  output logic [9:0] next_ty,
  output logic [4:0] next_group,
  output logic [1:0] next_row_mod3,
  output logic       prep_go,
  output logic [9:0] me_row,
  output logic       win_free,
  output logic       busy,
  output logic       loop_start
);

  localparam logic [4:0] SLOT_LEFT      = 5'd10;
  localparam logic [4:0] SLOT_IDLE      = 5'd14;
  localparam logic [4:0] SLOT_UPDATE    = 5'd22;
  localparam logic [4:0] SLOT_LAST      = 5'd23;
  localparam logic [4:0] STRIPS_AT_END  = 5'd14;
  localparam logic [9:0] STRIPS_AHEAD   = 10'd12;
  localparam logic [9:0] STRIPS_BEHIND  = 10'd13;

  logic       frame_on;
  logic       running;
  logic       next_valid;
  logic [9:0] run_tx;
  logic       ready_q;
  logic [1:0] vwb_used;
  logic [1:0] mv_used;
  logic [9:0] done_tx;
  logic [9:0] done_ty;
  logic [9:0] finish_tx;
  logic       finish_next;
  logic [4:0] free_count;

  logic [9:0] width_last;
  logic [9:0] height_last;
  logic       next_tx_last;
  logic       next_ty_last;
  logic [9:0] need_col;
  logic [9:0] need_row;
  logic       strips_ok;
  logic       rows_ok;
  logic       above_ok;
  logic       room_ok;
  logic       ready_now;
  logic       hold;
  logic       slot_go;
  logic [4:0] free_add;

  assign width_last   = cfg_width - 10'd1;
  assign height_last  = cfg_height - 10'd1;
  assign next_tx_last = (next_tx == width_last);
  assign next_ty_last = (next_ty == height_last);

  // ----------------------------------------------------------------------
  // Readiness of the next tile
  // ----------------------------------------------------------------------

  assign need_col  = (next_tx + STRIPS_AHEAD > width_last) ? width_last : next_tx + STRIPS_AHEAD;
  assign strips_ok = (strip_row > next_ty) || ((strip_row == next_ty) && (strip_col > need_col));
  assign need_row  = next_ty_last ? next_ty : next_ty + 10'd1;
  assign rows_ok   = (vector_rows > need_row);
  assign above_ok  = (next_ty == 10'd0) || above_avail;
  assign room_ok   = !vwb_used[1] && !mv_used[1];
  assign ready_now = frame_on && next_valid && luma_avail && above_ok && strips_ok && prep_done && room_ok;

  // ----------------------------------------------------------------------
  // Slot schedule
  // ----------------------------------------------------------------------

  // The next tile is checked before the update of the above-right
  // candidate, so that a stall never lands between a tile's last issue
  // and its successor's left candidate.
  assign hold       = (slot == SLOT_UPDATE) && next_valid && !ready_q;
  assign slot_go    = running && !hold;
  assign tile_start = running ? (slot_go && (slot == SLOT_LAST) && next_valid) : (next_valid && ready_q);
  assign slot_next  = tile_start ? 5'd0 : (slot_go ? slot + 5'd1 : slot);
  assign fire_valid = slot_go && ((slot < SLOT_IDLE) || (slot >= SLOT_UPDATE));
  assign fire_half  = slot[0];

  always_comb begin
    case (slot[4:1])
      4'd0:    fire_index = 3'd1;
      4'd1:    fire_index = 3'd2;
      4'd2:    fire_index = 3'd3;
      4'd3:    fire_index = 3'd4;
      4'd4:    fire_index = 3'd5;
      4'd5:    fire_index = 3'd0;
      4'd6:    fire_index = 3'd7;
      default: fire_index = 3'd6;
    endcase
  end

  assign prep_go = frame_on && next_valid && !prep_done && !prep_busy && rows_ok
                   && (!running || (slot >= SLOT_LEFT));

  // ----------------------------------------------------------------------
  // Tile counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_on      <= 1'b0;
      running       <= 1'b0;
      next_valid    <= 1'b0;
      next_tx       <= '0;
      next_ty       <= '0;
      next_group    <= '0;
      next_row_mod3 <= '0;
      run_tx        <= '0;
      me_row        <= '0;
      slot          <= '0;
      ready_q       <= 1'b0;
      done_tx       <= '0;
      done_ty       <= '0;
    end else if (frame_start) begin
      frame_on      <= 1'b1;
      running       <= 1'b0;
      next_valid    <= 1'b1;
      next_tx       <= '0;
      next_ty       <= '0;
      next_group    <= '0;
      next_row_mod3 <= '0;
      run_tx        <= '0;
      me_row        <= '0;
      slot          <= '0;
      ready_q       <= 1'b0;
      done_tx       <= '0;
      done_ty       <= '0;
    end else begin
      ready_q <= ready_now && !tile_start;

      if (tile_start) begin
        running    <= 1'b1;
        slot       <= 5'd0;
        run_tx     <= next_tx;
        me_row     <= next_ty;
        next_valid <= !(next_tx_last && next_ty_last);
        if (next_tx_last) begin
          next_tx       <= '0;
          next_ty       <= next_ty + 10'd1;
          next_row_mod3 <= (next_row_mod3 == 2'd2) ? 2'd0 : next_row_mod3 + 2'd1;
        end else begin
          next_tx <= next_tx + 10'd1;
        end
        // The strip pair group steps when the next column is even
        if (next_tx[0]) begin
          next_group <= (next_group == 5'd17) ? 5'd0 : next_group + 5'd1;
        end
      end else if (slot_go) begin
        slot <= slot + 5'd1;
        if (slot == SLOT_LAST) begin
          running <= 1'b0;
        end
      end

      if (tile_done) begin
        if (done_tx == width_last) begin
          done_tx <= '0;
          done_ty <= done_ty + 10'd1;
          if (done_ty == height_last) begin
            frame_on <= 1'b0;
          end
        end else begin
          done_tx <= done_tx + 10'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output room
  // ----------------------------------------------------------------------

  // A tile takes one entry of each output queue from its start until the
  // consumer has taken its word.
  always_ff @(posedge clk) begin
    if (rst) begin
      vwb_used <= '0;
      mv_used  <= '0;
    end else begin
      vwb_used <= vwb_used + 2'(tile_start) - 2'(vwb_pop);
      mv_used  <= mv_used + 2'(tile_start) - 2'(mv_pop);
    end
  end

  // ----------------------------------------------------------------------
  // Strip release
  // ----------------------------------------------------------------------

  assign free_add = !last_issue                    ? 5'd0 :
                    (finish_tx == width_last)      ? STRIPS_AT_END :
                    (finish_tx >= STRIPS_BEHIND)   ? 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_tx   <= '0;
      finish_next <= 1'b0;
      free_count  <= '0;
      win_free    <= 1'b0;
    end else begin
      if (slot_go && (slot == SLOT_LAST)) begin
        finish_tx   <= run_tx;
        finish_next <= next_valid;
      end
      free_count <= free_count + free_add - 5'(free_count != 5'd0);
      win_free   <= (free_count != 5'd0);
    end
  end

  assign loop_start = last_issue && finish_next;
  assign busy       = frame_on || (vwb_used != 2'd0) || (mv_used != 2'd0) || (free_count != 5'd0) || win_free;

endmodule
