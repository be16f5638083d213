// ----------------------------------------------------------------------
// hdr_revision.sv
// Register map revision from tie cells
// ----------------------------------------------------------------------

module hdr_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] value
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (value[b])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (value[b])
      );
    end
  end

endmodule
