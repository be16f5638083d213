// ----------------------------------------------------------------------
// hdr_comp.sv
// Compensator, two cascaded medians
// ----------------------------------------------------------------------

module hdr_comp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [39:0]  cfg_raw_prev,
  input  logic [15:0]  cfg_xgain,
  input  logic [11:0]  cfg_tol,

  input  logic         mv_valid,
  input  logic [15:0]  mv_self,
  input  logic [15:0]  mv_nbr,
  output logic         mv_ready,

  output logic         creq_valid,
  output logic [39:0]  creq_addr,
  input  logic         creq_ready,

  input  logic         cdat_valid,
  input  logic [255:0] cdat_data,
  output logic         cdat_ready,

  output logic         cur_rd_valid,
  output logic [7:0]   cur_rd_addr,
  input  logic         cur_rd_ready,
  input  logic         cur_rd_data_valid,
  input  logic [127:0] cur_rd_data,
  output logic         cur_free,

  output logic         px_valid,
  output logic [47:0]  px_cur,
  output logic [47:0]  px_syn,
  input  logic         px_ready
);

  logic [5:0]   done_tile;
  logic [5:0]   accepted_tile;
  logic [5:0]   filled_tile;
  logic [31:0]  tile_skip;
  logic         desc_push;
  logic [23:0]  desc_data;
  logic         desc_room;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [191:0] write_data;
  logic         cache_read;
  logic [7:0]   cache_read_addr;
  logic [255:0] cache_data;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  hdr_comp_request u_request (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_raw_prev  (cfg_raw_prev),
    .mv_valid      (mv_valid),
    .mv_self       (mv_self),
    .mv_nbr        (mv_nbr),
    .mv_ready      (mv_ready),
    .creq_valid    (creq_valid),
    .creq_addr     (creq_addr),
    .creq_ready    (creq_ready),
    .done_tile     (done_tile),
    .accepted_tile (accepted_tile),
    .tile_skip     (tile_skip),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .desc_room     (desc_room)
  );

  hdr_comp_fill u_fill (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .desc_push   (desc_push),
    .desc_data   (desc_data),
    .desc_room   (desc_room),
    .cdat_valid  (cdat_valid),
    .cdat_data   (cdat_data),
    .cdat_ready  (cdat_ready),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .filled_tile (filled_tile)
  );

  hdr_comp_median u_median (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .cfg_xgain         (cfg_xgain),
    .cfg_tol           (cfg_tol),
    .filled_tile       (filled_tile),
    .accepted_tile     (accepted_tile),
    .tile_skip         (tile_skip),
    .done_tile         (done_tile),
    .cache_busy        (write_valid),
    .cache_read        (cache_read),
    .cache_addr        (cache_read_addr),
    .cache_data        (cache_data),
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
  // Cache macros
  // ----------------------------------------------------------------------

  // Fill writes take the single port first, and the reader waits while
  // write_valid is high. Samples are stored as 12 bits in 16-bit fields.
  logic         cache_ce;
  logic [7:0]   cache_addr;
  logic [255:0] cache_wdata;

  assign cache_ce   = write_valid || cache_read;
  assign cache_addr = write_valid ? write_addr : cache_read_addr;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      cache_wdata[16*i +: 16] = {4'd0, write_data[12*i +: 12]};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_cache
    hdr_sram_256x64 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (cache_ce),
      .we      (write_valid),
      .addr    (cache_addr),
      .wdata   (cache_wdata[64*m +: 64]),
      .rdata   (cache_data[64*m +: 64])
    );
  end

endmodule
