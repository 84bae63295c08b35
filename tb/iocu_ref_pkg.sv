// Reference model of the IOCU as seen at its ports.
`timescale 1ns/1ps
package iocu_ref_pkg;

  // header fields
  localparam int LINE_W = 42;
  localparam int QUEUE_DEPTH = iocu_pkg::ORDER_QUEUE_DEPTH;
  localparam int WB_LINES = 64;
  localparam int CLUSTERS = 16;
  localparam int BLOCK_RSP_CREDITS = 4;
  localparam int BLOCK_SNP_CREDITS = 4;
  localparam int BLOCK_FILL_CREDITS = 4;

  // Rising edges before the ports carry their reset values. rst_n is low from
  // time 0, so the reset synchronizer first asserts at edge 0 and the port
  // flags clear at edge 1. A run that starts every flop at random holds
  // junk on the ports until then.
  localparam int RESET_EDGES = 2;

  // CSR addresses
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_EPOCH = 12'h004;
  localparam logic [11:0] CSR_CTRL = 12'h008;
  localparam logic [11:0] CSR_WEIGHTS = 12'h00C;
  localparam logic [11:0] CSR_OFFSETS = 12'h010;
  localparam logic [11:0] CSR_DOMAIN_MODE = 12'h020;
  localparam logic [11:0] CSR_ERR_STATUS = 12'h080;
  localparam logic [11:0] CSR_ERR_UNCORR = 12'h084;
  localparam logic [11:0] CSR_ERR_CORR = 12'h088;
  localparam logic [11:0] CSR_IRQ_ENABLE = 12'h08C;
  localparam logic [11:0] CSR_INJECT = 12'h090;
  localparam logic [11:0] CSR_FLUSH = 12'h094;
  localparam logic [11:0] CSR_STATUS = 12'h098;
  localparam logic [31:0] ID_VALUE = 32'h10C0_0001;

  function automatic logic [63:0] req_header(logic [41:0] line, logic [6:0] tag, logic [1:0] tt,
                                             logic [2:0] domain, logic relaxed, logic write);
    logic [63:0] header;
    header = '0;
    header[41:0] = line;
    header[48:42] = tag;
    header[50:49] = tt;
    header[53:51] = domain;
    header[54] = relaxed;
    header[55] = write;
    return header;
  endfunction

  function automatic logic [31:0] hash32(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // memory content before any write
  function automatic logic [511:0] line_init(logic [41:0] line);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = hash32({18'h0, line, i[3:0]});
    return data;
  endfunction

  function automatic logic [511:0] merge_bytes(logic [511:0] old_data, logic [511:0] new_data,
                                               logic [63:0] be);
    logic [511:0] data;
    data = old_data;
    for (int i = 0; i < 64; i++)
      if (be[i])
        data[8*i +: 8] = new_data[8*i +: 8];
    return data;
  endfunction

  // mode scoring ratios, 256 = 1.0
  function automatic int ratio_miss(longint lookups, longint misses, int previous);
    if (lookups == 0)
      return previous;
    return int'((256 * misses) / lookups);
  endfunction

  function automatic int ratio_occupancy(longint occupancy_sum, int epoch_log2);
    longint value = 0;
    value = occupancy_sum >> epoch_log2;
    return (value > 256) ? 256 : int'(value);
  endfunction

  function automatic int ratio_bandwidth(longint writes, int epoch_log2);
    longint value = 0;
    value = (256 * writes) >> epoch_log2;
    return (value > 256) ? 256 : int'(value);
  endfunction

  function automatic int ratio_read(longint reads, longint writes, int previous);
    if (reads + writes == 0)
      return previous;
    return int'((256 * reads) / (reads + writes));
  endfunction

  // highest score wins, ties to the lower mode
  function automatic logic [1:0] score_select(int m, int u, int b, int r,
                                              logic [31:0] weights, logic [31:0] offsets);
    longint gm, gu, gb, gr, as, ai, aa;
    longint s0, s1, s2;
    gm = weights[7:0];
    gu = weights[15:8];
    gb = weights[23:16];
    gr = weights[31:24];
    as = offsets[7:0];
    ai = offsets[15:8];
    aa = offsets[23:16];
    s0 = gm * (256 - m) + gu * (256 - u) + gb * b + 256 * as;
    s1 = gm * (256 - m) + gu * u + gb * b + gr * (256 - r) + 256 * ai;
    s2 = gm * m + gu * (256 - u) + gb * (256 - b) + gr * r + 256 * aa;
    if (s0 >= s1 && s0 >= s2)
      return 2'd0;
    if (s1 >= s2)
      return 2'd1;
    return 2'd2;
  endfunction

  typedef struct {
    logic write;
    logic relaxed;
    logic [41:0] line;
    logic [2:0] domain;
    logic [1:0] tt;
    logic [63:0] be;
    logic [511:0] data;
  } rc_request_t;

  class iocu_txn;
    int id = 0;
    logic [6:0] tag;
    logic write;
    logic relaxed;
    logic [41:0] line;
    logic [2:0] domain;
    logic [1:0] tt;
    logic [63:0] be;
    logic [511:0] data;
    logic [3:0] mode_allowed;
    logic [1:0] hint;
    longint accept_cycle = 0;
    bit mem_done = 0;
    longint mem_cycle = 0;
    bit response_sent = 0;
    longint response_cycle = 0;
    bit done = 0;
    longint done_cycle = 0;
    bit cancelled = 0;
    int version = 0;
    logic [511:0] read_data;
    logic [1:0] read_status;
    bit bound_qualifies = 0;
    bit bound_static_ok = 0;
    bit row_at_accept = 0;
    bit inv_seen = 0;
    longint inv_cycle = 0;
  endclass

  class iocu_ref_model;
    longint cycle = 0;
    int errors = 0;
    int print_limit = 40;
    int next_id = 0;

    iocu_txn accepted[$];
    iocu_txn in_flight[128];
    iocu_txn waiting_memory[$];

    logic [511:0] memory[logic [41:0]];
    int version[logic [41:0]];
    int copy_version[logic [45:0]];

    // statistics
    longint accepted_count = 0;
    longint completed_count = 0;
    longint memory_writes = 0;
    longint memory_reads = 0;
    longint invalidates = 0;
    longint grants = 0;
    longint uncached_grants = 0;
    longint stray_completions = 0;

    // CSR state
    logic [4:0] epoch_log2 = 5'd12;
    logic ctrl_enable = 1'b1;
    logic [31:0] weights = 32'h4040_4040;
    logic [31:0] offsets = 32'h0;
    logic [3:0] domain_allowed[8];
    logic [1:0] domain_mode[8];
    logic irq_enable = 1'b1;
    logic [1:0] err_status = '0;
    int err_uncorr_count = 0;
    int err_corr_count = 0;
    bit err_counts_known = 1'b1;

    function new();
      foreach (inv_starved[i])
        inv_starved[i] = 1'b0;
      for (int d = 0; d < 8; d++) begin
        domain_mode[d] = 2'd1;
        domain_allowed[d] = 4'b0010;
      end
    endfunction

    function void fail(string message, bit always_shown = 1'b0);
      errors++;
      if (errors <= print_limit || always_shown)
        $display("TB ERROR cycle %0d: %s", cycle, message);
    endfunction

    longint trace_from = -1;
    longint trace_to = -1;

    function void trace(string message);
      if (cycle >= trace_from && cycle <= trace_to)
        $display("TB trace %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("TB cycle %0d: %s", cycle, message);
    endfunction

    // memory
    function logic [511:0] read_line(logic [41:0] line);
      if (memory.exists(line))
        return memory[line];
      return line_init(line);
    endfunction

    function int line_version(logic [41:0] line);
      if (version.exists(line))
        return version[line];
      return 0;
    endfunction

    // cluster copies
    function logic [45:0] copy_key(int cluster, logic [41:0] line);
      return {cluster[3:0], line};
    endfunction

    function bit holds(int cluster, logic [41:0] line);
      return copy_version.exists(copy_key(cluster, line));
    endfunction

    function logic [15:0] holders(logic [41:0] line);
      logic [15:0] mask;
      mask = '0;
      for (int c = 0; c < CLUSTERS; c++)
        if (holds(c, line))
          mask[c] = 1'b1;
      return mask;
    endfunction

    function void copy_take(int cluster, logic [41:0] line);
      copy_version[copy_key(cluster, line)] = line_version(line);
    endfunction

    function void copy_drop(int cluster, logic [41:0] line);
      if (holds(cluster, line))
        copy_version.delete(copy_key(cluster, line));
    endfunction

    function void copy_drop_all();
      copy_version.delete();
    endfunction

    // modes at acceptance
    function logic [3:0] allowed_modes(logic [1:0] tt, logic [2:0] domain);
      if (tt != 2'd0)
        return 4'b0001 << (tt - 2'd1);
      return domain_allowed[domain];
    endfunction

    function void domain_mode_begin(int d, logic [1:0] mode);
      domain_allowed[d] = domain_allowed[d] | (4'b0001 << mode);
    endfunction

    function void domain_mode_end(int d, logic [1:0] mode);
      domain_mode[d] = mode;
      domain_allowed[d] = 4'b0001 << mode;
    endfunction

    // a request accepted at the south port
    function iocu_txn accept(logic [63:0] header, logic [63:0] be, logic [511:0] data);
      iocu_txn t;
      t = new();
      t.id = next_id++;
      t.line = header[41:0];
      t.tag = header[48:42];
      t.tt = header[50:49];
      t.domain = header[53:51];
      t.relaxed = header[54];
      t.write = header[55];
      t.be = be;
      t.data = data;
      t.mode_allowed = allowed_modes(t.tt, t.domain);
      t.accept_cycle = cycle;
      if (in_flight[t.tag] != null)
        fail($sformatf("tag %0d accepted while still in flight", t.tag));
      in_flight[t.tag] = t;
      accepted.push_back(t);
      waiting_memory.push_back(t);
      accepted_count++;
      trace($sformatf("accept tag %0d id %0d %s %s line %h tt %0d domain %0d", t.tag, t.id,
                      t.relaxed ? "relaxed" : "strict", t.write ? "write" : "read", t.line, t.tt, t.domain));
      return t;
    endfunction

    // rc_active fell: every tag in flight is cancelled
    function void cancel_all();
      int count;
      count = 0;
      for (int i = 0; i < 128; i++)
        if (in_flight[i] != null) begin
          in_flight[i].cancelled = 1'b1;
          in_flight[i] = null;
          count++;
        end
      waiting_memory.delete();
      newest_relaxed_write = -1;
      newest_relaxed_of_line.delete();
      newest_of_line.delete();
      note($sformatf("rc_active fell, %0d tags cancelled", count));
    endfunction

    function bit line_in_flight(logic [41:0] line);
      for (int i = 0; i < 128; i++)
        if (in_flight[i] != null && in_flight[i].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < 128; i++)
        if (in_flight[i] != null)
          count++;
      return count;
    endfunction

    // memory request accepted by the mesh stop
    function iocu_txn memory_request(logic [53:0] header, logic [63:0] be, logic [511:0] data,
                                     logic [1:0] read_status);
      iocu_txn t;
      logic [41:0] line;
      logic [1:0] slice;
      logic [6:0] tag;
      logic write;
      logic [1:0] hint;
      line = header[41:0];
      slice = header[43:42];
      tag = header[50:44];
      write = header[51];
      hint = header[53:52];
      t = in_flight[tag];
      if (t == null || t.mem_done) begin
        fail($sformatf("memory request for tag %0d that has no request waiting (line %h)", tag, line));
        return null;
      end
      if (slice != line[1:0])
        fail($sformatf("memory request tag %0d slice field %0d for line %h", tag, slice, line));
      if (line != t.line)
        fail($sformatf("memory request tag %0d line %h, request had %h", tag, line, t.line));
      if (write != t.write)
        fail($sformatf("memory request tag %0d write bit %0b, request had %0b", tag, write, t.write));
      if (!t.write) begin
        if (hint != 2'd0)
          fail($sformatf("read tag %0d with hint %0d", tag, hint));
        if (be != '0 || data != '0)
          fail($sformatf("read tag %0d carries nonzero byte enables or data", tag));
      end else begin
        if (hint == 2'd3 || !t.mode_allowed[hint])
          fail($sformatf("write tag %0d hint %0d, allowed modes %b (tt %0d domain %0d)",
                         tag, hint, t.mode_allowed, t.tt, t.domain));
        if (be != t.be)
          fail($sformatf("write tag %0d byte enables %h, expected %h", tag, be, t.be));
        if (data != t.data)
          fail($sformatf("write tag %0d data differs from the request", tag));
      end
      t.hint = hint;
      trace($sformatf("memory %s tag %0d id %0d line %h hint %0d", t.write ? "write" : "read", tag, t.id, line, hint));
      check_order(t);
      t.mem_done = 1'b1;
      t.mem_cycle = cycle;
      foreach (waiting_memory[i])
        if (waiting_memory[i] == t) begin
          waiting_memory.delete(i);
          break;
        end
      if (t.write) begin
        logic [15:0] still;
        memory[line] = merge_bytes(read_line(line), data, be);
        version[line] = line_version(line) + 1;
        t.version = version[line];
        memory_writes++;
        still = holders(line);
        if (hint != 2'd0 && still != '0)
          fail($sformatf("write tag %0d to line %h reached memory while clusters %h still hold the line",
                         tag, line, still));
      end else begin
        t.read_data = read_line(line);
        t.read_status = read_status;
        memory_reads++;
      end
      return t;
    endfunction

    // ordering rules between requests on their way to memory
    function void check_order(iocu_txn t);
      foreach (waiting_memory[i]) begin
        iocu_txn older;
        older = waiting_memory[i];
        if (older.id >= t.id || older.mem_done)
          continue;
        if (!t.relaxed) begin
          if (!older.relaxed)
            fail($sformatf("strict tag %0d (id %0d) reached memory before older strict tag %0d (id %0d)",
                           t.tag, t.id, older.tag, older.id));
          else if (older.write)
            fail($sformatf("strict tag %0d (id %0d) passed older relaxed write tag %0d (id %0d)",
                           t.tag, t.id, older.tag, older.id));
          else if (older.line == t.line)
            fail($sformatf("strict tag %0d (id %0d) passed older relaxed read tag %0d of the same line",
                           t.tag, t.id, older.tag));
        end else if (!older.relaxed && older.line == t.line) begin
          fail($sformatf("relaxed tag %0d (id %0d) passed older strict tag %0d of the same line",
                         t.tag, t.id, older.tag));
        end else if (older.line == t.line) begin
          fail($sformatf("relaxed tag %0d (id %0d) passed older relaxed tag %0d of the same line",
                         t.tag, t.id, older.tag));
        end
      end
    endfunction

    // the mesh stop sent this tag's acknowledgement or read data
    function void response_sent(iocu_txn t);
      t.response_sent = 1'b1;
      t.response_cycle = cycle;
    endfunction

    // completion at the south port; returns the finished request
    function iocu_txn completion(logic [15:0] header, logic [511:0] data);
      iocu_txn t;
      logic [6:0] tag;
      tag = header[6:0];
      t = in_flight[tag];
      if (t == null) begin
        stray_completions++;
        fail($sformatf("completion for tag %0d, which is not in flight", tag));
        return null;
      end
      if (header[15:10] != '0)
        fail($sformatf("completion tag %0d header bits 15:10 are %h", tag, header[15:10]));
      if (header[7] != t.write)
        fail($sformatf("completion tag %0d kind %0b for a %s", tag, header[7], t.write ? "write" : "read"));
      if (!t.response_sent)
        fail($sformatf("completion tag %0d before the mesh returned its %s", tag,
                       t.write ? "acknowledgement" : "data"));
      if (t.write) begin
        if (header[9:8] != 2'd0)
          fail($sformatf("write completion tag %0d status %0d", tag, header[9:8]));
        if (data != '0)
          fail($sformatf("write completion tag %0d carries nonzero data", tag));
        if (t.hint != 2'd0)
          check_copies_current(t);
      end else begin
        if (header[9:8] != t.read_status)
          fail($sformatf("read completion tag %0d status %0d, mesh sent %0d", tag, header[9:8], t.read_status));
        if (data != t.read_data)
          fail($sformatf("read completion tag %0d line %h data differs from memory at the read", tag, t.line));
      end
      trace($sformatf("completion tag %0d id %0d", tag, t.id));
      t.done = 1'b1;
      t.done_cycle = cycle;
      in_flight[tag] = null;
      completed_count++;
      return t;
    endfunction

    // no cluster holds a copy older than a completed write
    function void check_copies_current(iocu_txn t);
      for (int c = 0; c < CLUSTERS; c++)
        if (holds(c, t.line) && copy_version[copy_key(c, t.line)] < t.version)
          fail($sformatf("cluster %0d holds line %h older than completed write tag %0d", c, t.line, t.tag));
    endfunction

    // a kind 0 invalidate reached the mesh stop
    function bit invalidate_seen(logic [41:0] line, logic [15:0] mask, logic [6:0] entry);
      iocu_txn best;
      best = null;
      if (entry >= 7'd64) begin
        // an eviction row holds one line until its last snoop response
        foreach (eviction_open[other])
          if (eviction_open[other] > 0 && other != line && other[1:0] == line[1:0] && eviction_row[other] == entry)
            fail($sformatf("eviction invalidate for line %h names entry %0d, which line %h holds until its snoop responses",
                           line, entry, other));
        if (!eviction_open.exists(line))
          eviction_open[line] = 0;
        eviction_open[line] += $countones(mask);
        eviction_started[line] = cycle;
        eviction_row[line] = entry;
        return 1'b0;
      end
      for (int i = 0; i < 128; i++) begin
        iocu_txn t;
        t = in_flight[i];
        if (t != null && t.write && t.line == line && !t.inv_seen && !t.mem_done
            && (t.mode_allowed & 4'b0110) != '0 && (best == null || t.id < best.id))
          best = t;
      end
      if (best != null) begin
        best.inv_seen = 1'b1;
        best.inv_cycle = cycle;
      end
      return 1'b1;
    endfunction

    // invalidate latency bound on qualifying writes
    int bound_limit = 9;
    int bound_checked = 0;
    int bound_excluded = 0;
    int bound_worst = 0;
    longint last_write_accept[4] = '{-100, -100, -100, -100};
    bit inv_starved[256];

    // eviction rows seen at the ports: snoop responses still owed, and the last one sent
    int eviction_open[logic [41:0]];
    longint eviction_started[logic [41:0]];
    longint eviction_closed[logic [41:0]];
    logic [6:0] eviction_row[logic [41:0]];

    // newest relaxed requests, the targets of the dependency and bypass line pointers
    int newest_relaxed_write = -1;
    int newest_relaxed_of_line[logic [41:0]];
    int newest_of_line[logic [41:0]];

    // grants seen on mesh_inv_, per line
    longint grant_cycle[logic [41:0]];
    logic [15:0] grant_mask[logic [41:0]];
    logic [1:0] grant_kind[logic [41:0]];

    function void grant_seen(logic [41:0] line, logic [15:0] mask, logic [1:0] kind);
      grant_cycle[line] = cycle;
      grant_mask[line] = mask;
      grant_kind[line] = kind;
    endfunction

    function void eviction_snoop_sent(logic [41:0] line);
      if (eviction_open.exists(line) && eviction_open[line] > 0)
        eviction_open[line]--;
      eviction_closed[line] = cycle;
    endfunction

    // A request sent by the mesh model in cycle c is on the port in cycle c+1, so "on the port in
    // cycle a-1 or before" is c <= a-2 for responses, while mem_cycle is already the port cycle.
    function bit taken_before(iocu_txn o, longint a);
      return o.mem_done && o.mem_cycle <= a - 1;
    endfunction

    function bit row_freed_before(iocu_txn o, longint a);
      if (!o.write || (o.mem_done && o.hint == 2'd0))
        return 1'b1;
      return o.response_sent && o.response_cycle <= a - 2;
    endfunction

    // the conditions of the invalidate bound that are known at acceptance
    function bit bound_static(iocu_txn t);
      logic [1:0] slice;
      longint a;
      int pointed;
      slice = t.line[1:0];
      a = t.accept_cycle;
      if (!t.write || t.mode_allowed[0] || holders(t.line) == '0)
        return 1'b0;

      // another write to the slice in a-1
      if (last_write_accept[slice] >= a - 1)
        return 1'b0;

      // pending row of the line
      if (t.row_at_accept)
        return 1'b0;

      // an older write of the slice parked
      if (parked_write(slice, t.id, a))
        return 1'b0;

      // A strict write points at the newest relaxed write or relaxed request of its line. A relaxed
      // write must also wait for every relaxed request older than the newest request of its line, of
      // either kind, so all of them must be taken by the mesh by a-1.
      if (t.relaxed)
        pointed = newest_of_line.exists(t.line) ? newest_of_line[t.line] : -1;
      else begin
        pointed = newest_relaxed_of_line.exists(t.line) ? newest_relaxed_of_line[t.line] : -1;
        if (newest_relaxed_write > pointed)
          pointed = newest_relaxed_write;
      end

      // every request not yet completed is in flight
      for (int i = 0; i < 128; i++) begin
        iocu_txn o;
        o = in_flight[i];
        if (o == null || o == t || o.id > t.id)
          continue;
        if (o.relaxed && o.id <= pointed && !taken_before(o, a))
          return 1'b0;
        if (!o.relaxed && o.line == t.line && !taken_before(o, a))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // An eviction row of the line, or the row of an earlier write to it, as seen at the ports in a-1.
    // Every write records this at acceptance, because its dispatch is not visible.
    function bit row_pending(iocu_txn t);
      longint a;
      a = t.accept_cycle;
      if (eviction_open.exists(t.line) && eviction_open[t.line] > 0)
        return 1'b1;
      if (eviction_closed.exists(t.line) && eviction_closed[t.line] > a - 2)
        return 1'b1;
      for (int i = 0; i < 128; i++) begin
        iocu_txn o;
        o = in_flight[i];
        if (o != null && o != t && o.id < t.id && o.line == t.line && !row_freed_before(o, a))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A write parks when its line has a row at its dispatch, and the slice then holds every dispatch
    // until it replays. The ports show neither, so an earlier write of the slice counts as parked when
    // its line had a row at its own acceptance, or an eviction row of its line was open at the port
    // since then, and it has sent neither its invalidate nor its memory request by a-1.
    function bit parked_write(logic [1:0] slice, int id, longint a);
      for (int i = 0; i < 128; i++) begin
        iocu_txn w;
        bit evicted;
        w = in_flight[i];
        if (w == null || !w.write || w.id >= id || w.line[1:0] != slice)
          continue;
        if ((w.inv_seen && w.inv_cycle <= a - 1) || (w.mem_done && w.mem_cycle <= a - 1))
          continue;
        evicted = (eviction_open.exists(w.line) && eviction_open[w.line] > 0
                   && eviction_started[w.line] <= a - 1)
                  || (eviction_closed.exists(w.line) && eviction_closed[w.line] > w.accept_cycle - 2);
        if (w.row_at_accept || evicted) begin
          trace($sformatf("bound: tag %0d (id %0d) line %h counts as parked", w.tag, w.id, w.line));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // conditions judged once the cycles have passed: a credit held in the cycles in which the
    // invalidate is due, and no eviction row of the line made before the write's lookup (its eviction
    // invalidate, entry 64 or above, reaches the port ahead of the write's own)
    function bit bound_dynamic(iocu_txn t);
      longint last_cycle;
      for (longint c = t.accept_cycle + 6; c <= t.accept_cycle + 8; c++)
        if (inv_starved[c % 256])
          return 1'b0;
      last_cycle = t.inv_seen ? t.inv_cycle : cycle;
      if (eviction_started.exists(t.line) && eviction_started[t.line] >= t.accept_cycle
          && eviction_started[t.line] < last_cycle)
        return 1'b0;
      return 1'b1;
    endfunction

    function void bound_accept(iocu_txn t);
      if (t.write)
        t.row_at_accept = row_pending(t);
      t.bound_qualifies = bound_static(t);
      t.bound_static_ok = t.bound_qualifies;
      if (t.write)
        trace($sformatf("bound: tag %0d %s (holders %h)", t.tag, t.bound_qualifies ? "qualifies" : "does not qualify",
                        holders(t.line)));
      if (t.write)
        last_write_accept[t.line[1:0]] = t.accept_cycle;
      newest_of_line[t.line] = t.id;
      if (t.relaxed) begin
        newest_relaxed_of_line[t.line] = t.id;
        if (t.write)
          newest_relaxed_write = t.id;
      end
    endfunction

    // A late write stays open until its invalidate, its memory request or 200 cycles, because an
    // eviction invalidate that excuses it can reach the port after a+9.
    function void check_bound();
      for (int i = 0; i < 128; i++) begin
        iocu_txn t;
        longint waited;
        t = in_flight[i];
        if (t == null || !t.bound_qualifies)
          continue;
        waited = cycle - t.accept_cycle;
        if (t.inv_seen) begin
          int latency;
          latency = int'(t.inv_cycle - t.accept_cycle);
          t.bound_qualifies = 1'b0;
          if (latency > bound_limit && !bound_dynamic(t)) begin
            bound_excluded++;
            continue;
          end
          bound_checked++;
          if (latency > bound_worst)
            bound_worst = latency;
          if (latency > bound_limit)
            fail($sformatf("write tag %0d line %h accepted in cycle %0d: invalidate after %0d cycles",
                           t.tag, t.line, t.accept_cycle, latency));
        end else if (waited > bound_limit && !bound_dynamic(t)) begin
          bound_excluded++;
          t.bound_qualifies = 1'b0;
        end else if (waited > bound_limit && (t.mem_done || waited > 200)) begin
          bound_checked++;
          bound_worst = bound_limit + 1;
          fail($sformatf("write tag %0d line %h accepted in cycle %0d: no invalidate within %0d cycles",
                         t.tag, t.line, t.accept_cycle, bound_limit));
          t.bound_qualifies = 1'b0;
        end
      end
    endfunction

    // CSR reads
    function void csr_expect(logic [11:0] address, output logic [31:0] value, output bit error,
                             output bit known);
      value = '0;
      error = 1'b0;
      known = 1'b1;
      case (address)
        CSR_ID: value = ID_VALUE;
        CSR_EPOCH: value = {27'h0, epoch_log2};
        CSR_CTRL: value = {31'h0, ctrl_enable};
        CSR_WEIGHTS: value = weights;
        CSR_OFFSETS: value = {8'h0, offsets[23:0]};
        CSR_ERR_STATUS: value = {30'h0, err_status};
        CSR_ERR_UNCORR: begin
          value = err_uncorr_count;
          known = err_counts_known;
        end
        CSR_ERR_CORR: begin
          value = err_corr_count;
          known = err_counts_known;
        end
        CSR_IRQ_ENABLE: value = {31'h0, irq_enable};
        CSR_INJECT, CSR_FLUSH: value = '0;
        CSR_STATUS: value = 32'h1;
        default: begin
          if (address >= CSR_DOMAIN_MODE && address < CSR_DOMAIN_MODE + 12'h20 && address[1:0] == 2'b00) begin
            int d;
            d = (address - CSR_DOMAIN_MODE) >> 2;
            value = {30'h0, domain_mode[d]};
            known = $countones(domain_allowed[d]) == 1;
          end else if (address >= 12'h040 && address < 12'h060 && address[1:0] == 2'b00) begin
            known = 1'b0;
          end else begin
            error = 1'b1;
          end
        end
      endcase
    endfunction

    function void csr_written(logic [11:0] address, logic [31:0] value);
      case (address)
        CSR_EPOCH: epoch_log2 = (value[4:0] < 5'd8) ? 5'd8 : (value[4:0] > 5'd20) ? 5'd20 : value[4:0];
        CSR_CTRL: ctrl_enable = value[0];
        CSR_WEIGHTS: weights = value;
        CSR_OFFSETS: offsets = {8'h0, value[23:0]};
        CSR_IRQ_ENABLE: irq_enable = value[0];
        CSR_ERR_STATUS: err_status = err_status & ~value[1:0];
        default: ;
      endcase
    endfunction

    function void csr_reset();
      epoch_log2 = 5'd12;
      ctrl_enable = 1'b1;
      weights = 32'h4040_4040;
      offsets = '0;
      irq_enable = 1'b1;
      err_status = '0;
      err_uncorr_count = 0;
      err_corr_count = 0;
      for (int d = 0; d < 8; d++)
        domain_mode_end(d, 2'd1);
    endfunction
  endclass

  iocu_ref_model model;

endpackage
