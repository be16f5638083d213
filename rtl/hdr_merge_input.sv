// ----------------------------------------------------------------------
// hdr_merge_input.sv
// Merge input buffer with raw beat skid
// ----------------------------------------------------------------------

module hdr_merge_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         raw_valid,
  input  logic [255:0] raw_data,
  output logic         raw_ready,

  input  logic         cur_rd_valid,
  input  logic [7:0]   cur_rd_addr,
  output logic         cur_rd_ready,
  output logic         cur_rd_data_valid,
  output logic [127:0] cur_rd_data
);

  logic clear;

  assign clear = rst | frame_start;

  // ----------------------------------------------------------------------
  // Beat skid
  // ----------------------------------------------------------------------

  // Four beats of 16 samples, kept as 12 bits. A tile's raw burst lands
  // whole at one beat a cycle while the buffer writes a beat in two, so
  // the read data channel is never held behind it.
  logic [2:0]        held;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic              half;
  logic              accept;
  logic              writing;
  logic              pop;
  logic [3:0][191:0] beat_data;
  logic [191:0]      raw_samples;

  assign raw_ready = !rst && !held[2];
  assign accept    = raw_valid && raw_ready;
  assign writing   = held != 3'd0;
  assign pop       = writing && half;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      raw_samples[12*i +: 12] = raw_data[16*i +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= '0;
      head <= '0;
      tail <= '0;
      half <= 1'b0;
    end else begin
      held <= held + 3'(accept) - 3'(pop);
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (writing) begin
        half <= !half;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_skid
    logic         entry_clk;
    logic [191:0] entry;

    hdr_cg u_cg_entry (
      .clk     (clk),
      .en      (accept && tail == 2'(e)),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= raw_samples;
    end

    assign beat_data[e] = entry;
  end

  // ----------------------------------------------------------------------
  // Buffer port
  // ----------------------------------------------------------------------

  // Raw rows are written in arrival order, so the running word count is
  // the address 8*(t mod 32) + row.
  logic [7:0]   write_word;
  logic [95:0]  write_row;
  logic         read;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;

  assign cur_rd_ready = !rst && !writing;
  assign read         = cur_rd_valid && cur_rd_ready;
  assign write_row    = half ? beat_data[head][191:96] : beat_data[head][95:0];
  assign ce           = writing || read;
  assign we           = writing;
  assign addr         = writing ? write_word : cur_rd_addr;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      wdata[16*c +: 16] = {4'd0, write_row[12*c +: 12]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_word <= '0;
    end else if (writing) begin
      write_word <= write_word + 8'd1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_sram
    hdr_sram_256x64 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata[64*m +: 64]),
      .rdata   (rdata[64*m +: 64])
    );
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic             landing;
  logic             data_clk;
  logic [7:0][11:0] row_samples;

  always_ff @(posedge clk) begin
    if (clear) begin
      landing           <= 1'b0;
      cur_rd_data_valid <= 1'b0;
    end else begin
      landing           <= read;
      cur_rd_data_valid <= landing;
    end
  end

  hdr_cg u_cg_data (
    .clk     (clk),
    .en      (landing),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int c = 0; c < 8; c++) begin
      row_samples[c] <= rdata[16*c +: 12];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      cur_rd_data[16*c +: 16] = {4'd0, row_samples[c]};
    end
  end

endmodule
