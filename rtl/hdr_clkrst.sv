// ----------------------------------------------------------------------
// hdr_clkrst.sv
// Control clock gate and reset synchronizers
// ----------------------------------------------------------------------

module hdr_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic ctrl_phase,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic core_rst,
  output logic ctrl_rst,
  output logic ctrl_rst_core
);

  // Control clock
  // The gate's reset input is tied low, because clk_ctrl has to keep the
  // fabric clock's phase through every reset. The control flops still get
  // an edge every two core cycles for their reset.
  hdr_cg u_ctrl_cg (
    .clk     (clk),
    .en      (ctrl_phase),
    .test_en (test_mode),
    .rst     (1'b0),
    .gclk    (clk_ctrl)
  );

  // Core reset
  hdr_rst_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // Control reset
  hdr_rst_sync u_ctrl_sync (
    .clk       (clk_ctrl),
    .rst_n     (ctrl_rst_n),
    .test_mode (test_mode),
    .rst       (ctrl_rst)
  );

  // Control reset in the core
  // ctrl_rst rises at any moment relative to clk, and the core's grants
  // and state moves read it in every cycle, so the core takes it only
  // through a synchronizer on clk. It asserts there 2 to 3 clk cycles
  // after the pin and releases 2 clk cycles after the control domain.
  logic ctrl_rst_synced;

  hdr_sync u_ctrl_core_sync (
    .clk (clk),
    .in  (ctrl_rst),
    .out (ctrl_rst_synced)
  );

  assign ctrl_rst_core = test_mode ? ctrl_rst : ctrl_rst_synced;

endmodule
