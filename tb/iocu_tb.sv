// Self-checking top-level testbench of the IOCU.
`timescale 1ns/1ps
module iocu_tb;
  import iocu_ref_pkg::*;

  real period_ns = 1.176;
  string test = "workload";
  string tests[$];
  int seed = 1;
  longint cycle_limit = 30000;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic link_rst_n = 1'b0;

  logic         rc_req_valid;
  logic         rc_req_ready;
  logic [63:0]  rc_req_header;
  logic [63:0]  rc_req_be;
  logic [511:0] rc_req_data;
  logic         rc_cpl_valid;
  logic         rc_cpl_ready;
  logic [15:0]  rc_cpl_header;
  logic [511:0] rc_cpl_data;
  logic         rc_active;
  logic         mesh_req_valid;
  logic         mesh_req_credit;
  logic [53:0]  mesh_req_header;
  logic [63:0]  mesh_req_be;
  logic [511:0] mesh_req_data;
  logic         mesh_inv_valid;
  logic         mesh_inv_credit;
  logic [68:0]  mesh_inv_header;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_credit;
  logic [11:0]  mesh_rsp_header;
  logic [511:0] mesh_rsp_data;
  logic         mesh_snp_valid;
  logic         mesh_snp_credit;
  logic [12:0]  mesh_snp_header;
  logic         mesh_fill_valid;
  logic         mesh_fill_credit;
  logic [45:0]  mesh_fill_header;
  logic         mesh_active;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         link_w2e_in_valid;
  logic         link_w2e_in_ready;
  logic [279:0] link_w2e_in_data;
  logic         link_w2e_out_valid;
  logic         link_w2e_out_ready;
  logic [279:0] link_w2e_out_data;
  logic         link_e2w_in_valid;
  logic         link_e2w_in_ready;
  logic [279:0] link_e2w_in_data;
  logic         link_e2w_out_valid;
  logic         link_e2w_out_ready;
  logic [279:0] link_e2w_out_data;
  logic         err_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  iocu dut (.*);

  iocu_rc_model u_rc (
    .clk,
    .rc_req_valid,
    .rc_req_ready,
    .rc_req_header,
    .rc_req_be,
    .rc_req_data,
    .rc_cpl_valid,
    .rc_cpl_ready,
    .rc_cpl_header,
    .rc_cpl_data,
    .rc_active
  );

  iocu_mesh_model u_mesh (
    .clk,
    .mesh_req_valid,
    .mesh_req_credit,
    .mesh_req_header,
    .mesh_req_be,
    .mesh_req_data,
    .mesh_inv_valid,
    .mesh_inv_credit,
    .mesh_inv_header,
    .mesh_rsp_valid,
    .mesh_rsp_credit,
    .mesh_rsp_header,
    .mesh_rsp_data,
    .mesh_snp_valid,
    .mesh_snp_credit,
    .mesh_snp_header,
    .mesh_fill_valid,
    .mesh_fill_credit,
    .mesh_fill_header,
    .mesh_active
  );

  iocu_apb_driver u_apb (
    .apb_pclk,
    .apb_presetn,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr
  );

  iocu_link_agent #(.NAME("link west to east")) u_w2e (
    .clk,
    .link_rst_n,
    .in_valid  (link_w2e_in_valid),
    .in_ready  (link_w2e_in_ready),
    .in_data   (link_w2e_in_data),
    .out_valid (link_w2e_out_valid),
    .out_ready (link_w2e_out_ready),
    .out_data  (link_w2e_out_data)
  );

  iocu_link_agent #(.NAME("link east to west")) u_e2w (
    .clk,
    .link_rst_n,
    .in_valid  (link_e2w_in_valid),
    .in_ready  (link_e2w_in_ready),
    .in_data   (link_e2w_in_data),
    .out_valid (link_e2w_out_valid),
    .out_ready (link_e2w_out_ready),
    .out_data  (link_e2w_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5 apb_pclk = ~apb_pclk;

  // cycle count, read by every model at the rising edge
  always @(negedge clk)
    if (model != null)
      model.cycle++;

  // port monitors
  bit started = 0;
  bit rc_active_before = 0;
  bit rc_active_rose = 0;
  int rst_low_edges = 0;
  realtime rst_change_time = 0;
  bit count_window = 0;
  longint window_accepted = 0;
  longint window_cycles = 0;
  longint window_stalled = 0;
  longint window_idle = 0;
  bit check_buffers = 0;
  int worst_strict = 0;
  int worst_relaxed = 0;
  int worst_slice_lines = 0;

  always @(posedge clk) begin
    if (model != null) begin
      if (!rst_n)
        rst_low_edges++;
      else
        rst_low_edges = 0;

      if (started) begin
        if (rc_active !== mesh_active)
          model.fail($sformatf("rc_active %b and mesh_active %b differ", rc_active, mesh_active));
        if (rst_low_edges > 4 && rc_active)
          model.fail("rc_active still high 5 cycles after rst_n fell");
        if (rc_req_ready && !rc_active_before)
          model.fail("rc_req_ready high in the cycle in which rc_active rose");
        if (rc_active_rose && rc_active && !rc_req_ready)
          model.fail("rc_req_ready low in the cycle after rc_active rose");
        if (!rc_active && (rc_cpl_valid || mesh_req_valid || mesh_inv_valid || mesh_rsp_credit
                           || mesh_snp_credit || mesh_fill_credit))
          model.fail("a valid or credit output is high while the block is in reset");

        // control outputs are never unknown once reset has acted
        if ($isunknown({rc_req_ready, rc_cpl_valid, rc_active, mesh_req_valid, mesh_inv_valid,
                        mesh_rsp_credit, mesh_snp_credit, mesh_fill_credit, mesh_active, err_irq,
                        link_w2e_in_ready, link_w2e_out_valid, link_e2w_in_ready, link_e2w_out_valid}))
          model.fail("a control output is unknown after reset");
        if (rc_cpl_valid && $isunknown({rc_cpl_header, rc_cpl_data}))
          model.fail("rc_cpl payload has unknown bits while valid");
        if (mesh_req_valid && $isunknown({mesh_req_header, mesh_req_be, mesh_req_data}))
          model.fail("mesh_req payload has unknown bits while valid");
        if (mesh_inv_valid && $isunknown(mesh_inv_header))
          model.fail("mesh_inv header has unknown bits while valid");
        if ($isunknown(scan_out))
          model.fail("scan_out is unknown");
      end
      rc_active_rose = rc_active && !rc_active_before;
      rc_active_before = rc_active;

      model.check_bound();
      if (count_window) begin
        window_cycles++;
        if (rc_req_valid && rc_req_ready)
          window_accepted++;
        if (rc_req_valid && !rc_req_ready)
          window_stalled++;
        if (!rc_req_valid)
          window_idle++;
      end
      if (check_buffers)
        check_occupancy();
      if (model.cycle > cycle_limit) begin
        model.fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        dump_in_flight();
        finish_run();
      end
    end
  end

  task automatic drive_rst(logic value);
    rst_n <= value;
    rst_change_time = $realtime;
  endtask

  // Change link_rst_n at the falling edge of clk. Changed at the rising edge,
  // the simulator may let the link agents see the new value at that edge
  // while the stations still see the old one.
  task automatic drive_link_rst(logic value);
    @(negedge clk);
    link_rst_n = value;
  endtask

  // credit limits seen from outside: queue entries and buffer lines
  function automatic void check_occupancy();
    int strict_count;
    int relaxed_count;
    int slice_lines[4];
    strict_count = 0;
    relaxed_count = 0;
    slice_lines = '{0, 0, 0, 0};
    for (int i = 0; i < 128; i++) begin
      iocu_txn t;
      t = model.in_flight[i];
      if (t == null || t.mem_done)
        continue;
      if (t.relaxed)
        relaxed_count++;
      else
        strict_count++;
      if (t.write)
        slice_lines[t.line[1:0]]++;
    end
    // each limit is reported when a new worst case passes it
    if (strict_count > worst_strict && strict_count > QUEUE_DEPTH)
      model.fail($sformatf("%0d strict requests wait for memory, more than %0d entries", strict_count, QUEUE_DEPTH));
    if (relaxed_count > worst_relaxed && relaxed_count > QUEUE_DEPTH)
      model.fail($sformatf("%0d relaxed requests wait for memory, more than %0d entries", relaxed_count, QUEUE_DEPTH));
    if (strict_count > worst_strict)
      worst_strict = strict_count;
    if (relaxed_count > worst_relaxed)
      worst_relaxed = relaxed_count;
    for (int s = 0; s < 4; s++) begin
      if (slice_lines[s] > worst_slice_lines && slice_lines[s] > WB_LINES)
        model.fail($sformatf("slice %0d holds %0d writes, more than %0d buffer lines", s, slice_lines[s], WB_LINES));
      if (slice_lines[s] > worst_slice_lines)
        worst_slice_lines = slice_lines[s];
    end
  endfunction

  // the oldest requests still in flight, for the log
  function automatic void dump_in_flight();
    int shown;
    shown = 0;
    foreach (model.accepted[i]) begin
      iocu_txn t;
      t = model.accepted[i];
      if (t.done || t.cancelled)
        continue;
      model.note($sformatf("  in flight: tag %0d id %0d %s %s line %h accepted %0d memory %0b response %0b",
                           t.tag, t.id, t.relaxed ? "relaxed" : "strict", t.write ? "write" : "read", t.line,
                           t.accept_cycle, t.mem_done, t.response_sent));
      shown++;
      if (shown == 12)
        break;
    end
  endfunction

  // ending
  task automatic finish_run();
    $display("TB summary: %0d accepted, %0d completed, %0d memory writes, %0d memory reads",
             model.accepted_count, model.completed_count, model.memory_writes, model.memory_reads);
    $display("TB summary: %0d invalidates, %0d grants, %0d uncached grants, bound checked on %0d writes (worst %0d, %0d excluded)",
             model.invalidates, model.grants, model.uncached_grants, model.bound_checked, model.bound_worst,
             model.bound_excluded);
    $display("TB summary: links %0d and %0d flits, %0d APB accesses, %0d errors",
             u_w2e.received, u_e2w.received, u_apb.accesses, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", model.errors);
    end
    $finish(0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // resets
  task automatic wait_active(int limit);
    int waited;
    waited = 0;
    while (!rc_active) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("rc_active did not rise within %0d cycles of reset", limit));
        finish_run();
      end
    end
  endtask

  task automatic reset_all();
    drive_rst(1'b0);
    link_rst_n <= 1'b0;
    apb_presetn = 1'b0;
    cycles(24);
    started = 1'b1;
    drive_rst(1'b1);
    drive_link_rst(1'b1);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_active(3000);
    cycles(2);
  endtask

  // clk-domain reset alone; the CSRs return to their reset values
  task automatic reset_clk(int length);
    drive_rst(1'b0);
    cycles(1);
    model.csr_reset();
    cycles(length - 1);
    drive_rst(1'b1);
  endtask

  // CSR access with its expected outcome
  task automatic csr_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            output bit either);
    realtime start;
    bit reset_throughout;
    start = $realtime;
    reset_throughout = !rst_n;
    u_apb.access(write, address, value, read_data, error, aborted);
    either = rst_change_time >= start - 5.0 * period_ns;
    if (!either && reset_throughout) begin
      if (!error)
        model.fail($sformatf("APB access to %h during rst_n completed without pslverr", address));
      if (read_data != '0)
        model.fail($sformatf("APB access to %h during rst_n returned %h", address, read_data));
    end
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit aborted;
    bit either;
    bit expect_error;
    bit known;
    int domain;
    domain = (address - CSR_DOMAIN_MODE) >> 2;
    model.csr_expect(address, expected, expect_error, known);
    if (address >= CSR_DOMAIN_MODE && address < CSR_DOMAIN_MODE + 12'h20 && value[1:0] != 2'd3)
      model.domain_mode_begin(domain, value[1:0]);
    csr_access(1'b1, address, value, data, error, aborted, either);
    if (aborted)
      return;
    if (rst_n && !either && error != expect_error)
      model.fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
    if (!error && rst_n) begin
      model.csr_written(address, value);
      if (address >= CSR_DOMAIN_MODE && address < CSR_DOMAIN_MODE + 12'h20 && value[1:0] != 2'd3)
        model.domain_mode_end(domain, value[1:0]);
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    bit either;
    csr_access(1'b0, address, '0, data, error, aborted, either);
  endtask

  task automatic csr_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit aborted;
    bit either;
    bit expect_error;
    bit known;
    model.csr_expect(address, expected, expect_error, known);
    csr_access(1'b0, address, '0, data, error, aborted, either);
    if (aborted || either || !rst_n)
      return;
    if (error != expect_error)
      model.fail($sformatf("APB read of %h: pslverr %b, expected %b (rst_n changed at %.1f ns)", address, error, expect_error, rst_change_time));
    else if (known && data != expected)
      model.fail($sformatf("APB read of %h returned %h, expected %h", address, data, expected));
  endtask

  task automatic set_domain_modes(logic [1:0] modes[8]);
    csr_write(CSR_CTRL, 32'h0);
    for (int d = 0; d < 8; d++)
      csr_write(CSR_DOMAIN_MODE + 12'(4 * d), {30'h0, modes[d]});
  endtask

  // requests
  function automatic logic [41:0] make_line(int slice, int set, int tag);
    return {tag[31:0], set[7:0], slice[1:0]};
  endfunction

  function automatic logic [41:0] private_line(int slice);
    logic [41:0] line;
    do
      line = make_line(slice, $urandom_range(255), 32'h0010_0000 + $urandom_range(32'h000F_FFFF));
    while (model.line_in_flight(line));
    return line;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [63:0] random_be();
    case ($urandom_range(3))
      0: return {$urandom, $urandom};
      1: return 64'h0000_0000_FFFF_FFFF << (32 * $urandom_range(1));
      default: return '1;
    endcase
  endfunction

  // A scattered write enables a random half of its bytes, so that no two
  // writes are likely to share byte enables.
  task automatic send(bit write, bit relaxed, logic [41:0] line, int domain, int tt, bit scattered = 1'b0);
    rc_request_t r;
    r.write = write;
    r.relaxed = relaxed;
    r.line = line;
    r.domain = domain[2:0];
    r.tt = tt[1:0];
    r.be = write ? (scattered ? {$urandom, $urandom} : random_be()) : '0;
    r.data = write ? random_line() : '0;
    u_rc.push(r);
  endtask

  task automatic wait_sent(int limit = 5000);
    int waited;
    waited = 0;
    while (!u_rc.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("requests not accepted within %0d cycles (%0d queued)", limit, u_rc.queue.size()));
        finish_run();
      end
    end
  endtask

  // all requests completed, all fills answered
  task automatic drain(string where, int limit = 5000);
    int waited;
    waited = 0;
    while (!(u_rc.idle() && model.outstanding() == 0 && u_mesh.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("%s: not drained after %0d cycles: %0d queued, %0d in flight, %0d fills, %0d responses, %0d snoops",
                             where, limit, u_rc.queue.size(), model.outstanding(), u_mesh.fills_pending(),
                             u_mesh.rsp_queue.size(), u_mesh.snp_queue.size()));
        dump_in_flight();
        finish_run();
      end
    end
    cycles(8);
    u_mesh.check_credits_home();
  endtask

  // a cluster reads a line through a grant
  task automatic share(logic [41:0] line, int cluster, int limit = 600);
    int waited;
    void'(u_mesh.request_fill(cluster, line));
    waited = 0;
    while (!model.holds(cluster, line)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("cluster %0d got no grant for line %h within %0d cycles", cluster, line, limit));
        return;
      end
    end
  endtask

  // named cases with their own checks
  string case_name = "";
  int case_failures = 0;

  task automatic case_begin(string name);
    case_name = name;
    case_failures = 0;
  endtask

  function automatic void case_fail(string message, bit always_shown = 1'b0);
    case_failures++;
    model.fail($sformatf("case \"%s\": %s", case_name, message), always_shown);
  endfunction

  function automatic void case_end();
    if (case_failures == 0)
      $display("TB case \"%s\" passed", case_name);
    else
      $display("TB case \"%s\" failed %0d checks", case_name, case_failures);
  endfunction

  // requests by acceptance id, counted from 0
  function automatic iocu_txn request(int id);
    if (id < 0 || id >= model.accepted.size())
      return null;
    return model.accepted[id];
  endfunction

  function automatic string describe(int id);
    iocu_txn t;
    string order;
    string kind;
    t = request(id);
    if (t == null)
      return $sformatf("id %0d (not accepted)", id);
    order = "strict";
    if (t.relaxed)
      order = "relaxed";
    kind = "read";
    if (t.write)
      kind = "write";
    return $sformatf("%s %s id %0d tag %0d line %h", order, kind, id, t.tag, t.line);
  endfunction

  function automatic void expect_done(int id);
    iocu_txn t;
    t = request(id);
    if (t == null || !t.mem_done || !t.done)
      case_fail($sformatf("%s did not reach memory and complete", describe(id)));
  endfunction

  // memory takes the first request before the second
  function automatic void expect_before(int first, int second);
    iocu_txn x;
    iocu_txn y;
    x = request(first);
    y = request(second);
    expect_done(first);
    expect_done(second);
    if (x != null && y != null && x.mem_done && y.mem_done && x.mem_cycle >= y.mem_cycle)
      case_fail($sformatf("%s reached memory in cycle %0d, not before %s in cycle %0d", describe(first),
                          x.mem_cycle, describe(second), y.mem_cycle));
  endfunction

  function automatic void expect_read_data(int id, logic [511:0] expected, string which);
    iocu_txn t;
    t = request(id);
    if (t != null && t.mem_done && t.read_data != expected)
      case_fail($sformatf("%s returned other than the %s data", describe(id), which));
  endfunction

  task automatic wait_memory(int id, int limit = 3000);
    int waited;
    waited = 0;
    while (request(id) == null || !request(id).mem_done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        case_fail($sformatf("%s did not reach memory within %0d cycles", describe(id), limit));
        return;
      end
    end
  endtask

  // every cluster copy of the line is as new as the line in memory
  function automatic void expect_copies_current(logic [41:0] line);
    for (int c = 0; c < CLUSTERS; c++)
      if (model.holds(c, line) && model.copy_version[model.copy_key(c, line)] != model.line_version(line))
        case_fail($sformatf("cluster %0d holds version %0d of line %h, memory has %0d", c,
                            model.copy_version[model.copy_key(c, line)], line, model.line_version(line)));
  endfunction

  // runs, one task per +test name

  logic [41:0] shared_pool[$];

  function automatic int pick_holder_line();
    int start;
    if (shared_pool.size() == 0)
      return -1;
    start = $urandom_range(shared_pool.size() - 1);
    for (int i = 0; i < shared_pool.size(); i++) begin
      int k;
      k = (start + i) % shared_pool.size();
      if (model.holders(shared_pool[k]) != '0 && !model.line_in_flight(shared_pool[k]))
        return k;
    end
    return -1;
  endfunction

  task automatic fill_random_pool_line();
    int k;
    if (shared_pool.size() == 0)
      return;
    k = $urandom_range(shared_pool.size() - 1);
    void'(u_mesh.request_fill($urandom_range(CLUSTERS - 1), shared_pool[k]));
  endtask

  task automatic make_pool(int per_slice);
    shared_pool.delete();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < per_slice; i++)
        shared_pool.push_back(make_line(s, 16 + 3 * i, 1 + i));
  endtask

  task automatic prefill_pool();
    foreach (shared_pool[i])
      void'(u_mesh.request_fill($urandom_range(CLUSTERS - 1), shared_pool[i]));
    drain("prefill");
  endtask

  // one request of the workload mix: strict writes, strict and relaxed reads
  task automatic workload_request(bit allow_relaxed_writes = 1'b0);
    bit write;
    bit relaxed;
    logic [41:0] line;
    int k;
    write = $urandom_range(1);
    relaxed = write ? (allow_relaxed_writes && $urandom_range(3) == 0) : $urandom_range(1);
    line = private_line($urandom_range(3));
    if (write && $urandom_range(7) == 0) begin
      k = pick_holder_line();
      if (k >= 0)
        line = shared_pool[k];
    end
    send(write, relaxed, line, $urandom_range(7), $urandom_range(3));
    if ($urandom_range(7) == 0)
      fill_random_pool_line();
  endtask

  task automatic stream(int count, bit allow_relaxed_writes = 1'b0);
    int made;
    made = 0;
    while (made < count) begin
      if (u_rc.queue.size() < 2) begin
        workload_request(allow_relaxed_writes);
        made++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // sustained traffic over every slice, domain and mode
  task automatic test_workload();
    logic [1:0] modes[8] = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd1, 2'd2};
    longint base;
    longint pairs_before;
    int total;
    real rate;
    total = 4000;
    check_buffers = 1'b1;
    set_domain_modes(modes);
    u_w2e.enable = 1'b1;
    u_e2w.enable = 1'b1;
    make_pool(16);
    prefill_pool();

    base = model.accepted_count;
    pairs_before = u_mesh.pairs_total();
    fork
      stream(total);
      begin
        while (model.accepted_count < base + 500)
          @(posedge clk);
        count_window = 1'b1;
        while (model.accepted_count < base + total - 500)
          @(posedge clk);
        count_window = 1'b0;
      end
    join
    drain("workload");

    rate = (window_cycles > 0) ? real'(window_accepted) / real'(window_cycles) : 0.0;
    $display("TB workload: %0d requests in %0d cycles of the steady window, %.3f per cycle",
             window_accepted, window_cycles, rate);
    $display("TB workload: rc_req_ready low in %0d cycles with a request waiting, no request offered in %0d",
             window_stalled, window_idle);
    $display("TB workload: %0d memory requests followed one of their own slice in the cycle before on mesh_req_",
             u_mesh.pairs_total() - pairs_before);
    begin
      longint strict_sum;
      longint strict_count;
      longint relaxed_sum;
      longint relaxed_count;
      strict_sum = 0;
      strict_count = 0;
      relaxed_sum = 0;
      relaxed_count = 0;
      foreach (model.accepted[i])
        if (model.accepted[i].mem_done) begin
          if (model.accepted[i].relaxed) begin
            relaxed_sum += model.accepted[i].mem_cycle - model.accepted[i].accept_cycle;
            relaxed_count++;
          end else begin
            strict_sum += model.accepted[i].mem_cycle - model.accepted[i].accept_cycle;
            strict_count++;
          end
        end
      $display("TB workload: acceptance to memory %.1f cycles strict, %.1f relaxed; at most %0d strict and %0d relaxed waiting",
               real'(strict_sum) / strict_count, real'(relaxed_sum) / relaxed_count, worst_strict, worst_relaxed);
    end
    $display("FIGURE throughput_gbytes_per_s %.2f", rate * 64.0 / period_ns);
    $display("FIGURE cycles %0d", model.cycle);
  endtask

  // PCIe order cases at the memory port
  task automatic test_ordering();
    logic [41:0] a;
    logic [41:0] b;
    logic [41:0] c;
    logic [41:0] x;
    logic [511:0] old_data;
    int base;

    // payload then flag
    u_mesh.snoop_delay = 30;
    a = make_line(0, 40, 7);
    b = make_line(1, 41, 7);
    share(a, 2);
    case_begin("payload then flag");
    base = model.next_id;
    send(1'b1, 1'b0, a, 0, 2);
    send(1'b1, 1'b0, b, 0, 2);
    drain("payload then flag");
    expect_before(base, base + 1);
    case_end();

    // the same with a fill of the payload line while its write is pending
    a = make_line(0, 40, 8);
    b = make_line(1, 41, 8);
    share(a, 2);
    case_begin("payload then flag with a fill of the payload line");
    base = model.next_id;
    send(1'b1, 1'b0, a, 0, 2);
    send(1'b1, 1'b0, b, 0, 2);
    wait_sent();
    cycles(4);
    void'(u_mesh.request_fill(5, a));
    wait_memory(base + 1);
    if (request(base) == null || !request(base).mem_done)
      case_fail("the flag reached memory before the payload");
    else
      for (int k = 0; k < CLUSTERS; k++)
        if (model.holds(k, a) && model.copy_version[model.copy_key(k, a)] < request(base).version)
          case_fail($sformatf("cluster %0d holds the payload line from before the payload write when the flag lands", k));
    drain("payload then flag with a fill");
    expect_before(base, base + 1);
    if (!model.holds(5, a))
      case_fail("cluster 5 was never granted the payload line");
    expect_copies_current(a);
    case_end();

    // mode change on one line, by tt and by DOMAIN_MODE
    x = make_line(2, 42, 7);
    share(x, 3);
    case_begin("mode change on one line");
    base = model.next_id;
    send(1'b1, 1'b0, x, 1, 2);
    send(1'b1, 1'b0, x, 1, 1);
    drain("mode change by tt");
    expect_before(base, base + 1);
    share(x, 4);
    csr_write(CSR_CTRL, 32'h0);
    csr_write(CSR_DOMAIN_MODE + 12'h8, 32'h1);
    u_mesh.snoop_delay = 200;
    base = model.next_id;
    send(1'b1, 1'b0, x, 2, 0);
    wait_sent();
    csr_write(CSR_DOMAIN_MODE + 12'h8, 32'h0);
    send(1'b1, 1'b0, x, 2, 0);
    send(1'b0, 1'b0, x, 2, 0);
    drain("mode change by DOMAIN_MODE");
    expect_before(base, base + 1);
    expect_before(base + 1, base + 2);
    if (request(base + 1) != null && request(base + 1).hint != 2'd0)
      case_fail($sformatf("the write after the mode change carried hint %0d", request(base + 1).hint));
    case_end();
    u_mesh.snoop_delay = 30;

    // strict write after relaxed writes
    a = make_line(0, 43, 7);
    b = make_line(1, 43, 7);
    c = make_line(2, 43, 7);
    share(a, 5);
    case_begin("strict write after relaxed writes");
    base = model.next_id;
    send(1'b1, 1'b1, a, 3, 2);
    send(1'b1, 1'b1, b, 3, 2);
    send(1'b1, 1'b0, c, 3, 2);
    drain("strict write after relaxed writes");
    expect_before(base, base + 2);
    expect_before(base + 1, base + 2);
    case_end();

    // strict reads after a shared and an unshared relaxed write
    a = make_line(3, 44, 7);
    b = make_line(0, 44, 7);
    c = make_line(1, 44, 7);
    share(a, 6);
    case_begin("strict read after relaxed write");
    base = model.next_id;
    send(1'b1, 1'b1, a, 4, 2);
    send(1'b1, 1'b1, c, 4, 2);
    send(1'b0, 1'b0, b, 4, 0);
    send(1'b0, 1'b0, a, 4, 0);
    drain("strict read after relaxed write");
    for (int w = 0; w < 2; w++)
      for (int r = 2; r < 4; r++)
        expect_before(base + w, base + r);
    if (request(base + 1) != null && request(base) != null && request(base + 1).mem_cycle < request(base).mem_cycle)
      model.note("strict read after relaxed write: the unshared write was taken first");
    case_end();

    // bypass retirement in order, reads included
    a = make_line(1, 45, 7);
    b = make_line(2, 45, 7);
    c = make_line(3, 45, 7);
    share(c, 7);
    share(a, 8);
    case_begin("strict write after relaxed read");
    base = model.next_id;
    send(1'b1, 1'b1, c, 5, 2);
    send(1'b1, 1'b0, a, 5, 2);
    send(1'b0, 1'b1, a, 5, 0);
    send(1'b1, 1'b1, b, 5, 2);
    send(1'b1, 1'b0, a, 5, 2);
    drain("strict write after relaxed read");
    expect_before(base, base + 1);
    expect_before(base + 1, base + 2);
    expect_before(base + 2, base + 4);
    expect_before(base + 3, base + 4);
    case_end();

    // the worked example of the specification, P D E Q F G
    a = make_line(0, 46, 7);
    b = make_line(1, 46, 7);
    c = make_line(2, 46, 7);
    share(a, 9);
    case_begin("worked example");
    base = model.next_id;
    send(1'b1, 1'b1, a, 6, 2);
    send(1'b1, 1'b0, b, 6, 2);
    send(1'b0, 1'b0, c, 6, 0);
    send(1'b0, 1'b1, b, 6, 0);
    send(1'b1, 1'b0, b, 6, 2);
    send(1'b1, 1'b1, a, 6, 2);
    drain("worked example");
    expect_before(base, base + 1);
    expect_before(base + 1, base + 2);
    expect_before(base + 1, base + 3);
    expect_before(base + 3, base + 4);
    expect_before(base + 2, base + 4);
    expect_before(base, base + 5);
    case_end();

    // relaxed requests to one line keep acceptance order
    a = make_line(0, 48, 7);
    case_begin("relaxed read then relaxed write");
    old_data = model.read_line(a);
    base = model.next_id;
    send(1'b0, 1'b1, a, 0, 0);
    send(1'b1, 1'b1, a, 0, 2);
    drain("relaxed read then relaxed write");
    if (request(base) != null && request(base + 1) != null
        && request(base + 1).accept_cycle != request(base).accept_cycle + 1)
      case_fail($sformatf("the write was accepted %0d cycles after the read, the case needs 1",
                          request(base + 1).accept_cycle - request(base).accept_cycle));
    expect_before(base, base + 1);
    expect_read_data(base, old_data, "old");
    case_end();

    a = make_line(1, 48, 7);
    share(a, 10);
    u_mesh.snoop_delay = 60;
    case_begin("relaxed write then relaxed read");
    base = model.next_id;
    send(1'b1, 1'b1, a, 0, 2);
    send(1'b0, 1'b1, a, 0, 0);
    drain("relaxed write then relaxed read");
    expect_before(base, base + 1);
    expect_read_data(base + 1, model.read_line(a), "new");
    if (request(base) == null || request(base + 1) == null || !request(base).inv_seen
        || request(base + 1).accept_cycle > request(base).inv_cycle + 40)
      case_fail("the read was not accepted while the write waited for its snoop response");
    case_end();

    a = make_line(2, 48, 7);
    b = make_line(3, 48, 7);
    case_begin("relaxed read behind shared write");
    base = model.next_id;
    send(1'b0, 1'b0, a, 0, 0);
    share(b, 11);
    send(1'b1, 1'b1, b, 0, 2);
    wait_sent();
    send(1'b0, 1'b1, b, 0, 0);
    drain("relaxed read behind shared write");
    expect_before(base + 1, base + 2);
    expect_read_data(base + 2, model.read_line(b), "new");
    if (request(base + 1) == null || !request(base + 1).inv_seen)
      case_fail("the write to B sent no invalidate, so the fill was not granted before its lookup");
    case_end();

    a = make_line(0, 49, 7);
    share(a, 12);
    u_mesh.snoop_delay = 30;
    u_mesh.response_delay = 40;
    case_begin("same-line strict writes");
    base = model.next_id;
    send(1'b1, 1'b1, a, 0, 2);
    send(1'b1, 1'b0, a, 0, 2);
    send(1'b1, 1'b0, a, 0, 2);
    drain("same-line strict writes");
    expect_before(base, base + 1);
    expect_before(base + 1, base + 2);
    if (request(base) != null && request(base + 2) != null && request(base).response_cycle < request(base + 2).accept_cycle + 4)
      case_fail("the first write's acknowledgement came before the second strict write could reach the slice");
    case_end();
    u_mesh.response_delay = 10;

    // random mix on a few lines
    u_mesh.snoop_delay = 12;
    u_mesh.snoop_extra_max = 6;
    make_pool(4);
    prefill_pool();
    for (int i = 0; i < 600; i++) begin
      logic [41:0] line;
      line = shared_pool[$urandom_range(shared_pool.size() - 1)];
      send($urandom_range(1), $urandom_range(1), line, $urandom_range(7), 1 + $urandom_range(2));
      if ($urandom_range(3) == 0)
        fill_random_pool_line();
      if (u_rc.queue.size() > 4)
        cycles($urandom_range(1, 6));
    end
    drain("ordering mix", 20000);

    held_slice_drains();
    held_head(0);
    held_head(1);
    newest_order_match();
    bypass_line_pointers();
    bypass_newest_pair();
    bypass_wrap_dependency();
    list_lines_wide();
    full_ordered_list();
  endtask

  // Queue slots follow acceptance, because each queue fills at its tail and
  // frees from its head. The count starts at the run's only reset.
  function automatic int next_slot(bit relaxed);
    int count;
    count = 0;
    foreach (model.accepted[i])
      if (model.accepted[i].relaxed == relaxed)
        count++;
    return count % QUEUE_DEPTH;
  endfunction

  // reads of private lines until the queue's next request lands in the slot
  task automatic pad_to_slot(bit relaxed, int slot);
    int count;
    wait_sent();
    count = (slot - next_slot(relaxed) + QUEUE_DEPTH) % QUEUE_DEPTH;
    for (int i = 0; i < count; i++)
      send(1'b0, relaxed, private_line(i % 4), 0, 0);
    drain("queue padding");
  endtask

  // next request accepted exactly gap cycles after the previous one
  task automatic send_after(int gap, bit write, bit relaxed, logic [41:0] line, int domain, int tt);
    int id;
    while (!u_rc.idle())
      @(posedge clk);
    id = model.next_id - 1;
    while (model.cycle < request(id).accept_cycle + gap - 1)
      @(posedge clk);
    send(write, relaxed, line, domain, tt);
  endtask

  function automatic void expect_gap(int first, int second, int gap);
    if (request(first) != null && request(second) != null
        && request(second).accept_cycle != request(first).accept_cycle + gap)
      case_fail($sformatf("%s was accepted %0d cycles after %s, the case needs %0d", describe(second),
                          request(second).accept_cycle - request(first).accept_cycle, describe(first), gap));
  endfunction

  function automatic logic [41:0] wide_line(int slice, int set);
    return make_line(slice, set, $urandom | 32'h8000_0000);
  endfunction

  // The relaxed read that a waiting strict write depends on, and that write
  // itself, must pass the hold that a younger parked write raises in their
  // slice. Y1 overtakes S and owns the row on L, Y2 parks behind it, and the
  // row frees only after S has gone to memory.
  task automatic held_slice_drains();
    logic [41:0] a;
    logic [41:0] l;
    int base;
    a = make_line(1, 52, 9100);
    l = make_line(1, 53, 9100);
    share(a, 3);
    drain("held slice shares");
    u_mesh.snoop_delay = 200;
    u_mesh.snoop_extra_max = 0;
    case_begin("writes behind a held slice");
    base = model.next_id;
    send(1'b1, 1'b0, a, 0, 2);
    send(1'b0, 1'b1, a, 0, 0);
    send(1'b1, 1'b0, a, 0, 2);
    send(1'b1, 1'b0, l, 0, 2);
    send_after(4, 1'b1, 1'b0, l, 0, 2);
    drain("writes behind a held slice", 3000);
    u_mesh.snoop_delay = 12;
    expect_gap(base + 3, base + 4, 4);
    for (int i = 0; i < 4; i++)
      expect_before(base + i, base + i + 1);
    case_end();
  endtask

  // Write 0 loses its on-schedule slot to a write accepted one cycle earlier
  // in its slice. Writes 1 and 2 to line 0 overtake it on schedule, write 2
  // parks behind write 1's row, and writes to the other slices, on schedule
  // one cycle apart, take every dispatch cycle until the engine sees the
  // hold. Write 0 must then go through the hold once it is the order head.
  // The start moves by one cycle between rounds, so that the park falls into
  // both slice phases.
  task automatic held_head(int round);
    logic [41:0] line0;
    logic [41:0] line2;
    logic [41:0] early;
    logic [41:0] other[4];
    int other_slice[4] = '{3, 0, 1, 3};
    int base;
    line0 = make_line(2, 54, 9200 + round);
    line2 = make_line(2, 55, 9200 + round);
    early = make_line(2, 56, 9200 + round);
    foreach (other[i])
      other[i] = make_line(other_slice[i], 54 + i, 9200 + round);
    cycles(round);
    case_begin($sformatf("held order head, round %0d", round));
    base = model.next_id;
    send(1'b1, 1'b0, early, 0, 2);
    send(1'b1, 1'b0, line2, 0, 2);
    send(1'b1, 1'b0, line0, 0, 2);
    send_after(2, 1'b1, 1'b0, line0, 0, 2);
    send_after(2, 1'b1, 1'b0, other[0], 0, 2);
    for (int i = 1; i < 4; i++)
      send(1'b1, 1'b0, other[i], 0, 2);
    drain("held order head", 3000);
    expect_gap(base, base + 1, 1);
    expect_gap(base + 1, base + 2, 1);
    expect_gap(base + 2, base + 3, 2);
    expect_gap(base + 3, base + 4, 2);
    for (int i = 4; i < 7; i++)
      expect_gap(base + i, base + i + 1, 1);
    for (int i = 0; i < 7; i++)
      expect_before(base + i, base + i + 1);
    case_end();
  endtask

  // Three strict writes to one shared line take adjacent order slots, and a
  // relaxed read of the line must wait for the newest of them. The slots
  // step by three, with a shift of one after each pass, so that every pair
  // of adjacent slots holds two matching entries once.
  task automatic newest_order_match();
    logic [41:0] x;
    int base;
    u_mesh.snoop_delay = 30;
    u_mesh.snoop_extra_max = 0;
    case_begin("newest matching order entry in every slot");
    for (int round = 0; round < 36; round++) begin
      pad_to_slot(1'b0, (3 * round + round / 12) % QUEUE_DEPTH);
      x = wide_line(round % 4, 160 + round);
      share(x, round % CLUSTERS);
      base = model.next_id;
      for (int i = 0; i < 3; i++)
        send(1'b1, 1'b0, x, round % 8, 1 + i % 2);
      send(1'b0, 1'b1, x, (round + 3) % 8, 0);
      drain($sformatf("newest match round %0d", round));
      expect_before(base + 2, base + 3);
      expect_read_data(base + 3, model.read_line(x), "newest");
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // A relaxed read in every bypass slot points at a shared relaxed write to
  // its line three slots older. Everything else in the queue is a fast read,
  // so a line pointer that names the wrong slot lets the read through early
  // or never.
  task automatic bypass_line_pointers();
    logic [41:0] x;
    int base;
    u_mesh.snoop_delay = 40;
    u_mesh.snoop_extra_max = 0;
    case_begin("bypass line pointer in every slot");
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      pad_to_slot(1'b1, (slot + QUEUE_DEPTH - 3) % QUEUE_DEPTH);
      x = wide_line(slot % 4, 200 + slot);
      share(x, (slot + 7) % CLUSTERS);
      base = model.next_id;
      send(1'b1, 1'b1, x, slot % 8, 2);
      send(1'b0, 1'b1, private_line((slot + 1) % 4), (slot + 1) % 8, 0);
      send(1'b0, 1'b1, private_line((slot + 2) % 4), (slot + 2) % 8, 0);
      send(1'b0, 1'b1, x, (slot + 5) % 8, 0);
      drain($sformatf("bypass line pointer slot %0d", slot));
      expect_before(base, base + 3);
      expect_read_data(base + 3, model.read_line(x), "new");
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // A relaxed read of a line follows a relaxed read and a shared relaxed
  // write of the same line in the two bypass slots just below it, so its
  // line pointer must take the write, the newer of two matches. The older
  // read is still in flight at the allocation. A pointer to it instead lets
  // the new read reach memory while the write waits for its snoop response.
  // The write's slot steps by three with a shift of one after each pass, as
  // in the order-queue case, so that every slot is the newer match once.
  task automatic bypass_newest_pair();
    logic [41:0] x;
    int base;
    int slot;
    u_mesh.snoop_delay = 40;
    u_mesh.snoop_extra_max = 0;
    case_begin("newest of two bypass matches in every slot");
    for (int round = 0; round < QUEUE_DEPTH; round++) begin
      slot = (3 * round + round / 12) % QUEUE_DEPTH;
      pad_to_slot(1'b1, (slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH);
      x = wide_line(round % 4, 120 + round);
      share(x, (round + 3) % CLUSTERS);
      base = model.next_id;
      send(1'b0, 1'b1, x, round % 8, 0);
      send(1'b1, 1'b1, x, (round + 1) % 8, 2);
      send(1'b0, 1'b1, x, (round + 2) % 8, 0);
      drain($sformatf("newest bypass match slot %0d", slot));

      if (request(base) == null || request(base + 2) == null || !request(base).mem_done
          || request(base).mem_cycle <= request(base + 2).accept_cycle)
        case_fail($sformatf("%s reached memory before %s was accepted, so slot %0d was not checked",
                            describe(base), describe(base + 2), slot));
      expect_before(base, base + 1);
      expect_before(base + 1, base + 2);
      expect_read_data(base + 2, model.read_line(x), "new");
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // A strict write in order slot 25 points at a relaxed write that sits
  // behind a slow relaxed write and a run of fast relaxed reads, with the run
  // wrapping past the end of the bypass queue. The target is in slot 32 in
  // the first round and in slot 0 in the second. When the head write
  // retires, the reads on the far side of the wrap settle while the target
  // still waits for its snoop response, so a dependency read from the wrong
  // slot lets the strict write reach memory first.
  task automatic bypass_wrap_dependency();
    int head_slot[2] = '{35, 31};
    int reads[2] = '{32, 4};
    logic [41:0] a;
    logic [41:0] b;
    int base;
    int target;
    u_mesh.snoop_extra_max = 0;
    case_begin("strict write behind a bypass write across the wrap");
    for (int round = 0; round < 2; round++) begin
      a = make_line(0, 72, 9700 + round);
      b = make_line(1, 72, 9700 + round);
      share(a, 13);
      share(b, 14);
      pad_to_slot(1'b1, head_slot[round]);
      pad_to_slot(1'b0, 25);

      // slow head, reads, target, strict write
      u_mesh.snoop_delay = 100;
      base = model.next_id;
      send(1'b1, 1'b1, a, 0, 2);
      wait_invalidate(base);
      u_mesh.snoop_delay = 250;
      for (int i = 0; i < reads[round]; i++)
        send(1'b0, 1'b1, private_line(i % 4), i % 8, 0);
      target = base + reads[round] + 1;
      send(1'b1, 1'b1, b, 0, 2);
      send(1'b1, 1'b0, private_line(2), 0, 2);
      drain($sformatf("bypass wrap round %0d", round), 3000);
      u_mesh.snoop_delay = 12;

      for (int i = base + 1; i < target; i++)
        if (request(i) == null || request(base) == null || !request(i).mem_done
            || request(i).mem_cycle >= request(base).mem_cycle)
          case_fail($sformatf("%s did not reach memory before the head write, so the case did not run", describe(i)));
      if (request(target) == null || request(base) == null || !request(target).inv_seen
          || request(target).mem_cycle <= request(base).mem_cycle)
        case_fail($sformatf("%s did not wait for its snoop response past the head write, so the case did not run",
                            describe(target)));
      expect_before(target, target + 1);
    end
    case_end();
  endtask

  // A strict read keeps its line in the slice's ordered list from dispatch
  // until memory takes it. Each slice gets two rounds of strict reads that
  // pass every list slot, with tags of random full-width bits in the first
  // round and the same tags inverted in the second, so that every stored
  // line bit of every slot is seen both high and low.
  task automatic list_lines_wide();
    logic [31:0] tags[QUEUE_DEPTH];
    int base;
    case_begin("strict reads with full-width lines in every list slot");
    for (int s = 0; s < 4; s++) begin
      foreach (tags[i])
        tags[i] = $urandom;
      for (int round = 0; round < 2; round++) begin
        base = model.next_id;
        for (int i = 0; i < QUEUE_DEPTH; i++)
          send(1'b0, 1'b0, make_line(s, i, round == 0 ? tags[i] : ~tags[i]), i % 8, 0);
        drain($sformatf("strict reads to slice %0d", s));
        for (int i = 0; i < QUEUE_DEPTH; i++)
          expect_done(base + i);
      end
    end
    case_end();
  endtask

  // Every strict request of a slice takes the next slot of its ordered list,
  // which is as deep as the order queue. The count starts at the run's only
  // reset.
  function automatic int list_slot(int slice);
    int count;
    count = 0;
    foreach (model.accepted[i])
      if (!model.accepted[i].relaxed && model.accepted[i].line[1:0] == slice)
        count++;
    return count % QUEUE_DEPTH;
  endfunction

  // The mesh takes nothing once eight relaxed reads have used the block's
  // request credits, and two relaxed reads of slice 2 then hold that slice's
  // own credits. Thirty-six strict reads fill its ordered list from slot 15,
  // and the order queue with it. A thirty-seventh strict read is accepted
  // only after the first has left, and takes its slot again.
  task automatic full_ordered_list();
    int slice;
    int count;
    int base;
    slice = 2;
    wait_sent();
    count = (15 - list_slot(slice) + QUEUE_DEPTH) % QUEUE_DEPTH;
    for (int i = 0; i < count; i++)
      send(1'b0, 1'b0, private_line(slice), 0, 0);
    drain("ordered list padding");
    case_begin("ordered list full");
    u_mesh.set_credits(0, 8);
    base = model.next_id;
    for (int i = 0; i < 8; i++)
      send(1'b0, 1'b1, private_line(0), 0, 0);
    for (int i = 0; i < 8; i++)
      wait_memory(base + i);
    for (int i = 0; i < 2; i++)
      send(1'b0, 1'b1, private_line(slice), 0, 0);
    wait_sent();
    base = model.next_id;
    for (int i = 0; i <= QUEUE_DEPTH; i++)
      send(1'b0, 1'b0, private_line(slice), i % 8, 0);
    cycles(100);
    if (request(base + QUEUE_DEPTH - 1) == null || request(base + QUEUE_DEPTH) != null)
      case_fail("the order queue did not fill with the slice's strict reads, so the case did not run");
    u_mesh.set_credits(8, 8);
    drain("ordered list full");
    for (int i = 0; i < QUEUE_DEPTH; i++)
      expect_before(base + i, base + i + 1);
    case_end();
  endtask

  task automatic wait_invalidate(int id, int limit = 600);
    int waited;
    waited = 0;
    while (request(id) == null || !request(id).inv_seen) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        case_fail($sformatf("%s sent no invalidate within %0d cycles", describe(id), limit));
        return;
      end
    end
  endtask

  // A fill deferred on a write's row moves to the row of the next write to
  // the line when that write replays ahead of the fill's second lookup. The
  // slice counts the rows holding deferred fills against its regrant queue,
  // and a count that the moves left wrong would refuse the next deferral, so
  // two fills waiting on one write would then get a grant each. This runs
  // first after reset, where the count is known to be zero.
  task automatic deferral_moves();
    logic [41:0] x;
    logic [41:0] y;
    int base;
    x = make_line(1, 66, 9300);
    y = make_line(1, 67, 9300);
    share(x, 2);
    share(y, 3);
    drain("deferral move shares");
    u_mesh.snoop_delay = 40;
    u_mesh.response_delay = 40;
    case_begin("fill deferred across five writes");
    base = model.next_id;
    for (int i = 0; i < 5; i++)
      send(1'b1, 1'b0, x, 0, 2);
    wait_invalidate(base);
    void'(u_mesh.request_fill(6, x));
    drain("fill deferred across five writes");
    for (int i = 0; i < 4; i++)
      expect_before(base + i, base + i + 1);
    if (!model.holds(6, x))
      case_fail("cluster 6 was never granted the line");
    else if (request(base + 4) != null && model.grant_cycle[x] <= request(base + 4).response_cycle + 1)
      case_fail($sformatf("grant in cycle %0d, before the last write's acknowledgement on the port in cycle %0d",
                          model.grant_cycle[x], request(base + 4).response_cycle + 1));
    expect_copies_current(x);
    case_end();

    u_mesh.snoop_delay = 60;
    u_mesh.response_delay = 10;
    case_begin("two fills deferred on one write");
    base = model.next_id;
    send(1'b1, 1'b0, y, 0, 2);
    wait_invalidate(base);
    void'(u_mesh.request_fill(7, y));
    void'(u_mesh.request_fill(8, y));
    drain("two fills deferred on one write");
    if (!model.grant_cycle.exists(y))
      case_fail("no grant for the line");
    else if (model.grant_kind[y] != 2'd1 || model.grant_mask[y] != 16'h0180)
      case_fail($sformatf("last grant kind %0d mask %h, expected one grant of kind 1 naming clusters 7 and 8",
                          model.grant_kind[y], model.grant_mask[y]));
    expect_copies_current(y);
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // fills against writes in one slice
  task automatic test_coherence();
    logic [41:0] x;
    logic [41:0] lines[5];
    longint grants_then;
    int base;

    deferral_moves();

    // fill during the snoop round trip, granted after the acknowledgement
    u_mesh.snoop_delay = 40;
    x = make_line(1, 60, 3);
    share(x, 1);
    case_begin("deferred fill granted");
    base = model.next_id;
    send(1'b1, 1'b0, x, 0, 2);
    cycles(16);
    if (request(base) == null || !request(base).inv_seen || request(base).mem_done)
      case_fail("the fill was not requested during the write's snoop round trip");
    void'(u_mesh.request_fill(4, x));
    drain("deferred fill granted");
    expect_done(base);
    if (!model.grant_cycle.exists(x) || request(base) == null)
      case_fail("no grant for the line");
    else begin
      if (model.grant_cycle[x] <= request(base).response_cycle + 1)
        case_fail($sformatf("grant in cycle %0d, acknowledgement on the port in cycle %0d", model.grant_cycle[x],
                            request(base).response_cycle + 1));
      if (model.grant_kind[x] != 2'd1 || !model.grant_mask[x][4])
        case_fail($sformatf("grant kind %0d mask %h, expected kind 1 naming cluster 4", model.grant_kind[x],
                            model.grant_mask[x]));
    end
    if (!model.holds(4, x))
      case_fail("cluster 4 holds no copy after its deferred fill");
    expect_copies_current(x);
    case_end();

    // fill between dispatch and acknowledgement of an unshared write
    x = make_line(2, 60, 3);
    u_mesh.response_delay = 30;
    case_begin("fill during write");
    base = model.next_id;
    send(1'b1, 1'b0, x, 0, 2);
    wait_sent();
    cycles(7);
    if (request(base) == null || request(base).response_sent)
      case_fail("the write was acknowledged before the fill was requested");
    void'(u_mesh.request_fill(0, x));
    drain("fill during write");
    u_mesh.response_delay = 10;
    expect_done(base);
    if (!model.grant_cycle.exists(x) || request(base) == null)
      case_fail("no grant for the line");
    else if (model.grant_cycle[x] <= request(base).response_cycle + 1)
      case_fail($sformatf("grant in cycle %0d, before the acknowledgement on the port in cycle %0d",
                          model.grant_cycle[x], request(base).response_cycle + 1));
    if (!model.holds(0, x))
      case_fail("cluster 0 holds no copy after its fill");
    expect_copies_current(x);
    case_end();

    // fill with four busy ways: uncached grant
    u_mesh.snoop_delay = 80;
    for (int i = 0; i < 5; i++)
      lines[i] = make_line(2, 61, 20 + i);
    for (int i = 0; i < 4; i++)
      share(lines[i], 2 + i);
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, lines[i], 0, 2);
    wait_sent();
    cycles(20);
    grants_then = model.uncached_grants;
    void'(u_mesh.request_fill(9, lines[4]));
    cycles(30);
    if (model.uncached_grants != grants_then + 1)
      model.fail($sformatf("fill into a set of four busy ways got %0d uncached grants, expected 1",
                           model.uncached_grants - grants_then));
    if (model.holds(9, lines[4]))
      model.fail("cluster 9 keeps a line that it was granted uncached");
    drain("four busy ways");

    // eviction of the oldest way
    u_mesh.snoop_delay = 12;
    for (int i = 0; i < 5; i++)
      lines[i] = make_line(3, 62, 40 + i);
    for (int i = 0; i < 4; i++) begin
      share(lines[i], 6 + i);
      cycles(4);
    end
    share(lines[4], 11);
    drain("eviction");
    if (model.holders(lines[0]) != '0)
      model.fail("the oldest way of a full set was not evicted");
    for (int i = 1; i < 4; i++)
      if (!model.holds(6 + i, lines[i]))
        model.fail($sformatf("line %0d of a full set lost its sharer, only the oldest should go", i));
    send(1'b1, 1'b0, lines[0], 0, 2);
    for (int i = 1; i < 5; i++)
      send(1'b1, 1'b0, lines[i], 0, 3);
    drain("writes after eviction");

    // same set back to back, fills and writes a few cycles apart
    for (int round = 0; round < 24; round++) begin
      logic [41:0] y;
      x = make_line(round % 4, 70 + round / 4, 60);
      y = make_line(round % 4, 70 + round / 4, 61 + round);
      share(x, round % 16);
      send(1'b1, round[0], x, round % 8, 2);
      cycles(round % 5);
      void'(u_mesh.request_fill((round + 5) % 16, y));
      cycles(2);
      send(1'b1, 1'b0, y, round % 8, 3);
      cycles(round % 3);
      void'(u_mesh.request_fill((round + 7) % 16, x));
    end
    drain("same set back to back");
    for (int round = 0; round < 24; round++)
      send(1'b1, 1'b0, make_line(round % 4, 70 + round / 4, 61 + round), 0, 2);
    drain("same set cleanup");

    test_wide_tags();
    test_eviction_rows();

    // Nothing was injected, so no lookup may count an error, also where an
    // update of its set was still waiting for the write slot.
    csr_check(CSR_ERR_CORR);
    csr_check(CSR_ERR_STATUS);
  endtask

  // In every slice, a fill during a write's snoop round trip is granted only
  // after the write's acknowledgement.
  task automatic fills_during_snoops();
    for (int slice = 0; slice < 4; slice++) begin
      logic [41:0] x;
      int base;
      x = make_line(slice, 209, 9500);
      share(x, 1);
      drain("snoop round trip share");
      case_begin($sformatf("slice %0d: fill deferred during the snoop round trip", slice));
      u_mesh.snoop_delay = 40;
      base = model.next_id;
      send(1'b1, 1'b0, x, 0, 2);
      wait_invalidate(base);
      void'(u_mesh.request_fill(4, x));
      drain("fill during the snoop round trip");
      u_mesh.snoop_delay = 12;
      expect_done(base);
      if (!model.grant_cycle.exists(x) || request(base) == null || !model.holds(4, x))
        case_fail($sformatf("cluster 4 was not granted line %h after the write", x));
      else if (model.grant_cycle[x] <= request(base).response_cycle + 1)
        case_fail($sformatf("grant of line %h in cycle %0d, before the write's acknowledgement on the port in cycle %0d",
                            x, model.grant_cycle[x], request(base).response_cycle + 1));
      expect_copies_current(x);
      case_end();
    end
  endtask

  // sixteen sets of one slice, four lines in the ways and two more
  logic [41:0] held_way_lines[16][6];

  // Every row of a slice holds one way of a set: sixteen sets have all four
  // ways written, and a fill of another line of each set must get an uncached
  // grant, once while the writes wait for their snoop responses and once
  // after them, when withheld memory credits keep the rows active. Row
  // 4 * j + k writes way k of set j in the first round and way 3 - k in the
  // second, so that each row records every value of each way bit.
  task automatic held_ways_every_row();
    localparam int SNOOP_WAIT = 400;
    int saved_requests;
    int saved_invalidates;
    saved_requests = u_mesh.req_credits;
    saved_invalidates = u_mesh.inv_credits;
    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 2; round++) begin
        int base;
        longint last_invalidate;
        for (int j = 0; j < 16; j++)
          for (int w = 0; w < 6; w++)
            held_way_lines[j][w] = make_line(slice, 210 + j, 9400 + w);
        for (int w = 0; w < 4; w++)
          for (int j = 0; j < 16; j++)
            void'(u_mesh.request_fill((j + w) % CLUSTERS, held_way_lines[j][w]));
        drain("held way shares");
        case_begin($sformatf("slice %0d round %0d: uncached grants with every row holding a way", slice, round));

        // reads of the other slices take the credits that the block holds
        u_mesh.set_credits(0, saved_invalidates);
        for (int i = 0; i < saved_requests; i++)
          send(1'b0, 1'b1, private_line((slice + 1 + i % 3) % 4), 0, 0);
        wait_sent();
        u_mesh.snoop_delay = SNOOP_WAIT;
        base = model.next_id;
        for (int j = 0; j < 16; j++)
          for (int k = 0; k < 4; k++)
            send(1'b1, j >= 8, held_way_lines[j][round == 0 ? k : 3 - k], 0, 2);
        wait_sent();
        for (int i = 0; i < WB_LINES; i++)
          wait_invalidate(base + i, 400);
        last_invalidate = 0;
        for (int i = 0; i < WB_LINES; i++)
          if (request(base + i) != null && request(base + i).inv_seen && request(base + i).inv_cycle > last_invalidate)
            last_invalidate = request(base + i).inv_cycle;

        held_way_fills(4, "while the writes wait for snoop responses");
        if (request(base) == null || !request(base).inv_seen || model.cycle >= request(base).inv_cycle + SNOOP_WAIT - 2)
          case_fail("the fills were answered after the first snoop response, so the writes were not all waiting");
        while (model.cycle < last_invalidate + SNOOP_WAIT + 20)
          @(posedge clk);
        held_way_fills(5, "while the writes wait for memory credits");
        for (int i = 0; i < WB_LINES; i++)
          if (request(base + i) != null && request(base + i).mem_done)
            case_fail($sformatf("%s reached memory while credits were withheld, so the case did not run",
                                describe(base + i)));

        u_mesh.snoop_delay = 12;
        u_mesh.set_credits(saved_requests, saved_invalidates);
        drain("held ways", 8000);
        for (int i = 0; i < WB_LINES; i++)
          expect_done(base + i);
        case_end();
      end
  endtask

  // a fill of line w of each of the sixteen sets, each answered uncached
  task automatic held_way_fills(int w, string when);
    longint uncached_then;
    int waited;
    uncached_then = model.uncached_grants;
    for (int j = 0; j < 16; j++)
      void'(u_mesh.request_fill(j, held_way_lines[j][w]));
    waited = 0;
    for (int j = 0; j < 16; j++)
      while (u_mesh.fill_known(j, held_way_lines[j][w]) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
    for (int j = 0; j < 16; j++)
      if (model.holds(j, held_way_lines[j][w]))
        case_fail($sformatf("cluster %0d keeps line %h of set %0d, whose ways hold writes in rows %0d to %0d, filled %s", j,
                            held_way_lines[j][w], held_way_lines[j][w][9:2], 4 * j, 4 * j + 3, when));
    if (model.uncached_grants - uncached_then != 16)
      case_fail($sformatf("%0d uncached grants for sixteen fills into sets whose four ways all hold writes, filled %s",
                          model.uncached_grants - uncached_then, when));
  endtask

  // Fills and writes whose tags use all 32 bits, bit 28 alternating from one
  // fill of a slice to the next, so that every fill queue entry sees its
  // neighbours differ in the high line bits.
  task automatic test_wide_tags();
    logic [41:0] lines[4][8];
    int base;
    case_begin("fills and writes with full-width tags");
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 4; s++) begin
        logic [31:0] tag;
        tag = ($urandom & 32'hEFFF_FFFF) | (32'(i % 2) << 28) | 32'h8000_0000;
        lines[s][i] = make_line(s, 140 + i, tag);
      end
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 4; s++)
        void'(u_mesh.request_fill((4 * s + i) % CLUSTERS, lines[s][i]));
    drain("full-width fills");
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        if (!model.holds((4 * s + i) % CLUSTERS, lines[s][i]))
          case_fail($sformatf("cluster %0d was not granted line %h", (4 * s + i) % CLUSTERS, lines[s][i]));
    base = model.next_id;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        send(1'b1, i % 2, lines[s][i], i, 2);
    drain("full-width writes");
    for (int k = 0; k < 32; k++) begin
      expect_done(base + k);
      if (request(base + k) != null && !request(base + k).inv_seen)
        case_fail($sformatf("%s sent no invalidate to the cluster that holds it", describe(base + k)));
    end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        expect_copies_current(lines[s][i]);
    case_end();
  endtask

  // Eight evictions with sharers at once in every slice take all eight
  // eviction rows, so a ninth fill into another full set gets an uncached
  // grant. Once the rows have freed, eight more evictions are granted again.
  task automatic test_eviction_rows();
    longint uncached_then;
    longint grants_then;
    int tag;
    u_mesh.snoop_delay = 200;
    case_begin("eight eviction rows in use");
    for (int set = 0; set < 9; set++)
      for (int w = 0; w < 4; w++)
        for (int s = 0; s < 4; s++)
          void'(u_mesh.request_fill((set + 4 * w + s) % CLUSTERS, make_line(s, 150 + set, 3000 + w)));
    drain("eviction prefill", 8000);

    tag = 3100;
    for (int round = 0; round < 2; round++) begin
      uncached_then = model.uncached_grants;
      grants_then = model.grants;
      for (int set = 0; set < 8; set++)
        for (int s = 0; s < 4; s++)
          void'(u_mesh.request_fill((set + s + 5) % CLUSTERS, make_line(s, 150 + set, tag + set)));
      if (round == 0)
        for (int s = 0; s < 4; s++)
          void'(u_mesh.request_fill((s + 9) % CLUSTERS, make_line(s, 158, tag + 8)));
      drain($sformatf("eviction round %0d", round), 8000);
      if (model.uncached_grants - uncached_then != (round == 0 ? 4 : 0))
        case_fail($sformatf("round %0d: %0d uncached grants, expected %0d", round,
                            model.uncached_grants - uncached_then, round == 0 ? 4 : 0));
      if (model.grants - grants_then != 32)
        case_fail($sformatf("round %0d: %0d grants of evicting fills, expected 32", round,
                            model.grants - grants_then));
      for (int set = 0; set < 8; set++)
        for (int s = 0; s < 4; s++)
          if (!model.holds((set + s + 5) % CLUSTERS, make_line(s, 150 + set, tag + set)))
            case_fail($sformatf("cluster %0d does not hold line %h after its evicting fill",
                                (set + s + 5) % CLUSTERS, make_line(s, 150 + set, tag + set)));
      tag += 100;
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // invalidate within 9 cycles, four slices busy, corrections injected
  task automatic test_bound();
    logic [1:0] modes[8] = '{2'd1, 2'd2, 2'd1, 2'd2, 2'd1, 2'd2, 2'd1, 2'd2};
    set_domain_modes(modes);
    u_mesh.set_credits(8, 15);

    // shared lines, four per set, slices in turn
    shared_pool.delete();
    for (int set = 0; set < 6; set++)
      for (int w = 0; w < 4; w++)
        for (int s = 0; s < 4; s++)
          shared_pool.push_back(make_line(s, 100 + set, 200 + w));
    foreach (shared_pool[i])
      void'(u_mesh.request_fill(i % CLUSTERS, shared_pool[i]));
    drain("bound prefill");

    // a write every few cycles to each slice, with single-bit errors armed
    fork
      for (int i = 0; i < shared_pool.size(); i++) begin
        send(1'b1, 1'b0, shared_pool[i], i % 8, 2 + (i % 2));
        send(1'b1, 1'b0, private_line((i + 2) % 4), i % 8, 0);
        send(1'b0, 1'b1, private_line((i + 1) % 4), i % 8, 0);
        while (u_rc.queue.size() > 3)
          @(posedge clk);
      end
      for (int round = 0; round < 3; round++)
        for (int s = 0; s < 4; s++)
          csr_write(CSR_INJECT, {27'h0, 1'b0, 2'(round), s[1:0]});

      // grants and eviction invalidates from every slice meanwhile
      for (int i = 0; i < 48; i++) begin
        void'(u_mesh.request_fill((i + 3) % CLUSTERS, make_line(i % 4, 100 + (i / 4) % 6, 400 + i)));
        cycles(5);
      end
    join
    drain("bound writes");
    if (model.bound_checked < shared_pool.size() / 2)
      model.fail($sformatf("only %0d writes qualified for the invalidate bound", model.bound_checked));
    test_backlog_release();
    test_backlog_dispatch();
    read_ahead_of_backlog();
    read_behind_older_backlog();
    wrapped_backlog_order();
    held_rows();
    lone_writes();
    csr_check(CSR_ERR_UNCORR);
    begin
      logic [31:0] count;
      csr_read(CSR_ERR_CORR, count);
      $display("TB bound: %0d corrected errors counted", count);
      if (count == 0)
        model.fail("no corrected error was counted, so the bound ran without ECC corrections");
    end
  endtask

  // Sixty-four writes to lines of slice 1 that cluster 4 holds take every
  // buffer line and pending row, row i for write i, while the mesh takes no
  // memory request. Each row must see cluster 4's snoop response. Fills of
  // the lines in rows 34 and 37 must then wait for their writes, and a fill
  // of a line with no row is granted at once. Once freed, the rows keep their
  // old lines, which no search may match: fills of those lines are granted,
  // and a write to one of them, alone in the block, must send its invalidate
  // 7 cycles after acceptance, or 8 with the phase wait. Two writes accepted
  // an odd number of cycles apart see both phases.
  task automatic held_rows();
    logic [41:0] lines[WB_LINES];
    logic [41:0] other;
    int held[2] = '{34, 37};
    int latency[2];
    int base;
    for (int i = 0; i < WB_LINES; i++) begin
      lines[i] = make_line(1, i, 9600);
      void'(u_mesh.request_fill(4, lines[i]));
    end
    drain("held row shares");

    case_begin("fills while every row is held");
    u_mesh.set_credits(0, 15);
    for (int i = 0; i < 8; i++)
      send(1'b0, 1'b1, private_line(0), 0, 0);
    wait_sent();
    base = model.next_id;
    for (int i = 0; i < WB_LINES; i++)
      send(1'b1, i >= WB_LINES / 2, lines[i], i % 8, 2);
    wait_sent();
    cycles(250);
    for (int i = 0; i < WB_LINES; i++)
      if (request(base + i) == null || !request(base + i).inv_seen)
        case_fail($sformatf("%s sent no invalidate while the rows were held", describe(base + i)));
    foreach (held[k])
      void'(u_mesh.request_fill(2 + k, lines[held[k]]));
    other = private_line(1);
    void'(u_mesh.request_fill(9, other));
    cycles(80);
    if (!model.holds(9, other))
      case_fail("a fill of a line with no row was not granted while the rows were held");
    foreach (held[k])
      if (model.holds(2 + k, lines[held[k]]))
        case_fail($sformatf("the fill of line %h was granted before its write reached memory", lines[held[k]]));
    u_mesh.set_credits(8, 15);
    drain("held rows");
    foreach (held[k]) begin
      if (!model.holds(2 + k, lines[held[k]]))
        case_fail($sformatf("cluster %0d was never granted line %h", 2 + k, lines[held[k]]));
      expect_copies_current(lines[held[k]]);
    end
    case_end();

    case_begin("lines that freed rows held");
    for (int i = 0; i < WB_LINES; i++)
      if (i != held[0] && i != held[1])
        void'(u_mesh.request_fill(5, lines[i]));
    drain("fills of freed row lines");
    for (int i = 0; i < WB_LINES; i++)
      if (i != held[0] && i != held[1] && !model.holds(5, lines[i]))
        case_fail($sformatf("cluster 5 was not granted line %h of freed row %0d", lines[i], i));
    foreach (held[k]) begin
      longint first_accept;
      for (int round = 0; round < 2; round++) begin
        logic [41:0] line;
        longint filler;
        line = lines[held[k]];
        share(line, 5 + round);
        drain("freed row shares");
        send(1'b0, 1'b1, private_line(0), 0, 0);
        wait_sent();
        filler = request(model.next_id - 1).accept_cycle;
        base = model.next_id;
        if (round == 1 && (filler + 2) % 2 == first_accept % 2)
          send_after(3, 1'b1, 1'b0, line, 0, 2);
        else
          send_after(2, 1'b1, 1'b0, line, 0, 2);
        wait_sent();
        if (round == 0)
          first_accept = request(base).accept_cycle;
        drain("freed row writes");
        if (request(base) == null || !request(base).inv_seen) begin
          case_fail($sformatf("the write to line %h sent no invalidate", line));
          latency[round] = 0;
        end else
          latency[round] = request(base).inv_cycle - request(base).accept_cycle;
      end
      model.note($sformatf("freed row %0d: invalidates %0d and %0d cycles after acceptance", held[k],
                           latency[0], latency[1]));
      if (latency[0] + latency[1] != 15)
        case_fail($sformatf("writes to the line of freed row %0d sent their invalidates after %0d and %0d cycles, expected 7 and 8",
                            held[k], latency[0], latency[1]));
    end
    case_end();
  endtask

  // A write to a shared line, alone in the block, sends its invalidate 7
  // cycles after acceptance, or 8 with the phase wait. Each slice takes two
  // such writes, accepted an odd number of cycles apart so that both phases
  // are seen.
  task automatic lone_writes();
    int latency[2];
    longint first_accept;
    case_begin("lone writes in every slice");
    for (int slice = 0; slice < 4; slice++) begin
      for (int round = 0; round < 2; round++) begin
        logic [41:0] line;
        longint filler;
        int base;
        line = make_line(slice, 130 + round, 9700);
        share(line, 3 + slice);
        drain("lone write shares");
        send(1'b0, 1'b1, private_line((slice + 1) % 4), 0, 0);
        wait_sent();
        filler = request(model.next_id - 1).accept_cycle;
        base = model.next_id;
        if (round == 1 && (filler + 2) % 2 == first_accept % 2)
          send_after(3, 1'b1, 1'b0, line, 0, 2);
        else
          send_after(2, 1'b1, 1'b0, line, 0, 2);
        wait_sent();
        if (round == 0)
          first_accept = request(base).accept_cycle;
        drain("lone writes");
        if (request(base) == null || !request(base).inv_seen) begin
          case_fail($sformatf("the write to line %h sent no invalidate", line));
          latency[round] = 0;
        end else
          latency[round] = request(base).inv_cycle - request(base).accept_cycle;
      end
      model.note($sformatf("slice %0d: lone writes sent their invalidates %0d and %0d cycles after acceptance",
                           slice, latency[0], latency[1]));
      if (latency[0] + latency[1] != 15 || (latency[0] != 7 && latency[1] != 7))
        case_fail($sformatf("slice %0d: lone writes sent their invalidates after %0d and %0d cycles, expected 7 and 8",
                            slice, latency[0], latency[1]));
    end
    case_end();
  endtask

  // twenty strict writes wait on one slow relaxed write, then a write with no dependency
  task automatic test_backlog_release();
    logic [41:0] slow;
    logic [41:0] target;
    int base;
    slow = make_line(0, 120, 7000);
    target = make_line(1, 121, 7000);
    share(slow, 3);
    share(target, 4);
    drain("backlog shares");
    u_mesh.snoop_delay = 80;
    case_begin("backlog release");
    base = model.next_id;
    send(1'b1, 1'b1, slow, 0, 2);
    for (int i = 0; i < 20; i++)
      send(1'b1, 1'b0, private_line(i % 4), 0, 2);
    wait_sent();
    wait_memory(base);
    send(1'b1, 1'b0, target, 0, 2);
    drain("backlog release");
    u_mesh.snoop_delay = 12;
    for (int i = 1; i <= 20; i++) begin
      expect_before(base, base + i);
      expect_before(base + i, base + 21);
    end
    if (request(base + 21) == null)
      case_fail("the write after the backlog was not accepted");
    else begin
      iocu_txn w;
      w = request(base + 21);
      if (request(base + 20).mem_cycle < w.accept_cycle)
        case_fail("the backlog had drained before the write was accepted");
      if (!w.bound_static_ok)
        case_fail($sformatf("the write accepted in cycle %0d does not meet the bound's conditions", w.accept_cycle));
      else if (!w.inv_seen || w.inv_cycle - w.accept_cycle > model.bound_limit)
        case_fail($sformatf("the write accepted in cycle %0d got its invalidate %s", w.accept_cycle,
                            w.inv_seen ? $sformatf("after %0d cycles", w.inv_cycle - w.accept_cycle) : "never"));
    end
    case_end();
  endtask

  // Twenty strict writes to shared lines wait on one slow relaxed write and
  // become eligible together once its retirement is visible. The engine then
  // sends them at one per cycle, two cycles apart in each slice, so the last
  // invalidate leaves about 20 cycles after the first. Sent only as each
  // reached the order head, they would leave one snoop round trip apart.
  // The three rounds start in order slots 24, 8 and 28, so that every slot
  // holds a write behind the head once.
  task automatic test_backlog_dispatch();
    logic [41:0] slow;
    logic [41:0] lines[20];
    longint first_inv;
    longint last_inv;
    int spread_limit;
    int base;
    // 19 cycles at the full rate, with room for phase waits and lost arbitration
    spread_limit = 30;
    case_begin("backlog dispatch rate");
    for (int round = 0; round < 3; round++) begin
      slow = make_line(2, 122, 7100 + round);
      share(slow, 5);
      for (int i = 0; i < 20; i++) begin
        lines[i] = make_line(i % 4, 123 + i / 4, 7100 + round);
        share(lines[i], (6 + i) % CLUSTERS);
      end
      drain("backlog dispatch shares");
      pad_to_slot(1'b0, (24 + 20 * round) % QUEUE_DEPTH);
      u_mesh.snoop_delay = 80;
      base = model.next_id;
      send(1'b1, 1'b1, slow, 0, 2);
      for (int i = 0; i < 20; i++)
        send(1'b1, 1'b0, lines[i], 0, 2);
      drain("backlog dispatch");
      u_mesh.snoop_delay = 12;
      first_inv = 0;
      last_inv = 0;
      for (int i = 1; i <= 20; i++) begin
        iocu_txn w;
        expect_before(base, base + i);
        w = request(base + i);
        if (w == null || !w.inv_seen) begin
          case_fail($sformatf("%s sent no invalidate to the cluster that holds it", describe(base + i)));
          continue;
        end
        if (request(base) != null && w.inv_cycle <= request(base).mem_cycle)
          case_fail($sformatf("%s sent its invalidate before the relaxed write it waits for reached memory",
                              describe(base + i)));
        if (first_inv == 0 || w.inv_cycle < first_inv)
          first_inv = w.inv_cycle;
        if (w.inv_cycle > last_inv)
          last_inv = w.inv_cycle;
      end
      model.note($sformatf("backlog dispatch round %0d: invalidates from cycle %0d to %0d", round, first_inv,
                           last_inv));
      if (last_inv - first_inv > spread_limit)
        case_fail($sformatf("round %0d: the twenty invalidates took %0d cycles, more than %0d", round,
                            last_inv - first_inv, spread_limit));
    end
    case_end();
  endtask

  // A relaxed read R and five younger strict writes to its slice wait on one
  // relaxed write W, R through its line pointer and the writes through their
  // dependency, so all six become eligible in the same cycle. R is the oldest
  // and must go first, and its read then leaves as soon after W's memory
  // write as it does with no writes behind it (the first two rounds). Four
  // strict writes accepted just before W are still in the order queue when R
  // is allocated and retire while it waits, so the engine must count them
  // down as older entries. R takes every bypass slot once.
  task automatic read_ahead_of_backlog();
    logic [41:0] slow;
    int base;
    int alone;
    int latency;
    u_mesh.snoop_delay = 40;
    u_mesh.snoop_extra_max = 0;
    alone = 0;
    case_begin("relaxed read ahead of a released backlog");
    for (int round = -2; round < QUEUE_DEPTH; round++) begin
      int slice;
      iocu_txn w;
      iocu_txn r;
      slice = (round + 4) % 4;
      pad_to_slot(1'b1, (round + 2 * QUEUE_DEPTH - 1) % QUEUE_DEPTH);
      slow = wide_line(slice, 180 + (round + 4) % 16);
      share(slow, (round + 4) % CLUSTERS);
      base = model.next_id;
      for (int i = 0; i < 4; i++)
        send(1'b1, 1'b0, private_line((slice + 1 + i % 3) % 4), i % 8, 0);
      send(1'b1, 1'b1, slow, 1, 2);
      send(1'b0, 1'b1, slow, 2, 0);
      if (round >= 0)
        for (int i = 0; i < 5; i++)
          send(1'b1, 1'b0, private_line(slice), (3 + i) % 8, 0);
      drain($sformatf("read ahead of backlog round %0d", round));
      expect_before(base + 4, base + 5);
      w = request(base + 4);
      r = request(base + 5);
      if (w == null || r == null || !w.mem_done || !r.mem_done)
        continue;
      if (request(base).mem_cycle <= r.accept_cycle)
        case_fail($sformatf("round %0d: the first strict write reached memory before the read was allocated, so the case did not run", round));
      latency = r.mem_cycle - w.mem_cycle;
      if (round < 0) begin
        if (latency > alone)
          alone = latency;
      end else if (latency > alone + 1) begin
        case_fail($sformatf("round %0d: %s reached memory %0d cycles after the write it waited for, %0d alone",
                            round, describe(base + 5), latency, alone));
      end
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // The mirror case: a relaxed read R of W's line is allocated behind eight
  // strict writes to its slice that also wait on W, so the engine holds at
  // least eight order entries older than R. All nine become eligible in one
  // cycle and R, the youngest, must go last. Its slice takes a dispatch every
  // other cycle, so R reaches memory at least 14 cycles later than it does
  // with no writes in front (the first two rounds). Four strict writes to
  // other slices accepted just before W reach memory around R's allocation,
  // and the first of the eight before R goes, so the count also comes down
  // while R waits. R takes every bypass slot once.
  task automatic read_behind_older_backlog();
    logic [41:0] slow;
    int base;
    int alone;
    int latency;
    int writes;
    u_mesh.snoop_delay = 40;
    u_mesh.snoop_extra_max = 0;
    alone = 0;
    case_begin("relaxed read behind an older backlog");
    for (int round = -2; round < QUEUE_DEPTH; round++) begin
      int slice;
      iocu_txn w;
      iocu_txn r;
      slice = (round + 4) % 4;
      writes = round < 0 ? 0 : 8;
      pad_to_slot(1'b1, (round + 2 * QUEUE_DEPTH - 1) % QUEUE_DEPTH);
      slow = wide_line(slice, 200 + (round + 4) % 16);
      share(slow, (round + 7) % CLUSTERS);
      base = model.next_id;
      for (int i = 0; i < 4; i++)
        send(1'b1, 1'b0, private_line((slice + 1 + i % 3) % 4), i % 8, 0);
      send(1'b1, 1'b1, slow, 1, 2);
      for (int i = 0; i < writes; i++)
        send(1'b1, 1'b0, private_line(slice), (3 + i) % 8, 0);
      send(1'b0, 1'b1, slow, 2, 0);
      drain($sformatf("read behind older backlog round %0d", round));
      expect_before(base + 4, base + 5 + writes);
      w = request(base + 4);
      r = request(base + 5 + writes);
      if (w == null || r == null || !w.mem_done || !r.mem_done)
        continue;
      if (w.mem_cycle <= r.accept_cycle)
        case_fail($sformatf("round %0d: the relaxed write reached memory before the read was allocated, so the case did not run", round));
      latency = r.mem_cycle - w.mem_cycle;
      model.note($sformatf("read behind older backlog round %0d: read %0d cycles after the write", round, latency));
      if (round < 0) begin
        if (alone == 0 || latency < alone)
          alone = latency;
      end else if (latency < alone + 14) begin
        case_fail($sformatf("round %0d: %s reached memory %0d cycles after the write it waited for, %0d alone, so it went ahead of older writes to its slice",
                            round, describe(base + 5 + writes), latency, alone));
      end
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // Eight strict writes to shared lines wait on one relaxed write W while the
  // order head H, a strict write with a slow snoop, sits in the last order
  // slot, so the eight lie past the queue's wrap. Strict reads between H and
  // them move their slots by four each round. Released together, the eight
  // must dispatch in acceptance order, so no invalidate may leave before that
  // of a write accepted three or more places earlier.
  task automatic wrapped_backlog_order();
    logic [41:0] head_line;
    logic [41:0] slow;
    logic [41:0] lines[8];
    int starts[$];
    int base;
    for (int start = 0; start < QUEUE_DEPTH - 9; start += 4)
      starts.push_back(start);
    starts.push_back(QUEUE_DEPTH - 9);
    u_mesh.snoop_extra_max = 0;
    case_begin("wrapped backlog in acceptance order");
    foreach (starts[round]) begin
      int slices[3] = '{2, 3, 0};
      head_line = make_line(0, 130, 7200 + round);
      slow = make_line(1, 130, 7200 + round);
      pad_to_slot(1'b0, QUEUE_DEPTH - 1);
      share(head_line, 3);
      share(slow, 4);
      for (int i = 0; i < 8; i++) begin
        lines[i] = make_line(slices[i % 3], 131 + i, 7200 + round);
        share(lines[i], (5 + i) % CLUSTERS);
      end
      drain("wrapped backlog shares");

      // H's snoop response outlasts the release of the eight
      u_mesh.snoop_delay = 160;
      base = model.next_id;
      send(1'b1, 1'b0, head_line, 0, 2);
      for (int i = 0; i < starts[round]; i++)
        send(1'b0, 1'b0, private_line(i % 4), i % 8, 0);
      wait_invalidate(base);
      u_mesh.snoop_delay = 40;
      send(1'b1, 1'b1, slow, 1, 2);
      for (int i = 0; i < 8; i++)
        send(1'b1, 1'b0, lines[i], (2 + i) % 8, 2);
      drain($sformatf("wrapped backlog round %0d", round));
      base = base + starts[round] + 2;
      for (int j = 0; j < 8; j++) begin
        iocu_txn y;
        y = request(base + j);
        if (y == null || !y.inv_seen) begin
          case_fail($sformatf("%s sent no invalidate to the cluster that holds it", describe(base + j)));
          continue;
        end
        if (y.inv_cycle >= request(base - starts[round] - 2).mem_cycle)
          case_fail($sformatf("round %0d: %s sent its invalidate after the order head reached memory, so the case did not run",
                              round, describe(base + j)));
        for (int i = 0; i + 3 <= j; i++)
          if (request(base + i) != null && request(base + i).inv_seen && request(base + i).inv_cycle >= y.inv_cycle)
            case_fail($sformatf("round %0d: %s sent its invalidate in cycle %0d, not after %s in cycle %0d", round,
                                describe(base + j), y.inv_cycle, describe(base + i), request(base + i).inv_cycle));
      end
    end
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_clk();
    logic [1:0] modes[8] = '{2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2};
    logic [31:0] data;
    longint flits_before;
    bit cancelled_tag[128];
    longint active_again;
    logic [41:0] granted[4];
    int base;
    set_domain_modes(modes);
    u_w2e.enable = 1'b1;
    u_e2w.enable = 1'b1;
    make_pool(8);
    prefill_pool();

    for (int round = 0; round < 2; round++) begin
      fork
        stream(600, 1'b1);
        begin
          cycles(250 + 37 * round);
          for (int i = 0; i < 300 && (model.outstanding() < 16 || u_mesh.rsp_queue.size() == 0); i++)
            @(posedge clk);
          model.note($sformatf("rst_n falls with %0d tags in flight, %0d responses and %0d snoops queued",
                               model.outstanding(), u_mesh.rsp_queue.size(), u_mesh.snp_queue.size()));
          flits_before = u_w2e.received + u_e2w.received;
          for (int i = 0; i < 128; i++)
            cancelled_tag[i] = model.in_flight[i] != null;
          if (round == 0) begin
            drive_rst(1'b0);
            cycles(1);
            model.csr_reset();
          end else begin
            // a read that rst_n cuts returns its data or pslverr, never zero without an error
            logic [31:0] read_value;
            bit error;
            bit aborted;
            bit either;
            case_begin("APB read across rst_n");
            fork
              csr_access(1'b0, CSR_WEIGHTS, '0, read_value, error, aborted, either);
              begin
                repeat (2) @(posedge apb_pclk);
                drive_rst(1'b0);
                cycles(1);
                model.csr_reset();
              end
            join
            if (!either)
              case_fail("rst_n did not fall during the read");
            if (aborted)
              case_fail("the read was aborted although apb_presetn stayed high");
            else if (!error && read_value != 32'h4040_4040)
              case_fail($sformatf("WEIGHTS read %h without pslverr while rst_n fell", read_value));
            case_end();
          end
          cycles(40);
          csr_check(CSR_WEIGHTS);
          csr_write(CSR_OFFSETS, 32'h0011_2233);
          cycles(20);
          if (u_w2e.received + u_e2w.received == flits_before)
            model.fail("link traffic stopped during rst_n");
          drive_rst(1'b1);

          // first-cycle access after reset, APB and south port
          csr_check(CSR_ID);
          wait_active(3000);
          active_again = model.cycle;
        end
      join
      drain("reset_clk traffic");

      case_begin("tags across reset");
      begin
        int reused;
        int cancelled;
        reused = 0;
        cancelled = 0;
        for (int i = 0; i < 128; i++)
          if (cancelled_tag[i])
            cancelled++;
        foreach (model.accepted[i])
          if (model.accepted[i].accept_cycle > active_again && cancelled_tag[model.accepted[i].tag]) begin
            if (!model.accepted[i].done)
              case_fail($sformatf("reused tag %0d did not complete", model.accepted[i].tag));
            reused++;
          end
        if (cancelled == 0 || reused == 0)
          case_fail($sformatf("%0d tags cancelled, %0d of them reused after rc_active rose", cancelled, reused));
        else
          model.note($sformatf("tags across reset: %0d tags cancelled, %0d requests reused them", cancelled, reused));
      end
      case_end();
      csr_check(CSR_OFFSETS);
      csr_check(CSR_STATUS);
      set_domain_modes(modes);
    end

    // clusters hold granted lines when rst_n falls; a fill is asked for during the reset
    for (int i = 0; i < 4; i++) begin
      granted[i] = make_line(i, 90, 6000);
      share(granted[i], 2 + i);
    end
    drain("granted lines");
    case_begin("reset with granted lines");
    reset_clk(30);
    void'(u_mesh.request_fill(12, granted[0]));
    wait_active(3000);
    drain("granted lines after reset");
    set_domain_modes(modes);
    share(granted[1], 13);
    base = model.next_id;
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, granted[i], 0, 2);
    drain("writes to granted lines");
    for (int i = 0; i < 4; i++) begin
      expect_done(base + i);
      expect_copies_current(granted[i]);
    end
    for (int i = 0; i < 2; i++)
      if (request(base + i) == null || !request(base + i).inv_seen)
        case_fail($sformatf("the write to line %h, granted again after the reset, sent no invalidate", granted[i]));
    for (int i = 2; i < 4; i++)
      if (request(base + i) != null && request(base + i).inv_seen)
        case_fail($sformatf("the write to line %h invalidated a copy that the reset removed", granted[i]));
    case_end();

    // stale returns that name nothing in flight
    u_mesh.send_stale_response(7'd5, 2'd1, 1'b0);
    u_mesh.send_stale_response(7'd9, 2'd2, 1'b1);
    u_mesh.send_stale_snoop(4'd3, 2'd0, 7'd17);
    cycles(40);
    stream(200, 1'b1);
    drain("after stale returns");
  endtask

  // apb_presetn alone in mid-access, and APB during rst_n
  task automatic test_reset_apb();
    logic [1:0] modes[8] = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1};
    logic [31:0] data;
    logic [31:0] value;
    set_domain_modes(modes);
    make_pool(8);
    prefill_pool();
    u_w2e.enable = 1'b1;

    fork
      stream(1500, 1'b1);
      begin
        for (int round = 0; round < 3; round++) begin
          bit error;
          bit aborted;
          bit either;
          logic [31:0] old_value;
          csr_read(CSR_WEIGHTS, old_value);
          value = {$urandom} | 32'h0101_0101;
          fork
            csr_access(1'b1, CSR_WEIGHTS, value, data, error, aborted, either);
            begin
              repeat (1 + round) @(posedge apb_pclk);
              @(negedge apb_pclk);
              apb_presetn = 1'b0;
              repeat (2) @(posedge apb_pclk);
              if (apb_pready)
                model.fail("apb_pready high while apb_presetn is low");
              @(posedge apb_pclk);
              if (apb_pready)
                model.fail("apb_pready high while apb_presetn is low");
              @(negedge apb_pclk);
              apb_presetn = 1'b1;
            end
          join
          if (!aborted)
            model.fail("APB write finished although apb_presetn cut it off");

          // first access after the reset; the cut write may or may not have landed
          csr_access(1'b0, CSR_WEIGHTS, '0, data, error, aborted, either);
          if (error || data != old_value && data != value)
            model.fail($sformatf("WEIGHTS reads %h (pslverr %b) after an abandoned write of %h over %h",
                                 data, error, value, old_value));
          model.csr_written(CSR_WEIGHTS, data);
          csr_check(CSR_ID);
          csr_check(CSR_DOMAIN_MODE + 12'h8);
          csr_write(CSR_OFFSETS, {8'h0, 24'($urandom)});
          csr_check(CSR_OFFSETS);
        end

        // APB during rst_n, then first access after it
        drive_rst(1'b0);
        cycles(1);
        model.csr_reset();
        cycles(30);
        csr_check(CSR_ID);
        csr_write(CSR_WEIGHTS, 32'h1234_5678);
        csr_check(CSR_EPOCH);
        drive_rst(1'b1);
        csr_check(CSR_WEIGHTS);
        wait_active(3000);
        csr_check(CSR_WEIGHTS);
        csr_check(CSR_STATUS);
      end
    join
    drain("reset_apb");
  endtask

  // link_rst_n alone in mid-traffic
  task automatic test_reset_link();
    u_w2e.enable = 1'b1;
    u_e2w.enable = 1'b1;
    make_pool(8);
    prefill_pool();
    fork
      stream(1500, 1'b1);
      begin
        for (int round = 0; round < 3; round++) begin
          longint completed;
          longint sent_then;
          cycles(200);
          u_w2e.valid_percent = 100;
          u_e2w.valid_percent = 100;
          u_w2e.ready_percent = 30;
          cycles(3);
          completed = model.completed_count;
          model.note($sformatf("link_rst_n falls with %0d tags in flight", model.outstanding()));
          drive_link_rst(1'b0);
          cycles(3 + round);
          drive_link_rst(1'b1);
          sent_then = u_w2e.sent + u_e2w.sent;
          cycles(3);
          if (u_w2e.sent + u_e2w.sent < sent_then + 2)
            model.fail("the flits offered in the first cycle after link_rst_n were not taken in the next");
          if (!rc_active)
            model.fail("rc_active fell during link_rst_n");
          cycles(30);
          if (model.completed_count == completed)
            model.fail("block traffic stalled across link_rst_n");
          u_w2e.valid_percent = 70;
          u_e2w.valid_percent = 70;
          u_w2e.ready_percent = 70;
        end
      end
    join
    drain("reset_link");
  endtask

  // A slice queues the completions of its writes, one entry for each, in
  // acknowledgement order. Slice 3's queue is brought to entry 38, and eight
  // writes then complete while the south port takes no completion, so that
  // entries 40 to 45 wait in the queue together. The count starts at the
  // run's only reset.
  task automatic held_completions();
    int slice;
    int count;
    int base;
    slice = 3;
    wait_sent();
    count = 0;
    foreach (model.accepted[i])
      if (model.accepted[i].write && model.accepted[i].line[1:0] == slice)
        count++;
    for (int i = 0; i < (38 - count % WB_LINES + WB_LINES) % WB_LINES; i++)
      send(1'b1, 1'b1, private_line(slice), i % 8, 1);
    drain("completion queue padding");
    case_begin("completions held in the slice");
    u_rc.ready_percent = 0;
    base = model.next_id;
    for (int i = 0; i < 8; i++)
      send(1'b1, 1'b0, private_line(slice), i % 8, 2);
    wait_sent();
    for (int i = 0; i < 8; i++)
      wait_memory(base + i);
    cycles(60);
    u_rc.ready_percent = 100;
    drain("held completions");
    for (int i = 0; i < 8; i++)
      expect_done(base + i);
    case_end();
  endtask

  // Buffer lines are taken lowest first, so with rows 0 to r-1 of slice 0
  // held the next writes land in rows r and up. The held rows are a strict
  // write H with a slow snoop, strict writes waiting for their release behind
  // it, and relaxed writes to the same lines, which wait for those strict
  // writes. H must be the slice's own list head, because a ready strict head
  // that waits for its release keeps the buffer's read-ahead from relaxed
  // writes. Three relaxed writes accepted back to back then take rows r to
  // r+2. Two of them have no sharers and go at once, and the third waits for
  // a snoop response. It is then the only relaxed write ready in the slice,
  // below the last row sent, and must reach memory long before H. The two
  // rounds put the waiting write in rows r and r+1, where r is 61, or lower
  // if the queues cannot hold that many writes (the block stops taking
  // requests once a queue has fewer than three free entries).
  task automatic top_row_relaxed_writes();
    int slice;
    int held;
    int strict_held;
    slice = 0;
    held = 2 * QUEUE_DEPTH - 9;
    if (held > WB_LINES - 3)
      held = WB_LINES - 3;
    strict_held = held < QUEUE_DEPTH - 4 ? held - 1 : QUEUE_DEPTH - 5;
    u_mesh.set_credits(8, 8);
    u_mesh.snoop_extra_max = 0;
    case_begin("relaxed write alone in a top row");
    for (int waiting = 0; waiting < 2; waiting++) begin
      logic [41:0] head_line;
      logic [41:0] shared_line;
      logic [41:0] lines[$];
      int base;
      int first;
      int in_slice;
      head_line = make_line(slice, 140, 7300 + waiting);
      shared_line = make_line(slice, 141, 7300 + waiting);
      share(head_line, 2);
      share(shared_line, 3);
      drain("top row shares");

      // H's snoop response outlasts the round
      u_mesh.snoop_delay = 300;
      base = model.next_id;
      send(1'b1, 1'b0, head_line, 0, 2);
      wait_invalidate(base);
      u_mesh.snoop_delay = 40;
      lines.delete();
      for (int i = 0; i < strict_held; i++) begin
        lines.push_back(private_line(slice));
        send(1'b1, 1'b0, lines[i], i % 8, 0);
      end
      for (int i = 0; i < held - strict_held - 1; i++)
        send(1'b1, 1'b1, lines[i], i % 8, 0);
      wait_sent();
      in_slice = 0;
      foreach (model.accepted[i])
        if (model.accepted[i].write && model.accepted[i].line[1:0] == slice && !model.accepted[i].mem_done)
          in_slice++;
      if (in_slice != held)
        case_fail($sformatf("slice %0d held %0d writes, not %0d, so the case did not run", slice, in_slice, held));

      first = model.next_id;
      for (int i = 0; i < 3; i++)
        if (i == waiting)
          send(1'b1, 1'b1, shared_line, 1, 2);
        else
          send(1'b1, 1'b1, private_line(slice), 2, 0);
      wait_sent();
      expect_gap(first, first + 1, 1);
      expect_gap(first + 1, first + 2, 1);
      wait_memory(first + waiting, 200);
      drain($sformatf("top row %0d", held + waiting));
      for (int i = 0; i < 3; i++)
        expect_before(first + i, base);
      u_mesh.snoop_delay = 12;
    end
    case_end();
    u_mesh.set_credits(2, 2);
  endtask

  // every port backpressured; one slice's buffer full
  task automatic test_backpressure();
    int full_slices[2] = '{2, 0};
    check_buffers = 1'b1;
    u_rc.check_ready_registered = 1'b1;
    u_rc.half_period = period_ns / 2.0;
    u_w2e.enable = 1'b1;
    u_e2w.enable = 1'b1;
    u_w2e.ready_percent = 35;
    u_e2w.ready_percent = 50;

    // Slice 2, then slice 0, fills up while the mesh takes nothing. The
    // reads go first and use the credits that the block still holds. In
    // slice 0 the first 33 writes are strict, so they all dispatch while
    // the first of them still waits for memory, and every byte-enable row
    // must keep its own write's enables.
    foreach (full_slices[k]) begin
      int slice;
      slice = full_slices[k];
      worst_slice_lines = 0;
      u_mesh.set_credits(0, 2);
      u_mesh.credit_delay_max = 6;
      for (int i = 0; i < 4; i++)
        send(1'b0, 1'b1, private_line(1), 0, 0);
      for (int i = 0; i < 80; i++)
        send(1'b1, (slice == 0) ? i >= 33 : i % 2, private_line(slice), i % 8, 1, 1'b1);
      cycles(400);
      $display("TB backpressure: %0d strict and %0d relaxed waiting, %0d writes in slice %0d",
               worst_strict, worst_relaxed, worst_slice_lines, slice);
      if (worst_slice_lines < WB_LINES)
        model.fail($sformatf("slice %0d held %0d writes, its buffer never filled", slice, worst_slice_lines));
      if (u_rc.queue.size() == 0)
        model.fail($sformatf("the south port took every request although slice %0d is full", slice));
      if (rc_req_ready)
        model.fail($sformatf("rc_req_ready high while the queues and slice %0d are full", slice));
      u_mesh.set_credits(2, 2);
      drain($sformatf("slice %0d full", slice), 8000);
    end

    held_completions();
    top_row_relaxed_writes();

    // random backpressure everywhere
    u_rc.valid_percent = 60;
    u_rc.ready_percent = 30;
    u_mesh.error_status_percent = 10;
    make_pool(8);
    prefill_pool();
    stream(1200, 1'b1);
    drain("random backpressure", 10000);
    $display("TB backpressure: ready checked in %0d cycles, low in %0d", u_rc.ready_checks, u_rc.ready_low_cycles);
  endtask

  // mode scoring against the reference arithmetic
  typedef struct {
    int m;
    int u_max;
    int b;
    int r;
  } score_inputs_t;

  task automatic scoring_period(int offset, int phase);
    int p;
    p = offset % 32;
    case (p)
      0, 16: send(1'b0, 1'b0, private_line(p / 8), 1, 0);
      1, 17: send(1'b1, 1'b0, private_line(1), 2, 1);
      2, 18: send(1'b1, 1'b0, private_line(2), 3, 2);
      3: void'(u_mesh.request_fill(offset / 32 % 16, make_line(3, 128 + (offset / 32) % 64, 900 + offset / 2048)));
      19: send(1'b1, 1'b0, make_line(3, 128 + (offset / 32) % 64, 900 + offset / 2048), 4, 2);
      20: send(1'b1, 1'b0, private_line(0), 4, 2);
      4, 8, 12: send(1'b0, 1'b0, private_line(p / 4), 5, 0);
      24: send(1'b1, 1'b0, private_line(1), 5, 2);
      5, 9, 13, 21, 25, 29, 6, 30: send(p % 2, 1'b0, private_line(p % 4), 6, 1);
      10, 22, 26: if (phase == 0) send(1'b1, 1'b0, private_line(p % 4), 7, 2);
      default: ;
    endcase
  endtask

  function automatic score_inputs_t scoring_expected(int domain, int phase);
    score_inputs_t x;
    case (domain)
      0: x = '{0, 0, 0, 128};
      1: x = '{0, 0, 0, 256};
      2: x = '{0, 4, 16, 0};
      3: x = '{256, 4, 16, 0};
      4: x = '{128, 5, 16, 0};
      5: x = '{256, 3, 8, 192};
      6: x = '{0, 6, 48, 64};
      default: x = (phase == 0) ? '{256, 4, 24, 0} : '{256, 0, 0, 0};
    endcase
    return x;
  endfunction

  // the mode, or -1 when small count errors could change it
  function automatic int scoring_predict(score_inputs_t x, logic [31:0] weights, logic [31:0] offsets);
    logic [1:0] mode;
    mode = score_select(x.m, 0, x.b, x.r, weights, offsets);
    for (int dm = -16; dm <= 16; dm += 16)
      for (int db = -2; db <= 2; db += 2)
        for (int dr = -8; dr <= 8; dr += 8)
          for (int u = 0; u <= x.u_max; u++) begin
            int m;
            int b;
            int r;
            m = (x.m == 0 || x.m == 256) ? x.m : x.m + dm;
            b = (x.b == 0) ? 0 : x.b + db;
            r = (x.r == 0 || x.r == 256 || x.b == 0) ? x.r : x.r + dr;
            if (score_select(m, u, b, r, weights, offsets) != mode)
              return -1;
          end
    return mode;
  endfunction

  task automatic scoring_round(string name, logic [31:0] weights, logic [31:0] offsets, int phase);
    int offset;
    int predicted[8];
    logic [31:0] data;
    bit stop;
    csr_write(CSR_WEIGHTS, weights);
    csr_write(CSR_OFFSETS, offsets);
    for (int d = 0; d < 8; d++)
      predicted[d] = scoring_predict(scoring_expected(d, phase), model.weights, model.offsets);
    stop = 1'b0;
    fork
      begin
        offset = 0;
        while (!stop) begin
          scoring_period(offset, phase);
          offset++;
          @(posedge clk);
        end
      end
      begin
        cycles(4 * 256);
        for (int d = 0; d < 8; d++) begin
          csr_read(CSR_DOMAIN_MODE + 12'(4 * d), data);
          if (predicted[d] < 0)
            model.note($sformatf("scoring %s: domain %0d reads mode %0d, too close to call", name, d, data));
          else if (data != predicted[d])
            model.fail($sformatf("scoring %s: domain %0d in mode %0d, reference gives %0d", name, d, data,
                                 predicted[d]));
        end
        stop = 1'b1;
      end
    join
  endtask

  task automatic test_scoring();
    logic [31:0] data;
    for (int d = 0; d < 8; d++)
      model.domain_allowed[d] = 4'b0111;
    csr_check(CSR_EPOCH);
    csr_check(CSR_WEIGHTS);
    csr_write(CSR_EPOCH, 32'd3);
    csr_check(CSR_EPOCH);
    csr_write(CSR_EPOCH, 32'd25);
    csr_check(CSR_EPOCH);
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_CTRL, 32'h1);

    scoring_round("reset weights", 32'h4040_4040, 32'h0, 0);
    scoring_round("miss and read", 32'h640A_00C8, 32'h0000_1E00, 0);
    scoring_round("zero weights tie", 32'h0, 32'h0, 0);
    scoring_round("allocate offset", 32'h0, 32'h0005_0000, 0);
    scoring_round("previous ratios", 32'h640A_00C8, 32'h0000_1E00, 1);
    scoring_round("bandwidth", 32'h00FF_0010, 32'h0000_0000, 1);
    drain("scoring");

    // scoring off: DOMAIN_MODE keeps what software writes, and tt 0 follows it
    csr_write(CSR_CTRL, 32'h0);
    for (int d = 0; d < 8; d++)
      csr_write(CSR_DOMAIN_MODE + 12'(4 * d), (d + 1) % 3);
    csr_write(CSR_DOMAIN_MODE + 12'h4, 32'h3);
    cycles(3 * 256);
    for (int d = 0; d < 8; d++)
      csr_check(CSR_DOMAIN_MODE + 12'(4 * d));
    for (int d = 0; d < 8; d++)
      send(1'b1, 1'b0, private_line(d % 4), d, 0);
    drain("modes from DOMAIN_MODE");
    csr_check(CSR_ID);
    csr_check(12'h0FC);
    csr_write(12'h0A0, 32'h5);

    scoring_saturation();
    scoring_threshold();
    scoring_lookup_domains();
  endtask

  // writes of one domain accepted and not yet taken by the mesh
  function automatic int writes_waiting(int domain);
    int count;
    count = 0;
    for (int i = 0; i < 128; i++)
      if (model.in_flight[i] != null && model.in_flight[i].write && model.in_flight[i].domain == domain
          && !model.in_flight[i].mem_done)
        count++;
    return count;
  endfunction

  // An epoch cut short by a smaller EPOCH ends with more writes and line-cycles
  // than 2^E allows, so U and B take their limit of 256. The mesh takes
  // requests slowly meanwhile, so the write buffers stay full.
  task automatic scoring_saturation();
    logic [31:0] weights;
    logic [31:0] data;
    longint occupancy_floor;
    longint window;
    int expected;
    bit stop;
    case_begin("scoring with U and B at their limit");
    weights = 32'h0080_FF00;
    csr_write(CSR_WEIGHTS, weights);
    csr_write(CSR_OFFSETS, 32'h0);
    csr_write(CSR_EPOCH, 32'd20);
    csr_write(CSR_CTRL, 32'h1);
    u_mesh.set_credits(2, 8);
    u_mesh.credit_delay_max = 20;
    occupancy_floor = 0;
    window = 0;
    stop = 1'b0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          while (u_rc.queue.size() >= 2)
            @(posedge clk);
          send(1'b1, i % 2, private_line(i % 4), 6, 2);
        end
        wait_sent();
        stop = 1'b1;
      end
      while (!stop) begin
        @(posedge clk);
        occupancy_floor += writes_waiting(6);
        window++;
      end
    join
    u_mesh.credit_delay_max = 0;
    u_mesh.set_credits(8, 8);
    drain("saturation", 8000);
    // The epoch after the cut one is made long again at once, so that its
    // own result does not replace the one read below.
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_EPOCH, 32'd20);
    cycles(400);
    csr_read(CSR_DOMAIN_MODE + 12'h18, data);
    expected = score_select(0, 256, 256, 0, weights, 32'h0);
    model.note($sformatf("saturation: %0d line-cycles at least in %0d cycles, domain 6 reads mode %0d",
                         occupancy_floor, window, data));
    // A write leaves its buffer line up to one cycle after acceptance and
    // before the mesh takes it from the top's two-entry buffers, so up to
    // nine writes a cycle may be counted here and not in U.
    if (occupancy_floor - 9 * window < 65536)
      case_fail($sformatf("only %0d line-cycles were held, so U did not reach its limit", occupancy_floor));
    else if (data != expected)
      case_fail($sformatf("domain 6 in mode %0d after the cut epoch, reference gives %0d", data, expected));
    case_end();
    csr_write(CSR_CTRL, 32'h0);
  endtask

  // B alone decides between modes 0 and 2, one write short of the tie.
  // With g_b = 128, a_a = 73 and E = 8, mode 0 needs B of 201 or more, and
  // the cut epoch holds exactly 200 writes of domain 6, so B is 200.
  task automatic scoring_threshold();
    logic [31:0] weights;
    logic [31:0] offsets;
    logic [31:0] data;
    int expected;
    case_begin("scoring one write below a mode threshold");
    weights = 32'h0080_0000;
    offsets = 32'h0049_0000;
    csr_write(CSR_WEIGHTS, weights);
    csr_write(CSR_OFFSETS, offsets);
    csr_write(CSR_CTRL, 32'h1);
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_EPOCH, 32'd20);
    for (int i = 0; i < 200; i++)
      send(1'b1, 1'b0, private_line(i % 4), 6, 2);
    drain("threshold writes");
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_EPOCH, 32'd20);
    cycles(400);
    csr_read(CSR_DOMAIN_MODE + 12'h18, data);
    expected = score_select(0, 0, 200, 0, weights, offsets);
    if (data != expected)
      case_fail($sformatf("domain 6 in mode %0d after 200 writes, reference gives %0d", data, expected));
    case_end();
    csr_write(CSR_CTRL, 32'h0);
  endtask

  // Lookups count for the domain that dispatch carries. Relaxed writes of
  // domain 6 in allocate mode miss and pass every bypass slot twice, while
  // domain 2 makes a few lookups that hit. With g_m = 255 and a_a = 240,
  // domain 2 stays in mode 0 only while its miss ratio is below 8/256, so a
  // single lookup of domain 6 counted as domain 2 moves it to mode 2.
  task automatic scoring_lookup_domains();
    logic [31:0] weights;
    logic [31:0] offsets;
    logic [31:0] data;
    int expected;
    case_begin("lookups counted by dispatch domain");
    weights = 32'h0000_00FF;
    offsets = 32'h00F0_0000;
    csr_write(CSR_WEIGHTS, weights);
    csr_write(CSR_OFFSETS, offsets);
    csr_write(CSR_CTRL, 32'h1);
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_EPOCH, 32'd20);
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, private_line(i), 2, 1);
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++)
      send(1'b1, 1'b1, private_line(i % 4), 6, 2);
    drain("lookup domains");
    csr_write(CSR_EPOCH, 32'd8);
    csr_write(CSR_EPOCH, 32'd20);
    cycles(400);
    csr_read(CSR_DOMAIN_MODE + 12'h8, data);
    expected = score_select(0, 0, 0, 0, weights, offsets);
    if (data != expected)
      case_fail($sformatf("domain 2 in mode %0d, reference gives %0d for lookups that all hit", data, expected));
    csr_read(CSR_DOMAIN_MODE + 12'h18, data);
    expected = score_select(256, 0, 0, 0, weights, offsets);
    if (data != expected)
      case_fail($sformatf("domain 6 in mode %0d, reference gives %0d for lookups that all miss", data, expected));
    case_end();
    csr_write(CSR_CTRL, 32'h0);
  endtask

  // link stations: one cycle, full rate, random backpressure
  task automatic test_stations();
    longint sent_before;
    u_w2e.enable = 1'b1;
    u_e2w.enable = 1'b1;
    u_w2e.valid_percent = 100;
    u_e2w.valid_percent = 100;
    u_w2e.ready_percent = 100;
    u_e2w.ready_percent = 100;
    cycles(10);
    sent_before = u_w2e.sent + u_e2w.sent;
    cycles(500);
    if (u_w2e.sent + u_e2w.sent - sent_before < 998)
      model.fail($sformatf("stations carried %0d flits in 500 cycles, expected 1000",
                           u_w2e.sent + u_e2w.sent - sent_before));
    for (int round = 0; round < 6; round++) begin
      u_w2e.valid_percent = 30 + 14 * round;
      u_e2w.valid_percent = 100 - 10 * round;
      u_w2e.ready_percent = 90 - 12 * round;
      u_e2w.ready_percent = 20 + 15 * round;
      cycles(600);
    end
    stream(300);
    u_w2e.ready_percent = 100;
    u_e2w.ready_percent = 100;
    drain("stations");
    $display("TB stations: %0d and %0d flits, %0d and %0d cycles with a flit in and out",
             u_w2e.received, u_e2w.received, u_w2e.busy_cycles, u_e2w.busy_cycles);
  endtask

  // ECC injection, poisoned way, err_irq, set flush
  task automatic check_irq(bit expected, string where);
    cycles(4);
    if (err_irq !== expected)
      model.fail($sformatf("%s: err_irq %b, expected %b", where, err_irq, expected));
  endtask

  task automatic test_errors();
    logic [41:0] lines[4];
    logic [31:0] data;
    longint grants_then;
    model.err_counts_known = 1'b0;
    csr_check(CSR_ERR_STATUS);
    csr_check(CSR_IRQ_ENABLE);
    check_irq(1'b0, "after reset");

    // single-bit error in slice 1, way 0
    csr_write(CSR_INJECT, 32'h01);
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(1, 5, 300 + i);
      share(lines[i], 1 + i);
    end
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, lines[i], 0, 2);
    drain("single-bit error");
    csr_read(CSR_ERR_CORR, data);
    if (data == 0)
      model.fail("ERR_CORR_COUNT still 0 after a single-bit injection");
    model.err_status[1] = 1'b1;
    csr_check(CSR_ERR_STATUS);
    check_irq(1'b0, "corrected error");
    csr_write(CSR_ERR_STATUS, 32'h2);
    csr_check(CSR_ERR_STATUS);

    // double-bit error in slice 2, way 1: the way is poisoned
    csr_write(CSR_INJECT, 32'h16);
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(2, 9, 400 + i);
      share(lines[i], 5 + i);
    end
    send(1'b1, 1'b0, make_line(2, 9, 499), 1, 2);
    drain("poisoned way");
    csr_read(CSR_ERR_UNCORR, data);
    if (data == 0)
      model.fail("ERR_UNCORR_COUNT still 0 after a double-bit injection");
    model.err_status[0] = 1'b1;
    csr_check(CSR_ERR_STATUS);
    check_irq(1'b1, "uncorrectable error");
    if (u_mesh.last_mask != 16'hFFFF)
      model.fail($sformatf("write to a set with a poisoned way invalidated %h, expected every cluster",
                           u_mesh.last_mask));
    csr_write(CSR_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "IRQ_ENABLE cleared");
    csr_write(CSR_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "IRQ_ENABLE set again");

    // a fill beside a poisoned way while the other lines are busy
    u_mesh.snoop_delay = 80;
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, lines[i], 1, 2);
    wait_sent();
    cycles(20);
    grants_then = model.uncached_grants;
    void'(u_mesh.request_fill(12, make_line(2, 9, 498)));
    drain("poisoned and busy");
    u_mesh.snoop_delay = 12;
    $display("TB errors: fill beside a poisoned way and busy ones got %0d uncached grants",
             model.uncached_grants - grants_then);

    // every core leaves the set, then the flush clears the poison
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, lines[i], 1, 2);
    send(1'b1, 1'b0, make_line(2, 9, 498), 1, 2);
    drain("set emptied");
    csr_write(CSR_ERR_STATUS, 32'h1);
    csr_check(CSR_ERR_STATUS);
    check_irq(1'b0, "ERR_STATUS cleared");
    csr_write(CSR_FLUSH, {22'h0, 2'd2, 8'd9});
    cycles(20);
    share(lines[0], 13);
    send(1'b1, 1'b0, lines[0], 1, 2);
    drain("after flush");
    if (u_mesh.last_mask != 16'h2000)
      model.fail($sformatf("after the flush a write invalidated %h, expected cluster 13 alone", u_mesh.last_mask));
    csr_check(CSR_INJECT);
    csr_check(CSR_FLUSH);

    test_injection_pairs();
    injection_own_way();
    flip_in_poisoned_word();
    injection_during_walk();
  endtask

  // An injection flips the next write of its own way, and a fill writes only
  // the way of its line. In every slice, set 40 takes new lines with way 1
  // armed until a lookup counts the error, which names the line of the fill
  // before it as the one in way 1. With way 1 armed again, a cluster joins
  // another line of the set and then the line in way 1. Only that second
  // write may take the flip, so the lookup between them counts nothing and
  // the one after them counts one.
  task automatic injection_own_way();
    logic [41:0] lines[4];
    logic [31:0] counted;
    logic [31:0] count;
    int located;
    int other;
    case_begin("injection waits for a write of its way");
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 4; i++)
        lines[i] = make_line(slice, 40, 700 + i);

      // find the line in way 1
      csr_read(CSR_ERR_CORR, counted);
      csr_write(CSR_INJECT, {27'h0, 1'b0, 2'd1, 2'(slice)});
      located = -2;
      for (int i = 0; i < 5 && located == -2; i++) begin
        share(lines[i % 4], 1 + i);
        csr_read(CSR_ERR_CORR, count);
        if (count != counted)
          located = i - 1;
      end
      if (located == -2) begin
        case_fail($sformatf("slice %0d: no lookup of set 40 counted the single-bit injection", slice));
        continue;
      end
      if (located == -1) begin
        case_fail($sformatf("slice %0d: ERR_CORR_COUNT rose at the first fill of set 40, before way 1 was written", slice));
        continue;
      end
      if (count - counted != 1)
        case_fail($sformatf("slice %0d: ERR_CORR_COUNT rose by %0d over the fills, expected 1", slice, count - counted));

      // another line first, then the line in way 1
      other = (located + 1) % 4;
      counted = count;
      csr_write(CSR_INJECT, {27'h0, 1'b0, 2'd1, 2'(slice)});
      share(lines[other], 6);
      share(lines[located], 7);
      csr_read(CSR_ERR_CORR, count);
      if (count != counted)
        case_fail($sformatf("slice %0d: ERR_CORR_COUNT rose by %0d before line %h in way 1 was written, so a write of another way took the injection",
                            slice, count - counted, lines[located]));
      share(lines[other], 8);
      csr_read(CSR_ERR_CORR, count);
      if (count - counted != 1)
        case_fail($sformatf("slice %0d: ERR_CORR_COUNT rose by %0d after the write of way 1, expected 1", slice, count - counted));
      drain("injection in way 1");
    end
    case_end();
  endtask

  // A poisoned word is reported once, when it is found uncorrectable, and a
  // single-bit error inside it afterwards is neither corrected nor counted.
  // To get such a word, way w of set 70 takes a double-bit injection at its
  // fill, and a single-bit injection is armed for the write-back that
  // poisons it. The next lookups of the set must leave ERR_CORR_COUNT and
  // ERR_STATUS[1] as they were. Every way of every slice takes one round,
  // and the flush of the set ends it.
  task automatic flip_in_poisoned_word();
    logic [31:0] corrected_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] corrected_after;
    logic [31:0] uncorrectable_after;
    logic [31:0] status;
    logic [41:0] lines[6];
    case_begin("single-bit error in a poisoned word");
    // one way in each slice, a different one each, to keep the run short
    for (int slice = 0; slice < 4; slice++) begin
      begin
        automatic int w = slice;
        for (int i = 0; i < 6; i++)
          lines[i] = make_line(slice, 70, 800 + 8 * w + i);
        csr_write(CSR_ERR_STATUS, 32'h3);

        // fills take the lowest free way, so line w lands in way w
        for (int i = 0; i < w; i++)
          share(lines[i], 1 + i);
        csr_write(CSR_INJECT, {27'h0, 1'b1, 2'(w), 2'(slice)});
        share(lines[w], 5);
        csr_read(CSR_ERR_CORR, corrected_before);
        csr_read(CSR_ERR_UNCORR, uncorrectable_before);

        // the lookup that poisons way w, then two that read the flipped word
        csr_write(CSR_INJECT, {27'h0, 1'b0, 2'(w), 2'(slice)});
        share(lines[4], 6);
        csr_read(CSR_ERR_UNCORR, uncorrectable_after);
        if (uncorrectable_after - uncorrectable_before != 1)
          case_fail($sformatf("slice %0d way %0d: ERR_UNCORR_COUNT rose by %0d at the lookup after the double-bit injection, expected 1",
                              slice, w, uncorrectable_after - uncorrectable_before));
        share(lines[5], 7);
        send(1'b1, 1'b0, lines[5], 1, 2);
        drain("flip in a poisoned word");
        csr_read(CSR_ERR_CORR, corrected_after);
        csr_read(CSR_ERR_UNCORR, uncorrectable_after);
        csr_read(CSR_ERR_STATUS, status);
        if (corrected_after != corrected_before)
          case_fail($sformatf("slice %0d way %0d: ERR_CORR_COUNT rose by %0d for a single-bit error in the poisoned word",
                              slice, w, corrected_after - corrected_before));
        if (status[1])
          case_fail($sformatf("slice %0d way %0d: ERR_STATUS[1] set by a single-bit error in the poisoned word", slice, w));
        if (uncorrectable_after - uncorrectable_before != 1)
          case_fail($sformatf("slice %0d way %0d: ERR_UNCORR_COUNT rose by %0d in all, expected 1 for the one poisoned word",
                              slice, w, uncorrectable_after - uncorrectable_before));

        // every cluster leaves the set before the flush
        for (int i = 0; i < 6; i++)
          send(1'b1, 1'b0, lines[i], 1, 2);
        drain("poisoned set emptied");
        csr_write(CSR_FLUSH, {22'h0, 2'(slice), 8'd70});
        cycles(20);
      end
    end
    model.err_status = '0;
    csr_write(CSR_ERR_STATUS, 32'h3);
    csr_check(CSR_ERR_STATUS);
    case_end();
  endtask

  // An injection written while the directory walks its sets after reset
  // arms the next write of its way, so it flips one word at most, and the
  // walk's own writes must not take it. Writes that look up the sets walked
  // last then count at most one corrected error.
  task automatic injection_during_walk();
    logic [31:0] count;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit either;
    bit early;
    case_begin("injection armed during the directory walk");
    reset_clk(20);
    cycles(40);
    csr_access(1'b1, CSR_INJECT, {27'h0, 1'b0, 2'd3, 2'd0}, data, error, aborted, either);
    early = !rc_active;
    wait_active(3000);
    if (error || aborted || !early)
      case_fail("the injection was not written during the walk, so the case did not run");
    for (int i = 0; i < 32; i++)
      send(1'b1, 1'b0, make_line(0, 255 - i, 9400 + i), 0, 2);
    drain("writes after the walk");
    csr_read(CSR_ERR_CORR, count);
    if (count > 1)
      case_fail($sformatf("ERR_CORR_COUNT reads %0d after one single-bit injection", count));
    case_end();
  endtask

  // An injection armed in one slice keeps its kind while another slice is armed.
  // Slice 3 way w waits with a single-bit injection while slice 0 way 0 gets a
  // double one, so each must count once in its own counter. Each way of slice 3
  // takes one round, in a set of its own.
  task automatic test_injection_pairs();
    logic [31:0] corrected_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] corrected_after;
    logic [31:0] uncorrectable_after;
    int base;
    case_begin("injections armed in two slices");
    for (int w = 0; w < 4; w++) begin
      int set;
      set = 11 + w;
      csr_read(CSR_ERR_CORR, corrected_before);
      csr_read(CSR_ERR_UNCORR, uncorrectable_before);
      csr_write(CSR_INJECT, {27'h0, 1'b0, 2'(w), 2'd3});
      csr_write(CSR_INJECT, {27'h0, 1'b1, 2'd0, 2'd0});
      for (int i = 0; i < 4; i++) begin
        share(make_line(3, set, 500 + i), 1 + i);
        share(make_line(0, set, 500 + i), 5 + i);
      end

      // The slice 3 write finds the corrected error at its lookup, so its
      // invalidate cannot leave on the early path and must still meet the bound.
      base = model.next_id;
      send(1'b1, 1'b0, make_line(3, set, 500 + w), 1, 2);
      drain("injection in slice 3");
      if (request(base) == null || !request(base).inv_seen)
        case_fail("the write to a shared line of the corrected set sent no invalidate");
      else if (u_mesh.last_mask != 16'(1) << (1 + w))
        case_fail($sformatf("the write to line %h invalidated %h, expected cluster %0d", make_line(3, set, 500 + w),
                            u_mesh.last_mask, 1 + w));
      send(1'b1, 1'b0, make_line(0, set, 599), 1, 2);
      drain("injection in slice 0");
      csr_read(CSR_ERR_CORR, corrected_after);
      csr_read(CSR_ERR_UNCORR, uncorrectable_after);
      if (corrected_after - corrected_before != 1)
        case_fail($sformatf("ERR_CORR_COUNT rose by %0d, expected 1 for the single-bit injection in slice 3 way %0d",
                            corrected_after - corrected_before, w));
      if (uncorrectable_after - uncorrectable_before != 1)
        case_fail($sformatf("ERR_UNCORR_COUNT rose by %0d, expected 1 for the double-bit injection in slice 0",
                            uncorrectable_after - uncorrectable_before));
      if (u_mesh.last_mask != 16'hFFFF)
        case_fail($sformatf("write to slice 0's set with a poisoned way invalidated %h, expected every cluster",
                            u_mesh.last_mask));
    end
    case_end();
  endtask

  // snoop responses keep flowing while fill requests back up
  task automatic test_fill_stall();
    logic [41:0] x;
    int queued_ahead;
    make_pool(12);
    prefill_pool();
    u_mesh.snoop_delay = 20;
    x = make_line(0, 250, 5000);
    queued_ahead = -1;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          logic [41:0] line;
          int k;
          k = pick_holder_line();
          line = (k >= 0 && i % 2 == 0) ? shared_pool[k] : private_line(0);
          send(1'b1, 1'b0, line, i % 8, 2);
          if (u_rc.queue.size() > 2)
            cycles(1);
        end
      end
      begin
        for (int i = 0; i < 300; i++) begin
          void'(u_mesh.request_fill($urandom_range(CLUSTERS - 1), shared_pool[4 * $urandom_range(shared_pool.size() / 4 - 1)]));
          void'(u_mesh.request_fill($urandom_range(CLUSTERS - 1), make_line(0, 200 + (i % 40), 700 + i)));
          cycles(2);
        end
      end

      // a fill for x waits behind others while a write to x completes
      begin
        while (!(u_mesh.fill_wanted.size() > 2 && u_mesh.fill_held == 0) && model.cycle < 6000)
          @(posedge clk);
        send(1'b1, 1'b0, x, 0, 2);
        queued_ahead = u_mesh.fill_wanted.size();
        void'(u_mesh.request_fill(6, x));
      end
    join
    drain("fill_stall", 20000);

    case_begin("fill stalled behind another during a write");
    begin
      iocu_txn w;
      w = null;
      foreach (model.accepted[i])
        if (model.accepted[i].line == x && model.accepted[i].write)
          w = model.accepted[i];
      if (queued_ahead <= 0)
        case_fail("the fill channel never stalled with fills queued, so the case did not run");
      if (w == null || !w.done)
        case_fail("the write to the line did not complete");
      else if (!model.grant_cycle.exists(x) || model.grant_cycle[x] <= w.accept_cycle)
        case_fail("the fill was granted before the write was accepted, so it did not wait across the write");
      if (!model.holds(6, x))
        case_fail("cluster 6 was never granted the line");
      expect_copies_current(x);
    end
    case_end();
    $display("TB fill_stall: fill channel stalled in %0d cycles, %0d snoop responses sent meanwhile",
             u_mesh.fill_stall_cycles, u_mesh.snoops_while_fill_stalled);
    if (u_mesh.fill_stall_cycles == 0)
      model.fail("the fill channel never stalled, so the run did not test its case");
    else if (u_mesh.snoops_while_fill_stalled == 0)
      model.fail("no snoop response was taken while the fill channel was stalled");
  endtask

  // A write W to line H finds cluster 0 and sends it an invalidate, and a
  // fill of cluster 1 waits on W's row. From shortly before W's snoop
  // response, writes to other lines of the slice arrive one every two cycles
  // and take every read slot, and a fill of cluster 2 waits in the fill queue
  // meanwhile. The writes stop shortly before W's acknowledgement, so that a
  // free slot comes up as W's row frees. The stop moves by one cycle between
  // rounds, and the acknowledgement comes 8 or 9 cycles after the memory
  // write, to cover both phases. Clusters 1 and 2 are then granted H, and the
  // next write to H must invalidate both.
  task automatic fill_after_row_frees();
    int index;
    int waiting;
    index = 0;
    waiting = 0;
    case_begin("fill granted as the write's row frees");
    for (int delay = 8; delay <= 9; delay++)
      for (int stop = delay - 3; stop <= delay; stop++) begin
        logic [41:0] h;
        int base;
        int fed;
        h = make_line(2, 60 + index, 9870);
        index++;
        u_mesh.snoop_delay = 12;
        u_mesh.response_delay = delay;
        share(h, 0);
        drain("fill after row frees, share");

        u_mesh.snoop_delay = 30;
        base = model.next_id;
        send(1'b1, 1'b1, h, 0, 2);
        wait_invalidate(base);
        if (request(base) == null || !request(base).inv_seen)
          continue;
        void'(u_mesh.request_fill(1, h));
        while (model.cycle < request(base).inv_cycle + 22)
          @(posedge clk);
        fed = 0;
        while (!request(base).mem_done || model.cycle < request(base).mem_cycle + stop) begin
          send(1'b1, 1'b1, private_line(2), 0, 2);
          wait_sent();
          fed++;
          if (fed == 3)
            void'(u_mesh.request_fill(2, h));
        end
        while (!request(base).response_sent)
          @(posedge clk);
        if (u_mesh.fill_known(2, h) && !model.holds(2, h))
          waiting++;
        drain("fill after row frees");

        send(1'b1, 1'b0, h, 0, 2);
        drain("fill after row frees, next write");
        for (int c = 1; c <= 2; c++)
          if (request(base + fed + 1) == null || !request(base + fed + 1).inv_seen || !u_mesh.last_mask[c])
            case_fail($sformatf("round with stop %0d and delay %0d: the write after cluster %0d was granted line %h did not invalidate it",
                                stop, delay, c, h));
      end
    if (waiting == 0)
      case_fail("the fill of cluster 2 never waited in the block across the acknowledgement, so the case did not run");
    case_end();
    u_mesh.snoop_delay = 12;
  endtask

  // One slice is offered a write in every cycle, three in four to lines
  // without sharers and one in four to two hot lines that clusters keep
  // filling. The mesh holds 63 credits on each channel and answers memory
  // requests within one to three cycles and snoops within two to three, and
  // in the second round as fast as it can (one and two cycles). Every write
  // must invalidate each cluster that holds its line and may name no cluster
  // that has had no grant of the line since its last invalidate.
  task automatic test_stale_sharers();
    int slice;
    logic [41:0] hot[2];
    slice = 2;
    hot[0] = make_line(slice, 20, 9800);
    hot[1] = make_line(slice, 21, 9800);
    // the extra credits arrive one per cycle
    u_mesh.set_credits(63, 63);
    cycles(80);
    fill_after_row_frees();

    for (int round = 0; round < 2; round++) begin
      longint grants_then;
      longint invalidates_then;
      longint start;
      bit stop;
      u_mesh.response_delay = 1;
      u_mesh.response_extra_max = round == 0 ? 2 : 0;
      u_mesh.snoop_delay = 1;
      u_mesh.snoop_extra_max = round == 0 ? 2 : 0;
      grants_then = model.grants;
      invalidates_then = model.invalidates;
      start = model.cycle;
      stop = 1'b0;
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            while (u_rc.queue.size() >= 2)
              @(posedge clk);
            if ($urandom_range(3) == 0)
              send(1'b1, $urandom_range(1), hot[$urandom_range(1)], i % 8, 2 + $urandom_range(1));
            else
              send(1'b1, 1'b1, private_line(slice), i % 8, 2);
          end
          wait_sent();
          stop = 1'b1;
        end
        while (!stop) begin
          void'(u_mesh.request_fill($urandom_range(CLUSTERS - 1), hot[$urandom_range(1)]));
          cycles($urandom_range(1, 3));
        end
      join
      drain($sformatf("stale sharers round %0d", round));
      model.note($sformatf("stale sharers round %0d: 400 writes in %0d cycles, %0d grants and %0d invalidates of the hot lines",
                           round, model.cycle - start, model.grants - grants_then,
                           model.invalidates - invalidates_then));
      if (model.grants - grants_then < 30 || model.invalidates - invalidates_then < 15)
        model.fail($sformatf("round %0d: only %0d grants and %0d invalidates, so the hot lines were not shared often",
                             round, model.grants - grants_then, model.invalidates - invalidates_then));
    end
    u_mesh.response_extra_max = 0;
    u_mesh.snoop_extra_max = 0;
  endtask

  // In one set, cluster 0 holds X, A, B and C, and its fill of D evicts X
  // while snoop responses take 60 cycles. Clusters 1 and 2 then ask for X
  // and wait on the eviction row, and writes to A, B, C and D make all four
  // ways busy. When the eviction's last snoop response arrives, each of the
  // two fills must get an uncached grant of its own.
  task automatic test_uncached_grant();
    logic [41:0] x;
    logic [41:0] lines[4];
    longint uncached_then;
    longint closed;
    int base;
    x = make_line(1, 90, 9900);
    for (int i = 0; i < 4; i++)
      lines[i] = make_line(1, 90, 9901 + i);
    case_begin("uncached grants for deferred fills of two clusters");
    share(x, 0);
    for (int i = 0; i < 3; i++)
      share(lines[i], 0);
    drain("set filled");

    u_mesh.snoop_delay = 60;
    uncached_then = model.uncached_grants;
    share(lines[3], 0);
    if (!model.eviction_open.exists(x) || model.eviction_open[x] == 0) begin
      case_fail($sformatf("the fill of line %h did not evict line %h, so the case did not run", lines[3], x));
      case_end();
      return;
    end
    void'(u_mesh.request_fill(1, x));
    void'(u_mesh.request_fill(2, x));
    cycles(10);
    base = model.next_id;
    for (int i = 0; i < 4; i++)
      send(1'b1, 1'b0, lines[i], 0, 2);
    for (int i = 0; i < 4; i++)
      wait_invalidate(base + i, 100);
    if (model.eviction_open[x] == 0)
      case_fail("the eviction's snoop response came back before the writes made the ways busy, so the case did not run");
    while (model.eviction_open[x] > 0)
      @(posedge clk);
    closed = model.eviction_closed[x];

    for (int c = 1; c <= 2; c++) begin
      int waited;
      waited = 0;
      while (u_mesh.fill_known(c, x) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (u_mesh.fill_known(c, x))
        case_fail($sformatf("the fill of line %h by cluster %0d got no grant within 200 cycles of the eviction's last snoop response",
                            x, c));
      else if (model.holds(c, x))
        case_fail($sformatf("cluster %0d keeps line %h, so its fill was not deferred until the ways were busy", c, x));
    end
    if (model.grant_cycle.exists(x) && model.grant_cycle[x] <= closed)
      case_fail("a fill of X was answered before the eviction's last snoop response, so it was not deferred");
    if (case_failures == 0 && model.uncached_grants - uncached_then != 2)
      case_fail($sformatf("%0d uncached grants, expected one for each of the two fills",
                          model.uncached_grants - uncached_then));
    case_end();
    if (case_failures != 0)
      return;
    drain("uncached grants");
    u_mesh.snoop_delay = 12;

    // These come last in the run, so that the random traffic of the tests
    // before them is unchanged.
    fills_during_snoops();
    held_ways_every_row();
  endtask

  // An APB write of WEIGHTS cut by rst_n must end with pslverr, and
  // WEIGHTS must read its reset value once rc_active is high again, also
  // where the write reached the clk side before the reset.
  task automatic apb_reset_round(string name, int offset, int length, logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit aborted;
    longint setup_cycle;
    longint fall_cycle;
    realtime fall_time;
    case_begin(name);
    @(posedge apb_pclk);
    fork
      u_apb.access(1'b1, CSR_WEIGHTS, value, data, error, aborted);

      // rst_n low from cycle setup + offset, for length cycles
      begin
        @(posedge clk);
        setup_cycle = model.cycle;
        cycles(offset - 1);
        drive_rst(1'b0);
        fall_time = $realtime;
        fall_cycle = model.cycle + 1;
        cycles(1);
        model.csr_reset();
        cycles(length - 1);
        drive_rst(1'b1);
      end
    join
    if (aborted)
      case_fail("the write got no pready");
    else if (u_apb.ready_time <= fall_time)
      case_fail($sformatf("the write ended in cycle %0d, before rst_n fell in cycle %0d, so the case did not run",
                          u_apb.ready_cycle, fall_cycle));
    else if (!error)
      case_fail($sformatf("write of %h to WEIGHTS, setup in cycle %0d, rst_n low from cycle %0d for %0d cycles: pready in cycle %0d with pslverr low",
                          value, setup_cycle, fall_cycle, length, u_apb.ready_cycle));

    wait_active(3000);
    cycles(4);
    u_apb.access(1'b0, CSR_WEIGHTS, '0, data, error, aborted);
    if (aborted || error)
      case_fail("the read of WEIGHTS after the reset ended with pslverr or no pready");
    else if (data != 32'h4040_4040)
      case_fail($sformatf("WEIGHTS reads %h after the reset, expected its reset value 40404040%s (write of %h, setup in cycle %0d, rst_n low from cycle %0d for %0d cycles)",
                          data, data == value ? ", so the cut write took effect" : "", value, setup_cycle,
                          fall_cycle, length));
    case_end();
  endtask

  // APB writes cut by rst_n
  task automatic test_apb_reset();
    int lengths[3] = '{8, 10, 12};
    apb_reset_round("APB write cut by rst_n, 24 cycles after setup, 10 low", 24, 10, 32'h1234_5678);
    apb_reset_round("APB write cut by rst_n, 2 cycles after setup, 8 low", 2, 8, 32'h5A5A_0800);
    for (int offset = 2; offset <= 26; offset += 2)
      apb_reset_round($sformatf("APB write cut by rst_n, %0d cycles after setup, %0d low", offset,
                                lengths[(offset / 2) % 3]),
                      offset, lengths[(offset / 2) % 3], $urandom | 32'h0101_0101);
  endtask

  // completions that a slice owes, acknowledged by memory and not yet taken
  int owed_worst = 0;
  bit watch_owed = 0;

  always @(posedge clk)
    if (watch_owed) begin
      int owed;
      owed = 0;
      for (int i = 0; i < 128; i++)
        if (model.in_flight[i] != null && model.in_flight[i].write && model.in_flight[i].response_sent)
          owed++;
      if (owed > owed_worst)
        owed_worst = owed;
    end

  // until drained, or quiet for a while
  task automatic settle(int quiet);
    longint last_change;
    longint seen;
    last_change = model.cycle;
    seen = model.accepted_count + model.completed_count;
    while (!(u_rc.idle() && model.outstanding() == 0) && model.cycle < last_change + quiet) begin
      @(posedge clk);
      if (model.accepted_count + model.completed_count != seen) begin
        seen = model.accepted_count + model.completed_count;
        last_change = model.cycle;
      end
    end
  endtask

  // every write from base on completed once
  task automatic expect_completed_once(int base, longint stray_before);
    int lost;
    lost = 0;
    for (int id = base; id < model.next_id; id++)
      if (!request(id).done) begin
        if (lost < 8 && request(id).response_sent)
          case_fail($sformatf("%s, acknowledged in cycle %0d, got no completion", describe(id),
                              request(id).response_cycle + 1));
        else if (lost < 8)
          case_fail($sformatf("%s was never acknowledged by memory", describe(id)));
        lost++;
      end
    if (lost > 0 || model.stray_completions != stray_before)
      case_fail($sformatf("%0d of %0d accepted writes got no completion, and %0d completions named a tag not in flight",
                          lost, model.next_id - base, model.stray_completions - stray_before), 1'b1);
  endtask

  // A lost completion keeps its tag busy, so rst_n cancels every tag
  // before the next case.
  task automatic release_tags(logic [1:0] modes[8]);
    if (model.outstanding() == 0 && u_rc.idle())
      return;
    model.note($sformatf("%0d tags still in flight, rst_n cancels them", model.outstanding()));
    u_rc.queue.delete();
    reset_clk(10);
    wait_active(3000);
    cycles(4);
    set_domain_modes(modes);
  endtask

  // write completions piling up in one slice
  task automatic test_cpl_backlog();
    logic [1:0] modes[8] = '{2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd1};
    int slice;
    int base;
    int held;
    int backlog;
    longint stray_before;
    longint waited;
    slice = 1;
    backlog = 3 * WB_LINES / 4;
    u_mesh.response_delay = 1;
    u_mesh.response_extra_max = 2;
    watch_owed = 1'b1;

    // 128 writes of every mode, no completion taken
    case_begin("128 writes to one slice with rc_cpl_ready low");
    u_rc.ready_percent = 0;
    owed_worst = 0;
    stray_before = model.stray_completions;
    base = model.next_id;
    for (int i = 0; i < 128; i++)
      send(1'b1, $urandom_range(1), private_line(slice), i % 8, $urandom_range(3));
    waited = 0;
    held = 0;
    while (!u_rc.idle() && waited < 300) begin
      @(posedge clk);
      waited = (model.next_id - base == held) ? waited + 1 : 0;
      held = model.next_id - base;
    end
    cycles(40);
    held = model.next_id - base;
    model.note($sformatf("%0d writes accepted with rc_cpl_ready low, %0d completions owed", held, owed_worst));
    if (held < backlog)
      case_fail($sformatf("only %0d writes were accepted with rc_cpl_ready low, fewer than %0d, so the case did not run",
                          held, backlog));
    u_rc.ready_percent = 100;
    settle(400);
    expect_completed_once(base, stray_before);
    case_end();
    release_tags(modes);

    // strict software-managed writes, one completion in ten taken
    case_begin("250 strict writes to one slice with rc_cpl_ready high 10%");
    u_rc.ready_percent = 10;
    owed_worst = 0;
    stray_before = model.stray_completions;
    base = model.next_id;
    for (int i = 0; i < 250; i++)
      send(1'b1, 1'b0, private_line(slice), i % 8, 1);
    settle(400);
    model.note($sformatf("at most %0d write completions owed at once", owed_worst));
    if (owed_worst < backlog)
      case_fail($sformatf("at most %0d write completions were owed at once, fewer than %0d, so the case did not run",
                          owed_worst, backlog));
    expect_completed_once(base, stray_before);
    case_end();
    watch_owed = 1'b0;
    u_rc.ready_percent = 100;
    u_mesh.response_delay = 10;
    u_mesh.response_extra_max = 0;
  endtask

  // Six software-managed writes, then relaxed reads back to back, whose data
  // returns in almost every cycle. Each write completion must leave within
  // 64 cycles of its acknowledgement on mesh_rsp_. That is ample for the
  // slice's completion queue and the merge, and far below the length of the
  // read stream.
  task automatic test_cpl_starve();
    int bound;
    int reads;
    int base;
    bit late[6];
    longint first_read_done;
    longint last_read_done;
    bound = 64;
    reads = 3000;
    case_begin("write completions among read data in every cycle");
    base = model.next_id;
    for (int i = 0; i < 6; i++)
      send(1'b1, 1'b0, private_line(i % 4), i, 1);
    for (int i = 0; i < reads; i++)
      send(1'b0, 1'b1, private_line(i % 4), i % 8, 0);
    late = '{default: 1'b0};
    while (!(u_rc.idle() && model.outstanding() == 0) && model.cycle < 20000) begin
      @(posedge clk);
      for (int i = 0; i < 6; i++) begin
        iocu_txn w;
        w = request(base + i);
        if (w != null && !late[i] && w.response_sent && !w.done && model.cycle > w.response_cycle + 1 + bound) begin
          case_fail($sformatf("%s acknowledged in cycle %0d has no completion after %0d cycles, with %0d requests still in flight or queued",
                              describe(base + i), w.response_cycle + 1, bound,
                              model.outstanding() + u_rc.queue.size()));
          late[i] = 1'b1;
        end
      end
    end
    drain("write completions among read data");

    for (int i = 0; i < 6; i++) begin
      iocu_txn w;
      w = request(base + i);
      if (w != null && w.done)
        model.note($sformatf("%s: completion %0d cycles after its acknowledgement", describe(base + i),
                             w.done_cycle - w.response_cycle - 1));
    end
    first_read_done = 0;
    last_read_done = 0;
    for (int id = base + 6; id < model.next_id; id++)
      if (request(id).done) begin
        if (first_read_done == 0 || request(id).done_cycle < first_read_done)
          first_read_done = request(id).done_cycle;
        if (request(id).done_cycle > last_read_done)
          last_read_done = request(id).done_cycle;
      end
    model.note($sformatf("%0d reads completed in cycles %0d to %0d", reads, first_read_done, last_read_done));
    if (last_read_done - first_read_done > reads + reads / 4)
      case_fail($sformatf("the reads completed over %0d cycles, so their data did not arrive in almost every cycle and the case did not run",
                          last_read_done - first_read_done));
    case_end();
  endtask

  // A slice sends memory requests against two credits into its buffer in the
  // top, so requests that wait together in one slice can leave on mesh_req_
  // in consecutive cycles. In each slice, twelve strict reads wait behind a
  // strict write whose snoop response takes 60 cycles, and twelve relaxed
  // reads wait while the mesh withholds its request credits. No other slice
  // has traffic then, so the round robin puts nothing between them. Each
  // round must show at least one such pair, which a single credit cannot give.
  task automatic strict_pairs_round(int slice, int held, output longint pairs);
    logic [41:0] head_line;
    longint start;
    int base;
    head_line = make_line(slice, 150, 7500 + slice);
    share(head_line, 3);
    drain("request pairs share");

    start = u_mesh.same_slice_pairs[slice];
    u_mesh.snoop_delay = 60;
    base = model.next_id;
    send(1'b1, 1'b0, head_line, 0, 2);
    wait_invalidate(base);
    for (int i = 0; i < held; i++)
      send(1'b0, 1'b0, private_line(slice), i % 8, 0);
    drain("strict reads behind a snoop");
    u_mesh.snoop_delay = 12;

    pairs = u_mesh.same_slice_pairs[slice] - start;
    if (request(base + held) == null || request(base).mem_cycle <= request(base + held).accept_cycle)
      case_fail($sformatf("slice %0d: the strict write reached memory before the last read behind it was accepted, so the round did not run",
                          slice));
    else if (pairs == 0)
      case_fail($sformatf("slice %0d: no two of %0d strict reads that waited together left in consecutive cycles",
                          slice, held));
  endtask

  task automatic relaxed_pairs_round(int slice, int held, output longint pairs);
    longint start;
    int spent;
    int base;

    // the block spends its request credits on reads of another slice
    u_mesh.set_credits(0, 8);
    spent = u_mesh.req_available;
    base = model.next_id;
    for (int i = 0; i < spent; i++)
      send(1'b0, 1'b1, private_line((slice + 1) % 4), 0, 0);
    for (int i = 0; i < spent; i++)
      wait_memory(base + i, 200);

    start = u_mesh.same_slice_pairs[slice];
    base = model.next_id;
    for (int i = 0; i < held; i++)
      send(1'b0, 1'b1, private_line(slice), i % 8, 0);
    wait_sent();
    cycles(40);
    for (int i = 0; i < held; i++)
      if (request(base + i) != null && request(base + i).mem_done) begin
        case_fail($sformatf("slice %0d: %s reached memory while the credits were withheld, so the round did not run",
                            slice, describe(base + i)));
        break;
      end
    u_mesh.set_credits(16, 8);
    drain("relaxed reads behind withheld credits");

    pairs = u_mesh.same_slice_pairs[slice] - start;
    if (pairs == 0)
      case_fail($sformatf("slice %0d: no two of %0d relaxed reads that waited together left in consecutive cycles",
                          slice, held));
  endtask

  task automatic test_request_pairs();
    int held;
    longint strict_pairs;
    longint relaxed_pairs;
    held = 12;
    u_mesh.set_credits(16, 8);
    case_begin("requests of one slice in consecutive cycles");
    for (int s = 0; s < 4; s++) begin
      strict_pairs_round(s, held, strict_pairs);
      relaxed_pairs_round(s, held, relaxed_pairs);
      model.note($sformatf("slice %0d: %0d pairs among %0d strict reads, %0d among %0d relaxed reads",
                           s, strict_pairs, held, relaxed_pairs, held));
    end
    case_end();
    u_mesh.set_credits(8, 8);
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("trace_from=%d", model.trace_from));
    void'($value$plusargs("trace_to=%d", model.trace_to));
    $display("TB test %s seed %0d period %.3f ns", test, seed, period_ns);
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          tests.push_back(test.substr(first, i - 1));
          first = i + 1;
        end
    end
    reset_all();
    if (test != "scoring")
      set_domain_modes('{2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd1});
    // A run may name several tests, separated by commas, which run in turn.
    foreach (tests[k]) begin
      string name;
      name = tests[k];
      case (name)
        "workload": test_workload();
        "ordering": test_ordering();
        "coherence": test_coherence();
        "bound": test_bound();
        "reset_clk": test_reset_clk();
        "reset_apb": test_reset_apb();
        "reset_link": test_reset_link();
        "backpressure": test_backpressure();
        "scoring": test_scoring();
        "stations": test_stations();
        "errors": test_errors();
        "fill_stall": test_fill_stall();
        "stale_sharers": test_stale_sharers();
        "uncached_grant": test_uncached_grant();
        "apb_reset": test_apb_reset();
        "cpl_backlog": test_cpl_backlog();
        "cpl_starve": test_cpl_starve();
        "request_pairs": test_request_pairs();
        default: model.fail($sformatf("unknown test %s", name));
      endcase
    end
    finish_run();
  end

endmodule
