// ----------------------------------------------------------------------
// tb_me.sv
// Unit bench of the motion estimator
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_me;

  localparam int FRAME_WORDS = 16;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_TILES   = 8192;
  localparam int MAX_BEATS   = 65536;
  localparam int MAX_PVEC    = 4096;

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  logic [31:0]  frame_table [FRAME_WORDS * MAX_FRAMES];
  logic [127:0] luma_mem    [MAX_TILES];
  logic [255:0] win_mem     [MAX_BEATS];
  logic [31:0]  win_info    [MAX_BEATS];
  logic [255:0] pvec_mem    [MAX_PVEC];
  logic [63:0]  expect_mem  [MAX_TILES];

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------

  logic         frame_start;
  logic [9:0]   cfg_width;
  logic [9:0]   cfg_height;
  logic [7:0]   cfg_pen_s;
  logic [7:0]   cfg_pen_t;
  logic [7:0]   cfg_pen_u;
  logic [15:0]  cfg_seed;
  logic         luma_valid;
  logic [127:0] luma_data;
  logic         luma_ready;
  logic         above_valid;
  logic [127:0] above_data;
  logic         above_ready;
  logic         above_pop;
  logic         win_valid;
  logic [255:0] win_data;
  logic [5:0]   win_strip;
  logic [4:0]   win_trow;
  logic         win_last;
  logic         win_ready;
  logic         win_free;
  logic         pvec_valid;
  logic [255:0] pvec_data;
  logic         pvec_last;
  logic         pvec_ready;
  logic [9:0]   me_row;
  logic         vwb_valid;
  logic [31:0]  vwb_data;
  logic         vwb_ready;
  logic         mv_valid;
  logic [15:0]  mv_self;
  logic [15:0]  mv_nbr;
  logic         mv_ready;
  wire          busy = u_dut.busy;

  hdr_me u_dut (.*, .scan_en(1'b0));

  // ----------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------

  logic        active;
  int          tiles;
  int          width;
  int          luma_base;
  int          win_base;
  int          win_count;
  int          pvec_base;
  int          expect_base;
  int          valid_pct;
  int          ready_pct;
  int          latency;
  int          luma_sent;
  int          above_sent;
  int          above_popped;
  int          win_sent;
  int          pvec_sent;
  int          vwb_seen;
  int          mv_seen;
  int          released;
  int          errors;
  longint      cycle;
  longint      done_first;
  longint      done_last;
  longint      row_first;
  longint      row_last;
  int          done_count;
  logic [255:0] release_pipe;

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Current luma, tile order
  always @(posedge clk) begin
    int next;
    if (rst || frame_start) begin
      luma_valid <= 1'b0;
      luma_sent  <= 0;
    end else begin
      next = luma_sent + ((luma_valid && luma_ready) ? 1 : 0);
      luma_sent <= next;
      if (!luma_valid || luma_ready) begin
        luma_valid <= active && (next < tiles) && chance(valid_pct);
        luma_data  <= luma_mem[luma_base + next];
      end
    end
  end

  // Tiles above, at most twelve beyond the popped ones
  always @(posedge clk) begin
    int next;
    if (rst || frame_start) begin
      above_valid  <= 1'b0;
      above_sent   <= 0;
      above_popped <= 0;
    end else begin
      next = above_sent + ((above_valid && above_ready) ? 1 : 0);
      above_sent   <= next;
      above_popped <= above_popped + (above_pop ? 1 : 0);
      if (!above_valid || above_ready) begin
        above_valid <= active && (next + width < tiles) && (next - above_popped < 12) && chance(valid_pct);
        above_data  <= luma_mem[luma_base + next];
      end
    end
  end

  // Window beats, strip S once strip S-36 has been released
  always @(posedge clk) begin
    int next;
    int strip;
    if (rst || frame_start) begin
      win_valid    <= 1'b0;
      win_sent     <= 0;
      released     <= 0;
      release_pipe <= '0;
    end else begin
      release_pipe <= {release_pipe[254:0], win_free};
      if ((latency == 0) ? win_free : release_pipe[latency - 1]) begin
        released <= released + 1;
      end
      next = win_sent + ((win_valid && win_ready) ? 1 : 0);
      win_sent <= next;
      strip = int'(win_info[win_base + next][31:12]);
      if (!win_valid || win_ready) begin
        win_valid <= active && (next < win_count) && (strip < 36 || released >= strip - 35) && chance(valid_pct);
        win_data  <= win_mem[win_base + next];
        win_strip <= win_info[win_base + next][5:0];
        win_trow  <= win_info[win_base + next][10:6];
        win_last  <= win_info[win_base + next][11];
      end
    end
  end

  // Previous vectors, row m once me_row >= m - 2
  always @(posedge clk) begin
    int next;
    int beats;
    if (rst || frame_start) begin
      pvec_valid <= 1'b0;
      pvec_sent  <= 0;
    end else begin
      beats = width / 8;
      next = pvec_sent + ((pvec_valid && pvec_ready) ? 1 : 0);
      pvec_sent <= next;
      if (!pvec_valid || pvec_ready) begin
        pvec_valid <= active && (next < tiles / 8) && (next / beats <= int'(me_row) + 2) && chance(valid_pct);
        pvec_data  <= pvec_mem[pvec_base + next];
        pvec_last  <= (next % beats) == beats - 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst || frame_start) begin
      vwb_ready <= 1'b0;
      mv_ready  <= 1'b0;
      vwb_seen  <= 0;
      mv_seen   <= 0;
    end else begin
      vwb_ready <= chance(ready_pct);
      mv_ready  <= chance(ready_pct);
      if (vwb_valid && vwb_ready) begin
        if (vwb_data !== expect_mem[expect_base + vwb_seen][31:0]) begin
          errors <= errors + 1;
          $display("vwb tile %0d: got %08x expected %08x", vwb_seen, vwb_data,
                   expect_mem[expect_base + vwb_seen][31:0]);
        end
        vwb_seen <= vwb_seen + 1;
      end
      if (mv_valid && mv_ready) begin
        if ({mv_nbr, mv_self} !== expect_mem[expect_base + mv_seen][63:32]) begin
          errors <= errors + 1;
          $display("mv tile %0d: got %04x %04x expected %08x", mv_seen, mv_nbr, mv_self,
                   expect_mem[expect_base + mv_seen][63:32]);
        end
        mv_seen <= mv_seen + 1;
      end
    end
  end

  // Tile rate: whole frame, and the middle row from its third tile on
  always @(posedge clk) begin
    if (rst || frame_start) begin
      done_count <= 0;
    end else if (u_dut.tile_done) begin
      done_count <= done_count + 1;
      if (done_count == 0) begin
        done_first <= cycle;
      end
      done_last <= cycle;
      if (done_count == (tiles / width / 2) * width + 2) begin
        row_first <= cycle;
      end
      if (done_count == (tiles / width / 2) * width + width - 1) begin
        row_last <= cycle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int frames;
    longint limit;
    $readmemh("frames.hex", frame_table);
    $readmemh("luma.hex", luma_mem);
    $readmemh("win_data.hex", win_mem);
    $readmemh("win_info.hex", win_info);
    $readmemh("pvec.hex", pvec_mem);
    $readmemh("expect.hex", expect_mem);

    frames      = 0;
    errors      = 0;
    cycle       = 0;
    active      = 1'b0;
    frame_start = 1'b0;
    tiles       = 0;
    width       = 8;
    valid_pct   = 100;
    ready_pct   = 100;
    latency     = 0;
    cfg_width   = '0;
    cfg_height  = '0;
    cfg_pen_s   = '0;
    cfg_pen_t   = '0;
    cfg_pen_u   = '0;
    cfg_seed    = '0;

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_table[FRAME_WORDS * f] === 32'bx || frame_table[FRAME_WORDS * f] == 0) begin
        break;
      end
      width       = int'(frame_table[FRAME_WORDS * f + 0]);
      tiles       = width * int'(frame_table[FRAME_WORDS * f + 1]);
      cfg_width   = 10'(frame_table[FRAME_WORDS * f + 0]);
      cfg_height  = 10'(frame_table[FRAME_WORDS * f + 1]);
      cfg_pen_s   = 8'(frame_table[FRAME_WORDS * f + 2]);
      cfg_pen_t   = 8'(frame_table[FRAME_WORDS * f + 3]);
      cfg_pen_u   = 8'(frame_table[FRAME_WORDS * f + 4]);
      cfg_seed    = 16'(frame_table[FRAME_WORDS * f + 5]);
      luma_base   = int'(frame_table[FRAME_WORDS * f + 6]);
      win_base    = int'(frame_table[FRAME_WORDS * f + 7]);
      win_count   = int'(frame_table[FRAME_WORDS * f + 8]);
      pvec_base   = int'(frame_table[FRAME_WORDS * f + 9]);
      expect_base = int'(frame_table[FRAME_WORDS * f + 10]);
      valid_pct   = int'(frame_table[FRAME_WORDS * f + 11]);
      ready_pct   = int'(frame_table[FRAME_WORDS * f + 12]);
      latency     = int'(frame_table[FRAME_WORDS * f + 13]);

      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      active      = 1'b1;

      limit = cycle + 200 * tiles + 5000;
      while ((vwb_seen < tiles || mv_seen < tiles || busy) && cycle < limit) begin
        @(negedge clk);
      end
      active = 1'b0;
      if (vwb_seen < tiles || mv_seen < tiles || busy) begin
        errors = errors + 1;
        $display("frame %0d: stalled at %0d of %0d tiles", f, vwb_seen, tiles);
      end
      $display("frame %0d: %0dx%0d tiles, %.2f cycles a tile over the frame, %.2f along the middle row",
               f, width, tiles / width, real'(done_last - done_first) / real'(tiles - 1),
               real'(row_last - row_first) / real'(width - 3));
      frames = frames + 1;
      repeat (3) @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS %0d frames", frames);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
