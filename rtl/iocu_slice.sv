// Coherence slice: write buffer, snoop-filter directory, pending table,
// fill handling, invalidate and grant generation, memory requests.
module iocu_slice
  import iocu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // write data and ordering order, from the top's inbound register
  input  logic                wd_valid,
  input  logic [6:0]          wd_tag,
  input  logic                wd_write,
  input  logic                wd_ordered,
  input  logic [2:0]          wd_domain,
  input  logic [511:0]        wd_data,

  // dispatch, from the ordering engine
  input  logic                disp_valid,
  input  logic [6:0]          disp_tag,
  input  logic [41:0]         disp_line,
  input  logic                disp_write,
  input  logic                disp_ordered,
  input  logic [1:0]          disp_mode,
  input  logic [2:0]          disp_domain,
  input  logic [3:0]          disp_stamp,
  input  logic [63:0]         disp_be,
  output logic                disp_hold,

  // snoop responses, fill requests and write acknowledgements, steered by the top
  input  logic                snp_valid,
  input  logic [3:0]          snp_cluster,
  input  logic [6:0]          snp_entry,
  input  logic                fill_valid,
  input  logic [3:0]          fill_cluster,
  input  logic [41:0]         fill_line,
  input  logic                rret_valid,
  input  logic [6:0]          rret_tag,

  // memory requests to the north arbiter
  output logic                mreq_valid,
  output logic                mreq_ordered,
  output logic [6:0]          mreq_tag,
  output logic [41:0]         mreq_line,
  output logic                mreq_write,
  output logic [1:0]          mreq_hint,
  output logic [63:0]         mreq_be,
  output logic [511:0]        mreq_data,
  output logic                mreq_ord_ready,
  input  logic                mreq_taken,
  input  logic                mreq_release,

  // invalidates and fill grants to the north arbiter
  output logic                inv_valid,
  output logic [1:0]          inv_kind,
  output logic [15:0]         inv_mask,
  output logic [41:0]         inv_line,
  output logic [6:0]          inv_entry,
  output logic                inv_ontime,
  output logic [3:0]          inv_stamp,
  input  logic                inv_taken,
  input  logic                inv_credit,

  // completions, freed lines and fill queue credits
  output logic                done_line,
  output logic [2:0]          done_line_domain,
  output logic                done_cpl_valid,
  output logic [6:0]          done_cpl_tag,
  input  logic                done_cpl_credit,
  output logic                done_fill,

  // configuration from the CSRs
  input  logic                cfg_inject_valid,
  input  logic [1:0]          cfg_inject_way,
  input  logic                cfg_inject_double,
  input  logic                cfg_flush_valid,
  input  logic [7:0]          cfg_flush_set,

  // scoring and error events
  output logic                evt_lookup,
  output logic [2:0]          evt_lookup_domain,
  output logic                evt_lookup_miss,
  output logic                evt_corrected,
  output logic                evt_uncorrectable,
  output logic                evt_init_done
);

endmodule
