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
  input  logic [17:0]  desc_data,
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

  // Sixteen queued blocks and the one in progress keep 136 beats in
  // flight, more than a 200-cycle read round trip needs at the tile rate.

  logic [4:0]        desc_write;
  logic [4:0]        desc_read;
  logic [4:0]        desc_held;
  logic [15:0][17:0] desc_entry;
  logic              head_valid;
  logic              head_load;
  logic [17:0]       head;
  logic              head_block;
  logic              head_last;
  logic [1:0]        head_shift;
  logic [3:0]        head_left;
  logic [3:0]        head_right;
  logic [2:0]        head_top;
  logic [2:0]        head_bottom;
  logic              desc_pop;

  assign desc_held = desc_write - desc_read;
  assign desc_room = !desc_held[4];
  assign head_load = (!head_valid || desc_pop) && desc_held != 5'd0;

  assign {head_block, head_last, head_shift, head_left, head_right, head_top, head_bottom} = head;

  always_ff @(posedge clk) begin
    if (clear) begin
      desc_write <= '0;
      desc_read  <= '0;
      head_valid <= 1'b0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 5'd1;
      end
      if (head_load) begin
        desc_read  <= desc_read + 5'd1;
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
      head <= desc_entry[desc_read[3:0]];
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_desc
    logic        entry_clk;
    logic [17:0] entry_data;

    hdr_cg u_cg_entry (
      .clk     (clk),
      .en      (desc_push && desc_write[3:0] == 4'(e)),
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

  logic       beat;
  logic [2:0] beat_count;
  logic [1:0] beat_row;
  logic       beat_second;
  logic [4:0] fill_slot;
  logic       row_top;
  logic       row_bottom;
  logic [2:0] bottom_sum;

  assign cdat_ready  = !rst;
  assign beat        = cdat_valid && cdat_ready;
  assign beat_row    = beat_count[2:1];
  assign beat_second = beat_count[0];
  assign desc_pop    = beat && beat_count == 3'd7;
  assign bottom_sum  = {1'b0, beat_row} + head_bottom;
  assign row_top     = {1'b0, beat_row} < head_top;
  assign row_bottom  = bottom_sum[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_count <= '0;
      fill_slot  <= '0;
    end else if (beat) begin
      beat_count <= beat_count + 3'd1;
      if (beat_count == 3'd7 && head_last) begin
        fill_slot <= fill_slot + 5'd1;
      end
    end
  end

  // A pair clamped above the frame repeats raw row 0 of its beat, one
  // clamped below repeats raw row 1.
  logic [7:0][11:0] even_row;
  logic [7:0][11:0] odd_row;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      even_row[c] = row_bottom ? cdat_data[128 + 16*c +: 12] : cdat_data[16*c +: 12];
      odd_row[c]  = row_top    ? cdat_data[16*c +: 12]       : cdat_data[128 + 16*c +: 12];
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
    .en      (beat && !beat_second),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_even <= even_row;
    first_odd  <= odd_row;
  end

  // Funnel over {second, first} by the even offset, then edge samples
  logic [15:0][11:0] joined_even;
  logic [15:0][11:0] joined_odd;
  logic [15:0][11:0] aligned;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      joined_even[c]     = first_even[c];
      joined_even[c + 8] = even_row[c];
      joined_odd[c]      = first_odd[c];
      joined_odd[c + 8]  = odd_row[c];
    end
    for (int j = 0; j < 8; j++) begin
      if (j < 32'(head_left)) begin
        aligned[j]     = first_even[0];
        aligned[j + 8] = first_odd[0];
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
    .en      (beat && beat_second),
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
      write_valid <= beat && beat_second;
      if (write_valid && write_last) begin
        filled_tile <= filled_tile + 6'd1;
      end
    end
  end

endmodule
