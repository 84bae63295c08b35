// SEC-DED check bits of a directory entry: Hamming over 50 bits plus overall parity
module iocu_secded_encode (
  input  logic [49:0] data,
  output logic [6:0]  check
);

  // Hamming position of data bit i: the positions 3, 5, 6, 7, 9 ... that
  // are not powers of two
  function automatic logic [5:0] position_of(int index);
    int count;
    logic [5:0] result;
    count = 0;
    result = '0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          result = 6'(p);
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [5:0][49:0] cover_masks();
    logic [5:0][49:0] masks;
    masks = '0;
    for (int i = 0; i < 50; i++) begin
      for (int b = 0; b < 6; b++) begin
        masks[b][i] = position_of(i)[b];
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][49:0] COVER = cover_masks();

  logic [5:0] hamming;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      hamming[b] = ^(data & COVER[b]);
    end
  end

  assign check = {(^data) ^ (^hamming), hamming};

endmodule
