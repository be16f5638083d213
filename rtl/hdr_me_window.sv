// ----------------------------------------------------------------------
// hdr_me_window.sv
// Search window store on eight register files
// ----------------------------------------------------------------------

module hdr_me_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic         win_valid,
  input  logic [255:0] win_data,
  input  logic [5:0]   win_strip,
  input  logic [4:0]   win_trow,
  input  logic         win_last,
  output logic         win_ready,
  output logic [9:0]   strip_row,
  output logic [9:0]   strip_col,
  input  logic         read_en,
  input  logic [55:0]  read_addr,
  output logic [511:0] read_data
);

  // ----------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------

  logic [267:0] beat;
  logic         beat_empty;
  logic         beat_full;
  logic         beat_pop;

  hdr_me_queue #(
    .WIDTH     (268),
    .DEPTH     (4),
    .PTR_WIDTH (2)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (win_valid && win_ready),
    .push_data ({win_last, win_trow, win_strip, win_data}),
    .pop       (beat_pop),
    .head      (beat),
    .empty     (beat_empty),
    .full      (beat_full)
  );

  assign win_ready = !beat_full && !rst;

  // ----------------------------------------------------------------------
  // Strip writes
  // ----------------------------------------------------------------------

  // A beat carries two luma tile rows of one strip. Each takes one cycle
  // on the four macros of the strip's group parity. Rows below the frame
  // are written too, since reads clamp to the frame and never reach them.
  logic               write_phase;
  logic [255:0]       beat_data;
  logic [5:0]         beat_strip;
  logic signed [4:0]  beat_trow;
  logic               beat_last;
  logic signed [5:0]  write_trow;
  logic               write_row_ok;
  logic [4:0]         write_group;
  logic [6:0]         write_word;
  logic [127:0]       write_tile;
  logic [63:0]        write_mask;
  logic               write_go;

  assign beat_data  = beat[255:0];
  assign beat_strip = beat[261:256];
  assign beat_trow  = beat[266:262];
  assign beat_last  = beat[267];
  assign write_go   = !beat_empty;
  assign beat_pop   = write_go && write_phase;

  assign write_trow   = 6'(beat_trow) + $signed({5'd0, write_phase});
  assign write_row_ok = (write_trow >= 6'sd0) && (write_trow <= 6'sd13);
  assign write_group  = beat_strip[5:1];
  assign write_word   = {write_trow[3:0], 3'b000} + {3'b000, write_trow[3:0]} + {3'b000, write_group[4:1]};
  assign write_tile   = write_phase ? beat_data[255:128] : beat_data[127:0];
  assign write_mask   = beat_strip[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_phase <= 1'b0;
      strip_row   <= '0;
      strip_col   <= '0;
    end else if (write_go) begin
      write_phase <= !write_phase;
      if (write_phase && beat_last) begin
        if (strip_col == cfg_width - 10'd1) begin
          strip_col <= '0;
          strip_row <= strip_row + 10'd1;
        end else begin
          strip_col <= strip_col + 10'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic         read_en_d;
  logic [511:0] macro_data;
  logic         read_gclk;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    hdr_rf_128x64 u_rf (
      .clk   (clk),
      .wen   (write_go && write_row_ok && (write_group[0] == m[0])),
      .waddr (write_word),
      .wdata ({2{write_tile[32*(m/2) +: 32]}}),
      .wmask (write_mask),
      .ren   (read_en),
      .raddr (read_addr[7*m +: 7]),
      .rdata (macro_data[64*m +: 64])
    );
  end

  // Read data
  hdr_cg u_cg_read (
    .clk     (clk),
    .en      (read_en_d),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (read_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_d <= 1'b0;
    end else begin
      read_en_d <= read_en;
    end
  end

  always_ff @(posedge read_gclk) begin
    if (read_en_d) begin
      read_data <= macro_data;
    end
  end

endmodule
