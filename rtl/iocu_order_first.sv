// One-hot of the highest or lowest set bit, through a log-depth prefix OR
module iocu_order_first #(
  parameter int DEPTH = 32,
  parameter bit HIGHEST = 1'b1
) (
  input  logic [DEPTH-1:0] candidates,
  output logic [DEPTH-1:0] first
);

  localparam int LEVELS = $clog2(DEPTH);

  // bit j of level l: some candidate lies 1 to 2^l slots beyond slot j, in scan order
  logic [LEVELS:0][DEPTH-1:0] beyond;

  for (genvar j = 0; j < DEPTH; j++) begin : g_start
    if (HIGHEST) begin : g_up
      if (j + 1 < DEPTH) begin : g_inner
        assign beyond[0][j] = candidates[j + 1];
      end else begin : g_edge
        assign beyond[0][j] = 1'b0;
      end
    end else begin : g_down
      if (j > 0) begin : g_inner
        assign beyond[0][j] = candidates[j - 1];
      end else begin : g_edge
        assign beyond[0][j] = 1'b0;
      end
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar j = 0; j < DEPTH; j++) begin : g_slot
      if (HIGHEST) begin : g_up
        if (j + (1 << l) < DEPTH) begin : g_inner
          assign beyond[l + 1][j] = beyond[l][j] | beyond[l][j + (1 << l)];
        end else begin : g_edge
          assign beyond[l + 1][j] = beyond[l][j];
        end
      end else begin : g_down
        if (j >= (1 << l)) begin : g_inner
          assign beyond[l + 1][j] = beyond[l][j] | beyond[l][j - (1 << l)];
        end else begin : g_edge
          assign beyond[l + 1][j] = beyond[l][j];
        end
      end
    end
  end

  assign first = candidates & ~beyond[LEVELS];

endmodule
