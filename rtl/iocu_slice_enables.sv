// Byte enables of the writes held in the write buffer, one row per buffer line
module iocu_slice_enables
  import iocu_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [5:0]  write_line,
  input  logic [63:0] write_be,
  input  logic [5:0]  read_line,
  output logic [63:0] read_be
);

  logic [WB_LINES-1:0][63:0] row_be;

  // One clock gate per row keeps the 4,096 bits free of enable multiplexers.
  for (genvar i = 0; i < WB_LINES; i++) begin : g_row
    logic        row_clk;
    logic [63:0] stored;

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_line == 6'(i))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= write_be;
    end

    assign row_be[i] = stored;
  end

  assign read_be = row_be[read_line];

endmodule
