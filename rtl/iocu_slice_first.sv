// Lowest set bit of a request vector, in logarithmic depth
module iocu_slice_first #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [WIDTH-1:0]   first,
  output logic [INDEX_W-1:0] index
);

  // prefix OR over the lower bits, doubling the span at each level
  logic [INDEX_W:0][WIDTH-1:0] below;

  assign below[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 1; level <= INDEX_W; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << (level - 1))) begin : g_join
        assign below[level][i] = below[level-1][i] | below[level-1][i - (1 << (level - 1))];
      end else begin : g_keep
        assign below[level][i] = below[level-1][i];
      end
    end
  end

  assign first = request & ~below[INDEX_W];
  assign found = request != '0;

  always_comb begin
    for (int b = 0; b < INDEX_W; b++) begin
      index[b] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | first[i];
        end
      end
    end
  end

endmodule
