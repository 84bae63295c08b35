// Coherence slice: write buffer, snoop-filter directory, pending table,
// fill handling, invalidate and grant generation, memory requests. Every
// input is registered at the boundary, apart from the set index that the
// directory ways take from disp_line, and every output comes from a flop.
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
  output logic [1:0]          mreq_ord_ready,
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


  logic                        phase;
  logic [STAMP_W-1:0]          stamp_now;
  logic                        init_done;

  // dispatch register
  logic                        dispatch_valid;
  logic [TAG_W-1:0]            dispatch_tag;
  logic [LINE_W-1:0]           dispatch_line;
  logic [LINE_W-1:0]           dispatch_search;
  logic                        dispatch_write;
  logic                        dispatch_ordered;
  logic [1:0]                  dispatch_mode;
  logic [2:0]                  dispatch_domain;
  logic [STAMP_W-1:0]          dispatch_stamp;
  logic                        dispatch_row_hit;
  logic [5:0]                  dispatch_row;
  logic                        be_valid;
  logic [5:0]                  be_row;
  logic [63:0]                 be_value;

  // steered inputs
  logic                        snoop_valid;
  logic [3:0]                  snoop_cluster;
  logic [ENTRY_W-1:0]          snoop_entry;
  logic                        ack_valid;
  logic [TAG_W-1:0]            ack_tag;
  logic [WB_LINES-1:0]         ack_search;
  logic                        ack_stage_valid;
  logic [TAG_W-1:0]            ack_stage_tag;
  logic [WB_LINES-1:0]         ack_stage_match;
  logic                        fill_seen;
  logic [3:0]                  fill_seen_cluster;
  logic [LINE_W-1:0]           fill_seen_line;
  logic                        flush_pending;
  logic [7:0]                  flush_pending_set;
  logic                        flush_taken;

  // between the units
  logic                        arrival_valid;
  logic [TAG_W-1:0]            arrival_tag;
  logic                        arrival_write;
  logic                        arrival_ordered;
  logic [5:0]                  arrival_line;
  logic                        buffer_read;
  logic [5:0]                  buffer_line;
  logic                        buffer_accept;
  logic [511:0]                buffer_data;
  logic                        free_valid;
  logic [5:0]                  free_line;
  logic [WB_LINES-1:0][TAG_W-1:0] line_tag;
  logic [5:0]                  be_line;
  logic [63:0]                 be_read;
  logic                        fill_head_valid;
  logic [3:0]                  fill_head_cluster;
  logic [LINE_W-1:0]           fill_head_line;
  logic                        fill_pop;
  logic                        read_valid;
  logic [7:0]                  read_set;
  logic [3:0]                  write_ways;
  logic [7:0]                  write_set;
  logic [3:0][55:0]            write_entry;
  logic [3:0][55:0]            way_entry;
  logic [3:0][55:0]            way_corrected;
  logic [3:0]                  way_correctable;
  logic [3:0]                  way_uncorrectable;
  logic [WB_LINES-1:0]         row_ready;
  logic [WB_LINES-1:0][LINE_W-1:0] row_line;
  logic [WB_LINES-1:0][1:0]    row_mode;
  logic [WB_LINES-1:0]         row_ordered;
  logic                        sent_valid;
  logic [5:0]                  sent_row;
  logic                        complete_valid;
  logic [TAG_W-1:0]            complete_tag;
  logic                        park_hold;

  // scan chains are stitched in the layout
  logic                        scan_unused;

  assign scan_unused = ^{scan_mode, scan_in};
  assign scan_out = '0;

  // phase and stamp, counted as in every other level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      stamp_now <= '0;
    end else begin
      phase <= ~phase;
      stamp_now <= stamp_now + 1'b1;
    end
  end

  // Dispatch register. The table search takes the line from a copy of its
  // own, so that the search does not share the fanout of the other users.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      dispatch_tag <= disp_tag;
      dispatch_line <= disp_line;
      dispatch_search <= disp_line;
      dispatch_write <= disp_write;
      dispatch_ordered <= disp_ordered;
      dispatch_mode <= disp_mode;
      dispatch_domain <= disp_domain;
      dispatch_stamp <= disp_stamp;
    end
  end

  // byte enables, one cycle behind their dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_valid <= 1'b0;
    end else begin
      be_valid <= dispatch_valid & dispatch_write & dispatch_row_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      be_row <= dispatch_row;
      be_value <= disp_be;
    end
  end

  // steered inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      ack_valid <= 1'b0;
      fill_seen <= 1'b0;
    end else begin
      snoop_valid <= snp_valid;
      ack_valid <= rret_valid;
      fill_seen <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_valid) begin
      snoop_cluster <= snp_cluster;
      snoop_entry <= snp_entry;
    end
    if (rret_valid) begin
      ack_tag <= rret_tag;
    end
    if (fill_valid) begin
      fill_seen_cluster <= fill_cluster;
      fill_seen_line <= fill_line;
    end
  end

  // The tag search of an acknowledgement gets a cycle of its own, because
  // the row update behind it is long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage_valid <= 1'b0;
    end else begin
      ack_stage_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_stage_tag <= ack_tag;
      ack_stage_match <= ack_search;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_pending_set <= '0;
    end else if (cfg_flush_valid) begin
      flush_pending <= 1'b1;
      flush_pending_set <= cfg_flush_set;
    end else if (flush_taken) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_hold <= 1'b0;
    end else begin
      disp_hold <= park_hold;
    end
  end

  // units
  iocu_slice_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .wd_valid         (wd_valid),
    .wd_tag           (wd_tag),
    .wd_write         (wd_write),
    .wd_ordered       (wd_ordered),
    .wd_domain        (wd_domain),
    .wd_data          (wd_data),
    .arrival_valid    (arrival_valid),
    .arrival_tag      (arrival_tag),
    .arrival_write    (arrival_write),
    .arrival_ordered  (arrival_ordered),
    .arrival_line     (arrival_line),
    .dispatch_tag     (dispatch_tag),
    .dispatch_hit     (dispatch_row_hit),
    .dispatch_line    (dispatch_row),
    .ack_tag          (ack_tag),
    .ack_match        (ack_search),
    .read_valid       (buffer_read),
    .read_line        (buffer_line),
    .read_accept      (buffer_accept),
    .read_data        (buffer_data),
    .free_valid       (free_valid),
    .free_line        (free_line),
    .done_line        (done_line),
    .done_line_domain (done_line_domain),
    .line_tag         (line_tag)
  );

  iocu_slice_enables u_enables (
    .clk         (clk),
    .test_enable (scan_en),
    .write_valid (be_valid),
    .write_line  (be_row),
    .write_be    (be_value),
    .read_line   (be_line),
    .read_be     (be_read)
  );

  iocu_slice_fill_queue u_fill_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (fill_seen),
    .push_cluster (fill_seen_cluster),
    .push_line    (fill_seen_line),
    .head_valid   (fill_head_valid),
    .head_cluster (fill_head_cluster),
    .head_line    (fill_head_line),
    .pop          (fill_pop),
    .done_fill    (done_fill)
  );

  iocu_slice_directory u_directory (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_set      (read_set),
    .write_ways    (write_ways),
    .write_set     (write_set),
    .write_entry   (write_entry),
    .inject_valid  (cfg_inject_valid),
    .inject_way    (cfg_inject_way),
    .inject_double (cfg_inject_double),
    .entry         (way_entry),
    .corrected     (way_corrected),
    .correctable   (way_correctable),
    .uncorrectable (way_uncorrectable),
    .init_done     (init_done)
  );

  assign evt_init_done = init_done;

  iocu_slice_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .phase             (phase),
    .stamp_now         (stamp_now),
    .init_done         (init_done),
    .disp_valid        (disp_valid),
    .disp_write        (disp_write),
    .disp_set          (disp_line[9:2]),
    .dispatch_valid    (dispatch_valid),
    .dispatch_write    (dispatch_write),
    .dispatch_ordered  (dispatch_ordered),
    .dispatch_line     (dispatch_line),
    .dispatch_search   (dispatch_search),
    .dispatch_mode     (dispatch_mode),
    .dispatch_domain   (dispatch_domain),
    .dispatch_stamp    (dispatch_stamp),
    .dispatch_row_hit  (dispatch_row_hit),
    .dispatch_row      (dispatch_row),
    .snoop_valid       (snoop_valid),
    .snoop_cluster     (snoop_cluster),
    .snoop_entry       (snoop_entry),
    .ack_valid         (ack_stage_valid),
    .ack_tag           (ack_stage_tag),
    .ack_match         (ack_stage_match),
    .fill_valid        (fill_head_valid),
    .fill_cluster      (fill_head_cluster),
    .fill_line         (fill_head_line),
    .fill_pop          (fill_pop),
    .flush_valid       (flush_pending),
    .flush_set         (flush_pending_set),
    .flush_taken       (flush_taken),
    .read_valid        (read_valid),
    .read_set          (read_set),
    .write_ways        (write_ways),
    .write_set         (write_set),
    .write_entry       (write_entry),
    .way_entry         (way_entry),
    .way_corrected     (way_corrected),
    .way_correctable   (way_correctable),
    .way_uncorrectable (way_uncorrectable),
    .row_ready         (row_ready),
    .row_line_out      (row_line),
    .row_mode_out      (row_mode),
    .row_ordered_out   (row_ordered),
    .sent_valid        (sent_valid),
    .sent_row          (sent_row),
    .free_valid        (free_valid),
    .free_line         (free_line),
    .complete_valid    (complete_valid),
    .complete_tag      (complete_tag),
    .inv_valid         (inv_valid),
    .inv_kind          (inv_kind),
    .inv_mask          (inv_mask),
    .inv_line          (inv_line),
    .inv_entry         (inv_entry),
    .inv_ontime        (inv_ontime),
    .inv_stamp         (inv_stamp),
    .inv_taken         (inv_taken),
    .inv_credit        (inv_credit),
    .park_hold         (park_hold),
    .evt_lookup        (evt_lookup),
    .evt_lookup_domain (evt_lookup_domain),
    .evt_lookup_miss   (evt_lookup_miss),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable)
  );

  iocu_slice_requests u_requests (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .arrival_valid    (arrival_valid),
    .arrival_tag      (arrival_tag),
    .arrival_write    (arrival_write),
    .arrival_ordered  (arrival_ordered),
    .arrival_line     (arrival_line),
    .dispatch_valid   (dispatch_valid),
    .dispatch_write   (dispatch_write),
    .dispatch_ordered (dispatch_ordered),
    .dispatch_tag     (dispatch_tag),
    .dispatch_line    (dispatch_line),
    .row_ready        (row_ready),
    .row_line         (row_line),
    .row_mode         (row_mode),
    .row_ordered      (row_ordered),
    .line_tag         (line_tag),
    .sent_valid       (sent_valid),
    .sent_row         (sent_row),
    .buffer_read      (buffer_read),
    .buffer_line      (buffer_line),
    .buffer_accept    (buffer_accept),
    .buffer_data      (buffer_data),
    .be_line          (be_line),
    .be               (be_read),
    .mreq_valid       (mreq_valid),
    .mreq_ordered     (mreq_ordered),
    .mreq_tag         (mreq_tag),
    .mreq_line        (mreq_line),
    .mreq_write       (mreq_write),
    .mreq_hint        (mreq_hint),
    .mreq_be          (mreq_be),
    .mreq_data        (mreq_data),
    .mreq_ord_ready   (mreq_ord_ready),
    .mreq_taken       (mreq_taken),
    .mreq_release     (mreq_release)
  );

  iocu_slice_completions u_completions (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .push            (complete_valid),
    .push_tag        (complete_tag),
    .done_cpl_credit (done_cpl_credit),
    .done_cpl_valid  (done_cpl_valid),
    .done_cpl_tag    (done_cpl_tag)
  );

endmodule
