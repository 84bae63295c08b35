// North arbiter. Memory requests of the four slices share the mesh_req_
// port. Each slice sends its requests against credits into a two-entry buffer
// here. Ordered requests are released to their slices in acceptance order
// from the release FIFO and taken from the buffer heads only in release
// order, and unordered requests join them round robin. Invalidates share
// mesh_inv_, where on-schedule write invalidates go first, oldest stamp
// first, and all other messages follow from small FIFOs. Both ports send only
// against credits granted by the mesh stop.
module iocu_north
  import iocu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            early_rst_n,
  input  logic                            active,
  input  logic                            test_enable,
  input  logic [STAMP_W-1:0]              stamp_now,

  // release FIFO writes, from the inbound register
  input  logic                            release_push,
  input  logic [1:0]                      release_push_slice,

  // slice memory requests
  input  logic [SLICES-1:0]               mreq_valid,
  input  logic [SLICES-1:0]               mreq_ordered,
  input  logic [SLICES-1:0][TAG_W-1:0]    mreq_tag,
  input  logic [SLICES-1:0][LINE_W-1:0]   mreq_line,
  input  logic [SLICES-1:0]               mreq_write,
  input  logic [SLICES-1:0][1:0]          mreq_hint,
  input  logic [SLICES-1:0][63:0]         mreq_be,
  input  logic [SLICES-1:0][511:0]        mreq_data,
  input  logic [SLICES-1:0][1:0]          mreq_ord_ready,
  output logic [SLICES-1:0]               mreq_taken,
  output logic [SLICES-1:0]               mreq_release,

  // slice invalidates and grants
  input  logic [SLICES-1:0]               inv_valid,
  input  logic [SLICES-1:0][1:0]          inv_kind,
  input  logic [SLICES-1:0][CLUSTERS-1:0] inv_mask,
  input  logic [SLICES-1:0][LINE_W-1:0]   inv_line,
  input  logic [SLICES-1:0][ENTRY_W-1:0]  inv_entry,
  input  logic [SLICES-1:0]               inv_ontime,
  input  logic [SLICES-1:0][STAMP_W-1:0]  inv_stamp,
  output logic [SLICES-1:0]               inv_taken,
  output logic [SLICES-1:0]               inv_credit,

  // mesh ports
  output logic                            mesh_req_valid,
  input  logic                            mesh_req_credit,
  output logic [53:0]                     mesh_req_header,
  output logic [63:0]                     mesh_req_be,
  output logic [511:0]                    mesh_req_data,
  output logic                            mesh_inv_valid,
  input  logic                            mesh_inv_credit,
  output logic [68:0]                     mesh_inv_header,

  // retirement, one cycle after the mesh took the request
  output logic                            ret_valid,
  output logic [TAG_W-1:0]                ret_tag
);

  // release FIFO
  logic [RELEASE_FIFO_DEPTH-1:0][1:0] release_fifo;
  logic [RELEASE_PTR_W-1:0]           release_write_ptr;
  logic [RELEASE_PTR_W-1:0]           release_read_ptr;
  logic [RELEASE_PTR_W:0]             release_count;
  logic [1:0]                         release_head;
  logic                               release_go;

  // Slices released and not yet taken, in release order. A slice can have two released requests
  // in its mreq register and its request buffer (it has two credits) and hold two unused
  // releases, so four entries per slice.
  localparam int TAKEN_DEPTH = 4 * SLICES;
  localparam int TAKEN_PTR_W = $clog2(TAKEN_DEPTH);

  logic [TAKEN_DEPTH-1:0][1:0]        taken_order;
  logic [TAKEN_PTR_W-1:0]             taken_write_ptr;
  logic [TAKEN_PTR_W-1:0]             taken_read_ptr;
  logic [TAKEN_PTR_W:0]               taken_count;
  logic [1:0]                         ordered_next;

  // request buffers, two entries per slice
  localparam int REQ_W = 2 + 1 + TAG_W + LINE_W + 64 + 512;
  localparam int REQ_CREDITS = 2;

  logic [SLICES-1:0][1:0][REQ_W-1:0]  buffer_entry;
  logic [SLICES-1:0][1:0]             buffer_ordered;
  logic [SLICES-1:0]                  buffer_read_ptr;
  logic [SLICES-1:0]                  buffer_ready;
  logic [SLICES-1:0]                  buffer_head_ordered;
  logic                               credits_started;
  logic [REQ_W-1:0]                   req_payload;

  logic [SLICES-1:0]                  req_eligible;
  logic [SLICES-1:0]                  req_grant;
  logic [1:0]                         req_grant_index;
  logic [1:0]                         req_last;
  logic                               req_send;
  logic                               ordered_take;
  logic                               req_credit_seen;
  logic [MESH_CREDIT_W-1:0]           req_credits;
  logic                               req_clk;

  localparam int LATE_W = 2 + ENTRY_W + CLUSTERS + LINE_W;
  localparam int INV_FIFO_CREDITS = 2;

  logic [SLICES-1:0]                  inv_fresh;
  logic [SLICES-1:0]                  inv_early;
  logic [SLICES-1:0]                  inv_late;
  logic [SLICES-1:0][STAMP_W-1:0]     inv_age;
  logic [SLICES-1:0]                  inv_oldest;
  logic [SLICES-1:0]                  early_grant;
  logic [SLICES-1:0]                  late_grant;
  logic [SLICES-1:0][LATE_W-1:0]      late_head;
  logic [SLICES-1:0]                  late_ready;
  logic [1:0]                         inv_grant_index;
  logic [1:0]                         inv_last;
  logic                               inv_send;
  logic                               inv_credit_seen;
  logic [MESH_CREDIT_W-1:0]           inv_credits;

  // release FIFO
  // mreq_ord_ready[0] tells that the slice can take one more release, [1] that it can take two.
  // The slice counts a release one cycle after it is on the pin, so while our own release is
  // still there a further one needs [1].
  assign release_head = release_fifo[release_read_ptr];
  assign release_go = (release_count != '0)
                      & (mreq_release[release_head] ? mreq_ord_ready[release_head][1]
                                                    : mreq_ord_ready[release_head][0]);

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_fifo[release_write_ptr] <= release_push_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write_ptr <= '0;
      release_read_ptr <= '0;
      release_count <= '0;
    end else begin
      release_write_ptr <= release_write_ptr + RELEASE_PTR_W'(release_push);
      release_read_ptr <= release_read_ptr + RELEASE_PTR_W'(release_go);
      release_count <= release_count + (RELEASE_PTR_W + 1)'(release_push)
                       - (RELEASE_PTR_W + 1)'(release_go);
    end
  end

  // releases and the order in which they must be taken
  assign ordered_next = taken_order[taken_read_ptr];
  assign ordered_take = req_send & buffer_head_ordered[req_grant_index];

  always_ff @(posedge clk) begin
    if (release_go) begin
      taken_order[taken_write_ptr] <= release_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_release <= '0;
      taken_write_ptr <= '0;
      taken_read_ptr <= '0;
      taken_count <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        mreq_release[k] <= release_go & (release_head == k[1:0]);
      end
      taken_write_ptr <= taken_write_ptr + TAKEN_PTR_W'(release_go);
      taken_read_ptr <= taken_read_ptr + TAKEN_PTR_W'(ordered_take);
      taken_count <= taken_count + (TAKEN_PTR_W + 1)'(release_go)
                     - (TAKEN_PTR_W + 1)'(ordered_take);
    end
  end

  // memory request arbitration
  // A credit captured from the port in the last cycle counts at once, before it reaches the
  // counter, so that a returned credit is used one cycle after its pulse.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      req_eligible[k] = buffer_ready[k]
                        & (~buffer_head_ordered[k]
                           | ((taken_count != '0) & (ordered_next == k[1:0])));
    end
  end

  always_comb begin
    req_grant = '0;
    req_grant_index = '0;
    if (active && (req_credits != '0 || req_credit_seen)) begin
      for (int step = 1; step <= SLICES; step++) begin
        if (req_grant == '0 && req_eligible[2'(req_last + 2'(step))]) begin
          req_grant[2'(req_last + 2'(step))] = 1'b1;
          req_grant_index = 2'(req_last + 2'(step));
        end
      end
    end
  end

  assign req_send = req_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_last <= 2'd3;
      req_credit_seen <= 1'b0;
      req_credits <= '0;
      ret_valid <= 1'b0;
      ret_tag <= '0;
    end else begin
      if (req_send) begin
        req_last <= req_grant_index;
      end
      req_credit_seen <= active & mesh_req_credit;
      req_credits <= req_credits + MESH_CREDIT_W'(req_credit_seen) - MESH_CREDIT_W'(req_send);
      ret_valid <= mesh_req_valid;
      ret_tag <= mesh_req_header[50:44];
    end
  end

  iocu_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_send),
    .test_enable (test_enable),
    .gated_clk   (req_clk)
  );

  // one-hot select over the eight buffer entries
  always_comb begin
    req_payload = '0;
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 2; i++) begin
        req_payload = req_payload
                      | ({REQ_W{req_grant[k] & (buffer_read_ptr[k] == i[0])}} & buffer_entry[k][i]);
      end
    end
  end

  always_ff @(posedge req_clk) begin
    mesh_req_header <= {req_payload[REQ_W-1 -: 3 + TAG_W], req_grant_index,
                        req_payload[576 +: LINE_W]};
    mesh_req_be <= req_payload[512 +: 64];
    mesh_req_data <= req_payload[511:0];
  end

  // Request buffers. Every valid beat from a slice is captured, and each entry freed returns a
  // credit on mreq_taken. Two credits go out after reset, as on done_cpl_credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
    end else begin
      credits_started <= 1'b1;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_request
    logic       write_ptr;
    logic [1:0] count;
    logic [1:0] owed;
    logic [1:0] total;

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic             entry_clk;
      logic [REQ_W-1:0] value;
      logic             ordered;

      iocu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (mreq_valid[k] & (write_ptr == i[0])),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {mreq_hint[k], mreq_write[k], mreq_tag[k], mreq_line[k],
                  mreq_write[k] ? mreq_be[k] : 64'd0,
                  mreq_write[k] ? mreq_data[k] : 512'd0};
        ordered <= mreq_ordered[k];
      end

      assign buffer_entry[k][i] = value;
      assign buffer_ordered[k][i] = ordered;
    end

    assign total = owed + 2'(req_grant[k]) + (credits_started ? 2'd0 : 2'(REQ_CREDITS));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 1'b0;
        buffer_read_ptr[k] <= 1'b0;
        count <= '0;
        owed <= '0;
        mreq_taken[k] <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ mreq_valid[k];
        buffer_read_ptr[k] <= buffer_read_ptr[k] ^ req_grant[k];
        count <= count + 2'(mreq_valid[k]) - 2'(req_grant[k]);
        owed <= total - 2'(total != '0);
        mreq_taken[k] <= total != '0;
      end
    end

    assign buffer_ready[k] = count != '0;
    assign buffer_head_ordered[k] = buffer_ordered[k][buffer_read_ptr[k]];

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
        assert (!(mreq_valid[k] && count == 2'd2 && !req_grant[k]));
      end
    end
    // synthesis translate_on
  end

  // Every message that is not on schedule leaves the slice register at
  // once for a two-entry FIFO of its slice, so that it can never hold up an
  // on-schedule invalidate behind it. The slice loads such a message only
  // against a FIFO credit.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      inv_fresh[k] = inv_valid[k] & ~inv_taken[k];
      inv_early[k] = inv_fresh[k] & inv_ontime[k];
      inv_late[k] = inv_fresh[k] & ~inv_ontime[k];
      inv_age[k] = stamp_now - inv_stamp[k];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_late
    logic [1:0][LATE_W-1:0] entry;
    logic [1:0]             entry_clk;
    logic                   write_ptr;
    logic                   read_ptr;
    logic [1:0]             count;
    logic [1:0]             owed;
    logic [1:0]             total;

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic [LATE_W-1:0] value;

      iocu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (inv_late[k] & (write_ptr == i[0])),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[i])
      );

      always_ff @(posedge entry_clk[i]) begin
        value <= {inv_kind[k], inv_entry[k], inv_mask[k], inv_line[k]};
      end

      assign entry[i] = value;
    end

    assign total = owed + 2'(late_grant[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
        count <= '0;
        owed <= 2'(INV_FIFO_CREDITS);
        inv_credit[k] <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ inv_late[k];
        read_ptr <= read_ptr ^ late_grant[k];
        count <= count + 2'(inv_late[k]) - 2'(late_grant[k]);
        owed <= total - 2'(total != '0);
        inv_credit[k] <= total != '0;
      end
    end

    assign late_head[k] = entry[read_ptr];
    assign late_ready[k] = count != '0;
  end

  // on-schedule invalidates, oldest stamp first
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      inv_oldest[i] = inv_early[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j < i) begin
          inv_oldest[i] = inv_oldest[i] & ~(inv_early[j] & (inv_age[j] >= inv_age[i]));
        end else if (j > i) begin
          inv_oldest[i] = inv_oldest[i] & ~(inv_early[j] & (inv_age[j] > inv_age[i]));
        end
      end
    end
  end

  // then the FIFOs, round robin
  always_comb begin
    early_grant = '0;
    late_grant = '0;
    inv_grant_index = '0;
    if (active && (inv_credits != '0 || inv_credit_seen)) begin
      if (inv_early != '0) begin
        early_grant = inv_oldest;
        for (int k = 0; k < SLICES; k++) begin
          if (inv_oldest[k]) begin
            inv_grant_index = k[1:0];
          end
        end
      end else begin
        for (int step = 1; step <= SLICES; step++) begin
          if (late_grant == '0 && late_ready[2'(inv_last + 2'(step))]) begin
            late_grant[2'(inv_last + 2'(step))] = 1'b1;
            inv_grant_index = 2'(inv_last + 2'(step));
          end
        end
      end
    end
  end

  assign inv_send = (early_grant != '0) | (late_grant != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_taken <= '0;
      inv_last <= 2'd3;
      inv_credit_seen <= 1'b0;
      inv_credits <= '0;
    end else begin
      inv_taken <= early_grant | inv_late;
      if (late_grant != '0) begin
        inv_last <= inv_grant_index;
      end
      inv_credit_seen <= active & mesh_inv_credit;
      inv_credits <= inv_credits + MESH_CREDIT_W'(inv_credit_seen) - MESH_CREDIT_W'(inv_send);
    end
  end

  // Both port valids fall at the first edge of a reset, together with mesh_active.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      mesh_req_valid <= 1'b0;
      mesh_inv_valid <= 1'b0;
    end else begin
      mesh_req_valid <= req_send;
      mesh_inv_valid <= inv_send;
    end
  end

  always_ff @(posedge clk) begin
    if (early_grant != '0) begin
      mesh_inv_header <= {inv_kind[inv_grant_index], inv_entry[inv_grant_index],
                          inv_grant_index, inv_mask[inv_grant_index],
                          inv_line[inv_grant_index]};
    end else if (late_grant != '0) begin
      mesh_inv_header <= {late_head[inv_grant_index][LATE_W-1:LINE_W + CLUSTERS],
                          inv_grant_index,
                          late_head[inv_grant_index][LINE_W + CLUSTERS - 1:0]};
    end
  end

endmodule
