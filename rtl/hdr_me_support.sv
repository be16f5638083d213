// ----------------------------------------------------------------------
// hdr_me_support.sv
// Current luma inputs and the 8x8 support block
// ----------------------------------------------------------------------

module hdr_me_support (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         luma_valid,
  input  logic [127:0] luma_data,
  output logic         luma_ready,
  input  logic [127:0] above_tile,
  output logic         above_take,
  output logic         above_pop,
  input  logic         tile_tx0,
  input  logic         tile_ty0,
  input  logic         tile_lower,
  input  logic         tile_two_rows,
  input  logic         load,
  output logic         luma_avail,
  output logic [511:0] support
);

  // ----------------------------------------------------------------------
  // Current tile
  // ----------------------------------------------------------------------

  logic         luma_full;
  logic [127:0] luma_tile;
  logic         luma_take;
  logic         luma_gclk;

  assign luma_ready = !luma_full && !rst;
  assign luma_take  = luma_valid && !luma_full;
  assign luma_avail = luma_full;

  hdr_cg u_cg_luma (
    .clk     (clk),
    .en      (luma_take),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (luma_gclk)
  );

  always_ff @(posedge luma_gclk) begin
    if (luma_take) begin
      luma_tile <= luma_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_full <= 1'b0;
    end else if (luma_take) begin
      luma_full <= 1'b1;
    end else if (load) begin
      luma_full <= 1'b0;
    end
  end

  // Only an upper tile below the first row takes a luma tile above
  assign above_take = load && !tile_lower && !tile_ty0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_pop <= 1'b0;
    end else begin
      above_pop <= above_take;
    end
  end

  // ----------------------------------------------------------------------
  // Support block
  // ----------------------------------------------------------------------

  // The walk goes down a column of the pass before it moves right. An
  // upper tile takes L from the tile two back and UL from the previous
  // upper tile's U. A lower tile takes U from the tile one back, UL from
  // that tile's L, and L from the previous lower tile, whose C is kept.
  // A tile of a one-row pass keeps its C the same way for the next tile.
  // The frame edges replicate column 0 and row 0, so at column 0 UL is
  // column 0 of U in every case.
  logic [127:0] kept_above;
  logic [127:0] kept_lower;
  logic         keep_lower;
  logic [127:0] last_tile;
  logic [127:0] last_above;
  logic [127:0] last_left;
  logic         support_gclk;
  logic         above_gclk;
  logic         lower_gclk;
  logic [7:0]   lower_left  [4][4];
  logic [7:0]   upper_left  [4][4];
  logic [7:0]   upper_right [4][4];

  assign keep_lower = tile_lower || !tile_two_rows;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        last_tile[8*(4*r + c) +: 8]  = support[8*(8*(4 + r) + 4 + c) +: 8];
        last_above[8*(4*r + c) +: 8] = support[8*(8*r + 4 + c) +: 8];
        last_left[8*(4*r + c) +: 8]  = support[8*(8*(4 + r) + c) +: 8];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (tile_tx0) begin
          lower_left[r][c] = luma_tile[32*r +: 8];
        end else if (keep_lower) begin
          lower_left[r][c] = kept_lower[8*(4*r + c) +: 8];
        end else begin
          lower_left[r][c] = last_above[8*(4*r + c) +: 8];
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (tile_lower) begin
          upper_right[r][c] = last_tile[8*(4*r + c) +: 8];
        end else if (tile_ty0) begin
          upper_right[r][c] = luma_tile[8*c +: 8];
        end else begin
          upper_right[r][c] = above_tile[8*(4*r + c) +: 8];
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (tile_tx0) begin
          upper_left[r][c] = upper_right[r][0];
        end else if (tile_ty0) begin
          upper_left[r][c] = lower_left[0][c];
        end else if (tile_lower) begin
          upper_left[r][c] = last_left[8*(4*r + c) +: 8];
        end else begin
          upper_left[r][c] = kept_above[8*(4*r + c) +: 8];
        end
      end
    end
  end

  hdr_cg u_cg_support (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (support_gclk)
  );

  always_ff @(posedge support_gclk) begin
    if (load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          support[8*(8*r + c) +: 8]           <= upper_left[r][c];
          support[8*(8*r + 4 + c) +: 8]       <= upper_right[r][c];
          support[8*(8*(4 + r) + c) +: 8]     <= lower_left[r][c];
          support[8*(8*(4 + r) + 4 + c) +: 8] <= luma_tile[8*(4*r + c) +: 8];
        end
      end
    end
  end

  // Upper tile's U and lower tile's C, kept for the next column
  hdr_cg u_cg_above (
    .clk     (clk),
    .en      (load && !tile_lower),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (above_gclk)
  );

  hdr_cg u_cg_lower (
    .clk     (clk),
    .en      (load && keep_lower),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (lower_gclk)
  );

  always_ff @(posedge above_gclk) begin
    if (load && !tile_lower) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          kept_above[8*(4*r + c) +: 8] <= upper_right[r][c];
        end
      end
    end
  end

  always_ff @(posedge lower_gclk) begin
    if (load && keep_lower) begin
      kept_lower <= luma_tile;
    end
  end

endmodule
