// ----------------------------------------------------------------------
// hdr_me_support.sv
// Current luma inputs and the 8x8 support block
// ----------------------------------------------------------------------

module hdr_me_support (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic         luma_valid,
  input  logic [127:0] luma_data,
  output logic         luma_ready,
  input  logic [127:0] above_tile,
  output logic         above_take,
  output logic         above_pop,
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

  // ----------------------------------------------------------------------
  // Support position
  // ----------------------------------------------------------------------

  logic [9:0] load_tx;
  logic       load_ty0;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      load_tx   <= '0;
      load_ty0  <= 1'b1;
      above_pop <= 1'b0;
    end else begin
      above_pop <= above_take;
      if (load) begin
        if (load_tx == cfg_width - 10'd1) begin
          load_tx  <= '0;
          load_ty0 <= 1'b0;
        end else begin
          load_tx <= load_tx + 10'd1;
        end
      end
    end
  end

  assign above_take = load && !load_ty0;

  // ----------------------------------------------------------------------
  // Support block
  // ----------------------------------------------------------------------

  // Upper quadrants come from the tile row above and left ones from the
  // tile before. The frame edges replicate column 0 and row 0.
  logic       load_tx0;
  logic       support_gclk;
  logic [7:0] lower_left  [4][4];
  logic [7:0] upper_left  [4][4];
  logic [7:0] upper_right [4][4];

  assign load_tx0 = (load_tx == 10'd0);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        lower_left[r][c] = load_tx0 ? luma_tile[32*r +: 8] : support[8*(8*(4 + r) + 4 + c) +: 8];
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        upper_right[r][c] = load_ty0 ? luma_tile[8*c +: 8] : above_tile[8*(4*r + c) +: 8];
        if (load_ty0) begin
          upper_left[r][c] = lower_left[0][c];
        end else if (load_tx0) begin
          upper_left[r][c] = above_tile[32*r +: 8];
        end else begin
          upper_left[r][c] = support[8*(8*r + 4 + c) +: 8];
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

endmodule
