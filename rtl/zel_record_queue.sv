// Record queue of two banks, steered by the low bit of the candidate number and read in number order.
module zel_record_queue #(
  parameter int LANES = 2,
  parameter int WIDTH = 63
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // WRITE, one record per lane
  input  logic [LANES-1:0] write,
  input  logic [LANES-1:0] write_bank,
  input  logic [LANES-1:0][WIDTH-1:0] write_data,

  // READ
  input  logic read,
  input  logic read_bank,
  output logic [1:0] filled,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = (LANES == 2) ? 64 : 2;
  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [1:0][ADDR_BITS:0] write_pointer;
  logic [1:0][ADDR_BITS:0] read_pointer;
  logic [1:0][WIDTH-1:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic [WIDTH-1:0] bank_write_data;

    // STEERING
    // The records of one slot have consecutive numbers, so they never meet in a bank.
    always_comb begin
      bank_write = 1'b0;
      bank_write_data = write_data[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (write[lane] && write_bank[lane] == bank) begin
          bank_write = 1'b1;
          bank_write_data = write_data[lane];
        end
      end
    end

    zel_record_bank #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) u_bank (
      .clk       (clk),
      .cg_test   (cg_test),
      .write     (bank_write),
      .write_addr(write_pointer[bank][ADDR_BITS-1:0]),
      .write_data(bank_write_data),
      .read_addr (read_pointer[bank][ADDR_BITS-1:0]),
      .read_data (bank_data[bank])
    );

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
      end else begin
        if (bank_write) begin
          write_pointer[bank] <= write_pointer[bank] + 1'b1;
        end
        if (read && read_bank == bank) begin
          read_pointer[bank] <= read_pointer[bank] + 1'b1;
        end
      end
    end

    assign filled[bank] = write_pointer[bank] != read_pointer[bank];

    // A full bank may take a record only in a cycle that reads its oldest one.
    assert property (@(posedge clk)
      bank_write && !(read && read_bank == bank) |-> write_pointer[bank] != (read_pointer[bank] ^ (ADDR_BITS+1)'(DEPTH)))
      else $error("record bank %0d overflow", bank);
  end

  assign read_data = bank_data[read_bank];

endmodule
