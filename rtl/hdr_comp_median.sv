// ----------------------------------------------------------------------
// hdr_comp_median.sv
// Tile reads, exposure scaling and cascaded medians
// ----------------------------------------------------------------------

module hdr_comp_median (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [15:0]  cfg_xgain,
  input  logic [11:0]  cfg_tol,

  input  logic [5:0]   filled_tile,
  input  logic [5:0]   accepted_tile,
  input  logic [31:0]  tile_skip,
  output logic [5:0]   done_tile,

  input  logic         cache_busy,
  output logic         cache_read,
  output logic [7:0]   cache_addr,
  input  logic [255:0] cache_data,

  output logic         cur_rd_valid,
  output logic [7:0]   cur_rd_addr,
  input  logic         cur_rd_ready,
  input  logic         cur_rd_data_valid,
  input  logic [127:0] cur_rd_data,
  output logic         cur_free,

  output logic         px_valid,
  output logic [47:0]  px_cur,
  output logic [47:0]  px_syn,
  input  logic         px_ready
);

  logic        clear;
  logic [15:0] xgain;
  logic [11:0] tolerance;

  assign clear = rst | frame_start;

  // Local copies of the frame configuration, so that the multipliers and
  // the band start from a register
  always_ff @(posedge clk) begin
    xgain     <= cfg_xgain;
    tolerance <= cfg_tol;
  end

  // ----------------------------------------------------------------------
  // Consumer position
  // ----------------------------------------------------------------------

  // Groups are beat rows of a tile: {tile, k}. Two groups of cache beats
  // and four current rows are buffered.
  logic [7:0] use_group;
  logic [1:0] use_step;
  logic       use_skip;
  logic       issue;
  logic       group_end;
  logic [8:0] use_row;

  assign done_tile = use_group[7:2];
  assign use_skip  = tile_skip[use_group[6:2]];
  assign use_row   = {use_group, use_step[1]};
  assign group_end = issue && use_step == 2'd3;

  always_ff @(posedge clk) begin
    if (clear) begin
      use_group <= '0;
      use_step  <= '0;
    end else if (issue) begin
      use_step <= use_step + 2'd1;
      if (use_step == 2'd3) begin
        use_group <= use_group + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cache reads
  // ----------------------------------------------------------------------

  logic [7:0]      read_group;
  logic            read_block;
  logic [7:0]      read_ahead;
  logic            read_skip;
  logic            land_valid;
  logic            land_buffer;
  logic            land_block;
  logic [1:0][1:0] beat_ok;

  // A group may also be read into the buffer of the group in use, in the
  // cycle that issues that group's last step, because the beat lands a
  // cycle after the step has taken it. The reads of a group then have four
  // port cycles instead of three, which the fill's writes every other
  // cycle would leave short.
  logic read_early;

  assign read_ahead = read_group - use_group;
  assign read_skip  = tile_skip[read_group[6:2]];
  assign read_early = read_ahead == 8'd2 && issue && use_step == 2'd3;
  assign cache_read = !cache_busy && (read_ahead[7:1] == '0 || read_early) && read_group[7:2] != filled_tile;
  assign cache_addr = {read_group[6:2], read_block, read_group[1:0]};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_group <= '0;
      read_block <= 1'b0;
    end else if (cache_read) begin
      if (!read_block && !read_skip) begin
        read_block <= 1'b1;
      end else begin
        read_block <= 1'b0;
        read_group <= read_group + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= cache_read;
    end
  end

  always_ff @(posedge clk) begin
    land_buffer <= read_group[0];
    land_block  <= read_block;
  end

  // Macro data is registered straight into the beat buffers
  logic [1:0][1:0][15:0][11:0] beat_data;

  for (genvar b = 0; b < 2; b++) begin : g_beat_buffer
    for (genvar k = 0; k < 2; k++) begin : g_block
      logic beat_clk;

      hdr_cg u_cg_beat (
        .clk     (clk),
        .en      (land_valid && land_buffer == 1'(b) && land_block == 1'(k)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (beat_clk)
      );

      logic [15:0][11:0] held;

      always_ff @(posedge beat_clk) begin
        for (int i = 0; i < 16; i++) begin
          held[i] <= cache_data[16*i +: 12];
        end
      end

      assign beat_data[b][k] = held;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_ok[0] <= '0;
      beat_ok[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 2; k++) begin
          if (land_valid && land_buffer == 1'(b) && land_block == 1'(k)) begin
            beat_ok[b][k] <= 1'b1;
          end else if (group_end && use_group[0] == 1'(b)) begin
            beat_ok[b][k] <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Current rows
  // ----------------------------------------------------------------------

  logic [8:0] row_next;
  logic [8:0] row_ahead;
  logic       row_request;
  logic       row_taken;
  logic [1:0] row_sent;
  logic [1:0] row_landing;
  logic [3:0] row_ok;

  assign row_ahead    = row_next - use_row;
  assign row_request  = row_ahead[8:2] == '0 && row_next[8:3] != accepted_tile;
  assign cur_rd_valid = !rst && row_request;
  assign cur_rd_addr  = row_next[7:0];
  assign row_taken    = cur_rd_valid && cur_rd_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      row_next <= '0;
      cur_free <= 1'b0;
    end else begin
      cur_free <= row_taken && row_next[2:0] == 3'd7;
      if (row_taken) begin
        row_next <= row_next + 9'd1;
      end
    end
  end

  // Data returns two cycles after the handshake
  always_ff @(posedge clk) begin
    row_sent    <= row_next[1:0];
    row_landing <= row_sent;
  end

  logic [3:0][7:0][11:0] row_data;

  for (genvar r = 0; r < 4; r++) begin : g_row_buffer
    logic row_clk;

    hdr_cg u_cg_row (
      .clk     (clk),
      .en      (cur_rd_data_valid && row_landing == 2'(r)),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (row_clk)
    );

    logic [7:0][11:0] held;

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < 8; c++) begin
        held[c] <= cur_rd_data[16*c +: 12];
      end
    end

    assign row_data[r] = held;
  end

  logic [1:0] use_slot;

  assign use_slot = {use_group[0], use_step[1]};

  always_ff @(posedge clk) begin
    if (clear) begin
      row_ok <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (cur_rd_data_valid && row_landing == 2'(r)) begin
          row_ok[r] <= 1'b1;
        end else if (issue && use_step[0] && use_slot == 2'(r)) begin
          row_ok[r] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sample pipeline
  // ----------------------------------------------------------------------

  logic       advance;
  logic       pipe_en;
  logic       pipe_clk;
  logic       group_ready;
  logic [4:0] stage_valid;
  logic       out_valid;

  assign out_valid   = stage_valid[4];
  assign px_valid    = !rst && out_valid;
  assign advance     = !out_valid || px_ready;
  assign group_ready = beat_ok[use_group[0]][0] && (beat_ok[use_group[0]][1] || use_skip) && row_ok[use_slot];
  assign issue       = group_ready && advance;
  assign pipe_en     = advance && (issue || stage_valid[3:0] != '0);

  hdr_cg u_cg_pipe (
    .clk     (clk),
    .en      (pipe_en),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  // Transfer n of a beat row is quarter n of the cache beat and half
  // (n mod 2) of current row (n / 2)
  logic [3:0][11:0] sel_cur;
  logic [3:0][11:0] sel_self;
  logic [3:0][11:0] sel_nbr;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      sel_cur[q]  <= row_data[use_slot][4*use_step[0] + q];
      sel_self[q] <= beat_data[use_group[0]][0][4*use_step + q];
      sel_nbr[q]  <= use_skip ? beat_data[use_group[0]][0][4*use_step + q] : beat_data[use_group[0]][1][4*use_step + q];
    end
  end

  // Exposure scaling, split multiply
  logic [3:0][19:0] scale_low;
  logic [3:0][19:0] scale_high;
  logic [3:0][11:0] mul_cur;
  logic [3:0][11:0] mul_self;
  logic [3:0][11:0] mul_nbr;

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      scale_low[q]  <= sel_cur[q] * xgain[7:0];
      scale_high[q] <= sel_cur[q] * xgain[15:8];
      mul_cur[q]    <= sel_cur[q];
      mul_self[q]   <= sel_self[q];
      mul_nbr[q]    <= sel_nbr[q];
    end
  end

  logic [3:0][27:0] scale_sum;
  logic [3:0][11:0] scaled;
  logic [3:0][11:0] sc_cur;
  logic [3:0][11:0] sc_self;
  logic [3:0][11:0] sc_nbr;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      scale_sum[q] = {scale_high[q], 8'd0} + 28'(scale_low[q]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      scaled[q]  <= scale_sum[q][27:20] != '0 ? 12'hfff : scale_sum[q][19:8];
      sc_cur[q]  <= mul_cur[q];
      sc_self[q] <= mul_self[q];
      sc_nbr[q]  <= mul_nbr[q];
    end
  end

  // First median and tolerance band, from three parallel compares
  logic [3:0][11:0] first;
  logic [3:0][11:0] low;
  logic [3:0][11:0] high;
  logic [3:0][11:0] md_cur;
  logic [3:0][12:0] band_low;
  logic [3:0][12:0] band_high;
  logic [3:0]       self_below_nbr;
  logic [3:0]       self_below_scaled;
  logic [3:0]       nbr_below_scaled;
  logic [3:0][11:0] first_sel;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      band_low[q]  = {1'b0, scaled[q]} - {1'b0, tolerance};
      band_high[q] = {1'b0, scaled[q]} + {1'b0, tolerance};
      self_below_nbr[q]    = sc_self[q] < sc_nbr[q];
      self_below_scaled[q] = sc_self[q] < scaled[q];
      nbr_below_scaled[q]  = sc_nbr[q] < scaled[q];
      if (self_below_nbr[q] != self_below_scaled[q]) begin
        first_sel[q] = sc_self[q];
      end else if (self_below_nbr[q] == nbr_below_scaled[q]) begin
        first_sel[q] = sc_nbr[q];
      end else begin
        first_sel[q] = scaled[q];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      first[q]  <= first_sel[q];
      low[q]    <= band_low[q][12] ? 12'd0 : band_low[q][11:0];
      high[q]   <= band_high[q][12] ? 12'hfff : band_high[q][11:0];
      md_cur[q] <= sc_cur[q];
    end
  end

  // Second median, against a band with low <= high
  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      px_cur[12*q +: 12] <= md_cur[q];
      if (first[q] < low[q]) begin
        px_syn[12*q +: 12] <= low[q];
      end else if (first[q] > high[q]) begin
        px_syn[12*q +: 12] <= high[q];
      end else begin
        px_syn[12*q +: 12] <= first[q];
      end
    end
  end

endmodule
