// ----------------------------------------------------------------------
// hdr_me_cand.sv
// Candidate generation and window addressing
// ----------------------------------------------------------------------

module hdr_me_cand (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [15:0]  cfg_seed,
  input  logic         tile_start,
  input  logic [4:0]   slot,
  input  logic [4:0]   slot_next,
  input  logic         fire_valid,
  input  logic [2:0]   fire_index,
  input  logic         fire_half,
  input  logic [9:0]   next_tx,
  input  logic [9:0]   next_ty,
  input  logic [8:0]   next_pass,
  input  logic         next_lower,
  input  logic [3:0]   next_group,
  input  logic [1:0]   next_row_mod3,
  input  logic         tile_tx0,
  input  logic         tile_ty0,
  input  logic         tile_lower,
  input  logic         tile_two_rows,
  input  logic         tile_done,
  input  logic         prep_go,
  output logic         prep_busy,
  output logic         prep_done,
  output logic         prev_a_en,
  output logic [1:0]   prev_a_macro,
  output logic [7:0]   prev_a_word,
  output logic         prev_b_en,
  output logic [1:0]   prev_b_macro,
  output logic [7:0]   prev_b_word,
  output logic         cur_en,
  output logic         cur_macro,
  output logic [7:0]   cur_word,
  input  logic [127:0] prev_a_data,
  input  logic [127:0] prev_b_data,
  input  logic [127:0] cur_data,
  input  logic [15:0]  best_vec,
  output logic [15:0]  nbr_vec,
  output logic         nbr_self,
  output logic         issue_valid,
  output logic [2:0]   issue_index,
  output logic         issue_half,
  output logic [15:0]  issue_vec,
  output logic [55:0]  issue_addr,
  output logic [7:0]   issue_row_sel,
  output logic [31:0]  issue_lane_sel
);

  localparam logic [2:0] PREP_IDLE  = 3'd0;
  localparam logic [2:0] PREP_READ0 = 3'd1;
  localparam logic [2:0] PREP_READ1 = 3'd2;
  localparam logic [2:0] PREP_TAKE0 = 3'd3;
  localparam logic [2:0] PREP_TAKE1 = 3'd4;

  localparam logic [4:0] SLOT_LEFT = 5'd10;

  // ----------------------------------------------------------------------
  // Vector helpers
  // ----------------------------------------------------------------------

  function automatic logic [15:0] clip_vector(input logic [15:0] vector);
    logic signed [7:0] dx;
    logic signed [7:0] dy;
    dx = vector[7:0];
    dy = vector[15:8];
    if (dx > 8'sd48) begin
      dx = 8'sd48;
    end else if (dx < -8'sd48) begin
      dx = -8'sd48;
    end
    if (dy > 8'sd24) begin
      dy = 8'sd24;
    end else if (dy < -8'sd24) begin
      dy = -8'sd24;
    end
    return {dy, dx};
  endfunction

  function automatic logic [15:0] add_vectors(input logic [15:0] a, input logic [15:0] b);
    return {a[15:8] + b[15:8], a[7:0] + b[7:0]};
  endfunction

  function automatic logic [15:0] lane_vector(input logic [127:0] word, input logic [1:0] lane);
    return word[32*lane +: 16];
  endfunction

  // Random update table, {dy, dx}
  function automatic logic [15:0] update_vector(input logic [2:0] code);
    case (code)
      3'd0:    return {8'sd0,  8'sd1};
      3'd1:    return {8'sd0, -8'sd1};
      3'd2:    return {8'sd1,  8'sd0};
      3'd3:    return {-8'sd1, 8'sd0};
      3'd4:    return {8'sd0,  8'sd2};
      3'd5:    return {8'sd0, -8'sd2};
      3'd6:    return {8'sd2,  8'sd0};
      default: return {-8'sd2, 8'sd0};
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Next tile position
  // ----------------------------------------------------------------------

  logic [9:0] width_last;
  logic [9:0] height_last;
  logic       next_tx0;
  logic       next_ty0;
  logic       next_tx_last;
  logic       next_ty_last;
  logic [9:0] next_tx_right;
  logic [9:0] next_tx_left;

  assign width_last    = cfg_width - 10'd1;
  assign height_last   = cfg_height - 10'd1;
  assign next_tx0      = (next_tx == 10'd0);
  assign next_ty0      = (next_ty == 10'd0);
  assign next_tx_last  = (next_tx == width_last);
  assign next_ty_last  = (next_ty == height_last);
  assign next_tx_right = next_tx + 10'd1;
  assign next_tx_left  = next_tx - 10'd1;

  // ----------------------------------------------------------------------
  // Candidate fetch from the vector store
  // ----------------------------------------------------------------------

  logic [2:0]  prep_state;
  logic [15:0] cand_s1;
  logic [15:0] cand_s2;
  logic [15:0] cand_t0;
  logic [15:0] cand_t1;
  logic [15:0] cand_t2;
  logic [15:0] cand_nbr;
  logic        prep_take;
  logic        cand_gclk;
  logic [15:0] back_two;
  logic [15:0] back_three;
  logic        back_gclk;

  assign prep_busy = (prep_state != PREP_IDLE);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      prep_state <= PREP_IDLE;
      prep_done  <= 1'b0;
    end else begin
      if (tile_start) begin
        prep_done <= 1'b0;
      end
      case (prep_state)
        PREP_IDLE: begin
          if (prep_go) begin
            prep_state <= PREP_READ0;
          end
        end
        PREP_READ0: prep_state <= PREP_READ1;
        PREP_READ1: prep_state <= PREP_TAKE0;
        PREP_TAKE0: prep_state <= PREP_TAKE1;
        default: begin
          prep_state <= PREP_IDLE;
          prep_done  <= 1'b1;
        end
      endcase
    end
  end

  // Read 0 serves T0, T1 and S1, read 1 serves T2 and S2. Reads outside
  // the frame go ahead anyway and their data is dropped, which keeps the
  // macro enables off the configuration compares. Only an upper tile
  // reads the current-frame row above its pass, from the macro that the
  // pass before wrote.
  assign prev_a_en    = (prep_state == PREP_READ0);
  assign prev_a_macro = next_row_mod3;
  assign prev_a_word  = next_tx[9:2];
  assign prev_b_en    = (prep_state == PREP_READ0) || (prep_state == PREP_READ1);
  assign prev_b_macro = (next_row_mod3 == 2'd2) ? 2'd0 : next_row_mod3 + 2'd1;
  assign prev_b_word  = (prep_state == PREP_READ0) ? next_tx_right[9:2] : next_tx_left[9:2];
  assign cur_en       = ((prep_state == PREP_READ0) || (prep_state == PREP_READ1)) && !next_lower;
  assign cur_macro    = !next_pass[0];
  assign cur_word     = (prep_state == PREP_READ0) ? next_tx_left[9:2] : next_tx_right[9:2];

  // The last two best vectors, shifted at tile_done. During the
  // candidate fetch of tile t they hold Vc(t-2) and Vc(t-3), the left and
  // upper-left tiles of a lower tile. The compare register cannot serve,
  // since tile t-1's first candidate replaces it before the fetch.
  hdr_cg u_cg_back (
    .clk     (clk),
    .en      (tile_done),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (back_gclk)
  );

  always_ff @(posedge back_gclk) begin
    if (tile_done) begin
      back_two   <= best_vec;
      back_three <= back_two;
    end
  end

  assign prep_take = (prep_state == PREP_TAKE0) || (prep_state == PREP_TAKE1);

  hdr_cg u_cg_cand (
    .clk     (clk),
    .en      (prep_take),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (cand_gclk)
  );

  // Current-frame vectors are clipped candidates already, so only the
  // previous-frame ones pass through the clip.
  always_ff @(posedge cand_gclk) begin
    if (prep_state == PREP_TAKE0) begin
      cand_t0 <= clip_vector(lane_vector(prev_a_data, next_tx[1:0]));
      cand_t1 <= (next_tx_last || next_ty_last) ? 16'd0 : clip_vector(lane_vector(prev_b_data, next_tx_right[1:0]));
      if (next_lower) begin
        cand_s1 <= next_tx0 ? 16'd0 : back_three;
      end else begin
        cand_s1 <= (next_tx0 || next_ty0) ? 16'd0 : lane_vector(cur_data, next_tx_left[1:0]);
      end
    end
    if (prep_state == PREP_TAKE1) begin
      cand_t2  <= (next_tx0 || next_ty_last) ? 16'd0 : clip_vector(lane_vector(prev_b_data, next_tx_left[1:0]));
      if (next_lower) begin
        cand_s2 <= next_tx0 ? 16'd0 : back_two;
      end else begin
        cand_s2 <= (next_tx_last || next_ty0) ? 16'd0 : lane_vector(cur_data, next_tx_right[1:0]);
      end
      cand_nbr <= lane_vector(cur_data, 2'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Tile constants
  // ----------------------------------------------------------------------

  logic [3:0]        ref_group;
  logic [9:0]        tiles_right;
  logic [9:0]        rows_left;
  logic [7:0]        left_offset;
  logic [7:0]        right_offset;
  logic [5:0]        row_offset;
  logic              const_gclk;

  logic              tile_left_zero;
  logic signed [7:0] tile_lo_x;
  logic signed [7:0] tile_hi_x;
  logic [3:0]        tile_group_left;
  logic [3:0]        tile_group_right;
  logic [6:0]        tile_col_offset;
  logic signed [7:0] tile_lo_y0;
  logic signed [7:0] tile_lo_y1;
  logic signed [7:0] tile_hi_y0;
  logic signed [7:0] tile_hi_y1;
  logic [5:0]        tile_row_y0;
  logic [5:0]        tile_row_y1;
  logic [5:0]        tile_row_top;
  logic [5:0]        tile_row_bottom;

  // Group of the strip pair seven pairs left of the tile's own pair
  assign ref_group    = next_group - 4'd7;
  assign tiles_right  = width_last - next_tx;
  assign rows_left    = cfg_height - next_ty;
  assign left_offset  = 8'd56 - {next_tx[5:0], 2'b00} + {5'd0, next_tx[0], 2'b00};
  assign right_offset = {tiles_right[5:0], 2'b00} + 8'd52 + {5'd0, next_tx[0], 2'b00};

  // Window row of the support's first row at dy = 0. The window of a pass
  // starts 32 rows above its upper tile row.
  assign row_offset = next_lower ? 6'd32 : 6'd28;

  hdr_cg u_cg_const (
    .clk     (clk),
    .en      (tile_start),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (const_gclk)
  );

  always_ff @(posedge const_gclk) begin
    if (tile_start) begin
      tile_left_zero   <= next_tx0 && !next_lower;
      tile_lo_x        <= (next_tx > 10'd16) ? -8'sd64 : 8'sd4 - $signed({1'b0, next_tx[4:0], 2'b00});
      tile_hi_x        <= (tiles_right > 10'd15) ? 8'sd63 : $signed({2'b00, tiles_right[3:0], 2'b00});
      tile_group_left  <= ref_group + {1'b0, left_offset[5:3]};
      tile_group_right <= ref_group + right_offset[6:3];
      tile_col_offset  <= {ref_group, 3'b000} + 7'd52 + {4'd0, next_tx[0], 2'b00};
      tile_lo_y0       <= (next_ty > 10'd8) ? -8'sd32 : 8'sd4 - $signed({2'b00, next_ty[3:0], 2'b00});
      tile_lo_y1       <= (next_ty > 10'd8) ? -8'sd36 : 8'sd0 - $signed({2'b00, next_ty[3:0], 2'b00});
      tile_hi_y0       <= (rows_left > 10'd7) ? 8'sd31 : $signed({3'b000, rows_left[2:0], 2'b00});
      tile_hi_y1       <= (rows_left > 10'd7) ? 8'sd27 : $signed({3'b000, rows_left[2:0], 2'b00}) - 8'sd4;
      tile_row_y0      <= row_offset;
      tile_row_y1      <= row_offset + 6'd4;
      tile_row_top     <= 6'd32 - {next_pass[2:0], 3'b000};
      tile_row_bottom  <= {rows_left[3:0], 2'b00} + row_offset;
    end
  end

  // ----------------------------------------------------------------------
  // Update generator
  // ----------------------------------------------------------------------

  logic [15:0] lfsr;
  logic        lfsr_fresh;
  logic [15:0] update_0;
  logic [15:0] update_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr       <= 16'd1;
      lfsr_fresh <= 1'b0;
    end else if (frame_start) begin
      lfsr       <= (cfg_seed == 16'd0) ? 16'd1 : cfg_seed;
      lfsr_fresh <= 1'b1;
    end else if (tile_start) begin
      lfsr_fresh <= 1'b0;
      if (!lfsr_fresh) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  end

  assign update_0 = update_vector(lfsr[2:0]);
  assign update_1 = update_vector(lfsr[5:3]);

  // ----------------------------------------------------------------------
  // Candidate order
  // ----------------------------------------------------------------------

  logic [15:0] cand_s0;
  logic [15:0] cand_u0;
  logic [15:0] cand_u1;
  logic [15:0] vec_q;
  logic        slot_left;

  assign slot_left = fire_valid && (slot == SLOT_LEFT);
  assign cand_s0   = tile_left_zero ? 16'd0 : best_vec;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_u0  <= '0;
      cand_u1  <= '0;
      nbr_vec  <= '0;
      nbr_self <= 1'b0;
      vec_q    <= '0;
    end else begin
      if (fire_valid && (slot == 5'd0)) begin
        cand_u0 <= clip_vector(add_vectors(cand_s2, update_0));
      end
      // The neighbour is the left tile, two back in a pass of two rows,
      // or at column 0 the tile above, one back for a lower tile.
      if (slot_left) begin
        cand_u1  <= clip_vector(add_vectors(cand_s0, update_1));
        nbr_self <= tile_tx0 && tile_ty0;
        if (tile_tx0) begin
          nbr_vec <= tile_lower ? best_vec : cand_nbr;
        end else begin
          nbr_vec <= tile_two_rows ? back_two : best_vec;
        end
      end
      case (slot_next[4:1])
        4'd0:    vec_q <= cand_s1;
        4'd1:    vec_q <= cand_s2;
        4'd2:    vec_q <= cand_t0;
        4'd3:    vec_q <= cand_t1;
        4'd4:    vec_q <= cand_t2;
        4'd5:    vec_q <= cand_s0;
        4'd6:    vec_q <= cand_u1;
        default: vec_q <= cand_u0;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Frame edge clamps
  // ----------------------------------------------------------------------

  logic [15:0]       stage_vec;
  logic signed [7:0] stage_dx;
  logic signed [7:0] stage_dy;
  logic signed [7:0] lo_y;
  logic signed [7:0] hi_y;
  logic              row_top;
  logic              row_bottom;
  logic signed [7:0] dy_minus_lo;
  logic signed [7:0] dy_minus_hi;
  logic              col_left;
  logic              col_right;
  logic signed [7:0] dx_minus_lo;
  logic signed [7:0] dx_minus_hi;
  logic [6:0]        col_sum;
  logic [5:0]        row_sum;

  // The left candidate comes straight from the compare stage, which
  // closes the 11-cycle loop.
  assign stage_vec = (slot == SLOT_LEFT) ? cand_s0 : vec_q;
  assign stage_dx  = stage_vec[7:0];
  assign stage_dy  = stage_vec[15:8];

  assign lo_y        = fire_half ? tile_lo_y1 : tile_lo_y0;
  assign hi_y        = fire_half ? tile_hi_y1 : tile_hi_y0;
  assign row_sum     = stage_dy[5:0] + (fire_half ? tile_row_y1 : tile_row_y0);
  assign row_top     = (stage_dy < lo_y);
  assign row_bottom  = (stage_dy > hi_y);
  assign dy_minus_lo = stage_dy - lo_y;
  assign dy_minus_hi = stage_dy - hi_y;

  assign col_left    = (stage_dx < tile_lo_x);
  assign col_right   = (stage_dx > tile_hi_x);
  assign dx_minus_lo = stage_dx - tile_lo_x;
  assign dx_minus_hi = stage_dx - tile_hi_x;
  assign col_sum     = stage_dx[6:0] + tile_col_offset;

  logic              a_valid;
  logic [2:0]        a_index;
  logic              a_half;
  logic [15:0]       a_vec;
  logic [5:0]        a_row_base;
  logic signed [5:0] a_row_shift;
  logic [3:0]        a_group;
  logic [2:0]        a_sample;
  logic signed [6:0] a_col_shift;
  logic              a_gclk;

  hdr_cg u_cg_a (
    .clk     (clk),
    .en      (fire_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (a_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= fire_valid;
    end
  end

  always_ff @(posedge a_gclk) begin
    if (fire_valid) begin
      a_index     <= fire_index;
      a_half      <= fire_half;
      a_vec       <= stage_vec;
      a_row_base  <= row_top    ? tile_row_top :
                     row_bottom ? tile_row_bottom : row_sum;
      a_row_shift <= row_top    ? dy_minus_lo[5:0] :
                     row_bottom ? dy_minus_hi[5:0] : 6'sd0;
      a_group     <= col_left   ? tile_group_left :
                     col_right  ? tile_group_right : col_sum[6:3];
      a_sample    <= (col_left || col_right) ? 3'd0 : col_sum[2:0];
      a_col_shift <= col_left   ? dx_minus_lo[6:0] :
                     col_right  ? dx_minus_hi[6:0] : 7'sd0;
    end
  end

  // ----------------------------------------------------------------------
  // Macro words and select controls
  // ----------------------------------------------------------------------

  logic [3:0] base_quad;
  logic [3:0] base_quad_next;
  logic [1:0] base_class;
  logic       group_odd;
  logic [2:0] word_col;
  logic [2:0] word_col_even;
  logic [6:0] addr_even;
  logic [6:0] addr_odd;
  logic [6:0] addr_even_next;
  logic [6:0] addr_odd_next;
  logic [55:0] b_addr;
  logic [7:0]  b_row_sel;
  logic [31:0] b_lane_sel;
  logic        b_gclk;

  // A row quad takes eight words, one for each pair of strip pairs
  assign base_quad      = a_row_base[5:2];
  assign base_quad_next = base_quad + 4'd1;
  assign base_class     = a_row_base[1:0];
  assign group_odd      = a_group[0];
  assign word_col       = a_group[3:1];
  assign word_col_even  = word_col + {2'b00, group_odd};
  assign addr_even      = {base_quad, word_col_even};
  assign addr_odd       = {base_quad, word_col};
  assign addr_even_next = {base_quad_next, word_col_even};
  assign addr_odd_next  = {base_quad_next, word_col};

  // Rows below the base row's class sit one word row further down
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (2'(m) < base_class) begin
        b_addr[14*m +: 7]     = addr_even_next;
        b_addr[14*m + 7 +: 7] = addr_odd_next;
      end else begin
        b_addr[14*m +: 7]     = addr_even;
        b_addr[14*m + 7 +: 7] = addr_odd;
      end
    end
  end

  // Row steering and sample index per lane, clamped rows and columns
  always_comb begin
    logic signed [6:0] row_pos;
    logic signed [7:0] col_pos;
    logic [1:0]        row_off;
    logic [2:0]        col_off;
    for (int k = 0; k < 4; k++) begin
      row_pos = 7'(a_row_shift) + 7'(k);
      row_off = (row_pos < 7'sd0) ? 2'd0 : (row_pos > 7'sd3) ? 2'd3 : row_pos[1:0];
      b_row_sel[2*k +: 2] = base_class + row_off;
    end
    for (int j = 0; j < 8; j++) begin
      col_pos = 8'(a_col_shift) + 8'(j);
      col_off = (col_pos < 8'sd0) ? 3'd0 : (col_pos > 8'sd7) ? 3'd7 : col_pos[2:0];
      b_lane_sel[4*j +: 4] = ({1'b0, a_sample} + {1'b0, col_off}) ^ {group_odd, 3'b000};
    end
  end

  hdr_cg u_cg_b (
    .clk     (clk),
    .en      (a_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (b_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= a_valid;
    end
  end

  always_ff @(posedge b_gclk) begin
    if (a_valid) begin
      issue_index    <= a_index;
      issue_half     <= a_half;
      issue_vec      <= a_vec;
      issue_addr     <= b_addr;
      issue_row_sel  <= b_row_sel;
      issue_lane_sel <= b_lane_sel;
    end
  end

endmodule
