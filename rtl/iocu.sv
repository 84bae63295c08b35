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

  // reset
  logic                              early_rst_n;
  logic                              top_rst_n;
  logic [SLICES-1:0]                 slice_rst_n;
  logic                              order_rst_n;
  logic                              apb_rst_n;
  logic                              active;
  logic                              init_done_all;

  // inbound register
  logic                              in_valid;
  logic [63:0]                       in_header;
  logic [63:0]                       in_be;
  logic [511:0]                      in_data;
  logic [1:0]                        in_mode;
  logic [STAMP_W-1:0]                in_stamp;
  logic                              in_ordered;
  logic [SLICES-1:0]                 in_slice_valid;
  logic [STAMP_W-1:0]                stamp_now;
  logic [DOMAINS-1:0][1:0]           domain_mode;

  // ordering engine
  logic [SLICES-1:0]                 disp_valid;
  logic [TAG_W-1:0]                  disp_tag;
  logic [LINE_W-1:0]                 disp_line;
  logic                              disp_write;
  logic                              disp_ordered;
  logic [1:0]                        disp_mode;
  logic [2:0]                        disp_domain;
  logic [STAMP_W-1:0]                disp_stamp;
  logic [63:0]                       disp_be;
  logic [SLICES-1:0]                 disp_hold;
  logic                              ret_valid;
  logic [TAG_W-1:0]                  ret_tag;
  logic                              done_order_free;
  logic                              done_bypass_free;

  // slices
  logic [SLICES-1:0]                 snp_valid;
  logic [3:0]                        snp_cluster;
  logic [ENTRY_W-1:0]                snp_entry;
  logic [SLICES-1:0]                 fill_valid;
  logic [3:0]                        fill_cluster;
  logic [LINE_W-1:0]                 fill_line;
  logic [SLICES-1:0]                 rret_valid;
  logic [TAG_W-1:0]                  rret_tag;
  logic [SLICES-1:0]                 mreq_valid;
  logic [SLICES-1:0]                 mreq_ordered;
  logic [SLICES-1:0][TAG_W-1:0]      mreq_tag;
  logic [SLICES-1:0][LINE_W-1:0]     mreq_line;
  logic [SLICES-1:0]                 mreq_write;
  logic [SLICES-1:0][1:0]            mreq_hint;
  logic [SLICES-1:0][63:0]           mreq_be;
  logic [SLICES-1:0][511:0]          mreq_data;
  logic [SLICES-1:0][1:0]            mreq_ord_ready;
  logic [SLICES-1:0]                 mreq_taken;
  logic [SLICES-1:0]                 mreq_release;
  logic [SLICES-1:0]                 inv_valid;
  logic [SLICES-1:0][1:0]            inv_kind;
  logic [SLICES-1:0][CLUSTERS-1:0]   inv_mask;
  logic [SLICES-1:0][LINE_W-1:0]     inv_line;
  logic [SLICES-1:0][ENTRY_W-1:0]    inv_entry;
  logic [SLICES-1:0]                 inv_ontime;
  logic [SLICES-1:0][STAMP_W-1:0]    inv_stamp;
  logic [SLICES-1:0]                 inv_taken;
  logic [SLICES-1:0]                 inv_credit;
  logic [SLICES-1:0]                 done_line;
  logic [SLICES-1:0][2:0]            done_line_domain;
  logic [SLICES-1:0]                 done_cpl_valid;
  logic [SLICES-1:0][TAG_W-1:0]      done_cpl_tag;
  logic [SLICES-1:0]                 done_cpl_credit;
  logic [SLICES-1:0]                 done_fill;
  logic [SLICES-1:0]                 cfg_inject_valid;
  logic [1:0]                        cfg_inject_way;
  logic                              cfg_inject_double;
  logic [SLICES-1:0]                 cfg_flush_valid;
  logic [7:0]                        cfg_flush_set;
  logic [SLICES-1:0]                 evt_lookup;
  logic [SLICES-1:0][2:0]            evt_lookup_domain;
  logic [SLICES-1:0]                 evt_lookup_miss;
  logic [SLICES-1:0]                 evt_corrected;
  logic [SLICES-1:0]                 evt_uncorrectable;
  logic [SLICES-1:0]                 evt_init_done;

  logic [SLICES:0][PART_SCAN_CHAINS-1:0] partition_scan_out;

  // steering, merge, CSRs
  logic                              read_write;
  logic                              read_push;
  logic [TAG_W-1:0]                  read_tag;
  logic [1:0]                        read_status;
  logic [511:0]                      read_data;
  logic                              read_free;
  logic                              csr_valid;
  logic                              csr_write;
  logic [11:0]                       csr_addr;
  logic [31:0]                       csr_wdata;
  logic [31:0]                       csr_rdata;
  logic                              csr_error;
  logic [4:0]                        epoch_exp;
  logic                              scoring_enable;
  logic [31:0]                       weights;
  logic [23:0]                       offsets;
  logic                              mode_write;
  logic [2:0]                        mode_write_domain;
  logic [1:0]                        mode_write_value;

  // scan chains are not stitched yet
  logic scan_unused;

  assign scan_unused = ^{scan_in, partition_scan_out};
  assign scan_out = '0;

  // reset distribution
  iocu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .early_rst_n (early_rst_n),
    .top_rst_n   (top_rst_n),
    .slice_rst_n (slice_rst_n),
    .order_rst_n (order_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  // Active falls at the first edge of a reset, from the synchronizer
  // itself, and rises once every slice has walked its directory.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      init_done_all <= 1'b0;
      active <= 1'b0;
    end else begin
      init_done_all <= &evt_init_done;
      active <= top_rst_n & init_done_all;
    end
  end

  assign rc_active = active;
  assign mesh_active = active;

  // inbound port
  iocu_inbound u_inbound (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .early_rst_n      (early_rst_n),
    .active           (active),
    .test_enable      (scan_en),
    .rc_req_valid     (rc_req_valid),
    .rc_req_ready     (rc_req_ready),
    .rc_req_header    (rc_req_header),
    .rc_req_be        (rc_req_be),
    .rc_req_data      (rc_req_data),
    .domain_mode      (domain_mode),
    .in_valid         (in_valid),
    .in_header        (in_header),
    .in_be            (in_be),
    .in_data          (in_data),
    .in_mode          (in_mode),
    .in_stamp         (in_stamp),
    .in_ordered       (in_ordered),
    .in_slice_valid   (in_slice_valid),
    .stamp_now        (stamp_now),
    .done_cpl         (done_cpl_valid),
    .done_order_free  (done_order_free),
    .done_bypass_free (done_bypass_free)
  );

  // ordering engine
  iocu_order u_order (
    .clk              (clk),
    .rst_n            (order_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          ('0),
    .scan_out         (partition_scan_out[SLICES]),
    .req_valid        (in_valid),
    .req_header       (in_header),
    .req_mode         (in_mode),
    .req_stamp        (in_stamp),
    .req_be           (in_be),
    .disp_valid       (disp_valid),
    .disp_tag         (disp_tag),
    .disp_line        (disp_line),
    .disp_write       (disp_write),
    .disp_ordered     (disp_ordered),
    .disp_mode        (disp_mode),
    .disp_domain      (disp_domain),
    .disp_stamp       (disp_stamp),
    .disp_be          (disp_be),
    .disp_hold        (disp_hold),
    .ret_valid        (ret_valid),
    .ret_tag          (ret_tag),
    .done_order_free  (done_order_free),
    .done_bypass_free (done_bypass_free)
  );

  // coherence slices
  iocu_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ('0),
    .scan_out          (partition_scan_out[0]),
    .wd_valid          (in_slice_valid[0]),
    .wd_tag            (in_header[HDR_TAG_LSB +: TAG_W]),
    .wd_write          (in_header[HDR_WRITE_BIT]),
    .wd_ordered        (in_ordered),
    .wd_domain         (in_header[HDR_DOMAIN_LSB +: 3]),
    .wd_data           (in_data),
    .disp_valid        (disp_valid[0]),
    .disp_tag          (disp_tag),
    .disp_line         (disp_line),
    .disp_write        (disp_write),
    .disp_ordered      (disp_ordered),
    .disp_mode         (disp_mode),
    .disp_domain       (disp_domain),
    .disp_stamp        (disp_stamp),
    .disp_be           (disp_be),
    .disp_hold         (disp_hold[0]),
    .snp_valid         (snp_valid[0]),
    .snp_cluster       (snp_cluster),
    .snp_entry         (snp_entry),
    .fill_valid        (fill_valid[0]),
    .fill_cluster      (fill_cluster),
    .fill_line         (fill_line),
    .rret_valid        (rret_valid[0]),
    .rret_tag          (rret_tag),
    .mreq_valid        (mreq_valid[0]),
    .mreq_ordered      (mreq_ordered[0]),
    .mreq_tag          (mreq_tag[0]),
    .mreq_line         (mreq_line[0]),
    .mreq_write        (mreq_write[0]),
    .mreq_hint         (mreq_hint[0]),
    .mreq_be           (mreq_be[0]),
    .mreq_data         (mreq_data[0]),
    .mreq_ord_ready    (mreq_ord_ready[0]),
    .mreq_taken        (mreq_taken[0]),
    .mreq_release      (mreq_release[0]),
    .inv_valid         (inv_valid[0]),
    .inv_kind          (inv_kind[0]),
    .inv_mask          (inv_mask[0]),
    .inv_line          (inv_line[0]),
    .inv_entry         (inv_entry[0]),
    .inv_ontime        (inv_ontime[0]),
    .inv_stamp         (inv_stamp[0]),
    .inv_taken         (inv_taken[0]),
    .inv_credit        (inv_credit[0]),
    .done_line         (done_line[0]),
    .done_line_domain  (done_line_domain[0]),
    .done_cpl_valid    (done_cpl_valid[0]),
    .done_cpl_tag      (done_cpl_tag[0]),
    .done_cpl_credit   (done_cpl_credit[0]),
    .done_fill         (done_fill[0]),
    .cfg_inject_valid  (cfg_inject_valid[0]),
    .cfg_inject_way    (cfg_inject_way),
    .cfg_inject_double (cfg_inject_double),
    .cfg_flush_valid   (cfg_flush_valid[0]),
    .cfg_flush_set     (cfg_flush_set),
    .evt_lookup        (evt_lookup[0]),
    .evt_lookup_domain (evt_lookup_domain[0]),
    .evt_lookup_miss   (evt_lookup_miss[0]),
    .evt_corrected     (evt_corrected[0]),
    .evt_uncorrectable (evt_uncorrectable[0]),
    .evt_init_done     (evt_init_done[0])
  );

  iocu_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ('0),
    .scan_out          (partition_scan_out[1]),
    .wd_valid          (in_slice_valid[1]),
    .wd_tag            (in_header[HDR_TAG_LSB +: TAG_W]),
    .wd_write          (in_header[HDR_WRITE_BIT]),
    .wd_ordered        (in_ordered),
    .wd_domain         (in_header[HDR_DOMAIN_LSB +: 3]),
    .wd_data           (in_data),
    .disp_valid        (disp_valid[1]),
    .disp_tag          (disp_tag),
    .disp_line         (disp_line),
    .disp_write        (disp_write),
    .disp_ordered      (disp_ordered),
    .disp_mode         (disp_mode),
    .disp_domain       (disp_domain),
    .disp_stamp        (disp_stamp),
    .disp_be           (disp_be),
    .disp_hold         (disp_hold[1]),
    .snp_valid         (snp_valid[1]),
    .snp_cluster       (snp_cluster),
    .snp_entry         (snp_entry),
    .fill_valid        (fill_valid[1]),
    .fill_cluster      (fill_cluster),
    .fill_line         (fill_line),
    .rret_valid        (rret_valid[1]),
    .rret_tag          (rret_tag),
    .mreq_valid        (mreq_valid[1]),
    .mreq_ordered      (mreq_ordered[1]),
    .mreq_tag          (mreq_tag[1]),
    .mreq_line         (mreq_line[1]),
    .mreq_write        (mreq_write[1]),
    .mreq_hint         (mreq_hint[1]),
    .mreq_be           (mreq_be[1]),
    .mreq_data         (mreq_data[1]),
    .mreq_ord_ready    (mreq_ord_ready[1]),
    .mreq_taken        (mreq_taken[1]),
    .mreq_release      (mreq_release[1]),
    .inv_valid         (inv_valid[1]),
    .inv_kind          (inv_kind[1]),
    .inv_mask          (inv_mask[1]),
    .inv_line          (inv_line[1]),
    .inv_entry         (inv_entry[1]),
    .inv_ontime        (inv_ontime[1]),
    .inv_stamp         (inv_stamp[1]),
    .inv_taken         (inv_taken[1]),
    .inv_credit        (inv_credit[1]),
    .done_line         (done_line[1]),
    .done_line_domain  (done_line_domain[1]),
    .done_cpl_valid    (done_cpl_valid[1]),
    .done_cpl_tag      (done_cpl_tag[1]),
    .done_cpl_credit   (done_cpl_credit[1]),
    .done_fill         (done_fill[1]),
    .cfg_inject_valid  (cfg_inject_valid[1]),
    .cfg_inject_way    (cfg_inject_way),
    .cfg_inject_double (cfg_inject_double),
    .cfg_flush_valid   (cfg_flush_valid[1]),
    .cfg_flush_set     (cfg_flush_set),
    .evt_lookup        (evt_lookup[1]),
    .evt_lookup_domain (evt_lookup_domain[1]),
    .evt_lookup_miss   (evt_lookup_miss[1]),
    .evt_corrected     (evt_corrected[1]),
    .evt_uncorrectable (evt_uncorrectable[1]),
    .evt_init_done     (evt_init_done[1])
  );

  iocu_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ('0),
    .scan_out          (partition_scan_out[2]),
    .wd_valid          (in_slice_valid[2]),
    .wd_tag            (in_header[HDR_TAG_LSB +: TAG_W]),
    .wd_write          (in_header[HDR_WRITE_BIT]),
    .wd_ordered        (in_ordered),
    .wd_domain         (in_header[HDR_DOMAIN_LSB +: 3]),
    .wd_data           (in_data),
    .disp_valid        (disp_valid[2]),
    .disp_tag          (disp_tag),
    .disp_line         (disp_line),
    .disp_write        (disp_write),
    .disp_ordered      (disp_ordered),
    .disp_mode         (disp_mode),
    .disp_domain       (disp_domain),
    .disp_stamp        (disp_stamp),
    .disp_be           (disp_be),
    .disp_hold         (disp_hold[2]),
    .snp_valid         (snp_valid[2]),
    .snp_cluster       (snp_cluster),
    .snp_entry         (snp_entry),
    .fill_valid        (fill_valid[2]),
    .fill_cluster      (fill_cluster),
    .fill_line         (fill_line),
    .rret_valid        (rret_valid[2]),
    .rret_tag          (rret_tag),
    .mreq_valid        (mreq_valid[2]),
    .mreq_ordered      (mreq_ordered[2]),
    .mreq_tag          (mreq_tag[2]),
    .mreq_line         (mreq_line[2]),
    .mreq_write        (mreq_write[2]),
    .mreq_hint         (mreq_hint[2]),
    .mreq_be           (mreq_be[2]),
    .mreq_data         (mreq_data[2]),
    .mreq_ord_ready    (mreq_ord_ready[2]),
    .mreq_taken        (mreq_taken[2]),
    .mreq_release      (mreq_release[2]),
    .inv_valid         (inv_valid[2]),
    .inv_kind          (inv_kind[2]),
    .inv_mask          (inv_mask[2]),
    .inv_line          (inv_line[2]),
    .inv_entry         (inv_entry[2]),
    .inv_ontime        (inv_ontime[2]),
    .inv_stamp         (inv_stamp[2]),
    .inv_taken         (inv_taken[2]),
    .inv_credit        (inv_credit[2]),
    .done_line         (done_line[2]),
    .done_line_domain  (done_line_domain[2]),
    .done_cpl_valid    (done_cpl_valid[2]),
    .done_cpl_tag      (done_cpl_tag[2]),
    .done_cpl_credit   (done_cpl_credit[2]),
    .done_fill         (done_fill[2]),
    .cfg_inject_valid  (cfg_inject_valid[2]),
    .cfg_inject_way    (cfg_inject_way),
    .cfg_inject_double (cfg_inject_double),
    .cfg_flush_valid   (cfg_flush_valid[2]),
    .cfg_flush_set     (cfg_flush_set),
    .evt_lookup        (evt_lookup[2]),
    .evt_lookup_domain (evt_lookup_domain[2]),
    .evt_lookup_miss   (evt_lookup_miss[2]),
    .evt_corrected     (evt_corrected[2]),
    .evt_uncorrectable (evt_uncorrectable[2]),
    .evt_init_done     (evt_init_done[2])
  );

  iocu_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           ('0),
    .scan_out          (partition_scan_out[3]),
    .wd_valid          (in_slice_valid[3]),
    .wd_tag            (in_header[HDR_TAG_LSB +: TAG_W]),
    .wd_write          (in_header[HDR_WRITE_BIT]),
    .wd_ordered        (in_ordered),
    .wd_domain         (in_header[HDR_DOMAIN_LSB +: 3]),
    .wd_data           (in_data),
    .disp_valid        (disp_valid[3]),
    .disp_tag          (disp_tag),
    .disp_line         (disp_line),
    .disp_write        (disp_write),
    .disp_ordered      (disp_ordered),
    .disp_mode         (disp_mode),
    .disp_domain       (disp_domain),
    .disp_stamp        (disp_stamp),
    .disp_be           (disp_be),
    .disp_hold         (disp_hold[3]),
    .snp_valid         (snp_valid[3]),
    .snp_cluster       (snp_cluster),
    .snp_entry         (snp_entry),
    .fill_valid        (fill_valid[3]),
    .fill_cluster      (fill_cluster),
    .fill_line         (fill_line),
    .rret_valid        (rret_valid[3]),
    .rret_tag          (rret_tag),
    .mreq_valid        (mreq_valid[3]),
    .mreq_ordered      (mreq_ordered[3]),
    .mreq_tag          (mreq_tag[3]),
    .mreq_line         (mreq_line[3]),
    .mreq_write        (mreq_write[3]),
    .mreq_hint         (mreq_hint[3]),
    .mreq_be           (mreq_be[3]),
    .mreq_data         (mreq_data[3]),
    .mreq_ord_ready    (mreq_ord_ready[3]),
    .mreq_taken        (mreq_taken[3]),
    .mreq_release      (mreq_release[3]),
    .inv_valid         (inv_valid[3]),
    .inv_kind          (inv_kind[3]),
    .inv_mask          (inv_mask[3]),
    .inv_line          (inv_line[3]),
    .inv_entry         (inv_entry[3]),
    .inv_ontime        (inv_ontime[3]),
    .inv_stamp         (inv_stamp[3]),
    .inv_taken         (inv_taken[3]),
    .inv_credit        (inv_credit[3]),
    .done_line         (done_line[3]),
    .done_line_domain  (done_line_domain[3]),
    .done_cpl_valid    (done_cpl_valid[3]),
    .done_cpl_tag      (done_cpl_tag[3]),
    .done_cpl_credit   (done_cpl_credit[3]),
    .done_fill         (done_fill[3]),
    .cfg_inject_valid  (cfg_inject_valid[3]),
    .cfg_inject_way    (cfg_inject_way),
    .cfg_inject_double (cfg_inject_double),
    .cfg_flush_valid   (cfg_flush_valid[3]),
    .cfg_flush_set     (cfg_flush_set),
    .evt_lookup        (evt_lookup[3]),
    .evt_lookup_domain (evt_lookup_domain[3]),
    .evt_lookup_miss   (evt_lookup_miss[3]),
    .evt_corrected     (evt_corrected[3]),
    .evt_uncorrectable (evt_uncorrectable[3]),
    .evt_init_done     (evt_init_done[3])
  );

  // north arbiter
  iocu_north u_north (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .early_rst_n        (early_rst_n),
    .active             (active),
    .test_enable        (scan_en),
    .stamp_now          (stamp_now),
    .release_push       (in_valid & in_ordered),
    .release_push_slice (in_header[HDR_LINE_LSB +: 2]),
    .mreq_valid         (mreq_valid),
    .mreq_ordered       (mreq_ordered),
    .mreq_tag           (mreq_tag),
    .mreq_line          (mreq_line),
    .mreq_write         (mreq_write),
    .mreq_hint          (mreq_hint),
    .mreq_be            (mreq_be),
    .mreq_data          (mreq_data),
    .mreq_ord_ready     (mreq_ord_ready),
    .mreq_taken         (mreq_taken),
    .mreq_release       (mreq_release),
    .inv_valid          (inv_valid),
    .inv_kind           (inv_kind),
    .inv_mask           (inv_mask),
    .inv_line           (inv_line),
    .inv_entry          (inv_entry),
    .inv_ontime         (inv_ontime),
    .inv_stamp          (inv_stamp),
    .inv_taken          (inv_taken),
    .inv_credit         (inv_credit),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_credit    (mesh_req_credit),
    .mesh_req_header    (mesh_req_header),
    .mesh_req_be        (mesh_req_be),
    .mesh_req_data      (mesh_req_data),
    .mesh_inv_valid     (mesh_inv_valid),
    .mesh_inv_credit    (mesh_inv_credit),
    .mesh_inv_header    (mesh_inv_header),
    .ret_valid          (ret_valid),
    .ret_tag            (ret_tag)
  );

  // inbound steering
  iocu_steer u_steer (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .early_rst_n      (early_rst_n),
    .active           (active),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_rsp_header  (mesh_rsp_header),
    .mesh_rsp_data    (mesh_rsp_data),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_snp_header  (mesh_snp_header),
    .mesh_fill_valid  (mesh_fill_valid),
    .mesh_fill_credit (mesh_fill_credit),
    .mesh_fill_header (mesh_fill_header),
    .issue_valid      (mesh_req_valid),
    .issue_tag        (mesh_req_header[50:44]),
    .snp_valid        (snp_valid),
    .snp_cluster      (snp_cluster),
    .snp_entry        (snp_entry),
    .fill_valid       (fill_valid),
    .fill_cluster     (fill_cluster),
    .fill_line        (fill_line),
    .rret_valid       (rret_valid),
    .rret_tag         (rret_tag),
    .done_fill        (done_fill),
    .read_write       (read_write),
    .read_push        (read_push),
    .read_tag         (read_tag),
    .read_status      (read_status),
    .read_data        (read_data),
    .read_free        (read_free)
  );

  // response merge
  iocu_merge u_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .early_rst_n     (early_rst_n),
    .active          (active),
    .test_enable     (scan_en),
    .read_write      (read_write),
    .read_push       (read_push),
    .read_tag        (read_tag),
    .read_status     (read_status),
    .read_data       (read_data),
    .read_free       (read_free),
    .done_cpl_valid  (done_cpl_valid),
    .done_cpl_tag    (done_cpl_tag),
    .done_cpl_credit (done_cpl_credit),
    .rc_cpl_valid    (rc_cpl_valid),
    .rc_cpl_ready    (rc_cpl_ready),
    .rc_cpl_header   (rc_cpl_header),
    .rc_cpl_data     (rc_cpl_data)
  );

  // APB bridge and registers
  iocu_apb_bridge u_apb_bridge (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (top_rst_n),
    .csr_valid   (csr_valid),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error)
  );

  iocu_csr u_csr (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .csr_error         (csr_error),
    .epoch_exp         (epoch_exp),
    .scoring_enable    (scoring_enable),
    .weights           (weights),
    .offsets           (offsets),
    .domain_mode       (domain_mode),
    .mode_write        (mode_write),
    .mode_write_domain (mode_write_domain),
    .mode_write_value  (mode_write_value),
    .init_done         (init_done_all),
    .evt_corrected     (evt_corrected),
    .evt_uncorrectable (evt_uncorrectable),
    .err_irq           (err_irq),
    .cfg_inject_valid  (cfg_inject_valid),
    .cfg_inject_way    (cfg_inject_way),
    .cfg_inject_double (cfg_inject_double),
    .cfg_flush_valid   (cfg_flush_valid),
    .cfg_flush_set     (cfg_flush_set)
  );

  // mode scoring
  iocu_scoring u_scoring (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .test_enable       (scan_en),
    .epoch_exp         (epoch_exp),
    .enable            (scoring_enable),
    .weights           (weights),
    .offsets           (offsets),
    .domain_mode       (domain_mode),
    .mode_write        (mode_write),
    .mode_write_domain (mode_write_domain),
    .mode_write_value  (mode_write_value),
    .accept            (in_valid),
    .accept_write      (in_header[HDR_WRITE_BIT]),
    .accept_domain     (in_header[HDR_DOMAIN_LSB +: 3]),
    .done_line         (done_line),
    .done_line_domain  (done_line_domain),
    .evt_lookup        (evt_lookup),
    .evt_lookup_domain (evt_lookup_domain),
    .evt_lookup_miss   (evt_lookup_miss)
  );

  // pass-through link stations
  iocu_station #(
    .WIDTH (LINK_W)
  ) u_station_w2e (
    .clk         (clk),
    .link_rst_n  (link_rst_n),
    .test_enable (scan_en),
    .in_valid    (link_w2e_in_valid),
    .in_ready    (link_w2e_in_ready),
    .in_data     (link_w2e_in_data),
    .out_valid   (link_w2e_out_valid),
    .out_ready   (link_w2e_out_ready),
    .out_data    (link_w2e_out_data)
  );

  iocu_station #(
    .WIDTH (LINK_W)
  ) u_station_e2w (
    .clk         (clk),
    .link_rst_n  (link_rst_n),
    .test_enable (scan_en),
    .in_valid    (link_e2w_in_valid),
    .in_ready    (link_e2w_in_ready),
    .in_data     (link_e2w_in_data),
    .out_valid   (link_e2w_out_valid),
    .out_ready   (link_e2w_out_ready),
    .out_data    (link_e2w_out_data)
  );

endmodule
