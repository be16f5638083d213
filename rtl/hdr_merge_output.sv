// ----------------------------------------------------------------------
// hdr_merge_output.sv
// Merge output buffer and HDR beat assembly
// ----------------------------------------------------------------------

module hdr_merge_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         px_take,
  output logic         px_room,
  input  logic         hdr_valid,
  input  logic [63:0]  hdr_data,

  output logic         hwb_valid,
  output logic [255:0] hwb_data,
  input  logic         hwb_ready
);

  logic clear;

  assign clear = rst | frame_start;

  // ----------------------------------------------------------------------
  // Tile slots
  // ----------------------------------------------------------------------

  // Word counters hold {tile, row}, and their low 8 bits address the buffer
  logic [3:0] px_count;
  logic [5:0] px_tile;
  logic [8:0] write_word;
  logic [8:0] read_word;
  logic [5:0] slots_used;

  assign slots_used = px_tile - read_word[8:3];
  assign px_room    = !slots_used[5];

  always_ff @(posedge clk) begin
    if (clear) begin
      px_count <= '0;
      px_tile  <= '0;
    end else if (px_take) begin
      px_count <= px_count + 4'd1;
      if (px_count == 4'd15) begin
        px_tile <= px_tile + 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Row assembly and write
  // ----------------------------------------------------------------------

  logic        second_half;
  logic        writing;
  logic        first_clk;
  logic [63:0] first_half;

  assign writing = hdr_valid && second_half;

  always_ff @(posedge clk) begin
    if (clear) begin
      second_half <= 1'b0;
      write_word  <= '0;
    end else begin
      if (hdr_valid) begin
        second_half <= !second_half;
      end
      if (writing) begin
        write_word <= write_word + 9'd1;
      end
    end
  end

  hdr_cg u_cg_first (
    .clk     (clk),
    .en      (hdr_valid && !second_half),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_half <= hdr_data;
  end

  // ----------------------------------------------------------------------
  // Buffer port
  // ----------------------------------------------------------------------

  // Writes win the port. A read starts a beat only when one of the two
  // beat registers is unclaimed.
  logic [1:0]   claimed;
  logic         read;
  logic         pop;
  logic [127:0] wdata;
  logic [127:0] rdata;

  assign read  = !writing && read_word != write_word && (read_word[0] || !claimed[1]);
  assign wdata = {hdr_data, first_half};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_word <= '0;
      claimed   <= '0;
    end else begin
      if (read) begin
        read_word <= read_word + 9'd1;
      end
      claimed <= claimed + 2'(read && !read_word[0]) - 2'(pop);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_sram
    hdr_sram_256x64 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (writing || read),
      .we      (writing),
      .addr    (writing ? write_word[7:0] : read_word[7:0]),
      .wdata   (wdata[64*m +: 64]),
      .rdata   (rdata[64*m +: 64])
    );
  end

  // ----------------------------------------------------------------------
  // Beat registers
  // ----------------------------------------------------------------------

  // Beat b of a tile holds rows 2b and 2b+1; beat parity picks the register
  logic              land_valid;
  logic              land_beat;
  logic              land_half;
  logic [1:0]        full;
  logic              out_beat;
  logic [1:0][255:0] beat_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    land_beat <= read_word[1];
    land_half <= read_word[0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_beat
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic [127:0] half_data;

      hdr_cg u_cg_half (
        .clk     (clk),
        .en      (land_valid && land_beat == 1'(b) && land_half == 1'(h)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= rdata;
      end

      assign beat_data[b][128*h +: 128] = half_data;
    end
  end

  assign hwb_valid = !rst && full[out_beat];
  assign hwb_data  = beat_data[out_beat];
  assign pop       = hwb_valid && hwb_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      full     <= '0;
      out_beat <= 1'b0;
    end else begin
      if (pop) begin
        out_beat <= !out_beat;
      end
      for (int b = 0; b < 2; b++) begin
        if (land_valid && land_half && land_beat == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (pop && out_beat == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

endmodule
