// Fill request queue of the coherence slice, four entries
module iocu_slice_fill_queue
  import iocu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [3:0]          push_cluster,
  input  logic [LINE_W-1:0]   push_line,

  output logic                head_valid,
  output logic [3:0]          head_cluster,
  output logic [LINE_W-1:0]   head_line,
  input  logic                pop,

  output logic                done_fill
);

  localparam int DEPTH = FILL_CREDITS;

  logic [DEPTH-1:0][3:0]        entry_cluster;
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [1:0]                   write_ptr;
  logic [1:0]                   read_ptr;
  logic [2:0]                   count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_cluster[write_ptr] <= push_cluster;
      entry_line[write_ptr] <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      done_fill <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      done_fill <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_cluster = entry_cluster[read_ptr];
  assign head_line = entry_line[read_ptr];

  // the sender holds one credit per entry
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
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end
  // synthesis translate_on

endmodule
