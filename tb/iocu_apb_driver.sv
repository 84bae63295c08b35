// APB master for the CSRs.
`timescale 1ns/1ps
module iocu_apb_driver
  import iocu_ref_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int timeout_cycles = 200;
  longint accesses = 0;
  realtime ready_time = 0;
  longint ready_cycle = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // one transfer; aborted is set when apb_presetn cut it off
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!apb_presetn) begin
      aborted = 1'b1;
      return;
    end

    // setup
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : $urandom;
    @(posedge apb_pclk);

    // access
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        ready_time = $realtime;
        ready_cycle = model.cycle;
        read_data = apb_prdata;
        error = apb_pslverr;
        if (!write && $isunknown(apb_prdata))
          model.fail($sformatf("APB read of %h returned unknown bits", address));
        if ($isunknown(apb_pslverr))
          model.fail($sformatf("APB access to %h has pslverr unknown", address));
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        model.fail($sformatf("APB %s of %h got no pready in %0d cycles", write ? "write" : "read",
                             address, timeout_cycles));
        aborted = 1'b1;
        break;
      end
    end
    accesses++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(posedge apb_pclk);
  endtask

  // master side of a reset: drop the bus
  always @(posedge apb_pclk)
    if (!apb_presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end

endmodule
