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
  input  logic [4:0]   win_strip,
  input  logic [3:0]   win_trow,
  input  logic         win_last,
  output logic         win_ready,
  output logic [8:0]   strip_pass,
  output logic [9:0]   strip_col,
  input  logic         read_en,
  input  logic [55:0]  read_addr,
  output logic [511:0] read_data
);

  // ----------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------

  logic [265:0] beat;
  logic         beat_empty;
  logic         beat_full;
  logic         beat_pop;

  hdr_me_queue #(
    .WIDTH     (266),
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

  // A beat starts on an even luma tile row of the window
  assert property (@(posedge clk) disable iff (rst) win_valid && win_ready |-> !win_trow[0]);

  // ----------------------------------------------------------------------
  // Strip writes
  // ----------------------------------------------------------------------

  // A beat carries two luma tile rows of one strip. Each takes one cycle
  // on the four macros of the strip's group parity, at the word of its
  // row quad and strip pair. The lower tile row of the frame's last beat
  // is written too when the height is odd, since reads clamp to the
  // frame and never reach it.
  logic         write_phase;
  logic [255:0] beat_data;
  logic [4:0]   beat_strip;
  logic [3:0]   beat_trow;
  logic         beat_last;
  logic [3:0]   write_trow;
  logic [3:0]   write_group;
  logic [6:0]   write_word;
  logic [127:0] write_tile;
  logic [63:0]  write_mask;
  logic         write_go;

  assign beat_data  = beat[255:0];
  assign beat_strip = beat[260:256];
  assign beat_trow  = beat[264:261];
  assign beat_last  = beat[265];
  assign write_go   = !beat_empty;
  assign beat_pop   = write_go && write_phase;

  assign write_trow  = {beat_trow[3:1], write_phase};
  assign write_group = beat_strip[4:1];
  assign write_word  = {write_trow, write_group[3:1]};
  assign write_tile  = write_phase ? beat_data[255:128] : beat_data[127:0];
  assign write_mask  = beat_strip[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Landed strips, counted through the passes
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_phase <= 1'b0;
      strip_pass  <= '0;
      strip_col   <= '0;
    end else if (write_go) begin
      write_phase <= !write_phase;
      if (write_phase && beat_last) begin
        if (strip_col == cfg_width - 10'd1) begin
          strip_col  <= '0;
          strip_pass <= strip_pass + 9'd1;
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
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .wen     (write_go && (write_group[0] == m[0])),
      .waddr   (write_word),
      .wdata   ({2{write_tile[32*(m/2) +: 32]}}),
      .wmask   (write_mask),
      .ren     (read_en),
      .raddr   (read_addr[7*m +: 7]),
      .rdata   (macro_data[64*m +: 64])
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
