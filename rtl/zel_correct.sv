// Grid correction of every lane, sharing one node window.
module zel_correct #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  zel_pkg::tag_t early_tag,
  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][10:0] in_x,
  input  logic [10:0] in_y,
  input  logic [LANES-1:0][11:0] in_angle,
  input  logic [LANES-1:0][9:0] in_step,
  input  logic [LANES-1:0][13:0] in_dx,
  input  logic [LANES-1:0][13:0] in_dy,
  input  logic grid_write,
  input  logic [9:0] grid_addr,
  input  logic [31:0] grid_data,
  input  zel_pkg::bist_req_t bist_grid,
  output logic [31:0] grid_rdata,
  output logic [LANES-1:0] out_valid,
  output logic [LANES-1:0][16:0] out_x,
  output logic [LANES-1:0][16:0] out_y,
  output logic [LANES-1:0][11:0] out_angle,
  output logic [LANES-1:0][9:0] out_step
);

  logic [4:0] row_base;
  logic [2:0][4:0][31:0] window;

  zel_grid u_grid (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .early_tag (early_tag),
    .grid_write(grid_write),
    .grid_addr (grid_addr),
    .grid_data (grid_data),
    .bist_grid (bist_grid),
    .grid_rdata(grid_rdata),
    .row_base  (row_base),
    .window    (window)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zel_correction u_correction (
      .clk      (clk),
      .rst_n    (rst_n),
      .cg_test  (cg_test),
      .in_valid (in_valid[lane]),
      .in_x     (in_x[lane]),
      .in_y     (in_y),
      .in_angle (in_angle[lane]),
      .in_step  (in_step[lane]),
      .in_dx    (in_dx[lane]),
      .in_dy    (in_dy[lane]),
      .row_base (row_base),
      .window   (window),
      .out_valid(out_valid[lane]),
      .out_x    (out_x[lane]),
      .out_y    (out_y[lane]),
      .out_angle(out_angle[lane]),
      .out_step (out_step[lane])
    );
  end

endmodule
