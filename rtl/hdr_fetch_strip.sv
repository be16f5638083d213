// ----------------------------------------------------------------------
// hdr_fetch_strip.sv
// Window strip beats of the current pass
// ----------------------------------------------------------------------

module hdr_fetch_strip (
  input  logic       clk,
  input  logic       rst,
  input  logic       setup,
  input  logic       step,
  input  logic [9:0] pairs,
  output logic [8:0] pair_lo,
  output logic [2:0] last_beat,
  output logic [3:0] trow_first
);

  // Pass p fetches luma pairs max(0, p-4) to min(pairs-1, p+3). The beat
  // count of the next pass is registered a pass ahead, so a step takes
  // effect in the next cycle.
  logic signed [10:0] pass_lo;
  logic        [2:0]  pass_lo_neg;
  logic signed [10:0] next_lo;
  logic        [10:0] next_hi;
  logic        [9:0]  pair_max;
  logic        [8:0]  next_pair_lo;
  logic        [8:0]  next_pair_hi;
  logic        [2:0]  next_last;

  // ====================================================================
  // First pair and its window tile row
  // ====================================================================

  assign pass_lo_neg = 3'd0 - pass_lo[2:0];
  assign pair_lo     = pass_lo[10] ? 9'd0 : pass_lo[8:0];
  assign trow_first  = pass_lo[10] ? {pass_lo_neg, 1'b0} : 4'd0;

  // ====================================================================
  // Beat count of the next pass
  // ====================================================================

  assign pair_max     = pairs - 10'd1;
  assign next_lo      = pass_lo + 11'sd1;
  assign next_hi      = 11'(pass_lo) + 11'd8;
  assign next_pair_lo = next_lo[10] ? 9'd0 : next_lo[8:0];
  assign next_pair_hi = (next_hi > {1'b0, pair_max}) ? pair_max[8:0] : next_hi[8:0];

  always_ff @(posedge clk) begin
    next_last <= 3'(next_pair_hi - next_pair_lo);
  end

  // ====================================================================
  // Pass counter
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_lo   <= -11'sd4;
      last_beat <= 3'd0;
    end else if (setup) begin
      pass_lo   <= -11'sd4;
      last_beat <= (pair_max >= 10'd3) ? 3'd3 : pair_max[2:0];
    end else if (step) begin
      pass_lo   <= next_lo;
      last_beat <= next_last;
    end
  end

endmodule
