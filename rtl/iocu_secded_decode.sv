// SEC-DED check of a directory entry: syndrome, error class and corrected data
module iocu_secded_decode (
  input  logic [56:0] word,
  output logic [49:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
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

  logic [49:0] data;
  logic [5:0]  syndrome;
  logic        parity;
  logic        in_range;

  assign data = word[49:0];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      syndrome[b] = ^(data & COVER[b]) ^ word[50 + b];
    end
  end

  assign parity = ^word;

  // Positions 57 to 63 hold no bit, so an odd error count that points there
  // is at least three flips and is treated as uncorrectable.
  assign in_range = syndrome <= 6'd56;

  assign correctable = parity & in_range;
  assign uncorrectable = (~parity & (syndrome != '0)) | (parity & ~in_range);

  always_comb begin
    for (int i = 0; i < 50; i++) begin
      corrected[i] = data[i] ^ (parity & (syndrome == position_of(i)));
    end
  end

endmodule
