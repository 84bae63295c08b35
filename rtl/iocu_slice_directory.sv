// Directory storage of the coherence slice: four ways of 256 sets, one
// memory each, with SEC-DED on every word. A read of all four ways returns
// each entry decoded on the raw bits, next to its error class and its
// corrected value, and an update still waiting for its write slot replaces
// the read word of its set and way. After reset the ways are walked once and
// every set is written invalid.
module iocu_slice_directory
  import iocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_valid,
  input  logic [7:0]           read_set,

  input  logic [3:0]           write_ways,
  input  logic [7:0]           write_set,
  input  logic [3:0][55:0]     write_entry,

  input  logic                 inject_valid,
  input  logic [1:0]           inject_way,
  input  logic                 inject_double,

  // in the cycle after the read
  output logic [3:0][55:0]     entry,
  output logic [3:0][55:0]     corrected,
  output logic [3:0]           correctable,
  output logic [3:0]           uncorrectable,

  output logic                 init_done
);

  // Entry layout, in the memory word and on these ports alike:
  //   [0] valid, [1] busy, [33:2] tag, [49:34] sharers,
  //   word [56:50] SEC-DED over [49:0], word [59:57] poison marker in three
  //   copies, word [63:60] age.
  // On the ports [50] is the poison marker, [54:51] the age and [55] zero. The marker and the age stay outside the code, the marker as a
  // majority of three so that one flip neither raises nor clears it.

  logic                        walking;
  logic [7:0]                  walk_set;
  logic [3:0]                  armed;
  logic [3:0]                  armed_double;
  logic                        inject_seen;
  logic [1:0]                  inject_seen_way;
  logic                        inject_seen_double;
  logic [7:0]                  read_set_q;
  logic [3:0]                  forward;

  // initialization walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_set <= '0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255) begin
        walking <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // error injection, armed until the next write of the way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_seen <= 1'b0;
      inject_seen_way <= '0;
      inject_seen_double <= 1'b0;
      armed <= '0;
      armed_double <= '0;
    end else begin
      inject_seen <= inject_valid;
      inject_seen_way <= inject_way;
      inject_seen_double <= inject_double;
      for (int w = 0; w < 4; w++) begin
        if (inject_seen && inject_seen_way == 2'(w)) begin
          armed[w] <= 1'b1;
          armed_double[w] <= inject_seen_double;
        end else if (write_ways[w] && !walking) begin
          armed[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_set_q <= read_set;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [49:0] data;
    logic [6:0]  check;
    logic [63:0] word;
    logic [63:0] flip;
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] read_word;
    logic [49:0] fixed;
    logic        poison;
    logic        correctable_raw;
    logic        uncorrectable_raw;

    // write word
    assign data = walking ? '0 : write_entry[w][49:0];

    iocu_secded_encode u_encode (
      .data  (data),
      .check (check)
    );

    always_comb begin
      flip = '0;
      if (armed[w] && !walking) begin
        flip[2] = 1'b1;
        flip[3] = armed_double[w];
      end
    end

    assign word = {walking ? 4'b0000 : write_entry[w][54:51],
                   {3{~walking & write_entry[w][50]}},
                   check, data} ^ flip;

    // Reads come only in phase-0 cycles and writes only in phase-1 cycles,
    // so one address multiplexer serves both.
    assign write_enable = walking | write_ways[w];
    assign enable = write_enable | read_valid;
    assign address = walking ? walk_set : (write_ways[w] ? write_set : read_set);

    iocu_ram_dir u_way (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (word),
      .read_data    (read_word)
    );

    // read word, decoded
    iocu_secded_decode u_decode (
      .word          (read_word[56:0]),
      .corrected     (fixed),
      .correctable   (correctable_raw),
      .uncorrectable (uncorrectable_raw)
    );

    assign poison = (read_word[57] & read_word[58]) | (read_word[57] & read_word[59])
                    | (read_word[58] & read_word[59]);

    // an update of this set and way not yet written
    assign forward[w] = write_ways[w] & (write_set == read_set_q);

    always_comb begin
      if (forward[w]) begin
        entry[w] = write_entry[w];
        corrected[w] = write_entry[w];
        correctable[w] = 1'b0;
        uncorrectable[w] = 1'b0;
      end else begin
        entry[w] = {1'b0, read_word[63:60], poison, read_word[49:0]};
        corrected[w] = {1'b0, read_word[63:60], poison, fixed};
        correctable[w] = correctable_raw & ~poison;
        uncorrectable[w] = uncorrectable_raw & ~poison;
      end
    end

    // synthesis translate_off
    // Registers hold anything until a reset reaches this level, and from a
    // random start the reset pipeline can show a low of a cycle or two before
    // the real one, so the checks start after three low cycles in a row.
    logic [1:0] reset_low = '0;
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
      reset_low <= rst_n ? 2'd0 : reset_low + 2'(reset_low != 2'd3);
      if (!rst_n && reset_low == 2'd2) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && !walking) begin
        assert (!(write_ways[w] && read_valid));
      end
    end
    // synthesis translate_on
  end

endmodule
