// Register array with one clock gate per entry, written one entry at a time
module iocu_slice_array #(
  parameter int ENTRIES = 64,
  parameter int WIDTH = 42
) (
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             write_valid,
  input  logic [$clog2(ENTRIES)-1:0]       write_index,
  input  logic [WIDTH-1:0]                 write_data,
  output logic [ENTRIES-1:0][WIDTH-1:0]    entry
);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_index == ($clog2(ENTRIES))'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

endmodule
