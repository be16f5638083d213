// ----------------------------------------------------------------------
// hdr_fetch_ostage.sv
// Registered AXI request channel with one skid entry
// ----------------------------------------------------------------------

module hdr_fetch_ostage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;

  // The upstream sees only the skid state, so READY from the pin stops
  // here after one gate.
  assign in_ready = ~skid_valid;
  assign advance  = ~out_valid | out_ready;

  // ====================================================================
  // Pin register
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (advance) begin
      out_valid <= skid_valid | in_valid;
      if (skid_valid | in_valid) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  // ====================================================================
  // Skid entry
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
