// ----------------------------------------------------------------------
// hdr_fabric_driver.sv
// AXI4-Lite master of the peripheral fabric
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hdr_fabric_driver (
  input  logic        clk,
  input  logic        rst_n,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Inputs of the block change one drive delay after the fabric edge, like
  // a real driver's clock-to-output, so no simulator can race them against
  // the block's gated control clock.
  real    drive_delay = 0.1;
  int     ready_limit = 16;
  int     errors      = 0;
  longint cycle       = 0;

  logic awvalid_q = 1'b0;
  logic wvalid_q  = 1'b0;
  logic bready_q  = 1'b0;
  logic arvalid_q = 1'b0;
  logic rready_q  = 1'b0;

  assign awvalid = awvalid_q & rst_n;
  assign wvalid  = wvalid_q & rst_n;
  assign bready  = bready_q & rst_n;
  assign arvalid = arvalid_q & rst_n;
  assign rready  = rready_q & rst_n;

  initial begin
    awaddr = '0;
    awprot = '0;
    wdata  = '0;
    wstrb  = '0;
    araddr = '0;
    arprot = '0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: register port, fabric cycle %0d: %s", cycle, message);
  endfunction

  function automatic void release_port();
    awvalid_q = 1'b0;
    wvalid_q  = 1'b0;
    bready_q  = 1'b0;
    arvalid_q = 1'b0;
    rready_q  = 1'b0;
  endfunction

  // ======================================================================
  // Write and read, optionally in the same cycle
  // ======================================================================

  task automatic transfer(input  bit          do_write,
                          input  logic [11:0] write_addr,
                          input  logic [31:0] write_data,
                          input  logic [3:0]  write_strb,
                          input  bit          do_read,
                          input  logic [11:0] read_addr,
                          output logic [1:0]  write_resp,
                          output logic [31:0] read_data,
                          output logic [1:0]  read_resp,
                          output longint      write_done_cycle,
                          output longint      read_done_cycle,
                          output bit          completed);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int waited;

    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    waited  = 0;
    completed        = 1'b0;
    write_resp       = 2'bxx;
    read_resp        = 2'bxx;
    read_data        = 'x;
    write_done_cycle = -1;
    read_done_cycle  = -1;

    @(posedge clk);
    if (!rst_n)
      return;
    #(drive_delay);

    if (do_write) begin
      awaddr    = write_addr;
      awprot    = 3'b000;
      awvalid_q = 1'b1;
      wdata     = write_data;
      wstrb     = write_strb;
      wvalid_q  = 1'b1;
      bready_q  = 1'b1;
    end
    if (do_read) begin
      araddr    = read_addr;
      arprot    = 3'b000;
      arvalid_q = 1'b1;
      rready_q  = 1'b1;
    end

    while (!(b_done && r_done)) begin
      @(posedge clk);
      if (!rst_n) begin
        release_port();
        return;
      end

      if (!b_done && bvalid) begin
        if (!(aw_done && w_done))
          error("BVALID before the address and data handshakes");
        write_resp       = bresp;
        write_done_cycle = cycle;
        b_done           = 1'b1;
      end
      if (!r_done && rvalid) begin
        if (!ar_done)
          error("RVALID before the address handshake");
        read_data       = rdata;
        read_resp       = rresp;
        read_done_cycle = cycle;
        r_done          = 1'b1;
      end
      if (awvalid_q && awready)
        aw_done = 1'b1;
      if (wvalid_q && wready)
        w_done = 1'b1;
      if (arvalid_q && arready)
        ar_done = 1'b1;

      waited++;
      if (waited > ready_limit) begin
        error($sformatf("no response within %0d cycles (write %b at %h, read %b at %h)", ready_limit,
                        do_write, write_addr, do_read, read_addr));
        #(drive_delay);
        release_port();
        return;
      end

      #(drive_delay);
      if (aw_done)
        awvalid_q = 1'b0;
      if (w_done)
        wvalid_q = 1'b0;
      if (b_done)
        bready_q = 1'b0;
      if (ar_done)
        arvalid_q = 1'b0;
      if (r_done)
        rready_q = 1'b0;
    end

    completed = 1'b1;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit completed);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    longint      write_cycle;
    longint      read_cycle;

    transfer(1'b1, addr, data, strb, 1'b0, '0, resp, unused_data, unused_resp, write_cycle, read_cycle,
             completed);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit completed);
    logic [1:0] unused_resp;
    longint     write_cycle;
    longint     read_cycle;

    transfer(1'b0, '0, '0, '0, 1'b1, addr, unused_resp, data, resp, write_cycle, read_cycle, completed);
  endtask

endmodule
