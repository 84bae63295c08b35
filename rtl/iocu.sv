// Kongur-IOCU top level: inbound port and mode select, credit counters,
// mode scoring and CSRs, response merge, north arbiter, link stations,
// reset distribution, and the five hardened partitions.
module iocu
  import iocu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // south: requests from the root complex
  input  logic                rc_req_valid,
  output logic                rc_req_ready,
  input  logic [63:0]         rc_req_header,
  input  logic [63:0]         rc_req_be,
  input  logic [511:0]        rc_req_data,

  // south: completions to the root complex
  output logic                rc_cpl_valid,
  input  logic                rc_cpl_ready,
  output logic [15:0]         rc_cpl_header,
  output logic [511:0]        rc_cpl_data,
  output logic                rc_active,

  // north: memory requests (credited)
  output logic                mesh_req_valid,
  input  logic                mesh_req_credit,
  output logic [53:0]         mesh_req_header,
  output logic [63:0]         mesh_req_be,
  output logic [511:0]        mesh_req_data,

  // north: invalidates and fill grants (credited)
  output logic                mesh_inv_valid,
  input  logic                mesh_inv_credit,
  output logic [68:0]         mesh_inv_header,

  // north: read data and write acknowledgements (credited)
  input  logic                mesh_rsp_valid,
  output logic                mesh_rsp_credit,
  input  logic [11:0]         mesh_rsp_header,
  input  logic [511:0]        mesh_rsp_data,

  // north: snoop responses (credited)
  input  logic                mesh_snp_valid,
  output logic                mesh_snp_credit,
  input  logic [12:0]         mesh_snp_header,

  // north: fill requests (credited)
  input  logic                mesh_fill_valid,
  output logic                mesh_fill_credit,
  input  logic [45:0]         mesh_fill_header,

  output logic                mesh_active,

  // west: APB
  input  logic                apb_pclk,
  input  logic                apb_presetn,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // pass-through link, west to east
  input  logic                link_w2e_in_valid,
  output logic                link_w2e_in_ready,
  input  logic [279:0]        link_w2e_in_data,
  output logic                link_w2e_out_valid,
  input  logic                link_w2e_out_ready,
  output logic [279:0]        link_w2e_out_data,

  // pass-through link, east to west
  input  logic                link_e2w_in_valid,
  output logic                link_e2w_in_ready,
  input  logic [279:0]        link_e2w_in_data,
  output logic                link_e2w_out_valid,
  input  logic                link_e2w_out_ready,
  output logic [279:0]        link_e2w_out_data,

  input  logic                link_rst_n,

  output logic                err_irq,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
