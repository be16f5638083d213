// ----------------------------------------------------------------------
// hdr_sram_256x128.sv
// Wrapper of the 256x128 single-port SRAM macro
// ----------------------------------------------------------------------

module hdr_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The macro's clock runs only in cycles of an access. Read data stay on
  // the outputs until the next access, and every user takes them in the
  // cycle after the read.
  hdr_cg u_cg_macro (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
