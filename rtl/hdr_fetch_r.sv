// ----------------------------------------------------------------------
// hdr_fetch_r.sv
// Read response register, skid queue and steering
// ----------------------------------------------------------------------

module hdr_fetch_r (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              scan_en,
  input  logic              setup,
  input  logic              discard,
  input  logic [9:0]        height,
  input  logic [9:0]        width_m1,
  input  logic [9:0]        pairs,
  input  logic [6:0]        row_beats,

  // AXI4 R
  input  logic [5:0]        m_axi_rid,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,

  // Streams
  output logic              raw_valid,
  output logic [255:0]      raw_data,
  input  logic              raw_ready,
  output logic              above_valid,
  output logic [127:0]      above_data,
  input  logic              above_ready,
  output logic              win_valid,
  output logic [255:0]      win_data,
  output logic [4:0]        win_strip,
  output logic [3:0]        win_trow,
  output logic              win_last,
  input  logic              win_ready,
  output logic              pvec_valid,
  output logic [255:0]      pvec_data,
  output logic [1:0]        pvec_macro,
  output logic [6:0]        pvec_beat,
  output logic              pvec_last,
  input  logic              pvec_ready,
  output logic              cdat_valid,
  output logic [255:0]      cdat_data,
  input  logic              cdat_ready,

  // Accounting
  output logic              burst_done,
  output logic              resp_error
);

  localparam logic [2:0] ID_RAW   = 3'd0;
  localparam logic [2:0] ID_ABOVE = 3'd1;
  localparam logic [2:0] ID_WIN   = 3'd2;
  localparam logic [2:0] ID_PVEC  = 3'd3;
  localparam logic [2:0] ID_COMP  = 3'd4;

  localparam int TAG_WIDTH = 3 + 7 + 4 + 1;

  // ====================================================================
  // Pin register
  // ====================================================================

  logic         pin_valid;
  logic [2:0]   pin_id;
  logic         pin_last;
  logic         pin_error;
  logic [255:0] pin_data;
  logic         pin_gclk;

  hdr_cg u_cg_pin (
    .clk     (clk),
    .en      (m_axi_rvalid & m_axi_rready),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pin_gclk)
  );

  always_ff @(posedge pin_gclk) begin
    pin_data <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pin_valid <= 1'b0;
      pin_id    <= 3'd0;
      pin_last  <= 1'b0;
      pin_error <= 1'b0;
    end else begin
      pin_valid <= m_axi_rvalid & m_axi_rready;
      pin_id    <= m_axi_rid[2:0];
      pin_last  <= m_axi_rlast;
      pin_error <= (m_axi_rresp != 2'b00);
    end
  end

  assign burst_done = pin_valid & pin_last;
  assign resp_error = pin_valid & pin_error;

  // ====================================================================
  // Window strip tags
  // ====================================================================

  // Beats of ID 2 return in strip order, so the response side walks the
  // same strips as the requests instead of queueing a tag per burst.
  logic [2:0] strip_beat;
  logic [3:0] strip_trow;
  logic [4:0] strip_slot;
  logic [9:0] strip_column;
  logic       strip_pass_step;
  logic [2:0] strip_last_beat;
  logic [3:0] strip_trow_first;
  logic       win_beat;
  logic       win_beat_last;
  logic [3:0] win_beat_trow;

  assign win_beat        = pin_valid & (pin_id == ID_WIN);
  assign win_beat_last   = (strip_beat == strip_last_beat);
  assign win_beat_trow   = (strip_beat == 3'd0) ? strip_trow_first : strip_trow;
  assign strip_pass_step = win_beat & win_beat_last & (strip_column == width_m1);

  always_ff @(posedge clk) begin
    if (clear | setup) begin
      strip_beat   <= 3'd0;
      strip_trow   <= 4'd0;
      strip_slot   <= 5'd0;
      strip_column <= 10'd0;
    end else if (win_beat) begin
      strip_trow <= win_beat_trow + 4'd2;
      if (win_beat_last) begin
        strip_beat <= 3'd0;
        strip_slot <= strip_slot + 5'd1;
        if (strip_column == width_m1) begin
          strip_column <= 10'd0;
        end else begin
          strip_column <= strip_column + 10'd1;
        end
      end else begin
        strip_beat <= strip_beat + 3'd1;
      end
    end
  end

  hdr_fetch_strip u_strip_pass (
    .clk        (clk),
    .rst        (clear),
    .setup      (setup),
    .step       (strip_pass_step),
    .pairs      (pairs),
    .pair_lo    (),
    .last_beat  (strip_last_beat),
    .trow_first (strip_trow_first)
  );

  // ====================================================================
  // Previous vector tags
  // ====================================================================

  // Beats of ID 3 also return in request order
  logic [1:0] vec_macro;
  logic [6:0] vec_beat;
  logic       vec_last;

  hdr_fetch_vwalk u_pvec_walk (
    .clk       (clk),
    .rst       (clear),
    .setup     (setup),
    .step      (pin_valid & (pin_id == ID_PVEC)),
    .height    (height),
    .row_beats (row_beats),
    .row       (),
    .macro     (vec_macro),
    .beat      (vec_beat),
    .last      (vec_last),
    .pass_end  (),
    .done      ()
  );

  // ====================================================================
  // Skid queue
  // ====================================================================

  // Three entries cover the registered RREADY: one beat in the pin
  // register, one accepted in this cycle and one in the next.
  logic [TAG_WIDTH-1:0] push_tag;
  logic [TAG_WIDTH-1:0] entry_tag  [3];
  logic [255:0]         entry_data [3];
  logic [2:0]           entry_gclk;
  logic [1:0]           wr_ptr;
  logic [1:0]           rd_ptr;
  logic [1:0]           count;
  logic [2:0]           count_next;
  logic                 head_valid;
  logic [TAG_WIDTH-1:0] head_tag;
  logic [255:0]         head_data;
  logic [2:0]           head_id;
  logic                 take;

  // The window and vector fields share the tag
  assign push_tag = (pin_id == ID_WIN) ? {pin_id, 2'd0, strip_slot, win_beat_trow, win_beat_last}
                                       : {pin_id, vec_beat, 2'd0, vec_macro, vec_last};

  for (genvar i = 0; i < 3; i++) begin : g_entry
    hdr_cg u_cg_entry (
      .clk     (clk),
      .en      (pin_valid & (wr_ptr == 2'(i))),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (entry_gclk[i])
    );

    logic [255:0]         data;
    logic [TAG_WIDTH-1:0] tag;

    always_ff @(posedge entry_gclk[i]) begin
      data <= pin_data;
      tag  <= push_tag;
    end

    assign entry_data[i] = data;
    assign entry_tag[i]  = tag;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_ptr       <= 2'd0;
      rd_ptr       <= 2'd0;
      count        <= 2'd0;
      m_axi_rready <= 1'b0;
    end else begin
      if (pin_valid) begin
        wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (take) begin
        rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
      end
      count        <= 2'(count_next);
      m_axi_rready <= (count_next + 3'(m_axi_rready) <= 3'd2);
    end
  end

  assign count_next = 3'(count) + 3'(pin_valid) - 3'(take);

  // ====================================================================
  // Steering
  // ====================================================================

  assign head_valid = (count != 2'd0);
  // The pointer never reaches 3; the guard keeps that read defined.
  assign head_tag   = (rd_ptr == 2'd3) ? '0 : entry_tag[rd_ptr];
  assign head_data  = (rd_ptr == 2'd3) ? '0 : entry_data[rd_ptr];
  assign head_id    = head_tag[14:12];

  assign raw_valid   = head_valid & ~discard & (head_id == ID_RAW);
  assign above_valid = head_valid & ~discard & (head_id == ID_ABOVE);
  assign win_valid   = head_valid & ~discard & (head_id == ID_WIN);
  assign pvec_valid  = head_valid & ~discard & (head_id == ID_PVEC);
  assign cdat_valid  = head_valid & ~discard & (head_id == ID_COMP);

  // Beats of a stopped frame and of unknown IDs are dropped
  always_comb begin
    case (head_id)
      ID_RAW:   take = head_valid & (discard | raw_ready);
      ID_ABOVE: take = head_valid & (discard | above_ready);
      ID_WIN:   take = head_valid & (discard | win_ready);
      ID_PVEC:  take = head_valid & (discard | pvec_ready);
      ID_COMP:  take = head_valid & (discard | cdat_ready);
      default:  take = head_valid;
    endcase
  end

  assign raw_data   = head_data;
  assign win_data   = head_data;
  assign pvec_data  = head_data;
  assign cdat_data  = head_data;
  assign above_data = head_data[255:128];
  assign win_strip  = head_tag[9:5];
  assign win_trow   = head_tag[4:1];
  assign win_last   = head_tag[0];
  assign pvec_beat  = head_tag[11:5];
  assign pvec_macro = head_tag[2:1];
  assign pvec_last  = head_tag[0];

endmodule
