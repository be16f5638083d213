// ----------------------------------------------------------------------
// hdr_fetch_lwalk.sv
// Luma pair beat address, columns in pass order
// ----------------------------------------------------------------------

module hdr_fetch_lwalk (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [27:0] base,
  input  logic        step,
  input  logic [9:0]  width_m1,
  input  logic [9:0]  pairs,
  output logic [34:0] addr,
  output logic        last_column
);

  // Beat addresses (bits 39:5). A step to the next column adds one luma
  // column of pairs, and a new pass returns to column 0 one pair lower.
  logic [9:0]  column;
  logic [34:0] pass_addr;

  assign last_column = (column == width_m1);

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
      column    <= 10'd0;
      addr      <= 35'd0;
      pass_addr <= 35'd0;
    end else if (load) begin
      column    <= 10'd0;
      addr      <= {base, 7'd0};
      pass_addr <= {base, 7'd0};
    end else if (step) begin
      if (last_column) begin
        column    <= 10'd0;
        addr      <= pass_addr + 35'd1;
        pass_addr <= pass_addr + 35'd1;
      end else begin
        column <= column + 10'd1;
        addr   <= addr + 35'(pairs);
      end
    end
  end

endmodule
