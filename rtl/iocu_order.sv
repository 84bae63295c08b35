// Ordering engine: order and bypass queues with address match and
// dependency pointers, header and byte-enable storage by tag, dispatch.
module iocu_order
  import iocu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // accepted requests, from the top's inbound register
  input  logic                req_valid,
  input  logic [63:0]         req_header,
  input  logic [1:0]          req_mode,
  input  logic [3:0]          req_stamp,
  input  logic [63:0]         req_be,

  // dispatch to the slices (disp_be follows one cycle after disp_valid)
  output logic [3:0]          disp_valid,
  output logic [6:0]          disp_tag,
  output logic [41:0]         disp_line,
  output logic                disp_write,
  output logic                disp_ordered,
  output logic [1:0]          disp_mode,
  output logic [2:0]          disp_domain,
  output logic [3:0]          disp_stamp,
  output logic [63:0]         disp_be,
  input  logic [3:0]          disp_hold,

  // retirement: the mesh accepted this tag's memory request
  input  logic                ret_valid,
  input  logic [6:0]          ret_tag,

  // freed queue entries, to the top's credit counters
  output logic                done_order_free,
  output logic                done_bypass_free
);

endmodule
