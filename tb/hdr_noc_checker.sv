// ----------------------------------------------------------------------
// hdr_noc_checker.sv
// AXI4 master checks at the NoC port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_noc_checker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  input  logic         arready,

  input  logic [5:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  input  logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,

  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  input  logic         bready
);

  // ======================================================================
  // Window, streams and limits
  // ======================================================================

  localparam logic [39:0] WINDOW_BASE  = 40'h00_8000_0000;
  localparam int          WINDOW_BEATS = 8192;
  localparam int          SLOTS        = 6;

  localparam int          RAW_LIMIT    = 16;
  localparam int          ABOVE_LIMIT  = 16;
  localparam int          STRIP_SLOTS  = 32;
  localparam int          LOOKAHEAD    = 12;
  localparam int          STRIP_LEAD   = 12;
  localparam int          COMP_LIMIT   = 256;
  localparam int          WRITE_LIMIT  = 32;
  localparam int          LUMA_FIFO    = 16;
  localparam int          MERGE_TILES  = 32;

  // The credit bounds are taken this many cycles before ARVALID rises, so
  // that a free or pop reaches the arbiter through its registers in time.
  localparam int          CREDIT_DELAY = 8;
  localparam int          HISTORY      = 16;

  // Order of equal keys among the raw, above and vector streams
  localparam int          RANK_VECTOR  = 0;
  localparam int          RANK_ABOVE   = 1;
  localparam int          RANK_RAW     = 2;

  bit     checking   = 1'b0;
  longint stop_cycle = -1;

  // Frames larger than the stored window use the generated memory beyond it
  bit     window_only = 1'b1;

  // ======================================================================
  // Frame under test
  // ======================================================================

  int          frame_width;
  int          frame_height;
  logic [39:0] raw_cur_base;
  logic [39:0] raw_prev_base;
  logic [39:0] luma_cur_base;
  logic [39:0] luma_prev_base;
  logic [39:0] vec_cur_base;
  logic [39:0] vec_prev_base;
  logic [39:0] hdr_out_base;

  // ======================================================================
  // Statistics read by the testbench
  // ======================================================================

  longint cycle            = 0;
  int     errors           = 0;
  int     raw_reads        = 0;
  int     above_reads      = 0;
  int     vector_reads     = 0;
  int     strips_requested = 0;
  int     hdr_writes       = 0;
  int     luma_writes      = 0;
  int     vector_writes    = 0;
  int     hdr_responses    = 0;
  int     comp_reads       = 0;
  int     hdr_written [];

  // Compensation read addresses in request order
  logic [39:0] comp_addresses[$];

  // Order check over the whole run: requests of the other streams, those
  // that found the stream certainly free, and overtakes excused as held
  int     raw_passed_by    = 0;
  int     raw_free         = 0;
  int     raw_excused      = 0;
  int     above_passed_by  = 0;
  int     above_free       = 0;
  int     above_excused    = 0;

  // ======================================================================
  // Request streams
  // ======================================================================

  // Reads that have landed, counted in request order for each ID
  int          raw_landed    = 0;
  int          above_landed  = 0;
  int          vector_landed = 0;
  int          strips_landed = 0;

  // Leading tiles in walk order whose raw tile, luma tile above, vector
  // group and window strip have all landed. No tile can have started
  // beyond them, so they bound the estimator's started tiles from above.
  int          ready_tiles = 0;

  // Lower bounds on the credits returned, seen at the write port
  typedef struct {
    int freed;
    int compensated;
    int popped;
  } credit_t;

  credit_t     credit_history [HISTORY];
  credit_t     credit_seen;

  int          vector_pass     = 0;
  int          vector_group    = 0;
  bit          vector_row_seen [3];
  int          vector_pass_start [];

  int          strip_next       = 0;
  logic [39:0] strip_part_addr  = '0;
  int          strip_beats_left = 0;

  bit          luma_pair_done [];

  // ======================================================================
  // Outstanding requests
  // ======================================================================

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    int          pair;
    logic [31:0] strobe;
  } write_burst_t;

  typedef struct {
    logic [31:0] strb;
    logic        last;
  } write_beat_t;

  typedef struct {
    int strip;
    bit last;
  } strip_burst_t;

  int           reads_pending [SLOTS];
  int           writes_open = 0;
  write_burst_t writes_unanswered [64][$];
  write_burst_t aw_queue[$];
  write_beat_t  w_queue[$];
  strip_burst_t strip_bursts[$];
  int           aw_beat = 0;

  logic         ar_waiting = 1'b0;
  logic         aw_waiting = 1'b0;
  logic         w_waiting  = 1'b0;
  logic [70:0]  ar_held;
  logic [70:0]  aw_held;
  logic [288:0] w_held;
  longint       ar_valid_since = 0;
  longint       aw_valid_since = 0;

  // ======================================================================
  // Helpers
  // ======================================================================

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: NoC checker, cycle %0d: %s", cycle, message);
  endfunction

  function automatic void excuse(string message);
    if (raw_excused + above_excused <= 10)
      $display("NoC checker, cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit in_window(logic [39:0] addr, int bytes);
    return addr >= WINDOW_BASE && ({24'b0, addr} + bytes) <= ({24'b0, WINDOW_BASE} + WINDOW_BEATS * 32);
  endfunction

  function automatic bit in_buffer(logic [39:0] addr, int bytes, logic [39:0] base, int size);
    return addr >= base && ({24'b0, addr} + bytes) <= ({24'b0, base} + size);
  endfunction

  function automatic int slot_of(logic [5:0] id);
    return (id < 5) ? int'(id) : 5;
  endfunction

  function automatic bit overlaps(logic [39:0] a, int a_bytes, logic [39:0] b, int b_bytes);
    return ({24'b0, a} < {24'b0, b} + b_bytes) && ({24'b0, b} < {24'b0, a} + a_bytes);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ======================================================================
  // Walk order
  // ======================================================================

  function automatic int tiles();
    return frame_width * frame_height;
  endfunction

  function automatic int passes();
    return (frame_height + 1) / 2;
  endfunction

  function automatic bit two_rows(int pass);
    return 2 * pass + 1 < frame_height;
  endfunction

  function automatic int walk_index(int tx, int ty);
    int pass;

    pass = ty / 2;
    if (two_rows(pass))
      return 2 * frame_width * pass + 2 * tx + (ty - 2 * pass);
    return 2 * frame_width * pass + tx;
  endfunction

  function automatic void walk_tile(input int index, output int tx, output int ty);
    int pass;
    int rest;

    pass = index / (2 * frame_width);
    rest = index - 2 * frame_width * pass;
    if (two_rows(pass)) begin
      tx = rest / 2;
      ty = 2 * pass + rest % 2;
    end else begin
      tx = rest;
      ty = 2 * pass;
    end
  endfunction

  function automatic int upper_index(int tx, int pass);
    return walk_index(tx, 2 * pass);
  endfunction

  function automatic int last_index(int tx, int pass);
    return two_rows(pass) ? walk_index(tx, 2 * pass + 1) : walk_index(tx, 2 * pass);
  endfunction

  function automatic logic [39:0] luma_pair_addr(logic [39:0] base, int tx, int pair);
    return base + 40'((tx * passes() + pair) * 32);
  endfunction

  // ======================================================================
  // Previous vector groups
  // ======================================================================

  function automatic int vector_rows(int pass);
    if (pass == 0)
      return minimum(3, frame_height);
    return int'(2 * pass + 1 < frame_height) + int'(2 * pass + 2 < frame_height);
  endfunction

  function automatic int vector_row(int pass, int index);
    return (pass == 0) ? index : 2 * pass + 1 + index;
  endfunction

  function automatic int vector_groups();
    return frame_width / 8;
  endfunction

  // Group b of pass p is first used by the upper tile of column 8b-1
  function automatic int vector_key(int pass, int group);
    return upper_index(maximum(8 * group - 1, 0), pass);
  endfunction

  function automatic int expected_vector_reads();
    return vector_pass_start[passes()];
  endfunction

  // ======================================================================
  // Window strips
  // ======================================================================

  function automatic int strip_first_pair(int pass);
    return maximum(pass - 4, 0);
  endfunction

  function automatic int strip_last_pair(int pass);
    return minimum(pass + 3, passes() - 1);
  endfunction

  function automatic logic [39:0] strip_addr(int strip);
    return luma_pair_addr(luma_prev_base, strip % frame_width, strip_first_pair(strip / frame_width));
  endfunction

  function automatic int strip_beats(int strip);
    return strip_last_pair(strip / frame_width) - strip_first_pair(strip / frame_width) + 1;
  endfunction

  function automatic int expected_strips();
    return frame_width * passes();
  endfunction

  // Strip s of pass p is keyed to the upper tile of column s-12, which for
  // s < 12 lies in the two-row pass before.
  function automatic int strip_key(int strip);
    int pass;
    int column;

    pass   = strip / frame_width;
    column = strip % frame_width - STRIP_LEAD;
    if (column < 0 || two_rows(pass))
      return 2 * frame_width * pass + 2 * column;
    return 2 * frame_width * pass + column;
  endfunction

  // The estimator releases strip s of pass p after the lower tile of
  // column s+13, or after the last tile of the pass when there is none.
  function automatic int release_index(int strip);
    int pass;
    int column;

    pass   = strip / frame_width;
    column = strip % frame_width + 13;
    if (column >= frame_width)
      return last_index(frame_width - 1, pass);
    return last_index(column, pass);
  endfunction

  // ======================================================================
  // Tiles ready to start
  // ======================================================================

  function automatic bit inputs_landed(int index);
    int tx;
    int ty;
    int pass;
    int group;

    walk_tile(index, tx, ty);
    pass = ty / 2;
    if (index >= raw_landed)
      return 1'b0;
    if (ty == 2 * pass && pass > 0 && (pass - 1) * frame_width + tx >= above_landed)
      return 1'b0;
    group = minimum(tx + 1, frame_width - 1) >> 3;
    if (vector_rows(pass) > 0 && vector_landed < vector_pass_start[pass] + (group + 1) * vector_rows(pass))
      return 1'b0;
    if (pass * frame_width + minimum(tx + 12, frame_width - 1) >= strips_landed)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void update_ready();
    while (ready_tiles < tiles() && inputs_landed(ready_tiles))
      ready_tiles++;
  endfunction

  // ======================================================================
  // Credits
  // ======================================================================

  // Tiles whose luma has been written, both tiles of a column in a two-row
  // pass
  function automatic int luma_tiles_written();
    if (luma_writes >= frame_width * passes())
      return tiles();
    return upper_index(luma_writes % frame_width, luma_writes / frame_width);
  endfunction

  // Tiles up to the right-hand tile of the last vector beat written
  function automatic int vector_tiles_written();
    int pass;
    int rest;

    if (vector_writes == 0 || vector_groups() == 0)
      return 0;
    pass = (vector_writes - 1) / (2 * vector_groups());
    rest = vector_writes - 1 - 2 * vector_groups() * pass;
    if (pass >= passes())
      return tiles();
    if (two_rows(pass))
      return walk_index(8 * (rest / 2) + 7, 2 * pass + rest % 2) + 1;
    return walk_index(8 * rest + 7, 2 * pass) + 1;
  endfunction

  // Luma tiles above whose upper tile has been estimated
  function automatic int above_tiles_done(int done_tiles);
    int tx;
    int ty;

    if (done_tiles <= 0)
      return 0;
    walk_tile(minimum(done_tiles, tiles()) - 1, tx, ty);
    if (ty < 2)
      return 0;
    return (ty / 2 - 1) * frame_width + tx + 1;
  endfunction

  // A tile's vectors and its HDR tile are written after its estimate, and
  // the HDR tile after its compensation too, so these writes bound the
  // tiles taken by the estimator, done with their luma tile above and
  // compensated. A FIFO entry is freed once luma write-back has taken it
  // as well.
  function automatic credit_t credit_now();
    credit_t credit;
    int      estimated;

    estimated          = maximum(vector_tiles_written(), hdr_writes);
    credit.freed       = minimum(luma_tiles_written(), estimated);
    credit.compensated = hdr_writes;
    credit.popped      = above_tiles_done(estimated);
    return credit;
  endfunction

  function automatic bit raw_certainly_free();
    return raw_reads - credit_seen.freed < LUMA_FIFO && raw_reads - credit_seen.compensated < MERGE_TILES;
  endfunction

  // Outstanding and queued together, the queued part bounded by the pops
  function automatic bit above_certainly_free();
    return above_reads - credit_seen.popped < ABOVE_LIMIT;
  endfunction

  function automatic void clear_credit_history();
    for (int i = 0; i < HISTORY; i++)
      credit_history[i] = '{0, 0, 0};
    credit_seen = '{0, 0, 0};
  endfunction

  // ======================================================================
  // Request order
  // ======================================================================

  function automatic bit precedes(int key, int rank, int other_key, int other_rank);
    return key < other_key || (key == other_key && rank < other_rank);
  endfunction

  function automatic int above_key(int index);
    return upper_index(index % frame_width, 1 + index / frame_width);
  endfunction

  // Raw, above and vector requests go out in nondecreasing key order, the
  // vectors before the above tile and the above tile before the raw tile of
  // one key, and none for a tile 12 or more past the tiles started. A
  // request may pass the next raw or above request only while that stream
  // can be held by its own credit, so a pass is excused unless the credit
  // bounds seen before ARVALID rose leave that stream room. The tiles ready
  // to start only bound the tiles started from above, so a design that runs
  // fewer than 12 tiles ahead passes. The ports do not show, and nothing
  // here checks, that compensation reads go first and belong to estimated
  // tiles, where window strips fall among the other streams, or the raw
  // tile credits beyond the 12-tile bound and the 16 reads outstanding.
  function automatic void check_key(int key, int rank, string what);
    int    next_key;
    int    pair;
    int    ahead;
    int    behind;
    string passed;

    if (key >= ready_tiles + LOOKAHEAD)
      error($sformatf("%s for walk index %0d with only %0d tiles ready to start, more than %0d ahead", what, key,
                      ready_tiles, LOOKAHEAD));

    // Previous vectors
    if (rank != RANK_VECTOR && vector_pass < passes()) begin
      next_key = vector_key(vector_pass, vector_group);
      if (precedes(next_key, RANK_VECTOR, key, rank))
        error($sformatf("previous vector read for walk index %0d passed by a %s for walk index %0d", next_key, what,
                        key));
    end

    // Luma above, which also waits for the write response of its pair
    if (rank != RANK_ABOVE && above_reads < frame_width * (passes() - 1)) begin
      next_key = above_key(above_reads);
      pair     = (above_reads % frame_width) * passes() + above_reads / frame_width;
      ahead    = above_reads - credit_seen.popped;
      passed   = $sformatf("luma above read for walk index %0d passed by a %s for walk index %0d", next_key, what,
                           key);
      above_passed_by++;
      above_free += int'(above_certainly_free());
      if (precedes(next_key, RANK_ABOVE, key, rank)) begin
        if (!luma_pair_done[pair])
          error($sformatf("%s while waiting for its luma write response", passed));
        else if (above_certainly_free())
          error($sformatf("%s, at most %0d outstanding or queued", passed, ahead));
        else begin
          above_excused++;
          excuse($sformatf("%s, excused with up to %0d outstanding or queued", passed, ahead));
        end
      end
    end

    // Raw tiles
    if (rank != RANK_RAW && raw_reads < tiles()) begin
      next_key = raw_reads;
      ahead    = raw_reads - credit_seen.freed;
      behind   = raw_reads - credit_seen.compensated;
      passed   = $sformatf("raw tile read for walk index %0d passed by a %s for walk index %0d", next_key, what,
                           key);
      raw_passed_by++;
      raw_free += int'(raw_certainly_free());
      if (precedes(next_key, RANK_RAW, key, rank)) begin
        if (raw_certainly_free())
          error($sformatf("%s, at most %0d ahead of the luma FIFO and %0d of the compensator", passed, ahead,
                          behind));
        else begin
          raw_excused++;
          excuse($sformatf("%s, excused with up to %0d ahead of the luma FIFO and %0d of the compensator", passed,
                           ahead, behind));
        end
      end
    end
  endfunction

  // ======================================================================
  // Frame start
  // ======================================================================

  function automatic void frame_start(int width, int height, logic [39:0] raw_cur, logic [39:0] raw_prev,
                                      logic [39:0] luma_cur, logic [39:0] luma_prev, logic [39:0] vec_cur,
                                      logic [39:0] vec_prev, logic [39:0] hdr_out);
    frame_width    = width;
    frame_height   = height;
    raw_cur_base   = raw_cur;
    raw_prev_base  = raw_prev;
    luma_cur_base  = luma_cur;
    luma_prev_base = luma_prev;
    vec_cur_base   = vec_cur;
    vec_prev_base  = vec_prev;
    hdr_out_base   = hdr_out;

    raw_reads        = 0;
    above_reads      = 0;
    vector_reads     = 0;
    strips_requested = 0;
    hdr_writes       = 0;
    luma_writes      = 0;
    vector_writes    = 0;
    hdr_responses    = 0;
    comp_reads       = 0;
    stop_cycle       = -1;
    comp_addresses.delete();

    raw_landed       = 0;
    above_landed     = 0;
    vector_landed    = 0;
    strips_landed    = 0;
    ready_tiles      = 0;
    vector_pass      = 0;
    vector_group     = 0;
    vector_row_seen  = '{default: 1'b0};
    strip_next       = 0;
    strip_beats_left = 0;
    strip_bursts.delete();
    clear_credit_history();

    hdr_written          = new[tiles()];
    luma_pair_done       = new[width * passes()];
    vector_pass_start    = new[passes() + 1];
    vector_pass_start[0] = 0;
    for (int pass = 0; pass < passes(); pass++)
      vector_pass_start[pass + 1] = vector_pass_start[pass] + vector_rows(pass) * vector_groups();
  endfunction

  // ======================================================================
  // Read request checks
  // ======================================================================

  function automatic void check_raw(logic [39:0] addr, int beats);
    int          tx;
    int          ty;
    logic [39:0] expected;

    if (beats != 4)
      error($sformatf("raw tile read of %0d beats", beats));
    if (raw_reads >= tiles()) begin
      error($sformatf("raw tile read %0d beyond the frame", raw_reads));
      return;
    end
    walk_tile(raw_reads, tx, ty);
    expected = raw_cur_base + 40'((ty * frame_width + tx) * 128);
    if (addr != expected)
      error($sformatf("raw tile read %0d at %h, expected tile (%0d, %0d) at %h", raw_reads, addr, tx, ty, expected));
    check_key(raw_reads, RANK_RAW, "raw tile read");
    if (reads_pending[0] >= RAW_LIMIT)
      error($sformatf("more than %0d raw tile reads outstanding", RAW_LIMIT));
    raw_reads++;
  endfunction

  // One read a column for the upper tile of every pass after the first,
  // of the pair that the column's luma write of the pass before wrote.
  function automatic void check_above(logic [39:0] addr, int beats);
    int          tx;
    int          pass;
    logic [39:0] expected;

    if (beats != 1)
      error($sformatf("luma above read of %0d beats", beats));
    pass = 1 + above_reads / frame_width;
    tx   = above_reads % frame_width;
    if (pass >= passes()) begin
      error($sformatf("luma above read %0d beyond the frame", above_reads));
      return;
    end
    expected = luma_pair_addr(luma_cur_base, tx, pass - 1);
    if (addr != expected)
      error($sformatf("luma above read for tile (%0d, %0d) at %h, expected %h", tx, 2 * pass, addr, expected));
    else if (!luma_pair_done[tx * passes() + pass - 1])
      error($sformatf("luma above read for tile (%0d, %0d) at %h before the write response of that luma beat", tx,
                      2 * pass, addr));
    check_key(upper_index(tx, pass), RANK_ABOVE, "luma above read");
    if (reads_pending[1] >= ABOVE_LIMIT)
      error($sformatf("more than %0d luma above reads outstanding", ABOVE_LIMIT));
    above_reads++;
  endfunction

  // Groups go out in order, and the rows of one group in any order.
  function automatic void check_vector_read(logic [39:0] addr, int beats);
    int          row;
    bit          matched;
    bit          complete;
    logic [39:0] expected;

    if (beats != 1)
      error($sformatf("previous vector read of %0d beats", beats));
    if (vector_pass >= passes()) begin
      error($sformatf("previous vector read %0d at %h beyond the frame", vector_reads, addr));
      return;
    end

    matched  = 1'b0;
    complete = 1'b1;
    for (int i = 0; i < vector_rows(vector_pass); i++) begin
      row      = vector_row(vector_pass, i);
      expected = vec_prev_base + 40'((row * frame_width + 8 * vector_group) * 4);
      if (!matched && !vector_row_seen[i] && addr == expected) begin
        matched            = 1'b1;
        vector_row_seen[i] = 1'b1;
      end
      complete &= vector_row_seen[i];
    end
    if (!matched)
      error($sformatf("previous vector read at %h is no row of group %0d of pass %0d still to read", addr,
                      vector_group, vector_pass));
    check_key(vector_key(vector_pass, vector_group), RANK_VECTOR, "previous vector read");
    vector_reads++;

    if (complete) begin
      vector_row_seen = '{default: 1'b0};
      vector_group++;
      if (vector_group == vector_groups()) begin
        vector_group = 0;
        vector_pass++;
        while (vector_pass < passes() && vector_rows(vector_pass) == 0)
          vector_pass++;
      end
    end
  endfunction

  // Strips go out in their running order, each as one burst or as two
  // split at 4 KB, and strip S only once strip S-32 can have been released.
  function automatic void check_strip(logic [39:0] addr, int beats);
    int strip;
    int room;
    int part_beats;
    bit last;

    if (beats > 8)
      error($sformatf("window strip read of %0d beats", beats));
    if (!in_buffer(addr, beats * 32, luma_prev_base, frame_width * passes() * 32))
      error($sformatf("window strip read at %h outside the previous luma plane", addr));
    if (strip_next >= expected_strips()) begin
      error($sformatf("window strip read at %h after the last strip of the frame", addr));
      return;
    end

    strip = strip_next;
    if (strip_beats_left == 0) begin
      strip_part_addr  = strip_addr(strip);
      strip_beats_left = strip_beats(strip);
      if (strip >= STRIP_SLOTS && release_index(strip - STRIP_SLOTS) >= ready_tiles)
        error($sformatf("window strip %0d before strip %0d can be released: walk index %0d not started, %0d ready",
                        strip, strip - STRIP_SLOTS, release_index(strip - STRIP_SLOTS), ready_tiles));
      if (strip_key(strip) >= ready_tiles + LOOKAHEAD)
        error($sformatf("window strip %0d (pass %0d, column %0d) for walk index %0d with only %0d tiles ready, %s %0d",
                        strip, strip / frame_width, strip % frame_width, strip_key(strip), ready_tiles,
                        "more than", LOOKAHEAD));
    end
    room       = (4096 - int'(strip_part_addr[11:0])) / 32;
    part_beats = minimum(strip_beats_left, room);
    if (addr != strip_part_addr || beats != part_beats)
      error($sformatf("window strip %0d (pass %0d, column %0d) read at %h of %0d beats, expected %h of %0d beats",
                      strip, strip / frame_width, strip % frame_width, addr, beats, strip_part_addr, part_beats));
    strip_part_addr  += 40'(part_beats * 32);
    strip_beats_left -= part_beats;
    last = (strip_beats_left == 0);
    strip_bursts.push_back('{strip, last});
    if (last) begin
      strip_next++;
      strips_requested++;
    end
  endfunction

  function automatic void check_read_request(logic [5:0] id, logic [39:0] addr, int beats);
    int bytes;

    bytes = beats * 32;

    if (arsize != 3'd5)
      error($sformatf("ARSIZE %0d, not 5", arsize));
    if (arburst != 2'd1)
      error($sformatf("ARBURST %0d, not INCR", arburst));
    if (arlock != 1'b0 || arcache != 4'b0010 || arprot != 3'b000)
      error($sformatf("AR attributes lock %b cache %b prot %b", arlock, arcache, arprot));
    if (arqos != ((id == 6'd2) ? 4'd15 : 4'd0))
      error($sformatf("ARQOS %0d on ID %0d", arqos, id));
    if (addr[4:0] != 5'd0)
      error($sformatf("read address %h not beat aligned", addr));
    if ({20'b0, addr[11:0]} + bytes > 4096)
      error($sformatf("read burst at %h of %0d beats crosses 4 KB", addr, beats));
    if (window_only && !in_window(addr, bytes))
      error($sformatf("read of %0d beats at %h outside the memory window", beats, addr));
    if (stop_cycle >= 0 && ar_valid_since > stop_cycle)
      error($sformatf("read request at %h after the stop", addr));

    for (int i = 0; i < 64; i++)
      for (int j = 0; j < writes_unanswered[i].size(); j++)
        if (overlaps(addr, bytes, writes_unanswered[i][j].addr, writes_unanswered[i][j].beats * 32))
          error($sformatf("read at %h before the write response of the write at %h", addr,
                          writes_unanswered[i][j].addr));

    case (id)
      6'd0: check_raw(addr, beats);
      6'd1: check_above(addr, beats);
      6'd2: check_strip(addr, beats);
      6'd3: begin
        if (!in_buffer(addr, bytes, vec_prev_base, tiles() * 4))
          error($sformatf("previous vector read at %h outside the previous vectors", addr));
        check_vector_read(addr, beats);
      end
      6'd4: begin
        if (beats != 1)
          error($sformatf("compensation read of %0d beats", beats));
        if (!in_buffer(addr, bytes, raw_prev_base, tiles() * 128))
          error($sformatf("compensation read at %h outside the previous raw frame", addr));
        if (reads_pending[4] >= COMP_LIMIT)
          error($sformatf("more than %0d compensation reads outstanding", COMP_LIMIT));
        comp_addresses.push_back(addr);
        comp_reads++;
      end
      default:
        error($sformatf("read on unknown ID %0d", id));
    endcase
  endfunction

  // ======================================================================
  // Write request checks
  // ======================================================================

  // HDR tiles, luma beats and vector beats each follow the walk. A luma
  // beat holds both tiles of a column of a two-row pass, or the upper half
  // alone in a one-row pass. A vector beat holds 8 tiles of one row and
  // is complete at its right-hand tile, so the rows of a pass alternate.
  function automatic write_burst_t check_write_request(logic [5:0] id, logic [39:0] addr, int beats);
    write_burst_t burst;
    int           tx;
    int           ty;
    int           pass;
    int           rest;
    int           group;
    logic [39:0]  expected;

    burst.id     = id;
    burst.addr   = addr;
    burst.beats  = beats;
    burst.pair   = -1;
    burst.strobe = '1;

    if (awsize != 3'd5)
      error($sformatf("AWSIZE %0d, not 5", awsize));
    if (awburst != 2'd1)
      error($sformatf("AWBURST %0d, not INCR", awburst));
    if (awlock != 1'b0 || awcache != 4'b0010 || awprot != 3'b000 || awqos != 4'd0)
      error($sformatf("AW attributes lock %b cache %b prot %b qos %0d", awlock, awcache, awprot, awqos));
    if (addr[4:0] != 5'd0)
      error($sformatf("write address %h not beat aligned", addr));
    if ({20'b0, addr[11:0]} + beats * 32 > 4096)
      error($sformatf("write burst at %h of %0d beats crosses 4 KB", addr, beats));
    if (window_only && !in_window(addr, beats * 32))
      error($sformatf("write of %0d beats at %h outside the memory window", beats, addr));
    if (stop_cycle >= 0 && aw_valid_since > stop_cycle && w_queue.size() == 0)
      error($sformatf("write request at %h after the stop", addr));
    if (writes_open >= WRITE_LIMIT)
      error($sformatf("more than %0d write bursts outstanding", WRITE_LIMIT));

    case (id)
      6'd0: begin
        if (beats != 4)
          error($sformatf("HDR write of %0d beats", beats));
        if (hdr_writes >= tiles())
          error($sformatf("HDR write %0d beyond the frame", hdr_writes));
        else begin
          walk_tile(hdr_writes, tx, ty);
          expected = hdr_out_base + 40'((ty * frame_width + tx) * 128);
          if (addr != expected)
            error($sformatf("HDR write %0d at %h, expected tile (%0d, %0d) at %h", hdr_writes, addr, tx, ty,
                            expected));
          else
            hdr_written[ty * frame_width + tx]++;
        end
        hdr_writes++;
      end
      6'd1: begin
        pass = luma_writes / frame_width;
        tx   = luma_writes % frame_width;
        if (beats != 1)
          error($sformatf("luma write of %0d beats", beats));
        if (pass >= passes())
          error($sformatf("luma write %0d beyond the frame", luma_writes));
        else begin
          expected = luma_pair_addr(luma_cur_base, tx, pass);
          if (addr != expected)
            error($sformatf("luma write %0d at %h, expected column %0d of pass %0d at %h", luma_writes, addr, tx,
                            pass, expected));
          else
            burst.pair = tx * passes() + pass;
          burst.strobe = two_rows(pass) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
        end
        luma_writes++;
      end
      6'd2: begin
        pass = vector_writes / (2 * vector_groups());
        rest = vector_writes - pass * 2 * vector_groups();
        if (beats != 1)
          error($sformatf("vector write of %0d beats", beats));
        if (vector_writes * 8 >= tiles())
          error($sformatf("vector write %0d beyond the frame", vector_writes));
        else begin
          group    = two_rows(pass) ? rest / 2 : rest;
          ty       = two_rows(pass) ? 2 * pass + rest % 2 : 2 * pass;
          expected = vec_cur_base + 40'((ty * frame_width + 8 * group) * 4);
          if (addr != expected)
            error($sformatf("vector write %0d at %h, expected row %0d, tiles %0d to %0d at %h", vector_writes, addr,
                            ty, 8 * group, 8 * group + 7, expected));
        end
        vector_writes++;
      end
      default:
        error($sformatf("write on unknown ID %0d", id));
    endcase

    return burst;
  endfunction

  function automatic void check_strobe(write_burst_t burst, logic [31:0] strb);
    if (strb != burst.strobe)
      error($sformatf("WSTRB %h on ID %0d at %h, expected %h", strb, burst.id, burst.addr, burst.strobe));
  endfunction

  // W beats are paired with AW requests in order, and a burst ends at its
  // length or at an early WLAST, as the memory model ends it.
  function automatic void check_write_data();
    write_burst_t burst;
    write_beat_t  beat;
    bit           expected_last;

    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      burst = aw_queue[0];
      beat  = w_queue.pop_front();
      expected_last = (aw_beat == burst.beats - 1);
      if (beat.last != expected_last)
        error($sformatf("WLAST %b on beat %0d of the %0d-beat write at %h", beat.last, aw_beat, burst.beats,
                        burst.addr));
      check_strobe(burst, beat.strb);
      aw_beat++;

      if (expected_last || beat.last) begin
        void'(aw_queue.pop_front());
        aw_beat = 0;
      end
    end
  endfunction

  // ======================================================================
  // Port idle during reset
  // ======================================================================

  function automatic void check_port_idle(string when);
    if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0)
      error($sformatf("AXI4 VALID or READY not low %s: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                      when, arvalid, awvalid, wvalid, rready, bready));
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    if (checking && !rst_n)
      check_port_idle("at the reset edge");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && !rst_n)
      check_port_idle("during reset");
  end

  // ======================================================================
  // Channel checks
  // ======================================================================

  always @(posedge clk or negedge rst_n) begin
    write_burst_t burst;
    write_beat_t  beat;
    strip_burst_t strip_burst;

    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++)
        reads_pending[s] = 0;
      for (int i = 0; i < 64; i++)
        writes_unanswered[i].delete();
      aw_queue.delete();
      w_queue.delete();
      strip_bursts.delete();
      aw_beat     = 0;
      writes_open = 0;
      ar_waiting  = 1'b0;
      aw_waiting  = 1'b0;
      w_waiting   = 1'b0;
    end else begin
      // Stability of the master's channels
      if (checking) begin
        if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
          error("unknown VALID or READY on the AXI4 master");
        if (ar_waiting && !arvalid)
          error("ARVALID dropped before ARREADY");
        else if (ar_waiting && {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos} != ar_held)
          error("AR payload changed while waiting for ARREADY");
        if (aw_waiting && !awvalid)
          error("AWVALID dropped before AWREADY");
        else if (aw_waiting && {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos} != aw_held)
          error("AW payload changed while waiting for AWREADY");
        if (w_waiting && !wvalid)
          error("WVALID dropped before WREADY");
        else if (w_waiting && {wdata, wstrb, wlast} != w_held)
          error("W payload changed while waiting for WREADY");
      end

      if (arvalid && !ar_waiting) begin
        ar_valid_since = cycle;
        credit_seen    = credit_history[(cycle + HISTORY - CREDIT_DELAY) % HISTORY];
      end
      if (awvalid && !aw_waiting)
        aw_valid_since = cycle;
      ar_waiting = arvalid && !arready;
      aw_waiting = awvalid && !awready;
      w_waiting  = wvalid && !wready;
      ar_held    = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
      aw_held    = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      w_held     = {wdata, wstrb, wlast};

      // Write responses, in request order for each ID
      if (bvalid && bready) begin
        writes_open--;
        if (writes_unanswered[bid].size() > 0) begin
          burst = writes_unanswered[bid].pop_front();
          if (burst.pair >= 0 && burst.pair < luma_pair_done.size())
            luma_pair_done[burst.pair] = 1'b1;
        end
        if (bid == 6'd0)
          hdr_responses++;
      end

      // Last read beats
      if (rvalid && rready && rlast) begin
        reads_pending[slot_of(rid)]--;
        case (rid)
          6'd0: raw_landed++;
          6'd1: above_landed++;
          6'd3: vector_landed++;
          6'd2:
            if (strip_bursts.size() > 0) begin
              strip_burst = strip_bursts.pop_front();
              if (strip_burst.last)
                strips_landed = strip_burst.strip + 1;
            end
          default: ;
        endcase
      end
      if (checking)
        update_ready();

      // Read requests
      if (checking && arvalid && arready) begin
        check_read_request(arid, araddr, int'(arlen) + 1);
        reads_pending[slot_of(arid)]++;
      end

      // Write requests and data
      if (checking && awvalid && awready) begin
        burst = check_write_request(awid, awaddr, int'(awlen) + 1);
        aw_queue.push_back(burst);
        writes_unanswered[awid].push_back(burst);
        writes_open++;
      end
      if (checking && wvalid && wready) begin
        beat.strb = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
      end
      check_write_data();

      if (frame_width > 0)
        credit_history[cycle % HISTORY] = credit_now();
    end
  end

endmodule
