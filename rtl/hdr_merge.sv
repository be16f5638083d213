// ----------------------------------------------------------------------
// hdr_merge.sv
// HDR merge with input and output tile buffers
// ----------------------------------------------------------------------

module hdr_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         cfg_cur_long,
  input  logic [15:0]  cfg_gain_l,
  input  logic [15:0]  cfg_gain_s,
  input  logic [11:0]  cfg_sat_hi,
  input  logic [7:0]   cfg_sat_slope,

  input  logic         raw_valid,
  input  logic [255:0] raw_data,
  output logic         raw_ready,

  input  logic         cur_rd_valid,
  input  logic [7:0]   cur_rd_addr,
  output logic         cur_rd_ready,
  output logic         cur_rd_data_valid,
  output logic [127:0] cur_rd_data,

  input  logic         px_valid,
  input  logic [47:0]  px_cur,
  input  logic [47:0]  px_syn,
  output logic         px_ready,

  output logic         hwb_valid,
  output logic [255:0] hwb_data,
  input  logic         hwb_ready
);

  logic        px_room;
  logic        px_take;
  logic        hdr_valid;
  logic [63:0] hdr_data;

  assign px_ready = !rst && px_room;
  assign px_take  = px_valid && px_ready;

  hdr_merge_input u_input (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .raw_valid         (raw_valid),
    .raw_data          (raw_data),
    .raw_ready         (raw_ready),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_addr       (cur_rd_addr),
    .cur_rd_ready      (cur_rd_ready),
    .cur_rd_data_valid (cur_rd_data_valid),
    .cur_rd_data       (cur_rd_data)
  );

  hdr_merge_blend u_blend (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_cur_long  (cfg_cur_long),
    .cfg_gain_l    (cfg_gain_l),
    .cfg_gain_s    (cfg_gain_s),
    .cfg_sat_hi    (cfg_sat_hi),
    .cfg_sat_slope (cfg_sat_slope),
    .px_take       (px_take),
    .px_cur        (px_cur),
    .px_syn        (px_syn),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data)
  );

  hdr_merge_output u_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .px_take     (px_take),
    .px_room     (px_room),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hwb_valid   (hwb_valid),
    .hwb_data    (hwb_data),
    .hwb_ready   (hwb_ready)
  );

endmodule
