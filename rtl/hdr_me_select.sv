// ----------------------------------------------------------------------
// hdr_me_select.sv
// Unaligned select of candidate samples from the window
// ----------------------------------------------------------------------

module hdr_me_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [2:0]   issue_index,
  input  logic         issue_half,
  input  logic [15:0]  issue_vec,
  input  logic [7:0]   issue_row_sel,
  input  logic [31:0]  issue_lane_sel,
  input  logic [511:0] read_data,
  output logic         steer_valid,
  output logic [2:0]   steer_index,
  output logic         steer_half,
  output logic         sample_valid,
  output logic [2:0]   sample_index,
  output logic         sample_half,
  output logic [15:0]  sample_vec,
  output logic [255:0] sample_data
);

  // ----------------------------------------------------------------------
  // Tags across the macro read
  // ----------------------------------------------------------------------

  logic        read_valid;
  logic [2:0]  read_index;
  logic        read_half;
  logic [15:0] read_vec;
  logic [7:0]  read_row_sel;
  logic [31:0] read_lane_sel;
  logic        data_valid;
  logic [2:0]  data_index;
  logic        data_half;
  logic [15:0] data_vec;
  logic [7:0]  data_row_sel;
  logic [31:0] data_lane_sel;
  logic        read_gclk;
  logic        data_gclk;

  hdr_cg u_cg_read (
    .clk     (clk),
    .en      (issue_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (read_gclk)
  );

  hdr_cg u_cg_data (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (data_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge read_gclk) begin
    if (issue_valid) begin
      read_index    <= issue_index;
      read_half     <= issue_half;
      read_vec      <= issue_vec;
      read_row_sel  <= issue_row_sel;
      read_lane_sel <= issue_lane_sel;
    end
  end

  always_ff @(posedge data_gclk) begin
    if (read_valid) begin
      data_index    <= read_index;
      data_half     <= read_half;
      data_vec      <= read_vec;
      data_row_sel  <= read_row_sel;
      data_lane_sel <= read_lane_sel;
    end
  end

  // ----------------------------------------------------------------------
  // Row steering
  // ----------------------------------------------------------------------

  // Each output row takes the two words of its row class, lower group
  // parity first, so clamped rows replicate.
  logic [511:0] steer_data;
  logic [15:0]  steer_vec;
  logic [31:0]  steer_lane_sel;
  logic         steer_gclk;

  hdr_cg u_cg_steer (
    .clk     (clk),
    .en      (data_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (steer_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= data_valid;
    end
  end

  always_ff @(posedge steer_gclk) begin
    if (data_valid) begin
      steer_index    <= data_index;
      steer_half     <= data_half;
      steer_vec      <= data_vec;
      steer_lane_sel <= data_lane_sel;
      for (int k = 0; k < 4; k++) begin
        steer_data[128*k +: 128] <= read_data[128*data_row_sel[2*k +: 2] +: 128];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sample shift
  // ----------------------------------------------------------------------

  logic sample_gclk;

  hdr_cg u_cg_sample (
    .clk     (clk),
    .en      (steer_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (sample_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= steer_valid;
    end
  end

  always_ff @(posedge sample_gclk) begin
    if (steer_valid) begin
      sample_index <= steer_index;
      sample_half  <= steer_half;
      sample_vec   <= steer_vec;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 8; j++) begin
          sample_data[64*k + 8*j +: 8] <= steer_data[128*k + 8*steer_lane_sel[4*j +: 4] +: 8];
        end
      end
    end
  end

endmodule
