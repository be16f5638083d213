// ----------------------------------------------------------------------
// hdr_fetch_vwalk.sv
// Previous vector beats in pass order
// ----------------------------------------------------------------------

module hdr_fetch_vwalk (
  input  logic       clk,
  input  logic       rst,
  input  logic       setup,
  input  logic       step,
  input  logic [9:0] height,
  input  logic [6:0] row_beats,
  output logic [1:0] row,
  output logic [1:0] macro,
  output logic [6:0] beat,
  output logic       last,
  output logic       pass_end,
  output logic       done
);

  // Pass 0 reads rows 0 to 2 and pass p rows 2p+1 and 2p+2, those inside
  // the frame, as groups of the beats 8b..8b+7 of each row, rows
  // ascending inside a group.
  logic [1:0] row_last;
  logic [9:0] row_end;
  logic [9:0] next_first;
  logic [1:0] macro_next;
  logic [1:0] macro_first;

  assign last       = (row == row_last);
  assign pass_end   = last & (beat == row_beats - 7'd1);
  assign macro_next = (macro == 2'd2) ? 2'd0 : macro + 2'd1;
  assign next_first = row_end + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row         <= 2'd0;
      row_last    <= 2'd0;
      row_end     <= 10'd0;
      beat        <= 7'd0;
      macro       <= 2'd0;
      macro_first <= 2'd0;
      done        <= 1'b1;
    end else if (setup) begin
      row         <= 2'd0;
      row_last    <= (height >= 10'd3) ? 2'd2 : 2'(height - 10'd1);
      row_end     <= (height >= 10'd3) ? 10'd2 : height - 10'd1;
      beat        <= 7'd0;
      macro       <= 2'd0;
      macro_first <= 2'd0;
      done        <= 1'b0;
    end else if (step) begin
      if (!last) begin
        row   <= row + 2'd1;
        macro <= macro_next;
      end else if (!pass_end) begin
        row   <= 2'd0;
        beat  <= beat + 7'd1;
        macro <= macro_first;
      end else begin
        row         <= 2'd0;
        row_last    <= ((next_first + 10'd1) < height) ? 2'd1 : 2'd0;
        row_end     <= ((next_first + 10'd1) < height) ? next_first + 10'd1 : next_first;
        beat        <= 7'd0;
        macro       <= macro_next;
        macro_first <= macro_next;
        done        <= (next_first >= height);
      end
    end
  end

endmodule
