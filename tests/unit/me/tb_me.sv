// ----------------------------------------------------------------------
// tb_me.sv
// Unit bench of the motion estimator
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_me;

  localparam int FRAME_WORDS  = 32;
  localparam int MAX_FRAMES   = 16;
  localparam int MAX_TILES    = 8192;
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_PVEC     = 2048;
  localparam int MAX_ABOVE    = 4096;
  localparam int LEAD_TILES   = 12;
  localparam int STRIP_SLOTS  = 32;
  localparam int ABOVE_DEPTH  = 16;

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  logic [31:0]  frame_table [FRAME_WORDS * MAX_FRAMES];
  logic [127:0] luma_mem    [MAX_TILES];
  logic [127:0] above_mem   [MAX_ABOVE];
  logic [31:0]  above_key   [MAX_ABOVE];
  logic [255:0] win_mem     [MAX_BEATS];
  logic [31:0]  win_info    [MAX_BEATS];
  logic [255:0] pvec_mem    [MAX_PVEC];
  logic [31:0]  pvec_info   [MAX_PVEC];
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
  logic [4:0]   win_strip;
  logic [3:0]   win_trow;
  logic         win_last;
  logic         win_ready;
  logic         win_free;
  logic         pvec_valid;
  logic [255:0] pvec_data;
  logic [1:0]   pvec_macro;
  logic [6:0]   pvec_beat;
  logic         pvec_last;
  logic         pvec_ready;
  logic [19:0]  me_tiles;
  logic         vwb_valid;
  logic [31:0]  vwb_data;
  logic         vwb_ready;
  logic         mv_valid;
  logic [15:0]  mv_self;
  logic [15:0]  mv_nbr;
  logic         mv_ready;
  wire          busy      = u_dut.busy;
  wire          tile_done = u_dut.tile_done;

  hdr_me u_dut (.*, .scan_en(1'b0));

  // ----------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------

  logic        active;
  bit          pvec_early;
  int          tiles;
  int          width;
  int          height;
  int          luma_base;
  int          above_base;
  int          above_count;
  int          win_base;
  int          win_count;
  int          pvec_base;
  int          pvec_count;
  int          expect_base;
  int          valid_pct;
  int          ready_pct;
  int          latency;
  int          above_lag;
  int          pvec_lag;
  int          luma_sent;
  int          above_sent;
  int          above_popped;
  int          win_sent;
  int          pvec_sent;
  int          vwb_seen;
  int          mv_seen;
  int          released;
  int          errors;
  int          compared;
  longint      cycle;
  logic [255:0] release_pipe;

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Requests within the lead of the estimator, each stream in key order.
  // Data may arrive one round trip (latency) after its request, the tiles
  // above and the previous vectors later still by their own lags.
  longint luma_asked  [MAX_TILES];
  longint above_asked [MAX_ABOVE];
  longint pvec_asked  [MAX_PVEC];
  int     luma_next;
  int     above_next;
  int     pvec_next;

  always @(posedge clk) begin
    if (rst || frame_start) begin
      luma_next  <= 0;
      above_next <= 0;
      pvec_next  <= 0;
    end else begin
      if (luma_next < tiles && luma_next < int'(me_tiles) + LEAD_TILES) begin
        luma_asked[luma_next] <= cycle;
        luma_next <= luma_next + 1;
      end
      if (above_next < above_count && int'(above_key[above_base + above_next]) < int'(me_tiles) + LEAD_TILES) begin
        above_asked[above_next] <= cycle;
        above_next <= above_next + 1;
      end
      if (pvec_next < pvec_count && int'(pvec_info[pvec_base + pvec_next][31:10]) < int'(me_tiles) + LEAD_TILES) begin
        pvec_asked[pvec_next] <= cycle;
        pvec_next <= pvec_next + 1;
      end
    end
  end

  // Current luma, walk order
  always @(posedge clk) begin
    int next;
    if (rst || frame_start) begin
      luma_valid <= 1'b0;
      luma_sent  <= 0;
    end else begin
      next = luma_sent + ((luma_valid && luma_ready) ? 1 : 0);
      luma_sent <= next;
      if (!luma_valid || luma_ready) begin
        luma_valid <= active && (next < luma_next) && (cycle >= luma_asked[next] + latency) && chance(valid_pct);
        luma_data  <= luma_mem[luma_base + next];
      end
    end
  end

  // Tiles above, within the queue's depth
  always @(posedge clk) begin
    int next;
    int popped;
    if (rst || frame_start) begin
      above_valid  <= 1'b0;
      above_sent   <= 0;
      above_popped <= 0;
    end else begin
      next   = above_sent + ((above_valid && above_ready) ? 1 : 0);
      popped = above_popped + (above_pop ? 1 : 0);
      above_sent   <= next;
      above_popped <= popped;
      if (!above_valid || above_ready) begin
        above_valid <= active && (next < above_next) && (cycle >= above_asked[next] + latency + above_lag)
                       && (next - popped < ABOVE_DEPTH) && chance(valid_pct);
        above_data  <= above_mem[above_base + next];
      end
    end
  end

  // Window beats, strip S once strip S-32 has been released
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
      strip = int'(win_info[win_base + next][31:10]);
      if (!win_valid || win_ready) begin
        win_valid <= active && (next < win_count) && (strip < STRIP_SLOTS || released > strip - STRIP_SLOTS)
                     && chance(valid_pct);
        win_data  <= win_mem[win_base + next];
        win_strip <= win_info[win_base + next][4:0];
        win_trow  <= win_info[win_base + next][8:5];
        win_last  <= win_info[win_base + next][9];
      end
    end
  end

  // Previous vectors. With +pvec_early they come without waiting for
  // their requests.
  always @(posedge clk) begin
    int next;
    if (rst || frame_start) begin
      pvec_valid <= 1'b0;
      pvec_sent  <= 0;
    end else begin
      next = pvec_sent + ((pvec_valid && pvec_ready) ? 1 : 0);
      pvec_sent <= next;
      if (!pvec_valid || pvec_ready) begin
        pvec_valid <= active && (next < pvec_count)
                      && (pvec_early || ((next < pvec_next) && (cycle >= pvec_asked[next] + latency + pvec_lag)))
                      && chance(valid_pct);
        pvec_data  <= pvec_mem[pvec_base + next];
        pvec_macro <= pvec_info[pvec_base + next][1:0];
        pvec_beat  <= pvec_info[pvec_base + next][8:2];
        pvec_last  <= pvec_info[pvec_base + next][9];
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
        compared <= compared + 1;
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

  // ----------------------------------------------------------------------
  // Tile rate
  // ----------------------------------------------------------------------

  // Intervals between consecutive tile_done pulses: the whole frame, and
  // the middle pass from its column 2 to the end (steady state)
  longint done_first;
  longint done_last;
  longint done_prev;
  longint steady_first;
  longint steady_last;
  int     done_count;
  int     steady_from;
  int     steady_to;
  int     gap_min;
  int     gap_max;

  always @(posedge clk) begin
    if (rst || frame_start) begin
      done_count <= 0;
      gap_min    <= 1 << 30;
      gap_max    <= 0;
    end else if (tile_done) begin
      done_count <= done_count + 1;
      done_prev  <= cycle;
      if (done_count == 0) begin
        done_first <= cycle;
      end else begin
        gap_min <= (int'(cycle - done_prev) < gap_min) ? int'(cycle - done_prev) : gap_min;
        gap_max <= (int'(cycle - done_prev) > gap_max) ? int'(cycle - done_prev) : gap_max;
      end
      done_last <= cycle;
      if (done_count == steady_from) begin
        steady_first <= cycle;
      end
      if (done_count == steady_to) begin
        steady_last <= cycle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macro clock pins
  // ----------------------------------------------------------------------

  // Pins 0 to 7 are the window files' write clocks, 8 to 15 their read
  // clocks, 16 to 18 the previous-row vector macros, 19 the macro of the
  // current row and the tiles above, and 20 the other current-row macro.
  localparam int PINS = 21;

  logic [PINS-1:0] pin_clk;
  logic [PINS-1:0] pin_we;
  logic [PINS-1:0] pin_toggle;
  logic [PINS-1:0] pin_write;

  for (genvar m = 0; m < 8; m++) begin : g_window_pin
    assign pin_clk[m]     = u_dut.u_window.g_macro[m].u_rf.u_macro.wclk;
    assign pin_clk[8 + m] = u_dut.u_window.g_macro[m].u_rf.u_macro.rclk;
    assign pin_we[m]      = 1'b1;
    assign pin_we[8 + m]  = 1'b0;
  end

  assign pin_clk[16] = u_dut.u_vectors.g_macro[0].g_prev.u_sram.u_macro.clk;
  assign pin_clk[17] = u_dut.u_vectors.g_macro[1].g_prev.u_sram.u_macro.clk;
  assign pin_clk[18] = u_dut.u_vectors.g_macro[2].g_prev.u_sram.u_macro.clk;
  assign pin_clk[19] = u_dut.u_vectors.g_macro[3].g_above.u_sram.u_macro.clk;
  assign pin_clk[20] = u_dut.u_vectors.g_macro[4].g_cur.u_sram.u_macro.clk;
  assign pin_we[16]  = u_dut.u_vectors.g_macro[0].g_prev.u_sram.u_macro.we_in;
  assign pin_we[17]  = u_dut.u_vectors.g_macro[1].g_prev.u_sram.u_macro.we_in;
  assign pin_we[18]  = u_dut.u_vectors.g_macro[2].g_prev.u_sram.u_macro.we_in;
  assign pin_we[19]  = u_dut.u_vectors.g_macro[3].g_above.u_sram.u_macro.we_in;
  assign pin_we[20]  = u_dut.u_vectors.g_macro[4].g_cur.u_sram.u_macro.we_in;

  // Each edge at a pin flips its toggle and keeps the write enable that
  // the macro saw
  for (genvar k = 0; k < PINS; k++) begin : g_pin
    logic toggle = 1'b0;
    logic write;

    always @(posedge pin_clk[k]) begin
      toggle <= !toggle;
      write  <= pin_we[k];
    end

    assign pin_toggle[k] = toggle;
    assign pin_write[k]  = write;
  end

  // Handshakes of the frame, counted at each cycle's closing edge
  logic       cycle_reset;
  logic       cycle_clear;
  logic       cycle_quiet;
  logic       quiet = 1'b1;
  logic       cycle_pvec;
  logic [1:0] cycle_pvec_macro;
  logic       cycle_above;
  int         tiles_in;
  int         above_in;
  int         win_in  [2];
  int         pvec_in [3];

  always @(posedge clk) begin
    cycle_reset      <= rst;
    cycle_clear      <= rst || frame_start;
    cycle_quiet      <= quiet;
    cycle_pvec       <= !rst && pvec_valid && pvec_ready;
    cycle_pvec_macro <= pvec_macro;
    cycle_above      <= !rst && above_valid && above_ready;
    if (rst || frame_start) begin
      tiles_in <= 0;
      above_in <= 0;
      win_in   <= '{0, 0};
      pvec_in  <= '{0, 0, 0};
    end else begin
      tiles_in <= tiles_in + int'(luma_valid && luma_ready);
      above_in <= above_in + int'(above_valid && above_ready);
      if (win_valid && win_ready) begin
        win_in[win_strip[1]] <= win_in[win_strip[1]] + 1;
      end
      if (pvec_valid && pvec_ready && pvec_macro != 2'd3) begin
        pvec_in[pvec_macro] <= pvec_in[pvec_macro] + 1;
      end
    end
  end

  // Window writes that the beats place in each cycle. The files write one
  // tile row a cycle, from the cycle after a beat is taken until both
  // rows of every beat taken are written, in beat order, on the four
  // files of the beat's strip parity.
  logic win_parity [MAX_BEATS];
  int   win_taken;
  int   win_rows_written;
  int   win_rows_owed;
  logic win_write_due;
  logic win_write_parity;

  always @(posedge clk) begin
    if (rst || frame_start) begin
      win_taken        <= 0;
      win_rows_written <= 0;
      win_rows_owed    <= 0;
      win_write_due    <= 1'b0;
    end else begin
      win_write_due    <= win_rows_owed != 0;
      win_write_parity <= win_parity[win_rows_written / 2];
      if (win_rows_owed != 0) begin
        win_rows_written <= win_rows_written + 1;
      end
      if (win_valid && win_ready) begin
        win_parity[win_taken] <= win_strip[1];
        win_taken             <= win_taken + 1;
      end
      win_rows_owed <= win_rows_owed + 2 * int'(win_valid && win_ready) - int'(win_rows_owed != 0);
    end
  end

  // Reset cycles are skipped because the gates open in reset. No pulse may
  // come while the estimator is drained (quiet), and every count must be
  // met by the frame's end.
  logic [PINS-1:0] pin_seen = '0;
  int              writes        [PINS];
  int              reads         [PINS];
  int              expect_writes [PINS];
  int              expect_reads  [PINS];
  int              prev_reads;
  int              expect_prev_reads;
  int              row_writes    [2];
  logic [2:0]      high_owed;
  int              clock_errors = 0;

  always @(negedge clk) begin
    logic  pulsed;
    logic  wrote;
    logic  read;
    int    credit;
    string fault;

    if (cycle_clear) begin
      for (int k = 0; k < PINS; k++) begin
        writes[k] = 0;
        reads[k]  = 0;
      end
      prev_reads = 0;
      row_writes = '{0, 0};
      high_owed  = '0;
    end

    for (int k = 0; k < PINS; k++) begin
      pulsed      = pin_toggle[k] != pin_seen[k];
      pin_seen[k] = pin_toggle[k];
      wrote       = pulsed && pin_write[k];
      read        = pulsed && !pin_write[k];
      if (cycle_reset) begin
        continue;
      end
      fault = "";
      if (wrote) begin
        writes[k]++;
      end
      if (read) begin
        reads[k]++;
      end

      // Window writes, exact cycle: the beat handshake and the two cycles
      // a beat fix them
      if (k < 8) begin
        if (win_write_due && win_write_parity == k[0] && !wrote) begin
          fault = "no write pulse for a tile row of a beat taken";
        end else if (wrote && !(win_write_due && win_write_parity == k[0])) begin
          fault = "write outside the two cycles of its beat";
        end
      end

      // Window reads, counted. The slot schedule issues 16 reads a tile
      // once the tile's inputs have landed, and the cycle a tile starts is
      // the estimator's own choice.
      if (k >= 8 && k < 16 && read) begin
        if (reads[k] > expect_reads[k]) begin
          fault = "read beyond the frame's count";
        end else if (reads[k] > 16 * tiles_in) begin
          fault = "read ahead of its luma tile";
        end
      end

      // Previous-row writes, exact cycle. The low word of a beat is
      // written in the cycle of its handshake and the high word in the
      // next cycle that no read of the same macro takes, since the
      // candidate fetch has the port first.
      if (k >= 16 && k < 19) begin
        if (cycle_pvec && cycle_pvec_macro == 2'(k - 16)) begin
          if (high_owed != '0) begin
            fault = "beat taken with a high word still held";
          end else if (!wrote) begin
            fault = "no write pulse for the low word of a beat taken";
          end
          high_owed[k - 16] = 1'b1;
        end else if (high_owed[k - 16]) begin
          if (!pulsed) begin
            fault = "high word not written in its macro's first free cycle";
          end else if (wrote) begin
            high_owed[k - 16] = 1'b0;
          end
        end else if (wrote) begin
          fault = "write with no word of a beat owed";
        end
      end

      // Previous-row reads, counted. The candidate fetch reads three
      // times a tile between the three macros, at cycles of the slot
      // schedule.
      if (k >= 16 && k < 19 && read) begin
        prev_reads++;
        if (prev_reads > expect_prev_reads) begin
          fault = "read beyond the frame's count";
        end else if (prev_reads > 3 * (tiles_in + 1)) begin
          fault = "read ahead of its luma tile";
        end
      end

      // Writes of the tiles above to macro 19, exact cycle: a tile is
      // written in the cycle of its handshake.
      if (k == 19 && cycle_above && !wrote) begin
        fault = "no write pulse for a tile above taken";
      end

      // Current-row writes, counted. A word of four lower tiles is written
      // after the estimator finishes its last tile and waits out the
      // candidate reads of its macro, cycles that no handshake fixes.
      if (k >= 19 && wrote && !(k == 19 && cycle_above)) begin
        row_writes[k - 19]++;
        if (writes[k] > expect_writes[k]) begin
          fault = "write beyond the frame's count";
        end else if (row_writes[k - 19] > tiles_in / 4) begin
          fault = "write ahead of its four luma tiles";
        end
      end

      // Reads of macros 19 and 20, counted. The candidate fetch reads
      // twice for an upper tile, and the queue of tiles above reads each
      // once when its slot and the port are free, both by the estimator's
      // own schedule.
      if (k >= 19 && read) begin
        credit = (k == 19 ? above_in : 0) + 2 * (tiles_in + 1);
        if (reads[k] > expect_reads[k]) begin
          fault = "read beyond the frame's count";
        end else if (reads[k] > credit) begin
          fault = "read ahead of its luma tile";
        end
      end

      if (pulsed && cycle_quiet) begin
        fault = "pulse while the estimator is drained";
      end
      if (fault != "") begin
        if (clock_errors < 10) begin
          $display("pin %0d at cycle %0d: %s", k, cycle - 1, fault);
        end
        clock_errors++;
      end
    end
  end

  // Pulses that a frame calls for at each pin
  task automatic expect_pulses(input int win_first, input int win_beats, input int pvec_first, input int pvec_beats,
                               input int above_tiles, input int frame_width, input int frame_height);
    int parity_beats [2];
    int macro_beats  [3];
    int lower_even;
    int lower_odd;
    int upper_even;
    int upper_odd;

    parity_beats = '{0, 0};
    macro_beats  = '{0, 0, 0};
    for (int b = 0; b < win_beats; b++) begin
      parity_beats[win_info[win_first + b][1]]++;
    end
    for (int b = 0; b < pvec_beats; b++) begin
      macro_beats[pvec_info[pvec_first + b][1:0]]++;
    end

    // Pass p holds tile rows 2p and 2p+1
    lower_even = 0;
    lower_odd  = 0;
    upper_even = 0;
    upper_odd  = 0;
    for (int p = 0; 2 * p < frame_height; p++) begin
      if (p % 2 == 0) begin
        upper_even++;
        lower_even += int'(2 * p + 1 < frame_height);
      end else begin
        upper_odd++;
        lower_odd += int'(2 * p + 1 < frame_height);
      end
    end

    for (int m = 0; m < 8; m++) begin
      expect_writes[m]     = 2 * parity_beats[m % 2];
      expect_reads[m]      = 0;
      expect_writes[8 + m] = 0;
      expect_reads[8 + m]  = 16 * frame_width * frame_height;
    end
    for (int m = 0; m < 3; m++) begin
      expect_writes[16 + m] = 2 * macro_beats[m];
      expect_reads[16 + m]  = 0;
    end
    expect_prev_reads = 3 * frame_width * frame_height;
    expect_writes[19] = above_tiles + frame_width / 4 * lower_even;
    expect_reads[19]  = above_tiles + 2 * frame_width * upper_odd;
    expect_writes[20] = frame_width / 4 * lower_odd;
    expect_reads[20]  = 2 * frame_width * upper_even;
  endtask

  // Counts of the frame against those it called for
  task automatic check_pulses(input int f);
    for (int k = 0; k < PINS; k++) begin
      if (writes[k] != expect_writes[k] || (!(k >= 16 && k < 19) && reads[k] != expect_reads[k])) begin
        $display("frame %0d pin %0d: %0d writes %0d reads, expected %0d and %0d", f, k, writes[k], reads[k],
                 expect_writes[k], expect_reads[k]);
        clock_errors++;
      end
    end
    if (prev_reads != expect_prev_reads) begin
      $display("frame %0d previous-row macros: %0d reads, expected %0d", f, prev_reads, expect_prev_reads);
      clock_errors++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int  frames;
    int  base;
    int  passes;
    int  middle;
    int  row_tiles;
    longint limit;
    $readmemh("frames.hex", frame_table);
    $readmemh("luma.hex", luma_mem);
    $readmemh("above.hex", above_mem);
    $readmemh("above_key.hex", above_key);
    $readmemh("win_data.hex", win_mem);
    $readmemh("win_info.hex", win_info);
    $readmemh("pvec.hex", pvec_mem);
    $readmemh("pvec_info.hex", pvec_info);
    $readmemh("expect.hex", expect_mem);

    pvec_early  = $test$plusargs("pvec_early");
    frames      = 0;
    errors      = 0;
    compared    = 0;
    cycle       = 0;
    active      = 1'b0;
    frame_start = 1'b0;
    tiles       = 0;
    width       = 24;
    height      = 1;
    steady_from = 0;
    steady_to   = 0;
    valid_pct   = 100;
    ready_pct   = 100;
    latency     = 0;
    above_lag   = 0;
    pvec_lag    = 0;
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
      base = FRAME_WORDS * f;
      if (frame_table[base] === 32'bx || frame_table[base] == 0) begin
        break;
      end
      width       = int'(frame_table[base + 0]);
      height      = int'(frame_table[base + 1]);
      tiles       = width * height;
      cfg_width   = 10'(frame_table[base + 0]);
      cfg_height  = 10'(frame_table[base + 1]);
      cfg_pen_s   = 8'(frame_table[base + 2]);
      cfg_pen_t   = 8'(frame_table[base + 3]);
      cfg_pen_u   = 8'(frame_table[base + 4]);
      cfg_seed    = 16'(frame_table[base + 5]);
      luma_base   = int'(frame_table[base + 6]);
      win_base    = int'(frame_table[base + 7]);
      win_count   = int'(frame_table[base + 8]);
      pvec_base   = int'(frame_table[base + 9]);
      pvec_count  = int'(frame_table[base + 10]);
      above_base  = int'(frame_table[base + 11]);
      above_count = int'(frame_table[base + 12]);
      expect_base = int'(frame_table[base + 13]);
      valid_pct   = int'(frame_table[base + 14]);
      ready_pct   = int'(frame_table[base + 15]);
      latency     = int'(frame_table[base + 16]);
      above_lag   = int'(frame_table[base + 17]);
      pvec_lag    = int'(frame_table[base + 18]);

      // Steady state: the middle pass, from its third column to its end
      passes    = (height + 1) / 2;
      middle    = (passes - 1) / 2;
      row_tiles = (2 * middle + 1 < height) ? 2 * width : width;
      steady_from = 2 * width * middle + 2 * (row_tiles / width);
      steady_to   = 2 * width * middle + row_tiles - 1;

      expect_pulses(win_base, win_count, pvec_base, pvec_count, above_count, width, height);
      frame_start = 1'b1;
      quiet       = 1'b0;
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
      $display("frame %0d: %0dx%0d tiles, %0d compared, %.2f cycles a tile over the frame, %.2f in the middle pass, interval %0d to %0d",
               f, width, height, vwb_seen, real'(done_last - done_first) / real'(tiles - 1),
               real'(steady_last - steady_first) / real'(steady_to - steady_from), gap_min, gap_max);
      frames = frames + 1;

      // Drained and idle, with every macro clock held
      quiet = 1'b1;
      repeat (16) @(negedge clk);
      @(posedge clk);
      check_pulses(f);
      @(negedge clk);
    end

    if (clock_errors != 0) begin
      $display("macro clock pins: %0d faults", clock_errors);
      errors = errors + clock_errors;
    end

    if (errors == 0) begin
      $display("PASS %0d frames, %0d tiles compared", frames, compared);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
