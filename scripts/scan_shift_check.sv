// Shifts random bits through every scan chain and compares them at scan_out
`timescale 1ns / 1ps

module scan_shift_check;

  `include "scan_setup.svh"

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT;

  localparam int CYCLES = 2 * LONGEST + 16;

  always #5 clock = ~clock;

  // Inputs change just after the falling edge and outputs are read just before
  // the rising edge.
  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = $urandom % 2;
      end
      scan_in = sent[cycle];
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[cycle - LENGTHS[chain]][chain]) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[cycle - LENGTHS[chain]][chain]);
            end
          end
        end
      end
      #6;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, LENGTHS[chain], checked[chain]);
    end
    if (errors > 0) begin
      $error("scan shift failed: %0d mismatches", errors);
    end else begin
      $display("scan shift passed: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
