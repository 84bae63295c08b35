// Write completions of the coherence slice, queued until the top grants a credit
module iocu_slice_completions
  import iocu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              push,
  input  logic [TAG_W-1:0]  push_tag,

  input  logic              done_cpl_credit,
  output logic              done_cpl_valid,
  output logic [TAG_W-1:0]  done_cpl_tag
);

  // The top counts a slice's writes from acceptance until their completion
  // leaves here, against WB_LINES.
  localparam int DEPTH = WB_LINES;

  logic [DEPTH-1:0][TAG_W-1:0] entry_tag;
  logic [5:0]                  write_ptr;
  logic [5:0]                  read_ptr;
  logic [6:0]                  count;
  logic [1:0]                  credits;
  logic                        send;

  assign send = (count != '0) & (credits != '0);

  iocu_slice_array #(
    .ENTRIES (DEPTH),
    .WIDTH   (TAG_W)
  ) u_tags (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (push),
    .write_index (write_ptr),
    .write_data  (push_tag),
    .entry       (entry_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credits <= '0;
      done_cpl_valid <= 1'b0;
      done_cpl_tag <= '0;
    end else begin
      write_ptr <= write_ptr + 6'(push);
      read_ptr <= read_ptr + 6'(send);
      count <= count + 7'(push) - 7'(send);
      credits <= credits + 2'(done_cpl_credit) - 2'(send);
      done_cpl_valid <= send;
      if (send) begin
        done_cpl_tag <= entry_tag[read_ptr];
      end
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
    if (rst_n && reset_seen) begin
      assert (!(push && count == 7'(DEPTH)));
      assert (!(done_cpl_credit && credits == 2'(CPL_CREDITS)));
    end
  end
  // synthesis translate_on

endmodule
