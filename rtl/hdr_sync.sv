// ----------------------------------------------------------------------
// hdr_sync.sv
// Two-flop synchronizer of a level
// ----------------------------------------------------------------------

module hdr_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first  <= in;
    second <= first;
  end

  assign out = second;

endmodule
