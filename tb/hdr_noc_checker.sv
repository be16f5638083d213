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
  localparam int          MAX_TILES    = 8192;
  localparam int          SLOTS        = 6;

  localparam int          RAW_LIMIT    = 16;
  localparam int          ABOVE_LIMIT  = 16;
  localparam int          STRIP_LIMIT  = 72;
  localparam int          COMP_LIMIT   = 256;
  localparam int          WRITE_LIMIT  = 32;

  bit     checking   = 1'b0;
  longint stop_cycle = -1;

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

  longint cycle         = 0;
  int     errors        = 0;
  int     raw_reads     = 0;
  int     above_reads   = 0;
  int     hdr_writes    = 0;
  int     luma_writes   = 0;
  int     vector_writes = 0;
  int     hdr_responses = 0;
  int     hdr_written [MAX_TILES];
  bit     luma_done   [MAX_TILES];

  // ======================================================================
  // Outstanding requests
  // ======================================================================

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    int          tile;
  } write_burst_t;

  typedef struct {
    logic [31:0] strb;
    logic        last;
  } write_beat_t;

  int           reads_pending [SLOTS];
  int           writes_open = 0;
  write_burst_t writes_unanswered [64][$];
  write_burst_t aw_queue[$];
  write_beat_t  w_queue[$];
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

  function automatic bit in_window(logic [39:0] addr, int bytes);
    return addr >= WINDOW_BASE && ({24'b0, addr} + bytes) <= ({24'b0, WINDOW_BASE} + WINDOW_BEATS * 32);
  endfunction

  function automatic bit in_buffer(logic [39:0] addr, int bytes, logic [39:0] base, int size);
    return addr >= base && ({24'b0, addr} + bytes) <= ({24'b0, base} + size);
  endfunction

  function automatic int half_height();
    return (frame_height + 1) / 2;
  endfunction

  function automatic logic [39:0] luma_tile_addr(int tile);
    int tx;
    int ty;
    tx = tile % frame_width;
    ty = tile / frame_width;
    return luma_cur_base + 40'((tx * half_height() + (ty >> 1)) * 32);
  endfunction

  function automatic int slot_of(logic [5:0] id);
    return (id < 5) ? int'(id) : 5;
  endfunction

  function automatic bit overlaps(logic [39:0] a, int a_bytes, logic [39:0] b, int b_bytes);
    return ({24'b0, a} < {24'b0, b} + b_bytes) && ({24'b0, b} < {24'b0, a} + a_bytes);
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

    raw_reads     = 0;
    above_reads   = 0;
    hdr_writes    = 0;
    luma_writes   = 0;
    vector_writes = 0;
    hdr_responses = 0;
    stop_cycle    = -1;
    for (int t = 0; t < MAX_TILES; t++) begin
      hdr_written[t] = 0;
      luma_done[t]   = 1'b0;
    end
  endfunction

  // ======================================================================
  // Read request checks
  // ======================================================================

  function automatic void check_read_request(logic [5:0] id, logic [39:0] addr, int beats);
    int          tiles;
    int          tile;
    int          bytes;
    logic [39:0] expected;

    tiles = frame_width * frame_height;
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
    if (!in_window(addr, bytes))
      error($sformatf("read of %0d beats at %h outside the memory window", beats, addr));
    if (stop_cycle >= 0 && ar_valid_since > stop_cycle)
      error($sformatf("read request at %h after the stop", addr));

    for (int i = 0; i < 64; i++)
      for (int j = 0; j < writes_unanswered[i].size(); j++)
        if (overlaps(addr, bytes, writes_unanswered[i][j].addr, writes_unanswered[i][j].beats * 32))
          error($sformatf("read at %h before the write response of the write at %h", addr,
                          writes_unanswered[i][j].addr));

    case (id)
      6'd0: begin
        expected = raw_cur_base + 40'(raw_reads * 128);
        if (beats != 4)
          error($sformatf("raw tile read of %0d beats", beats));
        if (raw_reads >= tiles)
          error($sformatf("raw tile read %0d beyond the frame", raw_reads));
        else if (addr != expected)
          error($sformatf("raw tile read %0d at %h, expected %h", raw_reads, addr, expected));
        raw_reads++;
        if (reads_pending[0] >= RAW_LIMIT)
          error($sformatf("more than %0d raw tile reads outstanding", RAW_LIMIT));
      end
      6'd1: begin
        tile = frame_width + above_reads;
        if (beats != 1)
          error($sformatf("luma above read of %0d beats", beats));
        if (tile >= tiles)
          error($sformatf("luma above read %0d beyond the frame", above_reads));
        else begin
          expected = luma_tile_addr(tile - frame_width);
          if (addr != expected)
            error($sformatf("luma above read for tile %0d at %h, expected %h", tile, addr, expected));
          if (!luma_done[tile - frame_width])
            error($sformatf("luma above read for tile %0d before the write response of tile %0d", tile,
                            tile - frame_width));
        end
        above_reads++;
        if (reads_pending[1] >= ABOVE_LIMIT)
          error($sformatf("more than %0d luma above reads outstanding", ABOVE_LIMIT));
      end
      6'd2: begin
        if (beats > 8)
          error($sformatf("window strip read of %0d beats", beats));
        if (!in_buffer(addr, bytes, luma_prev_base, frame_width * half_height() * 32))
          error($sformatf("window strip read at %h outside the previous luma plane", addr));
        if (reads_pending[2] >= STRIP_LIMIT)
          error($sformatf("more than %0d window strip reads outstanding", STRIP_LIMIT));
      end
      6'd3: begin
        if (beats > 16)
          error($sformatf("previous vector read of %0d beats", beats));
        if (!in_buffer(addr, bytes, vec_prev_base, tiles * 4))
          error($sformatf("previous vector read at %h outside the previous vectors", addr));
      end
      6'd4: begin
        if (beats != 1)
          error($sformatf("compensation read of %0d beats", beats));
        if (!in_buffer(addr, bytes, raw_prev_base, tiles * 128))
          error($sformatf("compensation read at %h outside the previous raw frame", addr));
        if (reads_pending[4] >= COMP_LIMIT)
          error($sformatf("more than %0d compensation reads outstanding", COMP_LIMIT));
      end
      default:
        error($sformatf("read on unknown ID %0d", id));
    endcase
  endfunction

  // ======================================================================
  // Write request checks
  // ======================================================================

  function automatic int check_write_request(logic [5:0] id, logic [39:0] addr, int beats);
    int          tiles;
    int          tile;
    logic [39:0] expected;

    tiles = frame_width * frame_height;
    tile  = -1;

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
    if (!in_window(addr, beats * 32))
      error($sformatf("write of %0d beats at %h outside the memory window", beats, addr));
    if (stop_cycle >= 0 && aw_valid_since > stop_cycle && w_queue.size() == 0)
      error($sformatf("write request at %h after the stop", addr));
    if (writes_open >= WRITE_LIMIT)
      error($sformatf("more than %0d write bursts outstanding", WRITE_LIMIT));

    case (id)
      6'd0: begin
        tile     = hdr_writes;
        expected = hdr_out_base + 40'(tile * 128);
        if (beats != 4)
          error($sformatf("HDR write of %0d beats", beats));
        if (tile >= tiles)
          error($sformatf("HDR write %0d beyond the frame", tile));
        else if (addr != expected)
          error($sformatf("HDR write %0d at %h, expected %h", tile, addr, expected));
        else
          hdr_written[tile]++;
        hdr_writes++;
      end
      6'd1: begin
        tile = luma_writes;
        if (beats != 1)
          error($sformatf("luma write of %0d beats", beats));
        if (tile >= tiles)
          error($sformatf("luma write %0d beyond the frame", tile));
        else begin
          expected = luma_tile_addr(tile);
          if (addr != expected)
            error($sformatf("luma write of tile %0d at %h, expected %h", tile, addr, expected));
        end
        luma_writes++;
      end
      6'd2: begin
        expected = vec_cur_base + 40'(vector_writes * 32);
        if (beats != 1)
          error($sformatf("vector write of %0d beats", beats));
        if (vector_writes * 8 >= tiles)
          error($sformatf("vector write %0d beyond the frame", vector_writes));
        else if (addr != expected)
          error($sformatf("vector write %0d at %h, expected %h", vector_writes, addr, expected));
        vector_writes++;
      end
      default:
        error($sformatf("write on unknown ID %0d", id));
    endcase

    return tile;
  endfunction

  function automatic void check_strobe(write_burst_t burst, logic [31:0] strb);
    logic [31:0] expected;

    expected = '1;
    if (burst.id == 6'd1 && burst.tile >= 0)
      expected = ((burst.tile / frame_width) % 2 == 0) ? 32'h0000_FFFF : 32'hFFFF_0000;
    if (strb != expected)
      error($sformatf("WSTRB %h on ID %0d at %h, expected %h", strb, burst.id, burst.addr, expected));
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
    int           tile;
    write_burst_t burst;
    write_beat_t  beat;

    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++)
        reads_pending[s] = 0;
      for (int i = 0; i < 64; i++)
        writes_unanswered[i].delete();
      aw_queue.delete();
      w_queue.delete();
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

      if (arvalid && !ar_waiting)
        ar_valid_since = cycle;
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
          if (burst.id == 6'd1 && burst.tile >= 0 && burst.tile < MAX_TILES)
            luma_done[burst.tile] = 1'b1;
        end
        if (bid == 6'd0)
          hdr_responses++;
      end

      // Last read beats
      if (rvalid && rready && rlast)
        reads_pending[slot_of(rid)]--;

      // Read requests
      if (checking && arvalid && arready) begin
        check_read_request(arid, araddr, int'(arlen) + 1);
        reads_pending[slot_of(arid)]++;
      end

      // Write requests and data
      if (checking && awvalid && awready) begin
        tile = check_write_request(awid, awaddr, int'(awlen) + 1);
        burst.id    = awid;
        burst.addr  = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.tile  = tile;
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
    end
  end

endmodule
