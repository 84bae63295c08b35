// Memory requests of the slice. Strict requests enter the ordered list in
// wd_ arrival order and leave it only from its head, after a release from
// the top; relaxed requests load whenever they are ready, round robin. The
// mreq register sends one request per cycle against credits for the top's
// buffer, and the buffer line of the next write to leave is read ahead.
module iocu_slice_requests
  import iocu_pkg::*;
#(
  parameter int LIST_DEPTH = ORDER_QUEUE_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            arrival_valid,
  input  logic [TAG_W-1:0]                arrival_tag,
  input  logic                            arrival_write,
  input  logic                            arrival_ordered,
  input  logic [5:0]                      arrival_line,

  input  logic                            dispatch_valid,
  input  logic                            dispatch_write,
  input  logic                            dispatch_ordered,
  input  logic [TAG_W-1:0]                dispatch_tag,
  input  logic [LINE_W-1:0]               dispatch_line,

  input  logic [WB_LINES-1:0]             row_ready,
  input  logic [WB_LINES-1:0][LINE_W-1:0] row_line,
  input  logic [WB_LINES-1:0][1:0]        row_mode,
  input  logic [WB_LINES-1:0]             row_ordered,
  input  logic [WB_LINES-1:0][TAG_W-1:0]  line_tag,
  output logic                            sent_valid,
  output logic [5:0]                      sent_row,

  output logic                            buffer_read,
  output logic [5:0]                      buffer_line,
  input  logic                            buffer_accept,
  input  logic [511:0]                    buffer_data,
  output logic [5:0]                      be_line,
  input  logic [63:0]                     be,

  output logic                            mreq_valid,
  output logic                            mreq_ordered,
  output logic [TAG_W-1:0]                mreq_tag,
  output logic [LINE_W-1:0]               mreq_line,
  output logic                            mreq_write,
  output logic [1:0]                      mreq_hint,
  output logic [63:0]                     mreq_be,
  output logic [511:0]                    mreq_data,
  output logic [1:0]                      mreq_ord_ready,
  input  logic                            mreq_taken,
  input  logic                            mreq_release
);

  localparam int LIST_W = $clog2(LIST_DEPTH);
  localparam logic [LIST_W-1:0] LIST_LAST = LIST_W'(LIST_DEPTH - 1);
  // Every relaxed read waiting here also holds a bypass-queue entry, so a queue as deep as the
  // bypass queue never fills and needs no hold towards the engine.
  localparam int READS = LIST_DEPTH;
  localparam int READ_W = $clog2(READS);
  localparam logic [READ_W-1:0] READ_LAST = READ_W'(READS - 1);

  // ordered list
  logic [LIST_DEPTH-1:0][TAG_W-1:0]       list_tag;
  logic [LIST_DEPTH-1:0]                  list_write;
  logic [LIST_DEPTH-1:0][5:0]             list_row;
  logic [LIST_DEPTH-1:0]                  list_dispatched;
  logic [LIST_DEPTH-1:0][LINE_W-1:0]      list_line;
  logic [LIST_DEPTH-1:0]                  list_valid;
  logic [LIST_W-1:0]                      list_write_ptr;
  logic [LIST_W-1:0]                      list_read_ptr;
  logic                                   head_valid;
  logic                                   head_write;
  logic [5:0]                             head_row;
  logic                                   head_ready;
  logic [1:0]                             releases;
  logic                                   release_held;
  logic [LIST_W-1:0]                      list_next_ptr;
  logic [LIST_W-1:0]                      list_after_ptr;
  logic                                   following_ready;
  logic                                   after_ready;
  logic [1:0]                             credits;

  // relaxed reads
  logic [READS-1:0][TAG_W-1:0]            read_tag;
  logic [READS-1:0][LINE_W-1:0]           read_line;
  logic [READ_W-1:0]                      read_write_ptr;
  logic [READ_W-1:0]                      read_read_ptr;
  logic [READ_W:0]                        read_count;

  logic                                   prefetch_valid;
  logic [5:0]                             prefetch_row;
  logic [5:0]                             last_row;
  logic                                   prefer_read;

  assign head_valid = list_valid[list_read_ptr];
  assign head_write = list_write[list_read_ptr];
  assign head_row = list_row[list_read_ptr];
  assign head_ready = head_valid & (head_write ? row_ready[head_row] : list_dispatched[list_read_ptr]);

  // the two entries behind the head, for the look-ahead on mreq_ord_ready
  assign list_next_ptr = list_read_ptr == LIST_LAST ? '0 : list_read_ptr + 1'b1;
  assign list_after_ptr = list_next_ptr == LIST_LAST ? '0 : list_next_ptr + 1'b1;
  assign following_ready = list_valid[list_next_ptr]
                           & (list_write[list_next_ptr] ? row_ready[list_row[list_next_ptr]]
                                                        : list_dispatched[list_next_ptr]);
  assign after_ready = list_valid[list_after_ptr]
                       & (list_write[list_after_ptr] ? row_ready[list_row[list_after_ptr]]
                                                     : list_dispatched[list_after_ptr]);

  // relaxed writes, round robin from the row after the last one loaded
  logic [WB_LINES-1:0] relaxed_ready;
  logic [WB_LINES-1:0] relaxed_upper;
  logic                relaxed_any;
  logic                upper_any;
  logic [5:0]          relaxed_row;
  logic [5:0]          upper_row;
  logic [5:0]          lowest_row;
  logic [WB_LINES-1:0] upper_unused_first;
  logic [WB_LINES-1:0] lowest_unused_first;

  assign relaxed_ready = row_ready & ~row_ordered;
  assign relaxed_upper = relaxed_ready & (({WB_LINES{1'b1}} << last_row) << 1);

  iocu_slice_first #(
    .WIDTH (WB_LINES)
  ) u_upper (
    .request (relaxed_upper),
    .found   (upper_any),
    .first   (upper_unused_first),
    .index   (upper_row)
  );

  iocu_slice_first #(
    .WIDTH (WB_LINES)
  ) u_lowest (
    .request (relaxed_ready),
    .found   (relaxed_any),
    .first   (lowest_unused_first),
    .index   (lowest_row)
  );

  assign relaxed_row = upper_any ? upper_row : lowest_row;

  // Next item for the mreq register. The choice is made from registers alone,
  // and a credit returned on mreq_taken, which arrives late in the cycle, only
  // enables the load.
  logic       mreq_free;
  logic       next_head;
  logic       next_read;
  logic       next_write;
  logic       load_head;
  logic       load_read;
  logic       load_write;
  logic       load_any;
  logic [5:0] load_row;
  logic       want_prefetch;
  logic       relaxed_prefetched;
  logic [5:0] want_row;

  assign mreq_free = (credits != '0) | mreq_taken;
  assign release_held = releases != '0;

  // A write always leaves from the line that was read ahead, so the row of
  // the next write is a register.
  assign relaxed_prefetched = prefetch_valid & relaxed_ready[prefetch_row];
  assign load_row = prefetch_row;

  always_comb begin
    next_head = 1'b0;
    next_read = 1'b0;
    next_write = 1'b0;
    if (release_held && head_ready) begin
      if (!head_write) begin
        next_head = 1'b1;
      end else if (prefetch_valid && prefetch_row == head_row) begin
        next_head = 1'b1;
      end
    end else begin
      if (read_count != '0 && (prefer_read || !relaxed_prefetched)) begin
        next_read = 1'b1;
      end else if (relaxed_prefetched) begin
        next_write = 1'b1;
      end
    end
  end

  assign load_head = mreq_free & next_head;
  assign load_read = mreq_free & next_read;
  assign load_write = mreq_free & next_write;
  assign load_any = load_head | load_read | load_write;

  // The read-ahead goes to the ordered head once it is a ready write, so that
  // the release finds its data waiting.
  always_comb begin
    if (head_ready && head_write) begin
      want_prefetch = 1'b1;
      want_row = head_row;
    end else begin
      want_prefetch = relaxed_any;
      want_row = relaxed_row;
    end
  end

  // a line being loaded now is the one read ahead, so it is not read again
  assign buffer_read = want_prefetch & ~(prefetch_valid & prefetch_row == want_row);
  assign buffer_line = want_row;
  assign be_line = load_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_row <= '0;
    end else if (buffer_read && buffer_accept) begin
      prefetch_valid <= 1'b1;
      prefetch_row <= want_row;
    end else if ((load_head && head_write) || load_write) begin
      prefetch_valid <= 1'b0;
    end
  end

  // mreq register, valid for one cycle per request. The payload is chosen
  // without mreq_taken, which only enables its clock.
  logic [TAG_W-1:0]  next_tag;
  logic [LINE_W-1:0] next_line;
  logic [1:0]        next_hint;
  logic              payload_clk;

  always_comb begin
    if (next_head && !head_write) begin
      next_tag = list_tag[list_read_ptr];
      next_line = list_line[list_read_ptr];
      next_hint = HINT_NONE;
    end else if (next_read) begin
      next_tag = read_tag[read_read_ptr];
      next_line = read_line[read_read_ptr];
      next_hint = HINT_NONE;
    end else begin
      next_tag = line_tag[load_row];
      next_line = row_line[load_row];
      next_hint = row_mode[load_row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      mreq_ordered <= 1'b0;
      mreq_write <= 1'b0;
    end else begin
      mreq_valid <= load_any;
      if (load_any) begin
        mreq_ordered <= next_head;
        mreq_write <= (next_head & head_write) | next_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 2'(mreq_taken) - 2'(load_any);
    end
  end

  iocu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load_any),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    mreq_tag <= next_tag;
    mreq_line <= next_line;
    mreq_hint <= next_hint;
  end

  // data and byte enables only for writes
  logic data_clk;

  iocu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (mreq_free & ((next_head & head_write) | next_write)),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mreq_data <= buffer_data;
    mreq_be <= be;
  end

  assign sent_valid = (load_head & head_write) | load_write;
  assign sent_row = load_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= '0;
      prefer_read <= 1'b0;
    end else begin
      if (load_write) begin
        last_row <= load_row;
      end
      if (load_read || load_write) begin
        prefer_read <= load_write;
      end
    end
  end

  // ordered list
  logic [LIST_DEPTH-1:0] dispatch_read_match;
  logic                  dispatch_read_hit;
  logic [LIST_W-1:0]     dispatch_read_slot;
  logic [LIST_DEPTH-1:0] dispatch_unused_first;

  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      dispatch_read_match[i] = list_valid[i] & ~list_write[i] & ~list_dispatched[i] & (list_tag[i] == dispatch_tag);
    end
  end

  iocu_slice_first #(
    .WIDTH (LIST_DEPTH)
  ) u_dispatch_slot (
    .request (dispatch_read_match),
    .found   (dispatch_read_hit),
    .first   (dispatch_unused_first),
    .index   (dispatch_read_slot)
  );

  // Releases held after this edge, and readiness of the entries from the list head after this
  // edge on. Both are worked out for a load and for none, so that the late load only selects.
  logic [1:0] releases_kept;
  logic [1:0] releases_loaded;
  logic [1:0] ready_kept;
  logic [1:0] ready_loaded;

  assign releases_kept = releases + 2'(mreq_release);
  assign releases_loaded = releases_kept - 2'd1;

  always_comb begin
    ready_kept[0] = releases_kept == 2'd0 ? head_ready
                  : releases_kept == 2'd1 ? following_ready : 1'b0;
    ready_kept[1] = releases_kept == 2'd0 & head_ready & following_ready;
    ready_loaded[0] = releases_loaded == 2'd0 ? following_ready
                    : releases_loaded == 2'd1 ? after_ready : 1'b0;
    ready_loaded[1] = releases_loaded == 2'd0 & following_ready & after_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_dispatched <= '0;
      list_write_ptr <= '0;
      list_read_ptr <= '0;
      releases <= '0;
      mreq_ord_ready <= '0;
    end else begin
      if (arrival_valid && arrival_ordered) begin
        list_valid[list_write_ptr] <= 1'b1;
        list_dispatched[list_write_ptr] <= 1'b0;
        list_write_ptr <= list_write_ptr == LIST_LAST ? '0 : list_write_ptr + 1'b1;
      end
      if (dispatch_valid && dispatch_ordered && !dispatch_write && dispatch_read_hit) begin
        list_dispatched[dispatch_read_slot] <= 1'b1;
      end
      if (load_head) begin
        list_valid[list_read_ptr] <= 1'b0;
        list_read_ptr <= list_next_ptr;
      end
      releases <= load_head ? releases_loaded : releases_kept;
      mreq_ord_ready <= load_head ? ready_loaded : ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid && arrival_ordered) begin
      list_tag[list_write_ptr] <= arrival_tag;
      list_write[list_write_ptr] <= arrival_write;
      list_row[list_write_ptr] <= arrival_line;
    end
  end

  iocu_slice_array #(
    .ENTRIES (LIST_DEPTH),
    .WIDTH   (LINE_W)
  ) u_list_lines (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (dispatch_valid & dispatch_ordered & ~dispatch_write & dispatch_read_hit),
    .write_index (dispatch_read_slot),
    .write_data  (dispatch_line),
    .entry       (list_line)
  );

  // relaxed reads
  logic read_push;

  assign read_push = dispatch_valid & ~dispatch_ordered & ~dispatch_write;

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_tag[read_write_ptr] <= dispatch_tag;
    end
  end

  iocu_slice_array #(
    .ENTRIES (READS),
    .WIDTH   (LINE_W)
  ) u_read_lines (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (read_push),
    .write_index (read_write_ptr),
    .write_data  (dispatch_line),
    .entry       (read_line)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_ptr <= '0;
      read_read_ptr <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_write_ptr <= read_write_ptr == READ_LAST ? '0 : read_write_ptr + 1'b1;
      end
      if (load_read) begin
        read_read_ptr <= read_read_ptr == READ_LAST ? '0 : read_read_ptr + 1'b1;
      end
      read_count <= read_count + (READ_W + 1)'(read_push) - (READ_W + 1)'(load_read);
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
      assert (!(arrival_valid && arrival_ordered && list_valid[list_write_ptr]));
      assert (!(dispatch_valid && dispatch_ordered && !dispatch_write && !dispatch_read_hit));
      assert (!(read_push && read_count == (READ_W + 1)'(READS)));
      assert (!(mreq_release && releases == 2'd2 && !load_head));
      assert (!(mreq_taken && credits == 2'd2 && !load_any));
    end
  end
  // synthesis translate_on

endmodule
