// ----------------------------------------------------------------------
// hdr_duty_probe.sv
// Access counts at every macro clock pin
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_duty_probe #(
  parameter string KIND = "",
  parameter string PIN  = ""
) (
  input logic clk,
  input logic access,
  input logic reset
);

  longint access_cycles  = 0;
  longint total_cycles   = 0;
  longint unknown_cycles = 0;
  bit     windowed       = 1'b0;
  real    from_ns        = 0.0;
  real    to_ns          = 0.0;
  string  out_path       = "";
  string  instance_path  = "";

  // Window and output file
  initial begin
    bit has_from;
    bit has_to;

    has_from = $value$plusargs("duty_from_ns=%f", from_ns);
    has_to   = $value$plusargs("duty_to_ns=%f", to_ns);
    windowed = has_from && has_to;
    if (has_from != has_to)
      $error("hdr_duty_probe: +duty_from_ns and +duty_to_ns must be given together");
    if (!$value$plusargs("duty_out=%s", out_path))
      $error("hdr_duty_probe: no +duty_out file");
  end

  // Name of the macro wrapper that the probe is bound into
  initial begin
    string path;

    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.getc(i) == ".") begin
        instance_path = path.substr(0, i - 1);
        break;
      end
    end
  end

  // The macro model samples its enable at the same edge. A posedge never
  // falls on a window bound, which lies half a period away from it.
  always @(posedge clk) begin
    if (reset === 1'b0 && (!windowed || ($realtime >= from_ns && $realtime <= to_ns))) begin
      total_cycles++;
      if (access === 1'b1)
        access_cycles++;
      else if (access !== 1'b0)
        unknown_cycles++;
    end
  end

  // Report, one line a pin
  final begin
    int    file;
    string window;

    window = windowed ? $sformatf("%0.1f %0.1f", from_ns, to_ns) : "whole";
    file = $fopen(out_path, "a");
    if (file == 0)
      $error("hdr_duty_probe: cannot open %s", out_path);
    else begin
      $fdisplay(file, "DUTY %s %s %s access %0d cycles %0d unknown %0d window %s", instance_path, PIN, KIND,
                access_cycles, total_cycles, unknown_cycles, window);
      $fclose(file);
    end
  end

endmodule

// Counting starts once the block leaves its core reset
bind hdr_sram_256x128 hdr_duty_probe #(.KIND("sram_256x128"), .PIN("clk")) u_duty_clk (
  .clk    (clk),
  .access (ce),
  .reset  (hdr_recon.core_rst)
);

bind hdr_sram_256x64 hdr_duty_probe #(.KIND("sram_256x64"), .PIN("clk")) u_duty_clk (
  .clk    (clk),
  .access (ce),
  .reset  (hdr_recon.core_rst)
);

bind hdr_rf_128x64 hdr_duty_probe #(.KIND("rf_128x64"), .PIN("wclk")) u_duty_wclk (
  .clk    (clk),
  .access (wen),
  .reset  (hdr_recon.core_rst)
);

bind hdr_rf_128x64 hdr_duty_probe #(.KIND("rf_128x64"), .PIN("rclk")) u_duty_rclk (
  .clk    (clk),
  .access (ren),
  .reset  (hdr_recon.core_rst)
);
