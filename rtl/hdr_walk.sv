// ----------------------------------------------------------------------
// hdr_walk.sv
// Tile position in pass order
// ----------------------------------------------------------------------

module hdr_walk (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic       step,
  input  logic [9:0] width,
  input  logic [9:0] height,
  output logic [9:0] tx,
  output logic [9:0] ty,
  output logic [8:0] pass,
  output logic       lower,
  output logic       two_rows,
  output logic       column_end,
  output logic       pass_end,
  output logic       last
);

  // A pass covers tile rows 2p and 2p+1 and walks the columns, upper
  // tile first. An odd last row is a pass of its own.
  logic [9:0] width_last;
  logic [9:0] height_last;

  assign pass        = ty[9:1];
  assign width_last  = width - 10'd1;
  assign height_last = height - 10'd1;
  assign two_rows    = ({ty[9:1], 1'b1} <= height_last);
  assign column_end  = lower || !two_rows;
  assign pass_end    = column_end && (tx == width_last);
  assign last        = pass_end && (ty == height_last);

  always_ff @(posedge clk) begin
    if (rst || load) begin
      tx    <= '0;
      ty    <= '0;
      lower <= 1'b0;
    end else if (step) begin
      if (!column_end) begin
        ty    <= ty + 10'd1;
        lower <= 1'b1;
      end else if (!pass_end) begin
        tx    <= tx + 10'd1;
        ty    <= {ty[9:1], 1'b0};
        lower <= 1'b0;
      end else begin
        tx    <= '0;
        ty    <= {ty[9:1], 1'b0} + 10'd2;
        lower <= 1'b0;
      end
    end
  end

endmodule
