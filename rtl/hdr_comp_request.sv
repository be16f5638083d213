// ----------------------------------------------------------------------
// hdr_comp_request.sv
// Compensation block setup and beat requests
// ----------------------------------------------------------------------

module hdr_comp_request (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [39:0]  cfg_raw_prev,

  input  logic         mv_valid,
  input  logic [15:0]  mv_self,
  input  logic [15:0]  mv_nbr,
  output logic         mv_ready,

  output logic         creq_valid,
  output logic [39:0]  creq_addr,
  input  logic         creq_ready,

  input  logic [5:0]   done_tile,
  output logic [5:0]   accepted_tile,
  output logic [31:0]  tile_skip,

  output logic         desc_push,
  output logic [23:0]  desc_data,
  input  logic         desc_room
);

  logic clear;
  logic setup_load;
  logic tile_done;
  logic creq_pending;

  assign clear      = rst | frame_start;
  assign creq_valid = creq_pending && !rst;

  // ----------------------------------------------------------------------
  // Frame limits
  // ----------------------------------------------------------------------

  logic [12:0] x_end;
  logic [12:0] x_tail;
  logic [11:0] y_end;
  logic [11:0] y_tail;
  logic [11:0] pair_last;
  logic [9:0]  column_last;
  logic [9:0]  width;
  logic [9:0]  height;

  always_ff @(posedge clk) begin
    width       <= cfg_width;
    height      <= cfg_height;
    x_end       <= {cfg_width, 3'd0};
    x_tail      <= {cfg_width, 3'd0} - 13'd8;
    y_end       <= {cfg_height, 2'd0};
    y_tail      <= {cfg_height, 2'd0} - 12'd4;
    pair_last   <= {cfg_height, 2'd0} - 12'd1;
    column_last <= cfg_width - 10'd1;
  end

  // ----------------------------------------------------------------------
  // Vector intake
  // ----------------------------------------------------------------------

  logic             tile_valid;
  logic             tile_second;
  logic             tile_equal;
  logic             tile_set;
  logic [1:0][13:0] tile_bx;
  logic [1:0][13:0] tile_py;
  logic [9:0]       tile_x;
  logic [9:0]       tile_y;
  logic [5:0]       used_tiles;
  logic             mv_accept;

  assign used_tiles = accepted_tile - done_tile;
  assign mv_ready   = !rst && !tile_valid && !used_tiles[5];
  assign mv_accept  = mv_valid && mv_ready;

  // Tiles arrive in pass order
  hdr_walk u_walk (
    .clk        (clk),
    .rst        (rst),
    .load       (frame_start),
    .step       (mv_accept),
    .width      (width),
    .height     (height),
    .tx         (tile_x),
    .ty         (tile_y),
    .pass       (),
    .lower      (),
    .two_rows   (),
    .column_end (),
    .pass_end   (),
    .last       ()
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      accepted_tile <= '0;
    end else if (mv_accept) begin
      accepted_tile <= accepted_tile + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_valid  <= 1'b0;
      tile_second <= 1'b0;
    end else if (mv_accept) begin
      tile_valid  <= 1'b1;
      tile_second <= 1'b0;
    end else if (tile_done) begin
      tile_valid  <= 1'b0;
    end else if (setup_load) begin
      tile_second <= 1'b1;
    end
  end

  // Block origins as raw column 8tx + 2dx and row pair 4ty + dy
  always_ff @(posedge clk) begin
    if (mv_accept) begin
      tile_equal <= mv_self == mv_nbr;
      tile_set   <= tile_y[0];
      tile_bx[0] <= $signed({1'b0, tile_x, 3'd0}) + $signed({{5{mv_self[7]}}, mv_self[7:0], 1'b0});
      tile_bx[1] <= $signed({1'b0, tile_x, 3'd0}) + $signed({{5{mv_nbr[7]}}, mv_nbr[7:0], 1'b0});
      tile_py[0] <= $signed({2'd0, tile_y, 2'd0}) + $signed({{6{mv_self[15]}}, mv_self[15:8]});
      tile_py[1] <= $signed({2'd0, tile_y, 2'd0}) + $signed({{6{mv_nbr[15]}}, mv_nbr[15:8]});
    end
  end

  always_ff @(posedge clk) begin
    if (mv_accept) begin
      tile_skip[accepted_tile[4:0]] <= mv_self == mv_nbr;
    end
  end

  // ----------------------------------------------------------------------
  // Block setup
  // ----------------------------------------------------------------------

  logic               setup_valid;
  logic               setup_take;
  logic signed [13:0] bx;
  logic signed [13:0] py;
  logic signed [13:0] bx_right;
  logic signed [13:0] bx_over;
  logic signed [13:0] py_over;
  logic signed [13:0] bx_neg;
  logic signed [13:0] py_neg;
  logic [9:0]         column_a;
  logic [9:0]         column_b;
  logic [3:0]         left_count;
  logic [3:0]         right_count;
  logic [2:0]         top_count;
  logic [2:0]         bottom_count;
  logic               last_block;
  logic               use_self;
  logic [3:0][11:0]   pairs;

  // The neighbour's block goes first, so that it can take the beats of
  // the column that the left tile's own block ended on.
  assign use_self   = tile_second || tile_equal;
  assign bx         = use_self ? tile_bx[0] : tile_bx[1];
  assign py         = use_self ? tile_py[0] : tile_py[1];
  assign bx_right   = bx + 14'sd7;
  assign bx_over    = bx - $signed({1'b0, x_tail});
  assign py_over    = py - $signed({2'd0, y_tail});
  assign bx_neg     = -bx;
  assign py_neg     = -py;
  assign last_block = tile_second || tile_equal;
  assign setup_load = tile_valid && (!setup_valid || setup_take);
  assign tile_done  = setup_load && last_block;

  // Tile columns of the two beats of a beat row
  always_comb begin
    if (bx < 0) begin
      column_a = '0;
    end else if (bx >= $signed({1'b0, x_end})) begin
      column_a = column_last;
    end else begin
      column_a = bx[12:3];
    end
    if (bx_right < 0) begin
      column_b = '0;
    end else if (bx_right >= $signed({1'b0, x_end})) begin
      column_b = column_last;
    end else begin
      column_b = bx_right[12:3];
    end
  end

  // Samples replaced by the frame edge, and beat rows clamped to the frame
  always_comb begin
    if (bx >= 0) begin
      left_count = '0;
    end else if (bx_neg >= 14'sd8) begin
      left_count = 4'd8;
    end else begin
      left_count = bx_neg[3:0];
    end
    if (bx_over <= 0) begin
      right_count = '0;
    end else if (bx_over >= 14'sd8) begin
      right_count = 4'd8;
    end else begin
      right_count = bx_over[3:0];
    end
    if (py >= 0) begin
      top_count = '0;
    end else if (py_neg >= 14'sd4) begin
      top_count = 3'd4;
    end else begin
      top_count = py_neg[2:0];
    end
    if (py_over <= 0) begin
      bottom_count = '0;
    end else if (py_over >= 14'sd4) begin
      bottom_count = 3'd4;
    end else begin
      bottom_count = py_over[2:0];
    end
  end

  // Beat row k reads raw row pair clamp(py + k, 0, 4H-1)
  logic signed [13:0] pair_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_sum[k] = py + 14'(k);
      if (pair_sum[k] < 0) begin
        pairs[k] = '0;
      end else if (pair_sum[k] >= $signed({2'd0, y_end})) begin
        pairs[k] = pair_last;
      end else begin
        pairs[k] = pair_sum[k][11:0];
      end
    end
  end

  logic               setup_clk;
  logic [9:0]         setup_column_a;
  logic [9:0]         setup_column_b;
  logic [3:0][11:0]   setup_pairs;
  logic               setup_set;
  logic [17:0]        setup_desc;

  hdr_cg u_cg_setup (
    .clk     (clk),
    .en      (setup_load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_column_a <= column_a;
    setup_column_b <= column_b;
    setup_pairs    <= pairs;
    setup_set      <= tile_set;
    setup_desc     <= {!use_self, last_block, bx[2:1], left_count, right_count, top_count, bottom_count};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      setup_valid <= 1'b0;
    end else if (setup_load) begin
      setup_valid <= 1'b1;
    end else if (setup_take) begin
      setup_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Beat reuse
  // ----------------------------------------------------------------------

  // The fill keeps the second-column beat of each beat row of the last
  // block of each tile row parity. A block whose first column and row
  // pairs match those kept for its own parity takes those beats instead
  // of fetching them, and a block within one tile column fetches each beat
  // row once. Every beat row still fetches at least one beat, so the fill
  // never waits without read data.
  logic [1:0]             tag_valid;
  logic [1:0][9:0]        tag_column;
  logic [1:0][3:0][11:0]  tag_pairs;
  logic [9:0]             set_column;
  logic [3:0][11:0]       set_pairs;
  logic [3:0]             setup_reuse;
  logic                   setup_dup;

  assign setup_dup  = setup_column_a == setup_column_b;
  assign set_column = tag_column[setup_set];
  assign set_pairs  = tag_pairs[setup_set];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      setup_reuse[k] = tag_valid[setup_set] && set_column == setup_column_a && set_pairs[k] == setup_pairs[k];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic             tag_load;
    logic             tag_clk;
    logic             held_valid;
    logic [9:0]       held_column;
    logic [3:0][11:0] held_pairs;

    assign tag_load = setup_take && setup_set == 1'(t);

    always_ff @(posedge clk) begin
      if (clear) begin
        held_valid <= 1'b0;
      end else if (tag_load) begin
        held_valid <= 1'b1;
      end
    end

    hdr_cg u_cg_tag (
      .clk     (clk),
      .en      (tag_load),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      held_column <= setup_column_b;
      held_pairs  <= setup_pairs;
    end

    assign tag_valid[t]  = held_valid;
    assign tag_column[t] = held_column;
    assign tag_pairs[t]  = held_pairs;
  end

  // ----------------------------------------------------------------------
  // Beat sequencer
  // ----------------------------------------------------------------------

  // A beat row fetches its second column alone when its first is kept,
  // its first column alone when both columns are one, and both otherwise.
  // A beat that is not fetched still takes its cycle, which spaces the
  // cache writes of the fill.
  logic               advance;
  logic               block_valid;
  logic [2:0]         block_count;
  logic [9:0]         block_column_a;
  logic [9:0]         block_column_b;
  logic [3:0][11:0]   block_pairs;
  logic [3:0]         block_reuse;
  logic               block_dup;
  logic               emit;
  logic               skip;
  logic [11:0]        pair_clamped;

  assign advance    = !creq_pending || creq_ready;
  assign emit       = block_valid && advance;
  assign setup_take = setup_valid && desc_room && (!block_valid || (emit && block_count == 3'd7));
  assign desc_push  = setup_take;
  assign desc_data  = {setup_set, setup_desc, setup_dup, setup_reuse};

  always_ff @(posedge clk) begin
    if (clear) begin
      block_valid <= 1'b0;
      block_count <= '0;
    end else if (setup_take) begin
      block_valid <= 1'b1;
      block_count <= '0;
    end else if (emit) begin
      block_count <= block_count + 3'd1;
      if (block_count == 3'd7) begin
        block_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_take) begin
      block_column_a <= setup_column_a;
      block_column_b <= setup_column_b;
      block_pairs    <= setup_pairs;
      block_reuse    <= setup_reuse;
      block_dup      <= setup_dup;
    end
  end

  assign pair_clamped = block_pairs[block_count[2:1]];
  assign skip         = block_count[0] ? block_dup && !block_reuse[block_count[2:1]]
                                       : block_reuse[block_count[2:1]];

  // ----------------------------------------------------------------------
  // Address pipeline
  // ----------------------------------------------------------------------

  logic        pipe_clk;
  logic        pipe_en;
  logic        pair_valid;
  logic [11:0] pair_row;
  logic [9:0]  pair_column;
  logic        part_valid;
  logic [14:0] part_low;
  logic [14:0] part_high;
  logic [9:0]  part_column;
  logic [1:0]  part_beat;
  logic        index_valid;
  logic [19:0] index_tile;
  logic [1:0]  index_beat;

  assign pipe_en = advance && (emit || pair_valid || part_valid || index_valid);

  hdr_cg u_cg_pipe (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid   <= 1'b0;
      part_valid   <= 1'b0;
      index_valid  <= 1'b0;
      creq_pending <= 1'b0;
    end else if (advance) begin
      pair_valid   <= emit && !skip;
      part_valid   <= pair_valid;
      index_valid  <= part_valid;
      creq_pending <= index_valid;
    end
  end

  // Tile index (row * W + column) as two partial products, then the sum
  always_ff @(posedge pipe_clk) begin
    pair_row    <= pair_clamped;
    pair_column <= block_count[0] ? block_column_b : block_column_a;
    part_low    <= pair_row[11:2] * width[4:0];
    part_high   <= pair_row[11:2] * width[9:5];
    part_column <= pair_column;
    part_beat   <= pair_row[1:0];
    index_tile  <= 20'(part_low) + {part_high, 5'd0} + 20'(part_column);
    index_beat  <= part_beat;
    creq_addr   <= {cfg_raw_prev[39:12] + 28'(index_tile[19:5]), index_tile[4:0], index_beat, 5'd0};
  end

endmodule
