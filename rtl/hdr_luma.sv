// ----------------------------------------------------------------------
// hdr_luma.sv
// Luma extraction and luma tile FIFO
// ----------------------------------------------------------------------

module hdr_luma (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [15:0]  cfg_luma_gain,

  input  logic         raw_valid,
  input  logic [255:0] raw_data,
  output logic         raw_ready,

  output logic         luma_valid,
  output logic [127:0] luma_data,
  input  logic         luma_ready,

  output logic         lwb_valid,
  output logic [127:0] lwb_data,
  input  logic         lwb_ready,

  output logic         luma_free
);

  // ----------------------------------------------------------------------
  // FIFO pointers
  // ----------------------------------------------------------------------

  // Pointers carry a wrap bit above the 16-entry index.
  logic       clear;
  logic [4:0] in_tile;
  logic [1:0] in_beat;
  logic [4:0] written_tile;
  logic [4:0] me_tile;
  logic [4:0] wb_tile;
  logic [4:0] free_tile;
  logic [4:0] held;
  logic       sums_full;
  logic       accept;
  logic       me_take;
  logic       wb_take;
  logic       release_entry;

  assign clear         = rst | frame_start;
  assign held          = in_tile - free_tile;
  assign raw_ready     = !rst && !held[4] && !sums_full;
  assign accept        = raw_valid && raw_ready;

  assign luma_valid    = !rst && (written_tile != me_tile);
  assign lwb_valid     = !rst && (written_tile != wb_tile);
  assign me_take       = luma_valid && luma_ready;
  assign wb_take       = lwb_valid && lwb_ready;
  assign release_entry = (me_tile != free_tile) && (wb_tile != free_tile);

  always_ff @(posedge clk) begin
    if (clear) begin
      in_tile <= '0;
      in_beat <= '0;
    end else if (accept) begin
      in_beat <= in_beat + 2'd1;
      if (in_beat == 2'd3) begin
        in_tile <= in_tile + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      me_tile <= '0;
      wb_tile <= '0;
    end else begin
      if (me_take) begin
        me_tile <= me_tile + 5'd1;
      end
      if (wb_take) begin
        wb_tile <= wb_tile + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_tile <= '0;
      luma_free <= 1'b0;
    end else begin
      luma_free <= release_entry;
      if (release_entry) begin
        free_tile <= free_tile + 5'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Quad sums and gain
  // ----------------------------------------------------------------------

  // The gain is copied locally so that the multipliers start from a
  // register next to them.
  logic [15:0] luma_gain;

  always_ff @(posedge clk) begin
    luma_gain <= cfg_luma_gain;
  end

  // Two multiplier lanes take a beat in two cycles. Four beats of quad sums
  // are queued, a whole raw burst, as in the merge input skid.
  logic [2:0]            sums_held;
  logic [1:0]            sums_head;
  logic [1:0]            sums_tail;
  logic                  lane_half;
  logic                  lane_go;
  logic [3:0][3:0][13:0] sums;
  logic [3:0][1:0]       sums_beat;
  logic [3:0][3:0]       sums_entry;
  logic [3:0][13:0]      quad_sum;

  assign sums_full = sums_held[2];
  assign lane_go   = sums_held != 3'd0;

  // Luma column q takes raw columns 2q and 2q+1 of both rows of the beat
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_sum[q] = 14'(raw_data[32*q      +: 12])
                  + 14'(raw_data[32*q + 16 +: 12])
                  + 14'(raw_data[32*q + 128 +: 12])
                  + 14'(raw_data[32*q + 144 +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sums_held <= '0;
      sums_head <= '0;
      sums_tail <= '0;
      lane_half <= 1'b0;
    end else begin
      sums_held <= sums_held + 3'(accept) - 3'(lane_go && lane_half);
      if (accept) begin
        sums_tail <= sums_tail + 2'd1;
      end
      if (lane_go) begin
        lane_half <= !lane_half;
      end
      if (lane_go && lane_half) begin
        sums_head <= sums_head + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_sums
    logic sums_clk;

    hdr_cg u_cg_sums (
      .clk     (clk),
      .en      (accept && sums_tail == 2'(e)),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (sums_clk)
    );

    logic [3:0][13:0] held_sums;
    logic [1:0]       held_beat;
    logic [3:0]       held_entry;

    always_ff @(posedge sums_clk) begin
      held_sums  <= quad_sum;
      held_beat  <= in_beat;
      held_entry <= in_tile[3:0];
    end

    assign sums[e]       = held_sums;
    assign sums_beat[e]  = held_beat;
    assign sums_entry[e] = held_entry;
  end

  // Lane select, split multiply, then the sum of the halves with saturation
  logic             pipe_clk;
  logic             lane_valid;
  logic             lane_last;
  logic [1:0]       lane_beat;
  logic [3:0]       lane_entry;
  logic [1:0][13:0] lane_sum;
  logic             prod_valid;
  logic             prod_half;
  logic [1:0]       prod_beat;
  logic [3:0]       prod_entry;
  logic [1:0][21:0] prod_low;
  logic [1:0][21:0] prod_high;

  hdr_cg u_cg_pipe (
    .clk     (clk),
    .en      (lane_go || lane_valid || prod_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      lane_valid <= 1'b0;
      prod_valid <= 1'b0;
    end else begin
      lane_valid <= lane_go;
      prod_valid <= lane_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    lane_last  <= lane_half;
    lane_beat  <= sums_beat[sums_head];
    lane_entry <= sums_entry[sums_head];
    lane_sum   <= lane_half ? sums[sums_head][3:2] : sums[sums_head][1:0];
  end

  always_ff @(posedge pipe_clk) begin
    prod_half  <= lane_last;
    prod_beat  <= lane_beat;
    prod_entry <= lane_entry;
    for (int l = 0; l < 2; l++) begin
      prod_low[l]  <= lane_sum[l] * luma_gain[7:0];
      prod_high[l] <= lane_sum[l] * luma_gain[15:8];
    end
  end

  logic [1:0][29:0] product;
  logic [15:0]      luma_pair;
  logic             first_clk;
  logic [15:0]      first_pair;
  logic [31:0]      luma_row;
  logic             row_write;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      product[l] = {prod_high[l], 8'd0} + 30'(prod_low[l]);
      if (product[l][29:20] != '0) begin
        luma_pair[8*l +: 8] = 8'hff;
      end else begin
        luma_pair[8*l +: 8] = product[l][19:12];
      end
    end
  end

  hdr_cg u_cg_first (
    .clk     (clk),
    .en      (prod_valid && !prod_half),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_pair <= luma_pair;
  end

  assign luma_row  = {luma_pair, first_pair};
  assign row_write = prod_valid && prod_half;

  always_ff @(posedge clk) begin
    if (clear) begin
      written_tile <= '0;
    end else if (row_write && prod_beat == 2'd3) begin
      written_tile <= written_tile + 5'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Tile storage
  // ----------------------------------------------------------------------

  // Each luma row of each entry has its own gate, so the storage needs no
  // load multiplexers.
  logic [15:0][127:0] entry_data;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic row_en;
      logic row_clk;

      assign row_en = row_write && prod_entry == 4'(e) && prod_beat == 2'(r);

      hdr_cg u_cg_row (
        .clk     (clk),
        .en      (row_en),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (row_clk)
      );

      logic [31:0] row_data;

      always_ff @(posedge row_clk) begin
        row_data <= luma_row;
      end

      assign entry_data[e][32*r +: 32] = row_data;
    end
  end

  assign luma_data = entry_data[me_tile[3:0]];
  assign lwb_data  = entry_data[wb_tile[3:0]];

endmodule
