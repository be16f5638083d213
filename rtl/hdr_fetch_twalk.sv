// ----------------------------------------------------------------------
// hdr_fetch_twalk.sv
// Tile beat address in walk order
// ----------------------------------------------------------------------

module hdr_fetch_twalk (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [27:0] base,
  input  logic        step,
  input  logic [9:0]  width,
  input  logic [9:0]  height,
  output logic [34:0] addr
);

  // A tile is 4 beats and a tile row 4W. From an upper tile the walk goes
  // one row down, from a lower tile one row up and one column on, and
  // from the last tile of a pass or a one-row pass one tile on.
  logic signed [12:0] row_up;
  logic        [34:0] row_down;
  logic               lower;
  logic               column_end;
  logic               pass_end;

  hdr_walk u_walk (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .step       (step),
    .width      (width),
    .height     (height),
    .tx         (),
    .ty         (),
    .pass       (),
    .lower      (lower),
    .two_rows   (),
    .column_end (column_end),
    .pass_end   (pass_end),
    .last       ()
  );

  assign row_down = {23'd0, width, 2'd0};
  assign row_up   = 13'sd4 - $signed({1'b0, width, 2'd0});

  logic walk_clk;

  hdr_cg u_cg_walk (
    .clk     (clk),
    .en      (load || step),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      addr <= 35'd0;
    end else if (load) begin
      addr <= {base, 7'd0};
    end else if (step) begin
      if (!column_end) begin
        addr <= addr + row_down;
      end else if (lower && !pass_end) begin
        addr <= addr + {{22{row_up[12]}}, row_up};
      end else begin
        addr <= addr + 35'd4;
      end
    end
  end

endmodule
