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

  // Local copies of the frame configuration, so that the multipliers
  // start from a register
  logic        cur_long;
  logic [15:0] gain_long;
  logic [15:0] gain_short;
  logic [11:0] sat_hi;
  logic [7:0]  sat_slope;

  always_ff @(posedge clk) begin
    cur_long   <= cfg_cur_long;
    gain_long  <= cfg_gain_l;
    gain_short <= cfg_gain_s;
    sat_hi     <= cfg_sat_hi;
    sat_slope  <= cfg_sat_slope;
  end

  // ----------------------------------------------------------------------
  // Exposure order
  // ----------------------------------------------------------------------

  logic [3:0][11:0] long_px;
  logic [3:0][11:0] short_px;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      long_px[q]  <= cur_long ? px_cur[12*q +: 12] : px_syn[12*q +: 12];
      short_px[q] <= cur_long ? px_syn[12*q +: 12] : px_cur[12*q +: 12];
    end
  end

  // ----------------------------------------------------------------------
  // Gains and weight ramp
  // ----------------------------------------------------------------------

  logic [3:0][19:0] long_low;
  logic [3:0][19:0] long_high;
  logic [3:0][19:0] short_low;
  logic [3:0][19:0] short_high;
  logic [3:0][11:0] headroom;
  logic [3:0]       saturated;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      long_low[q]   <= long_px[q] * gain_long[7:0];
      long_high[q]  <= long_px[q] * gain_long[15:8];
      short_low[q]  <= short_px[q] * gain_short[7:0];
      short_high[q] <= short_px[q] * gain_short[15:8];
      headroom[q]   <= sat_hi - long_px[q];
      saturated[q]  <= long_px[q] >= sat_hi;
    end
  end

  logic [3:0][27:0] long_sum;
  logic [3:0][27:0] short_sum;
  logic [3:0][15:0] long_hdr;
  logic [3:0][15:0] short_hdr;
  logic [3:0][19:0] ramp;
  logic [3:0]       ramp_zero;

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
      ramp[q]      <= headroom[q] * sat_slope;
      ramp_zero[q] <= saturated[q];
    end
  end

  // The blend is rewritten as Sh*256 + (Lh - Sh)*w, which needs one
  // product a sample instead of two.
  logic [3:0][8:0]  weight;
  logic [3:0][8:0]  wt_weight;
  logic [3:0][16:0] wt_spread;
  logic [3:0][15:0] wt_short;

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

  logic [3:0][21:0] part_low;
  logic [3:0][22:0] part_high;
  logic [3:0][15:0] part_short;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      part_low[q]   <= $signed(wt_spread[q]) * $signed({1'b0, wt_weight[q][3:0]});
      part_high[q]  <= $signed(wt_spread[q]) * $signed({1'b0, wt_weight[q][8:4]});
      part_short[q] <= wt_short[q];
    end
  end

  logic [3:0][26:0] total;
  logic [3:0][26:0] low_wide;
  logic [3:0][26:0] high_wide;

  // Sign extension is written out, because tools disagree on size casts
  // of signed operands.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      low_wide[q]  = {{5{part_low[q][21]}}, part_low[q]};
      high_wide[q] = {part_high[q], 4'd0};
      total[q]     = {3'd0, part_short[q], 8'd0} + low_wide[q] + high_wide[q] + 27'd128;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      hdr_data[16*q +: 16] <= total[q][23:8];
    end
  end

endmodule
