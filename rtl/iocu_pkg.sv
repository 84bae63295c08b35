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

  // top sizes and credits
  // ORDER_QUEUE_DEPTH sizes both queues of the ordering engine, the slices'
  // ordered lists and read queues, the top's entry counters and the release
  // FIFO, and the testbench reads it too.
  localparam int ORDER_QUEUE_DEPTH = 36;
  localparam int READY_MARGIN = 3;
  localparam int MESH_CREDIT_W = 6;
  localparam int RSP_CREDITS = 4;
  localparam int SNP_CREDITS = 4;
  localparam int FILL_CREDITS = 4;
  localparam int CPL_CREDITS = 2;
  localparam int RSP_FIFO_DEPTH = 4;
  localparam int LINE_COUNT_W = 7;
  localparam int ENTRY_COUNT_W = $clog2(ORDER_QUEUE_DEPTH + 1);

  // one release FIFO entry per order-queue entry, rounded up to a power of two
  localparam int RELEASE_PTR_W = $clog2(ORDER_QUEUE_DEPTH);
  localparam int RELEASE_FIFO_DEPTH = 1 << RELEASE_PTR_W;

  // pass-through link flit
  localparam int LINK_W = 280;

  // CSR map (byte addresses)
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_EPOCH = 12'h004;
  localparam logic [11:0] CSR_CTRL = 12'h008;
  localparam logic [11:0] CSR_WEIGHTS = 12'h00C;
  localparam logic [11:0] CSR_OFFSETS = 12'h010;
  localparam logic [11:0] CSR_DOMAIN_MODE = 12'h020;
  localparam logic [11:0] CSR_ERR_STATUS = 12'h080;
  localparam logic [11:0] CSR_ERR_UNCORR_COUNT = 12'h084;
  localparam logic [11:0] CSR_ERR_CORR_COUNT = 12'h088;
  localparam logic [11:0] CSR_IRQ_ENABLE = 12'h08C;
  localparam logic [11:0] CSR_INJECT = 12'h090;
  localparam logic [11:0] CSR_FLUSH = 12'h094;
  localparam logic [11:0] CSR_STATUS = 12'h098;
  localparam logic [31:0] ID_VALUE = 32'h10C0_0001;

  // mode scoring
  localparam logic [4:0] EPOCH_MIN = 5'd8;
  localparam logic [4:0] EPOCH_MAX = 5'd20;
  localparam logic [4:0] EPOCH_RESET = 5'd12;
  localparam logic [31:0] WEIGHTS_RESET = 32'h4040_4040;
  localparam int LOOKUP_COUNT_W = 22;
  localparam int ACCEPT_COUNT_W = 21;
  localparam int OCCUPANCY_COUNT_W = 29;
  localparam int RATIO_W = 9;

endpackage
