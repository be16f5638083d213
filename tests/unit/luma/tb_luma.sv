// ----------------------------------------------------------------------
// tb_luma.sv
// Unit testbench of hdr_luma
// ----------------------------------------------------------------------

module tb_luma;

  localparam int TILES = 96;
  localparam int BEATS = 4 * TILES;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         frame_start = 1'b0;
  logic         restart;
  logic [15:0]  gain;
  logic         raw_valid = 1'b0;
  logic [255:0] raw_data = '0;
  logic         raw_ready;
  logic         luma_valid;
  logic [127:0] luma_data;
  logic         luma_ready = 1'b0;
  logic         lwb_valid;
  logic [127:0] lwb_data;
  logic         lwb_ready = 1'b0;
  logic         luma_free;

  logic [255:0] beats    [BEATS];
  logic [127:0] expected [TILES];
  logic [15:0]  gain_word [1];

  int rate;
  int frames;
  int frame;
  int frame_cycle;
  logic frame_done;
  int next_beat;
  int me_count;
  int wb_count;
  int free_count;
  int errors;
  int cycle;

  always #1 clk = !clk;

  hdr_luma u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .frame_start   (frame_start),
    .cfg_luma_gain (gain),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data),
    .raw_ready     (raw_ready),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_ready    (luma_ready),
    .lwb_valid     (lwb_valid),
    .lwb_data      (lwb_data),
    .lwb_ready     (lwb_ready),
    .luma_free     (luma_free)
  );

  initial begin
    $readmemh("raw.hex", beats);
    $readmemh("luma.hex", expected);
    $readmemh("gain.hex", gain_word);
    gain = gain_word[0];
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 70;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
  end

  // Raw beats
  always @(posedge clk) begin
    if (restart) begin
      raw_valid <= 1'b0;
      next_beat <= 0;
    end else if (!raw_valid || raw_ready) begin
      if (next_beat < BEATS && $urandom_range(99) < rate) begin
        raw_valid <= 1'b1;
        raw_data  <= beats[next_beat];
        next_beat <= next_beat + 1;
      end else begin
        raw_valid <= 1'b0;
      end
    end
  end

  // Readers; the write-back stalls for a while so that the FIFO fills
  always @(posedge clk) begin
    luma_ready <= $urandom_range(99) < rate;
    lwb_ready  <= frame_cycle > 1500 && $urandom_range(99) < rate;
  end

  always @(posedge clk) begin
    if (restart) begin
      me_count   <= 0;
      wb_count   <= 0;
      free_count <= 0;
      errors     <= 0;
    end else begin
      if (luma_valid && luma_ready) begin
        if (luma_data !== expected[me_count]) begin
          $display("luma tile %0d: got %h expected %h", me_count, luma_data, expected[me_count]);
          errors <= errors + 1;
        end
        me_count <= me_count + 1;
      end
      if (lwb_valid && lwb_ready) begin
        if (lwb_data !== expected[wb_count]) begin
          $display("lwb tile %0d: got %h expected %h", wb_count, lwb_data, expected[wb_count]);
          errors <= errors + 1;
        end
        wb_count <= wb_count + 1;
      end
      if (luma_free) begin
        free_count <= free_count + 1;
      end
      if (next_beat / 4 - free_count > 17) begin
        $display("more than 16 tiles held");
        errors <= errors + 1;
      end
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst   <= cycle < 4;
  end

  // A second frame after frame_start must restart every pointer
  assign restart    = rst || frame_start;
  assign frame_done = me_count == TILES && wb_count == TILES && free_count == TILES;

  always @(posedge clk) begin
    if (rst) begin
      frame       <= 0;
      frame_start <= 1'b0;
      frame_cycle <= 0;
    end else begin
      frame_start <= frame_done && frame < frames - 1 && !frame_start;
      frame_cycle <= frame_start ? 0 : frame_cycle + 1;
      if (frame_start) begin
        frame <= frame + 1;
      end
    end
  end

  initial begin
    wait (cycle == 40000 || (frame == frames - 1 && frame_done));
    repeat (4) @(posedge clk);
    if (me_count != TILES || wb_count != TILES || free_count != TILES) begin
      $display("incomplete: me %0d wb %0d free %0d", me_count, wb_count, free_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_luma frames %0d tiles %0d", frames, TILES);
    end else begin
      $display("FAIL tb_luma errors %0d", errors);
    end
    $finish;
  end

endmodule
