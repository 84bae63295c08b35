// Inbound steering of the mesh's snoop responses, fill requests and
// responses. Each message is captured at the port and sent on by its slice
// field (by line bits 1:0 for fills). A response is captured whole in the
// response register, and in the next cycle its read data goes to the
// response merge. A response is kept only if its tag has a memory request
// outstanding since the last reset, and the rest are dropped with their
// credit returned. Credits owed to the mesh are paid one pulse per cycle,
// starting with the initial grant when active rises.
module iocu_steer
  import iocu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    early_rst_n,
  input  logic                    active,

  // mesh ports
  input  logic                    mesh_rsp_valid,
  output logic                    mesh_rsp_credit,
  input  logic [11:0]             mesh_rsp_header,
  input  logic [511:0]            mesh_rsp_data,
  input  logic                    mesh_snp_valid,
  output logic                    mesh_snp_credit,
  input  logic [12:0]             mesh_snp_header,
  input  logic                    mesh_fill_valid,
  output logic                    mesh_fill_credit,
  input  logic [45:0]             mesh_fill_header,

  // requests taken by the mesh
  input  logic                    issue_valid,
  input  logic [TAG_W-1:0]        issue_tag,

  // to the slices
  output logic [SLICES-1:0]       snp_valid,
  output logic [3:0]              snp_cluster,
  output logic [ENTRY_W-1:0]      snp_entry,
  output logic [SLICES-1:0]       fill_valid,
  output logic [3:0]              fill_cluster,
  output logic [LINE_W-1:0]       fill_line,
  output logic [SLICES-1:0]       rret_valid,
  output logic [TAG_W-1:0]        rret_tag,
  input  logic [SLICES-1:0]       done_fill,

  // read data to the response merge, from the response register
  output logic                    read_write,
  output logic                    read_push,
  output logic [TAG_W-1:0]        read_tag,
  output logic [1:0]              read_status,
  output logic [511:0]            read_data,
  input  logic                    read_free
);

  logic                   active_before;
  logic                   activate;

  logic                   rsp_valid_q;
  logic [11:0]            rsp_header_q;
  logic [511:0]           rsp_data_q;
  logic                   rsp_slot_free;
  logic [TAG_W-1:0]       rsp_tag;
  logic [1:0]             rsp_slice;
  logic                   rsp_known;
  logic                   rsp_ack;
  logic [(1 << TAG_W)-1:0] outstanding;

  logic [SLICES-1:0]      done_fill_seen;
  logic [2:0]             rsp_owed;
  logic [2:0]             snp_owed;
  logic [2:0]             fill_owed;
  logic [2:0]             rsp_returns;
  logic [2:0]             rsp_total;
  logic [2:0]             snp_total;
  logic [2:0]             fill_total;
  logic [2:0]             fill_returns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_before <= 1'b0;
    end else begin
      active_before <= active;
    end
  end

  assign activate = active & ~active_before;

  // snoop responses and fill requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= '0;
      fill_valid <= '0;
      done_fill_seen <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        snp_valid[k] <= active & mesh_snp_valid & (mesh_snp_header[5:4] == k[1:0]);
        fill_valid[k] <= active & mesh_fill_valid & (mesh_fill_header[5:4] == k[1:0]);
      end
      done_fill_seen <= done_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_snp_valid) begin
      snp_cluster <= mesh_snp_header[3:0];
      snp_entry <= mesh_snp_header[12:6];
    end
    if (mesh_fill_valid) begin
      fill_cluster <= mesh_fill_header[3:0];
      fill_line <= mesh_fill_header[45:4];
    end
  end

  // The response register takes every response at the port with no logic
  // on the way, so no port path meets the 128-way tag lookup. Its header
  // and data load in every cycle and count only with its valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= active & mesh_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_header_q <= mesh_rsp_header;
    rsp_data_q <= mesh_rsp_data;
  end

  // A registered response is checked against the outstanding tags. Read
  // data goes on to the merge, which sends it or keeps it in its FIFO, and
  // acknowledgements go on to their slice in the next cycle.
  assign rsp_tag = rsp_header_q[6:0];
  assign rsp_slice = rsp_header_q[8:7];
  assign rsp_known = active & rsp_valid_q & outstanding[rsp_tag];
  assign rsp_ack = rsp_known & rsp_header_q[9];

  assign read_write = active & rsp_valid_q & ~rsp_header_q[9];
  assign read_push = rsp_known & ~rsp_header_q[9];
  assign read_tag = rsp_tag;
  assign read_status = rsp_header_q[11:10];
  assign read_data = rsp_data_q;

  // acknowledgements and dropped responses free their slot at once
  assign rsp_slot_free = active & rsp_valid_q & ~read_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rret_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        rret_valid[k] <= rsp_ack & (rsp_slice == k[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid_q) begin
      rret_tag <= rsp_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int t = 0; t < (1 << TAG_W); t++) begin
        if (issue_valid && issue_tag == t[TAG_W-1:0]) begin
          outstanding[t] <= 1'b1;
        end else if (active && rsp_valid_q && rsp_tag == t[TAG_W-1:0]) begin
          // Clearing a tag that is not outstanding changes nothing, so the
          // clear does not wait for the 128-way lookup behind rsp_known.
          outstanding[t] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    rsp_returns = 3'(rsp_slot_free) + 3'(read_free);
    fill_returns = '0;
    for (int k = 0; k < SLICES; k++) begin
      fill_returns = fill_returns + 3'(done_fill_seen[k]);
    end
  end

  // A credit returned in one cycle is granted in the next, and the
  // initial grant starts in the cycle after active rises.
  always_comb begin
    rsp_total = rsp_owed + rsp_returns + (activate ? 3'(RSP_CREDITS) : 3'd0);
    snp_total = snp_owed + 3'(snp_valid != '0) + (activate ? 3'(SNP_CREDITS) : 3'd0);
    fill_total = fill_owed + fill_returns + (activate ? 3'(FILL_CREDITS) : 3'd0);
  end

  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n || !active) begin
      rsp_owed <= '0;
      snp_owed <= '0;
      fill_owed <= '0;
      mesh_rsp_credit <= 1'b0;
      mesh_snp_credit <= 1'b0;
      mesh_fill_credit <= 1'b0;
    end else begin
      rsp_owed <= rsp_total - 3'(rsp_total != '0);
      snp_owed <= snp_total - 3'(snp_total != '0);
      fill_owed <= fill_total - 3'(fill_total != '0);
      mesh_rsp_credit <= rsp_total != '0;
      mesh_snp_credit <= snp_total != '0;
      mesh_fill_credit <= fill_total != '0;
    end
  end

endmodule
