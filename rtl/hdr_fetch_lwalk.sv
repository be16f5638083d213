// ----------------------------------------------------------------------
// hdr_fetch_lwalk.sv
// Luma tile pair address in tile order
// ----------------------------------------------------------------------

module hdr_fetch_lwalk (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [27:0] base,
  input  logic        step,
  input  logic [9:0]  width_m1,
  input  logic [9:0]  pairs,
  output logic [34:0] addr,
  output logic        odd
);

  // Beat addresses (bits 39:5). A step to the next tile column adds one
  // luma column of pairs. A new tile row returns to the pair row of
  // column 0.
  logic [9:0]  column;
  logic [34:0] row_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      column   <= 10'd0;
      odd      <= 1'b0;
      addr     <= 35'd0;
      row_addr <= 35'd0;
    end else if (load) begin
      column   <= 10'd0;
      odd      <= 1'b0;
      addr     <= {base, 7'd0};
      row_addr <= {base, 7'd0};
    end else if (step) begin
      if (column == width_m1) begin
        column <= 10'd0;
        odd    <= ~odd;
        if (odd) begin
          addr     <= row_addr + 35'd1;
          row_addr <= row_addr + 35'd1;
        end else begin
          addr <= row_addr;
        end
      end else begin
        column <= column + 10'd1;
        addr   <= addr + 35'(pairs);
      end
    end
  end

endmodule
