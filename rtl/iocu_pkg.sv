package iocu_pkg;

  // request header fields (rc_req_header)
  localparam int LINE_W = 42;
  localparam int TAG_W = 7;
  localparam int HDR_LINE_LSB = 0;
  localparam int HDR_TAG_LSB = 42;
  localparam int HDR_TT_LSB = 49;
  localparam int HDR_DOMAIN_LSB = 51;
  localparam int HDR_RELAXED_BIT = 54;
  localparam int HDR_WRITE_BIT = 55;

  // coherence modes
  localparam logic [1:0] MODE_SOFTWARE = 2'd0;
  localparam logic [1:0] MODE_INVALIDATE = 2'd1;
  localparam logic [1:0] MODE_ALLOCATE = 2'd2;

  // memory request hints
  localparam logic [1:0] HINT_NONE = 2'd0;
  localparam logic [1:0] HINT_NO_ALLOCATE = 2'd1;
  localparam logic [1:0] HINT_ALLOCATE = 2'd2;

  // outbound invalidate channel message kinds
  localparam logic [1:0] INV_KIND_INVALIDATE = 2'd0;
  localparam logic [1:0] INV_KIND_GRANT = 2'd1;
  localparam logic [1:0] INV_KIND_GRANT_UNCACHED = 2'd2;

  // sizes
  localparam int SLICES = 4;
  localparam int DOMAINS = 8;
  localparam int CLUSTERS = 16;
  localparam int WB_LINES = 64;
  localparam int ENTRY_W = 7;
  localparam int STAMP_W = 4;
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;

endpackage
