// One bank of the record queue, built from plain flops with a clock gate per entry.
module zel_record_bank #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 63
) (
  input  logic clk,
  input  logic cg_test,
  input  logic write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;
    logic [WIDTH-1:0] data;

    zel_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_addr == i),
      .test_enable(cg_test),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // READ
  assign read_data = entry[read_addr];

endmodule
