// Grid node window and its refill from the GRID SRAM.
module zel_grid (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  zel_pkg::tag_t early_tag,
  input  logic grid_write,
  input  logic [9:0] grid_addr,
  input  logic [31:0] grid_data,
  input  zel_pkg::bist_req_t bist_grid,
  output logic [31:0] grid_rdata,
  output logic [4:0] row_base,
  output logic [2:0][4:0][31:0] window
);

  localparam int WINDOW_ROWS = 3;
  localparam int WINDOW_COLUMNS = 5;
  localparam int NODE_COLUMNS = 33;
  localparam int LAST_ROW_BASE = 22;
  localparam int LOAD_PHASE = 12;

  // ROW BASE FOR THE NEXT CENTRE ROW
  // The base is floor((y - 8) / 64), clamped to 0 to 22.
  logic row_start;
  logic row_near_top;
  logic [4:0] row_group;
  logic [4:0] next_row_base;

  assign row_start = early_tag.slot & early_tag.row_first;
  assign row_near_top = early_tag.y[5:0] < 6'd8;
  assign row_group = early_tag.y[10:6];

  always_comb begin
    if (row_near_top) begin
      next_row_base = (row_group == '0) ? '0 : row_group - 5'd1;
    end else begin
      next_row_base = row_group;
    end
    if (next_row_base > 5'(LAST_ROW_BASE)) begin
      next_row_base = 5'(LAST_ROW_BASE);
    end
  end

  // COLUMN LOAD TRIGGER
  // Column c (2 to 32) is requested when the early tag shows k = 32 (c - 2) + 12.
  logic column_trigger;
  logic [5:0] trigger_column;

  assign trigger_column = {1'b0, early_tag.k[9:5]} + 6'd2;
  assign column_trigger = early_tag.slot & (early_tag.k[4:0] == 5'(LOAD_PHASE)) & (trigger_column < 6'(NODE_COLUMNS));

  // REFILL SEQUENCER
  // Columns load in order, from fill_column up to the last one requested (fill_last).
  logic [5:0] fill_column;
  logic [5:0] fill_last;
  logic [2:0] fill_slot;
  logic [1:0] fill_row;
  logic [2:0][9:0] row_address;
  logic [1:0][9:0] row_address_q;
  logic [9:1] row_address_top;
  logic fill_busy;
  logic read_issue;
  logic row_done;

  assign fill_busy = fill_column <= fill_last;
  assign read_issue = fill_busy & ~grid_write;
  assign row_done = fill_row == 2'(WINDOW_ROWS - 1);

  // Reset puts fill_column past fill_last, so no read goes out before the first row starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_column <= 6'd1;
      fill_last <= '0;
      fill_slot <= '0;
      fill_row <= '0;
      row_base <= '0;
      row_address_q <= '0;
      row_address_top <= '0;
    end else if (row_start) begin
      fill_column <= '0;
      fill_last <= 6'd1;
      fill_slot <= '0;
      fill_row <= '0;
      row_base <= next_row_base;
      row_address_q[0] <= 10'(next_row_base * NODE_COLUMNS);
      row_address_q[1] <= 10'(next_row_base * NODE_COLUMNS + NODE_COLUMNS);
      row_address_top <= 9'((next_row_base * NODE_COLUMNS + 2 * NODE_COLUMNS) >> 1);
    end else begin
      if (column_trigger) begin
        fill_last <= trigger_column;
      end
      if (read_issue) begin
        if (row_done) begin
          fill_row <= '0;
          fill_column <= fill_column + 6'd1;
          fill_slot <= (fill_slot == 3'(WINDOW_COLUMNS - 1)) ? '0 : fill_slot + 3'd1;
        end else begin
          fill_row <= fill_row + 2'd1;
        end
      end
    end
  end

  // The third row starts 66 nodes after the first, so bit 0 of its address is that of the first.
  assign row_address = {row_address_top, row_address_q[0][0], row_address_q};

  // GRID SRAM
  // A grid write takes the port, and a waiting refill read goes out in the next free cycle.
  logic sram_enable;
  logic [9:0] sram_addr;
  logic [9:0] read_address;

  logic [9:0] fill_row_address;

  always_comb begin
    case (fill_row)
      2'd1: fill_row_address = row_address[1];
      2'd2: fill_row_address = row_address[2];
      default: fill_row_address = row_address[0];
    endcase
  end

  assign read_address = fill_row_address + {4'd0, fill_column};
  assign sram_enable = grid_write | fill_busy;
  assign sram_addr = grid_write ? grid_addr : read_address;

  zel_sram_1p1024 u_grid_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (grid_write),
    .addr  (sram_addr),
    .wdata (grid_data),
    .rdata (grid_rdata),
    .bist  (bist_grid)
  );

  // READ DESTINATION, two cycles behind the address
  logic [1:0] load_valid;
  logic [1:0][2:0] load_slot;
  logic [1:0][1:0] load_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= {load_slot[0], fill_slot};
    load_row <= {load_row[0], fill_row};
  end

  // NODE WINDOW, one gated register per node
  for (genvar row = 0; row < WINDOW_ROWS; row++) begin : g_row
    for (genvar column = 0; column < WINDOW_COLUMNS; column++) begin : g_column
      logic node_load;
      logic node_clk;
      logic [31:0] node;

      assign node_load = load_valid[1] & (load_row[1] == 2'(row)) & (load_slot[1] == 3'(column));

      zel_clock_gate u_gate (
        .clk        (clk),
        .enable     (node_load),
        .test_enable(cg_test),
        .gclk       (node_clk)
      );

      always_ff @(posedge node_clk) begin
        node <= grid_rdata;
      end

      assign window[row][column] = node;
    end
  end

endmodule
