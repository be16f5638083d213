// ----------------------------------------------------------------------
// hdr_fetch_strip.sv
// Window strip rows of the current tile row
// ----------------------------------------------------------------------

module hdr_fetch_strip (
  input  logic              clk,
  input  logic              rst,
  input  logic              setup,
  input  logic              step,
  input  logic [9:0]        height,
  output logic [8:0]        pair_lo,
  output logic [2:0]        last_beat,
  output logic signed [4:0] trow_first
);

  // Luma tile rows of the strip are ty_s-7 to ty_s+6, clamped to the
  // frame. Row offsets are kept as counters and the next row's beat count
  // is registered a row ahead, so a step takes effect in the next cycle.
  logic signed [10:0] row_lo;
  logic signed [10:0] next_lo;
  logic        [10:0] next_hi;
  logic        [2:0]  next_last;
  logic        [8:0]  pair_max;
  logic        [8:0]  next_pair_lo;
  logic        [8:0]  next_pair_hi;

  // ====================================================================
  // Pair range of the current row
  // ====================================================================

  assign pair_lo    = row_lo[10] ? 9'd0 : row_lo[9:1];
  assign trow_first = row_lo[10] ? 5'(-row_lo) : (row_lo[0] ? -5'sd1 : 5'sd0);

  // ====================================================================
  // Pair range of the next row
  // ====================================================================

  assign next_pair_lo = next_lo[10] ? 9'd0 : next_lo[9:1];
  assign next_pair_hi = (next_hi >= {1'b0, height}) ? pair_max : next_hi[9:1];

  always_ff @(posedge clk) begin
    next_last <= 3'(next_pair_hi - next_pair_lo);
  end

  // ====================================================================
  // Row counters
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      row_lo    <= -11'sd7;
      next_lo   <= -11'sd6;
      next_hi   <= 11'd7;
      last_beat <= 3'd0;
      pair_max  <= 9'd0;
    end else if (setup) begin
      row_lo    <= -11'sd7;
      next_lo   <= -11'sd6;
      next_hi   <= 11'd7;
      last_beat <= (height >= 10'd7) ? 3'd3 : 3'(pair_max);
      pair_max  <= 9'((height - 10'd1) >> 1);
    end else if (step) begin
      row_lo    <= next_lo;
      next_lo   <= next_lo + 11'sd1;
      next_hi   <= next_hi + 11'd1;
      last_beat <= next_last;
    end
  end

endmodule
