// ----------------------------------------------------------------------
// hdr_noc_model.sv
// NoC memory model behind the AXI4 master
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_noc_model (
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
  output logic         arready,

  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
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
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // ======================================================================
  // Window and settings
  // ======================================================================

  localparam logic [39:0] WINDOW_BASE  = 40'h00_8000_0000;
  localparam int          WINDOW_BEATS = 8192;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;
  localparam int          SLOTS        = 6;

  logic [255:0] memory [0:WINDOW_BEATS-1];

  int          round_trip       = 200;
  int          ar_ready_percent = 100;
  int          aw_ready_percent = 100;
  int          w_ready_percent  = 100;
  bit          interleave       = 1'b0;
  bit          honour_qos       = 1'b0;
  bit          reorder_writes   = 1'b0;
  int          write_latency    = 4;
  bit          ar_hold          = 1'b0;
  bit          wait_for_valid   = 1'b0;
  longint      w_stall_until    = 0;
  int          w_pause_beat     = -1;
  int          w_pause_cycles   = 64;
  longint      read_error_beat  = -1;
  longint      write_error_resp = -1;
  bit          enabled          = 1'b0;
  int unsigned random_state     = 32'h1234_5678;

  // Read latency and return order of a run. The spread is a percentage of
  // the round trip, drawn uniformly for each burst from its own seeded
  // sequence, so the other random settings draw as they did without it.
  int          latency_spread   = 0;
  bit          reorder_reads    = 1'b0;
  int unsigned latency_state    = 32'h2545_F491;

  // ======================================================================
  // Statistics read by the testbench
  // ======================================================================

  longint cycle             = 0;
  int     ar_count          = 0;
  int     aw_count          = 0;
  int     r_beat_count      = 0;
  int     w_beat_count      = 0;
  longint last_b_cycle      = 0;
  longint first_error_cycle = -1;
  longint stalled_w_cycles  = 0;

  // ======================================================================
  // Queues
  // ======================================================================

  typedef struct {
    logic [5:0]  id;
    int          slot;
    logic [3:0]  qos;
    logic [39:0] addr;
    int          beats;
    int          next_beat;
    longint      ready_cycle;
    longint      order;
  } read_burst_t;

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [5:0]  id;
    logic [1:0]  resp;
    longint      ready_cycle;
  } write_response_t;

  read_burst_t     read_list[$];
  write_burst_t    aw_queue[$];
  write_beat_t     w_queue[$];
  write_response_t b_queue[$];

  longint read_order      = 0;
  longint r_order         = -1;
  longint current_order   = -1;
  int     aw_beat         = 0;
  int     w_burst_beat    = 0;
  int     b_slot          = 0;
  int     response_number = -1;

  // ======================================================================
  // Helpers
  // ======================================================================

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned next_draw();
    latency_state ^= latency_state << 13;
    latency_state ^= latency_state >> 17;
    latency_state ^= latency_state << 5;
    return latency_state;
  endfunction

  function automatic int read_latency();
    int span;

    if (latency_spread <= 0)
      return round_trip;
    span = round_trip * latency_spread / 100;
    return maximum_of(1, round_trip - span + int'(next_draw() % (2 * span + 1)));
  endfunction

  function automatic int maximum_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1'b1;
    return (next_random() % 100) < percent;
  endfunction

  function automatic bit in_window(logic [39:0] addr, int bytes);
    return addr >= WINDOW_BASE && ({24'b0, addr} + bytes) <= ({24'b0, WINDOW_BASE} + WINDOW_BEATS * 32);
  endfunction

  // Writes outside the window are kept by beat address with a count, so
  // that a frame of any size can be checked beat by beat.
  typedef struct {
    int           count;
    logic [255:0] data;
  } outside_write_t;

  outside_write_t outside_writes [longint];

  // Memory outside the window reads as a hash of the address of each
  // 32-bit word, so that frames of any size need no stored input, unless
  // the beat has been written since.
  function automatic logic [31:0] generated_word(logic [39:0] addr);
    longint unsigned mixed;

    mixed = {24'b0, addr} + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed[31:0];
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] addr);
    logic [255:0] data;

    if (!in_window(addr, 32)) begin
      if (outside_writes.exists(longint'(addr >> 5)))
        return outside_writes[longint'(addr >> 5)].data;
      for (int w = 0; w < 8; w++)
        data[32*w +: 32] = generated_word(addr + 40'(4 * w));
      return data;
    end
    return memory[(addr - WINDOW_BASE) >> 5];
  endfunction

  function automatic void record_outside(logic [39:0] addr, write_beat_t data);
    longint         key;
    outside_write_t entry;

    key   = longint'(addr >> 5);
    entry = '{0, '0};
    if (outside_writes.exists(key))
      entry = outside_writes[key];
    entry.count++;
    for (int k = 0; k < 32; k++)
      if (data.strb[k])
        entry.data[8*k +: 8] = data.data[8*k +: 8];
    outside_writes[key] = entry;
  endfunction

  function automatic int slot_of(logic [5:0] id);
    return (id < 5) ? int'(id) : 5;
  endfunction

  function automatic int reads_open();
    return read_list.size();
  endfunction

  function automatic int find_read(longint order);
    foreach (read_list[i])
      if (read_list[i].order == order)
        return i;
    return -1;
  endfunction

  function automatic bit idle();
    return reads_open() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0;
  endfunction

  function automatic void frame_start();
    first_error_cycle = -1;
    stalled_w_cycles  = 0;
  endfunction

  // ======================================================================
  // Read data selection
  // ======================================================================

  // Returns the index in read_list of the burst that sends the next beat:
  // the burst in progress, else the oldest ready head of an ID with the
  // highest QoS, or a random ready head when beats of different IDs
  // interleave or bursts of different IDs are reordered. In issue order
  // only the oldest burst of all may send, which with a fixed round trip
  // is always the oldest ready head.
  function automatic int pick_read();
    int ready_heads[$];
    bit seen_slot [SLOTS];
    bit issue_order;
    int current;
    int best;

    issue_order = !interleave && !honour_qos && !reorder_reads;
    foreach (read_list[i]) begin
      if (issue_order && i > 0)
        break;
      if (!seen_slot[read_list[i].slot] && read_list[i].ready_cycle <= cycle)
        ready_heads.push_back(i);
      seen_slot[read_list[i].slot] = 1'b1;
    end
    if (ready_heads.size() == 0)
      return -1;
    if (interleave)
      return ready_heads[next_random() % ready_heads.size()];
    current = find_read(current_order);
    if (current >= 0 && read_list[current].next_beat > 0)
      return current;
    if (reorder_reads)
      return ready_heads[next_draw() % ready_heads.size()];
    best = ready_heads[0];
    if (honour_qos)
      foreach (ready_heads[i])
        if (read_list[ready_heads[i]].qos > read_list[best].qos)
          best = ready_heads[i];
    return best;
  endfunction

  function automatic int pick_response();
    int ready_entries[$];
    bit seen_id [64];

    if (b_queue.size() == 0)
      return -1;
    if (!reorder_writes)
      return (b_queue[0].ready_cycle <= cycle) ? 0 : -1;

    foreach (b_queue[i]) begin
      if (!seen_id[b_queue[i].id] && b_queue[i].ready_cycle <= cycle)
        ready_entries.push_back(i);
      seen_id[b_queue[i].id] = 1'b1;
    end
    if (ready_entries.size() == 0)
      return -1;
    return ready_entries[next_random() % ready_entries.size()];
  endfunction

  // ======================================================================
  // Write data
  // ======================================================================

  function automatic void apply_beat(write_burst_t burst, int beat, write_beat_t data);
    logic [39:0] addr;
    int          index;

    addr = burst.addr + 40'(beat * 32);
    if (!in_window(addr, 32)) begin
      record_outside(addr, data);
      return;
    end
    index = int'((addr - WINDOW_BASE) >> 5);
    for (int k = 0; k < 32; k++)
      if (data.strb[k])
        memory[index][8*k +: 8] = data.data[8*k +: 8];
  endfunction

  // A burst ends at its length or at an early WLAST, whichever comes first.
  function automatic void match_write_data();
    write_burst_t    burst;
    write_beat_t     beat;
    write_response_t response;
    bit              expected_last;

    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      burst = aw_queue[0];
      beat  = w_queue.pop_front();
      expected_last = (aw_beat == burst.beats - 1);
      apply_beat(burst, aw_beat, beat);
      aw_beat++;

      if (expected_last || beat.last) begin
        response_number++;
        response.id          = burst.id;
        response.resp        = (response_number == write_error_resp) ? SLVERR : OKAY;
        response.ready_cycle = cycle + write_latency - 1;
        b_queue.push_back(response);
        void'(aw_queue.pop_front());
        aw_beat = 0;
      end
    end
  endfunction

  // ======================================================================
  // Channel process
  // ======================================================================

  initial begin
    int setting;

    void'($value$plusargs("noc_round_trip=%d", round_trip));
    void'($value$plusargs("noc_spread=%d", latency_spread));
    if ($value$plusargs("noc_reorder=%d", setting))
      reorder_reads = (setting != 0);
    if ($value$plusargs("noc_seed=%d", setting))
      latency_state = 32'h2545_F491 ^ (setting * 32'h9E37_79B9);
    if (latency_state == 0)
      latency_state = 32'h2545_F491;
    if (round_trip != 200 || latency_spread != 0 || reorder_reads)
      $display("NoC model: read round trip %0d cycles, spread %0d%%, %s", round_trip, latency_spread,
               reorder_reads ? "bursts of different IDs reordered" : "bursts in issue order");
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    int              slot;
    int              index;
    read_burst_t     burst;
    write_burst_t    write_burst;
    write_beat_t     beat;
    write_response_t response;
    logic [39:0]     addr;

    if (!rst_n) begin
      read_list.delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_order         = -1;
      current_order   = -1;
      aw_beat         = 0;
      w_burst_beat    = 0;
      response_number = -1;

      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= OKAY;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= OKAY;
    end else begin
      if (wvalid && !wready && cycle < w_stall_until)
        stalled_w_cycles++;

      // Write responses
      if (bvalid && bready) begin
        response = b_queue[b_slot];
        b_queue.delete(b_slot);
        last_b_cycle = cycle;
        if (response.resp != OKAY && first_error_cycle < 0)
          first_error_cycle = cycle;
      end

      // Read data
      if (rvalid && rready) begin
        index = find_read(r_order);
        burst = read_list[index];
        burst.next_beat++;
        if (burst.next_beat < burst.beats)
          read_list[index] = burst;
        else
          read_list.delete(index);
        r_beat_count++;
        if (rresp != OKAY && first_error_cycle < 0)
          first_error_cycle = cycle;
      end

      // Read requests
      if (enabled && arvalid && arready) begin
        burst.id          = arid;
        burst.slot        = slot_of(arid);
        burst.qos         = arqos;
        burst.addr        = araddr;
        burst.beats       = int'(arlen) + 1;
        burst.next_beat   = 0;
        burst.ready_cycle = cycle + read_latency() - 1;
        burst.order       = read_order++;
        read_list.push_back(burst);
        ar_count++;
      end

      // Write requests and data
      if (enabled && awvalid && awready) begin
        write_burst.id    = awid;
        write_burst.addr  = awaddr;
        write_burst.beats = int'(awlen) + 1;
        aw_queue.push_back(write_burst);
        aw_count++;
      end
      if (enabled && wvalid && wready) begin
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
        w_beat_count++;

        // Pause inside a burst, with its first beats taken and the rest held
        if (w_burst_beat == w_pause_beat && !wlast)
          w_stall_until = cycle + w_pause_cycles;
        w_burst_beat = wlast ? 0 : w_burst_beat + 1;
      end
      match_write_data();

      // Next read beat
      if (!rvalid || rready) begin
        index = pick_read();
        if (index >= 0) begin
          burst = read_list[index];
          addr  = burst.addr + 40'(burst.next_beat * 32);
          r_order       = burst.order;
          current_order = burst.order;
          rvalid <= 1'b1;
          rid    <= burst.id;
          rdata  <= read_beat(addr);
          rlast  <= (burst.next_beat == burst.beats - 1);
          rresp  <= (r_beat_count == read_error_beat) ? SLVERR : OKAY;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // Next write response
      if (!bvalid || bready) begin
        slot = pick_response();
        if (slot >= 0) begin
          b_slot = slot;
          bvalid <= 1'b1;
          bid    <= b_queue[slot].id;
          bresp  <= b_queue[slot].resp;
        end else
          bvalid <= 1'b0;
      end

      // Ready back-pressure. AXI4 lets a subordinate wait for VALID before
      // it raises READY, so READY may also come only in the cycle after a
      // VALID that is still waiting.
      arready <= enabled && !ar_hold && chance(ar_ready_percent) &&
                 (!wait_for_valid || (arvalid && !arready));
      awready <= enabled && chance(aw_ready_percent) && (!wait_for_valid || (awvalid && !awready));
      wready  <= enabled && cycle >= w_stall_until && chance(w_ready_percent) &&
                 (!wait_for_valid || (wvalid && !wready));
    end
  end

endmodule
