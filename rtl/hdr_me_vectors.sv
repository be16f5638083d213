// ----------------------------------------------------------------------
// hdr_me_vectors.sv
// Vector store and queue of luma tiles above
// ----------------------------------------------------------------------

module hdr_me_vectors (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic         pvec_valid,
  input  logic [255:0] pvec_data,
  input  logic [1:0]   pvec_macro,
  input  logic [6:0]   pvec_beat,
  input  logic         pvec_last,
  output logic         pvec_ready,
  output logic [8:0]   group_pass,
  output logic [6:0]   group_count,
  input  logic [8:0]   next_pass,
  input  logic [9:0]   next_tx,
  input  logic         prev_a_en,
  input  logic [1:0]   prev_a_macro,
  input  logic [7:0]   prev_a_word,
  input  logic         prev_b_en,
  input  logic [1:0]   prev_b_macro,
  input  logic [7:0]   prev_b_word,
  input  logic         cur_en,
  input  logic         cur_macro,
  input  logic [7:0]   cur_word,
  output logic [127:0] prev_a_data,
  output logic [127:0] prev_b_data,
  output logic [127:0] cur_data,
  input  logic         tile_done,
  input  logic [31:0]  tile_word,
  input  logic [9:0]   done_tx,
  input  logic         done_lower,
  input  logic         done_odd_pass,
  input  logic         above_valid,
  input  logic [127:0] above_data,
  output logic         above_ready,
  input  logic         above_take,
  output logic         above_avail,
  output logic [127:0] above_tile
);

  localparam logic [4:0] ABOVE_DEPTH = 5'd16;
  localparam logic [3:0] ABOVE_PAGE  = 4'hF;

  // ----------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------

  logic [4:0]   read_req;
  logic [7:0]   read_addr  [5];
  logic [4:0]   write_en;
  logic [4:0]   read_en_d;
  logic [127:0] macro_data [5];
  logic [127:0] data_q     [5];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      read_req[m]  = (prev_a_en && (prev_a_macro == 2'(m))) || (prev_b_en && (prev_b_macro == 2'(m)));
      read_addr[m] = (prev_a_en && (prev_a_macro == 2'(m))) ? prev_a_word : prev_b_word;
    end
    for (int m = 3; m < 5; m++) begin
      read_req[m]  = cur_en && (cur_macro == 1'(m - 3));
      read_addr[m] = cur_word;
    end
  end

  // ----------------------------------------------------------------------
  // Previous-frame rows
  // ----------------------------------------------------------------------

  // Row r goes to macro r mod 3, a beat as two whole words, 2b and
  // 2b+1. The low word is written as the beat arrives and the high word
  // waits for a free cycle of its macro. Reads of the candidate fetch go
  // first, and a beat is not taken while any of the three is read, which
  // keeps the ready off the beat's own macro number.
  logic         prev_hold_full;
  logic [127:0] prev_hold;
  logic         prev_hold_last;
  logic [1:0]   prev_hold_macro;
  logic [6:0]   prev_hold_beat;
  logic         prev_macro_busy;
  logic         prev_take;
  logic         prev_flush;
  logic         prev_grant;
  logic [1:0]   prev_macro;
  logic [7:0]   prev_word;
  logic [127:0] prev_wdata;
  logic         prev_gclk;

  assign prev_macro_busy = read_req[{1'b0, prev_hold_macro}];
  assign pvec_ready      = !prev_hold_full && !prev_b_en && !rst;
  assign prev_take       = pvec_valid && pvec_ready;
  assign prev_flush      = prev_hold_full && !prev_macro_busy;
  assign prev_grant      = prev_take || prev_flush;
  assign prev_macro      = prev_hold_full ? prev_hold_macro : pvec_macro;
  assign prev_word       = prev_hold_full ? {prev_hold_beat, 1'b1} : {pvec_beat, 1'b0};

  // The write data follow the read channel only in a take cycle and rest
  // on the held upper word otherwise, so the macro inputs stay quiet
  // between writes. A flush writes the held word, and a take the lower.
  assign prev_wdata      = prev_take ? pvec_data[127:0] : prev_hold;

  hdr_cg u_cg_pvec (
    .clk     (clk),
    .en      (prev_take),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (prev_gclk)
  );

  always_ff @(posedge prev_gclk) begin
    if (prev_take) begin
      prev_hold       <= pvec_data[255:128];
      prev_hold_last  <= pvec_last;
      prev_hold_macro <= pvec_macro;
      prev_hold_beat  <= pvec_beat;
    end
  end

  // Landed groups of eight positions, counted through the passes. A group
  // has landed once the high word of its last beat is written.
  logic [6:0] group_last;

  assign group_last = cfg_width[9:3] - 7'd1;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      prev_hold_full <= 1'b0;
      group_pass     <= '0;
      group_count    <= '0;
    end else begin
      if (prev_take) begin
        prev_hold_full <= 1'b1;
      end
      if (prev_flush) begin
        prev_hold_full <= 1'b0;
        if (prev_hold_last) begin
          if (group_count == group_last) begin
            group_count <= '0;
            group_pass  <= group_pass + 9'd1;
          end else begin
            group_count <= group_count + 7'd1;
          end
        end
      end
    end
  end

  // Beats come in group order
  assert property (@(posedge clk) disable iff (rst) prev_take |-> (pvec_beat == group_count) && (pvec_macro != 2'd3));

  // ----------------------------------------------------------------------
  // Overwrite check
  // ----------------------------------------------------------------------

  // Pass 0 fetches rows 0 to 2 into empty macros, and pass q > 0 fetches
  // rows 2q+1 and 2q+2 over rows 2q-2 and 2q-1. Each macro's row is kept
  // here, and a beat may only replace the row three above its own. That
  // row's last reads are by pass (r-3) >> 1. Reads still to come are by
  // the next tile to start or later tiles, which read no word below
  // (tx-1) >> 2 of that pass, so a replaced word must lie below it.
  logic [9:0] check_row;
  logic [9:0] check_old;
  logic [8:0] check_old_pass;
  logic [7:0] check_low;
  logic       check_done;
  logic [1:0] check_base;
  logic [1:0] check_base_next;
  logic [9:0] kept_row   [3];
  logic [2:0] kept_valid;

  // check_base is (2q+1) mod 3 for the pass q of the stream
  assign check_base_next = (check_base == 2'd2) ? 2'd0 : check_base + 2'd1;

  always_comb begin
    if (group_pass == 9'd0) begin
      check_row = {8'd0, pvec_macro};
    end else if (pvec_macro == check_base) begin
      check_row = {group_pass, 1'b1};
    end else begin
      check_row = {group_pass, 1'b0} + 10'd2;
    end
    check_old      = check_row - 10'd3;
    check_old_pass = check_old[9:1];
    check_low      = (next_tx == 10'd0) ? 8'd0 : 8'((next_tx - 10'd1) >> 2);
    check_done     = (check_row < 10'd3) || (next_pass > check_old_pass)
                     || ((next_pass == check_old_pass) && ({pvec_beat, 1'b1} < check_low));
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      check_base <= 2'd1;
      kept_valid <= '0;
    end else begin
      if (prev_flush && prev_hold_last && (group_count == group_last)) begin
        check_base <= (check_base == 2'd0) ? 2'd2 : check_base - 2'd1;
      end
      if (prev_take) begin
        kept_valid[pvec_macro] <= 1'b1;
        kept_row[pvec_macro]   <= check_row;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst)
                   prev_take |-> (check_row < cfg_height)
                                 && ((group_pass == 9'd0) || (pvec_macro == check_base) || (pvec_macro == check_base_next)));
  assert property (@(posedge clk) disable iff (rst)
                   prev_take |-> kept_valid[pvec_macro] ? ((kept_row[pvec_macro] == check_row) || (kept_row[pvec_macro] == check_old))
                                                        : (check_row < 10'd3));
  overwrite_after_last_read: assert property (@(posedge clk) disable iff (rst) prev_take |-> check_done);

  // ----------------------------------------------------------------------
  // Current-frame rows
  // ----------------------------------------------------------------------

  // Lower tiles write row 2p+1 of pass p to macro 3 + (p mod 2), four
  // best vectors a word. The upper row of a pass is never stored, since
  // the lower tiles take its vectors from registers.
  logic         word_push;
  logic [127:0] word_data;
  logic         word_pending;
  logic         word_macro;
  logic [7:0]   word_addr;
  logic         word_grant;
  logic         word_gclk;

  assign word_grant = word_pending && !read_req[3 + word_macro];
  assign word_push  = tile_done && done_lower;

  hdr_cg u_cg_word (
    .clk     (clk),
    .en      (word_push),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (word_gclk)
  );

  // Each lane is written through a constant slice. A slice indexed by
  // the column is written out after flattening as a part-select with a
  // negative base, which Verilator reads without its offset.
  always_ff @(posedge word_gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (word_push && (done_tx[1:0] == 2'(lane))) begin
        word_data[32*lane +: 32] <= tile_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      word_pending <= 1'b0;
      word_macro   <= 1'b0;
      word_addr    <= '0;
    end else begin
      if (word_grant) begin
        word_pending <= 1'b0;
      end
      if (word_push && (done_tx[1:0] == 2'd3)) begin
        word_pending <= 1'b1;
        word_macro   <= done_odd_pass;
        word_addr    <= done_tx[9:2];
      end
    end
  end

  // A word waits for at most one candidate fetch, well inside a slot
  assert property (@(posedge clk) disable iff (rst) word_push |-> !word_pending);

  // ----------------------------------------------------------------------
  // Tiles above
  // ----------------------------------------------------------------------

  // The queue of sixteen luma tiles above lives in words 240 to 255 of
  // macro 3, which a row of at most 960 tiles leaves free. Sixteen tiles
  // cover the read round trip under a full read channel, where twelve
  // stalled the estimator. A tile is
  // written as it arrives, in a cycle that the candidate fetch, the row
  // writes and the queue's own read leave free.
  logic [3:0]   above_write_ptr;
  logic [3:0]   above_read_ptr;
  logic [4:0]   above_count;
  logic         above_read;
  logic         above_write;
  logic         above_read_d1;
  logic         above_read_d2;
  logic         above_macro_busy;
  logic         above_tile_gclk;

  assign above_macro_busy = read_req[3] || (word_grant && !word_macro);
  assign above_read       = !above_macro_busy && (above_count != 5'd0) && !above_avail && !above_read_d1 && !above_read_d2;
  assign above_ready      = !above_macro_busy && !above_read && !rst;
  assign above_write      = above_valid && above_ready;

  hdr_cg u_cg_above (
    .clk     (clk),
    .en      (above_read_d2),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (above_tile_gclk)
  );

  always_ff @(posedge above_tile_gclk) begin
    if (above_read_d2) begin
      above_tile <= data_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      above_write_ptr <= '0;
      above_read_ptr  <= '0;
      above_count     <= '0;
      above_read_d1   <= 1'b0;
      above_read_d2   <= 1'b0;
      above_avail     <= 1'b0;
    end else begin
      if (above_write) begin
        above_write_ptr <= above_write_ptr + 4'd1;
      end
      if (above_read) begin
        above_read_ptr <= above_read_ptr + 4'd1;
      end
      above_count   <= above_count + 5'(above_write) - 5'(above_read);
      above_read_d1 <= above_read;
      above_read_d2 <= above_read_d1;
      if (above_read_d2) begin
        above_avail <= 1'b1;
      end else if (above_take) begin
        above_avail <= 1'b0;
      end
    end
  end

  // Fetch sends at most sixteen tiles beyond the ones taken
  assert property (@(posedge clk) disable iff (rst) above_write |-> above_count < ABOVE_DEPTH);

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      write_en[m] = prev_grant && (prev_macro == 2'(m));
    end
    for (int m = 3; m < 5; m++) begin
      write_en[m] = word_grant && (word_macro == 1'(m - 3));
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    logic         gclk;
    logic [127:0] word_q;

    if (m < 3) begin : g_prev
      hdr_sram_256x128 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (read_req[m] || write_en[m]),
        .we      (write_en[m]),
        .addr    (write_en[m] ? prev_word : read_addr[m]),
        .wdata   (prev_wdata),
        .rdata   (macro_data[m])
      );
    end else if (m == 3) begin : g_above
      hdr_sram_256x128 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (read_req[m] || write_en[m] || above_read || above_write),
        .we      (write_en[m] || above_write),
        .addr    (read_req[m] ? read_addr[m] :
                  write_en[m] ? word_addr :
                  above_read     ? {ABOVE_PAGE, above_read_ptr} : {ABOVE_PAGE, above_write_ptr}),
        .wdata   (write_en[m] ? word_data : above_data),
        .rdata   (macro_data[m])
      );
    end else begin : g_cur
      hdr_sram_256x128 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (read_req[m] || write_en[m]),
        .we      (write_en[m]),
        .addr    (write_en[m] ? word_addr : read_addr[m]),
        .wdata   (word_data),
        .rdata   (macro_data[m])
      );
    end

    hdr_cg u_cg_data (
      .clk     (clk),
      .en      (read_en_d[m]),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (read_en_d[m]) begin
        word_q <= macro_data[m];
      end
    end

    assign data_q[m] = word_q;
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [1:0] prev_a_sel_d1;
  logic [1:0] prev_a_sel_d2;
  logic [1:0] prev_b_sel_d1;
  logic [1:0] prev_b_sel_d2;
  logic       cur_sel_d1;
  logic       cur_sel_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_d     <= '0;
      prev_a_sel_d1 <= '0;
      prev_a_sel_d2 <= '0;
      prev_b_sel_d1 <= '0;
      prev_b_sel_d2 <= '0;
      cur_sel_d1    <= 1'b0;
      cur_sel_d2    <= 1'b0;
    end else begin
      read_en_d     <= read_req | {1'b0, above_read, 3'b000};
      prev_a_sel_d1 <= prev_a_macro;
      prev_a_sel_d2 <= prev_a_sel_d1;
      prev_b_sel_d1 <= prev_b_macro;
      prev_b_sel_d2 <= prev_b_sel_d1;
      cur_sel_d1    <= cur_macro;
      cur_sel_d2    <= cur_sel_d1;
    end
  end

  assign prev_a_data = data_q[{1'b0, prev_a_sel_d2}];
  assign prev_b_data = data_q[{1'b0, prev_b_sel_d2}];
  assign cur_data    = cur_sel_d2 ? data_q[4] : data_q[3];

endmodule
