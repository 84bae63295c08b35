// Reset synchronizers and the equal-depth pipelines to each level.
// The clk reset is synchronized once and then passes the same number of
// flops to every partition and to the top's own logic, so all of them
// leave reset at the same edge. The early output is the synchronizer
// itself and clears the port-facing flags in the first cycle of a reset.
module iocu_reset
  import iocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,
  output logic                 early_rst_n,
  output logic                 top_rst_n,
  output logic [SLICES-1:0]    slice_rst_n,
  output logic                 order_rst_n,
  output logic                 apb_rst_n
);

  localparam int DEPTH = 2;

  logic [DEPTH-1:0]        top_pipe;
  logic [DEPTH-1:0]        order_pipe;
  logic [SLICES-1:0][DEPTH-1:0] slice_pipe;

  iocu_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (early_rst_n)
  );

  iocu_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .rst_out_n (apb_rst_n)
  );

  // One pipeline per destination, so each can sit near its partition.
  // The copies are equal from reset on, and synthesis must be told to keep
  // them or it joins them into one.
  always_ff @(posedge clk) begin
    top_pipe <= {top_pipe[DEPTH-2:0], early_rst_n};
    order_pipe <= {order_pipe[DEPTH-2:0], early_rst_n};
    for (int k = 0; k < SLICES; k++) begin
      slice_pipe[k] <= {slice_pipe[k][DEPTH-2:0], early_rst_n};
    end
  end

  assign top_rst_n = top_pipe[DEPTH-1];
  assign order_rst_n = order_pipe[DEPTH-1];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_rst_n[k] = slice_pipe[k][DEPTH-1];
    end
  end

endmodule
