// ----------------------------------------------------------------------
// hdr_cg.sv
// Clock gate wrapper, open while in reset
// ----------------------------------------------------------------------

module hdr_cg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst,
  output logic gclk
);

  // The gate opens during reset so that every flop behind it sees edges
  // and takes its synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
