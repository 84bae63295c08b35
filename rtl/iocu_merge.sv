// Response merge. Read data from the mesh and each slice's write
// completions wait in queues with one entry per credit, and one of them per
// cycle moves into the completion output register: read data first, then the
// slices round robin, except that a write completion goes first once read
// data has won three times in a row over it. Its credit returns as it leaves
// its queue. Read data comes from the steering's response register, and
// while the read FIFO is empty it may move on from there at once.
module iocu_merge
  import iocu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         early_rst_n,
  input  logic                         active,
  input  logic                         test_enable,

  // read data from the response register: every read is written, a known
  // one is kept
  input  logic                         read_write,
  input  logic                         read_push,
  input  logic [TAG_W-1:0]             read_tag,
  input  logic [1:0]                   read_status,
  input  logic [511:0]                 read_data,
  output logic                         read_free,

  // write completions from the slices
  input  logic [SLICES-1:0]            done_cpl_valid,
  input  logic [SLICES-1:0][TAG_W-1:0] done_cpl_tag,
  output logic [SLICES-1:0]            done_cpl_credit,

  // completion port
  output logic                         rc_cpl_valid,
  input  logic                         rc_cpl_ready,
  output logic [15:0]                  rc_cpl_header,
  output logic [511:0]                 rc_cpl_data
);

  localparam int SOURCES = SLICES + 1;
  localparam int FIFO_DEPTH = RSP_FIFO_DEPTH;

  // read FIFO
  logic [FIFO_DEPTH-1:0][511:0]           fifo_data;
  logic [FIFO_DEPTH-1:0][TAG_W-1:0]       fifo_tag;
  logic [FIFO_DEPTH-1:0][1:0]             fifo_status;
  logic [FIFO_DEPTH-1:0]                  fifo_clk;
  logic [2:0]                             fifo_write_ptr;
  logic [2:0]                             fifo_write_next;
  logic [2:0]                             fifo_read_ptr;
  logic                                   fifo_empty;

  // completion queues, two entries per slice
  logic [SLICES-1:0][1:0][TAG_W-1:0]      queue_tag;
  logic [SLICES-1:0]                      queue_write_ptr;
  logic [SLICES-1:0]                      queue_read_ptr;
  logic [SLICES-1:0][1:0]                 queue_count;
  logic [SLICES-1:0][1:0]                 credit_owed;
  logic [SLICES-1:0][1:0]                 credit_total;
  logic                                   started;

  logic [SOURCES-1:0]                     request;
  logic [SOURCES-1:0]                     choice;
  logic [SOURCES-1:0]                     grant;
  logic [2:0]                             last;
  logic [1:0]                             write_wait;
  logic                                   write_turn;
  logic                                   load;
  logic                                   send;
  logic [TAG_W-1:0]                       write_tag;
  logic [511:0]                           head_data;
  logic [TAG_W-1:0]                       head_tag;
  logic [1:0]                             head_status;
  logic                                   out_clk;

  // Read data is written at the free slot on arrival, and the slot is
  // taken only if the tag was known, so a dropped response is overwritten.
  // A known read that arrives at an empty FIFO is its head at once, so that
  // it can leave in its arrival cycle as it could from the FIFO.
  assign load = ~rc_cpl_valid | rc_cpl_ready;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic [511:0]     entry_data;
    logic [TAG_W-1:0] entry_tag;
    logic [1:0]       entry_status;

    iocu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_write & (fifo_write_ptr[1:0] == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry_data <= read_data;
      entry_tag <= read_tag;
      entry_status <= read_status;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_tag[i] = entry_tag;
    assign fifo_status[i] = entry_status;
  end

  assign fifo_write_next = fifo_write_ptr + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      // The pointers carry a wrap bit, so the FIFO holds data whenever they
      // differ. A count would add read_push and the grant in one adder,
      // behind the response's 128-way tag lookup, and read_push only loads
      // the write pointer's next value.
      if (read_push) begin
        fifo_write_ptr <= fifo_write_next;
      end
      fifo_read_ptr <= fifo_read_ptr + 3'(grant[0]);
    end
  end

  // completion queues
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (done_cpl_valid[k]) begin
        queue_tag[k][queue_write_ptr[k]] <= done_cpl_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        queue_write_ptr[k] <= queue_write_ptr[k] ^ done_cpl_valid[k];
        queue_read_ptr[k] <= queue_read_ptr[k] ^ grant[k + 1];
        queue_count[k] <= queue_count[k] + 2'(done_cpl_valid[k]) - 2'(grant[k + 1]);
      end
    end
  end

  // completion credits: two after reset, then one per completion sent
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_total[k] = credit_owed[k] + 2'(grant[k + 1])
                        + (started ? 2'd0 : 2'(CPL_CREDITS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      credit_owed <= '0;
      done_cpl_credit <= '0;
    end else begin
      started <= 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        credit_owed[k] <= credit_total[k] - 2'(credit_total[k] != '0);
        done_cpl_credit[k] <= credit_total[k] != '0;
      end
    end
  end

  // source requests
  assign fifo_empty = fifo_write_ptr == fifo_read_ptr;

  always_comb begin
    request[0] = ~fifo_empty | read_push;
    for (int k = 0; k < SLICES; k++) begin
      request[k + 1] = queue_count[k] != '0;
    end
  end

  // Read data goes first. A waiting read holds one of the four mesh_rsp_
  // credits, which go round in three cycles, so a read held for write
  // completions soon stalls the acknowledgements on mesh_rsp_ as well.
  // Without acknowledgements on mesh_rsp_, though, read data could win every
  // cycle, so a write completion takes its turn after three lost ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= '0;
    end else if (grant[SOURCES-1:1] != '0) begin
      write_wait <= '0;
    end else if (grant[0] && request[SOURCES-1:1] != '0) begin
      write_wait <= write_wait + 2'd1;
    end
  end

  assign write_turn = &write_wait;

  always_comb begin
    choice = '0;
    choice[0] = request[0] & ~write_turn;
    for (int step = 1; step <= SLICES; step++) begin
      for (int s = 1; s < SOURCES; s++) begin
        if (choice == '0 && request[s] && (int'(last) + step - 1) % SLICES + 1 == s) begin
          choice[s] = 1'b1;
        end
      end
    end
  end

  // The choice does not wait for the port's ready: only the grant does.
  // The output register loads only on a grant, and then the two are equal,
  // so the register's inputs take the choice and rc_cpl_ready stays off
  // their 528 select lines.
  assign grant = (load && active) ? choice : '0;

  assign send = grant != '0;

  // a read's response credit returns when it moves to the output register
  assign read_free = grant[0];

  always_comb begin
    write_tag = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (choice[k + 1]) begin
        write_tag = queue_tag[k][queue_read_ptr[k]];
      end
    end
  end

  assign head_data = fifo_empty ? read_data : fifo_data[fifo_read_ptr[1:0]];
  assign head_tag = fifo_empty ? read_tag : fifo_tag[fifo_read_ptr[1:0]];
  assign head_status = fifo_empty ? read_status : fifo_status[fifo_read_ptr[1:0]];

  // Completions stop as soon as rc_active falls, because that fall
  // cancels every tag in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_cpl_valid <= 1'b0;
      last <= 3'(SOURCES - 1);
    end else if (!early_rst_n || !active) begin
      rc_cpl_valid <= 1'b0;
    end else if (load) begin
      rc_cpl_valid <= send;
      for (int s = 1; s < SOURCES; s++) begin
        if (grant[s]) begin
          last <= 3'(s);
        end
      end
    end
  end

  iocu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (choice[0]) begin
      rc_cpl_header <= {6'd0, head_status, 1'b0, head_tag};
      rc_cpl_data <= head_data;
    end else begin
      rc_cpl_header <= {6'd0, 2'd0, 1'b1, write_tag};
      rc_cpl_data <= '0;
    end
  end

endmodule
