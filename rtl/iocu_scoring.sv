// Mode scoring. Per-domain counters of lookups, misses, write-buffer
// occupancy, accepted writes and reads run over an epoch of 2^E cycles and
// are copied into a snapshot bank when the epoch ends. A sequential unit
// then works through the eight domains: two dividers give the miss and read
// ratios, shifts give occupancy and bandwidth, one multiplier forms the
// weighted terms into the three scores, and the best score sets the mode.
module iocu_scoring
  import iocu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // settings
  input  logic [4:0]                    epoch_exp,
  input  logic                          enable,
  input  logic [31:0]                   weights,
  input  logic [23:0]                   offsets,

  // mode registers
  output logic [DOMAINS-1:0][1:0]       domain_mode,
  input  logic                          mode_write,
  input  logic [2:0]                    mode_write_domain,
  input  logic [1:0]                    mode_write_value,

  // accepted requests, from the inbound register
  input  logic                          accept,
  input  logic                          accept_write,
  input  logic [2:0]                    accept_domain,

  // slice events
  input  logic [SLICES-1:0]             done_line,
  input  logic [SLICES-1:0][2:0]        done_line_domain,
  input  logic [SLICES-1:0]             evt_lookup,
  input  logic [SLICES-1:0][2:0]        evt_lookup_domain,
  input  logic [SLICES-1:0]             evt_lookup_miss
);

  localparam int LW = LOOKUP_COUNT_W;
  localparam int AW = ACCEPT_COUNT_W;
  localparam int OW = OCCUPANCY_COUNT_W;
  localparam int SCORE_W = 20;
  localparam int REMAINDER_W = LW + 1;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DIVIDE,
    SELECT,
    MULTIPLY,
    DECIDE
  } unit_state_t;

  // events seen
  logic [SLICES-1:0]             line_seen;
  logic [SLICES-1:0][2:0]        line_domain_seen;
  logic [SLICES-1:0]             lookup_seen;
  logic [SLICES-1:0][2:0]        lookup_domain_seen;
  logic [SLICES-1:0]             miss_seen;

  // epoch
  logic [19:0]                   epoch_count;
  logic [19:0]                   epoch_limit;
  logic                          epoch_end;

  // live counters and snapshot
  logic [DOMAINS-1:0][8:0]       in_use;
  logic [DOMAINS-1:0][LW-1:0]    lookups;
  logic [DOMAINS-1:0][LW-1:0]    misses;
  logic [DOMAINS-1:0][OW-1:0]    occupancy;
  logic [DOMAINS-1:0][AW-1:0]    writes;
  logic [DOMAINS-1:0][AW-1:0]    reads;
  logic [DOMAINS-1:0][LW-1:0]    lookups_next;
  logic [DOMAINS-1:0][LW-1:0]    misses_next;
  logic [DOMAINS-1:0][OW-1:0]    occupancy_next;
  logic [DOMAINS-1:0][AW-1:0]    writes_next;
  logic [DOMAINS-1:0][AW-1:0]    reads_next;
  logic [DOMAINS-1:0][LW-1:0]    snap_lookups;
  logic [DOMAINS-1:0][LW-1:0]    snap_misses;
  logic [DOMAINS-1:0][OW-1:0]    snap_occupancy;
  logic [DOMAINS-1:0][AW-1:0]    snap_writes;
  logic [DOMAINS-1:0][AW-1:0]    snap_reads;
  logic                          snap_clk;
  logic [4:0]                    snap_exp;

  // sequential unit
  unit_state_t                   state;
  logic [2:0]                    domain;
  logic [3:0]                    step;
  logic [LW-1:0]                 miss_divisor;
  logic [REMAINDER_W-1:0]        miss_remainder;
  logic [8:0]                    miss_quotient;
  logic [LW-1:0]                 read_divisor;
  logic [REMAINDER_W-1:0]        read_remainder;
  logic [8:0]                    read_quotient;
  logic [OW-1:0]                 work_occupancy;
  logic [AW-1:0]                 work_writes;
  logic [RATIO_W-1:0]            ratio_occupancy;
  logic [RATIO_W-1:0]            ratio_bandwidth;
  logic [RATIO_W-1:0]            ratio_miss;
  logic [RATIO_W-1:0]            ratio_read;
  logic [DOMAINS-1:0][RATIO_W-1:0] previous_miss;
  logic [DOMAINS-1:0][RATIO_W-1:0] previous_read;
  logic [SCORE_W-1:0]            score_software;
  logic [SCORE_W-1:0]            score_invalidate;
  logic [SCORE_W-1:0]            score_allocate;
  logic [RATIO_W-1:0]            held_miss;
  logic [RATIO_W-1:0]            held_read;
  logic [RATIO_W-1:0]            held_occupancy;
  logic [RATIO_W-1:0]            held_bandwidth;
  logic [7:0]                    factor_weight;
  logic [RATIO_W-1:0]            factor_ratio;
  logic [16:0]                   partial;
  logic [16:0]                   product;
  logic [1:0]                    product_term;
  logic [1:0]                    best_mode;
  logic                          scoring_write;

  logic [7:0]                    gamma_miss;
  logic [7:0]                    gamma_occupancy;
  logic [7:0]                    gamma_bandwidth;
  logic [7:0]                    gamma_read;
  logic [7:0]                    alpha_software;
  logic [7:0]                    alpha_invalidate;
  logic [7:0]                    alpha_allocate;

  assign gamma_miss = weights[7:0];
  assign gamma_occupancy = weights[15:8];
  assign gamma_bandwidth = weights[23:16];
  assign gamma_read = weights[31:24];
  assign alpha_software = offsets[7:0];
  assign alpha_invalidate = offsets[15:8];
  assign alpha_allocate = offsets[23:16];

  // slice events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_seen <= '0;
      lookup_seen <= '0;
      miss_seen <= '0;
    end else begin
      line_seen <= done_line;
      lookup_seen <= evt_lookup;
      miss_seen <= evt_lookup & evt_lookup_miss;
    end
  end

  always_ff @(posedge clk) begin
    line_domain_seen <= done_line_domain;
    lookup_domain_seen <= evt_lookup_domain;
  end

  // epoch timer
  always_comb begin
    for (int b = 0; b < 20; b++) begin
      epoch_limit[b] = 5'(b) < epoch_exp;
    end
  end

  assign epoch_end = epoch_count >= epoch_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_end) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 1'b1;
    end
  end

  // live counters
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic [2:0] lookup_add;
      logic [2:0] miss_add;
      lookup_add = '0;
      miss_add = '0;
      for (int k = 0; k < SLICES; k++) begin
        lookup_add = lookup_add + 3'(lookup_seen[k] & (lookup_domain_seen[k] == d[2:0]));
        miss_add = miss_add + 3'(miss_seen[k] & (lookup_domain_seen[k] == d[2:0]));
      end
      lookups_next[d] = lookups[d] + LW'(lookup_add);
      misses_next[d] = misses[d] + LW'(miss_add);
      occupancy_next[d] = occupancy[d] + OW'(in_use[d]);
      writes_next[d] = writes[d] + AW'({accept & accept_write & (accept_domain == d[2:0])});
      reads_next[d] = reads[d] + AW'({accept & ~accept_write & (accept_domain == d[2:0])});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_end) begin
      lookups <= '0;
      misses <= '0;
      occupancy <= '0;
      writes <= '0;
      reads <= '0;
    end else begin
      lookups <= lookups_next;
      misses <= misses_next;
      occupancy <= occupancy_next;
      writes <= writes_next;
      reads <= reads_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        logic [2:0] freed;
        freed = '0;
        for (int k = 0; k < SLICES; k++) begin
          freed = freed + 3'(line_seen[k] & (line_domain_seen[k] == d[2:0]));
        end
        in_use[d] <= in_use[d] + 9'({accept & accept_write & (accept_domain == d[2:0])})
                     - 9'(freed);
      end
    end
  end

  // snapshot at the epoch end, including the last cycle's events
  iocu_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (epoch_end),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_lookups <= lookups_next;
    snap_misses <= misses_next;
    snap_occupancy <= occupancy_next;
    snap_writes <= writes_next;
    snap_reads <= reads_next;
    snap_exp <= epoch_exp;
  end

  // occupancy and bandwidth ratios
  always_comb begin
    logic [OW-1:0] occupancy_mean;
    logic [AW-1:0] write_rate;
    occupancy_mean = work_occupancy >> snap_exp;
    write_rate = work_writes >> (snap_exp - 5'd8);
    ratio_occupancy = (occupancy_mean > OW'(256)) ? 9'd256 : occupancy_mean[8:0];
    ratio_bandwidth = (write_rate > AW'(256)) ? 9'd256 : write_rate[8:0];
  end

  // Each weighted term is formed in two halves of the ratio, one per
  // cycle, and added into the scores in the cycle after.
  always_comb begin
    case (step[2:1])
      2'd0: begin
        factor_weight = gamma_miss;
        factor_ratio = held_miss;
      end
      2'd1: begin
        factor_weight = gamma_occupancy;
        factor_ratio = held_occupancy;
      end
      2'd2: begin
        factor_weight = gamma_bandwidth;
        factor_ratio = held_bandwidth;
      end
      default: begin
        factor_weight = gamma_read;
        factor_ratio = held_read;
      end
    endcase
  end

  always_comb begin
    if (step[0]) begin
      partial = 17'(factor_weight * factor_ratio[8:4]) << 4;
    end else begin
      partial = 17'(factor_weight * factor_ratio[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      product <= partial;
      product_term <= step[2:1];
    end
  end

  // highest score wins, ties to the lower mode
  always_comb begin
    if (score_invalidate > score_software) begin
      best_mode = (score_allocate > score_invalidate) ? MODE_ALLOCATE : MODE_INVALIDATE;
    end else begin
      best_mode = (score_allocate > score_software) ? MODE_ALLOCATE : MODE_SOFTWARE;
    end
  end

  assign scoring_write = (state == DECIDE) & enable;

  // sequential unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      domain <= '0;
      step <= '0;
      for (int d = 0; d < DOMAINS; d++) begin
        previous_miss[d] <= 9'd0;
        previous_read[d] <= 9'd128;
      end
    end else begin
      case (state)
        IDLE: begin
          domain <= '0;
          if (epoch_end && enable) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          step <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 1'b1;
          if (step == 4'd8) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          step <= '0;
          state <= MULTIPLY;
          previous_miss[domain] <= ratio_miss;
          previous_read[domain] <= ratio_read;
        end
        MULTIPLY: begin
          step <= step + 1'b1;
          if (step == 4'd8) begin
            state <= DECIDE;
          end
        end
        default: begin
          domain <= domain + 1'b1;
          state <= (domain == 3'(DOMAINS - 1)) ? IDLE : LOAD;
        end
      endcase
    end
  end

  // operands of the current domain
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      miss_divisor <= snap_lookups[domain];
      read_divisor <= LW'(snap_reads[domain]) + LW'(snap_writes[domain]);
      work_occupancy <= snap_occupancy[domain];
      work_writes <= snap_writes[domain];
    end
  end

  // Two restoring dividers give floor(256 * N / D) for N <= D, nine
  // quotient bits, the first without a shift.
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      miss_remainder <= REMAINDER_W'(snap_misses[domain]);
      read_remainder <= REMAINDER_W'(snap_reads[domain]);
    end else if (state == DIVIDE) begin
      logic [REMAINDER_W-1:0] miss_trial;
      logic [REMAINDER_W-1:0] read_trial;
      miss_trial = (step == 4'd0) ? miss_remainder : miss_remainder << 1;
      read_trial = (step == 4'd0) ? read_remainder : read_remainder << 1;
      if (miss_trial >= REMAINDER_W'(miss_divisor)) begin
        miss_remainder <= miss_trial - REMAINDER_W'(miss_divisor);
        miss_quotient <= {miss_quotient[7:0], 1'b1};
      end else begin
        miss_remainder <= miss_trial;
        miss_quotient <= {miss_quotient[7:0], 1'b0};
      end
      if (read_trial >= REMAINDER_W'(read_divisor)) begin
        read_remainder <= read_trial - REMAINDER_W'(read_divisor);
        read_quotient <= {read_quotient[7:0], 1'b1};
      end else begin
        read_remainder <= read_trial;
        read_quotient <= {read_quotient[7:0], 1'b0};
      end
    end
  end

  // a zero denominator keeps the previous ratio
  always_comb begin
    ratio_miss = (miss_divisor == '0) ? previous_miss[domain] : miss_quotient;
    ratio_read = (read_divisor == '0) ? previous_read[domain] : read_quotient;
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      held_miss <= ratio_miss;
      held_read <= ratio_read;
      held_occupancy <= ratio_occupancy;
      held_bandwidth <= ratio_bandwidth;
    end
  end

  // scores: constant parts first, then the halves of each term
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      score_software <= (SCORE_W'(gamma_miss) + SCORE_W'(gamma_occupancy)
                         + SCORE_W'(alpha_software)) << 8;
      score_invalidate <= (SCORE_W'(gamma_miss) + SCORE_W'(gamma_read)
                           + SCORE_W'(alpha_invalidate)) << 8;
      score_allocate <= (SCORE_W'(gamma_occupancy) + SCORE_W'(gamma_bandwidth)
                         + SCORE_W'(alpha_allocate)) << 8;
    end else if (state == MULTIPLY && step != 4'd0) begin
      case (product_term)
        2'd0: begin
          score_software <= score_software - SCORE_W'(product);
          score_invalidate <= score_invalidate - SCORE_W'(product);
          score_allocate <= score_allocate + SCORE_W'(product);
        end
        2'd1: begin
          score_software <= score_software - SCORE_W'(product);
          score_invalidate <= score_invalidate + SCORE_W'(product);
          score_allocate <= score_allocate - SCORE_W'(product);
        end
        2'd2: begin
          score_software <= score_software + SCORE_W'(product);
          score_invalidate <= score_invalidate + SCORE_W'(product);
          score_allocate <= score_allocate - SCORE_W'(product);
        end
        default: begin
          score_invalidate <= score_invalidate - SCORE_W'(product);
          score_allocate <= score_allocate + SCORE_W'(product);
        end
      endcase
    end
  end

  // domain modes: a register write wins over the scoring unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      domain_mode <= {DOMAINS{MODE_INVALIDATE}};
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (mode_write && mode_write_domain == d[2:0]) begin
          domain_mode[d] <= mode_write_value;
        end else if (scoring_write && domain == d[2:0]) begin
          domain_mode[d] <= best_mode;
        end
      end
    end
  end

endmodule
