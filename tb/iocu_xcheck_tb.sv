// Four-state reset check: no control output of the top is unknown after reset.
`timescale 1ns/1ps
module iocu_xcheck_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n;
  logic         apb_presetn;
  logic         link_rst_n;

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
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  iocu dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // every 1-bit and handshake output, and scan_out
  localparam int CONTROLS = 24;
  wire [CONTROLS-1:0] controls = {
    rc_req_ready, rc_cpl_valid, rc_active,
    mesh_req_valid, mesh_inv_valid, mesh_rsp_credit, mesh_snp_credit, mesh_fill_credit, mesh_active,
    apb_pready, apb_pslverr,
    link_w2e_in_ready, link_w2e_out_valid, link_e2w_in_ready, link_e2w_out_valid,
    err_irq, scan_out};

  function automatic string control_name(int bit_index);
    string names[16] = '{"rc_req_ready", "rc_cpl_valid", "rc_active", "mesh_req_valid", "mesh_inv_valid",
                         "mesh_rsp_credit", "mesh_snp_credit", "mesh_fill_credit", "mesh_active",
                         "apb_pready", "apb_pslverr", "link_w2e_in_ready", "link_w2e_out_valid",
                         "link_e2w_in_ready", "link_e2w_out_valid", "err_irq"};
    if (bit_index < 8)
      return $sformatf("scan_out[%0d]", bit_index);
    return names[CONTROLS - 1 - bit_index];
  endfunction

  int errors = 0;
  bit checking = 1'b0;
  int checked_cycles = 0;

  always @(posedge clk)
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          errors++;
          if (errors <= 20)
            $display("XCHECK %t: %s is %b", $realtime, control_name(i), controls[i]);
        end
    end

  // idle traffic: link flits, mesh credits, CSR accesses
  bit traffic = 1'b0;

  always @(posedge clk) begin
    if (traffic) begin
      link_w2e_in_valid <= $urandom_range(1);
      link_e2w_in_valid <= $urandom_range(1);
      link_w2e_in_data <= {9{$urandom}};
      link_e2w_in_data <= {9{$urandom}};
      link_w2e_out_ready <= $urandom_range(3) != 0;
      link_e2w_out_ready <= $urandom_range(3) != 0;
    end
  end

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("XCHECK: APB access to %h got no pready", address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic idle_inputs();
    rc_req_valid = 1'b0;
    rc_req_header = '0;
    rc_req_be = '0;
    rc_req_data = '0;
    rc_cpl_ready = 1'b1;
    mesh_req_credit = 1'b0;
    mesh_inv_credit = 1'b0;
    mesh_rsp_valid = 1'b0;
    mesh_rsp_header = '0;
    mesh_rsp_data = '0;
    mesh_snp_valid = 1'b0;
    mesh_snp_header = '0;
    mesh_fill_valid = 1'b0;
    mesh_fill_header = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    link_w2e_in_valid = 1'b0;
    link_w2e_in_data = '0;
    link_w2e_out_ready = 1'b0;
    link_e2w_in_valid = 1'b0;
    link_e2w_in_data = '0;
    link_e2w_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    int waited;

    // Resets are asserted from the start and every other input stays unknown
    // for the first cycles. An unknown rst_n would let the synchronizer
    // release, because its asynchronous clear sees no falling edge.
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    link_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    idle_inputs();

    // checked from a few cycles into the reset on
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // release
    @(negedge clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    traffic = 1'b1;

    waited = 0;
    while (rc_active !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (rc_active !== 1'b1) begin
      errors++;
      $display("XCHECK: rc_active did not rise within 2000 cycles");
    end

    // the mesh stop's initial credits, one per cycle
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      mesh_req_credit = 1'b1;
      mesh_inv_credit = 1'b1;
    end
    @(negedge clk);
    mesh_req_credit = 1'b0;
    mesh_inv_credit = 1'b0;

    fork
      begin
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b1, 12'h00C, 32'h1020_3040);
        apb_access(1'b0, 12'h00C, '0);
        apb_access(1'b0, 12'h098, '0);
        apb_access(1'b0, 12'h0FC, '0);
      end
      repeat (CHECK_CYCLES) @(posedge clk);
    join

    if (errors == 0 && checked_cycles >= CHECK_CYCLES) begin
      $display("XCHECK PASS: %0d control bits known in each of %0d cycles", CONTROLS, checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown control bits or errors in %0d cycles", errors, checked_cycles);
      $error("four-state check failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("XCHECK FAIL: watchdog");
    $error("four-state check did not finish");
    $finish;
  end

endmodule
