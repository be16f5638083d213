// ----------------------------------------------------------------------
// hdr_fetch_vbeat.sv
// Vector beat assembler of one tile row
// ----------------------------------------------------------------------

module hdr_fetch_vbeat (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         load,
  input  logic [34:0]  load_addr,
  input  logic         skip,
  input  logic [6:0]   row_beats,

  // Vector words of this row
  input  logic         push,
  input  logic [31:0]  data,
  output logic         full,

  // Write request
  output logic         req,
  input  logic         grant,
  input  logic         pop,
  output logic [34:0]  addr,
  output logic [255:0] beat
);

  // Eight vectors of the row make a beat (W is a multiple of 8). The
  // assembler writes every other row, so the end of a row skips the row
  // between.
  logic [7:0]  word_gclk;
  logic [3:0]  count;
  logic [6:0]  column;
  logic        granted;
  logic        row_end;

  assign full    = (count == 4'd8);
  assign req     = full & ~granted;
  assign row_end = (column == row_beats - 7'd1);

  for (genvar i = 0; i < 8; i++) begin : g_word
    hdr_cg u_cg_word (
      .clk     (clk),
      .en      (push & (count[2:0] == 3'(i))),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (word_gclk[i])
    );

    logic [31:0] word;

    always_ff @(posedge word_gclk[i]) begin
      word <= data;
    end

    assign beat[32*i +: 32] = word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count   <= 4'd0;
      granted <= 1'b0;
    end else begin
      if (pop) begin
        count <= 4'd0;
      end else if (push) begin
        count <= count + 4'd1;
      end
      if (grant) begin
        granted <= 1'b1;
      end else if (pop) begin
        granted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      column <= 7'd0;
      addr   <= 35'd0;
    end else if (load) begin
      column <= 7'd0;
      addr   <= load_addr;
    end else if (skip) begin
      addr <= addr + 35'(row_beats);
    end else if (grant) begin
      if (row_end) begin
        column <= 7'd0;
        addr   <= addr + 35'(row_beats) + 35'd1;
      end else begin
        column <= column + 7'd1;
        addr   <= addr + 35'd1;
      end
    end
  end

endmodule
