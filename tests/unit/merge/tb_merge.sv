// ----------------------------------------------------------------------
// tb_merge.sv
// Unit testbench of hdr_merge
// ----------------------------------------------------------------------

module tb_merge;

  localparam int TILES = 96;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         frame_start = 1'b0;
  logic         restart;
  logic         cur_long;
  logic [15:0]  gain_l;
  logic [15:0]  gain_s;
  logic [11:0]  sat_hi;
  logic [7:0]   sat_slope;

  logic         raw_valid = 1'b0;
  logic [255:0] raw_data = '0;
  logic         raw_ready;
  logic         cur_rd_valid = 1'b0;
  logic [7:0]   cur_rd_addr = '0;
  logic         cur_rd_ready;
  logic         cur_rd_data_valid;
  logic [127:0] cur_rd_data;
  logic         px_valid = 1'b0;
  logic [47:0]  px_cur = '0;
  logic [47:0]  px_syn = '0;
  logic         px_ready;
  logic         hwb_valid;
  logic [255:0] hwb_data;
  logic         hwb_ready = 1'b0;

  always #1 clk = !clk;

  hdr_merge u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .frame_start       (frame_start),
    .cfg_cur_long      (cur_long),
    .cfg_gain_l        (gain_l),
    .cfg_gain_s        (gain_s),
    .cfg_sat_hi        (sat_hi),
    .cfg_sat_slope     (sat_slope),
    .raw_valid         (raw_valid),
    .raw_data          (raw_data),
    .raw_ready         (raw_ready),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_addr       (cur_rd_addr),
    .cur_rd_ready      (cur_rd_ready),
    .cur_rd_data_valid (cur_rd_data_valid),
    .cur_rd_data       (cur_rd_data),
    .px_valid          (px_valid),
    .px_cur            (px_cur),
    .px_syn            (px_syn),
    .px_ready          (px_ready),
    .hwb_valid         (hwb_valid),
    .hwb_data          (hwb_data),
    .hwb_ready         (hwb_ready)
  );

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------

  logic [15:0]  cfg      [5];
  logic [255:0] raw      [4 * TILES];
  logic [127:0] rows     [8 * TILES];
  logic [47:0]  cur_px   [16 * TILES];
  logic [47:0]  syn_px   [16 * TILES];
  logic [255:0] hdr      [4 * TILES];

  int rate;
  int stall;
  int frames;

  initial begin
    $readmemh("cfg.hex", cfg);
    $readmemh("raw.hex", raw);
    $readmemh("rows.hex", rows);
    $readmemh("px_cur.hex", cur_px);
    $readmemh("px_syn.hex", syn_px);
    $readmemh("hdr.hex", hdr);
    cur_long  = cfg[0][0];
    gain_l    = cfg[1];
    gain_s    = cfg[2];
    sat_hi    = cfg[3][11:0];
    sat_slope = cfg[4][7:0];
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 100;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 1;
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

  int   frame;
  logic frame_done;
  int   frame_cycle;

  assign restart = rst || frame_start;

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

  // ----------------------------------------------------------------------
  // Raw beats and current-row reads
  // ----------------------------------------------------------------------

  // A tile is sent only into a slot whose rows have all been read, and
  // read only some cycles after its last beat, as the estimator delay
  // guarantees in the block.
  int next_beat;
  int next_row;
  int rows_read;
  int rows_checked;
  int tile_landed [TILES];

  int read_pipe [2];
  logic [1:0] read_live;

  always @(posedge clk) begin
    if (restart) begin
      raw_valid <= 1'b0;
      next_beat <= 0;
      for (int t = 0; t < TILES; t++) begin
        tile_landed[t] <= 1 << 30;
      end
    end else begin
      if (raw_valid && raw_ready && next_beat % 4 == 0) begin
        tile_landed[next_beat / 4 - 1] <= cycle;
      end
      if (!raw_valid || raw_ready) begin
        if (next_beat < 4 * TILES && next_beat / 4 < rows_read / 8 + 32 && $urandom_range(99) < rate) begin
          raw_valid <= 1'b1;
          raw_data  <= raw[next_beat];
          next_beat <= next_beat + 1;
        end else begin
          raw_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      cur_rd_valid <= 1'b0;
      next_row     <= 0;
      rows_read    <= 0;
      read_live    <= '0;
    end else begin
      if (cur_rd_valid && cur_rd_ready) begin
        rows_read <= rows_read + 1;
      end
      read_live    <= {read_live[0], cur_rd_valid && cur_rd_ready};
      read_pipe[0] <= next_row - 1;
      read_pipe[1] <= read_pipe[0];
      if (!cur_rd_valid || cur_rd_ready) begin
        if (next_row < 8 * TILES && cycle > tile_landed[next_row / 8] + 6 && $urandom_range(99) < rate) begin
          cur_rd_valid <= 1'b1;
          cur_rd_addr  <= 8'(8 * ((next_row / 8) % 32) + next_row % 8);
          next_row     <= next_row + 1;
        end else begin
          cur_rd_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (restart) begin
      rows_checked <= 0;
    end else begin
      if (cur_rd_data_valid !== read_live[1]) begin
        $display("cur_rd_data_valid at cycle %0d out of step", cycle);
        errors <= errors + 1;
      end
      if (read_live[1]) begin
        if (cur_rd_data !== rows[read_pipe[1]]) begin
          $display("row %0d: got %h expected %h", read_pipe[1], cur_rd_data, rows[read_pipe[1]]);
          errors <= errors + 1;
        end
        rows_checked <= rows_checked + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pixels and write-back
  // ----------------------------------------------------------------------

  int next_px;
  int beats_checked;
  int beat_cycle [4 * TILES];

  always @(posedge clk) begin
    if (restart) begin
      px_valid <= 1'b0;
      next_px  <= 0;
    end else if (!px_valid || px_ready) begin
      if (next_px < 16 * TILES && $urandom_range(99) < rate) begin
        px_valid <= 1'b1;
        px_cur   <= cur_px[next_px];
        px_syn   <= syn_px[next_px];
        next_px  <= next_px + 1;
      end else begin
        px_valid <= 1'b0;
      end
    end
  end

  // The write-back stalls for a while, so that the 32 slots fill
  always @(posedge clk) begin
    hwb_ready <= (stall == 0 || frame_cycle < 200 || frame_cycle > 1200) && $urandom_range(99) < rate;
  end

  always @(posedge clk) begin
    if (restart) begin
      beats_checked <= 0;
    end else if (hwb_valid && hwb_ready) begin
      if (hwb_data !== hdr[beats_checked]) begin
        $display("hdr beat %0d: got %h expected %h", beats_checked, hwb_data, hdr[beats_checked]);
        errors <= errors + 1;
      end
      beat_cycle[beats_checked] <= cycle;
      beats_checked <= beats_checked + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Macro clock pins
  // ----------------------------------------------------------------------

  // Macros 0 and 1 are the input buffer, 2 and 3 the output buffer
  localparam int MACROS = 4;

  logic [MACROS-1:0] pin_clk;
  logic [MACROS-1:0] pin_we;
  logic [MACROS-1:0] pin_toggle;
  logic [MACROS-1:0] pin_write;

  assign pin_clk[0] = u_dut.u_input.g_sram[0].u_sram.u_macro.clk;
  assign pin_clk[1] = u_dut.u_input.g_sram[1].u_sram.u_macro.clk;
  assign pin_clk[2] = u_dut.u_output.g_sram[0].u_sram.u_macro.clk;
  assign pin_clk[3] = u_dut.u_output.g_sram[1].u_sram.u_macro.clk;
  assign pin_we[0]  = u_dut.u_input.g_sram[0].u_sram.u_macro.we_in;
  assign pin_we[1]  = u_dut.u_input.g_sram[1].u_sram.u_macro.we_in;
  assign pin_we[2]  = u_dut.u_output.g_sram[0].u_sram.u_macro.we_in;
  assign pin_we[3]  = u_dut.u_output.g_sram[1].u_sram.u_macro.we_in;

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
  logic cycle_read;
  int   beats_in;
  int   pixels_in;
  int   beats_out;

  always @(posedge clk) begin
    cycle_reset <= rst;
    cycle_read  <= cur_rd_valid && cur_rd_ready;
    if (rst) begin
      beats_in  <= 0;
      pixels_in <= 0;
      beats_out <= 0;
    end else begin
      beats_in  <= beats_in + int'(raw_valid && raw_ready);
      pixels_in <= pixels_in + int'(px_valid && px_ready);
      beats_out <= beats_out + int'(hwb_valid && hwb_ready);
    end
  end

  // Writes that the handshakes place in each cycle. The input buffer
  // writes one row a cycle from the cycle after a raw beat is taken until
  // both rows of every beat taken are written. The output buffer writes a
  // row six cycles after the second pixel group of each pair, the depth
  // of the blend pipeline.
  int         rows_owed;
  int         pair_pixels;
  logic [6:0] pair_taken;
  logic       input_write_due;
  logic       output_write_due;

  always @(posedge clk) begin
    if (restart) begin
      rows_owed       <= 0;
      pair_pixels     <= 0;
      pair_taken      <= '0;
      input_write_due <= 1'b0;
    end else begin
      input_write_due <= rows_owed != 0;
      rows_owed       <= rows_owed + 2 * int'(raw_valid && raw_ready) - int'(rows_owed != 0);
      pair_pixels     <= pair_pixels + int'(px_valid && px_ready);
      pair_taken      <= {pair_taken[5:0], px_valid && px_ready && pair_pixels % 2 == 1};
    end
  end

  assign output_write_due = pair_taken[6];

  // Reset cycles are skipped, since the gates open in reset, and a
  // drained unit must leave every pin still. Totals are checked at the
  // end.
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
      fault       = "";
      if (cycle_reset) begin
        continue;
      end
      if (pulsed && pin_write[k]) begin
        writes[k]++;
      end else if (pulsed) begin
        reads[k]++;
      end
      if (k < 2) begin
        // Input buffer writes and reads, exact cycle: rows owed and row
        // requests fix both, and a request is never taken in a write cycle
        if (input_write_due && cycle_read) begin
          fault = "row request taken in a write cycle";
        end else if (input_write_due && !(pulsed && pin_write[k])) begin
          fault = "no write pulse with rows owed";
        end else if (cycle_read && !(pulsed && !pin_write[k])) begin
          fault = "no read pulse for a current-row request";
        end else if (pulsed && !input_write_due && !cycle_read) begin
          fault = pin_write[k] ? "write with no row owed" : "read without a current-row request";
        end
      end else begin
        // Output buffer writes, exact cycle: the pixel handshake and the
        // blend depth fix them
        if (output_write_due && !(pulsed && pin_write[k])) begin
          fault = "no write pulse six cycles after a pixel pair";
        end else if (pulsed && pin_write[k] && !output_write_due) begin
          fault = "write outside the sixth cycle after a pixel pair";
        end

        // Output buffer reads, counted. The unit reads ahead into its two
        // beat registers whenever the port and a register are free, so no
        // handshake fixes the cycle. A read must find its row written and
        // stay within two beats of the write-back.
        if (fault == "" && pulsed && !pin_write[k]) begin
          if (reads[k] > writes[k]) begin
            fault = "read with every written row read";
          end else if (reads[k] > 2 * beats_out + 4) begin
            fault = "read beyond the two beats ahead of the write-back";
          end
        end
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

  assign frame_done = beats_checked == 4 * TILES && rows_checked == 8 * TILES;

  initial begin
    wait (cycle > 10 && (cycle == 200000 || (frame == frames - 1 && frame_done)));

    // Drained and idle, with every macro clock held
    repeat (32) @(posedge clk);
    if (beats_checked != 4 * TILES || rows_checked != 8 * TILES) begin
      $display("incomplete: beats %0d rows %0d", beats_checked, rows_checked);
      errors = errors + 1;
    end
    for (int k = 0; k < MACROS; k++) begin
      $display("macro %0d clock pin: %0d writes %0d reads in %0d cycles", k, writes[k], reads[k], cycle);
      if (k < 2 ? (writes[k] != 2 * beats_in) : (writes[k] != pixels_in / 2 || reads[k] != 2 * beats_out)) begin
        $display("macro %0d clock pin: %0d writes and %0d reads for %0d raw beats, %0d pixel groups, %0d hdr beats",
                 k, writes[k], reads[k], beats_in, pixels_in, beats_out);
        clock_errors++;
      end
    end
    if (clock_errors != 0) begin
      $display("macro clock pins: %0d faults", clock_errors);
      errors = errors + clock_errors;
    end
    if (stall == 0) begin
      $display("FIGURE merge_tile_cycles %0.2f",
               real'(beat_cycle[4 * (TILES - 8)] - beat_cycle[4 * 16]) / real'(TILES - 24));
    end
    if (errors == 0) begin
      $display("PASS tb_merge frames %0d tiles %0d", frames, TILES);
    end else begin
      $display("FAIL tb_merge errors %0d", errors);
    end
    $finish;
  end

endmodule
