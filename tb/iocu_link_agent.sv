// Source and sink for one direction of the pass-through link.
`timescale 1ns/1ps
module iocu_link_agent
  import iocu_ref_pkg::*;
#(
  parameter string NAME = "link"
) (
  input  logic         clk,
  input  logic         link_rst_n,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [279:0] in_data,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [279:0] out_data
);

  int valid_percent = 70;
  int ready_percent = 70;
  bit enable = 1'b0;

  logic [279:0] expected[$];
  longint sent = 0;
  longint received = 0;
  longint busy_cycles = 0;
  longint lost = 0;
  bit reset_previous = 0;
  bit reset_seen_once = 0;

  function automatic logic [279:0] new_flit();
    logic [279:0] flit;
    for (int i = 0; i < 9; i++)
      flit[32*i +: 32] = $urandom;
    flit[279:256] = sent[23:0];
    return flit;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
  end

  always @(posedge clk) begin
    int occupancy;
    if (model != null) begin
      occupancy = expected.size();

      // a cycle whose previous edge saw link_rst_n low
      if (!reset_previous && reset_seen_once) begin
        if (in_ready)
          model.fail($sformatf("%s in_ready high in the cycle after link_rst_n was low", NAME));
        if (out_valid)
          model.fail($sformatf("%s out_valid high in the cycle after link_rst_n was low", NAME));
      end else if (reset_seen_once) begin
        if (occupancy > 0 && !out_valid)
          model.fail($sformatf("%s holds %0d flits but out_valid is low", NAME, occupancy));
        if (out_valid && occupancy == 0)
          model.fail($sformatf("%s out_valid with no flit inside", NAME));
        if (occupancy < 2 && !in_ready)
          model.fail($sformatf("%s in_ready low with %0d flits inside", NAME, occupancy));
      end

      // transfers
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          model.fail($sformatf("%s delivered a flit that was never sent", NAME));
        end else begin
          logic [279:0] want;
          want = expected.pop_front();
          if (out_data !== want)
            model.fail($sformatf("%s flit %0d differs from the one sent", NAME, received));
        end
        received++;
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        sent++;
      end
      if (in_valid && in_ready && out_valid && out_ready)
        busy_cycles++;

      // the stations are emptied
      if (!link_rst_n) begin
        if (expected.size() > 0)
          lost += expected.size();
        expected.delete();
        reset_seen_once = 1'b1;
      end
      reset_previous = link_rst_n;

      // drive the next cycle
      if (!(in_valid && !in_ready) || !link_rst_n) begin
        if (enable && $urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_data <= new_flit();
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= enable ? ($urandom_range(99) < ready_percent) : 1'b1;
    end
  end

endmodule
