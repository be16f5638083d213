// ----------------------------------------------------------------------
// hdr_me_sad.sv
// Absolute differences, adder tree and best vector
// ----------------------------------------------------------------------

module hdr_me_sad (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_pen_s,
  input  logic [7:0]   cfg_pen_t,
  input  logic [7:0]   cfg_pen_u,
  input  logic         sample_valid,
  input  logic [2:0]   sample_index,
  input  logic         sample_half,
  input  logic [15:0]  sample_vec,
  input  logic [255:0] sample_data,
  input  logic [511:0] support,
  output logic [15:0]  best_vec,
  output logic [13:0]  best_sad,
  output logic         tile_done
);

  localparam logic [2:0] FIRST_INDEX = 3'd1;
  localparam logic [2:0] LAST_INDEX  = 3'd6;

  // ----------------------------------------------------------------------
  // Absolute differences
  // ----------------------------------------------------------------------

  logic         diff_valid;
  logic [2:0]   diff_index;
  logic         diff_half;
  logic [15:0]  diff_vec;
  logic [255:0] diff_data;
  logic [255:0] support_half;
  logic         diff_gclk;

  assign support_half = sample_half ? support[511:256] : support[255:0];

  hdr_cg u_cg_diff (
    .clk     (clk),
    .en      (sample_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (diff_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= sample_valid;
    end
  end

  always_ff @(posedge diff_gclk) begin
    if (sample_valid) begin
      diff_index <= sample_index;
      diff_half  <= sample_half;
      diff_vec   <= sample_vec;
      for (int l = 0; l < 32; l++) begin
        if (sample_data[8*l +: 8] > support_half[8*l +: 8]) begin
          diff_data[8*l +: 8] <= sample_data[8*l +: 8] - support_half[8*l +: 8];
        end else begin
          diff_data[8*l +: 8] <= support_half[8*l +: 8] - sample_data[8*l +: 8];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Adder tree
  // ----------------------------------------------------------------------

  logic        part_valid;
  logic [2:0]  part_index;
  logic        part_half;
  logic [15:0] part_vec;
  logic [9:0]  part_sum [8];
  logic        part_gclk;

  hdr_cg u_cg_part (
    .clk     (clk),
    .en      (diff_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (part_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= diff_valid;
    end
  end

  always_ff @(posedge part_gclk) begin
    if (diff_valid) begin
      part_index <= diff_index;
      part_half  <= diff_half;
      part_vec   <= diff_vec;
      for (int g = 0; g < 8; g++) begin
        part_sum[g] <= 10'(diff_data[32*g +: 8]) + 10'(diff_data[32*g + 8 +: 8])
                     + 10'(diff_data[32*g + 16 +: 8]) + 10'(diff_data[32*g + 24 +: 8]);
      end
    end
  end

  logic        half_valid;
  logic [2:0]  half_index;
  logic        half_half;
  logic [15:0] half_vec;
  logic [7:0]  half_penalty;
  logic [12:0] half_sum;
  logic [7:0]  part_penalty;
  logic        half_gclk;

  assign part_penalty = (part_index < 3'd3) ? cfg_pen_s :
                        (part_index < 3'd6) ? cfg_pen_t : cfg_pen_u;

  hdr_cg u_cg_half (
    .clk     (clk),
    .en      (part_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (half_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= part_valid;
    end
  end

  always_ff @(posedge half_gclk) begin
    if (part_valid) begin
      half_index   <= part_index;
      half_half    <= part_half;
      half_vec     <= part_vec;
      half_penalty <= part_penalty;
      half_sum     <= 13'(part_sum[0]) + 13'(part_sum[1]) + 13'(part_sum[2]) + 13'(part_sum[3])
                    + 13'(part_sum[4]) + 13'(part_sum[5]) + 13'(part_sum[6]) + 13'(part_sum[7]);
    end
  end

  // ----------------------------------------------------------------------
  // Halves and penalty
  // ----------------------------------------------------------------------

  logic        cost_valid;
  logic [2:0]  cost_index;
  logic [15:0] cost_vec;
  logic [13:0] cost_sad;
  logic [14:0] cost;
  logic [12:0] first_half;
  logic        cost_gclk;

  hdr_cg u_cg_cost (
    .clk     (clk),
    .en      (half_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (cost_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= half_valid && half_half;
    end
  end

  always_ff @(posedge cost_gclk) begin
    if (half_valid) begin
      if (!half_half) begin
        first_half <= half_sum;
      end else begin
        cost_index <= half_index;
        cost_vec   <= half_vec;
        cost_sad   <= 14'(first_half) + 14'(half_sum);
        cost       <= 15'(first_half) + 15'(half_sum) + {5'd0, half_penalty, 2'b00};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Best vector
  // ----------------------------------------------------------------------

  // Candidates issue out of index order, so equal costs are resolved on
  // the index.
  logic [14:0] best_cost;
  logic [2:0]  best_index;
  logic        take;

  assign take = (cost_index == FIRST_INDEX) || (cost < best_cost)
                || ((cost == best_cost) && (cost_index < best_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_cost  <= '0;
      best_index <= '0;
      best_vec   <= '0;
      best_sad   <= '0;
      tile_done  <= 1'b0;
    end else begin
      tile_done <= cost_valid && (cost_index == LAST_INDEX);
      if (cost_valid && take) begin
        best_cost  <= cost;
        best_index <= cost_index;
        best_vec   <= cost_vec;
        best_sad   <= cost_sad;
      end
    end
  end

endmodule
