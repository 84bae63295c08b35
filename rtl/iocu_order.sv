// Ordering engine: order and bypass queues with address match and
// dependency pointers, header and byte-enable storage by tag, dispatch.
//
// Strict requests go to the order queue and relaxed ones to the bypass queue. Both are circular
// buffers that free from the head, because order entries retire in acceptance order and bypass
// retirement becomes visible in allocation order. A new request is compared with every stored
// line in its allocation cycle and points at the newest older entries it must wait for. Each
// cycle one entry whose pointers are clear is dispatched: the write allocated in the last cycle
// if nothing holds it, otherwise the oldest.
module iocu_order
  import iocu_pkg::*;
#(
  parameter int QUEUE_DEPTH = ORDER_QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // accepted requests, from the top's inbound register
  input  logic                req_valid,
  input  logic [63:0]         req_header,
  input  logic [1:0]          req_mode,
  input  logic [3:0]          req_stamp,
  input  logic [63:0]         req_be,

  // dispatch to the slices (disp_be follows one cycle after disp_valid)
  output logic [3:0]          disp_valid,
  output logic [6:0]          disp_tag,
  output logic [41:0]         disp_line,
  output logic                disp_write,
  output logic                disp_ordered,
  output logic [1:0]          disp_mode,
  output logic [2:0]          disp_domain,
  output logic [3:0]          disp_stamp,
  output logic [63:0]         disp_be,
  input  logic [3:0]          disp_hold,

  // retirement: the mesh accepted this tag's memory request
  input  logic                ret_valid,
  input  logic [6:0]          ret_tag,

  // freed queue entries, to the top's credit counters
  output logic                done_order_free,
  output logic                done_bypass_free
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST_SLOT = INDEX_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);

  // header memory word: the header as received, with the queue slot in its reserved byte
  localparam int WORD_SLOT_LSB = 56;

  // scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^{scan_mode, scan_in};
  assign scan_out = '0;

  // input register (cycle 1)
  logic                request_valid;
  logic [55:0]         request_header;
  logic [1:0]          request_mode;
  logic [3:0]          request_stamp;
  logic [63:0]         request_be;
  logic [LINE_W-1:0]   request_line;
  logic [TAG_W-1:0]    request_tag;
  logic                request_write;
  logic                request_relaxed;
  logic [2:0]          request_domain;
  logic [7:0]          header_unused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_header <= req_header[55:0];
    request_mode <= req_mode;
    request_stamp <= req_stamp;
    request_be <= req_be;
  end

  assign header_unused = req_header[63:56];
  assign request_line = request_header[HDR_LINE_LSB +: LINE_W];
  assign request_tag = request_header[HDR_TAG_LSB +: TAG_W];
  assign request_write = request_header[HDR_WRITE_BIT];
  assign request_relaxed = request_header[HDR_RELAXED_BIT];
  assign request_domain = request_header[HDR_DOMAIN_LSB +: 3];

  // retirement and hold registers
  logic                ret_seen;
  logic [3:0]          hold_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_seen <= 1'b0;
      hold_seen <= '0;
    end else begin
      ret_seen <= ret_valid;
      hold_seen <= disp_hold;
    end
  end

  // order queue entries
  logic [DEPTH-1:0]                order_valid;
  logic [DEPTH-1:0][TAG_W-1:0]     order_tag;
  logic [DEPTH-1:0][LINE_W-1:0]    order_line;
  logic [DEPTH-1:0]                order_write;
  logic [DEPTH-1:0][1:0]           order_mode;
  logic [DEPTH-1:0][2:0]           order_domain;
  logic [DEPTH-1:0][STAMP_W-1:0]   order_stamp;
  logic [DEPTH-1:0]                order_dispatched;
  logic [DEPTH-1:0]                order_dependency_valid;
  logic [DEPTH-1:0][INDEX_W-1:0]   order_dependency;
  logic [DEPTH-1:0]                order_line_pointer_valid;
  logic [DEPTH-1:0][INDEX_W-1:0]   order_line_pointer;
  logic [INDEX_W-1:0]              order_head;
  logic [INDEX_W-1:0]              order_tail;
  logic [COUNT_W-1:0]              order_count;

  // bypass queue entries
  logic [DEPTH-1:0]                bypass_valid;
  logic [DEPTH-1:0][TAG_W-1:0]     bypass_tag;
  logic [DEPTH-1:0][LINE_W-1:0]    bypass_line;
  logic [DEPTH-1:0]                bypass_write;
  logic [DEPTH-1:0][1:0]           bypass_mode;
  logic [DEPTH-1:0][2:0]           bypass_domain;
  logic [DEPTH-1:0][STAMP_W-1:0]   bypass_stamp;
  logic [DEPTH-1:0]                bypass_dispatched;
  logic [DEPTH-1:0]                bypass_dependency_valid;
  logic [DEPTH-1:0][INDEX_W-1:0]   bypass_dependency;
  logic [DEPTH-1:0]                bypass_line_pointer_valid;
  logic [DEPTH-1:0][INDEX_W-1:0]   bypass_line_pointer;
  logic [DEPTH-1:0]                bypass_retired;
  logic [DEPTH-1:0][COUNT_W-1:0]   bypass_older;
  logic [INDEX_W-1:0]              bypass_head;
  logic [INDEX_W-1:0]              bypass_tail;
  logic [COUNT_W-1:0]              bypass_count;

  // slot positions, decoded from the head and tail registers
  logic [DEPTH-1:0]                order_slot;
  logic [DEPTH-1:0]                order_below_tail;
  logic [DEPTH-1:0]                order_from_head;
  logic [DEPTH-1:0]                bypass_slot;
  logic [DEPTH-1:0]                bypass_below_tail;
  logic [DEPTH-1:0]                bypass_from_head;
  logic [DEPTH-1:0]                bypass_head_slot;

  assign order_slot = DEPTH'(1) << order_tail;
  assign order_below_tail = order_slot - 1'b1;
  assign order_from_head = ~((DEPTH'(1) << order_head) - 1'b1);
  assign bypass_slot = DEPTH'(1) << bypass_tail;
  assign bypass_below_tail = bypass_slot - 1'b1;
  assign bypass_head_slot = DEPTH'(1) << bypass_head;
  assign bypass_from_head = ~(bypass_head_slot - 1'b1);

  // header and byte-enable memories, written by tag in the allocation cycle
  // The header word keeps the request's slot, so a retirement finds its entry by reading the
  // word of its tag instead of comparing every stored tag. The header memory takes ret_tag
  // straight from the pins, as a register would, and its word arrives in the cycle of ret_seen.
  logic [INDEX_W-1:0]              request_slot;
  logic [63:0]                     header_word;
  logic [63:0]                     header_read_word;
  logic                            word_unused;
  logic [INDEX_W-1:0]              ret_slot;
  logic                            ret_bypass;
  logic [DEPTH-1:0]                ret_slot_onehot;
  logic [DEPTH-1:0]                order_ret_hit;
  logic [DEPTH-1:0]                bypass_ret_hit;

  assign request_slot = request_relaxed ? bypass_tail : order_tail;
  assign header_word = {8'(request_slot), request_header};

  iocu_ram_tag u_header_ram (
    .clk           (clk),
    .write_enable  (request_valid),
    .write_address (request_tag),
    .write_data    (header_word),
    .read_enable   (ret_valid),
    .read_address  (ret_tag),
    .read_data     (header_read_word)
  );

  assign ret_slot = header_read_word[WORD_SLOT_LSB +: INDEX_W];
  assign ret_bypass = header_read_word[HDR_RELAXED_BIT];
  assign ret_slot_onehot = DEPTH'(1) << ret_slot;
  assign order_ret_hit = {DEPTH{ret_seen & ~ret_bypass}} & ret_slot_onehot & order_valid;
  assign bypass_ret_hit = {DEPTH{ret_seen & ret_bypass}} & ret_slot_onehot & bypass_valid;
  assign word_unused = ^{header_read_word[63:WORD_SLOT_LSB + INDEX_W], header_read_word[55],
                         header_read_word[53:0]};

  // The byte enables are read with the dispatch select and registered, one cycle behind disp_valid.
  logic [TAG_W-1:0]                chosen_tag;
  logic                            chosen_any;
  logic [63:0]                     be_read_word;
  logic                            be_clk;

  iocu_ram_tag u_be_ram (
    .clk           (clk),
    .write_enable  (request_valid),
    .write_address (request_tag),
    .write_data    (request_be),
    .read_enable   (chosen_any),
    .read_address  (chosen_tag),
    .read_data     (be_read_word)
  );

  iocu_clock_gate u_be_gate (
    .clk         (clk),
    .enable      (|disp_valid),
    .test_enable (scan_en),
    .gated_clk   (be_clk)
  );

  always_ff @(posedge be_clk) begin
    disp_be <= be_read_word;
  end

  // line compare, stored flops against the input register
  logic [DEPTH-1:0]                order_line_match;
  logic [DEPTH-1:0]                bypass_line_match;

  for (genvar j = 0; j < DEPTH; j++) begin : g_compare
    assign order_line_match[j] = order_line[j] == request_line;
    assign bypass_line_match[j] = bypass_line[j] == request_line;
  end

  // allocation at the tail
  logic                            order_allocate;
  logic                            bypass_allocate;

  assign order_allocate = request_valid & ~request_relaxed;
  assign bypass_allocate = request_valid & request_relaxed;

  // retirement visibility
  // Order entries retire in acceptance order, so their retirement is visible at once. A bypass
  // entry's retirement becomes visible only at the head of its queue, one entry per cycle.
  logic [DEPTH-1:0]                order_visible;
  logic [DEPTH-1:0]                bypass_retired_now;
  logic [DEPTH-1:0]                bypass_visible;
  logic                            order_free_any;
  logic                            bypass_free_any;
  logic [INDEX_W-1:0]              order_visible_index;

  assign order_visible = order_ret_hit;
  assign bypass_retired_now = bypass_retired | bypass_ret_hit;
  assign bypass_visible = bypass_head_slot & bypass_valid & bypass_retired_now;
  assign order_free_any = |order_visible;
  assign bypass_free_any = |bypass_visible;

  always_comb begin
    order_visible_index = '0;
    for (int j = 0; j < DEPTH; j++) begin
      order_visible_index = order_visible_index | ({INDEX_W{order_visible[j]}} & INDEX_W'(j));
    end
  end

  // Retirement settles for the whole run of retired entries from the head at once, one cycle
  // after the last of them retired, while the entries themselves free one per cycle. Matches and
  // pointers go by the settled entries, so a backlog of retired entries at the head never delays
  // them.
  logic [DEPTH-1:0]                bypass_waiting;
  logic [DEPTH-1:0]                bypass_first_waiting;
  logic                            bypass_waiting_found;
  logic                            bypass_waiting_upper;
  logic [DEPTH-1:0]                bypass_below_waiting;
  logic [DEPTH-1:0]                bypass_settled;

  assign bypass_waiting = bypass_valid & ~bypass_retired_now;

  iocu_order_pick #(
    .DEPTH  (DEPTH),
    .NEWEST (1'b0)
  ) u_bypass_waiting (
    .candidates (bypass_waiting),
    .region     (bypass_from_head),
    .first      (bypass_first_waiting),
    .found      (bypass_waiting_found)
  );

  assign bypass_waiting_upper = (bypass_first_waiting & bypass_from_head) != '0;
  assign bypass_below_waiting = bypass_first_waiting - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_settled <= '0;
    end else if (!bypass_waiting_found) begin
      bypass_settled <= bypass_valid & ~bypass_visible;
    end else if (bypass_waiting_upper) begin
      bypass_settled <= bypass_valid & ~bypass_visible & bypass_from_head & bypass_below_waiting;
    end else begin
      bypass_settled <= bypass_valid & ~bypass_visible & (bypass_from_head | bypass_below_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_order_free <= 1'b0;
      done_bypass_free <= 1'b0;
    end else begin
      done_order_free <= order_free_any;
      done_bypass_free <= bypass_free_any;
    end
  end

  // head, tail and count of each queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      bypass_head <= '0;
      bypass_tail <= '0;
      bypass_count <= '0;
    end else begin
      if (order_allocate) begin
        order_tail <= order_tail == LAST_SLOT ? '0 : order_tail + 1'b1;
      end
      if (order_free_any) begin
        order_head <= order_head == LAST_SLOT ? '0 : order_head + 1'b1;
      end
      order_count <= order_count + COUNT_W'(order_allocate) - COUNT_W'(order_free_any);
      if (bypass_allocate) begin
        bypass_tail <= bypass_tail == LAST_SLOT ? '0 : bypass_tail + 1'b1;
      end
      if (bypass_free_any) begin
        bypass_head <= bypass_head == LAST_SLOT ? '0 : bypass_head + 1'b1;
      end
      bypass_count <= bypass_count + COUNT_W'(bypass_allocate) - COUNT_W'(bypass_free_any);
    end
  end

  // age between the queues: order entries older than each bypass entry
  logic [COUNT_W-1:0]              order_remaining;

  assign order_remaining = order_count - COUNT_W'(order_free_any);

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (bypass_allocate && bypass_slot[j]) begin
        bypass_older[j] <= order_remaining;
      end else if (order_free_any && bypass_older[j] != '0) begin
        bypass_older[j] <= bypass_older[j] - 1'b1;
      end
    end
  end

  // dispatch eligibility
  // A slice takes at most one dispatch in two cycles, and no write once its hold has been seen. While a
  // write for slice k sits in the input register, only the on-schedule write may go to slice k, so
  // that the new write finds the slice open for its own on-schedule select in the next cycle.
  logic [3:0]                      slice_open;
  logic [3:0]                      slice_reserved;
  logic [3:0]                      slice_free;
  logic [DEPTH-1:0]                order_head_slot;
  logic [DEPTH-1:0]                order_passes_hold;
  logic [DEPTH-1:0]                bypass_passes_hold;
  logic [DEPTH-1:0]                order_eligible;
  logic [DEPTH-1:0]                bypass_eligible;

  assign slice_open = ~hold_seen & ~disp_valid;
  assign slice_reserved = {4{request_valid & request_write}} & (4'b0001 << request_line[1:0]);
  assign slice_free = ~disp_valid & ~slice_reserved;
  assign order_head_slot = DEPTH'(1) << order_head;

  // The hold stops writes only, because reads never park. The order head goes to its slice even
  // while the slice holds. A younger strict write that overtook it may own the row that a parked
  // write waits for, and that row frees only after the head's release, so holding the head, or a
  // relaxed read that the head waits for, would deadlock. Order entries retire in acceptance order,
  // so one such write at a time is in the slice, and the slice keeps a park entry for it.
  for (genvar j = 0; j < DEPTH; j++) begin : g_eligible
    assign order_passes_hold[j] = ~order_write[j] | order_head_slot[j] | ~hold_seen[order_line[j][1:0]];
    assign bypass_passes_hold[j] = ~bypass_write[j] | ~hold_seen[bypass_line[j][1:0]];
    assign order_eligible[j] = order_valid[j] & ~order_dispatched[j] & ~order_dependency_valid[j] &
                               ~order_line_pointer_valid[j] & order_passes_hold[j] &
                               slice_free[order_line[j][1:0]];
    assign bypass_eligible[j] = bypass_valid[j] & ~bypass_dispatched[j] & ~bypass_dependency_valid[j] &
                                ~bypass_line_pointer_valid[j] & bypass_passes_hold[j] &
                                slice_free[bypass_line[j][1:0]];
  end

  // oldest eligible entry of each queue, then the older of the two
  logic [DEPTH-1:0]                order_first;
  logic [DEPTH-1:0]                bypass_first;
  logic                            order_found;
  logic                            bypass_found;
  logic [INDEX_W-1:0]              order_first_index;
  logic [INDEX_W-1:0]              order_first_rank;
  logic [COUNT_W-1:0]              bypass_first_older;
  logic                            order_is_older;

  iocu_order_pick #(
    .DEPTH  (DEPTH),
    .NEWEST (1'b0)
  ) u_order_oldest (
    .candidates (order_eligible),
    .region     (order_from_head),
    .first      (order_first),
    .found      (order_found)
  );

  iocu_order_pick #(
    .DEPTH  (DEPTH),
    .NEWEST (1'b0)
  ) u_bypass_oldest (
    .candidates (bypass_eligible),
    .region     (bypass_from_head),
    .first      (bypass_first),
    .found      (bypass_found)
  );

  always_comb begin
    order_first_index = '0;
    bypass_first_older = '0;
    for (int j = 0; j < DEPTH; j++) begin
      order_first_index = order_first_index | ({INDEX_W{order_first[j]}} & INDEX_W'(j));
      bypass_first_older = bypass_first_older | ({COUNT_W{bypass_first[j]}} & bypass_older[j]);
    end
  end

  assign order_first_rank = order_first_index >= order_head ? order_first_index - order_head
                                                            : order_first_index + INDEX_W'(DEPTH) - order_head;
  assign order_is_older = COUNT_W'(order_first_rank) < bypass_first_older;

  // on-schedule write: allocated in the last cycle with no pointer of any kind
  logic                            schedule_valid;
  logic                            schedule_order;
  logic [INDEX_W-1:0]              schedule_index;
  logic [1:0]                      schedule_slice;
  logic                            schedule_pick;
  logic [DEPTH-1:0]                schedule_slot;

  assign schedule_pick = schedule_valid & slice_open[schedule_slice];
  assign schedule_slot = DEPTH'(1) << schedule_index;

  // dispatch choice
  logic [DEPTH-1:0]                order_chosen;
  logic [DEPTH-1:0]                bypass_chosen;
  logic                            order_picked;
  logic [INDEX_W-1:0]              order_chosen_index;

  assign order_picked = schedule_pick ? schedule_order : order_found & (~bypass_found | order_is_older);
  assign order_chosen = schedule_pick ? (schedule_order ? schedule_slot : '0) : (order_picked ? order_first : '0);
  assign bypass_chosen = schedule_pick ? (schedule_order ? '0 : schedule_slot)
                                       : (bypass_found & ~order_picked ? bypass_first : '0);
  assign order_chosen_index = schedule_pick ? schedule_index : order_first_index;

  // newest older entries for the new request's pointers
  // One search per queue serves both kinds of request. In the order queue, same-line entries
  // dispatch in allocation order, so when the newest same-line entry is dispatched or being
  // dispatched no older one waits, and the line pointer is simply left clear.
  logic [DEPTH-1:0]                order_match;
  logic [DEPTH-1:0]                bypass_match;
  logic [DEPTH-1:0]                order_newest;
  logic [DEPTH-1:0]                bypass_newest;
  logic                            order_match_found;
  logic                            bypass_match_found;
  logic [INDEX_W-1:0]              order_newest_index;
  logic [INDEX_W-1:0]              bypass_newest_index;

  assign order_match = order_valid & ~order_visible & order_line_match;
  assign bypass_match = bypass_valid & ~bypass_visible & ~bypass_settled &
                        (bypass_line_match | (bypass_write & {DEPTH{~request_relaxed}}));

  iocu_order_pick #(
    .DEPTH  (DEPTH),
    .NEWEST (1'b1)
  ) u_order_newest (
    .candidates (order_match),
    .region     (order_below_tail),
    .first      (order_newest),
    .found      (order_match_found)
  );

  iocu_order_pick #(
    .DEPTH  (DEPTH),
    .NEWEST (1'b1)
  ) u_bypass_newest (
    .candidates (bypass_match),
    .region     (bypass_below_tail),
    .first      (bypass_newest),
    .found      (bypass_match_found)
  );

  always_comb begin
    order_newest_index = '0;
    bypass_newest_index = '0;
    for (int j = 0; j < DEPTH; j++) begin
      order_newest_index = order_newest_index | ({INDEX_W{order_newest[j]}} & INDEX_W'(j));
      bypass_newest_index = bypass_newest_index | ({INDEX_W{bypass_newest[j]}} & INDEX_W'(j));
    end
  end

  // pointers of the new entry
  logic                            order_new_line_pointer_valid;
  logic                            new_pointer_valid;

  assign order_new_line_pointer_valid = |(order_newest & ~order_dispatched & ~order_chosen);
  assign new_pointer_valid = request_relaxed ? order_match_found | bypass_match_found
                                             : bypass_match_found | order_new_line_pointer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
    end else begin
      schedule_valid <= request_valid & request_write & ~new_pointer_valid;
    end
  end

  always_ff @(posedge clk) begin
    schedule_order <= ~request_relaxed;
    schedule_index <= request_slot;
    schedule_slice <= request_line[1:0];
  end

  // order entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= '0;
      order_dispatched <= '0;
      order_dependency_valid <= '0;
      order_line_pointer_valid <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (order_allocate && order_slot[j]) begin
          order_valid[j] <= 1'b1;
          order_dispatched[j] <= 1'b0;
          order_dependency_valid[j] <= bypass_match_found;
          order_line_pointer_valid[j] <= order_new_line_pointer_valid;
        end else begin
          if (order_visible[j]) begin
            order_valid[j] <= 1'b0;
          end
          if (order_chosen[j]) begin
            order_dispatched[j] <= 1'b1;
          end
          if (bypass_settled[order_dependency[j]] || (bypass_free_any && order_dependency[j] == bypass_head)) begin
            order_dependency_valid[j] <= 1'b0;
          end
          if (order_picked && order_line_pointer[j] == order_chosen_index) begin
            order_line_pointer_valid[j] <= 1'b0;
          end
        end
      end
    end
  end

  // bypass entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= '0;
      bypass_dispatched <= '0;
      bypass_dependency_valid <= '0;
      bypass_line_pointer_valid <= '0;
      bypass_retired <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (bypass_allocate && bypass_slot[j]) begin
          bypass_valid[j] <= 1'b1;
          bypass_dispatched[j] <= 1'b0;
          bypass_dependency_valid[j] <= order_match_found;
          bypass_line_pointer_valid[j] <= bypass_match_found;
          bypass_retired[j] <= 1'b0;
        end else begin
          if (bypass_visible[j]) begin
            bypass_valid[j] <= 1'b0;
            bypass_retired[j] <= 1'b0;
          end else if (bypass_retired_now[j]) begin
            bypass_retired[j] <= 1'b1;
          end
          if (bypass_chosen[j]) begin
            bypass_dispatched[j] <= 1'b1;
          end
          if (order_free_any && bypass_dependency[j] == order_visible_index) begin
            bypass_dependency_valid[j] <= 1'b0;
          end
          if (bypass_settled[bypass_line_pointer[j]] || (bypass_free_any && bypass_line_pointer[j] == bypass_head)) begin
            bypass_line_pointer_valid[j] <= 1'b0;
          end
        end
      end
    end
  end

  // entry fields written only at allocation, behind one clock gate per entry
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic                order_clk;
    logic [TAG_W-1:0]    order_entry_tag;
    logic [LINE_W-1:0]   order_entry_line;
    logic                order_entry_write;
    logic [1:0]          order_entry_mode;
    logic [2:0]          order_entry_domain;
    logic [STAMP_W-1:0]  order_entry_stamp;
    logic [INDEX_W-1:0]  order_entry_dependency;
    logic [INDEX_W-1:0]  order_entry_line_pointer;
    logic                bypass_clk;
    logic [TAG_W-1:0]    bypass_entry_tag;
    logic [LINE_W-1:0]   bypass_entry_line;
    logic                bypass_entry_write;
    logic [1:0]          bypass_entry_mode;
    logic [2:0]          bypass_entry_domain;
    logic [STAMP_W-1:0]  bypass_entry_stamp;
    logic [INDEX_W-1:0]  bypass_entry_dependency;
    logic [INDEX_W-1:0]  bypass_entry_line_pointer;

    iocu_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_allocate & order_slot[j]),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order_entry_tag <= request_tag;
      order_entry_line <= request_line;
      order_entry_write <= request_write;
      order_entry_mode <= request_mode;
      order_entry_domain <= request_domain;
      order_entry_stamp <= request_stamp;
      order_entry_dependency <= bypass_newest_index;
      order_entry_line_pointer <= order_newest_index;
    end

    assign order_tag[j] = order_entry_tag;
    assign order_line[j] = order_entry_line;
    assign order_write[j] = order_entry_write;
    assign order_mode[j] = order_entry_mode;
    assign order_domain[j] = order_entry_domain;
    assign order_stamp[j] = order_entry_stamp;
    assign order_dependency[j] = order_entry_dependency;
    assign order_line_pointer[j] = order_entry_line_pointer;

    iocu_clock_gate u_bypass_gate (
      .clk         (clk),
      .enable      (bypass_allocate & bypass_slot[j]),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      bypass_entry_tag <= request_tag;
      bypass_entry_line <= request_line;
      bypass_entry_write <= request_write;
      bypass_entry_mode <= request_mode;
      bypass_entry_domain <= request_domain;
      bypass_entry_stamp <= request_stamp;
      bypass_entry_dependency <= order_newest_index;
      bypass_entry_line_pointer <= bypass_newest_index;
    end

    assign bypass_tag[j] = bypass_entry_tag;
    assign bypass_line[j] = bypass_entry_line;
    assign bypass_write[j] = bypass_entry_write;
    assign bypass_mode[j] = bypass_entry_mode;
    assign bypass_domain[j] = bypass_entry_domain;
    assign bypass_stamp[j] = bypass_entry_stamp;
    assign bypass_dependency[j] = bypass_entry_dependency;
    assign bypass_line_pointer[j] = bypass_entry_line_pointer;
  end

  // dispatch register, from the chosen slot of either queue
  logic [LINE_W-1:0]               chosen_line;
  logic                            chosen_write;
  logic [1:0]                      chosen_mode;
  logic [2:0]                      chosen_domain;
  logic [STAMP_W-1:0]              chosen_stamp;

  always_comb begin
    chosen_tag = '0;
    chosen_line = '0;
    chosen_write = 1'b0;
    chosen_mode = '0;
    chosen_domain = '0;
    chosen_stamp = '0;
    for (int j = 0; j < DEPTH; j++) begin
      chosen_tag = chosen_tag | ({TAG_W{order_chosen[j]}} & order_tag[j]) | ({TAG_W{bypass_chosen[j]}} & bypass_tag[j]);
      chosen_line = chosen_line | ({LINE_W{order_chosen[j]}} & order_line[j]) | ({LINE_W{bypass_chosen[j]}} & bypass_line[j]);
      chosen_write = chosen_write | (order_chosen[j] & order_write[j]) | (bypass_chosen[j] & bypass_write[j]);
      chosen_mode = chosen_mode | ({2{order_chosen[j]}} & order_mode[j]) | ({2{bypass_chosen[j]}} & bypass_mode[j]);
      chosen_domain = chosen_domain | ({3{order_chosen[j]}} & order_domain[j]) | ({3{bypass_chosen[j]}} & bypass_domain[j]);
      chosen_stamp = chosen_stamp | ({STAMP_W{order_chosen[j]}} & order_stamp[j]) | ({STAMP_W{bypass_chosen[j]}} & bypass_stamp[j]);
    end
  end

  assign chosen_any = |{order_chosen, bypass_chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
      disp_tag <= '0;
      disp_line <= '0;
      disp_write <= 1'b0;
      disp_ordered <= 1'b0;
      disp_mode <= '0;
      disp_domain <= '0;
      disp_stamp <= '0;
    end else begin
      disp_valid <= chosen_any ? 4'b0001 << chosen_line[1:0] : 4'b0000;
      disp_tag <= chosen_tag;
      disp_line <= chosen_line;
      disp_write <= chosen_write;
      disp_ordered <= order_picked;
      disp_mode <= chosen_mode;
      disp_domain <= chosen_domain;
      disp_stamp <= chosen_stamp;
    end
  end

  // pointer invariants
  // Every pointer names a valid entry older than its owner, so pointers never form a cycle. Age
  // is the distance from the head inside a queue and the older count between the queues.
  function automatic logic [INDEX_W-1:0] rank(input logic [INDEX_W-1:0] slot, input logic [INDEX_W-1:0] head);
    return slot >= head ? slot - head : slot + INDEX_W'(DEPTH) - head;
  endfunction

  logic [DEPTH-1:0]                ret_owner;
  logic [2*DEPTH-1:0]              chosen_both;

  assign ret_owner = order_ret_hit | (bypass_ret_hit & ~bypass_retired);
  assign chosen_both = {order_chosen, bypass_chosen};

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
      for (int j = 0; j < DEPTH; j++) begin
        if (order_valid[j] && order_dependency_valid[j]) begin
          assert (bypass_valid[order_dependency[j]] &&
                  COUNT_W'(rank(INDEX_W'(j), order_head)) >= bypass_older[order_dependency[j]]);
        end
        if (order_valid[j] && order_line_pointer_valid[j]) begin
          assert (order_valid[order_line_pointer[j]] && !order_dispatched[order_line_pointer[j]] &&
                  rank(order_line_pointer[j], order_head) < rank(INDEX_W'(j), order_head));
        end
        if (bypass_valid[j] && bypass_dependency_valid[j]) begin
          assert (order_valid[bypass_dependency[j]] &&
                  COUNT_W'(rank(bypass_dependency[j], order_head)) < bypass_older[j]);
        end
        if (bypass_valid[j] && bypass_line_pointer_valid[j]) begin
          assert (bypass_valid[bypass_line_pointer[j]] &&
                  rank(bypass_line_pointer[j], bypass_head) < rank(INDEX_W'(j), bypass_head));
        end
      end

      // queue and retirement invariants
      assert (!order_allocate || order_count != FULL_COUNT);
      assert (!bypass_allocate || bypass_count != FULL_COUNT);
      assert (!order_free_any || (order_visible_index == order_head && order_dispatched[order_head]));
      assert (!ret_seen || (ret_owner != '0 && (ret_owner & (ret_owner - 1'b1)) == '0));
      assert ((chosen_both & (chosen_both - 1'b1)) == '0);
    end
  end
  // synthesis translate_on

endmodule
