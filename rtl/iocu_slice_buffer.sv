// Write buffer of the coherence slice: 64 lines of 512 bits in two memories
// side by side, with the tag of the write that owns each line. A write takes
// the lowest free line in the cycle after its wd_ register is loaded and is
// written there at once, because the top only accepts a write for a slice
// with a free line. The line is read once for the memory write, and freed
// with its pending row at the acknowledgement.
module iocu_slice_buffer
  import iocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 wd_valid,
  input  logic [TAG_W-1:0]     wd_tag,
  input  logic                 wd_write,
  input  logic                 wd_ordered,
  input  logic [2:0]           wd_domain,
  input  logic [511:0]         wd_data,

  // every request, in wd_ arrival order, one cycle after its wd_ register
  output logic                 arrival_valid,
  output logic [TAG_W-1:0]     arrival_tag,
  output logic                 arrival_write,
  output logic                 arrival_ordered,
  output logic [5:0]           arrival_line,

  // line of a write, found by tag
  input  logic [TAG_W-1:0]     dispatch_tag,
  output logic                 dispatch_hit,
  output logic [5:0]           dispatch_line,
  input  logic [TAG_W-1:0]     ack_tag,
  output logic [WB_LINES-1:0]  ack_match,

  // line read for a memory write; data follows one cycle after an accepted
  // read and stays until the next read
  input  logic                 read_valid,
  input  logic [5:0]           read_line,
  output logic                 read_accept,
  output logic [511:0]         read_data,

  input  logic                 free_valid,
  input  logic [5:0]           free_line,
  output logic                 done_line,
  output logic [2:0]           done_line_domain,

  output logic [WB_LINES-1:0][TAG_W-1:0] line_tag
);

  logic [WB_LINES-1:0]         line_used;

  logic                        input_valid;
  logic [TAG_W-1:0]            input_tag;
  logic                        input_write;
  logic                        input_ordered;
  logic [2:0]                  input_domain;
  logic [511:0]                input_data;
  logic                        data_clk;
  logic [5:0]                  lowest_free;
  logic                        store;
  logic [WB_LINES-1:0][2:0]    line_domain;
  logic                        memory_enable;
  logic [5:0]                  memory_address;

  // wd_ register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= wd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wd_valid) begin
      input_tag <= wd_tag;
      input_write <= wd_write;
      input_ordered <= wd_ordered;
      input_domain <= wd_domain;
    end
  end

  iocu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wd_valid & wd_write),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_data <= wd_data;
  end

  // line allocation
  logic [WB_LINES-1:0]         free_unused_first;
  logic                        free_unused_found;

  iocu_slice_first #(
    .WIDTH (WB_LINES)
  ) u_lowest_free (
    .request (~line_used),
    .found   (free_unused_found),
    .first   (free_unused_first),
    .index   (lowest_free)
  );

  assign store = input_valid & input_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_used <= '0;
    end else begin
      for (int i = 0; i < WB_LINES; i++) begin
        if (store && lowest_free == 6'(i)) begin
          line_used[i] <= 1'b1;
        end else if (free_valid && free_line == 6'(i)) begin
          line_used[i] <= 1'b0;
        end
      end
    end
  end

  logic [WB_LINES-1:0][TAG_W+2:0] line_owner;

  iocu_slice_array #(
    .ENTRIES (WB_LINES),
    .WIDTH   (TAG_W + 3)
  ) u_owner (
    .clk         (clk),
    .test_enable (test_enable),
    .write_valid (store),
    .write_index (lowest_free),
    .write_data  ({input_domain, input_tag}),
    .entry       (line_owner)
  );

  always_comb begin
    for (int i = 0; i < WB_LINES; i++) begin
      line_tag[i] = line_owner[i][TAG_W-1:0];
      line_domain[i] = line_owner[i][TAG_W+2:TAG_W];
    end
  end

  assign arrival_valid = input_valid;
  assign arrival_tag = input_tag;
  assign arrival_write = input_write;
  assign arrival_ordered = input_ordered;
  assign arrival_line = lowest_free;

  // searches by tag
  logic [WB_LINES-1:0]         dispatch_match;
  logic [WB_LINES-1:0]         dispatch_unused_first;

  always_comb begin
    for (int i = 0; i < WB_LINES; i++) begin
      dispatch_match[i] = line_used[i] & (line_tag[i] == dispatch_tag);
      ack_match[i] = line_used[i] & (line_tag[i] == ack_tag);
    end
  end

  iocu_slice_first #(
    .WIDTH (WB_LINES)
  ) u_dispatch_line (
    .request (dispatch_match),
    .found   (dispatch_hit),
    .first   (dispatch_unused_first),
    .index   (dispatch_line)
  );

  // Line store. A write from the wd_ register cannot wait, so it wins the
  // single port and a memory-write read retries in a later cycle.
  assign read_accept = read_valid & ~store;
  assign memory_enable = store | read_valid;
  assign memory_address = store ? lowest_free : read_line;

  iocu_ram_wb u_low (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (store),
    .address      (memory_address),
    .write_data   (input_data[255:0]),
    .read_data    (read_data[255:0])
  );

  iocu_ram_wb u_high (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (store),
    .address      (memory_address),
    .write_data   (input_data[511:256]),
    .read_data    (read_data[511:256])
  );

  // freed lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_line <= 1'b0;
      done_line_domain <= '0;
    end else begin
      done_line <= free_valid;
      done_line_domain <= line_domain[free_line];
    end
  end

endmodule
