// ----------------------------------------------------------------------
// hdr_comp_fill.sv
// Aligned fill of the compensation cache
// ----------------------------------------------------------------------

module hdr_comp_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         desc_push,
  input  logic [23:0]  desc_data,
  output logic         desc_room,

  input  logic         cdat_valid,
  input  logic [255:0] cdat_data,
  output logic         cdat_ready,

  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [191:0] write_data,
  output logic [5:0]   filled_tile
);

  logic clear;

  assign clear = rst | frame_start;

  // ----------------------------------------------------------------------
  // Block descriptors
  // ----------------------------------------------------------------------

  // Thirty-two queued blocks cover sixteen tiles whose vectors differ.
  // Sixteen covered only eight, some 200 cycles, which a read round trip
  // under a full read channel exceeds.

  logic [5:0]        desc_write;
  logic [5:0]        desc_read;
  logic [5:0]        desc_held;
  logic [31:0][23:0] desc_entry;
  logic              head_valid;
  logic              head_load;
  logic [23:0]       head;
  logic              head_set;
  logic              head_block;
  logic              head_last;
  logic [1:0]        head_shift;
  logic [3:0]        head_left;
  logic [3:0]        head_right;
  logic [2:0]        head_top;
  logic [2:0]        head_bottom;
  logic              head_dup;
  logic [3:0]        head_reuse;
  logic              desc_pop;

  assign desc_held = desc_write - desc_read;
  assign desc_room = !desc_held[5];
  assign head_load = (!head_valid || desc_pop) && desc_held != 6'd0;

  assign {head_set, head_block, head_last, head_shift, head_left, head_right, head_top, head_bottom,
          head_dup, head_reuse} = head;

  always_ff @(posedge clk) begin
    if (clear) begin
      desc_write <= '0;
      desc_read  <= '0;
      head_valid <= 1'b0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 6'd1;
      end
      if (head_load) begin
        desc_read  <= desc_read + 6'd1;
        head_valid <= 1'b1;
      end else if (desc_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The block in progress is held in a register, away from the entry
  // select, because it steers every sample of the alignment.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= desc_entry[desc_read[4:0]];
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_desc
    logic        entry_clk;
    logic [23:0] entry_data;

    hdr_cg u_cg_entry (
      .clk     (clk),
      .en      (desc_push && desc_write[4:0] == 5'(e)),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= desc_data;
    end

    assign desc_entry[e] = entry_data;
  end

  // ----------------------------------------------------------------------
  // Beat intake
  // ----------------------------------------------------------------------

  // A beat row is written with the beat of its second column. Its first
  // column comes from an earlier beat of the row, from the beat kept for
  // that row of the last block (reuse), or from the same beat when both
  // columns are one (dup).
  logic       beat;
  logic [1:0] beat_row;
  logic       got_first;
  logic       row_reuse;
  logic       row_done;
  logic [4:0] fill_slot;
  logic       row_top;
  logic       row_bottom;
  logic [2:0] bottom_sum;

  assign cdat_ready  = !rst;
  assign beat        = cdat_valid && cdat_ready;
  assign row_reuse   = head_reuse[beat_row];
  assign row_done    = beat && (got_first || row_reuse || head_dup);
  assign desc_pop    = row_done && beat_row == 2'd3;
  assign bottom_sum  = {1'b0, beat_row} + head_bottom;
  assign row_top     = {1'b0, beat_row} < head_top;
  assign row_bottom  = bottom_sum[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_row  <= '0;
      got_first <= 1'b0;
      fill_slot <= '0;
    end else if (row_done) begin
      beat_row  <= beat_row + 2'd1;
      got_first <= 1'b0;
      if (beat_row == 2'd3 && head_last) begin
        fill_slot <= fill_slot + 5'd1;
      end
    end else if (beat) begin
      got_first <= 1'b1;
    end
  end

  // A pair clamped above the frame repeats raw row 0 of its beat, one
  // clamped below repeats raw row 1.
  logic [15:0][11:0] raw_beat;
  logic [7:0][11:0]  even_row;
  logic [7:0][11:0]  odd_row;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      raw_beat[c] = cdat_data[16*c +: 12];
    end
    for (int c = 0; c < 8; c++) begin
      even_row[c] = row_bottom ? raw_beat[8 + c] : raw_beat[c];
      odd_row[c]  = row_top    ? raw_beat[c]     : raw_beat[8 + c];
    end
  end

  // ----------------------------------------------------------------------
  // Kept beats
  // ----------------------------------------------------------------------

  // One set of four beats for each tile row parity, since the left tile
  // of a two-row pass is two tiles back.
  logic [1:0][3:0][15:0][11:0] kept;
  logic [15:0][11:0]           kept_beat;
  logic [7:0][11:0]            kept_even;
  logic [7:0][11:0]            kept_odd;

  for (genvar t = 0; t < 2; t++) begin : g_set
    for (genvar k = 0; k < 4; k++) begin : g_kept
      logic              kept_clk;
      logic [15:0][11:0] kept_data;

      hdr_cg u_cg_kept (
        .clk     (clk),
        .en      (row_done && head_set == 1'(t) && beat_row == 2'(k)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (kept_clk)
      );

      always_ff @(posedge kept_clk) begin
        kept_data <= raw_beat;
      end

      assign kept[t][k] = kept_data;
    end
  end

  assign kept_beat = kept[head_set][beat_row];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      kept_even[c] = row_bottom ? kept_beat[8 + c] : kept_beat[c];
      kept_odd[c]  = row_top    ? kept_beat[c]     : kept_beat[8 + c];
    end
  end

  // ----------------------------------------------------------------------
  // Column alignment
  // ----------------------------------------------------------------------

  logic             first_clk;
  logic [7:0][11:0] first_even;
  logic [7:0][11:0] first_odd;

  hdr_cg u_cg_first (
    .clk     (clk),
    .en      (beat && !row_done),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_even <= even_row;
    first_odd  <= odd_row;
  end

  // Funnel over {second, first} by the even offset, then edge samples
  logic [7:0][11:0]  source_even;
  logic [7:0][11:0]  source_odd;
  logic [15:0][11:0] joined_even;
  logic [15:0][11:0] joined_odd;
  logic [15:0][11:0] aligned;

  always_comb begin
    if (row_reuse) begin
      source_even = kept_even;
      source_odd  = kept_odd;
    end else if (!got_first) begin
      source_even = even_row;
      source_odd  = odd_row;
    end else begin
      source_even = first_even;
      source_odd  = first_odd;
    end
    for (int c = 0; c < 8; c++) begin
      joined_even[c]     = source_even[c];
      joined_even[c + 8] = even_row[c];
      joined_odd[c]      = source_odd[c];
      joined_odd[c + 8]  = odd_row[c];
    end
    for (int j = 0; j < 8; j++) begin
      if (j < 32'(head_left)) begin
        aligned[j]     = source_even[0];
        aligned[j + 8] = source_odd[0];
      end else if (j + 32'(head_right) >= 8) begin
        aligned[j]     = even_row[7];
        aligned[j + 8] = odd_row[7];
      end else begin
        aligned[j]     = joined_even[j + 2*32'(head_shift)];
        aligned[j + 8] = joined_odd[j + 2*32'(head_shift)];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cache write
  // ----------------------------------------------------------------------

  logic write_clk;
  logic write_last;

  hdr_cg u_cg_write (
    .clk     (clk),
    .en      (row_done),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {fill_slot, head_block, beat_row};
    write_last <= head_last && beat_row == 2'd3;
    for (int i = 0; i < 16; i++) begin
      write_data[12*i +: 12] <= aligned[i];
    end
  end

  // A beat always finds its block in the head register, because a
  // descriptor is pushed before the first request of its block leaves.
  always_ff @(posedge clk) begin
    if (!clear && beat) begin
      assert (head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
      filled_tile <= '0;
    end else begin
      write_valid <= row_done;
      if (write_valid && write_last) begin
        filled_tile <= filled_tile + 6'd1;
      end
    end
  end

endmodule
