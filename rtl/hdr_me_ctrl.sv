// ----------------------------------------------------------------------
// hdr_me_ctrl.sv
// Estimator tile sequencing and slot schedule
// ----------------------------------------------------------------------

module hdr_me_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [9:0]  cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic        luma_avail,
  input  logic        above_avail,
  input  logic [8:0]  strip_pass,
  input  logic [9:0]  strip_col,
  input  logic [8:0]  group_pass,
  input  logic [6:0]  group_count,
  input  logic        prep_done,
  input  logic        prep_busy,
  input  logic        vwb_pop,
  input  logic        mv_pop,
  input  logic        tile_done,
  input  logic        last_issue,
  output logic        tile_start,
  output logic [4:0]  slot,
  output logic [4:0]  slot_next,
  output logic        fire_valid,
  output logic [2:0]  fire_index,
  output logic        fire_half,
  output logic [9:0]  next_tx,
  output logic [9:0]  next_ty,
  output logic [8:0]  next_pass,
  output logic        next_lower,
  output logic [3:0]  next_group,
  output logic [1:0]  next_row_mod3,
  output logic        tile_tx0,
  output logic        tile_ty0,
  output logic        tile_lower,
  output logic        tile_two_rows,
  output logic [9:0]  done_tx,
  output logic        done_lower,
  output logic        done_odd_pass,
  output logic        prep_go,
  output logic [19:0] me_tiles,
  output logic        win_free,
  output logic        busy,
  output logic        loop_start
);

  localparam logic [4:0] SLOT_LENGTH   = 5'd20;
  localparam logic [4:0] SLOT_LEFT     = 5'd10;
  localparam logic [4:0] SLOT_IDLE     = 5'd14;
  localparam logic [4:0] SLOT_UPDATE   = SLOT_LENGTH - 5'd2;
  localparam logic [4:0] SLOT_LAST     = SLOT_LENGTH - 5'd1;
  localparam logic [4:0] STRIPS_AT_END = 5'd14;
  localparam logic [9:0] STRIPS_AHEAD  = 10'd12;
  localparam logic [9:0] STRIPS_BEHIND = 10'd13;

  logic       frame_on;
  logic       running;
  logic       next_valid;
  logic       ready_q;
  logic [1:0] vwb_used;
  logic [1:0] mv_used;
  logic [9:0] run_tx;
  logic       run_column_end;
  logic       run_odd_pass;
  logic       run_last;
  logic [9:0] finish_tx;
  logic       finish_column_end;
  logic       finish_lower;
  logic       finish_odd_pass;
  logic       finish_last;
  logic       finish_next;
  logic [4:0] free_count;
  logic [1:0] pass_row_mod3;

  logic       next_two_rows;
  logic       next_column_end;
  logic       next_pass_end;
  logic       next_last;

  logic [9:0] width_last;
  logic       next_tx_last;
  logic [9:0] need_col;
  logic [6:0] need_group;
  logic       strips_ok;
  logic       rows_fetched;
  logic       groups_ok;
  logic       above_ok;
  logic       room_ok;
  logic       ready_now;
  logic       hold;
  logic       slot_go;
  logic [4:0] free_add;

  assign width_last   = cfg_width - 10'd1;
  assign next_tx_last = (next_tx == width_last);

  // ----------------------------------------------------------------------
  // Walk positions
  // ----------------------------------------------------------------------

  hdr_walk u_next (
    .clk        (clk),
    .rst        (rst),
    .load       (frame_start),
    .step       (tile_start),
    .width      (cfg_width),
    .height     (cfg_height),
    .tx         (next_tx),
    .ty         (next_ty),
    .pass       (next_pass),
    .lower      (next_lower),
    .two_rows   (next_two_rows),
    .column_end (next_column_end),
    .pass_end   (next_pass_end),
    .last       (next_last)
  );

  // Previous-frame macro of row ty, from that of the pass's upper row
  assign next_row_mod3 = !next_lower ? pass_row_mod3 :
                         (pass_row_mod3 == 2'd2) ? 2'd0 : pass_row_mod3 + 2'd1;

  // ----------------------------------------------------------------------
  // Readiness of the next tile
  // ----------------------------------------------------------------------

  assign need_col     = (next_tx + STRIPS_AHEAD > width_last) ? width_last : next_tx + STRIPS_AHEAD;
  assign strips_ok    = (strip_pass > next_pass) || ((strip_pass == next_pass) && (strip_col > need_col));
  assign need_group   = next_tx_last ? width_last[9:3] : 7'(next_tx[9:3] + 7'(next_tx[2:0] == 3'd7));
  assign rows_fetched = (next_pass == 9'd0) || next_two_rows;
  assign groups_ok    = !rows_fetched || (group_pass > next_pass)
                        || ((group_pass == next_pass) && (group_count > need_group));
  assign above_ok     = (next_ty == 10'd0) || next_lower || above_avail;
  assign room_ok      = !vwb_used[1] && !mv_used[1];
  assign ready_now    = frame_on && next_valid && luma_avail && above_ok && strips_ok && prep_done && room_ok;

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

  // The vector groups gate the candidate fetch, which reads them
  assign prep_go = frame_on && next_valid && !prep_done && !prep_busy && groups_ok
                   && (!running || (slot >= SLOT_LEFT));

  // ----------------------------------------------------------------------
  // Tile counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_on      <= 1'b0;
      running       <= 1'b0;
      next_valid    <= 1'b0;
      next_group    <= '0;
      pass_row_mod3 <= '0;
      me_tiles      <= '0;
      slot          <= '0;
      ready_q       <= 1'b0;
    end else if (frame_start) begin
      frame_on      <= 1'b1;
      running       <= 1'b0;
      next_valid    <= 1'b1;
      next_group    <= '0;
      pass_row_mod3 <= '0;
      me_tiles      <= '0;
      slot          <= '0;
      ready_q       <= 1'b0;
    end else begin
      ready_q <= ready_now && !tile_start;

      if (tile_start) begin
        running    <= 1'b1;
        slot       <= 5'd0;
        me_tiles   <= me_tiles + 20'd1;
        next_valid <= !next_last;
        // The strip pair group steps when the next column is even
        if (next_column_end && next_tx[0]) begin
          next_group <= next_group + 4'd1;
        end
        if (next_pass_end) begin
          pass_row_mod3 <= (pass_row_mod3 == 2'd0) ? 2'd2 : pass_row_mod3 - 2'd1;
        end
      end else if (slot_go) begin
        slot <= slot + 5'd1;
        if (slot == SLOT_LAST) begin
          running <= 1'b0;
        end
      end

      if (tile_done && finish_last) begin
        frame_on <= 1'b0;
      end
    end
  end

  // Position of the tile in its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      run_tx         <= '0;
      run_column_end <= 1'b0;
      run_odd_pass   <= 1'b0;
      run_last       <= 1'b0;
      tile_tx0       <= 1'b0;
      tile_ty0       <= 1'b0;
      tile_lower     <= 1'b0;
      tile_two_rows  <= 1'b0;
    end else if (tile_start) begin
      run_tx         <= next_tx;
      run_column_end <= next_column_end;
      run_odd_pass   <= next_pass[0];
      run_last       <= next_last;
      tile_tx0       <= (next_tx == 10'd0);
      tile_ty0       <= (next_ty == 10'd0);
      tile_lower     <= next_lower;
      tile_two_rows  <= next_two_rows;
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

  // The position of a tile moves on to these registers after its last
  // issue and stays there until the next tile's, so it still stands at
  // the tile's tile_done, 11 cycles later. Strips are released by the
  // last tile of a column only.
  assign free_add = (!last_issue || !finish_column_end) ? 5'd0 :
                    (finish_tx == width_last)           ? STRIPS_AT_END :
                    (finish_tx >= STRIPS_BEHIND)        ? 5'd1 : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_tx         <= '0;
      finish_column_end <= 1'b0;
      finish_lower      <= 1'b0;
      finish_odd_pass   <= 1'b0;
      finish_last       <= 1'b0;
      finish_next       <= 1'b0;
      free_count        <= '0;
      win_free          <= 1'b0;
    end else begin
      if (slot_go && (slot == SLOT_LAST)) begin
        finish_tx         <= run_tx;
        finish_column_end <= run_column_end;
        finish_lower      <= tile_lower;
        finish_odd_pass   <= run_odd_pass;
        finish_last       <= run_last;
        finish_next       <= next_valid;
      end
      free_count <= free_count + free_add - 5'(free_count != 5'd0);
      win_free   <= (free_count != 5'd0);
    end
  end

  // A tile is done in its successor's left slot, which the neighbour and
  // lower-tile candidates in hdr_me_cand also count on
  assert property (@(posedge clk) disable iff (rst)
                   tile_done |-> (running && (slot == SLOT_LEFT)) || (!running && !next_valid));

  assign done_tx       = finish_tx;
  assign done_lower    = finish_lower;
  assign done_odd_pass = finish_odd_pass;
  assign loop_start    = last_issue && finish_next;
  assign busy          = frame_on || (vwb_used != 2'd0) || (mv_used != 2'd0) || (free_count != 5'd0) || win_free;

endmodule
