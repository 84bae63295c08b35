// APB to CSR bridge across apb_pclk and clk. The APB side copies the
// access into holding registers and raises a request, the clk side performs
// it once and raises the acknowledge, and each passes a two-flop
// synchronizer. Read data waits in a register that no reset clears, so it is
// stable while the acknowledge is high. After a clk reset, alive stays low
// until the clk side has settled and seen the request low, so the APB side
// always learns of the reset and answers with pslverr, and no request from
// before the reset is performed.
module iocu_apb_bridge (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        csr_valid,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CHECK,
    DRAIN
  } bridge_state_t;

  localparam int SETTLE_CYCLES = 16;

  bridge_state_t state;
  logic          request;
  logic          acknowledge;
  logic          acknowledge_apb;
  logic          request_clk;
  logic          alive;
  logic          alive_apb;
  logic          start;
  logic [4:0]    settle_count;
  logic          settled;

  logic [11:0]   hold_addr;
  logic          hold_write;
  logic [31:0]   hold_wdata;
  logic [31:0]   result_data;
  logic          result_error;

  // APB side
  // The two synchronizers from the clk side are not reset by apb_rst_n. After an APB reset
  // they must show the clk side as it is, or the first access would be answered with
  // pslverr while the clk side is alive, or would take a stale acknowledge.
  iocu_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  iocu_sync u_alive_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (alive),
    .q     (alive_apb)
  );

  assign start = apb_psel & apb_penable & ~apb_pready & (state == IDLE) & ~acknowledge_apb;

  // Holding registers have no reset, so an APB reset in mid-handshake
  // cannot change what the clk side is sampling.
  always_ff @(posedge apb_pclk) begin
    if (start && alive_apb) begin
      hold_addr <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !alive_apb) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (start) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        // A clk reset that cleared the acknowledge after this side sampled it
        // reaches alive_apb up to one cycle later, so the answer waits one
        // cycle in CHECK with the request still high.
        WAIT: begin
          if (!alive_apb) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            request <= 1'b0;
            state <= DRAIN;
          end else if (acknowledge_apb) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          apb_pready <= 1'b1;
          apb_pslverr <= result_error | ~alive_apb;
          apb_prdata <= alive_apb ? result_data : '0;
          request <= 1'b0;
          state <= DRAIN;
        end
        default: begin
          if (!acknowledge_apb) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // clk side
  iocu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  // After a reset, alive stays low for 16 cycles and then until the request
  // is low. With the 8 cycles of the shortest reset, the 16 outlast the two
  // apb_pclk cycles from a setup phase to its request and the APB side's
  // synchronizer, so an access cut by rst_n never finds alive high again.
  // The APB side lowers a request only when it answers the access.
  assign settled = settle_count == 5'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= 1'b0;
      acknowledge <= 1'b0;
      csr_valid <= 1'b0;
      settle_count <= '0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      alive <= alive | (settled & ~request_clk);
      csr_valid <= alive & request_clk & ~acknowledge & ~csr_valid;
      if (csr_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign csr_write = hold_write;
  assign csr_addr = hold_addr;
  assign csr_wdata = hold_wdata;

  // not cleared by rst_n: read data must hold across a clk reset
  always_ff @(posedge clk) begin
    if (csr_valid) begin
      result_data <= csr_rdata;
      result_error <= csr_error;
    end
  end

endmodule
