// Coherence control of the slice: the pending table, the directory
// operations and the invalidate and grant register. In every phase-0 cycle
// one operation may read the four ways (a dispatched write first, then a
// parked write, a deferred grant, a fill and a flush). In the next cycle the
// table is searched for its line and a dispatched write on schedule loads its
// invalidate; one cycle later the operation updates the table, and its update
// reaches the ways in the following phase-1 cycle. Rows 0 to 63 belong to
// writes (row = buffer line) and rows 64 to 71 to evictions, and lookups
// consult the table, not the busy bit.
module iocu_slice_control
  import iocu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        phase,
  input  logic [STAMP_W-1:0]          stamp_now,
  input  logic                        init_done,

  // dispatch pins, for the read slot and the ways' set index
  input  logic                        disp_valid,
  input  logic                        disp_write,
  input  logic [7:0]                  disp_set,

  // dispatch register
  input  logic                        dispatch_valid,
  input  logic                        dispatch_write,
  input  logic                        dispatch_ordered,
  input  logic [LINE_W-1:0]           dispatch_line,
  input  logic [LINE_W-1:0]           dispatch_search,
  input  logic [1:0]                  dispatch_mode,
  input  logic [2:0]                  dispatch_domain,
  input  logic [STAMP_W-1:0]          dispatch_stamp,
  input  logic                        dispatch_row_hit,
  input  logic [5:0]                  dispatch_row,

  // snoop responses and acknowledgements, registered
  input  logic                        snoop_valid,
  input  logic [3:0]                  snoop_cluster,
  input  logic [ENTRY_W-1:0]          snoop_entry,
  input  logic                        ack_valid,
  input  logic [TAG_W-1:0]            ack_tag,
  input  logic [WB_LINES-1:0]         ack_match,

  // fill queue head and flush request
  input  logic                        fill_valid,
  input  logic [3:0]                  fill_cluster,
  input  logic [LINE_W-1:0]           fill_line,
  output logic                        fill_pop,
  input  logic                        flush_valid,
  input  logic [7:0]                  flush_set,
  output logic                        flush_taken,

  // directory
  output logic                        read_valid,
  output logic [7:0]                  read_set,
  output logic [3:0]                  write_ways,
  output logic [7:0]                  write_set,
  output logic [3:0][55:0]            write_entry,
  input  logic [3:0][55:0]            way_entry,
  input  logic [3:0][55:0]            way_corrected,
  input  logic [3:0]                  way_correctable,
  input  logic [3:0]                  way_uncorrectable,

  // rows seen by the memory request side
  output logic [WB_LINES-1:0]         row_ready,
  output logic [WB_LINES-1:0][LINE_W-1:0] row_line_out,
  output logic [WB_LINES-1:0][1:0]    row_mode_out,
  output logic [WB_LINES-1:0]         row_ordered_out,
  input  logic                        sent_valid,
  input  logic [5:0]                  sent_row,

  // buffer line freed and completion owed
  output logic                        free_valid,
  output logic [5:0]                  free_line,
  output logic                        complete_valid,
  output logic [TAG_W-1:0]            complete_tag,

  // invalidate and grant register
  output logic                        inv_valid,
  output logic [1:0]                  inv_kind,
  output logic [15:0]                 inv_mask,
  output logic [LINE_W-1:0]           inv_line,
  output logic [ENTRY_W-1:0]          inv_entry,
  output logic                        inv_ontime,
  output logic [STAMP_W-1:0]          inv_stamp,
  input  logic                        inv_taken,
  input  logic                        inv_credit,

  output logic                        park_hold,

  output logic                        evt_lookup,
  output logic [2:0]                  evt_lookup_domain,
  output logic                        evt_lookup_miss,
  output logic                        evt_corrected,
  output logic                        evt_uncorrectable
);

  localparam int ROWS = 72;
  localparam int EVICT_BASE = 64;
  localparam int QUEUE_DEPTH = 4;

  // Dispatches selected before the engine sees disp_hold still arrive up to two cycles after the
  // park that raised it, so two more writes can park behind the first one. The fourth entry is for
  // the engine's order head, which it dispatches through the hold.
  localparam int PARK_ENTRIES = 4;
  localparam int PARK_W = $clog2(PARK_ENTRIES);

  typedef enum logic [2:0] {
    ROW_FREE,
    ROW_LOOKUP,
    ROW_PARKED,
    ROW_SNOOP,
    ROW_READY,
    ROW_SENT
  } row_state_t;

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_FILL,
    OP_FLUSH
  } op_kind_t;

  // entry fields on the directory ports
  function automatic logic [55:0] pack(logic valid, logic busy, logic [31:0] tag, logic [15:0] sharers,
                                       logic poison, logic [3:0] age);
    return {1'b0, age, poison, sharers, tag, busy, valid};
  endfunction

  // pending table
  row_state_t [ROWS-1:0]              row_state;
  logic [ROWS-1:0][LINE_W-1:0]        row_line;
  logic [ROWS-1:0][15:0]              row_waiting;
  logic [ROWS-1:0][15:0]              row_deferred;
  logic [ROWS-1:0]                    row_tracked;
  logic [ROWS-1:0]                    row_owed;
  logic [ROWS-1:0]                    row_capture;
  logic [WB_LINES-1:0]                row_hold;
  logic [WB_LINES-1:0][1:0]           row_way;
  logic [WB_LINES-1:0][1:0]           row_mode;
  logic [WB_LINES-1:0]                row_ordered;
  logic [ROWS-1:0]                    row_active;

  // parked writes, oldest in entry 0, packed from entry 0 up
  logic [PARK_ENTRIES-1:0]              park_valid;
  logic [PARK_ENTRIES-1:0][5:0]         park_row;
  logic [PARK_ENTRIES-1:0][LINE_W-1:0]  park_line;
  logic [PARK_ENTRIES-1:0][2:0]         park_domain;
  logic [PARK_ENTRIES-1:0]              park_software;
  logic [PARK_ENTRIES-1:0]              park_retry;

  // deferred fills waiting for their second lookup
  logic [QUEUE_DEPTH-1:0][LINE_W-1:0] regrant_line;
  logic [QUEUE_DEPTH-1:0][15:0]       regrant_mask;
  logic [1:0]                         regrant_write_ptr;
  logic [1:0]                         regrant_read_ptr;
  logic [2:0]                         regrant_count;
  logic [2:0]                         deferral_commit;

  // grants waiting for the invalidate register
  logic [QUEUE_DEPTH-1:0][1:0]        grant_kind;
  logic [QUEUE_DEPTH-1:0][15:0]       grant_mask;
  logic [QUEUE_DEPTH-1:0][LINE_W-1:0] grant_line;
  logic [1:0]                         grant_write_ptr;
  logic [1:0]                         grant_read_ptr;
  logic [2:0]                         grant_count;

  logic [1:0]                         inv_credits;
  logic [3:0]                         alloc_stamp;

  // operation in flight
  logic                               stage_valid;
  logic                               stage_fresh;
  logic                               stage_dispatch;
  logic                               stage_replay;
  logic                               apply_replay;
  op_kind_t                           op_kind;
  logic [LINE_W-1:0]                  op_line;
  logic [5:0]                         op_row;
  logic [15:0]                        op_mask;
  logic [2:0]                         op_domain;
  logic [STAMP_W-1:0]                 op_stamp;
  logic                               op_ontime;
  logic                               op_regrant;
  logic                               op_software;
  logic [PARK_W-1:0]                  op_park_index;

  // operation in stage 2
  logic                               apply_valid;
  logic                               apply_fresh;
  logic                               apply_ontime;
  logic                               apply_inv_sent;
  logic [3:0][55:0]                   apply_entry;
  logic [3:0]                         apply_correctable;
  logic [3:0]                         apply_uncorrectable;
  logic [ROWS-1:0]                    apply_match;
  logic [3:0]                         apply_held;
  op_kind_t                           apply_kind;
  logic [LINE_W-1:0]                  apply_line;
  logic [5:0]                         apply_row;
  logic [15:0]                        apply_mask;
  logic [2:0]                         apply_domain;
  logic [STAMP_W-1:0]                 apply_stamp;
  logic                               apply_software;

  // update waiting for its write slot
  logic                               update_valid;
  logic [3:0]                         update_ways;
  logic [7:0]                         update_set;
  logic [3:0][55:0]                   update_entry;

  // ---------------------------------------------------------------- row read
  logic [6:0]                         read_index;
  logic [LINE_W-1:0]                  read_row_line;
  logic [15:0]                        read_row_waiting;
  logic [15:0]                        read_row_deferred;
  logic                               capture_any;
  logic [6:0]                         capture_index;
  logic                               owed_any;
  logic [6:0]                         owed_index;

  logic [ROWS-1:0]                    capture_unused_first;
  logic [ROWS-1:0]                    owed_unused_first;

  iocu_slice_first #(
    .WIDTH (ROWS)
  ) u_capture (
    .request (row_capture),
    .found   (capture_any),
    .first   (capture_unused_first),
    .index   (capture_index)
  );

  iocu_slice_first #(
    .WIDTH (ROWS)
  ) u_owed (
    .request (row_owed),
    .found   (owed_any),
    .first   (owed_unused_first),
    .index   (owed_index)
  );

  // One row read port serves the capture of a freed row's deferred fills
  // first, then a late invalidate.
  assign read_index = capture_any ? capture_index : owed_index;

  assign read_row_line = row_line[read_index];
  assign read_row_waiting = row_waiting[read_index];
  assign read_row_deferred = row_deferred[read_index];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_active[r] = row_tracked[r]
                      & ((row_state[r] == ROW_SNOOP) | (row_state[r] == ROW_READY) | (row_state[r] == ROW_SENT));
    end
  end

  // ------------------------------------------------------------- read slot
  logic                               fresh_read;
  logic                               held_read;
  logic                               replay_read;
  logic [PARK_W-1:0]                  replay_pick;
  logic                               replay_ready;
  logic                               regrant_read;
  logic                               fill_read;
  logic                               flush_read;
  logic                               grant_room;
  logic                               dispatch_lookup;
  logic                               fill_in_flight;

  // Every write takes a read slot for the table search, so that a write to a
  // busy line parks in any mode. A software-managed write leaves the ways alone.
  assign dispatch_lookup = dispatch_write;

  // A fill leaves its queue in stage 2, which is the next read cycle, so the
  // next fill waits one slot.
  assign fill_in_flight = apply_valid & (apply_kind == OP_FILL);
  assign grant_room = grant_count <= 3'(QUEUE_DEPTH - 2);

  // the oldest parked write that may try again and has no older parked write to its line
  logic [PARK_ENTRIES-1:0]            park_behind;

  always_comb begin
    replay_ready = 1'b0;
    replay_pick = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      park_behind[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        park_behind[i] = park_behind[i] | (park_valid[j] & (park_line[j] == park_line[i]));
      end
      if (park_valid[i] && park_retry[i] && !park_behind[i]) begin
        replay_ready = 1'b1;
        replay_pick = PARK_W'(i);
      end
    end
  end

  // The other candidates are chosen without the dispatch pins, which arrive
  // late, and the pins only take the slot away from them.
  logic                               held_next;
  logic                               replay_next;
  logic                               regrant_next;
  logic                               fill_next;
  logic                               flush_next;

  always_comb begin
    held_next = 1'b0;
    replay_next = 1'b0;
    regrant_next = 1'b0;
    fill_next = 1'b0;
    flush_next = 1'b0;
    if (!phase && init_done) begin
      if (dispatch_valid && dispatch_lookup) begin
        held_next = 1'b1;
      end else if (replay_ready && !stage_replay && !apply_replay) begin
        replay_next = 1'b1;
      end else if (regrant_count != '0 && grant_room && !fill_in_flight) begin
        regrant_next = 1'b1;
      end else if (fill_valid && grant_room && !fill_in_flight) begin
        fill_next = 1'b1;
      end else if (flush_valid) begin
        flush_next = 1'b1;
      end
    end
  end

  // a dispatch never arrives in the cycle after another one, so it never meets a held one
  assign fresh_read = !phase && init_done && disp_valid && disp_write;
  assign held_read = held_next;
  assign replay_read = replay_next & ~fresh_read;
  assign regrant_read = regrant_next & ~fresh_read;
  assign fill_read = fill_next & ~fresh_read;
  assign flush_read = flush_next & ~fresh_read;

  assign read_valid = fresh_read | held_read | replay_read | regrant_read | fill_read | flush_read;

  logic [7:0] other_set;

  always_comb begin
    if (held_next) begin
      other_set = dispatch_line[9:2];
    end else if (replay_next) begin
      other_set = park_line[replay_pick][9:2];
    end else if (regrant_next) begin
      other_set = regrant_line[regrant_read_ptr][9:2];
    end else if (fill_next) begin
      other_set = fill_line[9:2];
    end else begin
      other_set = flush_set;
    end
  end

  assign read_set = fresh_read ? disp_set : other_set;

  assign flush_taken = flush_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      stage_dispatch <= 1'b0;
      stage_replay <= 1'b0;
    end else begin
      stage_valid <= read_valid;
      stage_fresh <= fresh_read;
      stage_dispatch <= fresh_read | held_read;
      // a replay in flight shifts the park entries, so the next one waits
      stage_replay <= replay_read;
    end
  end

  always_ff @(posedge clk) begin
    if (held_next) begin
      op_kind <= OP_LOOKUP;
      op_line <= dispatch_line;
      op_row <= dispatch_row;
      op_domain <= dispatch_domain;
      op_software <= dispatch_mode == MODE_SOFTWARE;
      op_stamp <= dispatch_stamp;
      op_ontime <= (stamp_now - dispatch_stamp) == 4'd5;
    end else if (replay_next) begin
      op_kind <= OP_LOOKUP;
      op_line <= park_line[replay_pick];
      op_row <= park_row[replay_pick];
      op_domain <= park_domain[replay_pick];
      op_software <= park_software[replay_pick];
      op_ontime <= 1'b0;
      op_park_index <= replay_pick;
    end else if (regrant_next) begin
      op_kind <= OP_FILL;
      op_line <= regrant_line[regrant_read_ptr];
      op_mask <= regrant_mask[regrant_read_ptr];
      op_regrant <= 1'b1;
    end else if (fill_next) begin
      op_kind <= OP_FILL;
      op_line <= fill_line;
      op_mask <= 16'(1) << fill_cluster;
      op_regrant <= 1'b0;
    end else if (flush_next) begin
      op_kind <= OP_FLUSH;
      op_line <= {32'b0, flush_set, 2'b00};
    end
  end

  // ------------------------------------------------------------ evaluation
  // Stage 1 is the cycle after the read. The four words are registered after
  // correction and the table is searched for the line, and a dispatched
  // write on schedule that needs no correction loads its invalidate at once.
  // Stage 2 evaluates the operation from those registers, one cycle later,
  // and updates the table, the update register and the grant queue. A
  // corrected word therefore only delays the invalidate by the one cycle.
  logic                               fresh_ontime;
  logic                               stage_ontime;
  logic                               stage_error;
  logic [LINE_W-1:0]                  search_line;
  logic [ROWS-1:0]                    search_match;
  logic                               stage_busy;
  logic                               stage_parked;
  logic [3:0]                         stage_hit;
  logic                               stage_poisoned;
  logic [15:0]                        stage_sharers;
  logic                               fast_invalidate;
  logic                               stage_software;
  logic                               fast_load;
  logic [3:0]                         stage_held;

  assign fresh_ontime = (stamp_now - dispatch_stamp) == 4'd5;
  assign stage_ontime = stage_fresh ? fresh_ontime : (stage_dispatch & op_ontime);
  assign stage_error = (way_correctable | way_uncorrectable) != '0;
  assign search_line = stage_fresh ? dispatch_search : op_line;

  always_comb begin
    stage_busy = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      // bits 1:0 name the slice and are equal in every row
      search_match[r] = row_active[r] & (row_line[r][LINE_W-1:2] == search_line[LINE_W-1:2]);
      stage_busy = stage_busy | search_match[r];
    end
    stage_parked = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      stage_parked = stage_parked | (park_valid[i] & (park_line[i] == search_line));
    end
    stage_poisoned = 1'b0;
    stage_sharers = '0;
    for (int w = 0; w < 4; w++) begin
      stage_hit[w] = way_entry[w][0] & ~way_entry[w][50] & (way_entry[w][33:2] == search_line[41:10]);
      stage_poisoned = stage_poisoned | way_entry[w][50];
      if (stage_hit[w]) begin
        stage_sharers = stage_sharers | way_entry[w][49:34];
      end
    end
    if (stage_poisoned) begin
      stage_sharers = 16'hFFFF;
    end
  end

  // A write with sharers sets its way's busy bit and nothing clears it, so
  // the bit counts only while the write's row is active. Once the row frees
  // the way is free for the next fill.
  always_comb begin
    stage_held = '0;
    for (int r = 0; r < WB_LINES; r++) begin
      if (row_active[r] && row_hold[r] && row_line[r][9:2] == search_line[9:2]) begin
        stage_held[row_way[r]] = 1'b1;
      end
    end
  end

  assign stage_software = stage_fresh ? (dispatch_mode == MODE_SOFTWARE) : op_software;
  assign fast_invalidate = stage_valid & stage_dispatch & stage_ontime & ~stage_software & ~stage_error & ~stage_busy
                           & ~stage_parked & (stage_sharers != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_fresh <= 1'b0;
      apply_ontime <= 1'b0;
      apply_inv_sent <= 1'b0;
      apply_replay <= 1'b0;
    end else begin
      apply_replay <= stage_replay;
      apply_valid <= stage_valid;
      apply_fresh <= stage_fresh;
      apply_ontime <= stage_valid & stage_ontime;
      apply_inv_sent <= fast_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      apply_entry <= way_corrected;
      apply_correctable <= way_correctable;
      apply_uncorrectable <= way_uncorrectable;
      apply_match <= search_match;
      apply_held <= stage_held;
      apply_kind <= stage_fresh ? OP_LOOKUP : op_kind;
      apply_line <= stage_fresh ? dispatch_line : op_line;
      apply_row <= stage_fresh ? dispatch_row : op_row;
      apply_mask <= op_mask;
      apply_domain <= stage_fresh ? dispatch_domain : op_domain;
      apply_stamp <= stage_fresh ? dispatch_stamp : op_stamp;
      apply_software <= stage_software;
    end
  end

  // stage 2, from the stage registers
  logic                               eval_valid;
  logic                               eval_fresh;
  op_kind_t                           eval_kind;
  logic [LINE_W-1:0]                  eval_line;
  logic [5:0]                         eval_row;
  logic [15:0]                        eval_mask;
  logic [2:0]                         eval_domain;
  logic [STAMP_W-1:0]                 eval_stamp;
  logic                               eval_ontime;
  logic [3:0][55:0]                   eval_entry;
  logic [3:0]                         eval_valid_way;
  logic [3:0]                         eval_busy;
  logic [3:0][31:0]                   eval_tag;
  logic [3:0][15:0]                   eval_sharers;
  logic [3:0]                         eval_poison;
  logic [3:0][3:0]                    eval_age;

  assign eval_valid = apply_valid;
  assign eval_fresh = apply_fresh;
  assign eval_ontime = apply_ontime;

  assign eval_kind = apply_kind;
  assign eval_line = apply_line;
  assign eval_row = apply_row;
  assign eval_mask = apply_mask;
  assign eval_domain = apply_domain;
  assign eval_stamp = apply_stamp;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      eval_entry[w] = apply_entry[w];
      eval_valid_way[w] = eval_entry[w][0];
      eval_busy[w] = eval_entry[w][1] & apply_held[w];
      eval_tag[w] = eval_entry[w][33:2];
      eval_sharers[w] = eval_entry[w][49:34];
      eval_poison[w] = eval_entry[w][50] | apply_uncorrectable[w];
      eval_age[w] = eval_entry[w][54:51];
    end
  end

  // way match, sharers and busy line
  logic [3:0]                         hit;
  logic [1:0]                         hit_index;
  logic                               poisoned;
  logic [15:0]                        way_sharers;
  logic [15:0]                        sharers;
  logic [ROWS-1:0]                    match_row;
  logic                               busy;
  logic [ROWS-1:0]                    deferred_none;
  logic                               parked_line;

  always_comb begin
    hit_index = '0;
    for (int w = 0; w < 4; w++) begin
      hit[w] = eval_valid_way[w] & ~eval_poison[w] & (eval_tag[w] == eval_line[41:10]);
      if (hit[w]) begin
        hit_index = 2'(w);
      end
    end
    poisoned = eval_poison != '0;
    way_sharers = poisoned ? 16'hFFFF : '0;
    for (int w = 0; w < 4; w++) begin
      if (hit[w]) begin
        way_sharers = way_sharers | eval_sharers[w];
      end
    end
    // a software-managed write invalidates nobody
    sharers = (eval_kind == OP_LOOKUP && apply_software) ? '0 : way_sharers;
  end

  // Rows of the line cannot become active between the search and stage 2,
  // only free.
  always_comb begin
    busy = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      match_row[r] = apply_match[r] & row_active[r];
      busy = busy | match_row[r];
      deferred_none[r] = (row_deferred[r] == '0) & ~row_capture[r];
    end
    parked_line = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      parked_line = parked_line | (park_valid[i] & (park_line[i] == eval_line));
    end
  end

  // way to allocate, or to evict
  logic [3:0]                         free_way_mask;
  logic                               free_way_any;
  logic [1:0]                         free_way;
  logic                               evict_row_any;
  logic [2:0]                         evict_row;
  logic [3:0]                         victim_ok;
  logic                               victim_any;
  logic [1:0]                         victim;
  logic [3:0]                         victim_age;
  logic [3:0]                         hit_way_age;

  always_comb begin
    evict_row_any = 1'b0;
    evict_row = '0;
    for (int e = 7; e >= 0; e--) begin
      if (row_state[EVICT_BASE + e] == ROW_FREE && !row_capture[EVICT_BASE + e]) begin
        evict_row_any = 1'b1;
        evict_row = 3'(e);
      end
    end
    free_way_any = 1'b0;
    free_way = '0;
    for (int w = 3; w >= 0; w--) begin
      free_way_mask[w] = (~eval_valid_way[w] | (eval_entry[w][1] & ~eval_busy[w])) & ~eval_poison[w];
      if (free_way_mask[w]) begin
        free_way_any = 1'b1;
        free_way = 2'(w);
      end
    end
    // the oldest way that is neither busy nor poisoned; one with sharers only
    // while an eviction row is free
    victim_any = 1'b0;
    victim = '0;
    victim_age = '0;
    for (int w = 0; w < 4; w++) begin
      hit_way_age = alloc_stamp - eval_age[w];
      victim_ok[w] = eval_valid_way[w] & ~eval_busy[w] & ~eval_poison[w]
                     & (evict_row_any | (eval_sharers[w] == '0));
      if (victim_ok[w] && (!victim_any || hit_way_age > victim_age)) begin
        victim_any = 1'b1;
        victim = 2'(w);
        victim_age = hit_way_age;
      end
    end
  end

  // outcome
  logic                               do_lookup;
  logic                               do_park;
  logic                               op_replay_eval;
  logic                               commit_up;
  logic                               commit_down;
  logic                               do_fill;
  logic                               fill_defer;
  logic                               fill_abort;
  logic                               fill_grant;
  logic                               fill_uncached;
  logic [15:0]                        first_cluster;
  logic                               fill_split;
  logic                               fill_evict;
  logic                               fill_alloc;
  logic [1:0]                         fill_way;
  logic                               new_deferral;
  logic                               ontime_invalidate;
  logic                               inv_free;
  logic                               inv_load_ontime;
  logic [3:0]                         next_ways;
  logic [3:0][55:0]                   next_entry;

  assign do_lookup = eval_valid & (eval_kind == OP_LOOKUP) & ~busy & ~(parked_line & ~op_replay_eval);
  assign do_park = eval_valid & (eval_kind == OP_LOOKUP) & ~op_replay_eval & (busy | parked_line);
  assign do_fill = eval_valid & (eval_kind == OP_FILL);

  assign op_replay_eval = apply_replay;

  // park entry taken by a new parked write, and the entries that move down when a replayed
  // write leaves
  logic [PARK_ENTRIES-1:0]            park_slot;
  logic [PARK_ENTRIES-1:0]            park_entering;
  logic [PARK_ENTRIES-1:0]            park_keep;
  logic [PARK_ENTRIES-1:0]            park_shift;
  logic [PARK_ENTRIES-1:0]            park_remaining;
  logic [PARK_ENTRIES-1:0]            park_retry_remaining;

  always_comb begin
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      park_keep[i] = PARK_W'(i) < op_park_index;
    end
  end

  assign park_slot = ~park_valid & {park_valid[PARK_ENTRIES-2:0], 1'b1};
  assign park_entering = park_slot & {PARK_ENTRIES{do_park}};
  assign park_shift = {PARK_ENTRIES{do_lookup & op_replay_eval}} & ~park_keep;
  assign park_remaining = (park_valid & park_keep) | ((park_valid >> 1) & ~park_keep);
  assign park_retry_remaining = (park_retry & park_keep) | ((park_retry >> 1) & ~park_keep);

  assign new_deferral = (match_row & deferred_none) != '0;
  assign fill_defer = do_fill & busy & ~(new_deferral & ~op_regrant & (deferral_commit == 3'(QUEUE_DEPTH)));
  assign fill_abort = do_fill & busy & ~fill_defer;
  assign fill_grant = do_fill & ~busy;
  assign fill_alloc = fill_grant & ~poisoned & (hit == '0) & (free_way_any | victim_any);
  assign fill_evict = fill_alloc & ~free_way_any & (eval_sharers[victim] != '0);
  assign fill_uncached = fill_grant & ~poisoned & (hit == '0) & ~free_way_any & ~victim_any;
  assign fill_way = free_way_any ? free_way : victim;

  // An uncached grant names one cluster. A deferred grant of several clusters
  // that ends uncached grants the lowest one and keeps the others at the head
  // of the regrant queue for another lookup.
  assign first_cluster = eval_mask & ~(eval_mask - 16'd1);
  assign fill_split = fill_uncached & op_regrant & (eval_mask != first_cluster);

  assign ontime_invalidate = do_lookup & (sharers != '0) & eval_ontime & ~op_replay_eval & ~apply_inv_sent;
  assign inv_free = ~inv_valid | inv_taken;
  assign fast_load = fast_invalidate & inv_free;
  assign inv_load_ontime = fast_load | (ontime_invalidate & inv_free);

  always_comb begin
    next_ways = '0;
    next_entry = '0;
    for (int w = 0; w < 4; w++) begin
      next_entry[w] = eval_entry[w];
      // write back corrected words, and poison a word found uncorrectable
      if (apply_uncorrectable[w] && !eval_entry[w][50]) begin
        next_ways[w] = 1'b1;
        next_entry[w] = pack(1'b1, 1'b0, eval_tag[w], 16'hFFFF, 1'b1, eval_age[w]);
      end else if (apply_correctable[w]) begin
        next_ways[w] = 1'b1;
      end
    end
    if (do_lookup && !apply_software) begin
      for (int w = 0; w < 4; w++) begin
        if (hit[w]) begin
          next_ways[w] = 1'b1;
          if (sharers != '0) begin
            next_entry[w] = pack(1'b1, 1'b1, eval_tag[w], 16'h0000, 1'b0, eval_age[w]);
          end else begin
            next_entry[w] = '0;
          end
        end
      end
    end
    if (fill_grant && !poisoned) begin
      for (int w = 0; w < 4; w++) begin
        if (hit[w]) begin
          next_ways[w] = 1'b1;
          next_entry[w] = pack(1'b1, 1'b0, eval_tag[w], eval_sharers[w] | eval_mask, 1'b0, eval_age[w]);
        end
      end
      if (fill_alloc) begin
        next_ways[fill_way] = 1'b1;
        next_entry[fill_way] = pack(1'b1, 1'b0, eval_line[41:10], eval_mask, 1'b0, alloc_stamp);
      end
    end
    if (eval_valid && eval_kind == OP_FLUSH) begin
      next_ways = 4'b1111;
      next_entry = '0;
    end
  end

  // update register, written in the next phase-1 cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (eval_valid && next_ways != '0) begin
      update_valid <= 1'b1;
    end else if (phase) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_valid) begin
      update_ways <= next_ways;
      update_set <= eval_line[9:2];
      update_entry <= next_entry;
    end
  end

  assign write_ways = (update_valid & phase) ? update_ways : '0;
  assign write_set = update_set;
  assign write_entry = update_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_stamp <= '0;
    end else if (fill_alloc) begin
      alloc_stamp <= alloc_stamp + 4'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lookup <= 1'b0;
      evt_lookup_domain <= '0;
      evt_lookup_miss <= 1'b0;
      evt_corrected <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      evt_lookup <= do_lookup & ~apply_software;
      evt_lookup_domain <= eval_domain;
      evt_lookup_miss <= sharers == '0;
      evt_corrected <= eval_valid & (eval_kind != OP_FLUSH) & (apply_correctable != '0);
      evt_uncorrectable <= eval_valid & (eval_kind != OP_FLUSH) & (apply_uncorrectable != '0);
    end
  end

  assign fill_pop = do_fill & ~fill_abort & ~op_regrant;

  // --------------------------------------------------------- late messages
  logic                               late_slot;
  logic                               late_owed;
  logic                               late_grant;
  logic                               ontime_in_evaluation;

  // A late message loaded now keeps the register until the end of the next
  // cycle, so it may go only where no on-schedule invalidate can follow.
  assign ontime_in_evaluation = stage_valid & stage_ontime;
  assign late_slot = phase & inv_free & (inv_credits != '0) & ~ontime_in_evaluation & ~inv_load_ontime;
  assign late_owed = late_slot & owed_any & ~capture_any;
  assign late_grant = late_slot & ~late_owed & (grant_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_kind <= '0;
      inv_mask <= '0;
      inv_line <= '0;
      inv_entry <= '0;
      inv_ontime <= 1'b0;
      inv_stamp <= '0;
    end else if (fast_load) begin
      inv_valid <= 1'b1;
      inv_kind <= INV_KIND_INVALIDATE;
      inv_mask <= stage_sharers;
      inv_line <= search_line;
      inv_entry <= {1'b0, stage_fresh ? dispatch_row : op_row};
      inv_ontime <= 1'b1;
      inv_stamp <= stage_fresh ? dispatch_stamp : op_stamp;
    end else if (inv_load_ontime) begin
      inv_valid <= 1'b1;
      inv_kind <= INV_KIND_INVALIDATE;
      inv_mask <= sharers;
      inv_line <= eval_line;
      inv_entry <= {1'b0, eval_row};
      inv_ontime <= 1'b1;
      inv_stamp <= eval_stamp;
    end else if (late_owed) begin
      inv_valid <= 1'b1;
      inv_kind <= INV_KIND_INVALIDATE;
      inv_mask <= read_row_waiting;
      inv_line <= read_row_line;
      inv_entry <= owed_index;
      inv_ontime <= 1'b0;
      inv_stamp <= '0;
    end else if (late_grant) begin
      inv_valid <= 1'b1;
      inv_kind <= grant_kind[grant_read_ptr];
      inv_mask <= grant_mask[grant_read_ptr];
      inv_line <= grant_line[grant_read_ptr];
      inv_entry <= '0;
      inv_ontime <= 1'b0;
      inv_stamp <= '0;
    end else if (inv_taken) begin
      inv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_credits <= '0;
    end else begin
      inv_credits <= inv_credits + 2'(inv_credit) - 2'(late_owed | late_grant);
    end
  end

  // grant queue
  always_ff @(posedge clk) begin
    if (fill_grant) begin
      grant_kind[grant_write_ptr] <= fill_uncached ? INV_KIND_GRANT_UNCACHED : INV_KIND_GRANT;
      grant_mask[grant_write_ptr] <= fill_uncached ? first_cluster : eval_mask;
      grant_line[grant_write_ptr] <= eval_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write_ptr <= '0;
      grant_read_ptr <= '0;
      grant_count <= '0;
    end else begin
      grant_write_ptr <= grant_write_ptr + 2'(fill_grant);
      grant_read_ptr <= grant_read_ptr + 2'(late_grant);
      grant_count <= grant_count + 3'(fill_grant) - 3'(late_grant);
    end
  end

  // regrant queue, filled from rows whose deferred fills are captured
  logic regrant_push;
  logic regrant_pop;

  assign regrant_push = capture_any;
  assign regrant_pop = do_fill & op_regrant & ~fill_abort & ~fill_split;
  assign commit_up = fill_defer & new_deferral & ~op_regrant;
  assign commit_down = regrant_pop & ~(fill_defer & new_deferral);

  always_ff @(posedge clk) begin
    if (regrant_push) begin
      regrant_line[regrant_write_ptr] <= read_row_line;
      regrant_mask[regrant_write_ptr] <= read_row_deferred;
    end
    if (fill_split) begin
      regrant_mask[regrant_read_ptr] <= eval_mask & ~first_cluster;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regrant_write_ptr <= '0;
      regrant_read_ptr <= '0;
      regrant_count <= '0;
      deferral_commit <= '0;
    end else begin
      regrant_write_ptr <= regrant_write_ptr + 2'(regrant_push);
      regrant_read_ptr <= regrant_read_ptr + 2'(regrant_pop);
      regrant_count <= regrant_count + 3'(regrant_push) - 3'(regrant_pop);
      deferral_commit <= deferral_commit + 3'(commit_up) - 3'(commit_down);
    end
  end

  // ------------------------------------------------------------ table update
  logic [15:0]     snoop_bit;
  logic [ROWS-1:0] snoop_row;
  logic [ROWS-1:0] snoop_last;
  logic [ROWS-1:0][15:0] snoop_left;
  logic [ROWS-1:0] ack_row;
  logic            ack_ok;
  logic            row_freed;

  // A snoop response is decoded into a cluster bit and a row bit first, and
  // applied one cycle later.
  logic            snoop_stage_valid;
  logic [ROWS-1:0] snoop_stage_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_stage_valid <= 1'b0;
    end else begin
      snoop_stage_valid <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      snoop_bit <= 16'(1) << snoop_cluster;
      for (int r = 0; r < ROWS; r++) begin
        snoop_stage_row[r] <= snoop_entry == 7'(r);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      snoop_row[r] = snoop_stage_valid & snoop_stage_row[r] & (row_state[r] == ROW_SNOOP)
                     & ((row_waiting[r] & snoop_bit) != '0);
      snoop_left[r] = row_waiting[r] & ~snoop_bit;
      snoop_last[r] = snoop_row[r] & (snoop_left[r] == '0);
    end
    for (int r = 0; r < ROWS; r++) begin
      if (r < WB_LINES) begin
        ack_row[r] = ack_valid & ack_match[r] & (row_state[r] == ROW_SENT);
      end else begin
        ack_row[r] = 1'b0;
      end
    end
  end

  assign ack_ok = ack_row != '0;
  assign row_freed = ack_ok | (snoop_last[ROWS-1:EVICT_BASE] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_state[r] <= ROW_FREE;
      end
      row_owed <= '0;
      row_capture <= '0;
      row_tracked <= '0;
      park_valid <= '0;
      park_retry <= '0;
    end else begin
      // dispatch of a write takes its row
      if (dispatch_valid && dispatch_write && dispatch_row_hit) begin
        row_state[{1'b0, dispatch_row}] <= dispatch_lookup ? ROW_LOOKUP : ROW_READY;
        // A software-managed write parks behind a busy line but holds no row
        // in the search, because its way is never marked busy and could be
        // evicted under it.
        row_tracked[{1'b0, dispatch_row}] <= dispatch_mode != MODE_SOFTWARE;
        row_owed[{1'b0, dispatch_row}] <= 1'b0;
      end

      // lookup outcome
      if (do_lookup) begin
        row_state[{1'b0, eval_row}] <= (sharers != '0) ? ROW_SNOOP : ROW_READY;
        row_owed[{1'b0, eval_row}] <= (sharers != '0) & ~apply_inv_sent & ~inv_load_ontime;
        if (op_replay_eval) begin
          park_valid <= park_remaining;
          park_retry <= park_retry_remaining;
        end
      end
      if (do_park) begin
        row_state[{1'b0, eval_row}] <= ROW_PARKED;
        park_valid <= park_valid | park_entering;
        park_retry <= park_retry & ~park_entering;
      end

      // eviction row
      if (fill_evict) begin
        row_state[EVICT_BASE + 32'(evict_row)] <= ROW_SNOOP;
        row_tracked[EVICT_BASE + 32'(evict_row)] <= 1'b1;
        row_owed[EVICT_BASE + 32'(evict_row)] <= 1'b1;
      end

      for (int r = 0; r < ROWS; r++) begin
        // last snoop response: a write may go to memory, an eviction row frees
        if (snoop_last[r]) begin
          if (r < EVICT_BASE) begin
            row_state[r] <= ROW_READY;
          end else begin
            row_state[r] <= ROW_FREE;
            row_capture[r] <= ~deferred_none[r] | (fill_defer & match_row[r]);
          end
        end

        // acknowledgement frees the row
        if (ack_row[r]) begin
          row_state[r] <= ROW_FREE;
          row_capture[r] <= ~deferred_none[r] | (fill_defer & match_row[r]);
        end
      end

      // memory write loaded
      if (sent_valid) begin
        row_state[{1'b0, sent_row}] <= ROW_SENT;
      end

      if (late_owed) begin
        row_owed[owed_index] <= 1'b0;
      end
      if (capture_any) begin
        row_capture[capture_index] <= 1'b0;
      end

      // Parked writes try again once a row frees. A write parked in this cycle may have waited
      // for that very row, so it tries again too.
      if (row_freed) begin
        park_retry <= park_valid | park_entering;
      end
      if (replay_read) begin
        park_retry[replay_pick] <= 1'b0;
      end
    end
  end

  // row payload
  always_ff @(posedge clk) begin
    if (dispatch_valid && dispatch_write && dispatch_row_hit) begin
      row_mode[dispatch_row] <= dispatch_mode;
      row_ordered[dispatch_row] <= dispatch_ordered;
      row_deferred[{1'b0, dispatch_row}] <= '0;
    end
    if (do_lookup) begin
      row_waiting[{1'b0, eval_row}] <= sharers;
      row_hold[eval_row] <= ~apply_software & (sharers != '0) & (hit != '0);
      row_way[eval_row] <= hit_index;
    end
    if (fill_evict) begin
      row_waiting[EVICT_BASE + 32'(evict_row)] <= eval_sharers[victim];
      row_deferred[EVICT_BASE + 32'(evict_row)] <= '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      if (fill_defer && match_row[r]) begin
        row_deferred[r] <= row_deferred[r] | eval_mask;
      end
      if (snoop_row[r]) begin
        row_waiting[r] <= snoop_left[r];
      end
    end
    if (capture_any) begin
      row_deferred[capture_index] <= '0;
    end
    for (int i = 0; i < PARK_ENTRIES - 1; i++) begin
      if (park_shift[i]) begin
        park_row[i] <= park_row[i + 1];
        park_line[i] <= park_line[i + 1];
        park_domain[i] <= park_domain[i + 1];
        park_software[i] <= park_software[i + 1];
      end
    end
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      if (park_entering[i]) begin
        park_row[i] <= eval_row;
        park_line[i] <= eval_line;
        park_domain[i] <= eval_domain;
        park_software[i] <= apply_software;
      end
    end
  end

  // the hold register in the slice top mirrors the park entries after this edge
  // row lines, written once when the row is taken
  logic [WB_LINES-1:0][LINE_W-1:0]    write_row_line;
  logic [7:0][LINE_W-1:0]             evict_row_line;

  iocu_slice_array #(
    .ENTRIES (WB_LINES),
    .WIDTH   (LINE_W)
  ) u_write_lines (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (dispatch_valid & dispatch_write & dispatch_row_hit),
    .write_index (dispatch_row),
    .write_data  (dispatch_line),
    .entry       (write_row_line)
  );

  iocu_slice_array #(
    .ENTRIES (8),
    .WIDTH   (LINE_W)
  ) u_evict_lines (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (fill_evict),
    .write_index (evict_row),
    .write_data  ({eval_tag[victim], eval_line[9:0]}),
    .entry       (evict_row_line)
  );

  assign row_line = {evict_row_line, write_row_line};

  assign park_hold = do_park | (park_valid[PARK_ENTRIES-1:1] != '0) | (park_valid[0] & ~(do_lookup & op_replay_eval));

  // rows as the memory request side sees them
  always_comb begin
    for (int r = 0; r < WB_LINES; r++) begin
      row_ready[r] = row_state[r] == ROW_READY;
      row_line_out[r] = row_line[r];
      row_mode_out[r] = row_mode[r];
      row_ordered_out[r] = row_ordered[r];
    end
  end

  // buffer line and completion at the acknowledgement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      free_valid <= ack_ok;
      complete_valid <= ack_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_ok) begin
      for (int r = 0; r < WB_LINES; r++) begin
        if (ack_match[r]) begin
          free_line <= 6'(r);
        end
      end
      complete_tag <= ack_tag;
    end
  end

  // table invariants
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
      assert (!(dispatch_valid && dispatch_write && !dispatch_row_hit));
      assert (!(dispatch_valid && dispatch_write && row_state[{1'b0, dispatch_row}] != ROW_FREE));
      assert (!(do_park && park_valid[PARK_ENTRIES-1]));
      assert (!(fill_evict && !evict_row_any));
      assert (!(regrant_push && regrant_count == 3'(QUEUE_DEPTH)));
      assert (!(fill_grant && grant_count == 3'(QUEUE_DEPTH)));
      assert (!(sent_valid && row_state[{1'b0, sent_row}] != ROW_READY));
      assert (!(eval_valid && eval_kind == OP_LOOKUP && eval_fresh && !dispatch_row_hit));
      assert ($countones(match_row) <= 1);
      assert (!(stage_valid && stage_fresh && !dispatch_valid));
      assert (!(apply_inv_sent && !(do_lookup && sharers != '0)));
    end
  end
  // synthesis translate_on

endmodule
