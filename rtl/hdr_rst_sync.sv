// ----------------------------------------------------------------------
// hdr_rst_sync.sv
// Two-flop reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module hdr_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n  <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n  <= 1'b1;
      second_n <= first_n;
    end
  end

  // In test mode the pin drives the domain directly, so that scan
  // patterns control the reset.
  assign rst = test_mode ? !rst_n : !second_n;

endmodule
