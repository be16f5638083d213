// ----------------------------------------------------------------------
// tb_comp.sv
// Unit testbench of hdr_comp
// ----------------------------------------------------------------------

module tb_comp;

  localparam int MAX_TILES = 1024;
  localparam int MAX_REQS  = 16 * MAX_TILES;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         frame_start = 1'b0;
  logic         restart;
  logic [9:0]   width;
  logic [9:0]   height;
  logic [39:0]  base;
  logic [15:0]  xgain;
  logic [11:0]  tol;

  logic         mv_valid = 1'b0;
  logic [15:0]  mv_self = '0;
  logic [15:0]  mv_nbr = '0;
  logic         mv_ready;
  logic         creq_valid;
  logic [39:0]  creq_addr;
  logic         creq_ready = 1'b0;
  logic         cdat_valid = 1'b0;
  logic [255:0] cdat_data = '0;
  logic         cdat_ready;
  logic         cur_rd_valid;
  logic [7:0]   cur_rd_addr;
  logic         cur_rd_ready = 1'b0;
  logic         cur_rd_data_valid = 1'b0;
  logic [127:0] cur_rd_data = '0;
  logic         cur_free;
  logic         px_valid;
  logic [47:0]  px_cur;
  logic [47:0]  px_syn;
  logic         px_ready = 1'b0;

  always #1 clk = !clk;

  hdr_comp u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .frame_start       (frame_start),
    .cfg_width         (width),
    .cfg_height        (height),
    .cfg_raw_prev      (base),
    .cfg_xgain         (xgain),
    .cfg_tol           (tol),
    .mv_valid          (mv_valid),
    .mv_self           (mv_self),
    .mv_nbr            (mv_nbr),
    .mv_ready          (mv_ready),
    .creq_valid        (creq_valid),
    .creq_addr         (creq_addr),
    .creq_ready        (creq_ready),
    .cdat_valid        (cdat_valid),
    .cdat_data         (cdat_data),
    .cdat_ready        (cdat_ready),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_addr       (cur_rd_addr),
    .cur_rd_ready      (cur_rd_ready),
    .cur_rd_data_valid (cur_rd_data_valid),
    .cur_rd_data       (cur_rd_data),
    .cur_free          (cur_free),
    .px_valid          (px_valid),
    .px_cur            (px_cur),
    .px_syn            (px_syn),
    .px_ready          (px_ready)
  );

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------

  logic [39:0]  cfg       [6];
  logic [255:0] prev      [4 * MAX_TILES];
  logic [127:0] cur_rows  [8 * MAX_TILES];
  logic [31:0]  mvs       [MAX_TILES];
  logic [39:0]  addresses [MAX_REQS];
  logic [11:0]  tile_info [MAX_TILES];
  logic [47:0]  exp_cur   [16 * MAX_TILES];
  logic [47:0]  exp_syn   [16 * MAX_TILES];

  int tiles;
  int requests;
  int rate;
  int latency;
  int frames;

  initial begin
    $readmemh("cfg.hex", cfg);
    $readmemh("prev.hex", prev);
    $readmemh("cur.hex", cur_rows);
    $readmemh("mv.hex", mvs);
    $readmemh("addr.hex", addresses);
    $readmemh("tile.hex", tile_info);
    $readmemh("px_cur.hex", exp_cur);
    $readmemh("px_syn.hex", exp_syn);
    width    = cfg[0][9:0];
    height   = cfg[1][9:0];
    base     = cfg[2];
    xgain    = cfg[3][15:0];
    tol      = cfg[4][11:0];
    requests = int'(cfg[5]);
    tiles    = int'(width) * int'(height);
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 100;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 8;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst   <= cycle < 4;
  end

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  // The same case runs again after a frame_start, which must restart
  // every tile counter.
  int   frame;
  logic frame_done;

  assign restart = rst || frame_start;

  always @(posedge clk) begin
    if (rst) begin
      frame       <= 0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_done && frame < frames - 1 && !frame_start;
      if (frame_start) begin
        frame <= frame + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  int next_mv;

  always @(posedge clk) begin
    if (restart) begin
      mv_valid <= 1'b0;
      next_mv  <= 0;
    end else if (!mv_valid || mv_ready) begin
      if (next_mv < tiles && $urandom_range(99) < rate) begin
        mv_valid <= 1'b1;
        mv_self  <= mvs[next_mv][31:16];
        mv_nbr   <= mvs[next_mv][15:0];
        next_mv  <= next_mv + 1;
      end else begin
        mv_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Previous-frame reads
  // ----------------------------------------------------------------------

  int          req_count;
  int          beat_count;
  logic [39:0] req_addr [MAX_REQS];
  int          req_time [MAX_REQS];

  always @(posedge clk) begin
    creq_ready <= $urandom_range(99) < rate;
  end

  always @(posedge clk) begin
    if (restart) begin
      req_count <= 0;
    end else if (creq_valid && creq_ready) begin
      if (req_count >= requests || creq_addr !== addresses[req_count]) begin
        $display("request %0d: got %h expected %h", req_count, creq_addr, addresses[req_count]);
        errors <= errors + 1;
      end
      req_addr[req_count] <= creq_addr;
      req_time[req_count] <= cycle + latency;
      req_count           <= req_count + 1;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      cdat_valid <= 1'b0;
      beat_count <= 0;
    end else if (!cdat_valid || cdat_ready) begin
      if (beat_count < req_count && req_time[beat_count] <= cycle && $urandom_range(99) < rate) begin
        cdat_valid <= 1'b1;
        cdat_data  <= prev[(req_addr[beat_count] - base) >> 5];
        beat_count <= beat_count + 1;
      end else begin
        cdat_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Beats a tile
  // ----------------------------------------------------------------------

  // The descriptors give each block's fetched beats: one for a beat row
  // that takes a kept beat or lies in one column, else two. A tile's count
  // and kept set are checked when its last block is pushed.
  logic [23:0] desc;
  int          desc_tile;
  int          desc_beats;
  int          block_beats;
  int          interior_tiles;
  int          interior_beats;
  int          interior_min;
  int          interior_max;
  int          all_beats;

  assign desc = u_dut.desc_data;

  always_comb begin
    block_beats = 0;
    for (int k = 0; k < 4; k++) begin
      block_beats += (desc[k] || desc[4]) ? 1 : 2;
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      desc_tile      <= 0;
      desc_beats     <= 0;
      interior_tiles <= 0;
      interior_beats <= 0;
      interior_min   <= 99;
      interior_max   <= 0;
      all_beats      <= 0;
    end else if (u_dut.desc_push) begin
      if (desc_tile >= tiles || desc[23] !== tile_info[desc_tile][8]) begin
        $display("tile %0d: block of kept set %0d, expected %0d", desc_tile, desc[23], tile_info[desc_tile][8]);
        errors <= errors + 1;
      end
      if (desc[21]) begin
        if (desc_beats + block_beats != int'(tile_info[desc_tile][7:0])) begin
          $display("tile %0d: %0d beats, expected %0d", desc_tile, desc_beats + block_beats,
                   tile_info[desc_tile][7:0]);
          errors <= errors + 1;
        end
        if (tile_info[desc_tile][9]) begin
          interior_tiles <= interior_tiles + 1;
          interior_beats <= interior_beats + desc_beats + block_beats;
          interior_min   <= desc_beats + block_beats < interior_min ? desc_beats + block_beats : interior_min;
          interior_max   <= desc_beats + block_beats > interior_max ? desc_beats + block_beats : interior_max;
        end
        all_beats  <= all_beats + desc_beats + block_beats;
        desc_tile  <= desc_tile + 1;
        desc_beats <= 0;
      end else begin
        desc_beats <= desc_beats + block_beats;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Merge input buffer
  // ----------------------------------------------------------------------

  // A freed slot is refilled at once, so an early cur_free shows up as
  // wrong samples.
  logic [127:0] slots [256];
  logic [127:0] read_pipe;
  logic         read_pending;
  int           freed;

  always @(posedge clk) begin
    cur_rd_ready <= $urandom_range(99) < rate;
  end

  always @(posedge clk) begin
    if (restart) begin
      freed             <= 0;
      read_pending      <= 1'b0;
      cur_rd_data_valid <= 1'b0;
      for (int t = 0; t < 32; t++) begin
        for (int r = 0; r < 8; r++) begin
          slots[8 * t + r] <= cur_rows[8 * t + r];
        end
      end
    end else begin
      read_pending      <= cur_rd_valid && cur_rd_ready;
      read_pipe         <= slots[cur_rd_addr];
      cur_rd_data_valid <= read_pending;
      cur_rd_data       <= read_pending ? read_pipe : 'x;
      if (cur_free) begin
        freed <= freed + 1;
        for (int r = 0; r < 8; r++) begin
          slots[8 * ((freed + 32) % 32) + r] <= cur_rows[8 * (freed + 32) + r];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------

  int px_count;
  int first_cycle [MAX_TILES];

  always @(posedge clk) begin
    px_ready <= $urandom_range(99) < rate;
  end

  always @(posedge clk) begin
    if (restart) begin
      px_count <= 0;
    end else if (px_valid && px_ready) begin
      if (px_cur !== exp_cur[px_count] || px_syn !== exp_syn[px_count]) begin
        $display("px %0d (tile %0d row %0d): cur %h/%h syn %h/%h", px_count, px_count / 16,
                 (px_count % 16) / 2, px_cur, exp_cur[px_count], px_syn, exp_syn[px_count]);
        errors <= errors + 1;
      end
      if (px_count % 16 == 0) begin
        first_cycle[px_count / 16] <= cycle;
      end
      px_count <= px_count + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Macro clock pins
  // ----------------------------------------------------------------------

  // The four cache macros share one port and take every access together
  localparam int MACROS = 4;

  logic [MACROS-1:0] pin_clk;
  logic [MACROS-1:0] pin_we;
  logic [MACROS-1:0] pin_toggle;
  logic [MACROS-1:0] pin_write;

  assign pin_clk[0] = u_dut.g_cache[0].u_sram.u_macro.clk;
  assign pin_clk[1] = u_dut.g_cache[1].u_sram.u_macro.clk;
  assign pin_clk[2] = u_dut.g_cache[2].u_sram.u_macro.clk;
  assign pin_clk[3] = u_dut.g_cache[3].u_sram.u_macro.clk;
  assign pin_we[0]  = u_dut.g_cache[0].u_sram.u_macro.we_in;
  assign pin_we[1]  = u_dut.g_cache[1].u_sram.u_macro.we_in;
  assign pin_we[2]  = u_dut.g_cache[2].u_sram.u_macro.we_in;
  assign pin_we[3]  = u_dut.g_cache[3].u_sram.u_macro.we_in;

  // Each edge at a pin flips its toggle and keeps the write enable that
  // the macro saw
  for (genvar k = 0; k < MACROS; k++) begin : g_pin
    logic toggle = 1'b0;
    logic write;

    always @(posedge pin_clk[k]) begin
      toggle <= !toggle;
      write  <= pin_we[k];
    end

    assign pin_toggle[k] = toggle;
    assign pin_write[k]  = write;
  end

  // Handshakes of each cycle, counted at its closing edge
  logic cycle_reset;
  int   beats_in;
  int   pixels_out;
  int   blocks;

  always @(posedge clk) begin
    cycle_reset <= rst;
    if (rst) begin
      beats_in   <= 0;
      pixels_out <= 0;
      blocks     <= 0;
    end else begin
      beats_in   <= beats_in + int'(cdat_valid && cdat_ready);
      pixels_out <= pixels_out + int'(px_valid && px_ready);
      blocks     <= blocks + int'(u_dut.desc_push);
    end
  end

  // Rows that the beats complete. A block's descriptor gives each of its
  // four beat rows one beat (a kept or one-column row) or two, and the
  // fill writes a row in the cycle after the beat that completes it.
  localparam int MAX_ROWS = 4 * 2 * MAX_TILES;

  int   row_need [MAX_ROWS];
  int   rows_described;
  int   row_next;
  int   row_beats;
  logic row_done;
  logic write_due;

  always @(posedge clk) begin
    if (restart) begin
      rows_described <= 0;
      row_next       <= 0;
      row_beats      <= 0;
      row_done       <= 1'b0;
      write_due      <= 1'b0;
    end else begin
      if (u_dut.desc_push) begin
        for (int k = 0; k < 4; k++) begin
          row_need[rows_described + k] <= (desc[k] || desc[4]) ? 1 : 2;
        end
        rows_described <= rows_described + 4;
      end
      row_done  <= 1'b0;
      write_due <= row_done;
      if (cdat_valid && cdat_ready) begin
        if (row_next >= rows_described) begin
          $display("beat at cycle %0d before its block is described", cycle);
          errors <= errors + 1;
        end else if (row_beats + 1 == row_need[row_next]) begin
          row_done  <= 1'b1;
          row_next  <= row_next + 1;
          row_beats <= 0;
        end else begin
          row_beats <= row_beats + 1;
        end
      end
    end
  end

  // Reset cycles are skipped, since the gates open in reset, and a
  // drained unit must leave every pin still. Each block described must be
  // written and read as four rows (checked at the end).
  logic [MACROS-1:0] pin_seen = '0;
  int                writes [MACROS];
  int                reads  [MACROS];
  int                clock_errors = 0;

  initial begin
    for (int k = 0; k < MACROS; k++) begin
      writes[k] = 0;
      reads[k]  = 0;
    end
  end

  always @(negedge clk) begin
    logic  pulsed;
    string fault;

    for (int k = 0; k < MACROS; k++) begin
      pulsed      = pin_toggle[k] != pin_seen[k];
      pin_seen[k] = pin_toggle[k];
      if (cycle_reset) begin
        continue;
      end
      fault = "";

      // Cache writes, exact cycle: the previous-frame beat handshake and
      // the block's descriptor fix them
      if (write_due && !(pulsed && pin_write[k])) begin
        fault = "no write pulse in the cycle after a row's last beat";
      end else if (pulsed && pin_write[k] && !write_due) begin
        fault = "write outside the cycle after a row's last beat";
      end
      if (pulsed && pin_write[k]) begin
        writes[k]++;
      end

      // Cache reads, counted. The reader fetches up to two groups ahead
      // whenever the fill leaves the port free, so no handshake fixes the
      // cycle. A read must find its row written and stay within three
      // groups of two beat rows ahead of the pixels issued, which the
      // five-stage median pipeline keeps within five pixels of those
      // taken.
      if (pulsed && !pin_write[k]) begin
        if (fault == "" && reads[k] >= writes[k]) begin
          fault = "read with every written row read";
        end else if (fault == "" && reads[k] >= 2 * ((pixels_out + 5) / 4 + 3)) begin
          fault = "read beyond three groups ahead of the pixels";
        end
        reads[k]++;
      end

      if (fault != "") begin
        if (clock_errors < 10) begin
          $display("macro %0d clock pin at cycle %0d: %s", k, cycle - 1, fault);
        end
        clock_errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // End of test
  // ----------------------------------------------------------------------

  assign frame_done = px_count == 16 * tiles && freed == tiles && req_count == requests && desc_tile == tiles;

  initial begin
    wait (cycle > 10 && (cycle == 400000 || (frame == frames - 1 && frame_done)));

    // Drained and idle, with every macro clock held
    repeat (32) @(posedge clk);
    if (px_count != 16 * tiles || req_count != requests || freed != tiles || desc_tile != tiles) begin
      $display("incomplete: px %0d of %0d, requests %0d of %0d, freed %0d, tiles described %0d", px_count,
               16 * tiles, req_count, requests, freed, desc_tile);
      errors = errors + 1;
    end
    for (int k = 0; k < MACROS; k++) begin
      $display("macro %0d clock pin: %0d writes %0d reads for %0d blocks in %0d cycles", k, writes[k], reads[k],
               blocks, cycle);
      if (writes[k] != 4 * blocks || reads[k] != 4 * blocks) begin
        clock_errors++;
      end
    end
    if (clock_errors != 0) begin
      $display("macro clock pins: %0d faults", clock_errors);
      errors = errors + clock_errors;
    end
    $display("FIGURE comp_beats_per_tile %0.2f", real'(all_beats) / real'(tiles));
    if (interior_tiles > 0) begin
      $display("FIGURE comp_interior_beats %0.2f min %0d max %0d tiles %0d",
               real'(interior_beats) / real'(interior_tiles), interior_min, interior_max, interior_tiles);
    end
    if (tiles > 32) begin
      $display("FIGURE comp_tile_cycles %0.2f", real'(first_cycle[tiles - 8] - first_cycle[16]) / real'(tiles - 24));
    end
    if (errors == 0) begin
      $display("PASS tb_comp frames %0d tiles %0d requests %0d", frames, tiles, requests);
    end else begin
      $display("FAIL tb_comp errors %0d", errors);
    end
    $finish;
  end

endmodule
