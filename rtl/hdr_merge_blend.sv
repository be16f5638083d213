// ----------------------------------------------------------------------
// hdr_merge_blend.sv
// Saturation-weighted blend, four pixels a cycle
// ----------------------------------------------------------------------

module hdr_merge_blend (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        cfg_cur_long,
  input  logic [15:0] cfg_gain_l,
  input  logic [15:0] cfg_gain_s,
  input  logic [11:0] cfg_sat_hi,
  input  logic [7:0]  cfg_sat_slope,

  input  logic        px_take,
  input  logic [47:0] px_cur,
  input  logic [47:0] px_syn,

  output logic        hdr_valid,
  output logic [63:0] hdr_data
);

  logic       clear;
  logic [5:0] stage_valid;
  logic       pipe_clk;

  assign clear     = rst | frame_start;
  assign hdr_valid = stage_valid[5];

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], px_take};
    end
  end

  hdr_cg u_cg_pipe (
    .clk     (clk),
    .en      (px_take || stage_valid[4:0] != '0),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pipe_clk)
  );

  // ----------------------------------------------------------------------
  // Exposure order
  // ----------------------------------------------------------------------

  logic [11:0] long_px  [4];
  logic [11:0] short_px [4];

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      long_px[q]  <= cfg_cur_long ? px_cur[12*q +: 12] : px_syn[12*q +: 12];
      short_px[q] <= cfg_cur_long ? px_syn[12*q +: 12] : px_cur[12*q +: 12];
    end
  end

  // ----------------------------------------------------------------------
  // Gains and weight ramp
  // ----------------------------------------------------------------------

  logic [19:0] long_low   [4];
  logic [19:0] long_high  [4];
  logic [19:0] short_low  [4];
  logic [19:0] short_high [4];
  logic [11:0] headroom   [4];
  logic        saturated  [4];

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      long_low[q]   <= long_px[q] * cfg_gain_l[7:0];
      long_high[q]  <= long_px[q] * cfg_gain_l[15:8];
      short_low[q]  <= short_px[q] * cfg_gain_s[7:0];
      short_high[q] <= short_px[q] * cfg_gain_s[15:8];
      headroom[q]   <= cfg_sat_hi - long_px[q];
      saturated[q]  <= long_px[q] >= cfg_sat_hi;
    end
  end

  logic [27:0] long_sum  [4];
  logic [27:0] short_sum [4];
  logic [15:0] long_hdr  [4];
  logic [15:0] short_hdr [4];
  logic [19:0] ramp      [4];
  logic        ramp_zero [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      long_sum[q]  = {long_high[q], 8'd0} + 28'(long_low[q]);
      short_sum[q] = {short_high[q], 8'd0} + 28'(short_low[q]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      long_hdr[q]  <= long_sum[q][27:24] != '0 ? 16'hffff : long_sum[q][23:8];
      short_hdr[q] <= short_sum[q][27:24] != '0 ? 16'hffff : short_sum[q][23:8];
      ramp[q]      <= headroom[q] * cfg_sat_slope;
      ramp_zero[q] <= saturated[q];
    end
  end

  // The blend is rewritten as Sh*256 + (Lh - Sh)*w, which needs one
  // product a sample instead of two.
  logic [8:0]         weight      [4];
  logic [8:0]         wt_weight   [4];
  logic signed [16:0] wt_spread   [4];
  logic [15:0]        wt_short    [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (ramp_zero[q]) begin
        weight[q] = 9'd0;
      end else if (ramp[q][19:12] != '0) begin
        weight[q] = 9'd256;
      end else begin
        weight[q] = {1'b0, ramp[q][11:4]};
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      wt_weight[q] <= weight[q];
      wt_spread[q] <= $signed({1'b0, long_hdr[q]}) - $signed({1'b0, short_hdr[q]});
      wt_short[q]  <= short_hdr[q];
    end
  end

  // ----------------------------------------------------------------------
  // Weighted sum
  // ----------------------------------------------------------------------

  logic signed [21:0] part_low   [4];
  logic signed [22:0] part_high  [4];
  logic [15:0]        part_short [4];

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      part_low[q]   <= wt_spread[q] * $signed({1'b0, wt_weight[q][3:0]});
      part_high[q]  <= wt_spread[q] * $signed({1'b0, wt_weight[q][8:4]});
      part_short[q] <= wt_short[q];
    end
  end

  logic signed [26:0] total [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      total[q] = $signed({3'd0, part_short[q], 8'd0}) + 27'(part_low[q]) + (27'(part_high[q]) <<< 4) + 27'sd128;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      hdr_data[16*q +: 16] <= total[q][23:8];
    end
  end

endmodule
