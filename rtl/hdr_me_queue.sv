// ----------------------------------------------------------------------
// hdr_me_queue.sv
// Small first-in first-out queue of the estimator
// ----------------------------------------------------------------------

module hdr_me_queue #(
  parameter int WIDTH     = 32,
  parameter int DEPTH     = 2,
  parameter int PTR_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH:0]   count;
  logic                 gclk;

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  hdr_cg u_cg (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign head = entry[read_ptr];

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_WIDTH + 1)'(push) - (PTR_WIDTH + 1)'(pop);
    end
  end

  assign empty = (count == '0);
  assign full  = (count == (PTR_WIDTH + 1)'(DEPTH));

endmodule
