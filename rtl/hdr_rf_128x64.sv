// ----------------------------------------------------------------------
// hdr_rf_128x64.sv
// Wrapper of the 128x64 two-port register file macro
// ----------------------------------------------------------------------

module hdr_rf_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Each port's clock runs only in cycles of its own access
  hdr_cg u_cg_write (
    .clk     (clk),
    .en      (wen),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (write_clk)
  );

  hdr_cg u_cg_read (
    .clk     (clk),
    .en      (ren),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
