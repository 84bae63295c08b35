// Control and status registers in the clk domain, error counting and the
// configuration pulses to the slices. An access arrives from the APB
// bridge as a one-cycle strobe and is answered in the same cycle.
module iocu_csr
  import iocu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // access from the bridge
  input  logic                     csr_valid,
  input  logic                     csr_write,
  input  logic [11:0]              csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic [31:0]              csr_rdata,
  output logic                     csr_error,

  // settings
  output logic [4:0]               epoch_exp,
  output logic                     scoring_enable,
  output logic [31:0]              weights,
  output logic [23:0]              offsets,
  input  logic [DOMAINS-1:0][1:0]  domain_mode,
  output logic                     mode_write,
  output logic [2:0]               mode_write_domain,
  output logic [1:0]               mode_write_value,
  input  logic                     init_done,

  // errors
  input  logic [SLICES-1:0]        evt_corrected,
  input  logic [SLICES-1:0]        evt_uncorrectable,
  output logic                     err_irq,

  // slice configuration
  output logic [SLICES-1:0]        cfg_inject_valid,
  output logic [1:0]               cfg_inject_way,
  output logic                     cfg_inject_double,
  output logic [SLICES-1:0]        cfg_flush_valid,
  output logic [7:0]               cfg_flush_set
);

  logic        write_strobe;
  logic [1:0]  error_status;
  logic [15:0] uncorrectable_count;
  logic [15:0] corrected_count;
  logic        irq_enable;
  logic [SLICES-1:0] corrected_seen;
  logic [SLICES-1:0] uncorrectable_seen;
  logic [2:0]  corrected_add;
  logic [2:0]  uncorrectable_add;
  logic [4:0]  epoch_request;
  logic        domain_hit;

  assign write_strobe = csr_valid & csr_write;
  assign domain_hit = (csr_addr[11:5] == CSR_DOMAIN_MODE[11:5]) & (csr_addr[1:0] == 2'b00);

  // address decode and read data
  always_comb begin
    csr_rdata = '0;
    csr_error = 1'b0;
    if (domain_hit) begin
      csr_rdata[1:0] = domain_mode[csr_addr[4:2]];
    end else begin
      case (csr_addr)
        CSR_ID: csr_rdata = ID_VALUE;
        CSR_EPOCH: csr_rdata[4:0] = epoch_exp;
        CSR_CTRL: csr_rdata[0] = scoring_enable;
        CSR_WEIGHTS: csr_rdata = weights;
        CSR_OFFSETS: csr_rdata[23:0] = offsets;
        CSR_ERR_STATUS: csr_rdata[1:0] = error_status;
        CSR_ERR_UNCORR_COUNT: csr_rdata[15:0] = uncorrectable_count;
        CSR_ERR_CORR_COUNT: csr_rdata[15:0] = corrected_count;
        CSR_IRQ_ENABLE: csr_rdata[0] = irq_enable;
        CSR_INJECT: csr_rdata = '0;
        CSR_FLUSH: csr_rdata = '0;
        CSR_STATUS: csr_rdata[0] = init_done;
        default: csr_error = 1'b1;
      endcase
    end
  end

  // epoch exponent, clamped to its legal range on write
  always_comb begin
    epoch_request = csr_wdata[4:0];
    if (epoch_request < EPOCH_MIN) begin
      epoch_request = EPOCH_MIN;
    end else if (epoch_request > EPOCH_MAX) begin
      epoch_request = EPOCH_MAX;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_exp <= EPOCH_RESET;
      scoring_enable <= 1'b1;
      weights <= WEIGHTS_RESET;
      offsets <= '0;
      irq_enable <= 1'b1;
    end else if (write_strobe) begin
      case (csr_addr)
        CSR_EPOCH: epoch_exp <= epoch_request;
        CSR_CTRL: scoring_enable <= csr_wdata[0];
        CSR_WEIGHTS: weights <= csr_wdata;
        CSR_OFFSETS: offsets <= csr_wdata[23:0];
        CSR_IRQ_ENABLE: irq_enable <= csr_wdata[0];
        default: ;
      endcase
    end
  end

  // Mode 3 does not exist, so a write of 3 leaves the domain's mode as it is.
  assign mode_write = write_strobe & domain_hit & (csr_wdata[1:0] != 2'd3);
  assign mode_write_domain = csr_addr[4:2];
  assign mode_write_value = csr_wdata[1:0];

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
    end else begin
      corrected_seen <= evt_corrected;
      uncorrectable_seen <= evt_uncorrectable;
    end
  end

  always_comb begin
    corrected_add = '0;
    uncorrectable_add = '0;
    for (int k = 0; k < SLICES; k++) begin
      corrected_add = corrected_add + 3'(corrected_seen[k]);
      uncorrectable_add = uncorrectable_add + 3'(uncorrectable_seen[k]);
    end
  end

  // status bits: a new event wins over a write-one-to-clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
      uncorrectable_count <= '0;
      corrected_count <= '0;
    end else begin
      if (uncorrectable_add != '0) begin
        error_status[0] <= 1'b1;
      end else if (write_strobe && csr_addr == CSR_ERR_STATUS && csr_wdata[0]) begin
        error_status[0] <= 1'b0;
      end
      if (corrected_add != '0) begin
        error_status[1] <= 1'b1;
      end else if (write_strobe && csr_addr == CSR_ERR_STATUS && csr_wdata[1]) begin
        error_status[1] <= 1'b0;
      end
      if (17'(uncorrectable_count) + 17'(uncorrectable_add) > 17'hFFFF) begin
        uncorrectable_count <= 16'hFFFF;
      end else begin
        uncorrectable_count <= uncorrectable_count + 16'(uncorrectable_add);
      end
      if (17'(corrected_count) + 17'(corrected_add) > 17'hFFFF) begin
        corrected_count <= 16'hFFFF;
      end else begin
        corrected_count <= corrected_count + 16'(corrected_add);
      end
    end
  end

  assign err_irq = error_status[0] & irq_enable;

  // injection and flush pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject_valid <= '0;
      cfg_flush_valid <= '0;
      cfg_inject_way <= '0;
      cfg_inject_double <= 1'b0;
      cfg_flush_set <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        cfg_inject_valid[k] <= write_strobe & (csr_addr == CSR_INJECT)
                               & (csr_wdata[1:0] == k[1:0]);
        cfg_flush_valid[k] <= write_strobe & (csr_addr == CSR_FLUSH)
                              & (csr_wdata[9:8] == k[1:0]);
      end
      if (write_strobe && csr_addr == CSR_INJECT) begin
        cfg_inject_way <= csr_wdata[3:2];
        cfg_inject_double <= csr_wdata[4];
      end
      if (write_strobe && csr_addr == CSR_FLUSH) begin
        cfg_flush_set <= csr_wdata[7:0];
      end
    end
  end

endmodule
