// ----------------------------------------------------------------------
// hdr_me.sv
// Motion estimator, 3D recursive search
// ----------------------------------------------------------------------

module hdr_me (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [7:0]   cfg_pen_s,
  input  logic [7:0]   cfg_pen_t,
  input  logic [7:0]   cfg_pen_u,
  input  logic [15:0]  cfg_seed,
  input  logic         luma_valid,
  input  logic [127:0] luma_data,
  output logic         luma_ready,
  input  logic         above_valid,
  input  logic [127:0] above_data,
  output logic         above_ready,
  output logic         above_pop,
  input  logic         win_valid,
  input  logic [255:0] win_data,
  input  logic [4:0]   win_strip,
  input  logic [3:0]   win_trow,
  input  logic         win_last,
  output logic         win_ready,
  output logic         win_free,
  input  logic         pvec_valid,
  input  logic [255:0] pvec_data,
  input  logic [1:0]   pvec_macro,
  input  logic [6:0]   pvec_beat,
  input  logic         pvec_last,
  output logic         pvec_ready,
  output logic [19:0]  me_tiles,
  output logic         vwb_valid,
  output logic [31:0]  vwb_data,
  input  logic         vwb_ready,
  output logic         mv_valid,
  output logic [15:0]  mv_self,
  output logic [15:0]  mv_nbr,
  input  logic         mv_ready
);

  // Frame in progress
  logic         busy;

  // Schedule
  logic         tile_start;
  logic [4:0]   slot;
  logic [4:0]   slot_next;
  logic         fire_valid;
  logic [2:0]   fire_index;
  logic         fire_half;
  logic [9:0]   next_tx;
  logic [9:0]   next_ty;
  logic [8:0]   next_pass;
  logic         next_lower;
  logic [3:0]   next_group;
  logic [1:0]   next_row_mod3;
  logic         tile_tx0;
  logic         tile_ty0;
  logic         tile_lower;
  logic         tile_two_rows;
  logic [9:0]   done_tx;
  logic         done_lower;
  logic         done_odd_pass;
  logic         prep_go;
  logic         prep_busy;
  logic         prep_done;
  logic         loop_start;

  // Inputs landed
  logic         luma_avail;
  logic         above_avail;
  logic [127:0] above_tile;
  logic         above_take;
  logic [8:0]   strip_pass;
  logic [9:0]   strip_col;
  logic [8:0]   group_pass;
  logic [6:0]   group_count;

  // Vector store reads
  logic         prev_a_en;
  logic [1:0]   prev_a_macro;
  logic [7:0]   prev_a_word;
  logic         prev_b_en;
  logic [1:0]   prev_b_macro;
  logic [7:0]   prev_b_word;
  logic         cur_en;
  logic         cur_macro;
  logic [7:0]   cur_word;
  logic [127:0] prev_a_data;
  logic [127:0] prev_b_data;
  logic [127:0] cur_data;

  // Candidate pipeline
  logic         issue_valid;
  logic [2:0]   issue_index;
  logic         issue_half;
  logic [15:0]  issue_vec;
  logic [55:0]  issue_addr;
  logic [7:0]   issue_row_sel;
  logic [31:0]  issue_lane_sel;
  logic [511:0] read_data;
  logic         steer_valid;
  logic [2:0]   steer_index;
  logic         steer_half;
  logic         sample_valid;
  logic [2:0]   sample_index;
  logic         sample_half;
  logic [15:0]  sample_vec;
  logic [255:0] sample_data;
  logic [511:0] support;
  logic         support_load;

  // Results
  logic [15:0]  best_vec;
  logic [13:0]  best_sad;
  logic         tile_done;
  logic [15:0]  nbr_vec;
  logic         nbr_self;
  logic         last_issue;
  logic         vwb_empty;
  logic         vwb_full;
  logic         mv_empty;
  logic         mv_full;
  logic [31:0]  mv_word;

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  assign last_issue = issue_valid && (issue_index == 3'd6) && issue_half;

  hdr_me_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .luma_avail    (luma_avail),
    .above_avail   (above_avail),
    .strip_pass    (strip_pass),
    .strip_col     (strip_col),
    .group_pass    (group_pass),
    .group_count   (group_count),
    .prep_done     (prep_done),
    .prep_busy     (prep_busy),
    .vwb_pop       (vwb_valid && vwb_ready),
    .mv_pop        (mv_valid && mv_ready),
    .tile_done     (tile_done),
    .last_issue    (last_issue),
    .tile_start    (tile_start),
    .slot          (slot),
    .slot_next     (slot_next),
    .fire_valid    (fire_valid),
    .fire_index    (fire_index),
    .fire_half     (fire_half),
    .next_tx       (next_tx),
    .next_ty       (next_ty),
    .next_pass     (next_pass),
    .next_lower    (next_lower),
    .next_group    (next_group),
    .next_row_mod3 (next_row_mod3),
    .tile_tx0      (tile_tx0),
    .tile_ty0      (tile_ty0),
    .tile_lower    (tile_lower),
    .tile_two_rows (tile_two_rows),
    .done_tx       (done_tx),
    .done_lower    (done_lower),
    .done_odd_pass (done_odd_pass),
    .prep_go       (prep_go),
    .me_tiles      (me_tiles),
    .win_free      (win_free),
    .busy          (busy),
    .loop_start    (loop_start)
  );

  hdr_me_cand u_cand (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_seed       (cfg_seed),
    .tile_start     (tile_start),
    .slot           (slot),
    .slot_next      (slot_next),
    .fire_valid     (fire_valid),
    .fire_index     (fire_index),
    .fire_half      (fire_half),
    .next_tx        (next_tx),
    .next_ty        (next_ty),
    .next_pass      (next_pass),
    .next_lower     (next_lower),
    .next_group     (next_group),
    .next_row_mod3  (next_row_mod3),
    .tile_tx0       (tile_tx0),
    .tile_ty0       (tile_ty0),
    .tile_lower     (tile_lower),
    .tile_two_rows  (tile_two_rows),
    .tile_done      (tile_done),
    .prep_go        (prep_go),
    .prep_busy      (prep_busy),
    .prep_done      (prep_done),
    .prev_a_en      (prev_a_en),
    .prev_a_macro   (prev_a_macro),
    .prev_a_word    (prev_a_word),
    .prev_b_en      (prev_b_en),
    .prev_b_macro   (prev_b_macro),
    .prev_b_word    (prev_b_word),
    .cur_en         (cur_en),
    .cur_macro      (cur_macro),
    .cur_word       (cur_word),
    .prev_a_data    (prev_a_data),
    .prev_b_data    (prev_b_data),
    .cur_data       (cur_data),
    .best_vec       (best_vec),
    .nbr_vec        (nbr_vec),
    .nbr_self       (nbr_self),
    .issue_valid    (issue_valid),
    .issue_index    (issue_index),
    .issue_half     (issue_half),
    .issue_vec      (issue_vec),
    .issue_addr     (issue_addr),
    .issue_row_sel  (issue_row_sel),
    .issue_lane_sel (issue_lane_sel)
  );

  // ----------------------------------------------------------------------
  // Stores
  // ----------------------------------------------------------------------

  hdr_me_window u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .cfg_width   (cfg_width),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_strip   (win_strip),
    .win_trow    (win_trow),
    .win_last    (win_last),
    .win_ready   (win_ready),
    .strip_pass  (strip_pass),
    .strip_col   (strip_col),
    .read_en     (issue_valid),
    .read_addr   (issue_addr),
    .read_data   (read_data)
  );

  hdr_me_vectors u_vectors (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .pvec_valid    (pvec_valid),
    .pvec_data     (pvec_data),
    .pvec_macro    (pvec_macro),
    .pvec_beat     (pvec_beat),
    .pvec_last     (pvec_last),
    .pvec_ready    (pvec_ready),
    .group_pass    (group_pass),
    .group_count   (group_count),
    .next_pass     (next_pass),
    .next_tx       (next_tx),
    .prev_a_en     (prev_a_en),
    .prev_a_macro  (prev_a_macro),
    .prev_a_word   (prev_a_word),
    .prev_b_en     (prev_b_en),
    .prev_b_macro  (prev_b_macro),
    .prev_b_word   (prev_b_word),
    .cur_en        (cur_en),
    .cur_macro     (cur_macro),
    .cur_word      (cur_word),
    .prev_a_data   (prev_a_data),
    .prev_b_data   (prev_b_data),
    .cur_data      (cur_data),
    .tile_done     (tile_done),
    .tile_word     ({2'b00, best_sad, best_vec}),
    .done_tx       (done_tx),
    .done_lower    (done_lower),
    .done_odd_pass (done_odd_pass),
    .above_valid   (above_valid),
    .above_data    (above_data),
    .above_ready   (above_ready),
    .above_take    (above_take),
    .above_avail   (above_avail),
    .above_tile    (above_tile)
  );

  // ----------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------

  hdr_me_select u_select (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_index    (issue_index),
    .issue_half     (issue_half),
    .issue_vec      (issue_vec),
    .issue_row_sel  (issue_row_sel),
    .issue_lane_sel (issue_lane_sel),
    .read_data      (read_data),
    .steer_valid    (steer_valid),
    .steer_index    (steer_index),
    .steer_half     (steer_half),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample_half    (sample_half),
    .sample_vec     (sample_vec),
    .sample_data    (sample_data)
  );

  // The support changes as the first half of a tile's first candidate
  // enters the difference stage.
  assign support_load = steer_valid && (steer_index == 3'd1) && !steer_half;

  hdr_me_support u_support (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_ready    (luma_ready),
    .above_tile    (above_tile),
    .above_take    (above_take),
    .above_pop     (above_pop),
    .tile_tx0      (tile_tx0),
    .tile_ty0      (tile_ty0),
    .tile_lower    (tile_lower),
    .tile_two_rows (tile_two_rows),
    .load          (support_load),
    .luma_avail    (luma_avail),
    .support       (support)
  );

  hdr_me_sad u_sad (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_pen_s    (cfg_pen_s),
    .cfg_pen_t    (cfg_pen_t),
    .cfg_pen_u    (cfg_pen_u),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_half  (sample_half),
    .sample_vec   (sample_vec),
    .sample_data  (sample_data),
    .support      (support),
    .best_vec     (best_vec),
    .best_sad     (best_sad),
    .tile_done    (tile_done)
  );

  // ----------------------------------------------------------------------
  // Output queues
  // ----------------------------------------------------------------------

  hdr_me_queue #(
    .WIDTH     (32),
    .DEPTH     (2),
    .PTR_WIDTH (1)
  ) u_vwb (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (tile_done),
    .push_data ({2'b00, best_sad, best_vec}),
    .pop       (vwb_valid && vwb_ready),
    .head      (vwb_data),
    .empty     (vwb_empty),
    .full      (vwb_full)
  );

  assign vwb_valid = !vwb_empty;

  hdr_me_queue #(
    .WIDTH     (32),
    .DEPTH     (2),
    .PTR_WIDTH (1)
  ) u_mv (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (tile_done),
    .push_data ({nbr_self ? best_vec : nbr_vec, best_vec}),
    .pop       (mv_valid && mv_ready),
    .head      (mv_word),
    .empty     (mv_empty),
    .full      (mv_full)
  );

  assign mv_valid = !mv_empty;
  assign mv_self  = mv_word[15:0];
  assign mv_nbr   = mv_word[31:16];

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // Loop from a tile's last issue to its successor's left candidate
  logic       loop_wait;
  logic [3:0] loop_count;
  logic       left_issue;

  assign left_issue = issue_valid && (issue_index == 3'd0) && !issue_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_wait  <= 1'b0;
      loop_count <= '0;
    end else if (loop_start) begin
      loop_wait  <= 1'b1;
      loop_count <= 4'd1;
    end else if (left_issue) begin
      loop_wait <= 1'b0;
    end else if (loop_wait) begin
      loop_count <= loop_count + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) loop_wait && !left_issue |-> loop_count < 4'd11);

  // Output room is reserved at tile start, so a push always finds space
  assert property (@(posedge clk) disable iff (rst) tile_done |-> !vwb_full && !mv_full);

  // A new frame begins only once the previous one has drained
  assert property (@(posedge clk) disable iff (rst) frame_start |-> !busy);

endmodule
