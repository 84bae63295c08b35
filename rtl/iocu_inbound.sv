// Inbound port, mode select and credit counters. A request is taken when
// rc_req_valid meets the registered rc_req_ready, its coherence mode is
// resolved from the header and the domain's current mode, and the inbound
// register then drives the ordering engine's req_ pins and every slice's
// wd_ pins. Ready is computed from free-line and free-entry counters that
// see an acceptance two cycles late, so each must still hold READY_MARGIN.
// A slice's lines return when write completions leave it, which bounds both
// its buffer and its completion queue.
module iocu_inbound
  import iocu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      early_rst_n,
  input  logic                      active,
  input  logic                      test_enable,

  input  logic                      rc_req_valid,
  output logic                      rc_req_ready,
  input  logic [63:0]               rc_req_header,
  input  logic [63:0]               rc_req_be,
  input  logic [511:0]              rc_req_data,

  input  logic [DOMAINS-1:0][1:0]   domain_mode,

  // inbound register
  output logic                      in_valid,
  output logic [63:0]               in_header,
  output logic [63:0]               in_be,
  output logic [511:0]              in_data,
  output logic [1:0]                in_mode,
  output logic [STAMP_W-1:0]        in_stamp,
  output logic                      in_ordered,
  output logic [SLICES-1:0]         in_slice_valid,
  output logic [STAMP_W-1:0]        stamp_now,

  // returns of lines and queue entries
  input  logic [SLICES-1:0]         done_cpl,
  input  logic                      done_order_free,
  input  logic                      done_bypass_free
);

  logic                     accept;
  logic [1:0]               header_tt;
  logic [2:0]               header_domain;
  logic [1:0]               resolved_mode;
  logic [1:0]               header_slice;
  logic                     data_clk;
  logic                     header_clk;

  logic [SLICES-1:0]        done_cpl_seen;
  logic                     done_order_seen;
  logic                     done_bypass_seen;
  logic [SLICES-1:0][LINE_COUNT_W-1:0] free_lines;
  logic [ENTRY_COUNT_W-1:0] free_order;
  logic [ENTRY_COUNT_W-1:0] free_bypass;
  logic                     room;

  assign accept = rc_req_valid & rc_req_ready;
  assign header_tt = rc_req_header[HDR_TT_LSB +: 2];
  assign header_domain = rc_req_header[HDR_DOMAIN_LSB +: 3];
  assign header_slice = rc_req_header[HDR_LINE_LSB +: 2];

  // mode resolution
  always_comb begin
    if (header_tt == 2'd0) begin
      resolved_mode = domain_mode[header_domain];
    end else begin
      resolved_mode = header_tt - 2'd1;
    end
  end

  // stamp counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_now <= '0;
    end else begin
      stamp_now <= stamp_now + 1'b1;
    end
  end

  // inbound register, valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_slice_valid <= '0;
    end else begin
      in_valid <= accept;
      for (int k = 0; k < SLICES; k++) begin
        in_slice_valid[k] <= accept & (header_slice == k[1:0]);
      end
    end
  end

  // inbound register, payload
  iocu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    in_header <= rc_req_header;
    in_be <= rc_req_be;
    in_mode <= resolved_mode;
    in_stamp <= stamp_now;
    in_ordered <= ~rc_req_header[HDR_RELAXED_BIT];
  end

  // read data is never used, so only writes load the wide register
  iocu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept & rc_req_header[HDR_WRITE_BIT]),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= rc_req_data;
  end

  // returns from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_cpl_seen <= '0;
      done_order_seen <= 1'b0;
      done_bypass_seen <= 1'b0;
    end else begin
      done_cpl_seen <= done_cpl;
      done_order_seen <= done_order_free;
      done_bypass_seen <= done_bypass_free;
    end
  end

  // free lines per slice, free entries per queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= {SLICES{LINE_COUNT_W'(WB_LINES)}};
      free_order <= ENTRY_COUNT_W'(ORDER_QUEUE_DEPTH);
      free_bypass <= ENTRY_COUNT_W'(ORDER_QUEUE_DEPTH);
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        free_lines[k] <= free_lines[k]
                         - LINE_COUNT_W'({in_slice_valid[k] & in_header[HDR_WRITE_BIT]})
                         + LINE_COUNT_W'(done_cpl_seen[k]);
      end
      free_order <= free_order
                    - ENTRY_COUNT_W'(in_valid & in_ordered)
                    + ENTRY_COUNT_W'(done_order_seen);
      free_bypass <= free_bypass
                     - ENTRY_COUNT_W'({in_valid & ~in_ordered})
                     + ENTRY_COUNT_W'(done_bypass_seen);
    end
  end

  // Ready for cycle t+1 is set in cycle t from counters that miss the
  // acceptances of cycles t-1 and t, hence the margin of three.
  always_comb begin
    room = (free_order >= ENTRY_COUNT_W'(READY_MARGIN))
           & (free_bypass >= ENTRY_COUNT_W'(READY_MARGIN));
    for (int k = 0; k < SLICES; k++) begin
      room = room & (free_lines[k] >= LINE_COUNT_W'(READY_MARGIN));
    end
  end

  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      rc_req_ready <= 1'b0;
    end else begin
      rc_req_ready <= active & room;
    end
  end

endmodule
