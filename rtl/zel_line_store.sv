// Seven rotating row memories that give a column of seven pixel pairs.
module zel_line_store (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // INCOMING PAIR
  input  logic pair_valid,
  input  logic [1:0] pair_enable,   // pair_valid for the south row (LS0 to LS3) and the north row
  input  logic pair_row_begin,
  input  logic [9:0] pair_index,
  input  logic [23:0] pair_data,

  // COLUMN, ROW n-6 FIRST
  output logic column_valid,
  output logic [6:0][23:0] column,

  // BIST
  input  zel_pkg::bist_req_t [6:0] bist_ls,
  output logic [6:0][31:0] ls_rdata
);

  // WRITE POINTER
  // The pointer names the memory of the oldest row, which takes the new row.
  logic [2:0] pointer;
  logic [2:0] target;
  logic [6:0] write;

  always_comb begin
    target = pointer;
    if (pair_row_begin) begin
      target = (pointer == 3'd6) ? 3'd0 : pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pair_valid) begin
      pointer <= target;
    end
  end

  logic [6:0] enable;

  for (genvar i = 0; i < 7; i++) begin : g_write
    assign enable[i] = pair_enable[i < 4 ? 0 : 1];
    assign write[i] = enable[i] & (target == 3'(i));
  end

  // MEMORIES
  logic [31:0] wdata;

  assign wdata = {8'b0, pair_data};

  zel_sram_1p1024 u_ls0 (
    .clk   (clk),
    .enable(enable[0]),
    .write (write[0]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[0]),
    .bist  (bist_ls[0])
  );

  zel_sram_1p1024 u_ls1 (
    .clk   (clk),
    .enable(enable[1]),
    .write (write[1]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[1]),
    .bist  (bist_ls[1])
  );

  zel_sram_1p1024 u_ls2 (
    .clk   (clk),
    .enable(enable[2]),
    .write (write[2]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[2]),
    .bist  (bist_ls[2])
  );

  zel_sram_1p1024 u_ls3 (
    .clk   (clk),
    .enable(enable[3]),
    .write (write[3]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[3]),
    .bist  (bist_ls[3])
  );

  zel_sram_1p1024 u_ls4 (
    .clk   (clk),
    .enable(enable[4]),
    .write (write[4]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[4]),
    .bist  (bist_ls[4])
  );

  zel_sram_1p1024 u_ls5 (
    .clk   (clk),
    .enable(enable[5]),
    .write (write[5]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[5]),
    .bist  (bist_ls[5])
  );

  zel_sram_1p1024 u_ls6 (
    .clk   (clk),
    .enable(enable[6]),
    .write (write[6]),
    .addr  (pair_index),
    .wdata (wdata),
    .rdata (ls_rdata[6]),
    .bist  (bist_ls[6])
  );

  // DELAY TO THE READ DATA
  logic valid_read;
  logic [2:0] target_read;
  logic [23:0] data_read;
  logic [23:0] data_column;
  logic read_clk;
  logic column_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      valid_read <= pair_valid;
      column_valid <= valid_read;
    end
  end

  zel_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(cg_test),
    .gclk       (read_clk)
  );

  zel_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (valid_read),
    .test_enable(cg_test),
    .gclk       (column_clk)
  );

  always_ff @(posedge read_clk) begin
    target_read <= target;
    data_read <= pair_data;
  end

  // ROTATION
  // Row n-d sits d memories behind the one written, counted modulo 7. The
  // selects are decoded a cycle early, because each one fans out to 24 bits.
  logic [6:1][6:0] select_read;
  logic [6:1][6:0] select_column;

  always_comb begin
    for (int d = 1; d < 7; d++) begin
      for (int i = 0; i < 7; i++) begin
        select_read[d][i] = (target_read == 3'((i + d) % 7));
      end
    end
  end

  always_ff @(posedge column_clk) begin
    select_column <= select_read;
    data_column <= data_read;
  end

  always_comb begin
    for (int d = 1; d < 7; d++) begin
      column[6-d] = '0;
      for (int i = 0; i < 7; i++) begin
        column[6-d] = column[6-d] | (ls_rdata[i][23:0] & {24{select_column[d][i]}});
      end
    end
    column[6] = data_column;
  end

endmodule
