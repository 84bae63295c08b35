// Root complex model: tags, request source and completion sink.
`timescale 1ns/1ps
module iocu_rc_model
  import iocu_ref_pkg::*;
(
  input  logic         clk,

  output logic         rc_req_valid,
  input  logic         rc_req_ready,
  output logic [63:0]  rc_req_header,
  output logic [63:0]  rc_req_be,
  output logic [511:0] rc_req_data,

  input  logic         rc_cpl_valid,
  output logic         rc_cpl_ready,
  input  logic [15:0]  rc_cpl_header,
  input  logic [511:0] rc_cpl_data,
  input  logic         rc_active
);

  // settings, changed by the tests
  int valid_percent = 100;
  int ready_percent = 100;
  bit check_ready_registered = 1'b0;
  realtime half_period = 0.588;

  rc_request_t queue[$];
  bit tag_busy[128] = '{default: 1'b0};
  bit presenting = 0;
  rc_request_t current;
  logic [6:0] current_tag = 0;
  bit active_seen = 0;
  bit cpl_waiting = 0;
  logic [15:0] cpl_header_seen;
  logic [511:0] cpl_data_seen;
  longint ready_low_cycles = 0;
  longint ready_checks = 0;
  iocu_txn last_accepted;
  longint edges = 0;

  logic valid_q;
  logic [63:0] header_q;
  logic wiggle;
  logic [63:0] wiggle_header;


  assign rc_req_valid = wiggle ? ~valid_q : valid_q;
  assign rc_req_header = wiggle ? wiggle_header : header_q;

  function automatic void push(rc_request_t r);
    queue.push_back(r);
  endfunction

  function automatic int tags_free();
    int count;
    count = 0;
    for (int i = 0; i < 128; i++)
      if (!tag_busy[i])
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting;
  endfunction

  function automatic int pick_tag();
    int start;
    start = $urandom_range(127);
    for (int i = 0; i < 128; i++)
      if (!tag_busy[(start + i) % 128])
        return (start + i) % 128;
    return -1;
  endfunction

  initial begin
    valid_q = 1'b0;
    header_q = '0;
    wiggle = 1'b0;
    wiggle_header = '0;
    rc_req_be = '0;
    rc_req_data = '0;
    rc_cpl_ready = 1'b0;
  end

  always @(posedge clk) begin
    iocu_txn done;

    if (model != null && edges >= RESET_EDGES) begin
      // acceptance
      if (rc_req_valid && rc_req_ready) begin
        if (!rc_active)
          model.fail("request accepted while rc_active was low");
        last_accepted = model.accept(rc_req_header, rc_req_be, rc_req_data);
        model.bound_accept(last_accepted);
        presenting = 1'b0;
      end
      if (rc_req_ready && !rc_active)
        model.fail("rc_req_ready high while rc_active was low");
      if (!rc_req_ready)
        ready_low_cycles++;

      // cancellation
      if (!rc_active && active_seen) begin
        model.cancel_all();
        for (int i = 0; i < 128; i++)
          tag_busy[i] = 1'b0;
        if (presenting)
          tag_busy[current_tag] = 1'b1;
      end
      active_seen = rc_active;

      // completions
      if (rc_cpl_valid && !rc_active)
        model.fail("completion valid while rc_active was low");
      if (cpl_waiting && rc_active) begin
        if (!rc_cpl_valid)
          model.fail("rc_cpl_valid fell before the completion was taken");
        else if (rc_cpl_header != cpl_header_seen || rc_cpl_data != cpl_data_seen)
          model.fail("completion header or data changed before it was taken");
      end
      cpl_waiting = 1'b0;
      if (rc_cpl_valid && rc_cpl_ready) begin
        done = model.completion(rc_cpl_header, rc_cpl_data);
        if (done != null)
          tag_busy[done.tag] = 1'b0;
      end else if (rc_cpl_valid) begin
        cpl_waiting = 1'b1;
        cpl_header_seen = rc_cpl_header;
        cpl_data_seen = rc_cpl_data;
      end
      rc_cpl_ready <= ($urandom_range(99) < ready_percent);

      // next request
      if (!presenting && queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        int tag;
        tag = pick_tag();
        if (tag >= 0) begin
          current = queue.pop_front();
          current_tag = tag[6:0];
          tag_busy[tag] = 1'b1;
          presenting = 1'b1;
        end
      end
      valid_q <= presenting;
      if (presenting) begin
        header_q <= req_header(current.line, current_tag, current.tt, current.domain,
                                    current.relaxed, current.write);
        rc_req_be <= current.write ? current.be : '0;
        rc_req_data <= current.write ? current.data : '0;
      end
    end
    edges++;
  end

  // rc_req_ready must not follow the inputs within a cycle
  always @(negedge clk) begin
    if (check_ready_registered && model != null) begin
      logic ready_then;
      logic after;
      ready_then = rc_req_ready;
      wiggle_header = {$urandom, $urandom};
      wiggle = 1'b1;
      #(half_period / 4);
      after = rc_req_ready;
      wiggle = 1'b0;
      ready_checks++;
      if (after !== ready_then)
        model.fail("rc_req_ready changed within a cycle when the request inputs changed");
    end
  end

endmodule
