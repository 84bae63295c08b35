// Mesh stop model: credits, memory in acceptance order, clusters and their copies.
`timescale 1ns/1ps
module iocu_mesh_model
  import iocu_ref_pkg::*;
(
  input  logic         clk,

  input  logic         mesh_req_valid,
  output logic         mesh_req_credit,
  input  logic [53:0]  mesh_req_header,
  input  logic [63:0]  mesh_req_be,
  input  logic [511:0] mesh_req_data,

  input  logic         mesh_inv_valid,
  output logic         mesh_inv_credit,
  input  logic [68:0]  mesh_inv_header,

  output logic         mesh_rsp_valid,
  input  logic         mesh_rsp_credit,
  output logic [11:0]  mesh_rsp_header,
  output logic [511:0] mesh_rsp_data,

  output logic         mesh_snp_valid,
  input  logic         mesh_snp_credit,
  output logic [12:0]  mesh_snp_header,

  output logic         mesh_fill_valid,
  input  logic         mesh_fill_credit,
  output logic [45:0]  mesh_fill_header,

  input  logic         mesh_active
);

  // settings, changed by the tests
  int req_credits = 8;
  int inv_credits = 8;
  int snoop_delay = 12;
  int response_delay = 10;
  int response_extra_max = 0;
  int credit_delay_max = 0;
  int snoop_extra_max = 0;
  int error_status_percent = 0;

  typedef struct {
    longint due;
    logic [11:0] header;
    logic [511:0] data;
    iocu_txn txn;
  } rsp_msg_t;

  typedef struct {
    longint due;
    logic [12:0] header;
    logic [41:0] line;
    bit eviction;
  } snp_msg_t;

  typedef struct {
    int cluster;
    logic [41:0] line;
  } fill_t;

  rsp_msg_t rsp_queue[$];
  snp_msg_t snp_queue[$];
  fill_t fill_wanted[$];
  bit fill_keep[logic [45:0]];
  longint req_credit_due[$];
  longint inv_credit_due[$];

  // clusters granted each line and not invalidated since, as the block must have recorded them
  logic [15:0] granted[logic [41:0]];

  int req_to_grant = 0;
  int inv_to_grant = 0;
  int req_total = 0;
  int inv_total = 0;
  int req_withhold = 0;
  int inv_withhold = 0;
  int req_available = 0;
  int inv_available = 0;
  int rsp_held = 0;
  int snp_held = 0;
  int fill_held = 0;
  bit active_seen = 0;
  longint edges = 0;

  // statistics
  longint same_slice_pairs[4] = '{0, 0, 0, 0};
  longint req_last_cycle = -2;
  logic [1:0] req_last_slice = 2'd0;
  longint snoops_while_fill_stalled = 0;
  longint fill_stall_cycles = 0;
  logic [15:0] last_mask = 0;

  function automatic longint pairs_total();
    return same_slice_pairs[0] + same_slice_pairs[1] + same_slice_pairs[2] + same_slice_pairs[3];
  endfunction

  function automatic bit fill_known(int cluster, logic [41:0] line);
    if (fill_keep.exists({cluster[3:0], line}))
      return 1'b1;
    foreach (fill_wanted[i])
      if (fill_wanted[i].cluster == cluster && fill_wanted[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // a cluster asks for a tracked line
  function automatic bit request_fill(int cluster, logic [41:0] line);
    fill_t f;
    if (model.holds(cluster, line) || fill_known(cluster, line))
      return 1'b0;
    f.cluster = cluster;
    f.line = line;
    fill_wanted.push_back(f);
    return 1'b1;
  endfunction

  function automatic int fills_pending();
    return fill_wanted.size() + fill_keep.size();
  endfunction

  function automatic bit idle();
    return rsp_queue.size() == 0 && snp_queue.size() == 0 && fills_pending() == 0;
  endfunction

  // messages that name nothing outstanding in the block
  typedef struct {
    bit snoop;
    logic [12:0] header;
  } stale_t;
  stale_t stale_queue[$];

  function automatic void send_stale_response(logic [6:0] tag, logic [1:0] slice, logic ack);
    stale_t m;
    m.snoop = 1'b0;
    m.header = {1'b0, 2'd0, ack, slice, tag};
    stale_queue.push_back(m);
  endfunction

  function automatic void send_stale_snoop(logic [3:0] cluster, logic [1:0] slice, logic [6:0] entry);
    stale_t m;
    m.snoop = 1'b1;
    m.header = {entry, slice, cluster};
    stale_queue.push_back(m);
  endfunction

  // change the credits in circulation while the link is up
  function automatic void set_credits(int requests, int invalidates);
    req_credits = requests;
    inv_credits = invalidates;
    if (!active_seen)
      return;
    if (requests > req_total)
      req_to_grant += requests - req_total;
    else
      req_withhold += req_total - requests;
    req_total = requests;
    if (invalidates > inv_total)
      inv_to_grant += invalidates - inv_total;
    else
      inv_withhold += inv_total - invalidates;
    inv_total = invalidates;
  endfunction

  // every credit home once the traffic has drained
  function automatic void check_credits_home();
    if (!active_seen)
      return;
    if (req_available + req_credit_due.size() + req_to_grant != req_total + req_withhold)
      model.fail($sformatf("block holds %0d request credits after draining, expected %0d",
                           req_available, req_total + req_withhold - req_credit_due.size() - req_to_grant));
    if (inv_available + inv_credit_due.size() + inv_to_grant != inv_total + inv_withhold)
      model.fail($sformatf("block holds %0d invalidate credits after draining, expected %0d",
                           inv_available, inv_total + inv_withhold - inv_credit_due.size() - inv_to_grant));
    if (rsp_held != BLOCK_RSP_CREDITS)
      model.fail($sformatf("mesh holds %0d response credits after draining, expected %0d", rsp_held, BLOCK_RSP_CREDITS));
    if (snp_held != BLOCK_SNP_CREDITS)
      model.fail($sformatf("mesh holds %0d snoop credits after draining, expected %0d", snp_held, BLOCK_SNP_CREDITS));
    if (fill_held != BLOCK_FILL_CREDITS)
      model.fail($sformatf("mesh holds %0d fill credits after draining, expected %0d", fill_held, BLOCK_FILL_CREDITS));
  endfunction

  function automatic logic [511:0] junk_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic longint credit_due();
    return model.cycle + ((credit_delay_max > 0) ? $urandom_range(credit_delay_max) : 0);
  endfunction

  // mesh_active low resets the link
  function automatic void link_reset();
    rsp_queue.delete();
    snp_queue.delete();
    req_credit_due.delete();
    inv_credit_due.delete();
    req_to_grant = 0;
    inv_to_grant = 0;
    req_available = 0;
    inv_available = 0;
    rsp_held = 0;
    snp_held = 0;
    fill_held = 0;
    model.copy_drop_all();
    granted.delete();
    model.eviction_open.delete();
    foreach (fill_keep[key]) begin
      fill_t f;
      f.cluster = key[45:42];
      f.line = key[41:0];
      fill_wanted.push_front(f);
    end
    fill_keep.delete();
  endfunction

  task automatic handle_request();
    iocu_txn t;
    rsp_msg_t m;
    logic [1:0] status;

    // requests of one slice in consecutive cycles
    if (req_last_cycle == model.cycle - 1 && req_last_slice == mesh_req_header[43:42])
      same_slice_pairs[mesh_req_header[43:42]]++;
    req_last_cycle = model.cycle;
    req_last_slice = mesh_req_header[43:42];

    if (req_available <= 0)
      model.fail("memory request sent with no request credit");
    else
      req_available--;
    req_credit_due.push_back(credit_due());
    status = 2'd0;
    if (!mesh_req_header[51] && error_status_percent > 0 && $urandom_range(99) < error_status_percent)
      status = 2'($urandom_range(1, 2));
    if (mesh_req_header[51] && mesh_req_header[53:52] != 2'd0)
      foreach (snp_queue[i])
        if (snp_queue[i].line == mesh_req_header[41:0]) begin
          model.fail($sformatf("write tag %0d to line %h sent before the snoop responses for its line were taken",
                               mesh_req_header[50:44], mesh_req_header[41:0]));
          break;
        end
    t = model.memory_request(mesh_req_header, mesh_req_be, mesh_req_data, status);
    if (t == null)
      return;
    m.due = model.cycle + response_delay - 1 + ((response_extra_max > 0) ? $urandom_range(response_extra_max) : 0);
    m.header = {status, mesh_req_header[51], mesh_req_header[43:42], mesh_req_header[50:44]};
    m.data = mesh_req_header[51] ? junk_line() : t.read_data;
    m.txn = t;
    rsp_queue.push_back(m);
  endtask

  task automatic handle_invalidate();
    logic [41:0] line;
    logic [15:0] mask;
    logic [1:0] slice;
    logic [6:0] entry;
    logic [1:0] kind;
    logic [15:0] held;
    bit eviction;
    int count;
    int position;
    line = mesh_inv_header[41:0];
    mask = mesh_inv_header[57:42];
    slice = mesh_inv_header[59:58];
    entry = mesh_inv_header[66:60];
    kind = mesh_inv_header[68:67];
    model.trace($sformatf("mesh_inv kind %0d line %h mask %h slice %0d entry %0d", kind, line, mask, slice, entry));
    if (inv_available <= 0)
      model.fail("invalidate sent with no invalidate credit");
    else
      inv_available--;
    inv_credit_due.push_back(credit_due());
    if (slice != line[1:0])
      model.fail($sformatf("invalidate for line %h names slice %0d", line, slice));
    if (mask == '0)
      model.fail($sformatf("invalidate kind %0d for line %h with an empty mask", kind, line));
    case (kind)
      2'd0: begin
        held = model.holders(line);
        if ((held & ~mask) != '0)
          model.fail($sformatf("invalidate for line %h mask %h misses holders %h", line, mask, held & ~mask));
        // A cluster may be named only while the block can have it as a sharer: granted the line and
        // not invalidated since, or with its fill request in the block, whose grant an invalidate may
        // overtake. A poisoned way names all 16 clusters.
        begin
          logic [15:0] known;
          if (!granted.exists(line))
            granted[line] = '0;
          known = granted[line];
          for (int c = 0; c < CLUSTERS; c++)
            if (fill_keep.exists({c[3:0], line}))
              known[c] = 1'b1;
          if (mask != 16'hFFFF && (mask & ~known) != '0)
            model.fail($sformatf("invalidate for line %h entry %0d names clusters %h, which hold no copy: no grant of the line since their last invalidate",
                                 line, entry, mask & ~known));
          granted[line] = granted[line] & ~mask;
        end
        eviction = !model.invalidate_seen(line, mask, entry);
        last_mask = mask;
        count = $countones(mask);
        position = 0;
        for (int c = 0; c < CLUSTERS; c++)
          if (mask[c]) begin
            snp_msg_t s;
            model.copy_drop(c, line);
            if (fill_keep.exists({c[3:0], line}))
              fill_keep[{c[3:0], line}] = 1'b0;
            s.due = model.cycle + snoop_delay - 1 - (count - 1) + position
                    + ((snoop_extra_max > 0) ? $urandom_range(snoop_extra_max) : 0);
            if (s.due < model.cycle + 1)
              s.due = model.cycle + 1;
            s.header = {entry, slice, c[3:0]};
            s.line = line;
            s.eviction = eviction;
            snp_queue.push_back(s);
            position++;
          end
        model.invalidates++;
      end
      2'd1, 2'd2: begin
        if (entry != '0)
          model.fail($sformatf("grant for line %h carries entry %0d", line, entry));
        if (kind == 2'd2 && $countones(mask) != 1)
          model.fail($sformatf("uncached grant for line %h names clusters %h, not exactly one", line, mask));
        model.grant_seen(line, mask, kind);
        if (kind == 2'd1)
          granted[line] = (granted.exists(line) ? granted[line] : '0) | mask;
        for (int c = 0; c < CLUSTERS; c++)
          if (mask[c]) begin
            // a mesh stop hands an uncached grant to its lowest cluster alone
            if (kind == 2'd2 && (mask & ((16'(1) << c) - 16'(1))) != '0)
              continue;
            if (!fill_keep.exists({c[3:0], line})) begin
              model.fail($sformatf("grant kind %0d to cluster %0d for line %h with no fill request", kind, c, line));
            end else begin
              if (kind == 2'd1 && fill_keep[{c[3:0], line}])
                model.copy_take(c, line);
              fill_keep.delete({c[3:0], line});
            end
          end
        if (kind == 2'd1)
          model.grants++;
        else
          model.uncached_grants++;
      end
      default: model.fail($sformatf("invalidate channel message of kind 3 for line %h", line));
    endcase
  endtask

  function automatic int earliest_snoop();
    int best;
    best = -1;
    foreach (snp_queue[i])
      if (snp_queue[i].due <= model.cycle && (best < 0 || snp_queue[i].due < snp_queue[best].due))
        best = i;
    return best;
  endfunction

  initial begin
    mesh_req_credit = 1'b0;
    mesh_inv_credit = 1'b0;
    mesh_rsp_valid = 1'b0;
    mesh_rsp_header = '0;
    mesh_rsp_data = '0;
    mesh_snp_valid = 1'b0;
    mesh_snp_header = '0;
    mesh_fill_valid = 1'b0;
    mesh_fill_header = '0;
  end

  always @(posedge clk) begin
    int pick;
    bit fill_stalled;
    bit stale_snoop_now;

    if (model != null && edges >= RESET_EDGES) begin
      // link reset and start
      if (!mesh_active) begin
        if (active_seen)
          link_reset();
        active_seen = 1'b0;
        model.inv_starved[model.cycle % 256] = 1'b1;
        if (mesh_rsp_credit || mesh_snp_credit || mesh_fill_credit)
          model.fail("block granted a credit while mesh_active was low");
        if (mesh_req_valid || mesh_inv_valid)
          model.fail("block sent a message while mesh_active was low");
      end else begin
        if (!active_seen) begin
          req_to_grant = req_credits;
          inv_to_grant = inv_credits;
          req_total = req_credits;
          inv_total = inv_credits;
          req_withhold = 0;
          inv_withhold = 0;
        end
        active_seen = 1'b1;

        // messages from the block
        if (mesh_req_valid)
          handle_request();
        if (mesh_inv_valid)
          handle_invalidate();
        if (mesh_req_credit)
          req_available++;
        if (mesh_inv_credit)
          inv_available++;
        model.inv_starved[model.cycle % 256] = inv_available <= 0;

        // credits from the block
        if (mesh_rsp_credit)
          rsp_held++;
        if (mesh_snp_credit)
          snp_held++;
        if (mesh_fill_credit)
          fill_held++;
        if (rsp_held > BLOCK_RSP_CREDITS)
          model.fail($sformatf("block granted %0d response credits, more than %0d", rsp_held, BLOCK_RSP_CREDITS));
        if (snp_held > BLOCK_SNP_CREDITS)
          model.fail($sformatf("block granted %0d snoop credits, more than %0d", snp_held, BLOCK_SNP_CREDITS));
        if (fill_held > BLOCK_FILL_CREDITS)
          model.fail($sformatf("block granted %0d fill credits, more than %0d", fill_held, BLOCK_FILL_CREDITS));
      end

      // credit returns to the block
      mesh_req_credit <= 1'b0;
      mesh_inv_credit <= 1'b0;
      if (mesh_active) begin
        if (req_to_grant > 0) begin
          mesh_req_credit <= 1'b1;
          req_to_grant--;
        end else if (req_credit_due.size() > 0 && req_credit_due[0] <= model.cycle) begin
          void'(req_credit_due.pop_front());
          if (req_withhold > 0)
            req_withhold--;
          else
            mesh_req_credit <= 1'b1;
        end
        if (inv_to_grant > 0) begin
          mesh_inv_credit <= 1'b1;
          inv_to_grant--;
        end else if (inv_credit_due.size() > 0 && inv_credit_due[0] <= model.cycle) begin
          void'(inv_credit_due.pop_front());
          if (inv_withhold > 0)
            inv_withhold--;
          else
            mesh_inv_credit <= 1'b1;
        end
      end

      // responses and read data
      // idle channels carry junk, which the block must ignore
      stale_snoop_now = 1'b0;
      mesh_rsp_valid <= 1'b0;
      mesh_rsp_header <= 12'($urandom);
      mesh_rsp_data <= junk_line();
      mesh_snp_valid <= 1'b0;
      mesh_snp_header <= 13'($urandom);
      if (mesh_active && stale_queue.size() > 0 && !stale_queue[0].snoop && rsp_held > 0) begin
        stale_t m;
        m = stale_queue.pop_front();
        mesh_rsp_valid <= 1'b1;
        mesh_rsp_header <= m.header[11:0];
        mesh_rsp_data <= {16{32'hDEAD_BEEF}};
        rsp_held--;
      end else if (mesh_active && stale_queue.size() > 0 && stale_queue[0].snoop && snp_held > 0) begin
        stale_t m;
        m = stale_queue.pop_front();
        mesh_snp_valid <= 1'b1;
        mesh_snp_header <= m.header;
        snp_held--;
        stale_snoop_now = 1'b1;
      end else if (mesh_active && rsp_held > 0 && rsp_queue.size() > 0 && rsp_queue[0].due <= model.cycle) begin
        rsp_msg_t m;
        m = rsp_queue.pop_front();
        if (!m.txn.cancelled) begin
          mesh_rsp_valid <= 1'b1;
          mesh_rsp_header <= m.header;
          mesh_rsp_data <= m.data;
          model.trace($sformatf("mesh_rsp %s tag %0d", m.header[9] ? "ack" : "data", m.header[6:0]));
          rsp_held--;
          model.response_sent(m.txn);
        end
      end

      // snoop responses
      fill_stalled = fill_wanted.size() > 0 && fill_held == 0;
      if (fill_stalled)
        fill_stall_cycles++;
      pick = earliest_snoop();
      if (mesh_active && snp_held > 0 && pick >= 0 && !stale_snoop_now) begin
        mesh_snp_valid <= 1'b1;
        mesh_snp_header <= snp_queue[pick].header;
        model.trace($sformatf("mesh_snp cluster %0d slice %0d entry %0d", snp_queue[pick].header[3:0],
                              snp_queue[pick].header[5:4], snp_queue[pick].header[12:6]));
        if (snp_queue[pick].eviction)
          model.eviction_snoop_sent(snp_queue[pick].line);
        snp_queue.delete(pick);
        snp_held--;
        if (fill_stalled)
          snoops_while_fill_stalled++;
      end

      // fill requests
      mesh_fill_valid <= 1'b0;
      mesh_fill_header <= {$urandom, $urandom};
      if (mesh_active && fill_held > 0 && fill_wanted.size() > 0) begin
        fill_t f;
        f = fill_wanted.pop_front();
        if (model.holds(f.cluster, f.line)) begin
          model.fail($sformatf("bench: cluster %0d asked for line %h that it holds", f.cluster, f.line));
        end else begin
          mesh_fill_valid <= 1'b1;
          mesh_fill_header <= {f.line, f.cluster[3:0]};
          model.trace($sformatf("mesh_fill cluster %0d line %h", f.cluster, f.line));
          fill_keep[{f.cluster[3:0], f.line}] = 1'b1;
          fill_held--;
        end
      end
    end
    edges++;
  end

endmodule
